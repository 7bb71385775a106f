// ============================================================================
// ovd_lift.sv
// Feature beats into slab words
// ============================================================================

module ovd_lift (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         start,
  input  logic         frame_active,
  input  logic [7:0]   row_count,
  input  logic [7:0]   rows_released,

  input  logic         feat_valid,
  input  logic [255:0] feat_data,
  output logic         feat_ready,

  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [511:0] write_data,
  input  logic         write_grant,

  output logic [7:0]   lifted_row,
  output logic [5:0]   lifted_column
);

  // --------------------------------------------------------------------------
  // Beat position
  // --------------------------------------------------------------------------

  logic       accept;
  logic [1:0] beat;
  logic [5:0] column;
  logic [7:0] row;
  logic [7:0] slot_base;
  logic [1:0] next_beat;
  logic [5:0] next_column;
  logic [7:0] next_row;
  logic [7:0] next_slot_base;

  assign accept = feat_valid && feat_ready;

  always_comb begin
    next_beat      = beat;
    next_column    = column;
    next_row       = row;
    next_slot_base = slot_base;
    if (accept) begin
      next_beat = beat + 2'd1;
      if (beat == 2'd3) begin
        next_column = column + 6'd1;
        if (column == 6'd39) begin
          next_column    = 6'd0;
          next_row       = row + 8'd1;
          next_slot_base = (slot_base == 8'd168) ? 8'd0 : slot_base + 8'd84;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      beat      <= 2'd0;
      column    <= 6'd0;
      row       <= 8'd0;
      slot_base <= 8'd0;
    end else begin
      beat      <= next_beat;
      column    <= next_column;
      row       <= next_row;
      slot_base <= next_slot_base;
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  // The half that the next beat belongs to follows feat_data while ready is
  // high, and only feat_valid moves the beat on. This keeps feat_valid off
  // the 512 load enables.
  always_ff @(posedge clk) begin
    if (feat_ready && !beat[0]) begin
      write_data[255:0] <= feat_data;
    end
    if (feat_ready && beat[0]) begin
      write_data[511:256] <= feat_data;
    end
  end

  // Slab column of strip column c is c + 1
  always_ff @(posedge clk) begin
    if (accept && beat[0]) begin
      write_address <= slot_base + {1'b0, column + 6'd1, beat[1]};
    end
  end

  logic next_write_valid;

  assign next_write_valid = (write_valid && !write_grant) || (accept && beat[0]);

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= next_write_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // A beat is only taken while the word register is free, because the low
  // half would otherwise be overwritten before the pending word is written.
  // The row only moves on with an odd beat, after which ready is low anyway,
  // so the registered row is used and feat_valid stays off the compare.
  logic next_ready;

  assign next_ready = frame_active
                   && !next_write_valid
                   && (row != row_count)
                   && (row < rows_released + 8'd3);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      feat_ready <= 1'b0;
    end else begin
      feat_ready <= next_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Written cells
  // --------------------------------------------------------------------------

  // A cell is in the slab once its upper half (address bit 0 set) is written
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      lifted_row    <= 8'd0;
      lifted_column <= 6'd0;
    end else if (write_valid && write_grant && write_address[0]) begin
      if (lifted_column == 6'd39) begin
        lifted_column <= 6'd0;
        lifted_row    <= lifted_row + 8'd1;
      end else begin
        lifted_column <= lifted_column + 6'd1;
      end
    end
  end

endmodule
