// ============================================================================
// ovd_axi_slave.sv
// AXI4-Lite slave on the divided clock
// ============================================================================

module ovd_axi_slave (
  input  logic        clk_axi,
  input  logic        s_axi_aresetn,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,

  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,

  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,

  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_active,
  input  logic        core_port_reset_n,

  output logic        host_req,
  output logic        host_write,
  output logic [11:0] host_address,
  output logic [31:0] host_wdata,
  output logic [3:0]  host_wstrb,
  input  logic        host_ack,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Reset entry
  // --------------------------------------------------------------------------

  // One stage is enough here. The ready and response valid registers sample
  // s_axi_aresetn itself, and the channel state follows one edge later.
  logic [0:0] reset_stage_n;

  ovd_reset_stages #(
    .STAGES (1)
  ) u_reset_stages (
    .clk     (clk_axi),
    .reset_n (s_axi_aresetn),
    .stage_n (reset_stage_n)
  );

  logic port_clear;
  logic channel_clear;

  assign port_clear    = !s_axi_aresetn || !reset_stage_n[0];
  assign channel_clear = !reset_stage_n[0];

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  logic address_write_taken;
  logic data_write_taken;
  logic address_read_taken;
  logic write_response_taken;
  logic read_response_taken;

  assign address_write_taken  = s_axi_awvalid && s_axi_awready;
  assign data_write_taken     = s_axi_wvalid && s_axi_wready;
  assign address_read_taken   = s_axi_arvalid && s_axi_arready;
  assign write_response_taken = s_axi_bvalid && s_axi_bready;
  assign read_response_taken  = s_axi_rvalid && s_axi_rready;

  // --------------------------------------------------------------------------
  // Access buffers
  // --------------------------------------------------------------------------

  // A buffer is freed when its response is taken, so at most one write and
  // one read are accepted and unanswered at any time.
  logic        write_address_valid;
  logic        write_data_valid;
  logic        read_address_valid;
  logic [11:0] write_address;
  logic [11:0] read_address;

  logic        write_address_valid_next;
  logic        write_data_valid_next;
  logic        read_address_valid_next;

  assign write_address_valid_next = !write_response_taken && (write_address_valid || address_write_taken);
  assign write_data_valid_next    = !write_response_taken && (write_data_valid || data_write_taken);
  assign read_address_valid_next  = !read_response_taken && (read_address_valid || address_read_taken);

  always_ff @(posedge clk_axi) begin
    if (channel_clear) begin
      write_address_valid <= 1'b0;
      write_data_valid    <= 1'b0;
      read_address_valid  <= 1'b0;
    end else begin
      write_address_valid <= write_address_valid_next;
      write_data_valid    <= write_data_valid_next;
      read_address_valid  <= read_address_valid_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (address_write_taken) begin
      write_address <= s_axi_awaddr;
    end
    if (data_write_taken) begin
      host_wdata <= s_axi_wdata;
      host_wstrb <= s_axi_wstrb;
    end
    if (address_read_taken) begin
      read_address <= s_axi_araddr;
    end
  end

  // --------------------------------------------------------------------------
  // Ready registers
  // --------------------------------------------------------------------------

  // The readys fall at the first edge that samples the core's reset pin or
  // its first reset stage low, as the core ports' readys do, and stay low
  // until core_active has returned.
  always_ff @(posedge clk_axi) begin
    if (port_clear || !core_port_reset_n || !core_active) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= !write_address_valid_next;
      s_axi_wready  <= !write_data_valid_next;
      s_axi_arready <= !read_address_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Requests to the register file
  // --------------------------------------------------------------------------

  logic write_pending;
  logic read_pending;
  logic dispatch;
  logic request_issued;

  assign write_pending = write_address_valid && write_data_valid && !s_axi_bvalid;
  assign read_pending  = read_address_valid && !s_axi_rvalid;
  assign dispatch      = !port_clear && core_active && !host_req && !host_ack && (write_pending || read_pending);

  // A request is withdrawn only when the core is seen in reset. An AXI4-Lite
  // reset lets it complete, so that the register file never acts twice or
  // answers a later request with an earlier reply.
  always_ff @(posedge clk_axi) begin
    if (!core_active) begin
      host_req <= 1'b0;
    end else if (host_req && host_ack) begin
      host_req <= 1'b0;
    end else if (dispatch) begin
      host_req <= 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (dispatch) begin
      host_write   <= write_pending;
      host_address <= write_pending ? write_address : read_address;
    end
  end

  // Marks a request whose reply belongs to the buffered access
  always_ff @(posedge clk_axi) begin
    if (channel_clear || !core_active) begin
      request_issued <= 1'b0;
    end else if (host_req && host_ack) begin
      request_issued <= 1'b0;
    end else if (dispatch) begin
      request_issued <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  logic reply;
  logic write_answer;
  logic read_answer;

  assign reply = host_req && host_ack && request_issued;

  // While the core is in reset, every accepted access that has no response
  // yet is answered with SLVERR, including one accepted at this edge.
  always_comb begin
    if (core_active) begin
      write_answer = reply && host_write;
      read_answer  = reply && !host_write;
    end else begin
      write_answer = (write_address_valid || address_write_taken) && (write_data_valid || data_write_taken) && !s_axi_bvalid;
      read_answer  = (read_address_valid || address_read_taken) && !s_axi_rvalid;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (port_clear) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_response_taken) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_answer) begin
      s_axi_bvalid <= 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (port_clear) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_response_taken) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_answer) begin
      s_axi_rvalid <= 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_answer) begin
      s_axi_bresp <= (core_active && !host_error) ? RESP_OKAY : RESP_SLVERR;
    end
    if (read_answer) begin
      s_axi_rresp <= (core_active && !host_error) ? RESP_OKAY : RESP_SLVERR;
      s_axi_rdata <= core_active ? host_rdata : 32'h0;
    end
  end

endmodule
