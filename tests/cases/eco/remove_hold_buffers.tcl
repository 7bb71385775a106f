# ==========================================================================
# remove_hold_buffers.tcl    ECO change list that undoes hold repair
# ==========================================================================

# Takes out the first 40 hold buffers by name, so that the ECO stage has
# hold misses to find and repair. remove_buffers with an empty list would
# strip every buffer, the clock tree's too, so the count is checked first.
set names [lrange [lsort -dictionary [lmap cell [get_cells hold*] { get_full_name $cell }]] 0 39]
if {[llength $names] != 40} { fail "[llength $names] hold buffers found, 40 expected" }
remove_buffers [get_cells $names]
puts "Removed [llength $names] hold buffers: [lindex $names 0] to [lindex $names end]"
