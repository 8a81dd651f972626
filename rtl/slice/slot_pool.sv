// Early-header slots granted to the slice ahead of need, taken in grant order
module slot_pool
  import rseq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                grant,
  input  logic [SLOT_W-1:0]   grant_slot,
  input  logic                take,
  output logic                empty,
  output logic [SLOT_W-1:0]   head
);

  logic [SLOT_POOL-1:0][SLOT_W-1:0] slots;
  logic [2:0]                       read_pointer;
  logic [2:0]                       write_pointer;
  logic [3:0]                       count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + 3'(take);
      write_pointer <= write_pointer + 3'(grant);
      count <= count + 4'(grant) - 4'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      slots[write_pointer] <= grant_slot;
    end
  end

  assign empty = count == '0;
  assign head = slots[read_pointer];

  // Assertions start once the reset has been seen
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(checks_on)
  );

  // The top grants at most SLOT_POOL slots ahead, and a park needs a slot.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(grant && !take && count == 4'(SLOT_POOL)));
      assert (!(take && empty));
    end
  end

endmodule
