// ============================================================================
// ovd_slab.sv
// Four wide slab banks with per-bank arbitration
// ============================================================================

module ovd_slab (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         west_write_valid,
  input  logic [2:0]   west_write_bank,
  input  logic [7:0]   west_write_address,
  input  logic [63:0]  west_write_data,
  input  logic         east_write_valid,
  input  logic [2:0]   east_write_bank,
  input  logic [7:0]   east_write_address,
  input  logic [63:0]  east_write_data,

  input  logic         lift_write_valid,
  input  logic [7:0]   lift_write_address,
  input  logic [511:0] lift_write_data,
  output logic         lift_write_grant,

  input  logic         window_read_valid,
  input  logic [2:0]   window_read_bank,
  input  logic [7:0]   window_read_address,
  output logic         window_read_grant,
  output logic [63:0]  window_read_data,

  input  logic         west_read_valid,
  input  logic [2:0]   west_read_bank,
  input  logic [7:0]   west_read_address,
  output logic         west_read_grant,
  output logic [63:0]  west_read_data,

  input  logic         east_read_valid,
  input  logic [2:0]   east_read_bank,
  input  logic [7:0]   east_read_address,
  output logic         east_read_grant,
  output logic [63:0]  east_read_data
);

  // Readers and receivers number voxels z mod 8 as before. Voxel z lies in
  // bank (z mod 8) div 2, lane z mod 2, so the upper two bits of that number
  // pick the bank and the lowest bit the 64-bit lane.

  // --------------------------------------------------------------------------
  // Halo pairs
  // --------------------------------------------------------------------------

  logic [127:0] west_pair_data;
  logic [127:0] east_pair_data;

  ovd_halo_pair u_west_pair (
    .clk           (clk),
    .reset_n       (reset_n),
    .write_valid   (west_write_valid),
    .write_bank    (west_write_bank),
    .write_address (west_write_address),
    .write_data    (west_write_data),
    .pair_data     (west_pair_data)
  );

  ovd_halo_pair u_east_pair (
    .clk           (clk),
    .reset_n       (reset_n),
    .write_valid   (east_write_valid),
    .write_bank    (east_write_bank),
    .write_address (east_write_address),
    .write_data    (east_write_data),
    .pair_data     (east_pair_data)
  );

  // --------------------------------------------------------------------------
  // Priority: halo write, lift write, window read, transmit read
  // --------------------------------------------------------------------------

  logic [1:0] window_bank;
  logic [1:0] west_bank;
  logic [1:0] east_bank;
  logic [3:0] west_write_hit;
  logic [3:0] east_write_hit;
  logic [3:0] halo_write_hit;

  assign window_bank = window_read_bank[2:1];
  assign west_bank   = west_read_bank[2:1];
  assign east_bank   = east_read_bank[2:1];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      west_write_hit[b] = west_write_valid && (west_write_bank[2:1] == 2'(b));
      east_write_hit[b] = east_write_valid && (east_write_bank[2:1] == 2'(b));
      halo_write_hit[b] = west_write_hit[b] || east_write_hit[b];
    end
  end

  // The lift writes all four banks at once, so any halo write holds it off
  assign lift_write_grant  = lift_write_valid && !west_write_valid && !east_write_valid;

  assign window_read_grant = window_read_valid
                           && !lift_write_grant
                           && !halo_write_hit[window_bank];

  assign west_read_grant   = west_read_valid
                           && !lift_write_grant
                           && !halo_write_hit[west_bank]
                           && !(window_read_grant && window_bank == west_bank);

  assign east_read_grant   = east_read_valid
                           && !lift_write_grant
                           && !halo_write_hit[east_bank]
                           && !(window_read_grant && window_bank == east_bank)
                           && !(west_read_grant && west_bank == east_bank);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [127:0] bank_read_data [4];

  for (genvar b = 0; b < 4; b++) begin : bank
    logic         enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [127:0] write_data;

    always_comb begin
      enable       = 1'b1;
      write_enable = 1'b1;
      address      = lift_write_address;
      write_data   = lift_write_data[128*b +: 128];
      if (west_write_hit[b]) begin
        address    = west_write_address;
        write_data = west_pair_data;
      end else if (east_write_hit[b]) begin
        address    = east_write_address;
        write_data = east_pair_data;
      end else if (lift_write_grant) begin
        address    = lift_write_address;
      end else if (window_read_grant && window_bank == 2'(b)) begin
        write_enable = 1'b0;
        address      = window_read_address;
      end else if (west_read_grant && west_bank == 2'(b)) begin
        write_enable = 1'b0;
        address      = west_read_address;
      end else if (east_read_grant && east_bank == 2'(b)) begin
        write_enable = 1'b0;
        address      = east_read_address;
      end else begin
        enable       = 1'b0;
        write_enable = 1'b0;
      end
    end

    ovd_slab_bank u_bank (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_read_data[b])
    );

    // A halo write owns its bank in its slot
    halo_write_taken: assert property (@(posedge clk) disable iff (!reset_n)
      halo_write_hit[b] |-> enable && write_enable);
  end

  // Only one receiver writes in a given cycle
  halo_slots_disjoint: assert property (@(posedge clk) disable iff (!reset_n)
    !(west_write_valid && east_write_valid));

  // --------------------------------------------------------------------------
  // Read data return
  // --------------------------------------------------------------------------

  // Read data is valid for exactly one cycle after the read, so each reader
  // keeps the bank and lane it was granted for that cycle. The lane select
  // is part of the return select, so every reader keeps its 64-bit port.
  logic [2:0] window_return_bank;
  logic [2:0] west_return_bank;
  logic [2:0] east_return_bank;

  always_ff @(posedge clk) begin
    window_return_bank <= window_read_bank;
    west_return_bank   <= west_read_bank;
    east_return_bank   <= east_read_bank;
  end

  assign window_read_data = bank_read_data[window_return_bank[2:1]][64*window_return_bank[0] +: 64];
  assign west_read_data   = bank_read_data[west_return_bank[2:1]][64*west_return_bank[0] +: 64];
  assign east_read_data   = bank_read_data[east_return_bank[2:1]][64*east_return_bank[0] +: 64];

endmodule
