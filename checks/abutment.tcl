# ==========================================================================
# abutment.tcl    Halo link timing between two abutted blocks
# ==========================================================================

# Settings come from the environment, because sta passes no arguments to
# its script. Times are in ps.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "check-abutment: FAIL: $message"
    exit 1
}

set liberty_file  [setting ABUTMENT_LIB ""]
set corner        [setting ABUTMENT_CORNER ""]
set work_dir      [setting ABUTMENT_WORK ""]
set block_cell    [setting ABUTMENT_CELL ovd]
set clock_period  [setting ABUTMENT_PERIOD 938]
set setup_margin  [setting ABUTMENT_SETUP_UNCERTAINTY 28]
set hold_margin   [setting ABUTMENT_HOLD_UNCERTAINTY 8]

if {$liberty_file eq ""} { fail "ABUTMENT_LIB is not set" }
if {![file exists $liberty_file]} { fail "ABUTMENT_LIB: $liberty_file does not exist" }
if {$work_dir eq ""} { fail "ABUTMENT_WORK is not set" }
if {$corner eq ""} { set corner [file rootname [file tail $liberty_file]] }
file mkdir $work_dir

# --------------------------------------------------------------------------
# Two blocks, west and east
# --------------------------------------------------------------------------

read_liberty $liberty_file
if {[get_lib_cells -quiet */$block_cell] eq ""} { fail "$liberty_file has no cell $block_cell" }

# The west block's east side faces the east block's west side. Words on
# the eastbound link go from u_west to u_east, and the westbound link
# carries the other direction. Each ready returns against its data.
set top_file $work_dir/abutment_$corner.v
set out [open $top_file w]
puts $out "module abutment (clk);
  input clk;
  wire        eastbound_valid;
  wire \[63:0\] eastbound_data;
  wire        eastbound_ready;
  wire        westbound_valid;
  wire \[63:0\] westbound_data;
  wire        westbound_ready;

  $block_cell u_west (
    .clk(clk),
    .east_tx_valid(eastbound_valid),
    .east_tx_data(eastbound_data),
    .east_tx_ready(eastbound_ready),
    .east_rx_valid(westbound_valid),
    .east_rx_data(westbound_data),
    .east_rx_ready(westbound_ready));

  $block_cell u_east (
    .clk(clk),
    .west_rx_valid(eastbound_valid),
    .west_rx_data(eastbound_data),
    .west_rx_ready(eastbound_ready),
    .west_tx_valid(westbound_valid),
    .west_tx_data(westbound_data),
    .west_tx_ready(westbound_ready));
endmodule"
close $out

read_verilog $top_file
link_design abutment

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

# The views carry each block's own insertion delay in their arcs, and the
# chip's clock reaches both clock pins together. The clock is propagated:
# with an ideal clock the timer would take each view's own tree delay back
# out of its arcs ("macro clock tree delay"), which reads 25 to 35 ps better
# than the arcs as written. The chip's 5% derate applies to the views' delay
# arcs as to any cell.
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early [setting ABUTMENT_DERATE_EARLY 0.95]
set_timing_derate -late  [setting ABUTMENT_DERATE_LATE 1.05]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk]

# --------------------------------------------------------------------------
# Link slack
# --------------------------------------------------------------------------

# Each link is named by the receiving pins that its paths pass through.
set links {
    eastbound_valid  u_west/east_tx_valid  u_east/west_rx_valid
    eastbound_data   u_west/east_tx_data*  u_east/west_rx_data*
    eastbound_ready  u_east/west_rx_ready  u_west/east_tx_ready
    westbound_valid  u_east/west_tx_valid  u_west/east_rx_valid
    westbound_data   u_east/west_tx_data*  u_west/east_rx_data*
    westbound_ready  u_west/east_rx_ready  u_east/west_tx_ready
}

proc worst_slack {driver receiver delay} {
    set from_pins [get_pins -quiet $driver]
    set to_pins   [get_pins -quiet $receiver]
    if {[llength $from_pins] == 0 || [llength $to_pins] == 0} { return "" }
    set ends [find_timing_paths -through $from_pins -through $to_pins -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} { return "" }
    return [get_property [lindex $ends 0] slack]
}

set failures {}
set worst [dict create]
puts "Halo links at $corner: [file tail $liberty_file], period $clock_period ps, uncertainty $setup_margin ps setup and $hold_margin ps hold"
puts [format "%-16s %-22s %-22s %10s %10s" link from to setup hold]
foreach {link driver receiver} $links {
    set setup [worst_slack $driver $receiver max]
    set hold  [worst_slack $driver $receiver min]
    foreach {kind slack} [list setup $setup hold $hold] {
        if {$slack eq ""} {
            lappend failures "$link has no $kind path"
        } elseif {$slack < 0} {
            lappend failures "$link $kind slack [format %.1f $slack] ps"
        }
    }
    set shown [lmap slack [list $setup $hold] { expr {$slack eq "" ? "none" : [format %.1f $slack]} }]
    puts [format "%-16s %-22s %-22s %10s %10s" $link $driver $receiver {*}$shown]

    # Worst link of each direction, for setup and for hold
    set direction [lindex [split $link _] 0]
    foreach {kind slack} [list setup $setup hold $hold] {
        if {$slack eq ""} continue
        if {![dict exists $worst $direction $kind] || $slack < [lindex [dict get $worst $direction $kind] 1]} {
            dict set worst $direction $kind [list $link $slack]
        }
    }
}
foreach direction {eastbound westbound} {
    set line "worst $direction:"
    foreach kind {setup hold} {
        if {![dict exists $worst $direction $kind]} {
            lappend failures "$direction has no $kind path"
            continue
        }
        lassign [dict get $worst $direction $kind] link slack
        append line [format " %s %s %.1f ps" $kind $link $slack]
    }
    puts $line
}

if {[llength $failures] > 0} {
    fail "[join $failures {, }] at $corner"
}
puts "check-abutment: PASS at $corner: setup and hold met on all six halo links"
exit 0
