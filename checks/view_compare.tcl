# ==========================================================================
# view_compare.tcl    Port slacks of the extracted block or of its view
# ==========================================================================

# One side a session: the routed netlist with its extracted parasitics
# (VIEW_SIDE = block), or a wrapper around the Liberty view (VIEW_SIDE =
# model). Every port gets an external delay of 0 and no driving cell, as
# the views were written, and the script writes each port's figures in ps:
# setup and hold of an input, and the longest and shortest clock-to-output
# of an output, all counted from the clk edge at the clock pin. The view
# knows one clock pin only, so each figure is the worst over both clocks
# that reach the port's registers. view_compare.py judges the two sides.
# Settings come from the environment, because sta passes no arguments to
# its script.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "view-compare: FAIL: $message"
    exit 1
}

set side         [setting VIEW_SIDE ""]
set corner       [string tolower [setting VIEW_CORNER ""]]
set out_file     [setting VIEW_OUT ""]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set period       [setting VIEW_PERIOD 938]
set setup_margin [setting VIEW_SETUP_UNCERTAINTY 28]
set hold_margin  [setting VIEW_HOLD_UNCERTAINTY 8]
set output_load  [setting VIEW_OUTPUT_LOAD 10]

if {$side ni {block model}} { fail "VIEW_SIDE must be block or model, not '$side'" }
if {$corner ni {ss tt ff}} { fail "VIEW_CORNER must be ss, tt or ff, not '$corner'" }
if {$out_file eq ""} { fail "VIEW_OUT is not set" }

# AXI4-Lite ports belong to axi_ports, every other port to clk.
set axi_patterns {s_axi_*}
# Ports that the views leave out of timing: the clock itself.
set clock_port clk

# --------------------------------------------------------------------------
# Design of one side
# --------------------------------------------------------------------------

if {$side eq "block"} {
    set netlist_file [setting VIEW_NETLIST ""]
    set spef_file    [setting VIEW_SPEF ""]
    foreach {name value} [list VIEW_NETLIST $netlist_file VIEW_SPEF $spef_file] {
        if {$value eq ""} { fail "$name is not set" }
        if {![file exists $value]} { fail "$name: $value does not exist" }
    }
    set lib_dir $platform_dir/lib/NLDM
    set process [string toupper $corner]
    foreach flavor {RVT LVT SLVT SRAM} {
        foreach group {AO INVBUF OA SIMPLE} {
            set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib.gz]
            if {[llength $files] == 0} { fail "no $group $flavor Liberty at $process" }
            read_liberty [lindex [lsort $files] end]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach macro $::env(SRAM_MACROS) { read_liberty $lib_dir/$macro.lib }
    read_verilog $netlist_file
    link_design ovd
    read_spef $spef_file
} else {
    set liberty_file [setting VIEW_LIB ""]
    set wrapper_file [setting VIEW_WRAPPER ""]
    foreach {name value} [list VIEW_LIB $liberty_file VIEW_WRAPPER $wrapper_file] {
        if {$value eq ""} { fail "$name is not set" }
        if {![file exists $value]} { fail "$name: $value does not exist" }
    }
    read_liberty $liberty_file
    if {[get_lib_cells -quiet */ovd] eq ""} { fail "$liberty_file has no cell ovd" }
    read_verilog $wrapper_file
    link_design ovd_view_top
}

# --------------------------------------------------------------------------
# Constraints, the same on both sides
# --------------------------------------------------------------------------

# On the block, clk and the divided clk_axi reach the registers, and the
# AXI4-Lite ports count from axi_ports, an ideal clock with the divided
# clock's edges at the clk pin. The view carries the divider and both trees
# in its arcs, so clk alone stands at its pin.
create_clock -name clk -period $period [get_ports $clock_port]
if {$side eq "block"} {
    set divider_gate [get_cells -filter {ref_name =~ ICG*} u_clock_divider*u_cell]
    if {[llength $divider_gate] != 1} { fail "found [llength $divider_gate] divider clock gates, not one" }
    create_generated_clock -name clk_axi -source [get_ports $clock_port] -edges {1 2 5} \
        [get_pins -of_objects $divider_gate -filter {direction == output}]
    create_clock -name axi_ports -period [expr {2 * $period}] -waveform [list 0 [expr {$period / 2.0}]]
    set register_clocks {clk clk_axi}
} else {
    set register_clocks {clk}
}
# With an ideal clock the timer would take the view's own tree delay back
# out of every arc ("macro clock tree delay"). Propagated, the arcs stand as
# written, which is how a chip with a built tree reads them.
set_propagated_clock [get_clocks $register_clocks]

# The design's derates. A chip applies its derate to the view's delay arcs
# as to any cell, so both sides carry it. The SRAM derates act inside the
# block only, where the view was written from the same constraints.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
if {$side eq "block"} {
    set sram_cells [get_lib_cells -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late  1.10 $sram_cells
}
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load $output_load [all_outputs]

proc port_clock {port} {
    if {$::side eq "model"} { return clk }
    foreach pattern $::axi_patterns {
        if {[string match $pattern [get_full_name $port]]} { return axi_ports }
    }
    return clk
}

# Setup relation in ps between a launch and a capture clock: a full divided
# period from the AXI4-Lite ports to clk_axi and back, one clk period
# between any other pair. Hold relations are 0.
proc setup_relation {launch capture} {
    if {[lsort [list $launch $capture]] eq [lsort {axi_ports clk_axi}]} { return [expr {2 * $::period}] }
    return $::period
}

set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] eq $clock_port} continue
    lappend inputs $port
    set_input_delay 0 -clock [port_clock $port] $port
}
set outputs {}
foreach port [all_outputs] {
    lappend outputs $port
    set_output_delay 0 -clock [port_clock $port] $port
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} { fail "no ports found" }

