# ==========================================================================
# finish.tcl    Fill, final views and extracted timing
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage eco 1

filler_placement $fill_masters
check_supplies

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Extraction drops the router's metal patches, so the views are written
# before it.
write_verilog -remove_cells [concat $tap_master $fill_masters] $layout_dir/ovd.v
write_sdc $layout_dir/ovd.sdc
save_stage finish

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

set_cut_resistances
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/ovd.spef
set report_dir $layout_dir/reports
report_checks -path_delay max -corner ss -group_path_count 10 > $report_dir/final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $report_dir/final_hold_ff.rpt
report_wns
report_tns
report_wns -min
report_design_area
