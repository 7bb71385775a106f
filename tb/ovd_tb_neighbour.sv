// ============================================================================
// ovd_tb_neighbour.sv
// Neighbour instance model on one halo link
// ============================================================================

`timescale 1ns/1ps

module ovd_tb_neighbour
  import ovd_tb_pkg::*;
#(
  parameter string SIDE            = "west",
  // Edge parity at which this neighbour takes our words. The west neighbour
  // receives westbound words on its east_rx (odd edges), the east neighbour
  // eastbound words on its west_rx (even edges).
  parameter bit    RECEIVE_ON_EVEN = 1'b0
) (
  input  logic        clk,
  input  logic        npu_clk,
  input  logic        restart,
  input  logic        send_enable,
  input  logic        receive_enable,
  input  logic        send_gaps,
  input  logic        receive_gaps,
  input  logic        paced,
  input  logic [31:0] seed,

  // words to us (our *_rx port)
  output logic        tx_valid,
  output logic [63:0] tx_data,
  input  logic        tx_ready,

  // words from us (our *_tx port)
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  output logic        rx_ready,

  output int          sent,
  output int          received,
  output longint      last_send_edge,
  output longint      last_receive_edge
);

  logic [63:0] send_words    [0:MAX_HALO_WORDS-1];
  logic [63:0] expected_words [0:MAX_HALO_WORDS-1];
  int          send_count = 0;
  int          expected_count = 0;
  logic [31:0] send_random = 32'h1;
  logic [31:0] receive_random = 32'h1;
  int          gap_left = 0;
  bit          column_bursts = 0;
  int          receive_wait = 0;

  // Cycles between words when paced. Halo writes take the slab banks ahead of
  // the lift, so paced words leave room for feature beats.
  localparam int PACE = 24;

  initial begin
    tx_valid          = 1'b0;
    tx_data           = '0;
    rx_ready          = 1'b0;
    sent              = 0;
    received          = 0;
    last_send_edge    = -1;
    last_receive_edge = -1;
  end

  task automatic load(input string send_path, input int send_total, input string expected_path,
                      input int expected_total);
    if (send_total > MAX_HALO_WORDS || expected_total > MAX_HALO_WORDS) begin
      fail($sformatf("%s halo files hold more words than the bench takes", SIDE));
    end
    $readmemh(send_path, send_words);
    $readmemh(expected_path, expected_words);
    send_count = send_total;
    expected_count = expected_total;
  endtask

  // --------------------------------------------------------------------------
  // Sending side
  // --------------------------------------------------------------------------

  // With gaps on, every column is sent either back to back or with random
  // gaps, chosen at its first word.
  always @(posedge clk) begin
    int next_sent;

    if (restart) begin
      tx_valid       <= 1'b0;
      sent           <= 0;
      last_send_edge <= -1;
      gap_left       = 0;
      column_bursts  = 0;
      send_random    = seed ^ (SIDE == "west" ? 32'h1357_9BDF : 32'h2468_ACE0);
      if (send_random == 0) begin
        send_random = 32'h1;
      end
    end else begin
      next_sent = sent;
      if (tx_valid && tx_ready) begin
        next_sent = sent + 1;
        sent <= next_sent;
        last_send_edge <= edge_index;
      end

      // Port register load
      if (tx_ready || !tx_valid) begin
        if (send_gaps && next_sent % 16 == 0 && gap_left == 0 && next_sent != sent) begin
          column_bursts = next_random(send_random) % 2 == 0;
        end
        if (send_gaps && !column_bursts && gap_left == 0 && next_random(send_random) % 2 == 0) begin
          gap_left = 1 + next_random(send_random) % 7;
        end
        if (paced && gap_left == 0 && next_sent != sent) begin
          gap_left = PACE;
        end
        if (!paced && !send_gaps) begin
          gap_left = 0;
        end
        if (gap_left > 0) begin
          gap_left--;
          tx_valid <= 1'b0;
        end else if (send_enable && next_sent < send_count) begin
          tx_valid <= 1'b1;
          tx_data  <= send_words[next_sent];
        end else begin
          tx_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receiving side
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    bit next_edge_even;

    if (restart) begin
      rx_ready          <= 1'b0;
      received          <= 0;
      last_receive_edge <= -1;
      receive_wait      = 0;
      receive_random    = seed ^ (SIDE == "west" ? 32'h0F1E_2D3C : 32'h4B5A_6978);
      if (receive_random == 0) begin
        receive_random = 32'h1;
      end
    end else begin
      if (rx_valid && rx_ready) begin
        if (received >= expected_count) begin
          fail($sformatf("%s halo word %0d is one too many: %016h", SIDE, received, rx_data));
        end
        if (rx_data !== expected_words[received]) begin
          fail($sformatf("%s halo word %0d (row %0d z %0d) is %016h, expected %016h", SIDE, received,
                         received / 16, received % 16, rx_data, expected_words[received]));
        end
        received <= received + 1;
        last_receive_edge <= edge_index;
        if (paced) begin
          receive_wait = PACE;
        end
      end
      if (!paced) begin
        receive_wait = 0;
      end
      if (receive_wait > 0) begin
        receive_wait--;
      end

      // The clk edge now is even when the NPU clock rises with it, so the
      // cycle that starts here ends at an odd edge.
      next_edge_even = !npu_clk;
      if (receive_enable && next_edge_even == RECEIVE_ON_EVEN && receive_wait == 0) begin
        rx_ready <= !(receive_gaps && next_random(receive_random) % 3 == 0);
      end else begin
        rx_ready <= 1'b0;
      end
    end
  end

endmodule
