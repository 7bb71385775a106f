// ============================================================================
// ovd_sequencer.sv
// Frame control, row slots and convolution steps
// ============================================================================

module ovd_sequencer #(
  parameter int ARRAY_WIDTH = 4
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  output logic       frame_end,
  output logic       frame_active,
  input  logic [7:0] row_count,
  input  logic       west_present,
  input  logic       east_present,

  input  logic [7:0] lifted_row,
  input  logic [7:0] west_rows_received,
  input  logic [7:0] east_rows_received,
  output logic [7:0] rows_ready,
  input  logic [7:0] load_row,
  input  logic [7:0] west_rows_read,
  input  logic [7:0] east_rows_read,
  output logic [7:0] rows_released,
  input  logic       west_tx_finished,
  input  logic       east_tx_finished,
  input  logic       records_done,

  input  logic       staging_full,
  input  logic       voxel_room,
  output logic       voxel_start,
  output logic       plane_shift,

  output logic       weight_read,
  output logic [5:0] weight_address,
  output logic       weight_return,

  output logic       select_valid,
  output logic [1:0] select_plane,
  output logic [8:0] select_voxel,
  output logic       select_half,
  output logic       select_pair,
  output logic       select_zero,
  output logic       select_first,
  output logic       select_last
);

  // --------------------------------------------------------------------------
  // Frame
  // --------------------------------------------------------------------------

  // A frame ends when its last record is in the output FIFO and both edge
  // columns have left, so the neighbours never wait on an idle instance.
  assign frame_end = frame_active
                  && records_done
                  && (west_tx_finished || !west_present)
                  && (east_tx_finished || !east_present);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
    end else if (start) begin
      frame_active <= 1'b1;
    end else if (frame_end) begin
      frame_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Row slots
  // --------------------------------------------------------------------------

  logic [7:0] halo_rows;
  logic [7:0] west_rows;
  logic [7:0] east_rows;
  logic       release_row;

  assign west_rows = west_present ? west_rows_received : 8'hff;
  assign east_rows = east_present ? east_rows_received : 8'hff;
  assign halo_rows = (west_rows < east_rows) ? west_rows : east_rows;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      rows_ready <= 8'd0;
    end else begin
      rows_ready <= (lifted_row < halo_rows) ? lifted_row : halo_rows;
    end
  end

  // A row slot is free once the window has moved two rows past it and its
  // edge columns have been read for transmit
  assign release_row = (load_row > rows_released + 8'd1)
                    && (west_rows_read > rows_released || !west_present)
                    && (east_rows_read > rows_released || !east_present);

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      rows_released <= 8'd0;
    end else if (release_row) begin
      rows_released <= rows_released + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Voxel issue
  // --------------------------------------------------------------------------

  logic       running;
  logic       primed;
  logic       last_step;
  logic       first_step;
  logic       prefill;
  logic       channel_pair;
  logic [1:0] tap_height;
  logic [1:0] tap_column;
  logic [1:0] tap_row;
  logic [7:0] next_row;
  logic [5:0] next_column;
  logic [3:0] next_height;

  if (ARRAY_WIDTH == 4) begin : steps_four
    assign channel_pair = 1'b0;
  end else begin : steps_two
    always_ff @(posedge clk) begin
      if (!reset_n || voxel_start) begin
        channel_pair <= 1'b0;
      end else if (running) begin
        channel_pair <= !channel_pair;
      end
    end
  end

  assign last_step  = running && (weight_address == 6'd53) && (channel_pair || ARRAY_WIDTH == 4);
  assign first_step = (weight_address == 6'd0) && !channel_pair;

  // The staging plane is full of the plane that the next voxel shifts in
  assign voxel_start = frame_active
                    && primed
                    && staging_full
                    && !plane_shift
                    && voxel_room
                    && (next_row != row_count)
                    && (!running || last_step);

  // Before the first voxel, plane 0 is shifted in on its own
  assign prefill = frame_active && !primed && staging_full && !plane_shift;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      primed      <= 1'b0;
      plane_shift <= 1'b0;
    end else begin
      primed      <= primed || prefill;
      plane_shift <= prefill || voxel_start;
    end
  end

  // --------------------------------------------------------------------------
  // Tap and channel counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (voxel_start) begin
      running <= 1'b1;
    end else if (last_step) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (voxel_start) begin
      weight_address <= 6'd0;
      tap_height     <= 2'd0;
      tap_column     <= 2'd0;
      tap_row        <= 2'd0;
    end else if (running && (channel_pair || ARRAY_WIDTH == 4)) begin
      weight_address <= weight_address + 6'd1;
      if (weight_address[0]) begin
        tap_height <= tap_height + 2'd1;
        if (tap_height == 2'd2) begin
          tap_height <= 2'd0;
          tap_column <= tap_column + 2'd1;
          if (tap_column == 2'd2) begin
            tap_column <= 2'd0;
            tap_row    <= tap_row + 2'd1;
          end
        end
      end
    end
  end

  assign weight_read = running && !channel_pair;

  // At width 4 every cycle of a voxel reads, so the read return is the
  // select valid register itself
  if (ARRAY_WIDTH == 4) begin : return_four
    assign weight_return = select_valid;
  end else begin : return_two
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        weight_return <= 1'b0;
      end else begin
        weight_return <= weight_read;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Voxel position
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      next_row    <= 8'd0;
      next_column <= 6'd0;
      next_height <= 4'd0;
    end else if (voxel_start) begin
      next_height <= next_height + 4'd1;
      if (next_height == 4'd15) begin
        next_column <= next_column + 6'd1;
        if (next_column == 6'd39) begin
          next_column <= 6'd0;
          next_row    <= next_row + 8'd1;
        end
      end
    end
  end

  // Edges of the running voxel where a tap falls outside the grid
  logic edge_bottom;
  logic edge_top;
  logic edge_row_first;
  logic edge_row_last;
  logic edge_west;
  logic edge_east;

  always_ff @(posedge clk) begin
    if (voxel_start) begin
      edge_bottom    <= (next_height == 4'd0);
      edge_top       <= (next_height == 4'd15);
      edge_row_first <= (next_row == 8'd0);
      edge_row_last  <= (next_row + 8'd1 == row_count);
      edge_west      <= (next_column == 6'd0) && !west_present;
      edge_east      <= (next_column == 6'd39) && !east_present;
    end
  end

  logic zero_tap;

  assign zero_tap = (tap_height == 2'd0 && edge_bottom)
                 || (tap_height == 2'd2 && edge_top)
                 || (tap_row == 2'd0 && edge_row_first)
                 || (tap_row == 2'd2 && edge_row_last)
                 || (tap_column == 2'd0 && edge_west)
                 || (tap_column == 2'd2 && edge_east);

  // --------------------------------------------------------------------------
  // Operand select controls
  // --------------------------------------------------------------------------

  // One cycle behind the weight address, so the selected operand and the
  // weight word reach the array together
  always_ff @(posedge clk) begin
    select_plane <= tap_height;
    select_voxel <= 9'd1 << ({2'b00, tap_row} * 4'd3 + {2'b00, tap_column});
    select_half  <= weight_address[0];
    select_zero  <= zero_tap;
    select_first <= first_step;
    select_last  <= last_step;
  end

  if (ARRAY_WIDTH == 4) begin : select_pair_four
    assign select_pair = 1'b0;
  end else begin : select_pair_two
    always_ff @(posedge clk) begin
      select_pair <= channel_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= running;
    end
  end

endmodule
