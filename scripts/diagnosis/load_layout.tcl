# ==========================================================================
# load_layout.tcl    Finished DEF, fast-corner Liberty and constraints
# ==========================================================================

proc lines_of {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $lines] == 0 || [lindex $lines 0] eq ""} { error "$path is empty" }
    return $lines
}

suppress_message STA 1212
foreach lef [lines_of $env(DIAG_LEFS)] { read_lef $lef }
foreach library [lines_of $env(DIAG_LIBS)] { read_liberty $library }
read_def $env(DIAG_DEF)

# The written SDC holds nanoseconds and femtofarads, the kit's Liberty picoseconds.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $env(DIAG_SDC)
# The router's own timer has no such command and keeps its default analysis.
if {[info commands sta::set_analysis_type_cmd] ne ""} { sta::set_analysis_type_cmd on_chip_variation }

# --------------------------------------------------------------------------
# Endpoint table
# --------------------------------------------------------------------------

# One row for the worst hold path of each endpoint under the bound (ns).
# The timer gives no launch latency, so the clock arrival at the launching
# register is read from its clock pin, and for a port from the reference
# register that its input delay is measured from. Arrivals are read only
# after every path has been taken apart, because a pin query re-times the
# graph under the found paths and the timer crashes on them.
proc write_hold_endpoints {path bound reference} {
    set rows {}
    set clock_pins {}
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
                     -slack_max $bound] {
        if {![$end is_check] && ![$end is_output_delay]} continue
        set start [get_full_name [get_property $end startpoint]]
        set slash [string last / $start]
        set clock_pin ""
        if {$slash >= 0} {
            set clock_pin [string range $start 0 [expr {$slash - 1}]]
            dict set clock_pins $clock_pin 1
        }
        lappend rows [list [get_full_name [$end pin]] $start \
            [format %.6f [expr {[$end slack] * 1e9}]] \
            [format %.6f [expr {[$end data_arrival_time] * 1e9}]] \
            [format %.6f [expr {[$end data_required_time] * 1e9}]] \
            [format %.6f [expr {[$end source_clk_latency] * 1e9}]] \
            [format %.6f [expr {[$end target_clk_delay] * 1e9}]] \
            [format %.6f [expr {[$end margin] * 1e9}]] $clock_pin]
    }
    if {[llength $rows] == 0} { error "no hold endpoint found under $bound ns" }

    set arrival [get_property [get_pins $reference] arrival_min_rise]
    set launch_arrivals {}
    foreach instance [dict keys $clock_pins] {
        set found ""
        foreach name {CLK clk} {
            set pin [get_pins -quiet "$instance/$name"]
            if {[llength $pin] == 1} { set found [get_property $pin arrival_min_rise] }
        }
        if {$found eq ""} { error "no clock pin on the launching cell $instance" }
        dict set launch_arrivals $instance $found
    }

    set out [open $path w]
    puts $out "endpoint\tstartpoint\tslack\tarrival\trequired\tsource_latency\ttarget_latency\tlibrary_hold\treference_arrival\tlaunch_arrival"
    foreach row $rows {
        set instance [lindex $row end]
        set launch [expr {$instance eq "" ? $arrival : [dict get $launch_arrivals $instance]}]
        puts $out [join [concat [lrange $row 0 end-1] [list $arrival $launch]] \t]
    }
    close $out
    puts "[llength $rows] hold endpoints under $bound ns written to $path"
}
