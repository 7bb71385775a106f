# ==========================================================================
# scan.tcl    Scan flop swap, chain stitching and enable tree
# ==========================================================================

set chain_count 16

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fail "net $name not found" }
    return $net
}

# --------------------------------------------------------------------------
# Flop swap
# --------------------------------------------------------------------------

# Every plain DFFHQN flop becomes the SDFH of the same drive. The two
# share D, CLK and QN, and SDFH with SE low behaves exactly as DFFHQN.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_enable [find_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} { fail "no scan flop for $master_name" }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }

    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} continue
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            puts "  flop without scan: [$inst getName] ([$master getName])"
            incr plain
        }
    }
    puts "Scan swap: $swapped flops, $plain sequential cells left without scan"
    if {$plain > 0} { fail "$plain flops cannot be scanned" }
    return $swapped
}

# --------------------------------------------------------------------------
# Clock gate test enables
# --------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates it infers low. Each is
# moved onto scan_en, so that every gated register shifts, and a tie cell
# left without a load goes.
proc connect_gate_scan_enables {} {
    set block [ord::get_db_block]
    set scan_enable [find_net scan_en]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq $scan_enable} continue
        if {$net eq "NULL"} { fail "clock gate [$inst getName] has an open SE" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        $test_enable disconnect
        $test_enable connect $scan_enable
        if {[llength [$net getITerms]] == 1} {
            set tie [$driver getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
        incr moved
    }

    set open 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SE] getNet]
        if {$net ne $scan_enable && $net ne [[$block findBTerm test_mode] getNet]} {
            puts "  clock gate without test enable: [$inst getName]"
            incr open
        }
    }
    puts "Clock gates: $moved test enables moved onto scan_en"
    if {$open > 0} { fail "$open clock gates would stop their registers in shift" }
    return $moved
}

# --------------------------------------------------------------------------
# Chain stitching
# --------------------------------------------------------------------------

# Flops are split by x into 16 stripes of equal count, and each chain
# runs north to south through its stripe. SDFH shifts the inverse of SI,
# so every stage inverts.
proc stitch_scan_chains {order_file} {
    global chain_count
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total < $chain_count} { fail "only $total scan flops" }
    set flops [lsort -integer -index 1 $flops]

    set out [open $order_file w]
    puts $out "# Position 1 is next to scan_in. A flop at position p holds the bit"
    puts $out "# shifted in at scan_in inverted p times, and scan_out sees the last"
    puts $out "# flop's QN through a buffer, so a chain of odd length inverts."
    puts $out "# chain position instance"
    set first 0
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {($chain + 1) * $total / $chain_count}]
        set stripe [lsort -integer -decreasing -index 2 [lrange $flops $first [expr {$last - 1}]]]
        set first $last

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        foreach entry $stripe {
            set inst [lindex $entry 0]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
            $scan_input connect $previous

            # A flop whose QN drives nothing gets a net of its own.
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
                $output connect $net
            }
            set previous $net
            incr position
            puts $out "$chain $position [$inst getName]"
        }
        lappend lengths $position
        lappend parities [expr {$position % 2 ? "inverting" : "true"}]

        # The scan output port is tied low in the netlist. Its tie cell
        # goes, and a buffer drives the port from the last flop.
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$port_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::signal_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[[lindex $stripe end 0] getLocation]
        $buffer setPlacementStatus PLACED
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        puts $out "# chain $chain length [lindex $lengths $chain] [lindex $parities $chain]"
    }
    close $out
    puts "Scan chains: $total flops in $chain_count chains, lengths $lengths"
    return $lengths
}

# --------------------------------------------------------------------------
# Chain order behind the clock tree
# --------------------------------------------------------------------------

