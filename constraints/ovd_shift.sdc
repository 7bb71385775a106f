# ==========================================================================
# ovd_shift.sdc    Scan shift mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------

# Held high in shift, so the divider gate passes every clk pulse and
# clk_axi is not a clock of its own here.
set_case_analysis 1 [get_ports test_mode]

# Held high in shift, so every flop loads its scan input and every
# functional clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set shift_clock [at_mean_arrival clk]

set_input_delay  {*}$shift_clock -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$shift_clock -min 0    [all_inputs -no_clocks]
set_output_delay {*}$shift_clock -max 2000 [all_outputs]
set_output_delay {*}$shift_clock -min 0    [all_outputs]
