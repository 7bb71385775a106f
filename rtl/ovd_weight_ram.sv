// ============================================================================
// ovd_weight_ram.sv
// Convolution weight memory and host access
// ============================================================================

module ovd_weight_ram (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         engine_read,
  input  logic [5:0]   engine_address,
  input  logic         engine_return,
  output logic [255:0] weight_word,

  input  logic         weight_host_valid,
  input  logic         weight_host_write,
  input  logic [5:0]   weight_host_word,
  input  logic [2:0]   weight_host_lane,
  input  logic [31:0]  weight_host_wdata,
  input  logic [3:0]   weight_host_wstrb,
  output logic         weight_host_done,
  output logic [31:0]  weight_host_rdata
);

  // --------------------------------------------------------------------------
  // Host read-modify-write
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_DONE
  } host_state_t;

  host_state_t  host_state;
  logic         host_read;
  logic         host_write;
  logic [255:0] ram_read_data;
  logic [255:0] merged_word;
  logic [31:0]  lane_data;

  assign host_read  = (host_state == HOST_IDLE) && weight_host_valid && !engine_read;
  assign host_write = (host_state == HOST_READ) && weight_host_write;
  assign lane_data  = ram_read_data[32*weight_host_lane +: 32];

  // Lane merge with constant part-selects only, because a write to a part-select
  // with a variable start is read differently by the mutation front end.
  always_comb begin
    merged_word = ram_read_data;
    for (int lane = 0; lane < 8; lane++) begin
      for (int i = 0; i < 4; i++) begin
        if (weight_host_lane == 3'(lane) && weight_host_wstrb[i]) begin
          merged_word[32*lane + 8*i +: 8] = weight_host_wdata[8*i +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_state       <= HOST_IDLE;
      weight_host_done <= 1'b0;
    end else begin
      weight_host_done <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_read) begin
            host_state <= HOST_READ;
          end
        end
        HOST_READ: begin
          host_state       <= HOST_DONE;
          weight_host_done <= 1'b1;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (host_state == HOST_READ) begin
      weight_host_rdata <= lane_data;
    end
  end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  logic       ram_enable;
  logic [5:0] ram_address;

  assign ram_enable  = engine_read || host_read || host_write;
  assign ram_address = engine_read ? engine_address : weight_host_word;

  fakeram7_64x256 u_ram (
    .rd_out  (ram_read_data),
    .addr_in (ram_address),
    .we_in   (host_write),
    .wd_in   (merged_word),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // --------------------------------------------------------------------------
  // Weight word register
  // --------------------------------------------------------------------------

  // engine_return marks the cycle after an engine read, the only cycle in
  // which the read data is defined
  always_ff @(posedge clk) begin
    if (engine_return) begin
      weight_word <= ram_read_data;
    end
  end

endmodule
