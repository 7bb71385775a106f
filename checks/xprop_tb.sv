// ============================================================================
// xprop_tb.sv
// Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb #(
  parameter int ARRAY_WIDTH = 4
);

  localparam realtime HALF_PERIOD  = 0.469ns;
  localparam int      RESET_CYCLES = 5;
  localparam int      SETTLE       = 8;
  localparam int      CHECKED      = 200;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  // No register of the block gets an initial value, so every one starts
  // unknown. Only the inputs below are driven.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_phase = 1'b1;
  logic         s_axi_aresetn = 1'b0;

  logic         feat_ready;
  logic         west_rx_ready;
  logic         east_rx_ready;
  logic         west_tx_valid;
  logic         east_tx_valid;
  logic         rec_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_arready;
  logic         s_axi_bvalid;
  logic         s_axi_rvalid;

  logic [1:0]   s_axi_bresp;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [63:0]  west_tx_data;
  logic [63:0]  east_tx_data;
  logic [63:0]  rec_data;
  logic [15:0]  scan_out;

  ovd #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_ovd (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .feat_valid    (1'b0),
    .feat_data     ('0),
    .feat_ready    (feat_ready),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .west_rx_valid (1'b0),
    .west_rx_data  ('0),
    .west_rx_ready (west_rx_ready),
    .west_tx_valid (west_tx_valid),
    .west_tx_data  (west_tx_data),
    .west_tx_ready (1'b0),
    .east_rx_valid (1'b0),
    .east_rx_data  ('0),
    .east_rx_ready (east_rx_ready),
    .east_tx_valid (east_tx_valid),
    .east_tx_data  (east_tx_data),
    .east_tx_ready (1'b0),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and phase
  // --------------------------------------------------------------------------

  always #(HALF_PERIOD) clk = !clk;

  // axi_phase is high in every second cycle, as the NPU's 533 MHz clock
  // rises at the start of it.
  always @(posedge clk) axi_phase <= !axi_phase;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 11;

  function automatic logic [OUTPUTS-1:0] control_outputs();
    return {feat_ready, west_rx_ready, east_rx_ready, west_tx_valid, east_tx_valid, rec_valid,
            s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  endfunction

  function automatic string output_name(int index);
    string names [OUTPUTS] = '{"feat_ready", "west_rx_ready", "east_rx_ready", "west_tx_valid",
                               "east_tx_valid", "rec_valid", "s_axi_awready", "s_axi_wready",
                               "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};
    return names[OUTPUTS-1-index];
  endfunction

  // --------------------------------------------------------------------------
  // Sequence and checks
  // --------------------------------------------------------------------------

  // Both resets are released together at the end of cycle RESET_CYCLES.
  // The outputs are sampled at the falling edge of every cycle from
  // SETTLE cycles after the release, and must all be known.
  int unknown_count = 0;
  int first_known   = -1;

  // Assertions inside the block are held off until the reset has acted,
  // because before that every register they read is unknown.
  initial begin
    logic [OUTPUTS-1:0] values;

    $assertoff(0, u_ovd);
    for (int cycle = 0; cycle < RESET_CYCLES + SETTLE + CHECKED; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;
      end
      if (cycle == RESET_CYCLES + SETTLE) $asserton(0, u_ovd);
      values = control_outputs();
      if (!$isunknown(values) && first_known < 0) first_known = cycle;
      if ($isunknown(values)) first_known = -1;
      if (cycle >= RESET_CYCLES + SETTLE) begin
        for (int index = 0; index < OUTPUTS; index++) begin
          if ($isunknown(values[index])) begin
            if (unknown_count < 10) $display("cycle %0d: %s is %b", cycle, output_name(index), values[index]);
            unknown_count++;
          end
        end
      end
    end

    if (unknown_count > 0) begin
      $display("check-xprop: FAIL: %0d unknown control output samples in %0d cycles from cycle %0d",
               unknown_count, CHECKED, RESET_CYCLES + SETTLE);
      $fatal(1);
    end
    $display("check-xprop: PASS: %0d control outputs known in all %0d cycles from cycle %0d (known from cycle %0d, reset released at %0d)",
             OUTPUTS, CHECKED, RESET_CYCLES + SETTLE, first_known, RESET_CYCLES);
    $finish;
  end

endmodule
