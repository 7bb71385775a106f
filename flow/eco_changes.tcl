# ==========================================================================
# eco_changes.tcl    Change list of the ECO stage
# ==========================================================================

# Sourced by eco.tcl on the routed database before repair, after the start
# of incremental global routing. Commands are OpenROAD's, with
# spare_connect INSTANCE PIN NET and pin_disconnect INSTANCE PIN for
# metal-only changes on the spare cells. The list is empty while no change
# to the signed-off netlist is open.
