// A flop and four buffers between the block's ports
module flat_small_block(clk, d, q);
  input clk;
  input d;
  output q;
  wire stored;
  wire [2:0] delayed;
  DFFHQNx1_ASAP7_75t_R stage_reg (.CLK(clk), .D(d), .QN(stored));
  BUFx2_ASAP7_75t_R delay0 (.A(stored), .Y(delayed[0]));
  BUFx2_ASAP7_75t_R delay1 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_R delay2 (.A(delayed[1]), .Y(delayed[2]));
  BUFx2_ASAP7_75t_R delay3 (.A(delayed[2]), .Y(q));
endmodule
