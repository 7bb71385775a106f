# ==========================================================================
# floorplan.tcl    Outline, macro placement, rows and taps
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $netlist_file
link_design $design_top
read_sdc $sdc_file
set_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# --------------------------------------------------------------------------
# Outline from the synthesized area
# --------------------------------------------------------------------------

set macro_halo         0.54
set trunk_channel      6.0
set aspect_ratio       3.5
set core_margin        1.08
set site_width         0.054
set row_height         0.27

# Areas are the LEF footprints of the synthesized netlist's instances.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# Die width w solves (w - 2m)(3.5w - 2m) = core area for margin m.
set m $core_margin
set a $aspect_ratio
set root [expr {sqrt(pow(2.0 * $m * (1 + $a), 2) - 4.0 * $a * (4.0 * $m * $m - $core_target))}]
set die_width [expr {(2.0 * $m * (1 + $a) + $root) / (2.0 * $a)}]

# The width is rounded to two sites, so that 3.5 times it lies on the
# manufacturing grid.
set die_width  [expr {2 * $site_width * round($die_width / (2 * $site_width))}]
set die_height [expr {$a * $die_width}]

# A frozen outline overrides the formula.
set frozen [expr {[llength $die_size] == 2}]
if {$frozen} { lassign $die_size die_width die_height }

puts "Floorplan derivation"
puts [format "  standard cells       %10.1f um2" $cell_area]
puts [format "  macros               %10.1f um2" $macro_area]
puts [format "  core at %.0f%%          %10.1f um2" [expr {100 * $target_utilization}] $core_target]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
puts [format "  die                  %10.3f x %.3f um (aspect %.4f)" $die_width $die_height [expr {$die_height / $die_width}]]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "  core                 %10.3f x %.3f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "  utilization          %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The floorplan check reads the derivation back.
set record [open $layout_dir/outline.txt w]
puts $record "cell_area_um2      $cell_area"
puts $record "macro_area_um2     $macro_area"
puts $record "target_utilization $target_utilization"
puts $record "frozen             $frozen"
puts $record "macro_halo_um      $macro_halo"
puts $record "trunk_channel_um   $trunk_channel"

# --------------------------------------------------------------------------
# Bands, north to south
# --------------------------------------------------------------------------

set bands [band_bounds $core_y0 $core_y1]
puts $record "band_density_max   $band_density_max"
dict for {band bounds} $bands {
    lassign $bounds band_bottom($band) band_top($band)
    puts [format "  band %-8s        %10.1f to %.1f um" $band $band_bottom($band) $band_top($band)]
    puts $record [format "band_%-13s %.4f %.4f" $band $band_bottom($band) $band_top($band)]
}
close $record

proc snap {value pitch origin} {
    return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

proc insts_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# --------------------------------------------------------------------------
# Slab banks
# --------------------------------------------------------------------------

set banks [insts_of $bank_master]
if {[llength $banks] != $bank_count} { fail "expected $bank_count $bank_master instances, found [llength $banks]" }
set column_banks [expr {$bank_count / 2}]
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width  [um [$bank_master_db getWidth]]
set bank_height [um [$bank_master_db getHeight]]

# Two columns of half the banks each, with the 6 um channel between them
# for the clock trunk and its buffers. A pin on a bank's lower edge is too
# close to the obstruction of the bank below, so banks stand two M4 pitches
# apart, which also keeps their pins on tracks.
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set bank_gap [expr {2 * $m4_pitch}]
set bank_pitch [expr {$bank_height + $bank_gap}]
set column_height [expr {$column_banks * $bank_pitch - $bank_gap}]
set core_middle   [expr {($core_x0 + $core_x1) / 2}]
set west_x [snap [expr {$core_middle - $trunk_channel / 2 - $bank_width}] $site_width $core_x0]
set east_x [snap [expr {$core_middle + $trunk_channel / 2}] $site_width $core_x0]
set slab_middle [expr {($band_top(slab) + $band_bottom(slab)) / 2}]
if {$column_height > $band_top(slab) - $band_bottom(slab)} {
    fail [format "bank columns of %.2f um exceed the slab band of %.2f um" $column_height \
        [expr {$band_top(slab) - $band_bottom(slab)}]]
}
set column_bottom [snap [expr {$slab_middle - $column_height / 2}] $row_height $core_y0]

# The first half of the banks goes west and the rest east, each column
# numbered north first.
set index 0
foreach bank $banks {
    set y [expr {$column_bottom + ($column_banks - 1 - $index % $column_banks) * $bank_pitch}]
    if {$index < $column_banks} {
        place_macro -macro_name $bank -location [list $west_x $y] -orientation R0
    } else {
        place_macro -macro_name $bank -location [list $east_x $y] -orientation MY
    }
    incr index
}

# --------------------------------------------------------------------------
# Weight SRAM
# --------------------------------------------------------------------------

set weights [insts_of $weight_master]
if {[llength $weights] != 1} { fail "expected one $weight_master instance, found [llength $weights]" }
set weight_master_db [[ord::get_db] findMaster $weight_master]
set weight_width  [um [$weight_master_db getWidth]]
set weight_height [um [$weight_master_db getHeight]]

# The LEF has every signal pin on its west edge, so R0 faces the array.
# It sits flush with the east core edge to leave no short rows there.
set weight_x [expr {$core_x0 + $site_width * floor(($core_x1 - $weight_width - $core_x0) / $site_width)}]
set compute_middle [expr {($band_top(compute) + $band_bottom(compute)) / 2}]
set weight_y [snap [expr {$compute_middle - $weight_height / 2}] $row_height $core_y0]
place_macro -macro_name [lindex $weights 0] -location [list $weight_x $weight_y] -orientation R0

puts "Macros"
foreach inst [concat $banks $weights] {
    set box [[$block findInst $inst] getBBox]
    puts [format "  %-40s %-3s %8.3f %8.3f %8.3f %8.3f" $inst [[$block findInst $inst] getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# Rows stop 0.54 um from a macro. Taps every 20 um in a checkerboard keep
# each cell within the 30 um tap rule.
tapcell \
    -tapcell_master $tap_master \
    -distance 20 \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Blockages
# --------------------------------------------------------------------------

# The trunk channel is kept free of logic for the clock buffers.
set column_top [expr {$column_bottom + $column_height}]
create_blockage -soft -region [list [expr {$west_x + $bank_width}] $column_bottom $east_x $column_top]

# Every SRAM input needs hold buffers beside its pin edge. A soft strip
# there keeps global placement out and leaves the room to repair.
set pin_strip 2.0
set west_strip_x [expr {$west_x - $macro_halo}]
set east_strip_x [expr {$east_x + $bank_width + $macro_halo}]
set weight_strip_x [expr {$weight_x - $macro_halo}]
create_blockage -soft -region [list [expr {$west_strip_x - $pin_strip}] $column_bottom $west_strip_x $column_top]
create_blockage -soft -region [list $east_strip_x $column_bottom [expr {$east_strip_x + $pin_strip}] $column_top]
create_blockage -soft -region [list [expr {$weight_strip_x - $pin_strip}] $weight_y \
    $weight_strip_x [expr {$weight_y + $weight_height}]]

save_stage floorplan
