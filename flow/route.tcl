# ==========================================================================
# route.tcl    Global and detailed routing
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage_modes cts

set_routing_layers -signal $signal_layers -clock M5-M7
set report_dir $layout_dir/reports

# --------------------------------------------------------------------------
# Global routing and repair
# --------------------------------------------------------------------------

global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup

# Hold waits for the ECO stage's extracted wires, as behind the tree, but
# for the ends that this setup repair's own changes to the clock tree break
# (RSZ-0032 in the log).
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_wns
report_tns

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

route_clean $report_dir/route_drc.rpt "detailed routing" 1
check_supplies

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_count > 0} { fail "$antenna_count antenna violations on the routed wires" }

save_stage route
