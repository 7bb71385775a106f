// ============================================================================
// ovd_tb.sv
// Self-checking top-level testbench of the decoder
// ============================================================================

`timescale 1ns/1ps

module ovd_tb;

  import ovd_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 0.938;
  logic   clk = 1'b0;
  logic   npu_clk = 1'b0;
  longint watchdog_limit = 64'd3_000_000;
  int     watchdog_scale = 2;
  bit     clock_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    while (clock_running) begin
      #(period_ns / 2.0);
      edge_index = edge_index + 1;
      npu_clk = edge_index % 2 == 0;
      if (npu_clk) begin
        npu_rise_time = $realtime;
      end
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (edge_index > watchdog_limit * watchdog_scale) begin
        fail($sformatf("watchdog: run still going after %0d clk cycles", edge_index));
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n = 1'b0;
  logic         axi_phase = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         feat_valid;
  logic [255:0] feat_data;
  logic         feat_ready;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         west_rx_valid;
  logic [63:0]  west_rx_data;
  logic         west_rx_ready;
  logic         west_tx_valid;
  logic [63:0]  west_tx_data;
  logic         west_tx_ready;
  logic         east_rx_valid;
  logic [63:0]  east_rx_data;
  logic         east_rx_ready;
  logic         east_tx_valid;
  logic [63:0]  east_tx_data;
  logic         east_tx_ready;

  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_ready;

  ovd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .feat_valid    (feat_valid),
    .feat_data     (feat_data),
    .feat_ready    (feat_ready),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .west_rx_valid (west_rx_valid),
    .west_rx_data  (west_rx_data),
    .west_rx_ready (west_rx_ready),
    .west_tx_valid (west_tx_valid),
    .west_tx_data  (west_tx_data),
    .west_tx_ready (west_tx_ready),
    .east_rx_valid (east_rx_valid),
    .east_rx_data  (east_rx_data),
    .east_rx_ready (east_rx_ready),
    .east_tx_valid (east_tx_valid),
    .east_tx_data  (east_tx_data),
    .east_tx_ready (east_tx_ready),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench models
  // ==========================================================================

  logic        models_restart = 1'b1;
  logic [31:0] seed = 32'd1;
  bit          core_reset_active = 1'b1;

  logic source_enable = 1'b0;
  logic source_gaps = 1'b0;
  logic sink_enable = 1'b0;
  logic sink_stalls = 1'b0;
  logic west_send_enable = 1'b0;
  logic west_receive_enable = 1'b0;
  logic east_send_enable = 1'b0;
  logic east_receive_enable = 1'b0;
  logic halo_send_gaps = 1'b0;
  logic halo_receive_gaps = 1'b0;
  logic halo_paced = 1'b0;

  int     source_sent;
  longint source_first_edge;
  longint source_last_edge;
  int     sink_received;
  longint sink_last_edge;
  int     west_sent;
  int     west_received;
  longint west_last_send_edge;
  longint west_last_receive_edge;
  int     east_sent;
  int     east_received;
  longint east_last_send_edge;
  longint east_last_receive_edge;

  ovd_tb_axi_master master (
    .clk        (npu_clk),
    .aresetn    (s_axi_aresetn),
    .core_reset (core_reset_active),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  ovd_tb_feature_source source (
    .clk        (clk),
    .restart    (models_restart),
    .enable     (source_enable),
    .gaps       (source_gaps),
    .seed       (seed),
    .feat_valid (feat_valid),
    .feat_data  (feat_data),
    .feat_ready (feat_ready),
    .sent       (source_sent),
    .first_edge (source_first_edge),
    .last_edge  (source_last_edge)
  );

  ovd_tb_record_sink sink (
    .clk       (clk),
    .restart   (models_restart),
    .enable    (sink_enable),
    .stalls    (sink_stalls),
    .seed      (seed),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .received  (sink_received),
    .last_edge (sink_last_edge)
  );

  ovd_tb_neighbour #(
    .SIDE            ("west"),
    .RECEIVE_ON_EVEN (1'b0)
  ) west (
    .clk               (clk),
    .npu_clk           (npu_clk),
    .restart           (models_restart),
    .send_enable       (west_send_enable),
    .receive_enable    (west_receive_enable),
    .send_gaps         (halo_send_gaps),
    .receive_gaps      (halo_receive_gaps),
    .paced             (halo_paced),
    .seed              (seed),
    .tx_valid          (west_rx_valid),
    .tx_data           (west_rx_data),
    .tx_ready          (west_rx_ready),
    .rx_valid          (west_tx_valid),
    .rx_data           (west_tx_data),
    .rx_ready          (west_tx_ready),
    .sent              (west_sent),
    .received          (west_received),
    .last_send_edge    (west_last_send_edge),
    .last_receive_edge (west_last_receive_edge)
  );

  ovd_tb_neighbour #(
    .SIDE            ("east"),
    .RECEIVE_ON_EVEN (1'b1)
  ) east (
    .clk               (clk),
    .npu_clk           (npu_clk),
    .restart           (models_restart),
    .send_enable       (east_send_enable),
    .receive_enable    (east_receive_enable),
    .send_gaps         (halo_send_gaps),
    .receive_gaps      (halo_receive_gaps),
    .paced             (halo_paced),
    .seed              (seed),
    .tx_valid          (east_rx_valid),
    .tx_data           (east_rx_data),
    .tx_ready          (east_rx_ready),
    .rx_valid          (east_tx_valid),
    .rx_data           (east_tx_data),
    .rx_ready          (east_tx_ready),
    .sent              (east_sent),
    .received          (east_received),
    .last_send_edge    (east_last_send_edge),
    .last_receive_edge (east_last_receive_edge)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string       case_name = "";
  logic [31:0] meta [0:15];
  logic [63:0] config_words [0:MAX_CONFIG_WORDS-1];
  int          config_count = 0;
  int          row_count = 0;
  bit          west_present = 1'b1;
  bit          east_present = 1'b1;
  int          records_total = 0;
  int          beats_total = 0;
  int          west_in_total = 0;
  int          east_in_total = 0;
  int          west_out_total = 0;
  int          east_out_total = 0;

  // Expected register contents: parameter words by offset / 4, weight window
  // by word and lane. Bit 32 marks a known value.
  logic [32:0] register_shadow [0:511];
  logic [32:0] weight_shadow [0:63][0:7];

  initial begin
    for (int i = 0; i < 512; i++) begin
      register_shadow[i] = '0;
    end
    for (int w = 0; w < 64; w++) begin
      for (int l = 0; l < 8; l++) begin
        weight_shadow[w][l] = '0;
      end
    end
  end

  task automatic load_case(input string name);
    string base;

    case_name = name;
    base = {case_root, name, "/"};
    for (int i = 0; i < 16; i++) begin
      meta[i] = '0;
    end
    $readmemh({base, "meta.hex"}, meta);
    $readmemh({base, "config.hex"}, config_words);
    config_count   = meta[0];
    row_count      = meta[1];
    west_present   = meta[3][0];
    east_present   = meta[4][0];
    records_total  = meta[5];
    beats_total    = meta[6];
    west_in_total  = meta[7];
    east_in_total  = meta[8];
    west_out_total = meta[9];
    east_out_total = meta[10];
    if (config_count > MAX_CONFIG_WORDS || row_count > MAX_ROWS || row_count == 0) begin
      fail($sformatf("case %s: %0d config words, %0d rows", name, config_count, row_count));
    end
    if (beats_total != row_count * 160
        || west_in_total != (west_present ? row_count * 16 : 0)
        || west_out_total != (west_present ? row_count * 16 : 0)
        || east_in_total != (east_present ? row_count * 16 : 0)
        || east_out_total != (east_present ? row_count * 16 : 0)) begin
      fail($sformatf("case %s: counts in meta.hex do not match %0d rows", name, row_count));
    end
    source.load({base, "feat.hex"}, beats_total);
    sink.load({base, "records.hex"}, records_total);
    west.load({base, "west_in.hex"}, west_in_total, {base, "west_out.hex"}, west_out_total);
    east.load({base, "east_in.hex"}, east_in_total, {base, "east_out.hex"}, east_out_total);
    $display("bench: case %s, %0d rows, column base %0d, west %0d, east %0d, %0d records", name, row_count,
             meta[2], west_present, east_present, records_total);
  endtask

  // ==========================================================================
  // Pin checks
  // ==========================================================================

  bit     checks_on = 1'b0;
  bit     frame_open = 1'b0;
  longint start_edge = -1;
  longint core_reset_low_edge = -1;
  longint core_reset_high_edge = -1;
  longint axi_reset_low_edge = -1;
  longint axi_reset_high_edge = -1;
  bit     axi_phase_stuck = 1'b0;
  longint axi_phase_resume_edge = -1;

  logic [11:0] pending_write_address;
  logic [31:0] pending_write_data;
  logic [3:0]  pending_write_strobe;
  int          pending_write_parts = 0;

  logic [40:0] axi_outputs_before;
  longint      axi_change_edge = -10;
  bit          rec_waiting = 1'b0;
  logic [63:0] rec_waiting_data;
  bit          west_tx_waiting = 1'b0;
  logic [63:0] west_tx_waiting_data;
  bit          east_tx_waiting = 1'b0;
  logic [63:0] east_tx_waiting_data;

  // Edge E0 is the first edge that samples rst_n low, R0 the first that
  // samples it high again. No port handshake may complete from E0+1 to R0+1.
  function automatic bit in_core_reset_window(input longint at_edge);
    return core_reset_low_edge >= 0 && at_edge >= core_reset_low_edge + 1
           && (core_reset_high_edge < core_reset_low_edge || at_edge <= core_reset_high_edge + 1);
  endfunction

  // The core logic is in reset from E0+1, and the AXI slave drops its readys
  // at the first clk_axi edge that samples rst_n or the first reset stage low,
  // so no access may be accepted from E0+2 to R0+2.
  function automatic bit in_axi_accept_blackout(input longint at_edge);
    return core_reset_low_edge >= 0 && at_edge >= core_reset_low_edge + 2
           && (core_reset_high_edge < core_reset_low_edge || at_edge <= core_reset_high_edge + 2);
  endfunction

  function automatic bit in_axi_reset(input longint at_edge);
    return axi_reset_low_edge >= 0 && at_edge >= axi_reset_low_edge + 1
           && (axi_reset_high_edge < axi_reset_low_edge || at_edge <= axi_reset_high_edge);
  endfunction

  always @(posedge clk) begin
    logic [40:0] axi_outputs;
    bit          armed;
    longint      change_edge;

    armed = frame_open && start_edge >= 0 && edge_index > start_edge
            && !(core_reset_low_edge > start_edge && edge_index > core_reset_low_edge);
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                   s_axi_rdata, s_axi_rresp};

    // START seen at the pins, at clk_axi edges
    if (!s_axi_aresetn || in_axi_reset(edge_index)) begin
      pending_write_parts = 0;
    end else if (edge_index % 2 == 0) begin
      if (s_axi_awvalid && s_axi_awready) begin
        pending_write_address = s_axi_awaddr;
        pending_write_parts++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        pending_write_data = s_axi_wdata;
        pending_write_strobe = s_axi_wstrb;
        pending_write_parts++;
      end
      if (pending_write_parts == 2) begin
        pending_write_parts = 0;
        if (pending_write_address[11:2] == CTRL_ADDRESS[11:2] && pending_write_data[0] && pending_write_strobe[0]
            && frame_open && start_edge < 0) begin
          start_edge = edge_index;
        end
      end
    end

    if (checks_on) begin

      // Unknown control outputs
      if ($isunknown({feat_ready, west_rx_ready, east_rx_ready, west_tx_valid, east_tx_valid, rec_valid,
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("a handshake output is unknown");
      end
      if ((s_axi_bvalid && $isunknown(s_axi_bresp)) || (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata}))) begin
        fail("an AXI response is unknown");
      end
      if ((rec_valid && $isunknown(rec_data)) || (west_tx_valid && $isunknown(west_tx_data))
          || (east_tx_valid && $isunknown(east_tx_data))) begin
        fail("valid data is unknown");
      end

      // No handshake while the core is in reset
      if (in_core_reset_window(edge_index)) begin
        if (feat_valid && feat_ready) fail("feature beat accepted during core reset");
        if (west_rx_valid && west_rx_ready) fail("west_rx word accepted during core reset");
        if (east_rx_valid && east_rx_ready) fail("east_rx word accepted during core reset");
        if (west_tx_valid && west_tx_ready) fail("west_tx word sent during core reset");
        if (east_tx_valid && east_tx_ready) fail("east_tx word sent during core reset");
        if (rec_valid && rec_ready) fail("record sent during core reset");
      end
      if (in_axi_accept_blackout(edge_index) && edge_index % 2 == 0) begin
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)) begin
          fail("AXI access accepted while the register file is in reset");
        end
      end

      // Readys low while idle and after the last transfer of the frame
      if (feat_ready && (!armed || source_sent >= beats_total)) begin
        fail($sformatf("feat_ready high while idle or after the last beat (%0d of %0d sent)", source_sent, beats_total));
      end
      if (west_rx_ready && (!armed || !west_present || west_sent >= west_in_total)) begin
        fail($sformatf("west_rx_ready high while idle, absent or after the last word (%0d of %0d)", west_sent,
                       west_in_total));
      end
      if (east_rx_ready && (!armed || !east_present || east_sent >= east_in_total)) begin
        fail($sformatf("east_rx_ready high while idle, absent or after the last word (%0d of %0d)", east_sent,
                       east_in_total));
      end
      if (west_tx_valid && (!armed || !west_present || west_received >= west_out_total)) begin
        fail($sformatf("west_tx_valid high while idle, absent or after the last word (%0d of %0d)", west_received,
                       west_out_total));
      end
      if (east_tx_valid && (!armed || !east_present || east_received >= east_out_total)) begin
        fail($sformatf("east_tx_valid high while idle, absent or after the last word (%0d of %0d)", east_received,
                       east_out_total));
      end
      if (rec_valid && (!armed || sink_received >= records_total)) begin
        fail($sformatf("rec_valid high while idle or after the last record (%0d of %0d)", sink_received,
                       records_total));
      end

      // Halo slot parity
      if (west_rx_valid && west_rx_ready && edge_index % 2 != 0) begin
        fail("west_rx word accepted at an edge where the NPU clock does not rise");
      end
      if (east_rx_valid && east_rx_ready && edge_index % 2 == 0) begin
        fail("east_rx word accepted at an edge where the NPU clock rises");
      end

      // Valid held with stable data until taken
      if (!in_core_reset_window(edge_index)) begin
        if (rec_waiting && (!rec_valid || rec_data !== rec_waiting_data)) begin
          fail("rec_valid dropped or rec_data changed before rec_ready");
        end
        if (west_tx_waiting && (!west_tx_valid || west_tx_data !== west_tx_waiting_data)) begin
          fail("west_tx_valid dropped or west_tx_data changed before west_tx_ready");
        end
        if (east_tx_waiting && (!east_tx_valid || east_tx_data !== east_tx_waiting_data)) begin
          fail("east_tx_valid dropped or east_tx_data changed before east_tx_ready");
        end
      end

      // AXI outputs held low during the AXI reset
      if (in_axi_reset(edge_index) && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI handshake output high during s_axi_aresetn");
      end

      // AXI outputs move only with clk_axi
      if (axi_outputs !== axi_outputs_before) begin
        change_edge = edge_index - 1;
        if (change_edge == axi_change_edge + 1) begin
          fail($sformatf("AXI outputs changed at two adjacent clk edges (%0d and %0d)", axi_change_edge, change_edge));
        end
        if (change_edge % 2 != 0 && !axi_phase_stuck && change_edge > axi_phase_resume_edge) begin
          fail($sformatf("AXI outputs changed at clk edge %0d, where the NPU clock does not rise", change_edge));
        end
        axi_change_edge = change_edge;
      end
    end

    axi_outputs_before = axi_outputs;
    rec_waiting = rec_valid && !rec_ready;
    rec_waiting_data = rec_data;
    west_tx_waiting = west_tx_valid && !west_tx_ready;
    west_tx_waiting_data = west_tx_data;
    east_tx_waiting = east_tx_valid && !east_tx_ready;
    east_tx_waiting_data = east_tx_data;
  end

  // ==========================================================================
  // Clock phase and resets
  // ==========================================================================

  always @(posedge clk) begin
    axi_phase <= axi_phase_stuck || edge_index % 2 == 0;
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_npu_edge();
    @(posedge clk);
    while (edge_index % 2 != 0) begin
      @(posedge clk);
    end
  endtask

  // Call at a clk edge. E0 is the next edge.
  task automatic assert_core_reset();
    #(drive_delay);
    rst_n = 1'b0;
    core_reset_low_edge = edge_index + 1;
    core_reset_active = 1'b1;
  endtask

  task automatic release_core_reset();
    #(drive_delay);
    rst_n = 1'b1;
    core_reset_high_edge = edge_index + 1;
  endtask

  // Call at an NPU clock edge. The slave samples the pin at the next one.
  task automatic assert_axi_reset();
    #(drive_delay);
    s_axi_aresetn = 1'b0;
    axi_reset_low_edge = edge_index + 2;
  endtask

  task automatic release_axi_reset();
    #(drive_delay);
    s_axi_aresetn = 1'b1;
    axi_reset_high_edge = edge_index + 2;
  endtask

  task automatic power_on_reset();
    wait_edges(16);
    wait_npu_edge();
    fork
      release_core_reset();
      release_axi_reset();
    join
    wait_edges(16);
    core_reset_active = 1'b0;
    models_restart = 1'b0;
    checks_on = 1'b1;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic string response_name(input logic [1:0] response);
    return response == RESP_OKAY ? "OKAY" : response == RESP_SLVERR ? "SLVERR" : $sformatf("%b", response);
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response);
    logic [1:0] response;
    longint     accept_edge;
    bit         aborted;

    master.write(address, data, strobe, response, accept_edge, aborted);
    if (aborted) begin
      fail($sformatf("AXI write to 0x%03h aborted", address));
    end
    if (response !== expected_response) begin
      fail($sformatf("AXI write of %08h to 0x%03h answered %s, expected %s", data, address, response_name(response),
                     response_name(expected_response)));
    end
  endtask

  task automatic read_register(input logic [11:0] address, input logic [1:0] expected_response,
                               output logic [31:0] data);
    logic [1:0] response;
    longint     accept_edge;
    bit         aborted;

    master.read(address, data, response, accept_edge, aborted);
    if (aborted) begin
      fail($sformatf("AXI read of 0x%03h aborted", address));
    end
    if (response !== expected_response) begin
      fail($sformatf("AXI read of 0x%03h answered %s, expected %s", address, response_name(response),
                     response_name(expected_response)));
    end
    if (response == RESP_SLVERR && data !== 32'h0) begin
      fail($sformatf("AXI read of 0x%03h answered SLVERR with data %08h", address, data));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;

    read_register(address, RESP_OKAY, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == GEOMETRY_ADDRESS) return GEOMETRY_MASK;
    if (address >= REQUANT_BASE && address < REQUANT_BASE + 32) return REQUANT_MASK;
    if (address >= HEAD_WEIGHT_BASE && address < HEAD_WEIGHT_BASE + 160) return HEAD_WEIGHT_MASK;
    if (address >= HEAD_BIAS_BASE && address < HEAD_BIAS_BASE + 80) return HEAD_BIAS_MASK;
    if (address >= WEIGHT_WINDOW_BASE) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  // Shadow update for an accepted write of a parameter or weight word
  task automatic note_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] old;

    mask = register_mask(address) & strobe_mask(strobe);
    if (address >= WEIGHT_WINDOW_BASE) begin
      old = weight_shadow[address[10:5]][address[4:2]][31:0];
      weight_shadow[address[10:5]][address[4:2]] = {1'b1, (old & ~mask) | (data & mask)};
    end else begin
      old = register_shadow[address[10:2]][31:0];
      register_shadow[address[10:2]] = {1'b1, (old & ~mask) | (data & mask)};
    end
  endtask

  task automatic write_parameter(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address == GEOMETRY_ADDRESS && geometry_refused(data, strobe)) begin
      write_register(address, data, strobe, RESP_SLVERR);
    end else begin
      write_register(address, data, strobe, RESP_OKAY);
      note_write(address, data, strobe);
    end
  endtask

  task automatic check_shadow();
    for (int i = 0; i < 512; i++) begin
      if (register_shadow[i][32]) begin
        check_register(12'(i * 4), register_shadow[i][31:0]);
      end
    end
    for (int w = 0; w < 64; w++) begin
      for (int l = 0; l < 8; l++) begin
        if (weight_shadow[w][l][32]) begin
          check_register(WEIGHT_WINDOW_BASE + 12'(w * 32 + l * 4), weight_shadow[w][l][31:0]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  int array_width = 0;

  // The revision in bits 7:4 is checked where INFO is compared whole
  task automatic read_array_width();
    logic [31:0] info;

    read_register(INFO_ADDRESS, RESP_OKAY, info);
    array_width = int'(info[3:0]);
    watchdog_scale = array_width == 4 ? 1 : 2;
    if (info[31:8] != 0 || !(array_width == 2 || array_width == 4)) begin
      fail($sformatf("INFO reads %08h", info));
    end
  endtask

  function automatic logic [31:0] info_value();
    return {24'h0, REVISION, 4'(array_width)};
  endfunction

  task automatic write_config();
    for (int i = 0; i < config_count; i++) begin
      write_parameter(config_words[i][43:32], config_words[i][31:0], 4'hF);
    end
  endtask

  task automatic restart_models();
    @(posedge clk);
    #(drive_delay);
    models_restart = 1'b1;
    source_enable = 1'b0;
    sink_enable = 1'b0;
    west_send_enable = 1'b0;
    west_receive_enable = 1'b0;
    east_send_enable = 1'b0;
    east_receive_enable = 1'b0;
    @(posedge clk);
    #(drive_delay);
    models_restart = 1'b0;
  endtask

  task automatic enable_models();
    @(posedge clk);
    #(drive_delay);
    source_enable = 1'b1;
    sink_enable = 1'b1;
    west_send_enable = west_present;
    west_receive_enable = west_present;
    east_send_enable = east_present;
    east_receive_enable = east_present;
  endtask

  task automatic start_frame();
    frame_open = 1'b1;
    start_edge = -1;
    write_register(CTRL_ADDRESS, 32'h1, 4'hF, RESP_OKAY);
    if (start_edge < 0) begin
      fail("START write not seen at the pins");
    end
  endtask

  function automatic bit frame_complete();
    return sink_received == records_total && source_sent == beats_total && west_sent == west_in_total
           && east_sent == east_in_total && west_received == west_out_total && east_received == east_out_total;
  endfunction

  function automatic longint frame_cycle_budget();
    return longint'(row_count) * 640 * longint'(216 / array_width) * 4 + 40000;
  endfunction

  task automatic wait_frame_traffic();
    longint deadline;

    deadline = edge_index + frame_cycle_budget();
    while (!frame_complete()) begin
      @(posedge clk);
      if (edge_index > deadline) begin
        fail($sformatf({"frame of case %s not complete: records %0d/%0d, beats %0d/%0d, west_rx %0d/%0d, ",
                        "east_rx %0d/%0d, west_tx %0d/%0d, east_tx %0d/%0d"}, case_name, sink_received,
                       records_total, source_sent, beats_total, west_sent, west_in_total, east_sent,
                       east_in_total, west_received, west_out_total, east_received, east_out_total));
      end
    end
  endtask

  // DONE is set when BUSY falls, once the last record is in the output FIFO
  // and the last halo word has left.
  task automatic wait_done();
    logic [31:0] status;
    int          polls = 0;

    do begin
      read_register(STATUS_ADDRESS, RESP_OKAY, status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS reads %08h long after the frame's last transfer", status));
      end
    end while (status[1:0] != 2'b10);
    if (status[31:2] != 0) begin
      fail($sformatf("STATUS reads %08h", status));
    end
  endtask

  task automatic clear_done();
    write_register(STATUS_ADDRESS, 32'h2, 4'hF, RESP_OKAY);
    check_register(STATUS_ADDRESS, 32'h0);
  endtask

  task automatic finish_frame();
    wait_frame_traffic();
    wait_done();
    clear_done();
    frame_open = 1'b0;
    start_edge = -1;
    wait_edges(32);
  endtask

  task automatic run_frame(input string name);
    load_case(name);
    restart_models();
    write_config();
    enable_models();
    start_frame();
    finish_frame();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real cycles_per_voxel;

    read_array_width();
    run_frame("workload");
    cycles_per_voxel = real'(sink_last_edge - source_first_edge) / real'(row_count * 640);
    $display("FIGURE cycles_per_voxel %0.2f", cycles_per_voxel);
    $display("FIGURE array_width %0d", array_width);
    $display("FIGURE voxel_channel_cycles %0.2f", cycles_per_voxel * array_width);
    $display("FIGURE workload_start_ns %0.3f", real'(source_first_edge + 1) * period_ns - period_ns / 2.0);
    $display("FIGURE workload_end_ns %0.3f", real'(sink_last_edge + 1) * period_ns - period_ns / 2.0);
    if (cycles_per_voxel * array_width > 220.0) begin
      fail($sformatf("cycles_per_voxel %0.2f at array width %0d exceeds 220 channel steps a voxel",
                     cycles_per_voxel, array_width));
    end
  endtask

  // A frame of 130 rows, from a case that make bench-tall writes into the
  // build folder: the row numbers of records and halo words reach bit 7.
  task automatic run_tall();
    read_array_width();
    run_frame("tall");
  endtask

  task automatic run_backpressure();
    read_array_width();
    source_gaps = 1'b1;
    sink_stalls = 1'b1;
    halo_send_gaps = 1'b1;
    halo_receive_gaps = 1'b1;
    run_frame("limits");
  endtask

  task automatic run_halo_gaps();
    read_array_width();
    halo_send_gaps = 1'b1;
    run_frame("limits");
  endtask

  task automatic run_edge(input string name);
    read_array_width();
    run_frame(name);
  endtask

  task automatic core_reset_in_flight(input bit reset_on_npu_edge);
    logic [31:0] geometry;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      read_accept;
    longint      write_accept;
    bit          read_aborted;
    bit          write_aborted;
    logic [31:0] bias;
    int          first_rows_records;
    longint      responses_before_reset;
    longint      deadline;

    geometry = register_shadow[GEOMETRY_ADDRESS[10:2]][31:0];
    bias = register_shadow[HEAD_BIAS_BASE[10:2]][31:0];
    first_rows_records = 0;
    for (int i = 0; i < records_total; i++) begin
      if (sink.records[i][7:0] <= 1) begin
        first_rows_records++;
      end
    end
    deadline = edge_index + frame_cycle_budget();

    // Traffic on every port at the reset. The east neighbour stops taking
    // words after row 1, so the first word of row 2 waits on east_tx. The
    // sink stops just before the end of row 1, so records wait in the output
    // FIFO. During the feature beats of the last row the west neighbour stops
    // taking words as well. The reset comes in a cycle with feat_ready high,
    // and from then on all three take words and the neighbours send back to
    // back. Halo words stay paced until then because every halo write holds
    // off the lift.
    while (east_received < 32 || sink_received < first_rows_records - 4) begin
      @(posedge clk);
      if (east_received >= 32 && east_receive_enable) begin
        #(drive_delay);
        east_receive_enable = 1'b0;
      end
      if (sink_received >= first_rows_records - 4 && sink_enable) begin
        #(drive_delay);
        sink_enable = 1'b0;
      end
    end
    while (source_sent < (row_count - 1) * 160 + 48 && edge_index < deadline) begin
      @(posedge clk);
    end
    #(drive_delay);
    west_receive_enable = 1'b0;

    // Accesses in flight at the reset
    fork
      master.write(HEAD_BIAS_BASE, bias, 4'hF, write_response, write_accept, write_aborted);
      master.read(GEOMETRY_ADDRESS, data, read_response, read_accept, read_aborted);
      begin
        @(posedge clk);
        while (!(s_axi_arvalid && s_axi_arready && edge_index % 2 == 0)) begin
          @(posedge clk);
        end
        if (reset_on_npu_edge) begin
          @(posedge clk);
        end

        // Hit a cycle in which feat_ready is high, keeping the phase of E0
        #(drive_delay);
        for (int tries = 0; tries < 3 && !feat_ready; tries++) begin
          repeat (2) @(posedge clk);
          #(drive_delay);
        end
        halo_paced = 1'b0;
        sink_enable = 1'b1;
        west_receive_enable = 1'b1;
        east_receive_enable = 1'b1;
        rst_n = 1'b0;
        core_reset_low_edge = edge_index + 1;
        core_reset_active = 1'b1;
        responses_before_reset = master.b_received + master.r_received;
        @(posedge clk);
        $display("bench: at E0 feat %b%b west_rx %b%b east_rx %b%b west_tx %b%b east_tx %b%b rec %b%b (valid, ready)",
                 feat_valid, feat_ready, west_rx_valid, west_rx_ready, east_rx_valid, east_rx_ready,
                 west_tx_valid, west_tx_ready, east_tx_valid, east_tx_ready, rec_valid, rec_ready);
        if (!(feat_ready && (west_rx_ready || east_rx_ready) && west_tx_valid && east_tx_valid && rec_valid)) begin
          fail("the reset did not meet the design ready or valid on every port");
        end
        @(posedge clk);
        if (!(feat_valid && west_rx_valid && east_rx_valid && rec_ready && (west_tx_ready || east_tx_ready))) begin
          fail("the reset did not meet the bench ready or valid on every port");
        end
        if (master.b_received + master.r_received != responses_before_reset) begin
          fail("an AXI access meant to be in flight was answered before the reset");
        end
      end
    join
    if (write_aborted || read_aborted) begin
      fail("AXI access aborted by a core reset");
    end
    $display("bench: write accepted at %0d, read at %0d, E0 %0d", write_accept, read_accept, core_reset_low_edge);
    if (read_accept >= core_reset_low_edge || write_accept >= core_reset_low_edge) begin
      fail("AXI access meant to be in flight was accepted after the reset");
    end
    if (read_response == RESP_SLVERR ? data !== 32'h0 : data !== geometry) begin
      fail($sformatf("read of GEOMETRY in flight at the reset answered %s with %08h", response_name(read_response),
                     data));
    end
    if (write_response != RESP_OKAY && write_response != RESP_SLVERR) begin
      fail("write in flight at the reset answered with a bad code");
    end
    $display("bench: core reset at E0 %0d (%s NPU edge), in-flight write %s, read %s", core_reset_low_edge,
             core_reset_low_edge % 2 == 0 ? "on an" : "off an", response_name(write_response),
             response_name(read_response));

    // Release, then accesses waiting for the first ready
    fork
      begin
        wait_edges(24);
        release_core_reset();
      end
      begin
        master.write(HEAD_BIAS_BASE, bias, 4'hF, write_response, write_accept, write_aborted);
      end
      begin
        master.read(GEOMETRY_ADDRESS, data, read_response, read_accept, read_aborted);
      end
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== geometry) begin
      fail($sformatf("first accesses after the core reset: write %s, read %s with %08h (GEOMETRY %08h)",
                     response_name(write_response), response_name(read_response), data, geometry));
    end
    $display("bench: first accesses after the core reset accepted %0d and %0d edges after R0",
             write_accept - core_reset_high_edge, read_accept - core_reset_high_edge);
    wait_edges(8);
    core_reset_active = 1'b0;
    frame_open = 1'b0;
    start_edge = -1;
    check_register(STATUS_ADDRESS, 32'h0);
  endtask

  // A reset of a single cycle, swept over one voxel period of the engine.
  // Every pulse must drop the frame with all the work in flight, so that no
  // record, halo word or ready follows it.
  task automatic core_reset_pulses();
    int     period;
    longint pulse_edge;

    period = 216 / array_width;
    load_case("small");
    restart_models();
    write_config();
    halo_paced = 1'b0;
    for (int offset = 0; offset < period; offset++) begin
      enable_models();
      start_frame();

      // Phase taken from the third record
      while (sink_received < 3) begin
        @(posedge clk);
      end
      pulse_edge = sink_last_edge + offset;
      while (edge_index < pulse_edge) begin
        @(posedge clk);
      end

      // Pulse, then idle with STATUS cleared
      assert_core_reset();
      @(posedge clk);
      release_core_reset();
      wait_edges(12);
      core_reset_active = 1'b0;
      frame_open = 1'b0;
      start_edge = -1;
      check_register(STATUS_ADDRESS, 32'h0);
      restart_models();
    end
  endtask

  // A reset of one and of four cycles from an edge of each parity, with a
  // read offered from the first NPU clock edge at or after E0 and a start
  // offered in the first NPU clock cycle after R0. Neither may be accepted
  // while the core is in reset, so both wait for the readys and are then
  // served normally.
  task automatic core_reset_then_start();
    logic [31:0] info;
    logic [1:0]  read_response;
    longint      read_accept;
    bit          read_aborted;

    for (int parity = 0; parity < 2; parity++) begin
      for (int length = 1; length <= 4; length += 3) begin
        load_case("small");
        restart_models();
        write_config();
        enable_models();
        @(posedge clk);
        while (edge_index % 2 == parity) begin
          @(posedge clk);
        end

        assert_core_reset();
        fork
          begin
            repeat (length) @(posedge clk);
            release_core_reset();
            @(posedge clk);
            start_frame();
          end
          begin
            @(posedge clk);
            master.read(INFO_ADDRESS, info, read_response, read_accept, read_aborted);
          end
        join
        $display("bench: reset of %0d cycles at E0 %0d, read accepted at E0+%0d, start at R0+%0d",
                 length, core_reset_low_edge, read_accept - core_reset_low_edge, start_edge - core_reset_high_edge);
        if (read_aborted || read_response !== RESP_OKAY || info !== info_value()) begin
          fail($sformatf("read of INFO offered during a reset of %0d cycles answered %s with %08h",
                         length, response_name(read_response), info));
        end
        core_reset_active = 1'b0;
        finish_frame();
      end
    end
  endtask

  task automatic run_reset_core();
    read_array_width();
    for (int phase = 0; phase < 2; phase++) begin
      load_case("workload");
      restart_models();
      halo_paced = 1'b1;
      write_config();
      enable_models();
      start_frame();
      core_reset_in_flight(phase == 1);
      run_frame("small");
    end
    core_reset_pulses();
    core_reset_then_start();
    run_frame("small");
  endtask

  task automatic axi_reset_in_flight(input bit write_in_flight);
    logic [31:0] geometry;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      read_accept;
    longint      write_accept;
    bit          read_aborted;
    bit          write_aborted;

    geometry = register_shadow[GEOMETRY_ADDRESS[10:2]][31:0];
    fork
      begin
        if (write_in_flight) begin
          master.write(STATUS_ADDRESS, 32'h0, 4'hF, write_response, write_accept, write_aborted);
        end else begin
          master.read(GEOMETRY_ADDRESS, data, read_response, read_accept, read_aborted);
        end
      end
      begin
        @(posedge clk);
        while (!(((s_axi_arvalid && s_axi_arready) || (s_axi_wvalid && s_axi_wready)) && edge_index % 2 == 0)) begin
          @(posedge clk);
        end
        assert_axi_reset();
      end
    join
    if (!(write_in_flight ? write_aborted : read_aborted)) begin
      fail("the AXI access meant to be in flight was answered before the AXI reset");
    end
    wait_npu_edge();
    repeat (8) wait_npu_edge();
    release_axi_reset();

    // First NPU clock cycle after the release
    while (edge_index != axi_reset_high_edge) begin
      @(posedge clk);
    end
    fork
      master.write(STATUS_ADDRESS, 32'h0, 4'hF, write_response, write_accept, write_aborted);
      master.read(GEOMETRY_ADDRESS, data, read_response, read_accept, read_aborted);
    join
    if (write_aborted || read_aborted || write_response !== RESP_OKAY || read_response !== RESP_OKAY
        || data !== geometry) begin
      fail($sformatf("first accesses after the AXI reset: write %s, read %s with %08h (GEOMETRY %08h)",
                     response_name(write_response), response_name(read_response), data, geometry));
    end
    $display("bench: first accesses after the AXI reset accepted %0d and %0d edges after release",
             write_accept - axi_reset_high_edge, read_accept - axi_reset_high_edge);
  endtask

  task automatic run_reset_axi();
    read_array_width();
    load_case("small");
    restart_models();
    write_config();
    enable_models();
    start_frame();
    while (source_sent < 40) begin
      @(posedge clk);
    end
    axi_reset_in_flight(1'b0);
    while (sink_received < records_total / 2) begin
      @(posedge clk);
    end
    axi_reset_in_flight(1'b1);
    finish_frame();
  endtask

  task automatic check_unmapped(input logic [11:0] address);
    logic [31:0] data;

    read_register(address, RESP_SLVERR, data);
    write_register(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
  endtask

  task automatic run_axi_regions();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] state;
    logic [3:0]  strobe;
    logic [11:0] address;
    logic [11:0] parameters [$];
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      write_accept;
    longint      read_accept;
    bit          write_aborted;
    bit          read_aborted;

    state = seed ^ 32'h0A11_CE55;
    if (state == 0) state = 32'h1;

    // Reset values
    check_register(CTRL_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, 32'h0);
    read_array_width();

    // Parameter registers: write, read back, byte strobes
    parameters.push_back(GEOMETRY_ADDRESS);
    for (int c = 0; c < 8; c++) parameters.push_back(REQUANT_BASE + 12'(4 * c));
    for (int k = 0; k < 40; k++) parameters.push_back(HEAD_WEIGHT_BASE + 12'(4 * k));
    for (int k = 0; k < 20; k++) parameters.push_back(HEAD_BIAS_BASE + 12'(4 * k));
    foreach (parameters[i]) begin
      first = next_random(state);
      second = next_random(state);
      strobe = 4'(next_random(state));
      write_parameter(parameters[i], first, 4'hF);
      check_register(parameters[i], register_shadow[parameters[i][10:2]][31:0]);
      write_parameter(parameters[i], second, strobe);
      check_register(parameters[i], register_shadow[parameters[i][10:2]][31:0]);
    end

    // Lanes outside the strobe kept
    foreach (parameters[i]) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_parameter(parameters[i], 32'hFFFF_FFFF, 4'hF);
        write_parameter(parameters[i], 32'h0, ~(4'h1 << lane));
        check_register(parameters[i], register_shadow[parameters[i][10:2]][31:0]);
      end
    end

    // ROW_COUNT bounds
    foreach (ROW_COUNT_BOUNDS[i]) begin
      write_parameter(GEOMETRY_ADDRESS, {16'h0, ROW_COUNT_BOUNDS[i], 8'h0}, 4'h2);
      check_register(GEOMETRY_ADDRESS, register_shadow[GEOMETRY_ADDRESS[10:2]][31:0]);
    end

    // Address bits 1:0 are ignored
    first = next_random(state);
    write_parameter(HEAD_BIAS_BASE + 12'd7, first, 4'hF);
    check_register(HEAD_BIAS_BASE + 12'd6, register_shadow[(HEAD_BIAS_BASE[10:2]) + 1][31:0]);

    // INFO, CTRL and STATUS while idle
    write_register(INFO_ADDRESS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    check_register(INFO_ADDRESS, info_value());
    write_register(CTRL_ADDRESS, 32'h0, 4'hF, RESP_OKAY);
    write_register(CTRL_ADDRESS, 32'h1, 4'hE, RESP_OKAY);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    check_register(STATUS_ADDRESS, 32'h0);
    check_register(CTRL_ADDRESS, 32'h0);

    // Unmapped addresses
    check_unmapped(12'h030);
    check_unmapped(12'h0FC);
    check_unmapped(12'h1A0);
    check_unmapped(12'h1FC);
    check_unmapped(12'h250);
    check_unmapped(12'h7FC);
    for (int i = 0; i < 8; i++) begin
      address = 12'(32'h030 + next_random(state) % 32'h0D0);
      check_unmapped({address[11:2], 2'b00});
      address = 12'(32'h250 + next_random(state) % 32'h5B0);
      check_unmapped({address[11:2], 2'b00});
    end
    check_shadow();

    // Weight window while idle: unused words 54 to 63
    for (int w = 54; w < 64; w++) begin
      for (int l = 0; l < 8; l++) begin
        write_parameter(WEIGHT_WINDOW_BASE + 12'(w * 32 + l * 4), next_random(state), 4'hF);
      end
    end
    for (int i = 0; i < 16; i++) begin
      address = WEIGHT_WINDOW_BASE + 12'((54 + next_random(state) % 10) * 32 + (next_random(state) % 8) * 4);
      write_parameter(address, next_random(state), 4'(next_random(state)));
    end
    check_shadow();

    // A write and a read of one register presented together: the write goes
    // first unless the read was accepted earlier.
    for (int i = 0; i < 4; i++) begin
      address = i % 2 == 0 ? GEOMETRY_ADDRESS : WEIGHT_WINDOW_BASE + 12'(60 * 32 + i * 4);
      first = (address == GEOMETRY_ADDRESS ? register_shadow[address[10:2]][31:0]
               : weight_shadow[60][i][31:0]);
      second = next_random(state) & register_mask(address);
      if (address == GEOMETRY_ADDRESS) begin
        second[15:8] = 8'(1 + int'(second[15:8]) % MAX_ROWS);
      end
      fork
        master.write(address, second, 4'hF, write_response, write_accept, write_aborted);
        master.read(address, data, read_response, read_accept, read_aborted);
      join
      note_write(address, second, 4'hF);
      if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
        fail($sformatf("write and read of 0x%03h together answered %s and %s", address,
                       response_name(write_response), response_name(read_response)));
      end
      if (read_accept >= write_accept ? data !== second : data !== first) begin
        fail($sformatf("read of 0x%03h presented with a write returned %08h (old %08h, new %08h, accepted %0d and %0d)",
                       address, data, first, second, write_accept, read_accept));
      end
    end

    // Configuration and a frame
    load_case("small");
    restart_models();
    write_config();
    check_shadow();
    enable_models();
    start_frame();
    check_register(STATUS_ADDRESS, 32'h1);

    // Every region while busy, back to back
    write_register(GEOMETRY_ADDRESS, ~register_shadow[GEOMETRY_ADDRESS[10:2]][31:0], 4'hF, RESP_SLVERR);
    foreach (parameters[i]) begin
      write_register(parameters[i], ~register_shadow[parameters[i][10:2]][31:0], 4'hF, RESP_SLVERR);
      check_register(parameters[i], register_shadow[parameters[i][10:2]][31:0]);
    end
    for (int i = 0; i < 8; i++) begin
      address = WEIGHT_WINDOW_BASE + 12'((next_random(state) % 64) * 32 + (next_random(state) % 8) * 4);
      read_register(address, RESP_SLVERR, data);
      write_register(address, ~weight_shadow[address[10:5]][address[4:2]][31:0], 4'hF, RESP_SLVERR);
    end
    write_register(CTRL_ADDRESS, 32'h1, 4'hF, RESP_SLVERR);
    write_register(CTRL_ADDRESS, 32'h0, 4'hF, RESP_OKAY);
    write_register(STATUS_ADDRESS, 32'h3, 4'hF, RESP_OKAY);
    write_register(INFO_ADDRESS, 32'h0, 4'hF, RESP_SLVERR);
    check_register(INFO_ADDRESS, info_value());
    check_unmapped(12'h1A0);
    check_register(STATUS_ADDRESS, 32'h1);
    check_register(CTRL_ADDRESS, 32'h0);

    // DONE, write one to clear
    wait_frame_traffic();
    wait_done();
    write_register(STATUS_ADDRESS, 32'h0, 4'hF, RESP_OKAY);
    check_register(STATUS_ADDRESS, 32'h2);
    write_register(STATUS_ADDRESS, 32'h2, 4'hE, RESP_OKAY);
    check_register(STATUS_ADDRESS, 32'h2);
    write_register(STATUS_ADDRESS, 32'h1, 4'hF, RESP_OKAY);
    check_register(STATUS_ADDRESS, 32'h2);
    clear_done();
    frame_open = 1'b0;
    start_edge = -1;

    // Nothing written while busy took effect
    check_shadow();
    wait_edges(200);
    check_register(STATUS_ADDRESS, 32'h0);
  endtask

  task automatic run_axi_phase_stuck();
    logic [31:0] data;
    longint      stuck_end;

    read_array_width();
    load_case("small");
    restart_models();
    write_config();
    enable_models();
    start_frame();

    // Stuck phase during halo and feature traffic, with AXI reads under way
    wait_npu_edge();
    #(drive_delay);
    axi_phase_stuck = 1'b1;
    stuck_end = edge_index + 600;
    while (edge_index < stuck_end) begin
      check_register(INFO_ADDRESS, info_value());
      check_register(GEOMETRY_ADDRESS, register_shadow[GEOMETRY_ADDRESS[10:2]][31:0]);
      check_register(STATUS_ADDRESS, 32'h1);
    end
    wait_npu_edge();
    #(drive_delay);
    axi_phase_stuck = 1'b0;
    axi_phase_resume_edge = edge_index + 4;
    wait_edges(8);

    // Normal operation after
    check_register(GEOMETRY_ADDRESS, register_shadow[GEOMETRY_ADDRESS[10:2]][31:0]);
    write_register(STATUS_ADDRESS, 32'h0, 4'hF, RESP_OKAY);
    finish_frame();
    check_shadow();
  endtask

  // Misses here are held rather than fatal. A block that takes the refused
  // writes then goes on to start its frame with ROW_COUNT 0, which never ends.
  task automatic check_geometry_refused(input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] geometry;
    logic [31:0] readback;
    logic [1:0]  response;
    longint      accept_edge;
    bit          aborted;

    geometry = register_shadow[GEOMETRY_ADDRESS[10:2]][31:0];
    master.write(GEOMETRY_ADDRESS, data, strobe, response, accept_edge, aborted);
    if (aborted || response !== RESP_SLVERR) begin
      fail_later($sformatf("GEOMETRY write of %08h with strobe %h answered %s, expected SLVERR", data, strobe,
                           aborted ? "nothing" : response_name(response)));
    end
    master.read(GEOMETRY_ADDRESS, readback, response, accept_edge, aborted);
    if (aborted || response !== RESP_OKAY || readback !== geometry) begin
      fail_later($sformatf("GEOMETRY reads %08h (%s) after the refused write, expected %08h", readback,
                           aborted ? "aborted" : response_name(response), geometry));
    end
  endtask

  task automatic run_limits();
    logic [31:0] geometry;
    logic [31:0] info;
    logic [1:0]  response;
    longint      accept_edge;
    bit          aborted;

    read_array_width();
    load_case("limits");
    restart_models();
    write_config();

    // Out-of-range row counts, the higher one first
    geometry = register_shadow[GEOMETRY_ADDRESS[10:2]][31:0];
    check_geometry_refused({geometry[31:16] ^ 16'h0003, 8'd201, ~geometry[7:0]}, 4'hF);
    check_geometry_refused({geometry[31:16], 8'd0, geometry[7:0]}, 4'h2);

    // Revision and width
    master.read(INFO_ADDRESS, info, response, accept_edge, aborted);
    if (aborted || response !== RESP_OKAY || info !== info_value()) begin
      fail_later($sformatf("INFO reads %08h (%s), expected %08h", info, aborted ? "aborted" : response_name(response),
                           info_value()));
    end

    enable_models();
    start_frame();
    finish_frame();
  endtask

  task automatic run_early_neighbour();
    read_array_width();
    load_case("small");
    restart_models();
    write_config();
    enable_models();
    wait_edges(400);
    if (source_sent != 0 || west_sent != 0 || east_sent != 0) begin
      fail("transfer before START");
    end
    start_frame();
    finish_frame();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // Cases come from tests/cases/ unless +cases= names another folder,
    // such as the build folder that holds the generated case 'tall'.
    void'($value$plusargs("cases=%s", case_root));
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Watchdog at about three times the length of a passing run at array
    // width 4, scaled once INFO gives the width
    if (test_name == "workload") begin
      watchdog_limit = 500_000;
    end else if (test_name == "tall") begin
      watchdog_limit = 15_000_000;
    end else if (test_name == "reset_core") begin
      watchdog_limit = 900_000;
    end else if (test_name == "backpressure") begin
      watchdog_limit = 450_000;
    end else begin
      watchdog_limit = 300_000;
    end
    power_on_reset();

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "halo_gaps") begin
      run_halo_gaps();
    end else if (test_name == "west_edge") begin
      run_edge("west_edge");
    end else if (test_name == "east_edge") begin
      run_edge("east_edge");
    end else if (test_name == "reset_core") begin
      run_reset_core();
    end else if (test_name == "reset_axi") begin
      run_reset_axi();
    end else if (test_name == "axi_regions") begin
      run_axi_regions();
    end else if (test_name == "axi_phase_stuck") begin
      run_axi_phase_stuck();
    end else if (test_name == "limits") begin
      run_limits();
    end else if (test_name == "early_neighbour") begin
      run_early_neighbour();
    end else if (test_name == "tall") begin
      run_tall();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    wait_edges(4);
    if (failures_held > 0) begin
      fail($sformatf("%0d held checks missed", failures_held));
    end
    if (!master.idle()) begin
      fail($sformatf("AXI access left without a response: %0d %0d %0d %0d %0d", master.aw_accepted, master.w_accepted, master.b_received, master.ar_accepted, master.r_received));
    end
    $display("FIGURE cycles %0d", edge_index);

    // The run ends when the clock stops and no event is left, so that the
    // verdict is the last line the bench prints.
    clock_running = 1'b0;
    #(2.0 * period_ns);
    $display("BENCH PASS");
  end

endmodule
