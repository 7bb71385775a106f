# ==========================================================================
# timing.tcl    Timing of a saved stage in another mode
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [setting STAGE place]
set sdc_file [setting MODE_SDC $sdc_file]
set tree_built [expr {$stage in {cts route finish}}]
load_stage $stage $tree_built

set mode [file rootname [file tail $sdc_file]]
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 10 > $layout_dir/reports/${stage}_${mode}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $layout_dir/reports/${stage}_${mode}_hold_ff.rpt
puts "Timing of $stage in $mode"
report_wns
report_tns
report_wns -min
report_tns -min
