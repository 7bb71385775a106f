# ==========================================================================
# path_report.tcl    Setup and hold slack at named pins
# ==========================================================================

# Times the routed netlist at one corner with sign-off's effective
# constraints and extraction, and writes the worst setup and hold slack in
# ps at each pin that PATH_PINS_FILE lists, one a line. Settings come from
# the environment, because sta passes no arguments to its script.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "path-report: FAIL: $message"
    exit 1
}

set corner       [string toupper [setting PATH_CORNER ""]]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_file     [setting PATH_OUT ""]
if {$corner ni {SS TT FF}} { fail "PATH_CORNER must be ss, tt or ff" }
if {$out_file eq ""} { fail "PATH_OUT is not set" }
foreach name {PATH_NETLIST PATH_SPEF PATH_SDC PATH_PINS_FILE} {
    set value [setting $name ""]
    if {$value eq "" || ![file exists $value]} { fail "$name: '$value' does not exist" }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
foreach flavor {RVT LVT SLVT SRAM} {
    foreach group {AO INVBUF OA SIMPLE} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]
        if {[llength $files] == 0} { fail "no $group $flavor Liberty at $corner" }
        read_liberty [lindex [lsort $files] end]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro $::env(SRAM_MACROS) { read_liberty $lib_dir/$macro.lib }
read_verilog $::env(PATH_NETLIST)
link_design ovd

# Sign-off writes its effective constraints in ns and fF, where the
# libraries count in ps.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(PATH_SDC)
read_spef $::env(PATH_SPEF)

# --------------------------------------------------------------------------
# Slack at each pin
# --------------------------------------------------------------------------

# A pin's slack is that of the worst path through it, in ns here.
proc worst_slack {pin delay} {
    set slack [get_property $pin slack_$delay]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no $delay path through [get_full_name $pin]"
    }
    return $slack
}

set handle [open $::env(PATH_PINS_FILE)]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $names] == 0} { fail "$::env(PATH_PINS_FILE) lists no pin" }

set out [open $out_file w]
puts $out [format "%-44s %12s %12s" "pin ($corner)" "setup ps" "hold ps"]
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "no pin $name" }
    puts $out [format "%-44s %12.1f %12.1f" $name \
        [expr {1000.0 * [worst_slack $pin max]}] [expr {1000.0 * [worst_slack $pin min]}]]
}
close $out
puts "path-report: wrote $out_file"
