# ==========================================================================
# hold_before.tcl    Hold at FF with the hold buffers taken out
# ==========================================================================

source [file join [file dirname [info script]] load_layout.tcl]

set out_dir   $env(DIAG_OUT_DIR)
set bound     0.1
set reference $env(DIAG_REFERENCE)

# Wire estimates from placement stand in for every net, the clock's too.
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_hold_endpoints $out_dir/estimate_finished.tsv $bound $reference

# --------------------------------------------------------------------------
# Hold buffers out
# --------------------------------------------------------------------------

set buffers [lines_of $env(DIAG_BUFFERS)]
set instances [get_cells $buffers]
if {[llength $instances] != [llength $buffers]} {
    error "[llength $buffers] hold buffers listed, [llength $instances] found"
}
# The names are passed one by one, because remove_buffers takes out every
# buffer in the block when it cannot resolve what it is given.
set before [llength [[ord::get_db_block] getInsts]]
remove_buffers {*}$buffers
set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
if {$removed != [llength $buffers]} { error "$removed instances removed, [llength $buffers] hold buffers listed" }
puts "hold buffers removed: $removed"
estimate_parasitics -placement
write_hold_endpoints $out_dir/before_derated.tsv $bound $reference

# --------------------------------------------------------------------------
# Same timing without OCV
# --------------------------------------------------------------------------

set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach cell [get_lib_cells -quiet {*/fakeram*}] {
    set_timing_derate -cell_delay -early 1.0 $cell
    set_timing_derate -cell_delay -late 1.0 $cell
}
write_hold_endpoints $out_dir/before_plain.tsv $bound $reference