# A shift hop between flops on different clock branches meets hold only
# through hold buffers, because the derates act on the branches below
# their common point. Once the tree is built, each chain keeps its flops
# but takes them leaf by leaf: the nearest leaf net comes next, and within
# a leaf the nearest flop.
proc nearest {items x y} {
    set best ""
    set best_distance 0
    foreach item $items {
        lassign $item key item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return $best
}

proc reorder_scan_chains {order_file} {
    global chain_count
    set block [ord::get_db_block]

    set members_by_chain [dict create]
    set handle [open $order_file]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line chain position name
        dict lappend members_by_chain $chain $name
    }
    close $handle
    if {[dict size $members_by_chain] != $chain_count} { fail "$order_file holds [dict size $members_by_chain] chains" }

    set out [open $order_file w]
    puts $out "# Position 1 is next to scan_in. A flop at position p holds the bit"
    puts $out "# shifted in at scan_in inverted p times, and scan_out sees the last"
    puts $out "# flop's QN through a buffer, so a chain of odd length inverts."
    puts $out "# Flops follow the clock tree's leaf nets."
    puts $out "# chain position instance"
    set lengths {}
    set leaf_changes {}
    set old_nets {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        # The port buffer, when there is one, drives the first flop.
        set scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set port_loads [$scan_input getITerms]
        if {[llength $port_loads] == 1 && [[lindex $port_loads 0] getMTerm] ne "NULL" &&
                [[[lindex $port_loads 0] getMTerm] getName] eq "A"} {
            set scan_input [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
        }
        set output_buffer [$block findInst scan_out_buffer_$chain]
        if {$output_buffer eq "NULL"} { fail "chain $chain has no output buffer" }

        # Flops of the chain as stitched
        set leaves [dict create]
        foreach name [dict get $members_by_chain $chain] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { fail "scan flop $name of chain $chain is gone" }
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL"} { fail "scan flop $name has no clock" }
            dict lappend leaves [$clock getName] [list $inst {*}[$inst getLocation]]
        }

        # Leaf by leaf from the end next to scan_in
        set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
        set order {}
        while {[dict size $leaves] > 0} {
            set centres {}
            dict for {leaf members} $leaves {
                set sum_x 0.0
                set sum_y 0.0
                foreach member $members {
                    set sum_x [expr {$sum_x + [lindex $member 1]}]
                    set sum_y [expr {$sum_y + [lindex $member 2]}]
                }
                set size [llength $members]
                lappend centres [list $leaf [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
            }
            set leaf [lindex [nearest $centres $x $y] 0]
            set members [dict get $leaves $leaf]
            dict unset leaves $leaf
            while {[llength $members] > 0} {
                set member [nearest $members $x $y]
                lappend order [lindex $member 0]
                lassign [lrange $member 1 2] x y
                set index [lsearch -exact $members $member]
                set members [lreplace $members $index $index]
            }
        }

        # Stitch again
        set previous $scan_input
        set position 0
        set last_leaf ""
        set changes 0
        foreach inst $order {
            set scan_pin [$inst findITerm SI]
            set old_net [$scan_pin getNet]
            if {$old_net ne "NULL"} { lappend old_nets $old_net }
            $scan_pin disconnect
            $scan_pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            set leaf [[$inst findITerm CLK] getNet]
            if {$leaf ne $last_leaf} { incr changes }
            set last_leaf $leaf
            incr position
            puts $out "$chain $position [$inst getName]"
        }
        set buffer_input [$output_buffer findITerm A]
        lappend old_nets [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
        $output_buffer setLocation {*}[[lindex $order end] getLocation]
        lappend lengths $position
        lappend leaf_changes $changes
    }
    # Buffers that repair put on the old shift hops now drive nothing.
    set removed 0
    set old_nets [lsort -unique $old_nets]
    while {[llength $old_nets] > 0} {
        set net [lindex $old_nets 0]
        set old_nets [lrange $old_nets 1 end]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 1} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input_net ne "NULL"} { lappend old_nets $input_net }
        incr removed
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [lindex $lengths $chain]
        puts $out "# chain $chain length $length [expr {$length % 2 ? "inverting" : "true"}]"
    }
    close $out
    puts "Scan chains behind the tree: lengths $lengths, leaf nets entered $leaf_changes, $removed shift buffers removed"
}

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

# The enable is a constant in both modes, so its tree is built for slew
# alone. Each stripe is split at mid-height into a north and a south half.
# Leaf buffers drive about 32 enable pins each, taken in stripe order; one
# buffer in each half-stripe drives its leaves; one buffer in each half of
# the die drives its 16 half-stripe buffers; and a root buffer at the
# middle drives the two. With one buffer a stripe over the full height and
# the port driving the stripes, the slow-corner slew reached 0.55 ns at the
# stripe buffers and 0.50 ns at the leaves, against 0.32 ns.
proc build_scan_enable_tree {} {
    global chain_count
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [find_net scan_en]
    set core  [$block getCoreArea]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
    }
    set loads [lsort -integer -index 2 $loads]
    set total [llength $loads]
    if {$total == 0} { fail "scan_en has no loads" }

    set leaf 0
    set first 0
    set half_inputs [dict create north {} south {}]
    for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
        set last [expr {($stripe + 1) * $total / $chain_count}]
        set group [lsort -integer -decreasing -index 3 [lrange $loads $first [expr {$last - 1}]]]
        set first $last
        foreach half {north south} {
            set members {}
            foreach load $group {
                set in_north [expr {[lindex $load 3] >= $middle_y}]
                if {($half eq "north") == $in_north} { lappend members $load }
            }
            if {[llength $members] == 0} continue
            set leaf_inputs {}
            for {set start 0} {$start < [llength $members]} {incr start 32} {
                set pins {}
                foreach load [lrange $members $start [expr {$start + 31}]] {
                    lassign $load inst pin
                    lappend pins [get_pins "[$inst getName]/$pin"]
                }
                set buffer [insert_buffer -buffer_cell $::signal_buffer -load_pins $pins \
                    -location [pin_centroid $pins] -buffer_name scan_enable_leaf_$leaf -net_name scan_enable_leaf_$leaf]
                lappend leaf_inputs [get_pins "[get_full_name $buffer]/A"]
                incr leaf
            }
            set buffer [insert_buffer -buffer_cell $::signal_buffer -load_pins $leaf_inputs \
                -location [pin_centroid $leaf_inputs] \
                -buffer_name scan_enable_stripe_${stripe}_$half -net_name scan_enable_stripe_${stripe}_$half]
            dict lappend half_inputs $half [get_pins "[get_full_name $buffer]/A"]
        }
    }

    set root_inputs {}
    foreach half {north south} {
        set inputs [dict get $half_inputs $half]
        if {[llength $inputs] != $chain_count} {
            fail "scan enable tree has [llength $inputs] $half half-stripe buffers, not $chain_count"
        }
        set buffer [insert_buffer -buffer_cell $::scan_enable_root_buffer -load_pins $inputs \
            -location [pin_centroid $inputs] -buffer_name scan_enable_$half -net_name scan_enable_$half]
        lappend root_inputs [get_pins "[get_full_name $buffer]/A"]
    }
    # buffer_ports leaves an input under case analysis alone, so the root
    # buffer at the port is placed here.
    insert_buffer -buffer_cell $::scan_enable_root_buffer -load_pins $root_inputs \
        -location [pin_centroid $root_inputs] -buffer_name scan_enable_root -net_name scan_enable_root
    puts "Scan enable tree: $total loads, $leaf leaf buffers, [expr {2 * $chain_count}] half-stripe buffers,\
        two half buffers and one root buffer"
}

# Mean location in um of the instances that own the given pins
proc pin_centroid {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} { fail "no instance for pin [get_full_name $pin]" }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
