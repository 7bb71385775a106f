# ==========================================================================
# handoff_netlist.tcl    Final netlist with supply pins
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir   $::env(LAYOUT_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} \
             $::env(SRAM_MACROS)] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $layout_dir/finish.def

# Taps, fill and decap carry no logic, so they stay out as in ovd.v.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -include_pwr_gnd -remove_cells [lsort -unique $physical] $::env(OUTPUT)
