# ==========================================================================
# synth.tcl    Synthesis of ovd with gatesyn
# ==========================================================================

# Arguments: output folder, ARRAY_WIDTH, functional SDC, then the RTL files.
set sources [lassign $argv out_dir array_width sdc_file]
set top ovd

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# --------------------------------------------------------------------------
# Libraries, slow corner
# --------------------------------------------------------------------------

# LVT is read first and sets the units (ps, fF). The SRAM views of the
# block's memory set (SRAM_MACROS) come last because they are written in ns
# and pF.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro $env(SRAM_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# --------------------------------------------------------------------------
# Cell choices
# --------------------------------------------------------------------------

# The barred cells are shared with the layout's repair (flow/cell_set.tcl).
# The kit's xp and x1p cells are free: their pins were seen to route
# (runs/cell_set.rst).
source [file join [file dirname [info script]] .. flow cell_set.tcl]
set_dont_use $barred_cells

# --------------------------------------------------------------------------
# Clock gating
# --------------------------------------------------------------------------

# Registers that hold their value get a clock gate in place of the feedback
# multiplexer. Synthesis ties the gate's test enable low, and the layout
# moves it onto scan_en with the scan flops.
# The least register bits behind one gate is the make variable
# CLOCK_GATE_MIN_BITS, chosen by the trial in runs/speed_grade.rst.
set gate_min_bits [expr {[info exists env(CLOCK_GATE_MIN_BITS)] ? $env(CLOCK_GATE_MIN_BITS) : 0}]
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_min_bits

# --------------------------------------------------------------------------
# Register policy
# --------------------------------------------------------------------------

# Registers keep their names and polarity and are never joined, so the
# netlist pairs register by register with the RTL in sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_rtl -top $top -parameter ARRAY_WIDTH=$array_width {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

file mkdir $out_dir/reports
synthesize -stages $out_dir/stages

report_results          > $out_dir/reports/results.txt
report_estimate         > $out_dir/reports/estimate.txt
report_cell_usage       > $out_dir/reports/cells.txt
report_self_check       > $out_dir/reports/self_check.txt
report_checks -path_count 4 > $out_dir/reports/paths.txt

write_register_record $out_dir/reports/registers.tsv
write_netlist $out_dir/$top.synth.v
