// ============================================================================
// ovd_tb_axi_master.sv
// AXI4-Lite master on the NPU clock
// ============================================================================

`timescale 1ns/1ps

module ovd_tb_axi_master
  import ovd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        aresetn,
  input  logic        core_reset,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Response latency limit in NPU clock cycles while the core is out of reset
  localparam int RESPONSE_LIMIT = 16;
  localparam int HANG_LIMIT     = 2000;

  longint aw_accepted    = 0;
  longint w_accepted     = 0;
  longint ar_accepted    = 0;
  longint b_received     = 0;
  longint r_received     = 0;
  longint reset_count    = 0;
  longint core_reset_seen = 0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b1;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Channel monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (core_reset) begin
      core_reset_seen = core_reset_seen + 1;
    end
    if (!aresetn) begin
      aw_accepted = 0;
      w_accepted  = 0;
      ar_accepted = 0;
      b_received  = 0;
      r_received  = 0;
      reset_count = reset_count + 1;
    end else begin
      if (bvalid && bready) begin
        if (b_received >= aw_accepted || b_received >= w_accepted) begin
          fail("AXI write response without an accepted write");
        end
        if (bresp != RESP_OKAY && bresp != RESP_SLVERR) begin
          fail($sformatf("AXI write response code %0b", bresp));
        end
        b_received = b_received + 1;
      end
      if (rvalid && rready) begin
        if (r_received >= ar_accepted) begin
          fail("AXI read response without an accepted read");
        end
        if (rresp != RESP_OKAY && rresp != RESP_SLVERR) begin
          fail($sformatf("AXI read response code %0b", rresp));
        end
        r_received = r_received + 1;
      end
      if (awvalid && awready) begin
        aw_accepted = aw_accepted + 1;
      end
      if (wvalid && wready) begin
        w_accepted = w_accepted + 1;
      end
      if (arvalid && arready) begin
        ar_accepted = ar_accepted + 1;
      end
    end
  end

  // Start at an NPU clock edge: the present one if the caller is at it
  task automatic align();
    if ($realtime != npu_rise_time) begin
      @(posedge clk);
    end
    #(drive_delay);
  endtask

  function automatic bit idle();
    return b_received == aw_accepted && b_received == w_accepted && r_received == ar_accepted;
  endfunction

  // --------------------------------------------------------------------------
  // Write access
  // --------------------------------------------------------------------------

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output longint accept_edge, output bit aborted);
    bit     address_done = 0;
    bit     data_done = 0;
    int     waited = 0;
    longint reset_mark;

    aborted = 0;
    response = 2'bxx;
    accept_edge = -1;
    align();
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobe;

    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (!aresetn) begin
        #(drive_delay);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        aborted = 1;
        return;
      end
      if (awvalid && awready) begin
        address_done = 1;
      end
      if (wvalid && wready) begin
        data_done = 1;
      end
      if (address_done || data_done) begin
        #(drive_delay);
        awvalid = awvalid && !address_done;
        wvalid = wvalid && !data_done;
      end
      waited++;
      if (waited > HANG_LIMIT) begin
        fail($sformatf("AXI write to 0x%03h never accepted", address));
      end
    end
    accept_edge = edge_index;
    reset_mark = core_reset_seen;

    waited = 0;
    do begin
      @(posedge clk);
      if (!aresetn) begin
        aborted = 1;
        return;
      end
      waited++;
      if (waited > HANG_LIMIT) begin
        fail($sformatf("AXI write to 0x%03h never answered", address));
      end
    end while (!(bvalid && bready));
    response = bresp;
    if (waited > RESPONSE_LIMIT && reset_mark == core_reset_seen && !core_reset) begin
      fail($sformatf("AXI write to 0x%03h answered after %0d NPU cycles", address, waited));
    end
  endtask

  // --------------------------------------------------------------------------
  // Read access
  // --------------------------------------------------------------------------

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output longint accept_edge, output bit aborted);
    int     waited = 0;
    longint reset_mark;

    aborted = 0;
    response = 2'bxx;
    data = 'x;
    accept_edge = -1;
    align();
    arvalid = 1'b1;
    araddr  = address;

    do begin
      @(posedge clk);
      if (!aresetn) begin
        #(drive_delay);
        arvalid = 1'b0;
        aborted = 1;
        return;
      end
      waited++;
      if (waited > HANG_LIMIT) begin
        fail($sformatf("AXI read of 0x%03h never accepted", address));
      end
    end while (!(arvalid && arready));
    accept_edge = edge_index;
    #(drive_delay);
    arvalid = 1'b0;
    reset_mark = core_reset_seen;

    waited = 0;
    do begin
      @(posedge clk);
      if (!aresetn) begin
        aborted = 1;
        return;
      end
      waited++;
      if (waited > HANG_LIMIT) begin
        fail($sformatf("AXI read of 0x%03h never answered", address));
      end
    end while (!(rvalid && rready));
    data = rdata;
    response = rresp;
    if (waited > RESPONSE_LIMIT && reset_mark == core_reset_seen && !core_reset) begin
      fail($sformatf("AXI read of 0x%03h answered after %0d NPU cycles", address, waited));
    end
  endtask

endmodule
