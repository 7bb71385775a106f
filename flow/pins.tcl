# ==========================================================================
# pins.tcl    Port placement on the four edges
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]

lassign [dict get [band_bounds $core_y0 [um [$core yMax]]] slab] slab_bottom slab_top

proc nearest_track {layer_name axis value} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {$axis eq "x"} { set lines [$grid getGridX] } else { set lines [$grid getGridY] }
    set best [lindex $lines 0]
    foreach line $lines {
        if {abs($line - $value * $::dbu) < abs($best - $value * $::dbu)} { set best $line }
    }
    return [um $best]
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { lappend found $name }
    }
    return [lsort -dictionary $found]
}

set placed_ports {}
proc put_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend ::placed_ports $name
}

# --------------------------------------------------------------------------
# Halo links on the long edges
# --------------------------------------------------------------------------

# Words from the west neighbour enter opposite the words sent east, so
# two abutted copies meet pin for pin. Receive pins take the north half
# of the slab band and transmit pins the south half.
set west_pins [concat \
    [ports_matching west_rx_valid] [ports_matching west_rx_ready] [ports_matching {west_rx_data*}] \
    [ports_matching west_tx_valid] [ports_matching west_tx_ready] [ports_matching {west_tx_data*}]]
set halo_layers {M4 M6}
set halo_pitch [expr {($slab_top - $slab_bottom) / [llength $west_pins]}]

puts "Halo pins"
set index 0
foreach west $west_pins {
    regsub {^west_(rx|tx)} $west {} rest
    set east [expr {[string match west_rx* $west] ? "east_tx$rest" : "east_rx$rest"}]
    if {[$block findBTerm $east] eq "NULL"} { fail "port $west has no partner $east" }
    set layer [lindex $halo_layers [expr {$index % 2}]]
    set y [nearest_track $layer y [expr {$slab_top - ($index + 0.5) * $halo_pitch}]]
    put_pin $west $layer $die_x0 $y
    put_pin $east $layer $die_x1 $y
    puts [format "  %-20s %-20s %s %8.3f" $west $east $layer $y]
    incr index
}

# --------------------------------------------------------------------------
# North and south edges
# --------------------------------------------------------------------------

# Each scan chain runs north to south in one of 16 vertical stripes, so
# its input and output sit at the middle of that stripe.
set stripe_count 16
proc stripe_middle {index} {
    global core_x0 core_x1 stripe_count
    return [expr {$core_x0 + ($index + 0.5) * ($core_x1 - $core_x0) / $stripe_count}]
}

proc place_edge {edge y ordered fixed} {
    set layers {M5 M7}
    set count [expr {[llength $ordered] + [dict size $fixed]}]
    set pitch [expr {($::core_x1 - $::core_x0) / $count}]
    set slots {}
    for {set slot 0} {$slot < $count} {incr slot} {
        lappend slots [expr {$::core_x0 + ($slot + 0.5) * $pitch}]
    }

    # Reserved pins take the slot nearest their target first.
    set taken {}
    dict for {name target} $fixed {
        set best -1
        for {set slot 0} {$slot < $count} {incr slot} {
            if {$slot in $taken} continue
            if {$best < 0 || abs([lindex $slots $slot] - $target) < abs([lindex $slots $best] - $target)} {
                set best $slot
            }
        }
        lappend taken $best
        set assigned($best) $name
    }
    set remaining $ordered
    for {set slot 0} {$slot < $count} {incr slot} {
        if {![info exists assigned($slot)]} {
            set assigned($slot) [lindex $remaining 0]
            set remaining [lrange $remaining 1 end]
        }
        set layer [lindex $layers [expr {$slot % 2}]]
        if {$assigned($slot) eq "clk"} { set layer M7 }
        put_pin $assigned($slot) $layer [nearest_track $layer x [lindex $slots $slot]] $y
    }
    puts "  $edge: $count pins"
}

# The clock pin sits at the middle on M7, the layer of the trunk below it.
set north_fixed [dict create clk [expr {($core_x0 + $core_x1) / 2}]]
for {set chain 0} {$chain < $stripe_count} {incr chain} {
    dict set north_fixed "scan_in\[$chain\]" [stripe_middle $chain]
}
set north_pins [concat \
    [ports_matching s_axi_*] \
    [ports_matching rst_n] [ports_matching axi_phase] [ports_matching test_mode] [ports_matching scan_en] \
    [ports_matching feat_valid] [ports_matching feat_ready] [ports_matching {feat_data*}]]
place_edge north $die_y1 $north_pins $north_fixed

set south_fixed [dict create]
for {set chain 0} {$chain < $stripe_count} {incr chain} {
    dict set south_fixed "scan_out\[$chain\]" [stripe_middle $chain]
}
set south_pins [concat [ports_matching rec_valid] [ports_matching rec_ready] [ports_matching {rec_data*}]]
place_edge south $die_y0 $south_pins $south_fixed

# --------------------------------------------------------------------------
# Every port placed
# --------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name ni $placed_ports} { fail "port $name has no place on any edge" }
}

save_stage pins
