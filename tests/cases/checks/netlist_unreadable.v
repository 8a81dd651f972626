// A behavioural assign, which no mapped netlist holds
module unreadable(clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire both;
  assign both = a & b;
  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(both), .QN(q));
endmodule
