// ============================================================================
// ovd_tb_pkg.sv
// Constants and functions of the testbench
// ============================================================================

`timescale 1ns/1ps

package ovd_tb_pkg;

  // --------------------------------------------------------------------------
  // Capacities
  // --------------------------------------------------------------------------

  localparam int MAX_ROWS          = 200;
  localparam int MAX_CONFIG_WORDS  = 1024;
  localparam int MAX_FEATURE_BEATS = MAX_ROWS * 160;
  localparam int MAX_HALO_WORDS    = MAX_ROWS * 16;
  localparam int MAX_RECORDS       = MAX_ROWS * 640;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] CTRL_ADDRESS        = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h004;
  localparam logic [11:0] GEOMETRY_ADDRESS    = 12'h008;
  localparam logic [11:0] INFO_ADDRESS        = 12'h00C;
  localparam logic [11:0] REQUANT_BASE        = 12'h010;
  localparam logic [11:0] HEAD_WEIGHT_BASE    = 12'h100;
  localparam logic [11:0] HEAD_BIAS_BASE      = 12'h200;
  localparam logic [11:0] WEIGHT_WINDOW_BASE  = 12'h800;

  localparam logic [31:0] GEOMETRY_MASK       = 32'h0003_FFFF;
  localparam logic [31:0] REQUANT_MASK        = 32'h001F_FFFF;
  localparam logic [31:0] HEAD_WEIGHT_MASK    = 32'hFFFF_FFFF;
  localparam logic [31:0] HEAD_BIAS_MASK      = 32'h0000_FFFF;

  localparam logic [3:0]  REVISION            = 4'd1;
  localparam logic [7:0]  ROW_COUNT_BOUNDS [4] = '{8'd200, 8'd201, 8'd1, 8'd0};

  localparam logic [1:0]  RESP_OKAY           = 2'b00;
  localparam logic [1:0]  RESP_SLVERR         = 2'b10;

  // --------------------------------------------------------------------------
  // Run state of every part of the bench
  // --------------------------------------------------------------------------

  // Index of the latest rising edge of clk. Even edges are the ones at which
  // the NPU clock rises as well.
  longint edge_index = -1;

  // Time of the latest rising edge of the NPU clock. An access that starts at
  // that time drives its channel in the same cycle, so accesses run back to back.
  realtime npu_rise_time = -1.0;

  // Processes that wait on clock events drive their signals this long after
  // the edge, so that no simulator can let the edge itself see the new value.
  realtime drive_delay = 0.2;
  string  test_name  = "workload";
  string  case_root  = "tests/cases/";

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, clk edge %0d, %0t)", reason, test_name, edge_index, $realtime);
    $fatal(1, "testbench check failed");
  endtask

  // A check that lets the run go on, so that later checks still report.
  // The run fails at its end if any of them missed.
  int failures_held = 0;

  task automatic fail_later(input string reason);
    $display("BENCH FAIL %s (test %s, clk edge %0d, %0t)", reason, test_name, edge_index, $realtime);
    failures_held++;
  endtask

  // A GEOMETRY write whose ROW_COUNT byte is strobed and outside 1 to MAX_ROWS
  function automatic bit geometry_refused(input logic [31:0] data, input logic [3:0] strobe);
    return strobe[1] && (data[15:8] == 0 || int'(data[15:8]) > MAX_ROWS);
  endfunction

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

endpackage
