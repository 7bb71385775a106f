# ==========================================================================
# metal_apply.tcl    Change list applied to the finished database
# ==========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set base_db [setting ECO_BASE_DB ""]
set changes [setting ECO_CHANGES ""]
if {![file exists $base_db]} { fail "base database '$base_db' is missing" }
if {![file exists $changes]} { fail "change list '$changes' is missing" }
read_db $base_db
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Cells and connections before the change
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
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
array set start_net {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set start_net([$net getName]) [net_terms $net]
}

# --------------------------------------------------------------------------
# Change list
# --------------------------------------------------------------------------

# Spare cells are dont_touch, which also bars reconnecting them. The flag
# is lifted for the edit only.
proc with_touch {inst body} {
    set flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    uplevel 1 $body
    $inst setDoNotTouch $flag
}

# spare_connect INSTANCE PIN NET moves a pin onto a net. An output pin may
# name a new net, which is then made; an input pin must name an existing
# one, so that a misspelt net fails.
proc spare_connect {instance pin net} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} { fail "spare_connect: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "spare_connect: $instance has no pin $pin" }
    set target [$::block findNet $net]
    if {$target eq "NULL"} {
        if {[$iterm getIoType] ne "OUTPUT"} { fail "spare_connect: no net $net for input $instance/$pin" }
        set target [odb::dbNet_create $::block $net]
        $target setSigType SIGNAL
    }
    with_touch $inst {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $target
    }
}

proc pin_disconnect {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} { fail "pin_disconnect: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "pin_disconnect: $instance has no pin $pin" }
    if {[$iterm getNet] eq "NULL"} { fail "pin_disconnect: $instance/$pin is on no net" }
    with_touch $inst { $iterm disconnect }
}

puts "Change list $changes"
source $changes

# --------------------------------------------------------------------------
# Metal only
# --------------------------------------------------------------------------

set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_cell($name)]} {
        puts "  added $name"
        incr changed_cells
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne $start_cell($name)} {
        puts "  changed $name: $start_cell($name) -> $now"
        incr changed_cells
    }
    unset start_cell($name)
}
foreach name [array names start_cell] {
    puts "  removed $name"
    incr changed_cells
}
if {$changed_cells > 0} { fail "the change list adds, removes, moves or resizes $changed_cells cells" }

# Every pin that the list moved must end on a net with one driver.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists start_net($name)] && $start_net($name) eq [net_terms $net]} continue
    lappend touched $name
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { incr drivers }
    }
    set loads [expr {[llength [$net getITerms]] - $drivers}]
    if {$drivers != 1 && [llength [$net getBTerms]] == 0} { fail "net $name has $drivers drivers after the change" }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} { puts "  net $name has no load after the change" }
}
set touched [lsort $touched]
puts "Nets changed: [llength $touched]"

# --------------------------------------------------------------------------
# Patched design without the changed nets' wires
# --------------------------------------------------------------------------

# The list keeps each net's wire length before the change, in um.
set dbu [$block getDbUnitsPerMicron]
set handle [open $layout_dir/eco_nets.txt w]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        puts $handle "$name 0"
    } else {
        puts $handle "$name [format %.3f [expr {double([$wire getLength]) / $dbu}]]"
        odb::dbWire_destroy $wire
    }
}
close $handle
write_def $layout_dir/eco_patched.def
