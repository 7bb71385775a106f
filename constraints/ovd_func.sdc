# ==========================================================================
# ovd_func.sdc    Functional mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The speed grade is chosen by CLK_PERIOD_PS: 938 for 1.066 GHz, 833 for
# 1.2 GHz. Both sign-off configurations and every make rule set it, and a
# read without it stops rather than time the wrong grade.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "ovd_func.sdc: CLK_PERIOD_PS is not set (938 or 833)"
}
set clock_period $::env(CLK_PERIOD_PS)
if {$clock_period ni {938 833}} {
    error "ovd_func.sdc: CLK_PERIOD_PS is $clock_period, not a speed grade (938 or 833)"
}

create_clock -name clk -period $clock_period [get_ports clk]

# The divider's clock gate passes every second clk pulse, so clk_axi rises
# on clk edges 1, 5, 9 and so on and falls with clk in between.
set divider_gate [get_cells -filter {ref_name =~ ICG*} u_clock_divider*u_cell]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter {direction == output}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------

# Held low in functional operation, so the divider gate follows axi_phase.
set_case_analysis 0 [get_ports test_mode]

# Held low in functional operation, so every flop loads its D input and every
# functional clock gate follows its enable. The scan paths that this cuts are
# timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their own delays take 10%. The
# macros are found by their masters in the netlist, so the same files serve
# every block's memory set.
set sram_cells [get_lib_cells -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# --------------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival clk_axi]

# Core and test inputs
set core_inputs [get_ports {rst_n axi_phase test_mode scan_en scan_in*}]
set_input_delay  {*}$core_clock -max 470 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 470 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# Feature stream
set feature_inputs [get_ports {feat_valid feat_data*}]
set_input_delay  {*}$core_clock -max 470 $feature_inputs
set_input_delay  {*}$core_clock -min 0   $feature_inputs
set_output_delay {*}$core_clock -max 470 [get_ports feat_ready]
set_output_delay {*}$core_clock -min 0   [get_ports feat_ready]

# Records
set_input_delay  {*}$core_clock -max 420 [get_ports rec_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports rec_ready]
set_output_delay {*}$core_clock -max 420 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_clock -min 0   [get_ports {rec_valid rec_data*}]

# Halo links. The neighbour's own path takes 330 ps of the link, so the
# rest of the period less uncertainty is charged outside (580 ps at
# 1.066 GHz, 475 ps at 1.2 GHz) and this side keeps to 330 ps as well.
set halo_outside [expr {$clock_period - 330 - 28}]
set halo_inputs [get_ports {
    west_rx_valid west_rx_data* west_tx_ready
    east_rx_valid east_rx_data* east_tx_ready
}]
set halo_outputs [get_ports {
    west_rx_ready west_tx_valid west_tx_data*
    east_rx_ready east_tx_valid east_tx_data*
}]
set_input_delay  {*}$core_clock -max $halo_outside $halo_inputs
set_input_delay  {*}$core_clock -min 0   $halo_inputs
set_output_delay {*}$core_clock -max $halo_outside $halo_outputs
set_output_delay {*}$core_clock -min 0   $halo_outputs

# AXI4-Lite, on clk_axi
set axi_inputs [get_ports {
    s_axi_aresetn
    s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
    s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*
}]
set_input_delay  {*}$axi_clock -max 940 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 940 $axi_outputs
set_output_delay {*}$axi_clock -min 0   $axi_outputs
