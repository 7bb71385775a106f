// ============================================================================
// ovd_lp_tb_link.sv
// Halo link neighbour with a word-by-word send limit
// ============================================================================

`timescale 1ns/1ps

module ovd_lp_tb_link
  import ovd_tb_pkg::*;
#(
  parameter string SIDE            = "west",
  // Edge parity at which this neighbour takes our words: the west neighbour
  // on odd edges, the east neighbour on even edges
  parameter bit    RECEIVE_ON_EVEN = 1'b0
) (
  input  logic        clk,
  input  logic        npu_clk,
  input  logic        restart,
  input  int          send_limit,
  input  logic        receive_enable,

  // words to us (our *_rx port)
  output logic        tx_valid,
  output logic [63:0] tx_data,
  input  logic        tx_ready,

  // words from us (our *_tx port)
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  output logic        rx_ready,

  output int          sent,
  output int          received
);

  logic [63:0] send_words     [0:MAX_HALO_WORDS-1];
  logic [63:0] expected_words [0:MAX_HALO_WORDS-1];
  longint      send_edge      [0:MAX_HALO_WORDS-1];
  int          send_count = 0;
  int          expected_count = 0;

  initial begin
    tx_valid = 1'b0;
    tx_data  = '0;
    rx_ready = 1'b0;
    sent     = 0;
    received = 0;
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

  // Word i is offered once send_limit is above i. The port register keeps a
  // word it offers until the word is taken.
  always @(posedge clk) begin
    int next_sent;

    if (restart) begin
      tx_valid <= 1'b0;
      sent     <= 0;
    end else begin
      next_sent = sent;
      if (tx_valid && tx_ready) begin
        next_sent = sent + 1;
        sent <= next_sent;
        send_edge[sent] = edge_index;
      end

      // Port register load
      if (tx_ready || !tx_valid) begin
        if (next_sent < send_limit && next_sent < send_count) begin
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
      rx_ready <= 1'b0;
      received <= 0;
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
      end

      // The clk edge now is even when the NPU clock rises with it, so the
      // cycle that starts here ends at an odd edge.
      next_edge_even = !npu_clk;
      rx_ready <= receive_enable && next_edge_even == RECEIVE_ON_EVEN;
    end
  end

endmodule
