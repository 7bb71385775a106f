# ==========================================================================
# clock_report.tcl    Clock insertion, skew and port-register spread
# ==========================================================================

# Settings come from the environment, because openroad passes no arguments
# to its script. Times are in ps, the unit of the ASAP7 Liberty.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "check-clocks: FAIL: $message"
    exit 1
}

set design_file  [setting CLOCK_DESIGN ""]
set spef_file    [setting CLOCK_SPEF ""]
set sdc_file     [setting CLOCK_SDC ""]
set corner       [string tolower [setting CLOCK_CORNER ss]]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

set insertion_limit       [setting CLOCK_INSERTION_LIMIT 350]
set gated_insertion_limit [setting CLOCK_GATED_INSERTION_LIMIT 420]
set skew_limit            [setting CLOCK_SKEW_LIMIT 80]
set spread_target         [setting CLOCK_PORT_SPREAD_TARGET 25]
set main_clocks           [setting CLOCK_MAIN clk]
set gated_clocks          [setting CLOCK_GATED clk_axi]

# Scan ports are held in the functional mode and reach every flop through
# scan_en, so they do not mark port registers.
set quiet_ports [setting CLOCK_QUIET_PORTS {test_mode scan_en scan_in* scan_out*}]

foreach {name value} [list CLOCK_DESIGN $design_file CLOCK_SDC $sdc_file] {
    if {$value eq ""} { fail "$name is not set" }
    if {![file exists $value]} { fail "$name: $value does not exist" }
}
if {$spef_file ne "" && ![file exists $spef_file]} { fail "CLOCK_SPEF: $spef_file does not exist" }
if {$corner ni {ss ff}} { fail "CLOCK_CORNER must be ss or ff, not $corner" }

# --------------------------------------------------------------------------
# Libraries of one corner
# --------------------------------------------------------------------------

set lib_dir  $platform_dir/lib/NLDM
set lef_dir  $platform_dir/lef
set process  [string toupper $corner]
set macros   $::env(SRAM_MACROS)

foreach flavor {RVT LVT SLVT SRAM} {
    foreach group {AO INVBUF OA SIMPLE} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib.gz]
        if {[llength $files] == 0} { fail "no $group $flavor Liberty at $process" }
        # One Liberty a group, the newest, so that no cell is defined twice.
        read_liberty [lindex [lsort $files] end]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

if {[string match *.odb $design_file]} {
    read_db $design_file
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor {R L SL SRAM} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
    foreach macro $macros { read_lef $lef_dir/$macro.lef }
    read_def $design_file
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design read from $design_file" }

# Every cell with logic needs a timing view, or its arcs vanish silently.
set missing 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
    if {[get_lib_cells -quiet */$master_name] eq ""} {
        if {$missing < 5} { puts "  no Liberty cell for [$inst getName] ($master_name)" }
        incr missing
    }
}
if {$missing > 0} { fail "$missing instances have no Liberty cell at $process" }

read_sdc $sdc_file
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    # Without extraction the wires are estimated as in the layout flow,
    # with clock nets on M5 rather than the platform's mixed average.
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Tree presence
# --------------------------------------------------------------------------

# Before clock tree synthesis the clock port drives the registers without a
# buffer, and the arrivals would be wire delays alone. That is reported as a
# missing tree, never as a small latency.
proc is_register_clock_pin {pin} {
    if {![get_property $pin is_register_clock]} { return 0 }
    set cell [get_cells -of_objects $pin]
    return [expr {![get_property $cell is_macro] && [get_property $cell ref_name] ni $::macros}]
}

