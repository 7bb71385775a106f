# ==========================================================================
# views.tcl    Release 1.2 Liberty view at one corner
# ==========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# One corner a session, because a second one would lend its
# clock-to-output delays to this view.
if {[llength $timing_corners] != 1} { fail "one corner a view, not $timing_corners" }
set corner [lindex $timing_corners 0]

set spef_file [setting VIEW_SPEF ""]
set lib_file  [setting VIEW_LIB $layout_dir/ovd_$corner.lib]
if {![file exists $spef_file]} { fail "VIEW_SPEF '$spef_file' does not exist" }

read_db [stage_file finish odb]
read_constraints 1

# The writer times every path that reads an output's own net with that
# output at its driver's capacitance limit, not at the load of the
# constraints. Handshake inputs that meet their own ready or valid output
# in a gate then read up to 10.5 ps slow at SS. The limit is set to the
# 10 fF that sign-off loads each output with; the view states it as the
# outputs' max_capacitance.
set_max_capacitance 10 [current_design]

read_spef $spef_file
write_timing_model -corner $corner -library_name ovd_$corner $lib_file
