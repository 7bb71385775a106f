# ==========================================================================
# clock_trunk.tcl    Router layer of the clock trunk
# ==========================================================================

# laypnr's set_net_routing keeps the clock input and the trunk on M7, above
# the bank columns and the signal layers between them.
set_net_routing -layers M7 $trunk_nets
