# ==========================================================================
# speed_grade.tcl    Setup and hold by path group of one stage
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set stage   [setting STAGE place]
set out_dir [setting DIAG_OUT $layout_dir/reports/speed_grade]
set tree_built [expr {$stage ni {place}}]
load_stage $stage $tree_built
if {$tree_built} {
    set_cut_resistances
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
file mkdir $out_dir

# --------------------------------------------------------------------------
# Path groups
# --------------------------------------------------------------------------

proc register_pins {pattern pin} {
    return [get_pins -quiet "$pattern/$pin"]
}

set banks     {u_slab.bank*.u_bank.u_ram}
set weights   u_weights.u_ram
set sram_in   [concat [get_pins -quiet "$banks/addr_in* $banks/wd_in* $banks/we_in $banks/ce_in"] \
                      [get_pins -quiet "$weights/addr_in* $weights/wd_in* $weights/we_in $weights/ce_in"]]

# name, start pins, end pins
set groups [list \
    product_to_sum      [register_pins u_mac_array.product* CLK]     [register_pins u_mac_array.sum* D] \
    operand_to_product  [register_pins u_window.operand* CLK]        [register_pins u_mac_array.product* D] \
    slot_base_to_bank   [register_pins u_window.load_slot_base* CLK] [get_pins -quiet "$banks/addr_in*"] \
    requant_select      [register_pins u_requant.select_value* CLK]  [register_pins u_requant.partial* D] \
    heads_product       [register_pins u_heads.activations* CLK]     [register_pins u_heads.product* D] \
    weight_to_product   [register_pins u_weights.weight_word* CLK]   [register_pins u_mac_array.product* D] \
    accumulate          [concat [register_pins u_mac_array.sum* CLK] [register_pins u_mac_array.accumulator\\\[* CLK]] \
                        [register_pins u_mac_array.accumulator\\\[* D] \
    halo_to_bank_data   [concat [register_pins u_west_rx.* CLK] [register_pins u_east_rx.* CLK]] \
                        [get_pins -quiet "$banks/wd_in*"] \
    feature_to_lift     [get_ports {feat_valid feat_data*}]            [register_pins u_lift.write_data* D] \
    sram_inputs         {}                                             $sram_in \
]

# Every group's ends in one table, and the worst path of each in full
set table [open $out_dir/groups.txt w]
puts $table "group\tend\tslack_ps"
foreach {name from to} $groups {
    if {[llength $to] == 0 || ($from ne {} && [llength $from] == 0)} {
        fail "path group $name matches no pins"
    }
    set options [list -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1]
    if {$from ne {}} { lappend options -from $from }
    set ends [sta::find_timing_paths {*}$options -to $to]
    if {[llength $ends] == 0} { fail "path group $name has no timed path" }
    foreach end $ends {
        puts $table "$name\t[get_full_name [$end pin]]\t[format %.2f [expr {[$end slack] * 1e12}]]"
    }
    set report [list report_checks -path_delay max -corner ss -fields {input_pin slew cap fanout} -digits 2 -to $to]
    if {$from ne {}} { lappend report -from $from }
    with_output_to_variable text { {*}$report }
    set handle [open $out_dir/$name.rpt w]
    puts $handle $text
    close $handle
}
close $table

# --------------------------------------------------------------------------
# Ports against their own share
# --------------------------------------------------------------------------

set port_groups {
    core_in     {rst_n axi_phase}
    feature_in  {feat_valid feat_data*}
    feature_out {feat_ready}
    records_in  {rec_ready}
    records_out {rec_valid rec_data*}
    halo_in     {west_rx_valid west_rx_data* west_tx_ready east_rx_valid east_rx_data* east_tx_ready}
    halo_out    {west_rx_ready west_tx_valid west_tx_data* east_rx_ready east_tx_valid east_tx_data*}
    axi_in      {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                 s_axi_arvalid s_axi_araddr* s_axi_rready}
    axi_out     {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata*
                 s_axi_rresp*}
}
set handle [open $out_dir/ports.txt w]
puts $handle "group\tport\tslack_ps"
foreach {name patterns} $port_groups {
    set ports [get_ports $patterns]
    if {[string match *_in $name]} {
        set ends [sta::find_timing_paths -path_delay max -corner ss -from $ports -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [sta::find_timing_paths -path_delay max -corner ss -to $ports -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} { fail "port group $name has no timed path" }
    set end [lindex $ends 0]
    puts $handle "$name\t[get_full_name [$end pin]]\t[format %.2f [expr {[$end slack] * 1e12}]]"
    set option [expr {[string match *_in $name] ? "-from" : "-to"}]
    with_output_to_variable text { report_checks -path_delay max -corner ss -fields {input_pin} -digits 2 $option $ports }
    set report [open $out_dir/port_$name.rpt w]
    puts $report $text
    close $report
}
close $handle

# --------------------------------------------------------------------------
# SRAM inputs at FF
# --------------------------------------------------------------------------

set handle [open $out_dir/sram_hold.txt w]
puts $handle "end\tslack_ps"
foreach end [sta::find_timing_paths -path_delay min -corner ff -to $sram_in -group_path_count 100000 \
                 -endpoint_path_count 1] {
    puts $handle "[get_full_name [$end pin]]\t[format %.2f [expr {[$end slack] * 1e12}]]"
}
close $handle
with_output_to_variable text {
    report_checks -path_delay min -corner ff -fields {input_pin} -digits 2 -to $sram_in -group_path_count 3
}
set report [open $out_dir/sram_hold.rpt w]
puts $report $text
close $report

puts "speed-grade report of $stage written to $out_dir"
