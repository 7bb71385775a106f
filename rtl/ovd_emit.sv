// ============================================================================
// ovd_emit.sv
// Record formatting and output FIFO
// ============================================================================

module ovd_emit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        start,
  input  logic [7:0]  row_count,
  input  logic [7:0]  col_base,

  input  logic        result_valid,
  input  logic [4:0]  result_class,
  input  logic [15:0] result_flow_x,
  input  logic [15:0] result_flow_y,

  input  logic        voxel_start,
  output logic        voxel_room,
  output logic        records_done,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready
);

  localparam logic [4:0] CLASS_FREE = 5'd17;

  // --------------------------------------------------------------------------
  // Record position
  // --------------------------------------------------------------------------

  // Results come back in compute order, so the position is counted here
  logic [7:0]  row;
  logic [5:0]  column;
  logic [3:0]  height;
  logic        last_voxel;
  logic        push;
  logic        drop;
  logic [56:0] record;

  assign last_voxel = (row + 8'd1 == row_count) && (column == 6'd39) && (height == 4'd15);
  assign push       = result_valid && (result_class != CLASS_FREE);
  assign drop       = result_valid && (result_class == CLASS_FREE);
  assign record     = {result_flow_y, result_flow_x, result_class, height, col_base + {2'b00, column}, row};

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      row          <= 8'd0;
      column       <= 6'd0;
      height       <= 4'd0;
      records_done <= 1'b0;
    end else if (result_valid) begin
      height <= height + 4'd1;
      if (height == 4'd15) begin
        column <= column + 6'd1;
        if (column == 6'd39) begin
          column <= 6'd0;
          row    <= row + 8'd1;
        end
      end
      if (last_voxel) begin
        records_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  // Entries leave out the zero field of the record. Pointers carry a wrap
  // bit, so equal pointers mean empty and no count sits between rec_ready
  // and the read pointer.
  logic [56:0] entries [8];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        empty;
  logic        output_load;
  logic        pop;

  assign empty       = (write_pointer == read_pointer);
  assign output_load = rec_ready || !rec_valid;
  assign pop         = output_load && !empty;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[2:0]] <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pop) begin
      rec_data[63:32] <= entries[read_pointer[2:0]][56:25];
      rec_data[31:25] <= 7'd0;
      rec_data[24:0]  <= entries[read_pointer[2:0]][24:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      rec_valid <= 1'b0;
    end else if (output_load) begin
      rec_valid <= !empty;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // A voxel is started only with a FIFO entry reserved for it, so record
  // backpressure stops the array at a voxel boundary without loss.
  // The credit of a popped entry returns one cycle late, which keeps
  // rec_ready off the counter.
  logic [3:0] credits;
  logic       popped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 4'd8;
      popped  <= 1'b0;
    end else begin
      credits <= credits - 4'(voxel_start) + 4'(drop) + 4'(popped);
      popped  <= pop;
    end
  end

  assign voxel_room = (credits != 4'd0);

endmodule
