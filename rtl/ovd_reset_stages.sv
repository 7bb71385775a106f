// ============================================================================
// ovd_reset_stages.sv
// Synchronous reset entry stages
// ============================================================================

module ovd_reset_stages #(
  parameter int STAGES = 3
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [STAGES-1:0] stage_n
);

  always_ff @(posedge clk) begin
    stage_n[0] <= reset_n;
    for (int index = 1; index < STAGES; index++) begin
      stage_n[index] <= stage_n[index-1];
    end
  end

endmodule
