// Assertion enable, high once the synchronized reset has been seen
module check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enabled
);

  // Until the synchronizer's two flops pass the port reset on, the logic
  // runs from its power-up state, so no check holds before then. Only
  // assertions read this flop, and synthesis removes it with them.
  logic seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b1;
    end
  end

  assign enabled = seen;

endmodule
