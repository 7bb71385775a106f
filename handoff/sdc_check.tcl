# ==========================================================================
# sdc_check.tcl    Stand-alone constraints against the committed ones
# ==========================================================================

source [file join [file dirname [info script]] session.tcl]

set netlist_file   [input_file HANDOFF_NETLIST]
set spef_file      [input_file HANDOFF_SPEF]
set delivered_file [input_file HANDOFF_SDC]
set reference_file [input_file HANDOFF_REFERENCE]
set slack_file     [setting HANDOFF_SLACKS]

# Port slacks must agree within this, in ps.
set tolerance 0.01

# --------------------------------------------------------------------------
# Sign-off procedures
# --------------------------------------------------------------------------

# A chip team has none of the sign-off command's SDC procedures, so the
# file may neither load nor call them.
set handle [open $delivered_file]
set text [read $handle]
close $handle
if {[regexp -line {(^|[;\[])\s*source\s} $text]} { fail "$delivered_file sources another file" }
foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[string first $word $text] >= 0} { fail "$delivered_file contains '$word'" }
}

# --------------------------------------------------------------------------
# Delivered set
# --------------------------------------------------------------------------

read_verilog $netlist_file
link_design ovd
if {[catch {read_sdc $delivered_file} message]} { fail "$delivered_file: $message" }
if {[namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]]} {
    fail "the sign-off SDC procedures were loaded"
}
timing_settings
read_spef $spef_file
write_slacks $slack_file

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

proc read_table {file} {
    set handle [open $file]
    set rows {}
    foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
        lassign $line name setup hold
        dict set rows $name [list $setup $hold]
    }
    close $handle
    return $rows
}

set reference [read_table $reference_file]
set delivered [read_table $slack_file]
set missing [lmap name [dict keys $reference] { if {[dict exists $delivered $name]} continue; set name }]
set extra   [lmap name [dict keys $delivered] { if {[dict exists $reference $name]} continue; set name }]
if {[llength $missing] || [llength $extra]} { fail "objects missing: $missing, unexpected: $extra" }

set worst 0.0
set misses {}
dict for {name values} $reference {
    foreach side {setup hold} want $values got [dict get $delivered $name] {
        if {![string is double -strict $want] || ![string is double -strict $got]} {
            if {$want ne $got} { lappend misses "$name $side: $want against $got" }
            continue
        }
        set difference [expr {abs($want - $got)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > $tolerance} { lappend misses [format "%s %s: %.4f against %.4f ps" $name $side $want $got] }
    }
}
set count [expr {[dict size $reference] - 2}]
if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] { puts "handoff-sdc: $miss" }
    fail "[llength $misses] slacks of [file tail $delivered_file] differ from the committed constraints at $corner"
}
puts [format "handoff-sdc: PASS %s: %d ports and the design, setup and hold at %s, largest difference %.6f ps" \
    [file tail $delivered_file] $count $corner $worst]
