# ============================================================================
# ovd_1_1.patch
# Release 1.1 RTL and testbench change
# ============================================================================

diff -ruN a/rtl/ovd_regs.sv b/rtl/ovd_regs.sv
--- a/rtl/ovd_regs.sv	2026-12-22 23:46:03.886363893 +0000
+++ b/rtl/ovd_regs.sv	2026-12-23 00:10:45.803512597 +0000
@@ -53,6 +53,10 @@
   localparam int HEAD_WEIGHT_WORDS = 40;
   localparam int HEAD_COUNT        = 20;
 
+  // Geometry check and INFO revision
+  localparam logic [7:0] ROW_COUNT_LIMIT = 8'd200;
+  localparam logic [3:0] REVISION        = 4'd1;
+
   // Word addresses, in units of 32 bits
   localparam int CTRL_WORD        = 'h000 / 4;
   localparam int STATUS_WORD      = 'h004 / 4;
@@ -134,9 +138,11 @@
   // --------------------------------------------------------------------------
 
   logic start_bit;
+  logic row_count_invalid;
   logic error;
 
   assign start_bit = host_wdata[0] && host_wstrb[0];
+  assign row_count_invalid = host_wstrb[1] && (host_wdata[15:8] == 0 || host_wdata[15:8] > ROW_COUNT_LIMIT);
 
   always_comb begin
     error = !mapped;
@@ -152,6 +158,9 @@
     if (busy && host_write && ctrl_select && start_bit) begin
       error = 1'b1;
     end
+    if (host_write && geometry_select && row_count_invalid) begin
+      error = 1'b1;
+    end
   end
 
   // --------------------------------------------------------------------------
@@ -206,7 +215,7 @@
 
   ovd_clock_gate u_geometry_gate (
     .clk         (clk),
-    .enable      (parameter_write && geometry_select),
+    .enable      (parameter_write && geometry_select && !row_count_invalid),
     .test_enable (scan_en),
     .gated_clk   (geometry_clk)
   );
@@ -303,6 +312,7 @@
     end
     if (info_select) begin
       read_value[3:0] = 4'(ARRAY_WIDTH);
+      read_value[7:4] = REVISION;
     end
     for (int channel = 0; channel < REQUANT_COUNT; channel++) begin
       if (requant_select[channel]) begin
