// ----------------------------------------------------------------------------
// scan_chain_cut.v : four-flop scan chain with one link cut
// ----------------------------------------------------------------------------
// scan_shift must fail on this netlist. The link into flop_2 is left
// floating, so scan_out no longer traces back to scan_in.

module scan_chain_cut (clk, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  input [3:0] data_in;
  output [3:0] data_out;

  wire stage_0;
  wire stage_1;
  wire stage_2;
  wire stage_3;
  wire cut;

  SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in), .QN(stage_0));
  SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(stage_0), .QN(stage_1));
  SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk), .D(data_in[2]), .SE(scan_en), .SI(cut), .QN(stage_2));
  SDFHx1_ASAP7_75t_L flop_3 (.CLK(clk), .D(data_in[3]), .SE(scan_en), .SI(stage_2), .QN(stage_3));
  BUFx2_ASAP7_75t_L scan_buffer (.A(stage_3), .Y(scan_out));

  assign data_out = {stage_3, stage_2, stage_1, stage_0};
endmodule
