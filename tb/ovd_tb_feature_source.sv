// ============================================================================
// ovd_tb_feature_source.sv
// Feature stream source with optional gaps
// ============================================================================

`timescale 1ns/1ps

module ovd_tb_feature_source
  import ovd_tb_pkg::*;
(
  input  logic         clk,
  input  logic         restart,
  input  logic         enable,
  input  logic         gaps,
  input  logic [31:0]  seed,

  output logic         feat_valid,
  output logic [255:0] feat_data,
  input  logic         feat_ready,

  output int           sent,
  output longint       first_edge,
  output longint       last_edge
);

  logic [255:0] beats [0:MAX_FEATURE_BEATS-1];
  int           beat_count = 0;
  logic [31:0]  random_state = 32'h1;
  int           gap_left = 0;

  initial begin
    feat_valid = 1'b0;
    feat_data  = '0;
    sent       = 0;
    first_edge = -1;
    last_edge  = -1;
  end

  task automatic load(input string path, input int count);
    if (count > MAX_FEATURE_BEATS) begin
      fail($sformatf("%s holds %0d beats, more than the bench takes", path, count));
    end
    $readmemh(path, beats);
    beat_count = count;
  endtask

  always @(posedge clk) begin
    int next_sent;

    if (restart) begin
      feat_valid <= 1'b0;
      sent       <= 0;
      first_edge <= -1;
      last_edge  <= -1;
      gap_left   = 0;
      random_state = seed ^ 32'h5EED_F00D;
      if (random_state == 0) begin
        random_state = 32'h1;
      end
    end else begin
      next_sent = sent;
      if (feat_valid && feat_ready) begin
        next_sent = sent + 1;
        sent <= next_sent;
        last_edge <= edge_index;
        if (sent == 0) begin
          first_edge <= edge_index;
        end
      end

      // Port register load
      if (feat_ready || !feat_valid) begin
        if (gaps && gap_left == 0 && next_random(random_state) % 4 == 0) begin
          gap_left = 1 + next_random(random_state) % 12;
        end
        if (gap_left > 0) begin
          gap_left--;
          feat_valid <= 1'b0;
        end else if (enable && next_sent < beat_count) begin
          feat_valid <= 1'b1;
          feat_data  <= beats[next_sent];
        end else begin
          feat_valid <= 1'b0;
        end
      end
    end
  end

endmodule
