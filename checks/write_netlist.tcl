# ==========================================================================
# write_netlist.tcl    Verilog netlist of a stage DEF
# ==========================================================================

proc fail {message} {
    puts "write_netlist: FAIL: $message"
    exit 1
}

foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set def_file $::env(NETLIST_DEF)
if {![file exists $def_file]} { fail "$def_file does not exist" }

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} { set platform_dir $::env(PLATFORM_DIR) }
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL SRAM} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $::env(SRAM_MACROS) { read_lef $lef_dir/$macro.lef }
read_def $def_file

# Physical cells carry no logic and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: [file tail $def_file] written to $::env(NETLIST_OUT)"
