// ============================================================================
// ovd_halo_pair.sv
// Kept even voxel of one halo receiver
// ============================================================================

module ovd_halo_pair (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,

  output logic [127:0] pair_data
);

  // --------------------------------------------------------------------------
  // Kept voxel
  // --------------------------------------------------------------------------

  logic [63:0] kept_voxel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kept_voxel <= 64'd0;
    end else if (write_valid && !write_bank[0]) begin
      kept_voxel <= write_data;
    end
  end

  // The bank has no write mask. An even voxel is written into both lanes:
  // the odd lane that it overwrites still holds the row that left the slot,
  // which the window no longer reads. Its odd voxel follows with the kept
  // even voxel beside it.
  assign pair_data = write_bank[0] ? {write_data, kept_voxel} : {write_data, write_data};

  // --------------------------------------------------------------------------
  // Pair order
  // --------------------------------------------------------------------------

  // The last write of the receiver, held for the assertion below
  logic       last_even;
  logic [2:0] last_bank;
  logic [7:0] last_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_even <= 1'b0;
    end else if (write_valid) begin
      last_even <= !write_bank[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      last_bank    <= write_bank;
      last_address <= write_address;
    end
  end

  // Every odd voxel directly follows the even voxel of its cell
  odd_follows_even: assert property (@(posedge clk) disable iff (!reset_n)
    write_valid && write_bank[0] |-> last_even
                                  && last_bank == {write_bank[2:1], 1'b0}
                                  && last_address == write_address);

endmodule
