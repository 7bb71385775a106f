# ==========================================================================
# spares.tcl    Spare cell groups for metal-only changes
# ==========================================================================

# --------------------------------------------------------------------------
# Group contents
# --------------------------------------------------------------------------

# The library has no 2:1 mux, so AO22 stands in for it, with a spare
# inverter of the same group giving the inverted select.
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_group {
    inv    INVx4_ASAP7_75t_R    2
    nand2  NAND2x2_ASAP7_75t_R  2
    nor2   NOR2x2_ASAP7_75t_R   2
    buf    BUFx4f_ASAP7_75t_R   1
    ao22   AO22x2_ASAP7_75t_R   1
    flop   SDFHx2_ASAP7_75t_R   1
}
# A group may fill its bin to 65%, a little above the placement density.
# With 70% the sign-off setup slack came out 14 ps lower (runs/spares.rst).
set spare_share      0.01
set spare_min_groups 3
set spare_bin_um     5.4
set spare_density    0.65

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::spare_dbu * $::spare_dbu)}]
}

set tie_master [[ord::get_db] findMaster $spare_tie_master]
if {$tie_master eq "NULL"} { fail "no master $spare_tie_master" }
set group_area  [master_area $tie_master]
set group_width [$tie_master getWidth]
foreach {kind master_name count} $spare_group {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    set group_area  [expr {$group_area + $count * [master_area $master]}]
    set group_width [expr {$group_width + $count * [$master getWidth]}]
}

# --------------------------------------------------------------------------
# Spare area
# --------------------------------------------------------------------------

# One percent of the synthesized standard-cell area, as the floorplan
# recorded it.
set record [open $layout_dir/outline.txt]
while {[gets $record line] >= 0} {
    if {[llength $line] == 2} { set outline([lindex $line 0]) [lindex $line 1] }
}
close $record
if {![info exists outline(cell_area_um2)] || ![info exists outline(macro_halo_um)]} {
    fail "outline record lacks the cell area or the macro halo"
}
set group_total [expr {max(1, round($spare_share * $outline(cell_area_um2) / $group_area))}]

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Macros with their halo, and every placement blockage. The soft ones keep
# the trunk channel and the SRAM pin strips free for clock and hold buffers.
set core [$spare_block getCoreArea]
set halo [expr {round($outline(macro_halo_um) * $spare_dbu)}]
set keep_outs {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$spare_block getObstructions] {
    if {![$obstruction isPlacementBlockage]} continue
    set box [$obstruction getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# --------------------------------------------------------------------------
# Free and used area in bins
# --------------------------------------------------------------------------

set core_x0     [$core xMin]
set core_y0     [$core yMin]
set bin_size    [expr {round($spare_bin_um * $spare_dbu)}]
set bin_columns [expr {int(ceil(double([$core xMax] - $core_x0) / $bin_size))}]
set bin_rows    [expr {int(ceil(double([$core yMax] - $core_y0) / $bin_size))}]
for {set column 0} {$column < $bin_columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set free($column,$row)  0.0
        set used($column,$row)  0.0
        set logic($column,$row) 0.0
    }
}

# Row length left after the keep-outs, counted into the bin of its x
foreach site_row [$spare_block getRows] {
    set box [$site_row getBBox]
    set row_bottom [$box yMin]
    set row_top    [$box yMax]
    set row_orient($row_bottom) [$site_row getOrient]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {$y1 <= $row_bottom || $y0 >= $row_top} continue
        set left {}
        foreach span $spans {
            lassign $span a b
            if {$x0 > $a} { lappend left [list $a [expr {min($b, $x0)}]] }
            if {$x1 < $b} { lappend left [list [expr {max($a, $x1)}] $b] }
        }
        set spans $left
    }
    set row [expr {($row_bottom - $core_y0) / $bin_size}]
    set height [expr {double($row_top - $row_bottom) / $spare_dbu}]
    foreach span $spans {
        lassign $span a b
        for {set x $a} {$x < $b} {set x $edge} {
            set column [expr {($x - $core_x0) / $bin_size}]
            set edge [expr {min($b, $core_x0 + ($column + 1) * $bin_size)}]
            set free($column,$row) [expr {$free($column,$row) + $height * ($edge - $x) / $spare_dbu}]
        }
    }
}

foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set column [expr {min($bin_columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - $core_x0) / $bin_size))}]
    set row    [expr {min($bin_rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - $core_y0) / $bin_size))}]
    set area [master_area $master]
    set used($column,$row) [expr {$used($column,$row) + $area}]
    if {[$master getName] ne $tap_master} {
        set logic($column,$row) [expr {$logic($column,$row) + $area}]
    }
}

proc bin_centre {column row} {
    set x [expr {$::core_x0 + ($column + 0.5) * $::bin_size}]
    set y [expr {$::core_y0 + ($row + 0.5) * $::bin_size}]
    return [list $x $y]
}

# --------------------------------------------------------------------------
# Groups per band
# --------------------------------------------------------------------------

# A bin belongs to the band that holds its centre. Groups are divided
# by logic area, with a floor so that the thin north band gets some.
set bands [band_bounds [expr {double($core_y0) / $spare_dbu}] [expr {double([$core yMax]) / $spare_dbu}]]
set total_logic 0.0
dict for {band bounds} $bands {
    lassign $bounds bottom top
    set band_bins($band) {}
    set band_logic($band) 0.0
    for {set row 0} {$row < $bin_rows} {incr row} {
        set y [expr {[lindex [bin_centre 0 $row] 1] / $spare_dbu}]
        if {$y < $bottom || $y >= $top} continue
        for {set column 0} {$column < $bin_columns} {incr column} {
            lappend band_bins($band) [list $column $row]
            set band_logic($band) [expr {$band_logic($band) + $logic($column,$row)}]
        }
    }
    set total_logic [expr {$total_logic + $band_logic($band)}]
}
if {$total_logic <= 0} { fail "no placed logic for the spare cells to serve" }
dict for {band bounds} $bands {
    set band_groups($band) [expr {max($spare_min_groups, round($group_total * $band_logic($band) / $total_logic))}]
}

# --------------------------------------------------------------------------
# Group sites
# --------------------------------------------------------------------------

# Each band's groups start at the logic quantiles in row order and settle
# on the weighted k-means centres of the band's logic. Every group then
# takes the nearest bin that stays within the density limit with it.
set spare_cells {}
set spare_sites {}
dict for {band bounds} $bands {
    set points {}
    set weight 0.0
    foreach entry $band_bins($band) {
        lassign $entry column row
        if {$logic($column,$row) <= 0 || $free($column,$row) <= 0} continue
        lappend points [list {*}[bin_centre $column $row] $logic($column,$row)]
        set weight [expr {$weight + $logic($column,$row)}]
    }
    set count $band_groups($band)
    if {[llength $points] < $count} { fail "band $band has logic in [llength $points] bins, fewer than $count groups" }

    set centres {}
    set cumulative 0.0
    set next 0
    foreach point $points {
        set cumulative [expr {$cumulative + [lindex $point 2]}]
        while {$next < $count && $cumulative >= ($next + 0.5) * $weight / $count} {
            lappend centres [lrange $point 0 1]
            incr next
        }
    }

    for {set pass 0} {$pass < 30} {incr pass} {
        for {set k 0} {$k < $count} {incr k} {
            set sum_x($k) 0.0
            set sum_y($k) 0.0
            set sum_w($k) 0.0
        }
        foreach point $points {
            lassign $point x y w
            set best 0
            set best_distance Inf
            set k 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            set sum_x($best) [expr {$sum_x($best) + $w * $x}]
            set sum_y($best) [expr {$sum_y($best) + $w * $y}]
            set sum_w($best) [expr {$sum_w($best) + $w}]
        }
        set moved {}
        for {set k 0} {$k < $count} {incr k} {
            if {$sum_w($k) > 0} {
                lappend moved [list [expr {$sum_x($k) / $sum_w($k)}] [expr {$sum_y($k) / $sum_w($k)}]]
            } else {
                lappend moved [lindex $centres $k]
            }
        }
        set centres $moved
    }

    set group 0
    foreach centre $centres {
        lassign $centre cx cy
        set best ""
        set best_distance Inf
        foreach entry $band_bins($band) {
            lassign $entry column row
            if {[info exists taken($column,$row)] || $free($column,$row) <= 0} continue
            if {($used($column,$row) + $group_area) / $free($column,$row) > $spare_density} continue
            lassign [bin_centre $column $row] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best_distance} {
                set best $entry
                set best_distance $distance
            }
        }
        if {$best eq ""} { fail "no bin in band $band has room for spare group $group" }
        lassign $best column row
        set taken($column,$row) 1
        set used($column,$row) [expr {$used($column,$row) + $group_area}]
        lappend spare_sites [list $band $group {*}[bin_centre $column $row]]
        incr group
    }
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Cells go in two rows about the bin centre, and detailed placement
# legalizes them with the rest. Inputs are tied low through the group's
# tie cell and outputs stay open. The flop is clocked from clk, so that the
# tree builder gives it a leaf, and stays off the scan chains.
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set clock_net  [find_net clk]

