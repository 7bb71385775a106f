// ============================================================================
// ovd_clock_divider.sv
// Divided AXI4-Lite clock from the core clock
// ============================================================================

module ovd_clock_divider (
  input  logic clk,
  input  logic axi_phase,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_enable
);

  logic enable;

  // Gate enable
  // The enable is high in the cycle after axi_phase, so the gate passes the
  // edge at which the NPU's own AXI4-Lite clock rises. It has no reset: it
  // settles in the first cycle with axi_phase low, and it can never be high
  // in two adjacent cycles.
  always_ff @(posedge clk) begin
    enable <= axi_phase & !enable;
  end

  ovd_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

  assign axi_enable = enable;

endmodule
