// ============================================================================
// ovd_halo_rx.sv
// Halo column receiver into the slab
// ============================================================================

module ovd_halo_rx #(
  parameter int COLUMN     = 0,
  parameter bit SLOT_PHASE = 1'b1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        start,
  input  logic        frame_active,
  input  logic        present,
  input  logic [7:0]  row_count,
  input  logic [7:0]  rows_released,
  input  logic        axi_phase,
  input  logic        axi_enable,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  output logic        rx_ready,

  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic [7:0]  rows_received
);

  // --------------------------------------------------------------------------
  // Word position
  // --------------------------------------------------------------------------

  // The position advances with the word in the port register, so rx_valid
  // only reaches the port register and never the counters.
  logic       capture;
  logic       port_valid;
  logic [3:0] height;
  logic [7:0] row;
  logic [7:0] slot_base;
  logic [7:0] next_row;

  assign capture  = rx_valid && rx_ready;
  assign next_row = (port_valid && height == 4'd15) ? row + 8'd1 : row;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      height    <= 4'd0;
      row       <= 8'd0;
      slot_base <= 8'd0;
    end else if (port_valid) begin
      height <= height + 4'd1;
      if (height == 4'd15) begin
        row       <= row + 8'd1;
        slot_base <= (slot_base == 8'd168) ? 8'd0 : slot_base + 8'd84;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // axi_phase && !axi_enable is the divider enable of the next cycle, which
  // ends at an even edge when it is high. Ready is never high in two cycles
  // running, so a word taken at one edge is counted in next_row before ready
  // can rise again. Even slots alternate by themselves, odd slots only while
  // axi_phase toggles.
  logic next_slot;
  logic next_ready;

  assign next_slot  = (axi_phase && !axi_enable) == SLOT_PHASE;
  assign next_ready = frame_active
                   && present
                   && next_slot
                   && (SLOT_PHASE || !rx_ready)
                   && (next_row != row_count)
                   && (next_row < rows_released + 8'd3);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= next_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Port and write registers
  // --------------------------------------------------------------------------

  logic [63:0] port_data;
  logic        write_last;

  always_ff @(posedge clk) begin
    if (capture) begin
      port_data <= rx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      write_data    <= port_data;
      write_bank    <= height[2:0];
      write_address <= slot_base + {1'b0, 6'(COLUMN), height[3]};
      write_last    <= (height == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      port_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      port_valid  <= capture;
      write_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      rows_received <= 8'd0;
    end else if (write_valid && write_last) begin
      rows_received <= rows_received + 8'd1;
    end
  end

  // A word captured at edge t is written to its bank at edge t + 2
  capture_to_port: assert property (@(posedge clk) disable iff (!reset_n)
    capture |=> port_valid);

  port_to_write: assert property (@(posedge clk) disable iff (!reset_n)
    port_valid |=> write_valid);

endmodule
