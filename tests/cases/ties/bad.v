// ==========================================================================
// bad.v    Small netlist with tied inputs
// ==========================================================================

module ovd (clk, scan_en, test_mode, scan_in, scan_out, a, b, c, ram_addr, ram_data, y);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  input a;
  input b;
  input c;
  input [7:0] ram_addr;
  output [63:0] ram_data;
  output y;
  wire low;
  wire high;
  wire sum;
  wire select;
  wire q0;
  wire q1;
  wire gated;
  wire scan_enable_leaf;
  wire spare_g_low;
  wire spare_g_high;
  wire [31:0] ram_write;

  // Tie cells
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));

  // Logic
  AO32x1_ASAP7_75t_R and_or (.A1(a), .A2(b), .A3(b), .B1(q0), .B2(q1), .Y(sum));
  AO22x1_ASAP7_75t_R select_gate (.A1(sum), .A2(high), .B1(q1), .B2(1'b0), .Y(select));
  BUFx2_ASAP7_75t_R output_buffer (.A(select), .Y(y));

  // Scan chain and clock gates
  BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable_leaf));
  ICGx1_ASAP7_75t_R gate_data (.CLK(clk), .ENA(a), .SE(scan_enable_leaf), .GCLK(gated));
  ICGx1_ASAP7_75t_R gate_test (.CLK(clk), .ENA(b), .SE(1'b0), .GCLK());
  SDFHx1_ASAP7_75t_R first (.CLK(gated), .D(select), .SE(scan_enable_leaf), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R second (.CLK(gated), .D(select), .SE(scan_enable_leaf), .SI(select), .QN(q1));
  INVx1_ASAP7_75t_R scan_out_driver (.A(q1), .Y(scan_out));

  // Memory with half its write data held low
  assign ram_write = {a, b, c, q0, q1, sum, select, 25'd0};
  fakeram_256x64 memory (.clk(clk), .rd_out(ram_data), .we_in(low), .ce_in(a), .addr_in(ram_addr),
    .wd_in({32'h0, ram_write}));

  // Spare cells, tied off as placed
  TIELOx1_ASAP7_75t_R spare_g_tie (.L(spare_g_low));
  NAND2x1_ASAP7_75t_R spare_g_nand2 (.A(spare_g_low), .B(spare_g_low), .Y(spare_g_high));
  AO22x1_ASAP7_75t_R spare_g_ao22 (.A1(spare_g_low), .A2(spare_g_low), .B1(spare_g_low), .B2(spare_g_low), .Y());
  OR2x2_ASAP7_75t_R uses_spare (.A(q0), .B(spare_g_high), .Y());
endmodule
