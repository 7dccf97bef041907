// Eight chains of three scan flops, with the SI of the middle flop of chain 5 left open
module scan_chain_cut (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [7:0] q0;
  wire [7:0] q1;
  wire [7:0] q2;
  wire low;

  TIELOx1_ASAP7_75t_L tie (.L(low));

  SDFHx1_ASAP7_75t_L chain0_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q0[0]));
  SDFHx1_ASAP7_75t_L chain0_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0[0]), .QN(q1[0]));
  SDFHx1_ASAP7_75t_L chain0_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1[0]), .QN(q2[0]));
  SDFHx1_ASAP7_75t_L chain1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q0[1]));
  SDFHx1_ASAP7_75t_L chain1_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0[1]), .QN(q1[1]));
  SDFHx1_ASAP7_75t_L chain1_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1[1]), .QN(q2[1]));
  SDFHx1_ASAP7_75t_L chain2_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(q0[2]));
  SDFHx1_ASAP7_75t_L chain2_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0[2]), .QN(q1[2]));
  SDFHx1_ASAP7_75t_L chain2_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1[2]), .QN(q2[2]));
  SDFHx1_ASAP7_75t_L chain3_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(q0[3]));
  SDFHx1_ASAP7_75t_L chain3_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0[3]), .QN(q1[3]));
  SDFHx1_ASAP7_75t_L chain3_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1[3]), .QN(q2[3]));
  SDFHx1_ASAP7_75t_L chain4_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(q0[4]));
  SDFHx1_ASAP7_75t_L chain4_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0[4]), .QN(q1[4]));
  SDFHx1_ASAP7_75t_L chain4_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1[4]), .QN(q2[4]));
  SDFHx1_ASAP7_75t_L chain5_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(q0[5]));
  SDFHx1_ASAP7_75t_L chain5_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(), .QN(q1[5]));
  SDFHx1_ASAP7_75t_L chain5_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1[5]), .QN(q2[5]));
  SDFHx1_ASAP7_75t_L chain6_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(q0[6]));
  SDFHx1_ASAP7_75t_L chain6_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0[6]), .QN(q1[6]));
  SDFHx1_ASAP7_75t_L chain6_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1[6]), .QN(q2[6]));
  SDFHx1_ASAP7_75t_L chain7_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(q0[7]));
  SDFHx1_ASAP7_75t_L chain7_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0[7]), .QN(q1[7]));
  SDFHx1_ASAP7_75t_L chain7_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q1[7]), .QN(q2[7]));

  BUFx2_ASAP7_75t_L out0 (.A(q2[0]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L out1 (.A(q2[1]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L out2 (.A(q2[2]), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_L out3 (.A(q2[3]), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_L out4 (.A(q2[4]), .Y(scan_out[4]));
  BUFx2_ASAP7_75t_L out5 (.A(q2[5]), .Y(scan_out[5]));
  BUFx2_ASAP7_75t_L out6 (.A(q2[6]), .Y(scan_out[6]));
  BUFx2_ASAP7_75t_L out7 (.A(q2[7]), .Y(scan_out[7]));
endmodule
