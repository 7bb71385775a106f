# ==========================================================================
# sram_derate.tcl    SRAM cells that the constraints derate
# ==========================================================================

# Run in sta from the project root with NETLIST, SRAM_MACROS and
# CLK_PERIOD_PS set, as make sets them for a block.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro $::env(SRAM_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design ovd
source constraints/ovd_func.sdc

# Masters of the derated cells, against every macro instance
set masters {}
foreach cell $sram_cells {
    lappend masters [get_name $cell]
}
set instances [get_cells -hierarchical -filter "is_memory"]
puts "sram-derate: [llength $masters] instances derated, masters [lsort -unique $masters]"
puts "sram-derate: [llength $instances] macro instances in the netlist"
