# ==========================================================================
# eco_timing.tcl    Extracted timing of a routed stage at one corner
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# A divided clock's latency mixes corners when several are loaded, so each
# corner is timed in a session of its own.
if {[llength $timing_corners] != 1} { fail "timed with corners $timing_corners, one expected" }
set corner [lindex $timing_corners 0]
set stage  [setting ECO_STAGE route]
set mode   [setting ECO_MODE both]
load_eco_stage $stage $mode

# ASAP7 has one set of extraction rules, so maximum and minimum RC are the
# same extraction at every corner.
set_cut_resistances
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set eco_dir $layout_dir/reports/eco
file mkdir $eco_dir

# Worst slack and the count of endpoints under a margin, in one scene
proc endpoint_slacks {scene delay margin} {
    with_output_to_variable report {
        report_checks -path_delay $delay -scenes $scene -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3
    }
    set count 0
    foreach line [split $report "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} { incr count }
    }
    with_output_to_variable report {
        report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 3
    }
    set worst ""
    foreach line [split $report "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { fail "no $delay path found in scene $scene" }
    return [list $worst $count]
}

set margins [open $eco_dir/margins.txt w]
puts $margins "setup $eco_setup_margin"
puts $margins "hold $eco_hold_margin"
close $margins

# Both modes share a file, named as in release 3.0; a mode timed alone
# has a file of its own.
if {$mode eq "both"} {
    set figure_file $eco_dir/${stage}_$corner.txt
    set scenes [list func $corner shift shift_$corner]
} else {
    set figure_file $eco_dir/${stage}_${corner}_$mode.txt
    set scenes [list $mode $corner]
}
set figures [open $figure_file w]
foreach {mode scene} $scenes {
    lassign [endpoint_slacks $scene max $eco_setup_margin] worst count
    puts $figures "setup $mode $corner $worst $count"
    lassign [endpoint_slacks $scene min $eco_hold_margin] worst count
    puts $figures "hold $mode $corner $worst $count"

    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
        > $eco_dir/${stage}_${corner}_${mode}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
        > $eco_dir/${stage}_${corner}_${mode}_hold.rpt
}
puts $figures "slew all $corner - [sta::max_slew_violation_count]"
puts $figures "capacitance all $corner - [sta::max_capacitance_violation_count]"
close $figures

report_check_types -max_slew -max_capacitance -violators > [file rootname $figure_file]_limits.rpt
puts "Extracted timing of $stage at $corner"
puts [exec cat $figure_file]
