// Two flops at the top around one instance of a small hardened block, and an unused input
module flat_small(clk, d, spare, q);
  input clk;
  input d;
  input spare;
  output q;
  wire launch;
  wire block_out;
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(d), .QN(launch));
  flat_small_block u_block (.clk(clk), .d(launch), .q(block_out));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(block_out), .QN(q));
endmodule
