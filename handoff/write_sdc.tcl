# ==========================================================================
# write_sdc.tcl    Stand-alone constraints of one mode and corner
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set layout_dir     [setting HANDOFF_LAYOUT]
set spef_file      [input_file HANDOFF_SPEF]
set source_sdc     [input_file HANDOFF_SOURCE_SDC]
set output_file    [setting HANDOFF_OUTPUT]
set reference_file [setting HANDOFF_REFERENCE]
set commit         [setting HANDOFF_COMMIT]
set run            [setting HANDOFF_RUN]

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} \
             $::env(SRAM_MACROS)] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $layout_dir/finish.def
read_spef $spef_file

# --------------------------------------------------------------------------
# Committed constraints
# --------------------------------------------------------------------------

# The budgets count from the mean arrival of the built tree, which the
# constraints measure only with this flag set.
set ::clock_tree_built 1
if {[catch {source $source_sdc} message]} { fail "$source_sdc: $message" }
foreach clock [all_clocks] { set_propagated_clock $clock }
timing_settings

# Once the constraints have asked for an arrival, a load set before is not
# timed until the extraction is read again.
read_spef $spef_file
write_slacks $reference_file

# --------------------------------------------------------------------------
# Stand-alone file
# --------------------------------------------------------------------------

set written_file [file rootname $reference_file].written.sdc
write_sdc -no_timestamp -digits 4 $written_file
set handle [open $written_file]
set body [split [string trimright [read $handle]] "\n"]
close $handle

# The file carries one banner, so the writer's own is dropped, and so is
# a section title with nothing below it.
if {[string match "# Created by write_sdc" [lindex $body 1]]} { set body [lrange $body 3 end] }
while {[llength $body] >= 3 && [string match "####*" [lindex $body end]] && [string match "####*" [lindex $body end-2]]} {
    set body [lrange $body 0 end-3]
}

# The banner's description is that of the committed file, with the corner.
set handle [open $source_sdc]
set source_lines [split [read $handle] "\n"]
close $handle
if {![regexp {^#\s+\S+\s+(.+)$} [lindex $source_lines 1] -> description]} {
    fail "$source_sdc has no banner"
}

set grade_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : "not set"}]
set name   [file tail $output_file]
set rule   "# [string repeat = 74]"
set header [list $rule \
    "# $name    [string trim $description] at $corner, stand-alone" \
    $rule \
    "" \
    "# Written by make handoff from $source_sdc of commit $commit," \
    "# on the routed layout and extraction of run $run. Do not edit." \
    "# Speed grade: clk period $grade_period ps (CLK_PERIOD_PS)." \
    "#" \
    "# Each port delay counts from the clock arrival at the register clock pin" \
    "# nearest the mean arrival at $corner, which -reference_pin names. That" \
    "# register differs between corners, so this file serves $corner alone." \
    "#" \
    "# The reasons for the case analysis and the derates are comments in" \
    "# $source_sdc, which this file leaves out." \
    "" \
    "set_units -time ps -capacitance fF"]

set out [open $output_file w]
puts $out [join [concat $header $body] "\n"]
close $out
puts "handoff-sdc: wrote $output_file"
