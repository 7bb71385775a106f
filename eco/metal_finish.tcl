# ==========================================================================
# metal_finish.tcl    Finished database of the metal-only change
# ==========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_dir/eco_spliced.def
set_parasitics
read_constraints 1

check_supplies
set antenna_count [check_antennas -report_file $layout_dir/reports/eco_metal_antenna.rpt]
if {$antenna_count > 0} { fail "$antenna_count antenna violations after the change" }

# --------------------------------------------------------------------------
# Wire length of the changed nets
# --------------------------------------------------------------------------

# Nets that the change made start from zero, and nets that it rerouted
# from their length in release 1.0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [open $layout_dir/eco_nets.txt]
set report [open $layout_dir/reports/eco_metal_nets.txt w]
puts $report [format "%-28s %10s %10s" net "before um" "after um"]
set totals {0.0 0.0}
while {[gets $source line] >= 0} {
    lassign $line name before
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { fail "changed net $name has no wire" }
    set after [expr {double([$wire getLength]) / $dbu}]
    puts $report [format "%-28s %10.1f %10.1f" $name $before $after]
    set totals [list [expr {[lindex $totals 0] + $before}] [expr {[lindex $totals 1] + $after}]]
}
close $source
puts $report [format "%-28s %10.1f %10.1f" total {*}$totals]
close $report

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_verilog -remove_cells [concat $tap_master $fill_masters] $layout_dir/ovd.v
write_sdc $layout_dir/ovd.sdc
save_stage finish

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

set_cut_resistances
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/ovd.spef
