# ==========================================================================
# views.tcl    Liberty view of the finished block at one corner
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# The session loads one corner only, because a second one would lend its
# clock-to-output delays to this view.
if {[llength $timing_corners] != 1} { fail "one corner a view, not $timing_corners" }
set corner [lindex $timing_corners 0]

# VIEW_SPEF and VIEW_LIB name another extraction and another output.
set spef_file [setting VIEW_SPEF $layout_dir/ovd.spef]
set lib_file  [setting VIEW_LIB $layout_dir/ovd_$corner.lib]

read_db [stage_file finish odb]
read_constraints 1

# The writer times each path that reads an output's own net with that
# output at its driver's capacitance limit, not at the constraints' load,
# so handshake inputs that meet their own ready or valid in a gate read up
# to 10 ps slow at SS. The limit is set to the 10 fF that each output is
# loaded with, and the view states it as every output's max_capacitance.
set_max_capacitance 10 [current_design]

read_spef $spef_file

write_timing_model -corner $corner -library_name ovd_$corner $lib_file
