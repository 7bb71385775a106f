// ============================================================================
// ovd_window.sv
// Window planes, staging plane and operand select
// ============================================================================

module ovd_window #(
  parameter int ARRAY_WIDTH = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [7:0]               row_count,
  input  logic [7:0]               rows_ready,
  output logic [7:0]               load_row,
  output logic                     staging_full,
  input  logic                     plane_shift,

  output logic                     read_valid,
  output logic [2:0]               read_bank,
  output logic [7:0]               read_address,
  input  logic                     read_grant,
  input  logic [63:0]              read_data,

  input  logic                     select_valid,
  input  logic [1:0]               select_plane,
  input  logic [8:0]               select_voxel,
  input  logic                     select_half,
  input  logic                     select_pair,
  input  logic                     select_zero,
  input  logic                     select_first,
  input  logic                     select_last,

  output logic [8*ARRAY_WIDTH-1:0] operand,
  output logic                     operand_valid,
  output logic                     operand_first,
  output logic                     operand_last,
  output logic                     operand_pair
);

  // --------------------------------------------------------------------------
  // Load pointer
  // --------------------------------------------------------------------------

  // The staging plane is filled with the plane after the window's newest one.
  // Past height 15 it runs on into the next cell (next row after column 39),
  // so the first two planes of a cell are in place when the cell starts.
  logic [5:0] load_column;
  logic [3:0] load_height;
  logic [7:0] load_slot_base;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      load_row       <= 8'd0;
      load_column    <= 6'd0;
      load_height    <= 4'd0;
      load_slot_base <= 8'd0;
    end else if (plane_shift) begin
      load_height <= load_height + 4'd1;
      if (load_height == 4'd15) begin
        load_column <= load_column + 6'd1;
        if (load_column == 6'd39) begin
          load_column    <= 6'd0;
          load_row       <= load_row + 8'd1;
          load_slot_base <= (load_slot_base == 8'd168) ? 8'd0 : load_slot_base + 8'd84;
        end
      end
    end
  end

  // Rows load_row - 1 to load_row + 1 that exist must be complete
  logic beyond_frame;
  logic rows_present;

  assign beyond_frame = (load_row == row_count);
  assign rows_present = (rows_ready == row_count) || (rows_ready > load_row + 8'd1);

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------

  logic [1:0] read_row;
  logic [1:0] read_column;
  logic [3:0] read_count;
  logic [7:0] row_base;

  always_comb begin
    case (read_row)
      2'd0:    row_base = (load_slot_base == 8'd0) ? 8'd168 : load_slot_base - 8'd84;
      2'd1:    row_base = load_slot_base;
      default: row_base = (load_slot_base == 8'd168) ? 8'd0 : load_slot_base + 8'd84;
    endcase
  end

  // Nine reads fill the staging plane, which stays full until the shift
  assign read_valid   = !beyond_frame
                     && rows_present
                     && (read_count != 4'd9);
  assign read_bank    = load_height[2:0];
  assign read_address = row_base + {1'b0, load_column + 6'(read_column), load_height[3]};

  always_ff @(posedge clk) begin
    if (!reset_n || start || plane_shift) begin
      read_row    <= 2'd0;
      read_column <= 2'd0;
      read_count  <= 4'd0;
    end else if (read_grant) begin
      read_count  <= read_count + 4'd1;
      read_column <= read_column + 2'd1;
      if (read_column == 2'd2) begin
        read_column <= 2'd0;
        read_row    <= read_row + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging plane
  // --------------------------------------------------------------------------

  logic        return_valid;
  logic [3:0]  return_index;
  logic [63:0] staging [9];

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    return_index <= read_count;
  end

  for (genvar i = 0; i < 9; i++) begin : staging_entry
    always_ff @(posedge clk) begin
      if (return_valid && return_index == 4'(i)) begin
        staging[i] <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start || plane_shift) begin
      staging_full <= 1'b0;
    end else if (return_valid && return_index == 4'd8) begin
      staging_full <= 1'b1;
    end else if (beyond_frame) begin
      staging_full <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Window planes
  // --------------------------------------------------------------------------

  // Planes change only at a voxel boundary, so they run on a gated clock
  logic        plane_clock;
  logic [63:0] plane_low [9];
  logic [63:0] plane_mid [9];
  logic [63:0] plane_high [9];

  ovd_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (plane_shift),
    .test_enable (scan_en),
    .gated_clk   (plane_clock)
  );

  always_ff @(posedge plane_clock) begin
    plane_low  <= plane_mid;
    plane_mid  <= plane_high;
    plane_high <= staging;
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  // The voxel select is one-hot over the nine row and column offsets
  logic [63:0]              low_word;
  logic [63:0]              mid_word;
  logic [63:0]              high_word;
  logic [63:0]              voxel_word;
  logic [8*ARRAY_WIDTH-1:0] operand_next;

  always_comb begin
    low_word  = '0;
    mid_word  = '0;
    high_word = '0;
    for (int i = 0; i < 9; i++) begin
      low_word  = low_word | ({64{select_voxel[i]}} & plane_low[i]);
      mid_word  = mid_word | ({64{select_voxel[i]}} & plane_mid[i]);
      high_word = high_word | ({64{select_voxel[i]}} & plane_high[i]);
    end
  end

  always_comb begin
    case (select_plane)
      2'd0:    voxel_word = low_word;
      2'd1:    voxel_word = mid_word;
      default: voxel_word = high_word;
    endcase
  end

  if (ARRAY_WIDTH == 4) begin : select_four
    assign operand_next = select_zero ? 32'd0 : voxel_word[32*select_half +: 32];
  end else begin : select_two
    assign operand_next = select_zero ? 16'd0 : voxel_word[32*select_half + 16*select_pair +: 16];
  end

  always_ff @(posedge clk) begin
    operand       <= operand_next;
    operand_first <= select_first;
    operand_last  <= select_last;
  end

  if (ARRAY_WIDTH == 4) begin : pair_four
    assign operand_pair = 1'b0;
  end else begin : pair_two
    always_ff @(posedge clk) begin
      operand_pair <= select_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
  end

endmodule