foreach site $spare_sites {
    lassign $site band group x y
    set prefix spare_${band}_$group
    set tie_net [odb::dbNet_create $spare_block ${prefix}_low]
    set members [list [list tie $spare_tie_master ${prefix}_tie]]
    foreach {kind master_name count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list $kind $master_name ${prefix}_${kind}_$index]
        }
    }

    set row_y   [expr {$core_y0 + $row_height * int(($y - $core_y0) / $row_height)}]
    set start_x [expr {$core_x0 + $site_width * int(($x - $group_width / 4 - $core_x0) / $site_width)}]
    set cursor  $start_x
    foreach member $members {
        lassign $member kind master_name name
        set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master_name] $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        if {$kind eq "tie"} { [$inst findITerm L] connect $tie_net }

        if {$cursor - $start_x > $group_width / 2} {
            set cursor $start_x
            set row_y [expr {$row_y + $row_height}]
        }
        if {![info exists row_orient($row_y)]} { fail "no row at [expr {double($row_y) / $spare_dbu}] um for $name" }
        $inst setOrient $row_orient($row_y)
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        lappend spare_cells [list $name $kind $master_name $band]
    }
}

# Repair would take the gates away, since nothing reads them. A flop under
# dont_touch stops the tree builder, so the flops stay free.
set held {}
foreach cell $spare_cells {
    if {[lindex $cell 1] ne "flop"} { lappend held [lindex $cell 0] }
}
set_dont_touch [get_cells $held]

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# Reach: the longest distance from a bin of logic to the nearest group
puts [format "Spare cells: %d groups of %.3f um2, %d cells, %.1f um2 (%.2f%% of %.1f um2)" \
    [llength $spare_sites] $group_area [llength $spare_cells] [expr {[llength $spare_sites] * $group_area}] \
    [expr {100.0 * [llength $spare_sites] * $group_area / $outline(cell_area_um2)}] $outline(cell_area_um2)]
dict for {band bounds} $bands {
    set reach 0.0
    foreach entry $band_bins($band) {
        lassign $entry column row
        if {$logic($column,$row) <= 0 || $free($column,$row) <= 0} continue
        lassign [bin_centre $column $row] x y
        set nearest Inf
        foreach site $spare_sites {
            if {[lindex $site 0] ne $band} continue
            set nearest [expr {min($nearest, abs($x - [lindex $site 2]) + abs($y - [lindex $site 3]))}]
        }
        set reach [expr {max($reach, $nearest)}]
    }
    puts [format "  %-8s %3d groups, %6.1f um2 of logic, reach %5.1f um" $band $band_groups($band) \
        $band_logic($band) [expr {$reach / $spare_dbu}]]
}

# Written once placement is legal
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out [open $path w]
    puts $out "# Spare cells, written by flow/spares.tcl after detailed placement"
    puts $out "# name kind master band x_um y_um"
    foreach cell $::spare_cells {
        lassign $cell name kind master band
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "spare cell $name has gone" }
        lassign [$inst getLocation] x y
        puts $out [format "%-28s %-6s %-22s %-8s %8.3f %8.3f" $name $kind $master $band \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $out
}
