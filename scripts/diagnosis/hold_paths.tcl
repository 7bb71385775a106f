# ==========================================================================
# hold_paths.tcl    Worst hold path through each hold buffer
# ==========================================================================

proc lines_of {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

# --------------------------------------------------------------------------
# Design at the fast corner
# --------------------------------------------------------------------------

foreach library [lines_of $env(DIAG_LIBS)] { read_liberty $library }
read_verilog $env(DIAG_NETLIST)
link_design $env(DIAG_TOP)
read_spef $env(DIAG_SPEF)

# The written SDC holds nanoseconds and femtofarads, the kit's Liberty picoseconds.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $env(DIAG_SDC)
sta::set_analysis_type_cmd on_chip_variation

set worst [sta::worst_slack_cmd min]
puts [format "worst hold slack %.4f ns" [expr {$worst * 1e9}]]

# --------------------------------------------------------------------------
# Paths through the buffers
# --------------------------------------------------------------------------

set out [open $env(DIAG_OUT) w]
puts $out "buffer\tstartpoint\tendpoint\tslack_ns"
set found 0
foreach buffer [lines_of $env(DIAG_BUFFERS)] {
    set pins [get_pins -quiet "$buffer/A"]
    if {[llength $pins] != 1} { error "no input pin on buffer $buffer" }
    set ends [sta::find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts $out "$buffer\t-\t-\t-"
        continue
    }
    set end [lindex $ends 0]
    puts $out [format "%s\t%s\t%s\t%.6f" $buffer [get_full_name [get_property $end startpoint]] \
        [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
    incr found
}
close $out
puts "paths found through $found buffers"
