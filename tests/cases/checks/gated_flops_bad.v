// Eight of ten flip-flops gated: one clocked from the port, one through an AND gate
module gated_bad(core_clk, enable, d, q);
  input core_clk;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire gated;
  wire anded;
  ICGx2_ASAP7_75t_L gate (.CLK(core_clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  AND2x2_ASAP7_75t_R clock_and (.A(core_clk), .B(enable), .Y(anded));
  DFFHQNx1_ASAP7_75t_L \q_reg[0] (.CLK(gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1] (.CLK(gated), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \q_reg[2] (.CLK(gated), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \q_reg[3] (.CLK(gated), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L \q_reg[4] (.CLK(gated), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_L \q_reg[5] (.CLK(gated), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_L \q_reg[6] (.CLK(gated), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_L \q_reg[7] (.CLK(gated), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_L \q_reg[8] (.CLK(core_clk), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L \q_reg[9] (.CLK(anded), .D(d[9]), .QN(q[9]));
endmodule
