# ==========================================================================
# place.tcl    Placement, scan insertion and placed timing
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage power

# Any finding of the constraint check fails the stage. Coded log messages
# that come out while the timer updates are not findings.
proc check_constraints {} {
    with_output_to_variable report { check_setup -verbose }
    set findings {}
    foreach line [split $report "\n"] {
        if {[string trim $line] eq "" || [string match {\[*} $line]} continue
        lappend findings $line
    }
    if {[llength $findings] > 0} {
        puts [join $findings "\n"]
        fail "constraints leave paths unchecked"
    }
}

check_constraints

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

swap_scan_flops
connect_gate_scan_enables

# The scan nets are left alone until the chains and the enable tree are
# built on the placed flops.
set scan_nets [get_nets {scan_en scan_in*}]
set_dont_touch $scan_nets

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

block_settings place
global_placement -timing_driven -density $place_density
write_def $layout_dir/global_place.def

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

unset_dont_touch $scan_nets
stitch_scan_chains $layout_dir/scan_chains.txt
build_scan_enable_tree

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

source $flow_dir/spares.tcl
check_constraints

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every input that switches gets a buffer of its own at the pin, so the
# outside drive sees one known load. Outputs leave straight from their
# registers.
buffer_ports -inputs -buffer_cell $input_buffer

# --------------------------------------------------------------------------
# Repair and detailed placement
# --------------------------------------------------------------------------

# The constraints hold scan_en constant, so the timer gives its tree
# neither wires nor slew, while sign-off times slew on it. The tree is
# repaired with the enable free, with a margin for the extracted wires, and
# kept as built from here on: later repair saw no slew on it and cut its
# root and half buffers from BUFx12f to BUFx2.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_dont_touch [get_nets scan_enable*]
set_dont_touch [get_cells scan_enable*]
detailed_placement
improve_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------

check_supplies

estimate_parasitics -placement
set report_dir $layout_dir/reports
write_spare_list $report_dir/spares.txt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} > $report_dir/place_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $report_dir/place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt
report_design_area

puts "Placed timing at ss"
report_wns
report_tns
puts "Placed hold at ff"
report_wns -min
report_tns -min

write_verilog -remove_cells $tap_master $layout_dir/place.v
save_stage place
