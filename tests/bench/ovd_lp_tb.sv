// ============================================================================
// ovd_lp_tb.sv
// Halo pair testbench of the four-bank slab
// ============================================================================

`timescale 1ns/1ps

module ovd_lp_tb;

  import ovd_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 0.938;
  logic   clk = 1'b0;
  logic   npu_clk = 1'b0;
  longint watchdog_limit = 64'd600_000;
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
      if (edge_index > watchdog_limit) begin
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
  logic sink_enable = 1'b0;
  logic west_receive_enable = 1'b0;
  logic east_receive_enable = 1'b0;
  int   west_limit = 0;
  int   east_limit = 0;

  int     source_sent;
  longint source_first_edge;
  longint source_last_edge;
  int     sink_received;
  longint sink_last_edge;
  int     west_sent;
  int     west_received;
  int     east_sent;
  int     east_received;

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
    .gaps       (1'b0),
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
    .stalls    (1'b0),
    .seed      (seed),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .received  (sink_received),
    .last_edge (sink_last_edge)
  );

  ovd_lp_tb_link #(
    .SIDE            ("west"),
    .RECEIVE_ON_EVEN (1'b0)
  ) west (
    .clk            (clk),
    .npu_clk        (npu_clk),
    .restart        (models_restart),
    .send_limit     (west_limit),
    .receive_enable (west_receive_enable),
    .tx_valid       (west_rx_valid),
    .tx_data        (west_rx_data),
    .tx_ready       (west_rx_ready),
    .rx_valid       (west_tx_valid),
    .rx_data        (west_tx_data),
    .rx_ready       (west_tx_ready),
    .sent           (west_sent),
    .received       (west_received)
  );

  ovd_lp_tb_link #(
    .SIDE            ("east"),
    .RECEIVE_ON_EVEN (1'b1)
  ) east (
    .clk            (clk),
    .npu_clk        (npu_clk),
    .restart        (models_restart),
    .send_limit     (east_limit),
    .receive_enable (east_receive_enable),
    .tx_valid       (east_rx_valid),
    .tx_data        (east_rx_data),
    .tx_ready       (east_rx_ready),
    .rx_valid       (east_tx_valid),
    .rx_data        (east_tx_data),
    .rx_ready       (east_tx_ready),
    .sent           (east_sent),
    .received       (east_received)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string       case_name = "";
  logic [31:0] meta [0:15];
  logic [63:0] config_words [0:MAX_CONFIG_WORDS-1];
  int          config_count = 0;
  int          row_count = 0;
  int          col_base = 0;
  int          records_total = 0;
  int          beats_total = 0;
  int          west_in_total = 0;
  int          east_in_total = 0;
  int          west_out_total = 0;
  int          east_out_total = 0;

  // Last value written to each register word, bit 32 set once written
  logic [32:0] written [0:1023];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      written[i] = '0;
    end
  end

  // Every case of this bench has both neighbours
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
    col_base       = meta[2];
    records_total  = meta[5];
    beats_total    = meta[6];
    west_in_total  = meta[7];
    east_in_total  = meta[8];
    west_out_total = meta[9];
    east_out_total = meta[10];
    if (config_count > MAX_CONFIG_WORDS || row_count > MAX_ROWS || row_count == 0 || !meta[3][0]
        || !meta[4][0]) begin
      fail($sformatf("case %s: %0d config words, %0d rows, west %0d, east %0d", name, config_count,
                     row_count, meta[3][0], meta[4][0]));
    end
    if (beats_total != row_count * 160 || west_in_total != row_count * 16 || east_in_total != row_count * 16
        || west_out_total != row_count * 16 || east_out_total != row_count * 16) begin
      fail($sformatf("case %s: counts in meta.hex do not match %0d rows", name, row_count));
    end
    source.load({base, "feat.hex"}, beats_total);
    sink.load({base, "records.hex"}, records_total);
    west.load({base, "west_in.hex"}, west_in_total, {base, "west_out.hex"}, west_out_total);
    east.load({base, "east_in.hex"}, east_in_total, {base, "east_out.hex"}, east_out_total);
    $display("bench: case %s, %0d rows, column base %0d, %0d records", name, row_count, col_base,
             records_total);
  endtask

  // ==========================================================================
  // Pin checks
  // ==========================================================================

  bit          checks_on = 1'b0;
  longint      core_reset_low_edge = -1;
  longint      core_reset_high_edge = -1;
  bit          rec_waiting = 1'b0;
  logic [63:0] rec_waiting_data;
  bit          west_tx_waiting = 1'b0;
  logic [63:0] west_tx_waiting_data;
  bit          east_tx_waiting = 1'b0;
  logic [63:0] east_tx_waiting_data;

  // E0 is the first edge that samples rst_n low, R0 the first that samples it
  // high again. No port handshake may complete from E0+1 to R0+1.
  function automatic bit in_core_reset_window(input longint at_edge);
    return core_reset_low_edge >= 0 && at_edge >= core_reset_low_edge + 1
           && (core_reset_high_edge < core_reset_low_edge || at_edge <= core_reset_high_edge + 1);
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin

      // Unknown outputs
      if ($isunknown({feat_ready, west_rx_ready, east_rx_ready, west_tx_valid, east_tx_valid, rec_valid,
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("a handshake output is unknown");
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
    end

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
    axi_phase <= edge_index % 2 == 0;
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

  // Call between two clk edges. E0 is the next edge.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_low_edge = edge_index + 1;
    core_reset_active = 1'b1;
  endtask

  task automatic release_core_reset();
    #(drive_delay);
    rst_n = 1'b1;
    core_reset_high_edge = edge_index + 1;
  endtask

  task automatic power_on_reset();
    wait_edges(16);
    wait_npu_edge();
    #(drive_delay);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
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

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected_response);
    logic [1:0] response;
    longint     accept_edge;
    bit         aborted;

    master.write(address, data, 4'hF, response, accept_edge, aborted);
    if (aborted) begin
      fail($sformatf("AXI write to 0x%03h aborted", address));
    end
    if (response !== expected_response) begin
      fail($sformatf("AXI write of %08h to 0x%03h answered %s, expected %s", data, address, response_name(response),
                     response_name(expected_response)));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint     accept_edge;
    bit         aborted;

    master.read(address, data, response, accept_edge, aborted);
    if (aborted || response !== RESP_OKAY) begin
      fail($sformatf("AXI read of 0x%03h answered %s", address, aborted ? "nothing" : response_name(response)));
    end
  endtask

  // Parameter registers and weights keep their values through a core reset,
  // so only words that differ from the last written value are written.
  task automatic write_config();
    logic [11:0] address;
    logic [31:0] data;
    int          count = 0;

    for (int i = 0; i < config_count; i++) begin
      address = config_words[i][43:32];
      data = config_words[i][31:0];
      if (written[address[11:2]] !== {1'b1, data}) begin
        write_register(address, data, RESP_OKAY);
        written[address[11:2]] = {1'b1, data};
        count++;
      end
    end
    $display("bench: %0d configuration words written", count);
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  task automatic restart_models();
    @(posedge clk);
    #(drive_delay);
    models_restart = 1'b1;
    source_enable = 1'b0;
    sink_enable = 1'b0;
    west_receive_enable = 1'b0;
    east_receive_enable = 1'b0;
    west_limit = 0;
    east_limit = 0;
    @(posedge clk);
    #(drive_delay);
    models_restart = 1'b0;
  endtask

  // The halo words that the links may send are set by west_limit and
  // east_limit, which the runs move.
  task automatic enable_models(input int west_words, input int east_words);
    @(posedge clk);
    #(drive_delay);
    source_enable = 1'b1;
    sink_enable = 1'b1;
    west_receive_enable = 1'b1;
    east_receive_enable = 1'b1;
    west_limit = west_words;
    east_limit = east_words;
  endtask

  task automatic start_frame();
    write_register(CTRL_ADDRESS, 32'h1, RESP_OKAY);
  endtask

  // Cycles from one voxel start to the next at the array width in INFO
  int voxel_period = 54;

  task automatic read_voxel_period();
    logic [31:0] info;

    read_register(INFO_ADDRESS, info);
    if (info[31:8] != 0 || info[7:4] != REVISION || !(info[3:0] == 2 || info[3:0] == 4)) begin
      fail($sformatf("INFO reads %08h", info));
    end
    voxel_period = 216 / int'(info[3:0]);
  endtask

  function automatic bit frame_complete();
    return sink_received == records_total && source_sent == beats_total && west_sent == west_in_total
           && east_sent == east_in_total && west_received == west_out_total && east_received == east_out_total;
  endfunction

  task automatic wait_frame_traffic();
    longint deadline;

    deadline = edge_index + longint'(row_count) * 640 * 216 + 40000;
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

  task automatic finish_frame();
    logic [31:0] status;
    int          polls = 0;

    wait_frame_traffic();
    do begin
      read_register(STATUS_ADDRESS, status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS reads %08h long after the frame's last transfer", status));
      end
    end while (status[1:0] != 2'b10);
    write_register(STATUS_ADDRESS, 32'h2, RESP_OKAY);
    $display("bench: frame of case %s complete at clk edge %0d, %0d records checked", case_name, edge_index,
             sink_received);
    wait_edges(32);
  endtask

  // Links by side, 0 west and 1 east
  task automatic set_limit(input int side, input int words);
    if (side == 0) begin
      west_limit = words;
    end else begin
      east_limit = words;
    end
  endtask

  function automatic int words_sent(input int side);
    return side == 0 ? west_sent : east_sent;
  endfunction

  function automatic longint taken_edge(input int side, input int word);
    return side == 0 ? west.send_edge[word] : east.send_edge[word];
  endfunction

  // The word on the link is taken at the next edge
  function automatic bit taken_next(input int side);
    return side == 0 ? west_rx_valid && west_rx_ready : east_rx_valid && east_rx_ready;
  endfunction

  task automatic wait_sent(input int side, input int count);
    while (words_sent(side) < count) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Run pair_gap
  // ==========================================================================

  // Every pair of both halo columns crosses with its odd word held back for
  // a random gap after the even word was taken. The two links run
  // independently, so the pairs of the two receivers overlap in every order.
  longint pair_even_edge [2][$];
  longint pair_odd_edge [2][$];

  task automatic send_pairs_with_gaps(input int side, input logic [31:0] side_seed);
    logic [31:0] state;
    int          total;
    int          gap;

    state = side_seed;
    total = side == 0 ? west_in_total : east_in_total;
    for (int word = 0; word < total; word += 2) begin
      #(drive_delay);
      set_limit(side, word + 1);
      wait_sent(side, word + 1);
      pair_even_edge[side].push_back(taken_edge(side, word));

      // Mostly short gaps, some longer than a voxel, a few of several voxels
      case (next_random(state) % 8)
        0, 1, 2: gap = 4 + next_random(state) % 40;
        3, 4, 5: gap = 60 + next_random(state) % 200;
        6:       gap = 300 + next_random(state) % 900;
        default: gap = 1;
      endcase
      wait_edges(gap);
      #(drive_delay);
      set_limit(side, word + 2);
      wait_sent(side, word + 2);
      pair_odd_edge[side].push_back(taken_edge(side, word + 1));
    end
  endtask

  task automatic run_pair_gap();
    longint shortest [2];
    longint longest [2];
    int     overlapped;
    string  side_name [2];

    side_name = '{"west", "east"};
    load_case("workload");
    restart_models();
    write_config();
    enable_models(0, 0);
    start_frame();
    fork
      send_pairs_with_gaps(0, seed ^ 32'h7A11_0E5D);
      send_pairs_with_gaps(1, seed ^ 32'h3C0D_D5A9);
    join
    finish_frame();

    // Gaps seen at the pins, and pairs of one receiver that enclose an even
    // word of the other, so that both kept voxels were live at once
    overlapped = 0;
    for (int side = 0; side < 2; side++) begin
      shortest[side] = -1;
      longest[side] = 0;
      for (int k = 0; k < pair_even_edge[side].size(); k++) begin
        longint gap;

        gap = pair_odd_edge[side][k] - pair_even_edge[side][k];
        if (shortest[side] < 0 || gap < shortest[side]) begin
          shortest[side] = gap;
        end
        if (gap > longest[side]) begin
          longest[side] = gap;
        end
        for (int j = 0; j < pair_even_edge[1 - side].size(); j++) begin
          if (pair_even_edge[1 - side][j] > pair_even_edge[side][k]
              && pair_even_edge[1 - side][j] < pair_odd_edge[side][k]) begin
            overlapped++;
            break;
          end
        end
      end
      $display("bench: %s pairs %0d, even to odd word %0d to %0d clk edges", side_name[side],
               pair_even_edge[side].size(), shortest[side], longest[side]);
    end
    $display("bench: %0d pairs enclose an even word of the other receiver", overlapped);
    if (longest[0] < 300 || longest[1] < 300 || overlapped == 0) begin
      fail("the gaps did not hold a kept voxel for several voxels, or the pairs never overlapped");
    end
  endtask

  // ==========================================================================
  // Run pair_reset
  // ==========================================================================

  // The frame is cut by a core reset between the words of a pair, and a new
  // frame follows. Row 2 is taken into its slot while row 0 is computed, so
  // records, feature beats and halo transmit words are under way. In each
  // round one receiver's odd word meets the reset at a given edge and the
  // other receiver's odd word is held back by its neighbour.
  //   odd_offset -1: held back by the neighbour as well
  //   odd_offset  0: taken at E0 and lost
  //   odd_offset  1: taken at E0-1, so its write is in the cycle after E0
  //   odd_offset  2: taken at E0-2 and written at E0
  task automatic reset_in_pair(input int side, input int odd_offset, input int hold_edges);
    int     west_even;
    int     east_even;
    longint capture_edge;
    longint deadline;

    // Pairs (row 2, z 8 and 9) on the west link and (row 2, z 4 and 5) on the east
    west_even = 2 * 16 + 8;
    east_even = 2 * 16 + 4;
    load_case("workload");
    restart_models();
    write_config();
    enable_models(west_even + 1, east_even + 1);
    start_frame();
    wait_sent(0, west_even + 1);
    wait_sent(1, east_even + 1);
    deadline = edge_index + 200000;
    while (sink_received < 20 && edge_index < deadline) begin
      @(posedge clk);
    end
    wait_edges(hold_edges);
    if (west_sent != west_even + 1 || east_sent != east_even + 1 || sink_received < 20) begin
      fail($sformatf("pair_reset: %0d records, west %0d words, east %0d words before the reset", sink_received,
                     west_sent, east_sent));
    end

    // Odd word released so that its transfer meets the reset as planned
    capture_edge = -1;
    @(posedge clk);
    #(drive_delay);
    if (odd_offset >= 0) begin
      set_limit(side, words_sent(side) + 1);
      while (!taken_next(side)) begin
        @(posedge clk);
        #(drive_delay);
      end
      capture_edge = edge_index + 1;
      repeat (odd_offset) begin
        @(posedge clk);
      end
      if (odd_offset > 0) begin
        #(drive_delay);
      end
    end
    assert_core_reset();
    $display("bench: core reset at E0 %0d, %s odd word %s, records %0d of %0d", core_reset_low_edge,
             side == 0 ? "west" : "east",
             odd_offset < 0 ? "held back" : odd_offset == 0 ? "taken at E0" : $sformatf("taken at E0-%0d", odd_offset),
             sink_received, records_total);
    if (capture_edge >= 0 && capture_edge != core_reset_low_edge - odd_offset) begin
      fail($sformatf("odd word taken at clk edge %0d, not at E0-%0d", capture_edge, odd_offset));
    end
    wait_edges(4);
    restart_models();
    wait_edges(6);
    release_core_reset();
    wait_edges(1);
    core_reset_active = 1'b0;

    // New frame at once: the neighbours offer z = 0 when the first ready rises
    load_case("small");
    enable_models(west_in_total, east_in_total);
    write_config();
    start_frame();
    wait_sent(0, 1);
    wait_sent(1, 1);
    $display("bench: new frame, z = 0 taken %0d (west) and %0d (east) clk edges after R0",
             taken_edge(0, 0) - core_reset_high_edge, taken_edge(1, 0) - core_reset_high_edge);
    finish_frame();
  endtask

  task automatic run_pair_reset();
    reset_in_pair(0, -1, 600);
    reset_in_pair(0, 0, 150);
    reset_in_pair(0, 1, 90);
    reset_in_pair(0, 2, 40);
    reset_in_pair(1, 0, 300);
    reset_in_pair(1, 1, 500);
  endtask

  // ==========================================================================
  // Run row_complete
  // ==========================================================================

  // The last word of a halo column of row r is held back until the window
  // stands waiting for row r. The window loads ahead into the next cell, so
  // it stops before the last voxel of row r - 2, or before the first voxel
  // of the frame for row 1. Once the word is in its bank, the window reads
  // rows r - 2 to r, the west halo cell of row r seventh. Row 1 waits on the
  // west link, row 2 on the east link and row 3 on both, the west word last.
  // Rows 2 and 3 restart alike, so both receivers must give the same time
  // from the word at the pins to the first record after the stop, less a
  // voxel period for each voxel before that record.
  localparam int STALL_EDGES = 1500;

  // Voxel number in compute order within the frame
  function automatic int record_voxel(input logic [63:0] record);
    return int'(record[7:0]) * 640 + (int'(record[15:8]) - col_base) * 16 + int'(record[19:16]);
  endfunction

  function automatic int first_record_from(input int voxel);
    for (int i = 0; i < records_total; i++) begin
      if (record_voxel(sink.records[i]) >= voxel) begin
        return i;
      end
    end
    return records_total;
  endfunction

  task automatic hold_last_word(input int row, input bit hold_west, input bit hold_east,
                                output longint capture_edge, output longint record_edge,
                                output int voxels_after);
    int stalled_voxel;
    int waiting_records;

    stalled_voxel = row == 1 ? 0 : (row - 1) * 640 - 1;
    waiting_records = first_record_from(stalled_voxel);
    while (sink_received < waiting_records || source_sent < (row + 1) * 160) begin
      @(posedge clk);
    end
    if ((hold_west && west_sent != 16 * row + 15) || (hold_east && east_sent != 16 * row + 15)) begin
      fail($sformatf("row %0d: links at words %0d and %0d before the hold", row, west_sent, east_sent));
    end

    // The window stands: no record for many voxel periods
    wait_edges(STALL_EDGES);
    if (sink_received != waiting_records) begin
      fail($sformatf("record %0d sent while the last halo word of row %0d was held back", sink_received - 1,
                     row));
    end

    // Release, the west word last where both are held
    #(drive_delay);
    if (hold_east) begin
      set_limit(1, 16 * row + 16);
      wait_sent(1, 16 * row + 16);
      capture_edge = taken_edge(1, 16 * row + 15);
      #(drive_delay);
    end
    if (hold_west) begin
      set_limit(0, 16 * row + 16);
      wait_sent(0, 16 * row + 16);
      capture_edge = taken_edge(0, 16 * row + 15);
    end
    if (sink_received != waiting_records) begin
      fail($sformatf("record sent before the last halo word of row %0d was taken", row));
    end

    // First record after the word
    while (sink_received == waiting_records) begin
      @(posedge clk);
    end
    record_edge = sink_last_edge;
    voxels_after = record_voxel(sink.records[waiting_records]) - stalled_voxel;
    $display("bench: row %0d complete with the %s word taken at clk edge %0d, first record (voxel %0d after the stop) at %0d",
             row, hold_west ? "west" : "east", capture_edge, voxels_after, record_edge);
    #(drive_delay);
  endtask

  task automatic run_row_complete();
    longint capture_edge [4];
    longint record_edge [4];
    int     voxels_after [4];
    longint latency [4];

    load_case("workload");
    restart_models();
    write_config();
    enable_models(16 * 1 + 15, 16 * 2 + 15);
    start_frame();

    hold_last_word(1, 1'b1, 1'b0, capture_edge[1], record_edge[1], voxels_after[1]);
    set_limit(0, 16 * 3 + 15);
    hold_last_word(2, 1'b0, 1'b1, capture_edge[2], record_edge[2], voxels_after[2]);
    set_limit(1, 16 * 3 + 15);
    hold_last_word(3, 1'b1, 1'b1, capture_edge[3], record_edge[3], voxels_after[3]);
    finish_frame();

    for (int row = 1; row < 4; row++) begin
      latency[row] = record_edge[row] - capture_edge[row] - voxel_period * voxels_after[row];
      $display("bench: row %0d restarts %0d clk edges after its last word", row, latency[row]);
    end
    if (latency[2] != latency[3]) begin
      fail($sformatf("rows 2 and 3 restart %0d and %0d clk edges after their last words", latency[2],
                     latency[3]));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    read_voxel_period();

    if (test_name == "pair_gap") begin
      run_pair_gap();
    end else if (test_name == "pair_reset") begin
      run_pair_reset();
    end else if (test_name == "row_complete") begin
      run_row_complete();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    wait_edges(4);
    if (!master.idle()) begin
      fail("AXI access left without a response");
    end
    $display("bench: %0d clk edges", edge_index);

    // The run ends when the clock stops and no event is left, so that the
    // verdict is the last line the bench prints.
    clock_running = 1'b0;
    #(2.0 * period_ns);
    $display("BENCH PASS");
  end

endmodule
