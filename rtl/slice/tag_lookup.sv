// Tag array of the slice, one SRAM word per set with four 32-bit way tags
// (tag in bits 29:0, valid in bit 30, bit 31 spare and written 0). The word is
// read at cycle 3 and registered at cycle 4. At cycle 5 the tags are compared,
// and a fill or flush picks its victim and writes the whole word back. After
// reset every word is cleared, one per cycle.
module tag_lookup
  import rseq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Cycle 3
  input  logic                read3,
  input  logic [SET_W-1:0]    set3,

  // Cycle 4
  input  logic                lookup_valid4,

  // Cycle 5
  input  logic [SET_W-1:0]    set5,
  input  logic [TAG_W-1:0]    tag5,
  input  logic                fill5,
  input  logic                flush5,
  input  logic [WAYS-1:0]     excluded5,
  input  logic [WAY_W-1:0]    lru_way5,
  output logic [WAYS-1:0]     hit_ways5,
  output logic                hit5,
  output logic [WAY_W-1:0]    hit_way5,
  output logic                refused5,
  output logic [WAY_W-1:0]    victim_way5,
  output logic                victim_valid5,
  output logic [TAG_W-1:0]    victim_tag5,

  // Clear after reset
  output logic                clear_busy,
  output logic [SET_W-1:0]    clear_set
);

  // Lowest set bit of a way mask
  function automatic logic [WAY_W-1:0] lowest_way(input logic [WAYS-1:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // Clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_set <= '0;
    end else if (clear_busy) begin
      clear_busy <= clear_set != '1;
      clear_set <= clear_set + 1'b1;
    end
  end

  // Tag word at cycle 5
  logic [CTX_W-1:0] read_word;
  logic [CTX_W-1:0] word5;

  always_ff @(posedge clk) begin
    if (lookup_valid4) begin
      word5 <= read_word;
    end
  end

  logic [WAYS-1:0]            valid;
  logic [WAYS-1:0][TAG_W-1:0] way_tag;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_tag[w] = word5[32 * w +: TAG_W];
      valid[w] = word5[32 * w + 30];
      hit_ways5[w] = valid[w] && way_tag[w] == tag5;
    end
  end

  assign hit5 = |hit_ways5;
  assign hit_way5 = lowest_way(hit_ways5);

  // Victim. A fill takes an invalid way, else the LRU way, else the lowest
  // way that no replaying miss entry owns. A flush takes the lowest valid way.
  logic [WAYS-1:0] allowed;

  assign allowed = ~valid | ~excluded5;
  assign refused5 = ~|allowed;

  always_comb begin
    if (!fill5) begin
      victim_way5 = lowest_way(valid);
    end else if (!(&valid)) begin
      victim_way5 = lowest_way(~valid);
    end else if (allowed[lru_way5]) begin
      victim_way5 = lru_way5;
    end else begin
      victim_way5 = lowest_way(allowed);
    end
  end

  assign victim_valid5 = valid[victim_way5];
  assign victim_tag5 = way_tag[victim_way5];

  // New word: install the fill's tag, or drop the flushed way
  logic [CTX_W-1:0] new_word;
  logic             write5;

  always_comb begin
    new_word = word5;
    for (int w = 0; w < WAYS; w++) begin
      if (victim_way5 == WAY_W'(w)) begin
        new_word[32 * w +: 32] = fill5 ? {2'b01, tag5} : {2'b00, way_tag[w]};
      end
    end
  end

  assign write5 = (fill5 && !refused5) || (flush5 && |valid);

  // Tag SRAM: a cycle-5 write never meets a cycle-3 read, because the
  // dispatch leaves the two slots after a fill or flush empty.
  sram_256x128 u_tags (
    .clk(clk),
    .enable(write5 || clear_busy || read3),
    .write(write5 || clear_busy),
    .address(write5 ? set5 : (clear_busy ? clear_set : set3)),
    .write_data(clear_busy ? '0 : new_word),
    .read_data(read_word)
  );

  // Assertions start once the reset has been seen
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(checks_on)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(read3 && (write5 || clear_busy)));
    end
  end

endmodule
