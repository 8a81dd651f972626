// Nine of ten flip-flops behind a clock gate, through a submodule, buffers and an inverter pair
module gated_stage(clk, enable, test_mode, d, q);
  input clk;
  input enable;
  input test_mode;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire gated_buffered;
  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated));
  BUFx4_ASAP7_75t_R clock_buffer (.A(gated), .Y(gated_buffered));
  DFFHQNx1_ASAP7_75t_L \q_reg[0] (.CLK(gated_buffered), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1] (.CLK(gated_buffered), .D(d[1]), .QN(q[1]));
  SDFHx1_ASAP7_75t_L \q_reg[2] (.CLK(gated), .D(d[2]), .SE(test_mode), .SI(q[1]), .QN(q[2]));
  SDFHx1_ASAP7_75t_L \q_reg[3] (.CLK(gated), .D(d[3]), .SE(test_mode), .SI(q[2]), .QN(q[3]));
endmodule

module gated_small(core_clk, enable, test_mode, d, q, sync_out);
  input core_clk;
  input [1:0] enable;
  input test_mode;
  input [7:0] d;
  output [8:0] q;
  output sync_out;
  wire inverted;
  wire restored;
  wire gated;
  wire [1:0] spare;
  gated_stage first (.clk(core_clk), .enable(enable[0]), .test_mode(test_mode), .d(d[3:0]), .q(q[3:0]));
  gated_stage second (.clk(core_clk), .enable(enable[1]), .test_mode(test_mode), .d({d[7:6], d[5:4]}), .q(q[7:4]));
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(enable[1]), .SE(1'b0), .GCLK(gated));
  INVx2_ASAP7_75t_R invert (.A(gated), .Y(inverted));
  INVx2_ASAP7_75t_R restore (.A(inverted), .Y(restored));
  DFFHQNx2_ASAP7_75t_SL last_reg (.CLK(restored), .D(d[0]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_L sync_reg (.CLK(core_clk), .D(d[1]), .QN(sync_out));
  assign spare = {q[8], 1'b0};
endmodule
