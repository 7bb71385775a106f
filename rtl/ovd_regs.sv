// ============================================================================
// ovd_regs.sv
// Register file, frame control and weight window
// ============================================================================

module ovd_regs #(
  parameter int ARRAY_WIDTH = 4
) (
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          regs_reset_n,
  input  logic          axi_enable,
  output logic          core_active,

  input  logic          host_req,
  input  logic          host_write,
  // Address bits [1:0] select a byte and are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   host_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   host_wdata,
  input  logic [3:0]    host_wstrb,
  output logic          host_ack,
  output logic          host_error,
  output logic [31:0]   host_rdata,

  output logic          start,
  input  logic          frame_end,
  output logic          busy,

  output logic [7:0]    col_base,
  output logic [7:0]    row_count,
  output logic          west_present,
  output logic          east_present,
  output logic [127:0]  requant_scale,
  output logic [39:0]   requant_shift,
  output logic [1279:0] head_weight,
  output logic [319:0]  head_bias,

  output logic          weight_host_valid,
  output logic          weight_host_write,
  output logic [5:0]    weight_host_word,
  output logic [2:0]    weight_host_lane,
  output logic [31:0]   weight_host_wdata,
  output logic [3:0]    weight_host_wstrb,
  input  logic          weight_host_done,
  input  logic [31:0]   weight_host_rdata,

  input  logic          scan_en
);

  localparam int REQUANT_COUNT     = 8;
  localparam int HEAD_WEIGHT_WORDS = 40;
  localparam int HEAD_COUNT        = 20;

  // Geometry check and INFO revision
  localparam logic [7:0] ROW_COUNT_LIMIT = 8'd200;
  localparam logic [3:0] REVISION        = 4'd1;

  // Word addresses, in units of 32 bits
  localparam int CTRL_WORD        = 'h000 / 4;
  localparam int STATUS_WORD      = 'h004 / 4;
  localparam int GEOMETRY_WORD    = 'h008 / 4;
  localparam int INFO_WORD        = 'h00C / 4;
  localparam int REQUANT_WORD     = 'h010 / 4;
  localparam int HEAD_WEIGHT_WORD = 'h100 / 4;
  localparam int HEAD_BIAS_WORD   = 'h200 / 4;

  // --------------------------------------------------------------------------
  // Core activity seen by the host port
  // --------------------------------------------------------------------------

  // The delayed copy keeps core_active low without a gap when rst_n is low
  // for a single cycle. Otherwise the first and third reset stages would not
  // overlap, and a low pulse of one cycle could fall between two clk_axi edges.
  logic core_reset_delayed_n;

  always_ff @(posedge clk) begin
    core_reset_delayed_n <= core_reset_n;
    core_active          <= core_reset_n && core_reset_delayed_n && regs_reset_n;
  end

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  // Signals from clk_axi are taken only in the cycle after a clk_axi edge
  // (axi_enable low), and the handshake is four-phase, so every request acts
  // exactly once. No request acts from the first cycle of a core reset until
  // core_active is high again. The host port answers such a request with
  // SLVERR, and one that lost its weight memory access is never repeated.
  logic act;
  logic release_ack;

  assign act         = !axi_enable && core_reset_n && core_active && host_req && !host_ack && !weight_host_valid;
  assign release_ack = !axi_enable && !host_req && host_ack;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [9:0]                   word_address;
  logic                         ctrl_select;
  logic                         status_select;
  logic                         geometry_select;
  logic                         info_select;
  logic [REQUANT_COUNT-1:0]     requant_select;
  logic [HEAD_WEIGHT_WORDS-1:0] head_weight_select;
  logic [HEAD_COUNT-1:0]        head_bias_select;
  logic                         window_select;
  logic                         parameter_select;
  logic                         mapped;

  assign word_address = host_address[11:2];

  always_comb begin
    ctrl_select     = word_address == 10'(CTRL_WORD);
    status_select   = word_address == 10'(STATUS_WORD);
    geometry_select = word_address == 10'(GEOMETRY_WORD);
    info_select     = word_address == 10'(INFO_WORD);
    for (int channel = 0; channel < REQUANT_COUNT; channel++) begin
      requant_select[channel] = word_address == 10'(REQUANT_WORD + channel);
    end
    for (int word = 0; word < HEAD_WEIGHT_WORDS; word++) begin
      head_weight_select[word] = word_address == 10'(HEAD_WEIGHT_WORD + word);
    end
    for (int head = 0; head < HEAD_COUNT; head++) begin
      head_bias_select[head] = word_address == 10'(HEAD_BIAS_WORD + head);
    end
    window_select = host_address[11];
  end

  assign parameter_select = geometry_select || (|requant_select) || (|head_weight_select) || (|head_bias_select);
  assign mapped           = ctrl_select || status_select || info_select || parameter_select || window_select;

  // --------------------------------------------------------------------------
  // Access checks
  // --------------------------------------------------------------------------

  logic start_bit;
  logic row_count_invalid;
  logic error;

  assign start_bit = host_wdata[0] && host_wstrb[0];
  assign row_count_invalid = host_wstrb[1] && (host_wdata[15:8] == 0 || host_wdata[15:8] > ROW_COUNT_LIMIT);

  always_comb begin
    error = !mapped;
    if (host_write && info_select) begin
      error = 1'b1;
    end
    if (busy && window_select) begin
      error = 1'b1;
    end
    if (busy && host_write && parameter_select) begin
      error = 1'b1;
    end
    if (busy && host_write && ctrl_select && start_bit) begin
      error = 1'b1;
    end
    if (host_write && geometry_select && row_count_invalid) begin
      error = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame control and status
  // --------------------------------------------------------------------------

  logic start_request;
  logic done_clear;
  logic done;

  assign start_request = act && host_write && ctrl_select && start_bit && !busy;
  assign done_clear    = act && host_write && status_select && host_wstrb[0] && host_wdata[1];

  always_ff @(posedge clk) begin
    if (!regs_reset_n) begin
      start <= 1'b0;
      busy  <= 1'b0;
    end else begin
      start <= start_request;
      if (start_request) begin
        busy <= 1'b1;
      end else if (frame_end) begin
        busy <= 1'b0;
      end
    end
  end

  // A frame end in the same cycle as a clear leaves DONE set
  always_ff @(posedge clk) begin
    if (!regs_reset_n) begin
      done <= 1'b0;
    end else if (frame_end) begin
      done <= 1'b1;
    end else if (done_clear) begin
      done <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Parameter registers
  // --------------------------------------------------------------------------

  // Each group is written on its own gated clock. The byte strobes and word
  // selects below are the hold conditions inside the group.
  logic parameter_write;
  logic geometry_clk;
  logic requant_clk;
  logic head_weight_clk;
  logic head_bias_clk;

  assign parameter_write = act && host_write && !busy;

  ovd_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (parameter_write && geometry_select && !row_count_invalid),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  ovd_clock_gate u_requant_gate (
    .clk         (clk),
    .enable      (parameter_write && (|requant_select)),
    .test_enable (scan_en),
    .gated_clk   (requant_clk)
  );

  ovd_clock_gate u_head_weight_gate (
    .clk         (clk),
    .enable      (parameter_write && (|head_weight_select)),
    .test_enable (scan_en),
    .gated_clk   (head_weight_clk)
  );

  ovd_clock_gate u_head_bias_gate (
    .clk         (clk),
    .enable      (parameter_write && (|head_bias_select)),
    .test_enable (scan_en),
    .gated_clk   (head_bias_clk)
  );

  // Geometry
  always_ff @(posedge geometry_clk) begin
    if (host_wstrb[0]) begin
      col_base <= host_wdata[7:0];
    end
    if (host_wstrb[1]) begin
      row_count <= host_wdata[15:8];
    end
    if (host_wstrb[2]) begin
      west_present <= host_wdata[16];
      east_present <= host_wdata[17];
    end
  end

  // Requantize scale and shift
  always_ff @(posedge requant_clk) begin
    for (int channel = 0; channel < REQUANT_COUNT; channel++) begin
      if (requant_select[channel] && host_wstrb[0]) begin
        requant_scale[16*channel +: 8] <= host_wdata[7:0];
      end
      if (requant_select[channel] && host_wstrb[1]) begin
        requant_scale[16*channel+8 +: 8] <= host_wdata[15:8];
      end
      if (requant_select[channel] && host_wstrb[2]) begin
        requant_shift[5*channel +: 5] <= host_wdata[20:16];
      end
    end
  end

  // Head weights
  always_ff @(posedge head_weight_clk) begin
    for (int word = 0; word < HEAD_WEIGHT_WORDS; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (head_weight_select[word] && host_wstrb[lane]) begin
          head_weight[32*word+8*lane +: 8] <= host_wdata[8*lane +: 8];
        end
      end
    end
  end

  // Head biases
  always_ff @(posedge head_bias_clk) begin
    for (int head = 0; head < HEAD_COUNT; head++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (head_bias_select[head] && host_wstrb[lane]) begin
          head_bias[16*head+8*lane +: 8] <= host_wdata[8*lane +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (status_select) begin
      read_value[0] = busy;
      read_value[1] = done;
    end
    if (geometry_select) begin
      read_value[7:0]   = col_base;
      read_value[15:8]  = row_count;
      read_value[16]    = west_present;
      read_value[17]    = east_present;
    end
    if (info_select) begin
      read_value[3:0] = 4'(ARRAY_WIDTH);
      read_value[7:4] = REVISION;
    end
    for (int channel = 0; channel < REQUANT_COUNT; channel++) begin
      if (requant_select[channel]) begin
        read_value[15:0]  = requant_scale[16*channel +: 16];
        read_value[20:16] = requant_shift[5*channel +: 5];
      end
    end
    for (int word = 0; word < HEAD_WEIGHT_WORDS; word++) begin
      if (head_weight_select[word]) begin
        read_value = head_weight[32*word +: 32];
      end
    end
    for (int head = 0; head < HEAD_COUNT; head++) begin
      if (head_bias_select[head]) begin
        read_value[15:0] = head_bias[16*head +: 16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Weight window
  // --------------------------------------------------------------------------

  logic window_request;

  assign window_request = act && window_select && !busy;

  // The request is withdrawn with the core reset, so that the weight memory
  // never restarts an interrupted access when it leaves reset first.
  always_ff @(posedge clk) begin
    if (!core_reset_n || !regs_reset_n) begin
      weight_host_valid <= 1'b0;
    end else if (window_request) begin
      weight_host_valid <= 1'b1;
    end else if (weight_host_done) begin
      weight_host_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_request) begin
      weight_host_write <= host_write;
      weight_host_word  <= host_address[10:5];
      weight_host_lane  <= host_address[4:2];
      weight_host_wdata <= host_wdata;
      weight_host_wstrb <= host_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Reply
  // --------------------------------------------------------------------------

  logic window_done;

  assign window_done = weight_host_valid && weight_host_done;

  always_ff @(posedge clk) begin
    if (!regs_reset_n) begin
      host_ack <= 1'b0;
    end else if ((act && !window_request) || window_done) begin
      host_ack <= 1'b1;
    end else if (release_ack) begin
      host_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      host_error <= error;
      host_rdata <= read_value;
    end else if (window_done) begin
      host_error <= 1'b0;
      host_rdata <= weight_host_rdata;
    end
  end

endmodule
