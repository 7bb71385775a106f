// ============================================================================
// ovd.sv
// Occupancy flow voxel decoder top level
// ============================================================================

module ovd #(
  parameter int ARRAY_WIDTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_phase,

  input  logic         feat_valid,
  input  logic [255:0] feat_data,
  output logic         feat_ready,

  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         west_rx_valid,
  input  logic [63:0]  west_rx_data,
  output logic         west_rx_ready,
  output logic         west_tx_valid,
  output logic [63:0]  west_tx_data,
  input  logic         west_tx_ready,

  input  logic         east_rx_valid,
  input  logic [63:0]  east_rx_data,
  output logic         east_rx_ready,
  output logic         east_tx_valid,
  output logic [63:0]  east_tx_data,
  input  logic         east_tx_ready,

  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       clk_axi;
  logic       axi_enable;
  logic [2:0] core_stage_n;
  logic       core_reset_n;
  logic       port_reset_n;
  logic       regs_reset_n;

  ovd_clock_divider u_clock_divider (
    .clk        (clk),
    .axi_phase  (axi_phase),
    .test_mode  (test_mode),
    .clk_axi    (clk_axi),
    .axi_enable (axi_enable)
  );

  ovd_reset_stages #(
    .STAGES (3)
  ) u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .stage_n (core_stage_n)
  );

  assign core_reset_n = core_stage_n[0];
  assign regs_reset_n = core_stage_n[2];

  // Port handshake registers also see the pin itself, so that no transfer
  // completes after the first edge that samples the reset.
  assign port_reset_n = rst_n & core_stage_n[0];

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Host interface and registers
  // --------------------------------------------------------------------------

  logic          core_active;
  logic          host_req;
  logic          host_write;
  logic [11:0]   host_address;
  logic [31:0]   host_wdata;
  logic [3:0]    host_wstrb;
  logic          host_ack;
  logic          host_error;
  logic [31:0]   host_rdata;
  logic          start;
  logic          frame_end;
  logic [7:0]    col_base;
  logic [7:0]    row_count;
  logic          west_present;
  logic          east_present;
  logic [127:0]  requant_scale;
  logic [39:0]   requant_shift;
  logic [1279:0] head_weight;
  logic [319:0]  head_bias;
  logic          weight_host_valid;
  logic          weight_host_write;
  logic [5:0]    weight_host_word;
  logic [2:0]    weight_host_lane;
  logic [31:0]   weight_host_wdata;
  logic [3:0]    weight_host_wstrb;
  logic          weight_host_done;
  logic [31:0]   weight_host_rdata;

  ovd_axi_slave u_axi_slave (
    .clk_axi           (clk_axi),
    .s_axi_aresetn     (s_axi_aresetn),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .core_active       (core_active),
    .core_port_reset_n (port_reset_n),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_wdata        (host_wdata),
    .host_wstrb        (host_wstrb),
    .host_ack          (host_ack),
    .host_error        (host_error),
    .host_rdata        (host_rdata)
  );

  ovd_regs #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_regs (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .regs_reset_n      (regs_reset_n),
    .axi_enable        (axi_enable),
    .core_active       (core_active),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_wdata        (host_wdata),
    .host_wstrb        (host_wstrb),
    .host_ack          (host_ack),
    .host_error        (host_error),
    .host_rdata        (host_rdata),
    .start             (start),
    .frame_end         (frame_end),
    .busy              (),
    .col_base          (col_base),
    .row_count         (row_count),
    .west_present      (west_present),
    .east_present      (east_present),
    .requant_scale     (requant_scale),
    .requant_shift     (requant_shift),
    .head_weight       (head_weight),
    .head_bias         (head_bias),
    .weight_host_valid (weight_host_valid),
    .weight_host_write (weight_host_write),
    .weight_host_word  (weight_host_word),
    .weight_host_lane  (weight_host_lane),
    .weight_host_wdata (weight_host_wdata),
    .weight_host_wstrb (weight_host_wstrb),
    .weight_host_done  (weight_host_done),
    .weight_host_rdata (weight_host_rdata),
    .scan_en           (scan_en)
  );

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic                     frame_active;
  logic [7:0]               rows_ready;
  logic [7:0]               rows_released;
  logic [7:0]               lifted_row;
  logic [5:0]               lifted_column;
  logic [7:0]               west_rows_received;
  logic [7:0]               east_rows_received;
  logic [7:0]               west_rows_read;
  logic [7:0]               east_rows_read;
  logic                     west_tx_finished;
  logic                     east_tx_finished;
  logic [7:0]               load_row;
  logic                     staging_full;
  logic                     plane_shift;
  logic                     voxel_room;
  logic                     voxel_start;
  logic                     records_done;
  logic                     weight_read;
  logic [5:0]               weight_address;
  logic                     weight_return;
  logic                     select_valid;
  logic [1:0]               select_plane;
  logic [8:0]               select_voxel;
  logic                     select_half;
  logic                     select_pair;
  logic                     select_zero;
  logic                     select_first;
  logic                     select_last;

  ovd_sequencer #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_sequencer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .start              (start),
    .frame_end          (frame_end),
    .frame_active       (frame_active),
    .row_count          (row_count),
    .west_present       (west_present),
    .east_present       (east_present),
    .lifted_row         (lifted_row),
    .west_rows_received (west_rows_received),
    .east_rows_received (east_rows_received),
    .rows_ready         (rows_ready),
    .load_row           (load_row),
    .west_rows_read     (west_rows_read),
    .east_rows_read     (east_rows_read),
    .rows_released      (rows_released),
    .west_tx_finished   (west_tx_finished),
    .east_tx_finished   (east_tx_finished),
    .records_done       (records_done),
    .staging_full       (staging_full),
    .voxel_room         (voxel_room),
    .voxel_start        (voxel_start),
    .plane_shift        (plane_shift),
    .weight_read        (weight_read),
    .weight_address     (weight_address),
    .weight_return      (weight_return),
    .select_valid       (select_valid),
    .select_plane       (select_plane),
    .select_voxel       (select_voxel),
    .select_half        (select_half),
    .select_pair        (select_pair),
    .select_zero        (select_zero),
    .select_first       (select_first),
    .select_last        (select_last)
  );

  // --------------------------------------------------------------------------
  // Lift and halo links
  // --------------------------------------------------------------------------

  logic         lift_write_valid;
  logic [7:0]   lift_write_address;
  logic [511:0] lift_write_data;
  logic         lift_write_grant;
  logic         west_write_valid;
  logic [2:0]   west_write_bank;
  logic [7:0]   west_write_address;
  logic [63:0]  west_write_data;
  logic         east_write_valid;
  logic [2:0]   east_write_bank;
  logic [7:0]   east_write_address;
  logic [63:0]  east_write_data;
  logic         west_read_valid;
  logic [2:0]   west_read_bank;
  logic [7:0]   west_read_address;
  logic         west_read_grant;
  logic [63:0]  west_read_data;
  logic         east_read_valid;
  logic [2:0]   east_read_bank;
  logic [7:0]   east_read_address;
  logic         east_read_grant;
  logic [63:0]  east_read_data;

  ovd_lift u_lift (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (port_reset_n),
    .start         (start),
    .frame_active  (frame_active),
    .row_count     (row_count),
    .rows_released (rows_released),
    .feat_valid    (feat_valid),
    .feat_data     (feat_data),
    .feat_ready    (feat_ready),
    .write_valid   (lift_write_valid),
    .write_address (lift_write_address),
    .write_data    (lift_write_data),
    .write_grant   (lift_write_grant),
    .lifted_row    (lifted_row),
    .lifted_column (lifted_column)
  );

  // West receiver takes the even slots (axi_enable high), east the odd ones
  ovd_halo_rx #(
    .COLUMN     (0),
    .SLOT_PHASE (1)
  ) u_west_rx (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .port_reset_n   (port_reset_n),
    .start          (start),
    .frame_active   (frame_active),
    .present        (west_present),
    .row_count      (row_count),
    .rows_released  (rows_released),
    .axi_phase      (axi_phase),
    .axi_enable     (axi_enable),
    .rx_valid       (west_rx_valid),
    .rx_data        (west_rx_data),
    .rx_ready       (west_rx_ready),
    .write_valid    (west_write_valid),
    .write_bank     (west_write_bank),
    .write_address  (west_write_address),
    .write_data     (west_write_data),
    .rows_received  (west_rows_received)
  );

  ovd_halo_rx #(
    .COLUMN     (41),
    .SLOT_PHASE (0)
  ) u_east_rx (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .port_reset_n   (port_reset_n),
    .start          (start),
    .frame_active   (frame_active),
    .present        (east_present),
    .row_count      (row_count),
    .rows_released  (rows_released),
    .axi_phase      (axi_phase),
    .axi_enable     (axi_enable),
    .rx_valid       (east_rx_valid),
    .rx_data        (east_rx_data),
    .rx_ready       (east_rx_ready),
    .write_valid    (east_write_valid),
    .write_bank     (east_write_bank),
    .write_address  (east_write_address),
    .write_data     (east_write_data),
    .rows_received  (east_rows_received)
  );

  ovd_halo_tx #(
    .COLUMN (1)
  ) u_west_tx (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (port_reset_n),
    .start         (start),
    .frame_active  (frame_active),
    .present       (west_present),
    .row_count     (row_count),
    .lifted_row    (lifted_row),
    .lifted_column (lifted_column),
    .read_valid    (west_read_valid),
    .read_bank     (west_read_bank),
    .read_address  (west_read_address),
    .read_grant    (west_read_grant),
    .read_data     (west_read_data),
    .tx_valid      (west_tx_valid),
    .tx_data       (west_tx_data),
    .tx_ready      (west_tx_ready),
    .rows_read     (west_rows_read),
    .finished      (west_tx_finished)
  );

  ovd_halo_tx #(
    .COLUMN (40)
  ) u_east_tx (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (port_reset_n),
    .start         (start),
    .frame_active  (frame_active),
    .present       (east_present),
    .row_count     (row_count),
    .lifted_row    (lifted_row),
    .lifted_column (lifted_column),
    .read_valid    (east_read_valid),
    .read_bank     (east_read_bank),
    .read_address  (east_read_address),
    .read_grant    (east_read_grant),
    .read_data     (east_read_data),
    .tx_valid      (east_tx_valid),
    .tx_data       (east_tx_data),
    .tx_ready      (east_tx_ready),
    .rows_read     (east_rows_read),
    .finished      (east_tx_finished)
  );

  // --------------------------------------------------------------------------
  // Slab and window
  // --------------------------------------------------------------------------

  logic                     window_read_valid;
  logic [2:0]               window_read_bank;
  logic [7:0]               window_read_address;
  logic                     window_read_grant;
  logic [63:0]              window_read_data;
  logic [8*ARRAY_WIDTH-1:0] operand;
  logic                     operand_valid;
  logic                     operand_first;
  logic                     operand_last;
  logic                     operand_pair;

  ovd_slab u_slab (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .west_write_valid    (west_write_valid),
    .west_write_bank     (west_write_bank),
    .west_write_address  (west_write_address),
    .west_write_data     (west_write_data),
    .east_write_valid    (east_write_valid),
    .east_write_bank     (east_write_bank),
    .east_write_address  (east_write_address),
    .east_write_data     (east_write_data),
    .lift_write_valid    (lift_write_valid),
    .lift_write_address  (lift_write_address),
    .lift_write_data     (lift_write_data),
    .lift_write_grant    (lift_write_grant),
    .window_read_valid   (window_read_valid),
    .window_read_bank    (window_read_bank),
    .window_read_address (window_read_address),
    .window_read_grant   (window_read_grant),
    .window_read_data    (window_read_data),
    .west_read_valid     (west_read_valid),
    .west_read_bank      (west_read_bank),
    .west_read_address   (west_read_address),
    .west_read_grant     (west_read_grant),
    .west_read_data      (west_read_data),
    .east_read_valid     (east_read_valid),
    .east_read_bank      (east_read_bank),
    .east_read_address   (east_read_address),
    .east_read_grant     (east_read_grant),
    .east_read_data      (east_read_data)
  );

  ovd_window #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_window (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .start         (start),
    .row_count     (row_count),
    .rows_ready    (rows_ready),
    .load_row      (load_row),
    .staging_full  (staging_full),
    .plane_shift   (plane_shift),
    .read_valid    (window_read_valid),
    .read_bank     (window_read_bank),
    .read_address  (window_read_address),
    .read_grant    (window_read_grant),
    .read_data     (window_read_data),
    .select_valid  (select_valid),
    .select_plane  (select_plane),
    .select_voxel  (select_voxel),
    .select_half   (select_half),
    .select_pair   (select_pair),
    .select_zero   (select_zero),
    .select_first  (select_first),
    .select_last   (select_last),
    .operand       (operand),
    .operand_valid (operand_valid),
    .operand_first (operand_first),
    .operand_last  (operand_last),
    .operand_pair  (operand_pair)
  );

  // --------------------------------------------------------------------------
  // Convolution
  // --------------------------------------------------------------------------

  logic [255:0] weight_word;
  logic [255:0] accumulators;
  logic         accumulators_valid;

  ovd_weight_ram u_weights (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .engine_read       (weight_read),
    .engine_address    (weight_address),
    .engine_return     (weight_return),
    .weight_word       (weight_word),
    .weight_host_valid (weight_host_valid),
    .weight_host_write (weight_host_write),
    .weight_host_word  (weight_host_word),
    .weight_host_lane  (weight_host_lane),
    .weight_host_wdata (weight_host_wdata),
    .weight_host_wstrb (weight_host_wstrb),
    .weight_host_done  (weight_host_done),
    .weight_host_rdata (weight_host_rdata)
  );

  ovd_mac_array #(
    .ARRAY_WIDTH (ARRAY_WIDTH)
  ) u_mac_array (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .operand            (operand),
    .operand_valid      (operand_valid),
    .operand_first      (operand_first),
    .operand_last       (operand_last),
    .operand_pair       (operand_pair),
    .weight_word        (weight_word),
    .accumulators       (accumulators),
    .accumulators_valid (accumulators_valid)
  );

  // --------------------------------------------------------------------------
  // Requantize, heads and records
  // --------------------------------------------------------------------------

  logic [6:0]  activation;
  logic [2:0]  activation_channel;
  logic        activation_valid;
  logic        result_valid;
  logic [4:0]  result_class;
  logic [15:0] result_flow_x;
  logic [15:0] result_flow_y;

  ovd_requant u_requant (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .accumulators       (accumulators),
    .accumulators_valid (accumulators_valid),
    .requant_scale      (requant_scale),
    .requant_shift      (requant_shift),
    .activation         (activation),
    .activation_channel (activation_channel),
    .activation_valid   (activation_valid)
  );

  ovd_heads u_heads (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .activation         (activation),
    .activation_channel (activation_channel),
    .activation_valid   (activation_valid),
    .head_weight        (head_weight),
    .head_bias          (head_bias),
    .result_valid       (result_valid),
    .result_class       (result_class),
    .result_flow_x      (result_flow_x),
    .result_flow_y      (result_flow_y)
  );

  ovd_emit u_emit (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .port_reset_n  (port_reset_n),
    .start         (start),
    .row_count     (row_count),
    .col_base      (col_base),
    .result_valid  (result_valid),
    .result_class  (result_class),
    .result_flow_x (result_flow_x),
    .result_flow_y (result_flow_y),
    .voxel_start   (voxel_start),
    .voxel_room    (voxel_room),
    .records_done  (records_done),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready)
  );

endmodule
