# ==========================================================================
# eco.tcl    ECO changes and repair on the routed database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# The stage runs in rounds, each with one corner loaded, because the port
# budgets take their reference register over all loaded corners: with both
# loaded, hold at FF read 3 ps better than at FF alone, where it agrees with
# sign-off. The setup round at SS applies the change list and repairs
# setup, slew and load, the hold round at FF repairs hold, a round at SS
# repairs what hold buffers took from setup, and a last round at FF pads
# the hold ends that the setup buffers moved under the margin. Each round
# routes what it changed.
if {[llength $timing_corners] != 1} { fail "ECO round with corners $timing_corners, one expected" }
set corner [lindex $timing_corners 0]
set round  [setting ECO_ROUND setup]
switch $round {
    setup   { set start route;       set result eco_setup;   set kinds {setup slew capacitance} }
    hold    { set start eco_setup;   set result eco_hold;    set kinds {hold slew capacitance} }
    resetup { set start eco_hold;    set result eco_resetup; set kinds {setup slew capacitance} }
    rehold  { set start eco_resetup; set result eco;         set kinds {hold slew capacitance} }
    default { fail "unknown ECO round $round" }
}
load_stage_modes $start

set block      [ord::get_db_block]
set eco_dir    $layout_dir/reports/eco
set changes    [setting ECO_CHANGES $flow_dir/eco_changes.tcl]
set metal_only [setting ECO_METAL_ONLY 0]

# --------------------------------------------------------------------------
# Misses at this corner
# --------------------------------------------------------------------------

set file $eco_dir/${start}_$corner.txt
if {![file exists $file]} { fail "$file is missing: $start was not timed at $corner" }
set misses [dict create setup 0 hold 0 slew 0 capacitance 0]
set handle [open $file]
set lines 0
while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} { fail "$file: unread line '$line'" }
    lassign $line kind mode line_corner worst count
    if {$line_corner ne $corner} { fail "$file: figure of corner $line_corner" }
    if {$kind in $kinds} { dict incr misses $kind $count }
    incr lines
}
close $handle
if {$lines != 6} { fail "$file holds $lines figures, 6 expected" }
puts "Misses at $corner: $misses"

# --------------------------------------------------------------------------
# Cells and connections before the changes
# --------------------------------------------------------------------------

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    return [lsort $terms]
}

array set start_cell {}
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
array set start_net {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set start_net([$net getName]) [net_terms $net]
}

# --------------------------------------------------------------------------
# Changes from the list
# --------------------------------------------------------------------------

# A metal-only change rewires spare cells, whose inputs are tied low and
# whose outputs float.
proc spare_connect {instance pin net} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} { fail "spare_connect: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "spare_connect: $instance has no pin $pin" }
    set target [$::block findNet $net]
    if {$target eq "NULL"} { fail "spare_connect: no net $net" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $target
}

proc pin_disconnect {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} { fail "pin_disconnect: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "pin_disconnect: $instance has no pin $pin" }
    $iterm disconnect
}

set_cut_resistances
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
global_route -start_incremental

if {$round eq "setup"} {
    if {![file exists $changes]} { fail "change list $changes is missing" }
    puts "Change list $changes"
    source $changes
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Cells in place are locked, so that repair neither moves them to make
# room nor legalizes over them. Hold repair pads only the ends under the
# margin, and setup at SS is timed again after the round.
set held [dict create]
foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set held [$inst getName] 1
    }
}

if {!$metal_only} {
    if {[dict get $misses slew] + [dict get $misses capacitance] > 0} {
        repair_design
    }
    if {[dict get $misses setup] > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal \
            -skip_cell_moves -skip_placing_again
    }
    if {[dict get $misses hold] > 0} {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only \
            -skip_cell_moves -skip_placing_again
    }
}

# --------------------------------------------------------------------------
# Placement of new and resized cells
# --------------------------------------------------------------------------

# A resized cell may need room, so it is legalized with the new cells.
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_cell($name)]} {
        lappend added $name
    } elseif {[lindex $start_cell($name) 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}
if {[llength $added] + [llength $resized] > 0} { detailed_placement }
foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} { $inst setPlacementStatus PLACED }
}

set moved {}
set removed {}
foreach name [array names start_cell] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend removed $name; continue }
    if {[lrange $start_cell($name) 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {$metal_only && [llength $added] + [llength $removed] + [llength $resized] + [llength $moved] > 0} {
    fail "metal-only change list adds, removes, resizes or moves cells"
}

# --------------------------------------------------------------------------
# Routing of the nets that changed
# --------------------------------------------------------------------------

# A net is routed again if its pins changed or one of its cells was resized
# or moved.
set touched_cells [concat $added $resized $moved]
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists start_net($name)] || $start_net($name) ne [net_terms $net]} {
        dict set touched $name 1
    }
}
foreach name $touched_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set touched [dict keys $touched]

set report [open $eco_dir/${round}_changes.txt w]
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "cells resized [llength $resized]"
puts $report "cells moved [llength $moved]"
puts $report "nets changed [llength $touched]"
foreach name $added   { puts $report "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name $removed { puts $report "removed $name" }
foreach name $resized { puts $report "resized $name [lindex $start_cell($name) 0] [[[$block findInst $name] getMaster] getName]" }
foreach name $moved   { puts $report "moved $name" }
foreach name $touched { puts $report "net $name" }
close $report

if {[llength $touched] == 0} {
    global_route -end_incremental
    puts "ECO round $round: no changes"
    save_stage $result
    exit 0
}

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

route_clean $eco_dir/${round}_route_drc.rpt "ECO round $round"

set antenna_count [check_antennas -report_file $eco_dir/${round}_antenna.rpt]
if {$antenna_count > 0} { fail "$antenna_count antenna violations after ECO round $round" }
check_supplies

save_stage $result
