# ==========================================================================
# session.tcl    Libraries and port slack of one corner
# ==========================================================================

# Settings come from the environment, because sta passes no arguments to
# its script.

proc fail {message} {
    puts "handoff-sdc: FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} { fail "$name: $path does not exist" }
    return $path
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set corner [string toupper [setting HANDOFF_CORNER]]
if {$corner ni {SS TT FF}} { fail "HANDOFF_CORNER must be ss, tt or ff, not $corner" }

# The ICG cells give GCLK a falling arc under the condition ENA or SE, a
# second one under neither, and an unconditional arc for both edges. Where
# case analysis makes the first condition true (SE high in scan shift),
# the timer passes only the falling edge through the gate, and every
# register behind a functional clock gate loses its rising clock. Each
# sequential library is therefore read from a copy without that
# condition, as sign-off reads it.
proc sequential_library {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {[regsub -all $pattern $text {\1} text] == 0} { fail "$file has no conditional clock gate arc" }
    set copy [file join [setting HANDOFF_LIBRARY_DIR] [file tail $file]]
    file mkdir [file dirname $copy]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return $copy
}

# Where the kit holds two dates of a library (SIMPLE RVT at FF), the older
# one is read, as in the flow and in sign-off. The SRAM views are typical
# only, so every corner reads the same macro Liberty.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]]
        if {[llength $files] == 0} { fail "no $group $flavor Liberty at $corner" }
        read_liberty [lindex $files 0]
    }
    read_liberty [sequential_library $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
}
foreach macro $::env(SRAM_MACROS) { read_liberty $lib_dir/$macro.lib }

# The constraints are written and compared in ps and fF, the units of the
# libraries.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    fail "the libraries do not count in ps and fF"
}

# --------------------------------------------------------------------------
# Timing settings
# --------------------------------------------------------------------------

# Sign-off times recovery, removal and clock gating checks besides setup
# and hold, with on-chip variation.
proc timing_settings {} {
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

# --------------------------------------------------------------------------
# Slack table
# --------------------------------------------------------------------------

# Worst setup and hold slack through every signal port, then of the whole
# design, in ps. A port without a path reads none, and one held by case
# analysis reads constant, because the timer gives such a port a slack
# although no path starts there.
proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    return [format %.6f $value]
}

proc write_slacks {file} {
    set ports [get_ports -quiet -filter {direction == input || direction == output}]
    if {[llength $ports] == 0} { fail "the design has no signal port" }
    set named [lsort -index 0 [lmap port $ports { list [get_full_name $port] $port }]]
    set out [open $file w]
    puts $out [format "%-28s %18s %18s" object "setup ps" "hold ps"]
    foreach pair $named {
        lassign $pair name port
        if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
            puts $out [format "%-28s %18s %18s" $name constant constant]
            continue
        }
        puts $out [format "%-28s %18s %18s" $name \
            [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
    }
    puts $out [format "%-28s %18s %18s" (worst) \
        [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]]
    puts $out [format "%-28s %18s %18s" (total_negative) \
        [slack_text [total_negative_slack -max]] [slack_text [total_negative_slack -min]]]
    close $out
}
