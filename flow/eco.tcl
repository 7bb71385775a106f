# ==========================================================================
# eco.tcl    ECO changes and repair on the routed database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# The stage runs in rounds, each a session that repairs one kind of miss
# at one corner, from the timing of the database before it at that corner
# alone. The port budgets take their reference register over all loaded
# corners: with both loaded, hold at FF read 3 ps better than at FF alone,
# where it agrees with sign-off. A block's ECO plan may load the SS corner
# beside the round's own, so that hold repair at FF or TT sees the setup
# paths at SS that its buffers would break. Each round routes what it
# changed.
set corner [lindex $timing_corners 0]
if {[llength $timing_corners] > 1 && [lrange $timing_corners 1 end] ne "ss"} {
    fail "ECO round with corners $timing_corners: only SS may be loaded beside the round's corner"
}
set round  [setting ECO_ROUND ""]
set mode   [setting ECO_MODE both]
set start  [setting ECO_START ""]
set result [setting ECO_RESULT ""]
switch [setting ECO_KIND ""] {
    setup   { set kinds {setup slew capacitance} }
    hold    { set kinds {hold slew capacitance} }
    default { fail "ECO round '$round' has no kind (setup or hold)" }
}
if {$round eq "" || $start eq "" || $result eq ""} { fail "ECO round needs a name, a start and a result" }

# With SS loaded beside it, the reference register is chosen over both
# corners, and hold at FF read up to 4.2 ps better than at FF alone in the
# derivative's first trial (runs/compact.rst). Such a round pads hold to
# 5 ps above the margin.
if {[llength $timing_corners] > 1} { set eco_hold_margin [expr {$eco_hold_margin + 5}] }
load_eco_stage $start $mode
set block      [ord::get_db_block]
set eco_dir    $layout_dir/reports/eco
set changes    [setting ECO_CHANGES $flow_dir/eco_changes.tcl]
set metal_only [setting ECO_METAL_ONLY 0]

# --------------------------------------------------------------------------
# Misses at this corner
# --------------------------------------------------------------------------

if {$mode eq "both"} {
    set file $eco_dir/${start}_$corner.txt
    set expected 6
} else {
    set file $eco_dir/${start}_${corner}_$mode.txt
    set expected 4
}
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
if {$lines != $expected} { fail "$file holds $lines figures, $expected expected" }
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
# Scan enable tree
# --------------------------------------------------------------------------

# The constraints hold scan_en constant, so repair sees no slew on its
# tree, while sign-off times it against the cells' 320 ps limit. One leaf
# of the compact layout that met the placement margin reached 322 ps at SS
# once routed. In the first setup round, every tree buffer whose loads
# reach 90% of the limit with the enable free is sized up, and stays
# untouched by repair as before.
proc size_scan_enable_tree {} {
    set limit 320.0
    unset_case_analysis [get_ports scan_en]
    set sized 0
    foreach inst [get_cells scan_enable*] {
        set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
        set worst 0.0
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > 0.9 * $limit} {
            puts "Scan enable tree: [get_full_name $inst] drives [format %.1f $worst] ps, sized up"
            unset_dont_touch $inst
            replace_cell $inst BUFx6f_ASAP7_75t_R
            set_dont_touch $inst
            incr sized
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    puts "Scan enable tree: $sized buffers sized up"
}

if {$round eq "setup" && $corner eq "ss" && !$metal_only} {
    size_scan_enable_tree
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
