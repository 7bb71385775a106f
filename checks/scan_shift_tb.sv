// ============================================================================
// scan_shift_tb.sv
// Pattern shift through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime HALF_PERIOD = 2.5ns;
  localparam int      CHAINS      = 16;
  localparam int      COMPARED    = 96;

  // --------------------------------------------------------------------------
  // Block in shift mode
  // --------------------------------------------------------------------------

  // The clock starts high, so that the falling edge of cycle n follows
  // exactly n rising edges.
  logic              clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  ovd u_ovd (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_phase     (1'b0),
    .feat_valid    (1'b0),
    .feat_data     ('0),
    .feat_ready    (feat_ready),
    .s_axi_aresetn (1'b1),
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
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD) clk = !clk;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // A hashed bit sequence of its own for every chain, so that a chain that
  // is short, long or crossed with another one misses the comparison.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] value;
    value = (index + 1) * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_parity;
    int    count = 0;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "check-scan: FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "check-scan: FAIL: cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain != count || chain_length < 1)
        $fatal(1, "check-scan: FAIL: %s line %0d is chain %0d of length %0d", path, count + 1, chain, chain_length);
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      if (chain_length > longest) longest = chain_length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "check-scan: FAIL: %s holds %0d chains, not %0d", path, count, CHAINS);
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Every SDFH stage inverts, so a chain returns bit k of its pattern after
  // its length in cycles, inverted when the length is odd.
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int failed = 0;

  initial begin
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
    end

    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain];
        if (index >= 0 && index < COMPARED) begin
          expected = pattern_bit(chain, index) ^ parity[chain][0];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: bit %0d out as %b, expected %b", chain, index, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    $display("chain  length  parity  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %6d  %8d  %10d  %7d", chain, length[chain], parity[chain], COMPARED,
               mismatches[chain], unknowns[chain]);
      if (mismatches[chain] + unknowns[chain] > 0) failed++;
    end
    if (failed > 0) $fatal(1, "check-scan: FAIL: %0d of %0d chains shift wrongly", failed, CHAINS);
    $display("check-scan: PASS: %0d chains shift %0d bits each, lengths and inversions as recorded", CHAINS, COMPARED);
    $finish;
  end

endmodule
