// ============================================================================
// ovd_tb_record_sink.sv
// Record sink checking every record in order
// ============================================================================

`timescale 1ns/1ps

module ovd_tb_record_sink
  import ovd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        restart,
  input  logic        enable,
  input  logic        stalls,
  input  logic [31:0] seed,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,

  output int          received,
  output longint      last_edge
);

  // Stall lengths in clk cycles. A long stall outlasts the output FIFO
  // (8 records of at least 54 cycles each) so the array itself must stop.
  localparam int LONG_STALL  = 1500;
  localparam int SHORT_STALL = 40;

  logic [63:0] records [0:MAX_RECORDS-1];
  int          record_count = 0;
  logic [31:0] random_state = 32'h1;
  int          stall_left = 0;
  int          ready_left = 0;

  initial begin
    rec_ready = 1'b0;
    received  = 0;
    last_edge = -1;
  end

  task automatic load(input string path, input int count);
    if (count > MAX_RECORDS) begin
      fail($sformatf("%s holds %0d records, more than the bench takes", path, count));
    end
    $readmemh(path, records);
    record_count = count;
  endtask

  function automatic string describe(input logic [63:0] record);
    return $sformatf("%016h (row %0d column %0d z %0d class %0d flow %0d %0d)", record, record[7:0],
                     record[15:8], record[19:16], record[24:20], $signed(record[47:32]),
                     $signed(record[63:48]));
  endfunction

  always @(posedge clk) begin
    int  next_received;
    bit  row_change;

    if (restart) begin
      rec_ready  <= 1'b0;
      received   <= 0;
      last_edge  <= -1;
      stall_left = 0;
      ready_left = 0;
      random_state = seed ^ 32'hC0FF_EE11;
      if (random_state == 0) begin
        random_state = 32'h1;
      end
    end else begin
      next_received = received;
      row_change = 0;
      if (rec_valid && rec_ready) begin
        if (received >= record_count) begin
          fail($sformatf("record %0d is one too many: %s", received, describe(rec_data)));
        end
        if (rec_data !== records[received]) begin
          fail($sformatf("record %0d is %s, expected %s", received, describe(rec_data),
                         describe(records[received])));
        end
        next_received = received + 1;
        received <= next_received;
        last_edge <= edge_index;
        row_change = next_received < record_count && records[next_received][7:0] != rec_data[7:0];
      end

      // Ready pattern
      if (!stalls) begin
        rec_ready <= enable;
      end else begin
        if (row_change) begin
          stall_left = LONG_STALL;
        end else if (stall_left == 0 && ready_left == 0) begin
          if (next_random(random_state) % 8 == 0) begin
            stall_left = LONG_STALL / 2 + next_random(random_state) % LONG_STALL;
          end else begin
            stall_left = next_random(random_state) % SHORT_STALL;
          end
          ready_left = 1 + next_random(random_state) % 200;
        end
        if (stall_left > 0) begin
          stall_left--;
          rec_ready <= 1'b0;
        end else begin
          if (ready_left > 0) begin
            ready_left--;
          end
          rec_ready <= enable;
        end
      end
    end
  end

endmodule
