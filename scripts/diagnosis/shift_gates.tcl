# ==========================================================================
# shift_gates.tcl    Shift timing of the registers behind clock gates
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]

if {[llength $timing_corners] != 1} { fail "shift gate timing reads one corner a session, not $timing_corners" }
set corner  [lindex $timing_corners 0]
set out_dir [setting DIAG_OUT $layout_dir/reports/shift_gates]/$corner
file mkdir $out_dir

# A layout that sign-off exported is read from its DEF, since its database
# is written in a schema that the router does not read.
set def_file [setting SHIFT_DEF ""]
if {$def_file eq ""} {
    load_stage finish 1
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def_file
    set_parasitics
    read_constraints 1
}
set_cut_resistances
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Cells by master, so that a comparison can tell whether two timers read
# the same netlist
set handle [open $out_dir/cells.tsv w]
puts $handle "cell\tmaster"
foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} continue
    puts $handle "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $handle

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} { fail "the layout has no clock gate" }

# Every gate must be held open, or the constraints are not those of shift.
foreach gate $gates {
    set enable [$gate find_pin SE]
    if {[sta::pin_sim_logic_value $enable] ne "1"} {
        fail "[get_full_name $enable] is not held at 1, so $sdc_file is no shift constraint"
    }
}

# --------------------------------------------------------------------------
# Registers behind the gates
# --------------------------------------------------------------------------

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] $pin }

proc clock_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return {} }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# The tree behind a gate is walked through its buffers and inverters. A
# gate behind another gate owns the registers below it.
set behind [dict create]
set nested 0
set other_loads {}
foreach gate $gates {
    set queue [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $queue] > 0} {
        set queue [lassign $queue driver]
        foreach load [clock_loads $driver] {
            set cell [$load instance]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} {
                incr nested
            } elseif {[dict exists $clock_pins [get_full_name $load]]} {
                dict set behind [get_full_name $load] [get_full_name $gate]
            } elseif {[[$cell liberty_cell] is_buffer] || [[$cell liberty_cell] is_inverter]} {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend other_loads [get_full_name $load]
            }
        }
    }
}
if {[dict size $behind] == 0} { fail "no register found behind [llength $gates] clock gates" }

# --------------------------------------------------------------------------
# Clock arrival at each register
# --------------------------------------------------------------------------

# report_arrival gives a line a clock edge, early:late of a rise and a fall.
proc edge_arrival {text clock_edge pin_edge} {
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge \
                  rise_early rise_late fall_early fall_late]} {
            fail "unread arrival line '$line'"
        }
        if {$edge ne $clock_edge} continue
        set times [expr {$pin_edge eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
        if {"---" ni $times} { return $times }
    }
    return {- -}
}

set handle [open $out_dir/registers.tsv w]
puts $handle "clock_pin\tgate\tclocked\trise_early_ps\trise_late_ps\tfall_early_ps\tfall_late_ps"
set clocked 0
set endpoints {}
dict for {name gate} $behind {
    set pin [dict get $clock_pins $name]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set rise [edge_arrival $text ^ r]
    set fall [edge_arrival $text v f]
    set timed [expr {[lindex $rise 0] ne "-"}]
    incr clocked $timed
    puts $handle [join [concat $name $gate [expr {$timed ? "yes" : "no"}] $rise $fall] \t]

    # Data inputs under case analysis (SE) carry no check in shift.
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {$input eq $pin || [sta::pin_sim_logic_value $input] in {0 1}} continue
        lappend endpoints $input
    }
}
close $handle

# --------------------------------------------------------------------------
# Slack at their data inputs
# --------------------------------------------------------------------------

# Worst slack by endpoint in ps, of the pins given or of all
proc worst_by_pin {side pins} {
    set options [list -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    if {[llength $pins] > 0} { lappend options -to $pins }
    set found [dict create]
    foreach end [sta::find_timing_paths {*}$options] {
        set name  [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} { dict set found $name $slack }
    }
    return $found
}

set setup [worst_by_pin max $endpoints]
set hold  [worst_by_pin min $endpoints]
set handle [open $out_dir/endpoints.tsv w]
puts $handle "pin\tsetup_ps\thold_ps"
foreach pin $endpoints {
    set name [get_full_name $pin]
    set row [list $name]
    foreach slacks [list $setup $hold] {
        lappend row [expr {[dict exists $slacks $name] ? [format %.3f [dict get $slacks $name]] : "-"}]
    }
    puts $handle [join $row \t]
}
close $handle

with_output_to_variable text {
    report_checks -path_delay max -to $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 2
}
set report [open $out_dir/setup_behind.rpt w]
puts $report $text
close $report
with_output_to_variable text {
    report_checks -path_delay min -to $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 2
}
set report [open $out_dir/hold_behind.rpt w]
puts $report $text
close $report

# --------------------------------------------------------------------------
# Every endpoint
# --------------------------------------------------------------------------

set setup_all [worst_by_pin max {}]
set hold_all  [worst_by_pin min {}]
if {[dict size $setup_all] == 0 || [dict size $hold_all] == 0} { fail "no timed endpoint in shift at $corner" }

# A register input that is not held constant must carry a setup check.
set unchecked [open $out_dir/unchecked.txt w]
set register_inputs 0
set unchecked_inputs 0
dict for {name pin} $clock_pins {
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {$input eq $pin || [sta::pin_sim_logic_value $input] in {0 1}} continue
        incr register_inputs
        if {![dict exists $setup_all [get_full_name $input]]} {
            incr unchecked_inputs
            puts $unchecked [get_full_name $input]
        }
    }
}
close $unchecked
check_setup -verbose -unconstrained_endpoints

# The port budgets count from the register that the constraints chose when
# they were read, before extraction.
write_sdc $out_dir/shift.sdc
set handle [open $out_dir/shift.sdc]
set reference [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
set reference [lmap option $reference { lindex [regexp -inline {\{([^\}]+)\}} $option] 1 }]
if {[llength $reference] == 0} { set reference none }

set handle [open $out_dir/summary.tsv w]
foreach {key value} [list \
    corner                    $corner \
    gates                     [llength $gates] \
    gates_behind_gates        $nested \
    other_gate_loads          [llength $other_loads] \
    registers_behind          [dict size $behind] \
    registers_clocked         $clocked \
    endpoints_behind          [llength $endpoints] \
    endpoints_setup_timed     [dict size $setup] \
    endpoints_hold_timed      [dict size $hold] \
    endpoints_setup_all       [dict size $setup_all] \
    endpoints_hold_all        [dict size $hold_all] \
    register_inputs           $register_inputs \
    register_inputs_unchecked $unchecked_inputs \
    worst_setup_ps            [format %.3f [tcl::mathfunc::min {*}[dict values $setup_all]]] \
    worst_hold_ps             [format %.3f [tcl::mathfunc::min {*}[dict values $hold_all]]] \
    reference_pin             [join $reference ,] \
] {
    puts $handle "$key\t$value"
}
close $handle

puts "shift timing behind [llength $gates] clock gates at $corner written to $out_dir"
