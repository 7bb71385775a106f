# ==========================================================================
# tied_pins.tcl    Cells with two inputs on one net, on the port paths
# ==========================================================================

# Liberty has no arc for two inputs that switch together, and the router's
# timer and OpenSTA time such a cell apart, so no tied pair may lie on a
# path between a port and its first or last register. A pair counts when
# its own net lies on such a path. Settings come from the environment,
# because sta passes no arguments to its script; TIED_EXPECT, where set, is
# the count that the netlist must give.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "tied-pins: FAIL: $message"
    exit 1
}

set netlist_file [setting TIED_NETLIST ""]
set out_file     [setting TIED_OUT ""]
set expect       [setting TIED_EXPECT ""]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
if {$netlist_file eq "" || ![file exists $netlist_file]} { fail "TIED_NETLIST '$netlist_file' does not exist" }
if {$out_file eq ""} { fail "TIED_OUT is not set" }

# Any one corner serves: the query reads connectivity and arcs only.
set lib_dir $platform_dir/lib/NLDM
foreach flavor {RVT LVT SLVT SRAM} {
    foreach group {AO INVBUF OA SIMPLE} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
        if {[llength $files] == 0} { fail "no $group $flavor Liberty at SS" }
        read_liberty [lindex [lsort $files] end]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_64x256} { read_liberty $lib_dir/$macro.lib }
read_verilog $netlist_file
link_design ovd

# Port paths: the fan-out of every data input and the fan-in of every
# output. The fan-out stops at register data pins, which have check arcs
# only; the fan-in passes clock-to-output arcs into the clock network,
# which has no logic with tied inputs but is left out all the same.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend data_inputs $port }
}
if {[llength $data_inputs] == 0} { fail "no data inputs" }
set clock_cells {}
foreach cell [get_cells -quiet [get_fanout -from [get_ports clk] -only_cells -flat]] {
    dict set clock_cells [get_full_name $cell] 1
}
set input_cone  [dict create]
set output_cone [dict create]
foreach port $data_inputs {
    foreach cell [get_fanout -from $port -only_cells -flat] {
        dict lappend input_cone [get_full_name $cell] [get_full_name $port]
    }
}
foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -only_cells -flat] {
        dict lappend output_cone [get_full_name $cell] [get_full_name $port]
    }
}

# A net lies on a port path when its driver does (or it is a port).
proc net_on_port_path {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter {direction == output}] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::input_cone $cell] || [dict exists $::output_cone $cell]} { return 1 }
    }
    if {[get_ports -quiet [get_full_name $net]] ne ""} { return 1 }
    return 0
}

set found 0
set out [open $out_file w]
puts $out "# cell master | tied pins net | side: ports | inputs: pin=net (* on a port path)"
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set on_input  [dict exists $input_cone $name]
    set on_output [expr {[dict exists $output_cone $name] && ![dict exists $clock_cells $name]}]
    if {!$on_input && !$on_output} continue
    set pins_of_net [dict create]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter {direction == input}] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set net_name [get_full_name $net]
        set pin_name [get_property $pin lib_pin_name]
        dict lappend pins_of_net $net_name $pin_name
        lappend inputs "$pin_name=$net_name[expr {[net_on_port_path $net] ? {*} : {}}]"
    }
    dict for {net_name pins} $pins_of_net {
        if {[llength $pins] < 2} continue
        # A port path runs through the tied pins only when their net lies
        # on one; a cell that a port reaches on another pin sees the tied
        # pair as a steady side input.
        if {![net_on_port_path [get_nets $net_name]]} continue
        incr found
        set sides {}
        if {$on_input} {
            lappend sides "in: [lsort -unique [dict get $input_cone $name]]"
        }
        if {$on_output} {
            lappend sides "out: [lsort -unique [dict get $output_cone $name]]"
        }
        puts $out "$name [get_property [get_lib_cells -of_objects $cell] name] | [join $pins ,] $net_name | [join $sides { ; }] | [join $inputs { }]"
    }
}
puts $out "# $found tied pin groups on port paths"
close $out
puts "tied-pins: $found tied pin groups on port paths, listed in $out_file"
if {$expect ne "" && $found != $expect} { fail "found $found tied pin groups, expected $expect" }
exit 0
