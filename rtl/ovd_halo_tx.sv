// ============================================================================
// ovd_halo_tx.sv
// Edge column transmitter to a neighbour
// ============================================================================

module ovd_halo_tx #(
  parameter int COLUMN = 1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        start,
  input  logic        frame_active,
  input  logic        present,
  input  logic [7:0]  row_count,
  input  logic [7:0]  lifted_row,
  input  logic [5:0]  lifted_column,

  output logic        read_valid,
  output logic [2:0]  read_bank,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  output logic        tx_valid,
  output logic [63:0] tx_data,
  input  logic        tx_ready,

  output logic [7:0]  rows_read,
  output logic        finished
);

  // --------------------------------------------------------------------------
  // Read position
  // --------------------------------------------------------------------------

  // rows_read is also the row of the next word to read
  logic [3:0] height;
  logic [7:0] slot_base;
  logic       row_lifted;
  logic       read_return;
  logic       hold_valid;

  // Strip column COLUMN - 1 of a row is in the slab once the lift has passed it
  assign row_lifted = (lifted_row > rows_read)
                   || (lifted_row == rows_read && lifted_column > 6'(COLUMN - 1));

  assign read_valid   = frame_active
                     && present
                     && (rows_read != row_count)
                     && row_lifted
                     && !read_return
                     && !hold_valid;
  assign read_bank    = height[2:0];
  assign read_address = slot_base + {1'b0, 6'(COLUMN), height[3]};

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      height    <= 4'd0;
      rows_read <= 8'd0;
      slot_base <= 8'd0;
    end else if (read_grant) begin
      height <= height + 4'd1;
      if (height == 4'd15) begin
        rows_read <= rows_read + 8'd1;
        slot_base <= (slot_base == 8'd168) ? 8'd0 : slot_base + 8'd84;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hold and port registers
  // --------------------------------------------------------------------------

  logic [63:0] hold_data;
  logic        port_load;

  assign port_load = tx_ready || !tx_valid;

  always_ff @(posedge clk) begin
    if (read_return) begin
      hold_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      read_return <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      read_return <= read_grant;
      if (read_return) begin
        hold_valid <= 1'b1;
      end else if (port_load) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      tx_data <= hold_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      tx_valid <= 1'b0;
    end else if (port_load) begin
      tx_valid <= hold_valid;
    end
  end

  assign finished = (rows_read == row_count) && !read_return && !hold_valid && !tx_valid;

endmodule