set leaf_limit [setting CLOCK_LEAF_LIMIT 64]
set untreed {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        # OpenSTA gives no net for a top port, so the net of its name is taken.
        if {[get_property $source is_port]} {
            set net [get_nets -quiet [get_full_name $source]]
        } else {
            set net [get_nets -quiet -of_objects $source]
        }
        if {$net eq "" || $net eq "NULL"} { fail "no net at clock source [get_full_name $source]" }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[is_register_clock_pin $pin]} {
                lappend untreed "[get_full_name $source] drives registers directly"
                break
            }
        }
    }
}
set sinks_on_net [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_register_clock_pin $pin]} continue
    dict incr sinks_on_net [get_full_name [get_nets -of_objects $pin]]
}
dict for {net count} $sinks_on_net {
    if {$count > $leaf_limit} { lappend untreed "net $net drives $count register clock pins" }
}
if {[llength $untreed] > 0} {
    foreach line [lrange $untreed 0 4] { puts "  $line" }
    fail "no clock tree ([llength $untreed] unbuffered clock nets)"
}

# --------------------------------------------------------------------------
# Register arrivals
# --------------------------------------------------------------------------

set arrivals [dict create]
set register_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_register_clock_pin $pin]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail "no arrival at [get_full_name $pin]" }
    dict set arrivals [get_name [lindex $clocks 0]] [get_full_name $pin] $arrival
    incr register_count
}
if {$register_count == 0} { fail "no register clock pins" }

foreach name [concat $main_clocks $gated_clocks] {
    if {![dict exists $arrivals $name]} { fail "clock $name reaches no register" }
}

# Registers that a port reaches through logic, or that reach a port
proc is_quiet {port} {
    foreach pattern $::quiet_ports {
        if {[string match $pattern [get_full_name $port]]} { return 1 }
    }
    return 0
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
    }
}
set from_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports && ![is_quiet $port]} { lappend from_ports $port }
}
set to_ports {}
foreach port [all_outputs] {
    if {![is_quiet $port]} { lappend to_ports $port }
}

set port_registers [dict create]
foreach cell [concat \
        [get_fanout -from $from_ports -endpoints_only -only_cells -flat] \
        [get_fanin -to $to_ports -startpoints_only -only_cells -flat]] {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { dict set port_registers [get_full_name $pin] 1 }
    }
}

# --------------------------------------------------------------------------
# Table and verdict
# --------------------------------------------------------------------------

set failures {}
set flags {}
puts "Clock report at $process: [file tail $design_file], [expr {$spef_file eq "" ? "estimated" : "extracted"}] parasitics, late arrivals in ps"
puts [format "%-10s %9s %9s %9s %9s %9s %9s %9s %6s" \
    clock registers min max skew limit port_regs spread result]

foreach name [lsort [dict keys $arrivals]] {
    set pins [dict get $arrivals $name]
    set values [dict values $pins]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]

    set limit $insertion_limit
    if {$name in $gated_clocks} { set limit $gated_insertion_limit }

    set port_values {}
    dict for {pin value} $pins {
        if {[dict exists $port_registers $pin]} { lappend port_values $value }
    }
    set spread "-"
    if {[llength $port_values] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$port_values] / double([llength $port_values])}]
        set spread 0.0
        foreach value $port_values {
            set spread [expr {max($spread, abs($value - $mean))}]
        }
    }

    set result pass
    if {$high > $limit} {
        set result FAIL
        lappend failures "$name insertion [format %.1f $high] ps over $limit ps"
    }
    if {$skew > $skew_limit} {
        set result FAIL
        lappend failures "$name skew [format %.1f $skew] ps over $skew_limit ps"
    }
    if {$spread ne "-" && $spread > $spread_target} {
        if {$result eq "pass"} { set result flag }
        lappend flags "$name port registers [format %.1f $spread] ps about their mean, target $spread_target ps"
    }
    set spread_text [expr {$spread eq "-" ? "-" : [format %.1f $spread]}]
    puts [format "%-10s %9d %9.1f %9.1f %9.1f %9s %9d %9s %6s" \
        $name [dict size $pins] $low $high $skew $limit [llength $port_values] $spread_text $result]
}

foreach flag $flags { puts "Target missed: $flag" }
if {[llength $failures] > 0} {
    fail "[join $failures {, }] at $process"
}
puts "check-clocks: PASS at $process: insertion, skew within limits[expr {[llength $flags] ? ", [llength $flags] port spread flagged" : ""}]"
exit 0
