// ----------------------------------------------------------------------------
// slvt_heavy.v : netlist with three of eight cells in SLVT
// ----------------------------------------------------------------------------
// slvt_share must fail on this netlist (37.5%). The tap cell and the SRAM are
// not counted.

module slvt_heavy (clk, a, b, y, ce, addr, rd);
  input clk;
  input a;
  input b;
  output y;
  input ce;
  input [7:0] addr;
  output [63:0] rd;

  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  TAPCELL_ASAP7_75t_L tap_0 ();
  NAND2xp5_ASAP7_75t_SL gate_0 (.A(a), .B(b), .Y(n0));
  INVx1_ASAP7_75t_SL gate_1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_SL gate_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L gate_3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L gate_4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R gate_5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R gate_6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(n6), .QN(y));
  fakeram_256x64 sram_0 (.clk(clk), .ce_in(ce), .we_in(1'b0), .addr_in(addr), .wd_in(64'b0), .rd_out(rd));
endmodule
