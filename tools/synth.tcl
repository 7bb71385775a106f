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

# LVT is read first and sets the units (ps, fF). The SRAM views come last
# because they are written in ns and pF.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# --------------------------------------------------------------------------
# Cell choices
# --------------------------------------------------------------------------

# Every flop must map to DFFHQN, whose scan twin SDFH the layout swaps in.
# Flops without a twin (DFFHQx4, falling edge, asynchronous set and reset)
# and latches are barred. Clock gates come only from the RTL's wrappers.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
}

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
