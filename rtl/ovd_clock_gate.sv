// ============================================================================
// ovd_clock_gate.sv
// Integrated clock gate of the cell library
// ============================================================================

module ovd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The library cell is placed rather than a behavioural latch, so that
  // gate-level and RTL simulation use the same latch model.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
