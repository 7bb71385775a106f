# ==========================================================================
# metal_route.tcl    Release 1.2 routing of changed nets, held wires
# ==========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# Only the changed nets are routed. Every other net is turned into a
# special net with its wires as special shapes, because the router
# otherwise reroutes neighbours and clock trunks of a routed database.
# The session reads the patched DEF, which the splice that follows also
# works on.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_dir/eco_patched.def
set block [ord::get_db_block]

set changed [dict create]
set handle [open $layout_dir/eco_nets.txt]
while {[gets $handle line] >= 0} { dict set changed [lindex $line 0] 1 }
close $handle
if {[dict size $changed] == 0} { fail "no changed net listed in $layout_dir/eco_nets.txt" }

# --------------------------------------------------------------------------
# Held nets
# --------------------------------------------------------------------------

set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $special_wire $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "Held nets: $held"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set_routing_layers -signal $signal_layers
global_route -congestion_report_file $layout_dir/reports/eco_metal_congestion.rpt

# A moved pin sits next to its old net's pin on the same cell, and the
# first call can end with a few spacing faults at such a pair. The router
# goes on from its own wires when called again, so up to three calls are
# made before the change is given up.
set drc_report $layout_dir/reports/eco_metal_route_drc.rpt
for {set call 1} {$call <= 3} {incr call} {
    file delete $drc_report
    detailed_route -output_drc $drc_report
    if {![file exists $drc_report]} { fail "the router wrote no violation report" }
    if {[file size $drc_report] == 0} break
    puts "Routing call $call left violations, see $drc_report"
}
if {[file size $drc_report] > 0} { fail "routing violations after the change, see $drc_report" }
puts "Routing closed in $call calls"

write_def $layout_dir/eco_routed.def