diff -ruN a/tb/ovd_tb.sv b/tb/ovd_tb.sv
--- a/tb/ovd_tb.sv	2026-12-22 23:46:03.886970459 +0000
+++ b/tb/ovd_tb.sv	2026-12-23 00:02:13.915540052 +0000
@@ -660,8 +660,12 @@
   endtask
 
   task automatic write_parameter(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
-    write_register(address, data, strobe, RESP_OKAY);
-    note_write(address, data, strobe);
+    if (address == GEOMETRY_ADDRESS && geometry_refused(data, strobe)) begin
+      write_register(address, data, strobe, RESP_SLVERR);
+    end else begin
+      write_register(address, data, strobe, RESP_OKAY);
+      note_write(address, data, strobe);
+    end
   endtask
 
   task automatic check_shadow();
@@ -685,17 +689,22 @@
 
   int array_width = 0;
 
+  // The revision in bits 7:4 is checked where INFO is compared whole
   task automatic read_array_width();
     logic [31:0] info;
 
     read_register(INFO_ADDRESS, RESP_OKAY, info);
     array_width = int'(info[3:0]);
     watchdog_scale = array_width == 4 ? 1 : 2;
-    if (info[31:4] != 0 || !(array_width == 2 || array_width == 4)) begin
+    if (info[31:8] != 0 || !(array_width == 2 || array_width == 4)) begin
       fail($sformatf("INFO reads %08h", info));
     end
   endtask
 
+  function automatic logic [31:0] info_value();
+    return {24'h0, REVISION, 4'(array_width)};
+  endfunction
+
   task automatic write_config();
     for (int i = 0; i < config_count; i++) begin
       write_parameter(config_words[i][43:32], config_words[i][31:0], 4'hF);
@@ -1163,6 +1172,12 @@
       end
     end
 
+    // ROW_COUNT bounds
+    foreach (ROW_COUNT_BOUNDS[i]) begin
+      write_parameter(GEOMETRY_ADDRESS, {16'h0, ROW_COUNT_BOUNDS[i], 8'h0}, 4'h2);
+      check_register(GEOMETRY_ADDRESS, register_shadow[GEOMETRY_ADDRESS[10:2]][31:0]);
+    end
+
     // Address bits 1:0 are ignored
     first = next_random(state);
     write_parameter(HEAD_BIAS_BASE + 12'd7, first, 4'hF);
@@ -1170,7 +1185,7 @@
 
     // INFO, CTRL and STATUS while idle
     write_register(INFO_ADDRESS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
-    check_register(INFO_ADDRESS, 32'(array_width));
+    check_register(INFO_ADDRESS, info_value());
     write_register(CTRL_ADDRESS, 32'h0, 4'hF, RESP_OKAY);
     write_register(CTRL_ADDRESS, 32'h1, 4'hE, RESP_OKAY);
     write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
@@ -1211,6 +1226,9 @@
       first = (address == GEOMETRY_ADDRESS ? register_shadow[address[10:2]][31:0]
                : weight_shadow[60][i][31:0]);
       second = next_random(state) & register_mask(address);
+      if (address == GEOMETRY_ADDRESS) begin
+        second[15:8] = 8'(1 + int'(second[15:8]) % MAX_ROWS);
+      end
       fork
         master.write(address, second, 4'hF, write_response, write_accept, write_aborted);
         master.read(address, data, read_response, read_accept, read_aborted);
@@ -1250,7 +1268,7 @@
     write_register(CTRL_ADDRESS, 32'h0, 4'hF, RESP_OKAY);
     write_register(STATUS_ADDRESS, 32'h3, 4'hF, RESP_OKAY);
     write_register(INFO_ADDRESS, 32'h0, 4'hF, RESP_SLVERR);
-    check_register(INFO_ADDRESS, 32'(array_width));
+    check_register(INFO_ADDRESS, info_value());
     check_unmapped(12'h1A0);
     check_register(STATUS_ADDRESS, 32'h1);
     check_register(CTRL_ADDRESS, 32'h0);
@@ -1291,7 +1309,7 @@
     axi_phase_stuck = 1'b1;
     stuck_end = edge_index + 600;
     while (edge_index < stuck_end) begin
-      check_register(INFO_ADDRESS, 32'(array_width));
+      check_register(INFO_ADDRESS, info_value());
       check_register(GEOMETRY_ADDRESS, register_shadow[GEOMETRY_ADDRESS[10:2]][31:0]);
       check_register(STATUS_ADDRESS, 32'h1);
     end
@@ -1308,6 +1326,57 @@
     check_shadow();
   endtask
 
+  // Misses here are held rather than fatal. A block that takes the refused
+  // writes then goes on to start its frame with ROW_COUNT 0, which never ends.
+  task automatic check_geometry_refused(input logic [31:0] data, input logic [3:0] strobe);
+    logic [31:0] geometry;
+    logic [31:0] readback;
+    logic [1:0]  response;
+    longint      accept_edge;
+    bit          aborted;
+
+    geometry = register_shadow[GEOMETRY_ADDRESS[10:2]][31:0];
+    master.write(GEOMETRY_ADDRESS, data, strobe, response, accept_edge, aborted);
+    if (aborted || response !== RESP_SLVERR) begin
+      fail_later($sformatf("GEOMETRY write of %08h with strobe %h answered %s, expected SLVERR", data, strobe,
+                           aborted ? "nothing" : response_name(response)));
+    end
+    master.read(GEOMETRY_ADDRESS, readback, response, accept_edge, aborted);
+    if (aborted || response !== RESP_OKAY || readback !== geometry) begin
+      fail_later($sformatf("GEOMETRY reads %08h (%s) after the refused write, expected %08h", readback,
+                           aborted ? "aborted" : response_name(response), geometry));
+    end
+  endtask
+
+  task automatic run_limits();
+    logic [31:0] geometry;
+    logic [31:0] info;
+    logic [1:0]  response;
+    longint      accept_edge;
+    bit          aborted;
+
+    read_array_width();
+    load_case("limits");
+    restart_models();
+    write_config();
+
+    // Out-of-range row counts, the higher one first
+    geometry = register_shadow[GEOMETRY_ADDRESS[10:2]][31:0];
+    check_geometry_refused({geometry[31:16] ^ 16'h0003, 8'd201, ~geometry[7:0]}, 4'hF);
+    check_geometry_refused({geometry[31:16], 8'd0, geometry[7:0]}, 4'h2);
+
+    // Revision and width
+    master.read(INFO_ADDRESS, info, response, accept_edge, aborted);
+    if (aborted || response !== RESP_OKAY || info !== info_value()) begin
+      fail_later($sformatf("INFO reads %08h (%s), expected %08h", info, aborted ? "aborted" : response_name(response),
+                           info_value()));
+    end
+
+    enable_models();
+    start_frame();
+    finish_frame();
+  endtask
+
   task automatic run_early_neighbour();
     read_array_width();
     load_case("small");
@@ -1368,7 +1437,7 @@
     end else if (test_name == "axi_phase_stuck") begin
       run_axi_phase_stuck();
     end else if (test_name == "limits") begin
-      run_edge("limits");
+      run_limits();
     end else if (test_name == "early_neighbour") begin
       run_early_neighbour();
     end else if (test_name == "tall") begin
@@ -1378,6 +1447,9 @@
     end
 
     wait_edges(4);
+    if (failures_held > 0) begin
+      fail($sformatf("%0d held checks missed", failures_held));
+    end
     if (!master.idle()) begin
       fail($sformatf("AXI access left without a response: %0d %0d %0d %0d %0d", master.aw_accepted, master.w_accepted, master.b_received, master.ar_accepted, master.r_received));
     end
diff -ruN a/tb/ovd_tb_pkg.sv b/tb/ovd_tb_pkg.sv
--- a/tb/ovd_tb_pkg.sv	2026-12-22 23:46:03.887232720 +0000
+++ b/tb/ovd_tb_pkg.sv	2026-12-23 00:02:13.916126350 +0000
@@ -35,6 +35,9 @@
   localparam logic [31:0] HEAD_WEIGHT_MASK    = 32'hFFFF_FFFF;
   localparam logic [31:0] HEAD_BIAS_MASK      = 32'h0000_FFFF;
 
+  localparam logic [3:0]  REVISION            = 4'd1;
+  localparam logic [7:0]  ROW_COUNT_BOUNDS [4] = '{8'd200, 8'd201, 8'd1, 8'd0};
+
   localparam logic [1:0]  RESP_OKAY           = 2'b00;
   localparam logic [1:0]  RESP_SLVERR         = 2'b10;
 
@@ -61,6 +64,20 @@
     $fatal(1, "testbench check failed");
   endtask
 
+  // A check that lets the run go on, so that later checks still report.
+  // The run fails at its end if any of them missed.
+  int failures_held = 0;
+
+  task automatic fail_later(input string reason);
+    $display("BENCH FAIL %s (test %s, clk edge %0d, %0t)", reason, test_name, edge_index, $realtime);
+    failures_held++;
+  endtask
+
+  // A GEOMETRY write whose ROW_COUNT byte is strobed and outside 1 to MAX_ROWS
+  function automatic bit geometry_refused(input logic [31:0] data, input logic [3:0] strobe);
+    return strobe[1] && (data[15:8] == 0 || int'(data[15:8]) > MAX_ROWS);
+  endfunction
+
   function automatic logic [31:0] next_random(inout logic [31:0] state);
     state = state ^ (state << 13);
     state = state ^ (state >> 17);
