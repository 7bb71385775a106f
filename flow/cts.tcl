# ==========================================================================
# cts.tcl    Clock tree and timing repair behind it
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage place

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder would clock the SRAMs on a macro tree of their own, well
# ahead of the registers, and every SRAM input would need more hold delay.
# Their clock pins leave the net while the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# --------------------------------------------------------------------------
# Clock trunk
# --------------------------------------------------------------------------

# The clock enters at the middle of the north edge and runs south on M7
# through the channel between the bank columns to the tree's root at
# mid-height. The trunk buffers are kept untouched, so the tree grows below
# the root.
set dbu [$block getDbUnitsPerMicron]
set channel_x0 0
set channel_x1 0
set column_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set channel_x0 [expr {max($channel_x0, [$box xMax])}]
    } elseif {$channel_x1 == 0 || [$box xMin] < $channel_x1} {
        set channel_x1 [$box xMin]
    }
    set column_top [expr {max($column_top, [$box yMax])}]
}
set core [$block getCoreArea]
set trunk_x [expr {($channel_x0 + $channel_x1) / 2.0 / $dbu}]
set trunk_y [expr {$column_top / double($dbu) - 5.0}]
set root_y  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set trunk [insert_buffer -buffer_cell $tree_buffer -net [get_nets clk] \
    -location [list $trunk_x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk]
set trunk_net [get_nets -of_objects [get_pins [get_full_name $trunk]/Y]]
set root [insert_buffer -buffer_cell $tree_buffer -net $trunk_net \
    -location [list $trunk_x $root_y] -buffer_name clock_root -net_name clock_root]
set_dont_touch [list $trunk $root]
set trunk_nets [list [get_nets clk] $trunk_net]
run_hook clock_trunk
detailed_placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# SLVT buffers keep the insertion delay short. The skew bound leaves room
# in the 47 ps window that port registers must share.
clock_tree_synthesis \
    -root_buf $tree_buffer \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew 25 \
    -sink_clustering_size 24

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
# buffer of the register tree that no clock gate drives, so that its pin
# does not load the leaf, whose slew at typical would exceed 60 ps. The
# buffer copies the leaf's driver and is fed from that driver's input, one
# level above the registers. Fed at the registers' depth, the SRAMs were
# clocked a mean 24 ps after the registers that launch their inputs, and
# 353 delay cells met the macros' 50 ps hold time (runs/speed_grade.rst);
# the SRAM input paths have the setup slack to take an earlier clock, and
# the paths from the SRAM outputs gain it.
proc ungated {buffer} {
    while {1} {
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
            if {[ungated $inst]} { lappend leaves [list {*}[$inst getLocation] $inst] }
            break
        }
    }
}

set sram_index 0
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y inst
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no clock leaf for [[$pin getInst] getName]" }
    set parent [[[[$best findITerm A] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
        fail "clock leaf [$best getName] is driven by [$parent getName], not a buffer"
    }

    # Netlist readers refuse a cell and a net of one name.
    set name clock_sram_buffer_$sram_index
    set buffer [odb::dbInst_create $block [$parent getMaster] $name]
    set net [odb::dbNet_create $block clock_sram_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "  %s clk from %s beside %s, %.1f um away, fed as %s" [[$pin getInst] getName] $name \
        [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [$parent getName]]
    incr sram_index
}
detailed_placement

# --------------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------------

reorder_scan_chains $layout_dir/scan_chains.txt
detailed_placement

# --------------------------------------------------------------------------
# Repair against the built tree
# --------------------------------------------------------------------------

# Hold is repaired mainly in the ECO stage, on extracted wires. Repaired
# here and at global route as a pass of its own on estimated wires, it took
# 1,700 to 5,000 delay cells where the extracted layout needs about 800
# (runs/hold_repair.rst). The setup repair below still pads the few hold
# ends that its own changes to the clock tree break, and its log counts
# them (RSZ-0032).

read_modes

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set report_dir $layout_dir/reports
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -corner ss -group_path_count 10 > $report_dir/cts_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $report_dir/cts_hold_ff.rpt
report_wns
report_tns
report_wns -min
report_design_area

save_stage cts
