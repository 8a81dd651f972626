// FIFO that takes up to PORTS entries a cycle and gives one
module gather_fifo #(
  parameter int WIDTH = 5,
  parameter int PORTS = 4,
  parameter int DEPTH = 32,
  parameter int POINTER_W = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PORTS-1:0]            push,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  input  logic                        pop,
  output logic                        nonempty,
  output logic [WIDTH-1:0]            head_data,
  output logic                        next_nonempty,
  output logic [WIDTH-1:0]            next_head_data
);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W:0]   count;

  // Pack this cycle's pushes, lowest port first
  logic [PORTS-1:0][WIDTH-1:0] packed_data;
  logic [POINTER_W:0]          push_count;

  always_comb begin
    packed_data = '0;
    push_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (push[p]) begin
        packed_data[push_count[POINTER_W-1:0]] = push_data[p];
        push_count = push_count + 1'b1;
      end
    end
  end

  // Entry writes
  logic [POINTER_W-1:0] offset [DEPTH];

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if ({1'b0, offset[e]} < push_count) begin
        entries[e] <= packed_data[offset[e]];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      offset[e] = POINTER_W'(e) - tail;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop && nonempty) begin
        head <= head + 1'b1;
      end
      tail <= tail + push_count[POINTER_W-1:0];
      count <= count + push_count - {{POINTER_W{1'b0}}, pop && nonempty};
    end
  end

  // Checks start once the synchronized reset has been seen
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(checks_on)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ({1'b0, count} + {1'b0, push_count} <= (POINTER_W + 2)'(DEPTH));
    end
  end

  // Head register. The head entry is kept in flops of its own, so that the
  // reader starts from a flop rather than from the pointer and the entry mux.
  // A push into an empty queue goes straight into it, which keeps the timing
  // of a plain FIFO.
  logic                 popped;
  logic [POINTER_W-1:0] head_after;

  assign popped = pop && nonempty;
  assign head_after = head + 1'b1;
  assign next_nonempty = ((count + push_count) != {{POINTER_W{1'b0}}, popped});

  always_comb begin
    if (popped && count != (POINTER_W + 1)'(1)) begin
      next_head_data = entries[head_after];
    end else if (popped || !nonempty) begin
      next_head_data = packed_data[0];
    end else begin
      next_head_data = head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= 1'b0;
    end else begin
      nonempty <= next_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (next_nonempty && (popped || !nonempty)) begin
      head_data <= next_head_data;
    end
  end

endmodule