# --------------------------------------------------------------------------
# Figures at each port
# --------------------------------------------------------------------------

# The worst slack of the paths from (or to) a port and a register clock
proc worst_slack {port clock delay} {
    set clock_object [get_clocks $clock]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -to $clock_object -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -from $clock_object -to $port -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} { return "" }
    return [get_property [lindex $paths 0] slack]
}

# An input's setup figure is the relation less uncertainty less slack, its
# hold figure the negative slack less uncertainty. An output's longest
# clock-to-output is the relation less uncertainty less slack, its shortest
# the hold slack plus uncertainty. The worst over the register clocks is
# kept; "none" where no path exists.
proc port_figure {port kind} {
    set port_clock [port_clock $port]
    set best ""
    foreach clock $::register_clocks {
        switch $kind {
            setup {
                set slack [worst_slack $port $clock max]
                if {$slack eq ""} continue
                set figure [expr {[setup_relation $port_clock $clock] - $::setup_margin - $slack}]
            }
            hold {
                set slack [worst_slack $port $clock min]
                if {$slack eq ""} continue
                set figure [expr {-$slack - $::hold_margin}]
            }
            output_max {
                set slack [worst_slack $port $clock max]
                if {$slack eq ""} continue
                set figure [expr {[setup_relation $clock $port_clock] - $::setup_margin - $slack}]
            }
            output_min {
                set slack [worst_slack $port $clock min]
                if {$slack eq ""} continue
                set figure [expr {$slack + $::hold_margin}]
                # The shortest clock-to-output is the smallest one.
                if {$best eq "" || $figure < $best} { set best $figure }
                continue
            }
        }
        if {$best eq "" || $figure > $best} { set best $figure }
    }
    return [expr {$best eq "" ? "none" : [format %.2f $best]}]
}

# A port named in VIEW_REPORT_PORT gets its worst paths printed in full.
set report_port [setting VIEW_REPORT_PORT ""]
if {$report_port ne ""} {
    foreach delay {max min} {
        if {[get_property [get_ports $report_port] direction] eq "input"} {
            report_checks -from [get_ports $report_port] -path_delay $delay -format full_clock_expanded
        } else {
            report_checks -to [get_ports $report_port] -path_delay $delay -format full_clock_expanded
        }
    }
}

set out [open $out_file w]
puts $out "# port kind figure_ps, $side side at $corner"
foreach port $inputs {
    set name [get_full_name $port]
    puts $out "$name setup [port_figure $port setup]"
    puts $out "$name hold [port_figure $port hold]"
}
foreach port $outputs {
    set name [get_full_name $port]
    puts $out "$name output_max [port_figure $port output_max]"
    puts $out "$name output_min [port_figure $port output_min]"
}
close $out
puts "view-compare: wrote [llength $inputs] inputs and [llength $outputs] outputs of the $side side at $corner to $out_file"
exit 0
