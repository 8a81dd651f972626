// Context writes waiting for their SRAM. A result at cycle 8 takes the entry
// of its line, or a free one, and goes straight to its SRAM as well when that
// SRAM has no read, in which case the entry is dropped again. Entries are
// written back in cycles in which their SRAM is free, one write per SRAM and
// cycle. A lookup picks its line's entry at cycle 5 and takes the data at
// cycle 6.
module write_combine_buffer
  import rseq_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                clk,
  input  logic                rst_n,

  // Cycle 4: set match
  input  logic                match_load,
  input  logic [SET_W-1:0]    match_set,

  // Cycle 5: entries of the set by way, and the pick of the line's entry
  output logic [WAYS-1:0]     set_ways,
  input  logic                copy_request,
  input  logic [WAY_W-1:0]    copy_way,

  // Cycle 6: the picked entry
  output logic                copy_valid,
  output logic [CTX_W-1:0]    copy_context,

  // Cycle 5: writes to the SRAMs without a read
  input  logic [WAYS-1:0]     sram_read,
  output logic [WAYS-1:0]     drain,
  output logic [WAYS-1:0][SET_W-1:0] drain_set,
  output logic [WAYS-1:0][CTX_W-1:0] drain_context,

  // Cycle 8: results and evictions
  input  logic                insert,
  input  logic                remove,
  input  logic [SET_W-1:0]    line_set,
  input  logic [WAY_W-1:0]    line_way,
  input  logic [WAY_W-1:0]    line_sram,
  input  logic [CTX_W-1:0]    line_context,
  output logic [3:0]          used
);

  logic [ENTRIES-1:0]            valid;
  logic [ENTRIES-1:0][SET_W-1:0] entry_set;
  logic [ENTRIES-1:0][WAY_W-1:0] entry_way;
  logic [ENTRIES-1:0][WAY_W-1:0] entry_sram;
  logic [ENTRIES-1:0][CTX_W-1:0] entry_context;
  logic [ENTRIES-1:0]            set_match;

  // Insert: the same line, else the lowest free entry. Only the valid bits
  // depend on whether the write went straight through, because the SRAM read
  // that decides it comes late in the cycle.
  logic               through;
  logic [ENTRIES-1:0] same_line;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] write_entry;

  assign through = insert && !sram_read[line_sram];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_line[e] = valid[e] && entry_set[e] == line_set && entry_way[e] == line_way;
    end
    first_free = ~valid & (valid + 1'b1);
    write_entry = {ENTRIES{insert}} & (|same_line ? same_line : first_free);
  end

  // Set match, corrected for the entry written in the same cycle
  always_ff @(posedge clk) begin
    if (match_load) begin
      for (int e = 0; e < ENTRIES; e++) begin
        set_match[e] <= write_entry[e] ? line_set == match_set : entry_set[e] == match_set;
      end
    end
  end

  // Pick at cycle 5, data at cycle 6. Until cycle 6 the picked entry can only
  // be drained or rewritten with a newer context of its own line, and its
  // data register holds that line's context in both cases.
  logic [ENTRIES-1:0] copy_entry;
  logic [ENTRIES-1:0] copy_select;

  always_comb begin
    set_ways = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && set_match[e]) begin
        set_ways[entry_way[e]] = 1'b1;
      end
      copy_entry[e] = copy_request && valid[e] && set_match[e] && entry_way[e] == copy_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= |copy_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (|copy_entry) begin
      copy_select <= copy_entry;
    end
  end

  always_comb begin
    copy_context = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      copy_context = copy_context | ({CTX_W{copy_select[e]}} & entry_context[e]);
    end
  end

  // Write to each SRAM without a read: the result at cycle 8, else the
  // lowest entry waiting for it
  logic [WAYS-1:0][ENTRIES-1:0] drain_entry;
  logic [ENTRIES-1:0]           drained;

  for (genvar s = 0; s < WAYS; s++) begin : g_drain
    logic [ENTRIES-1:0] waiting;
    logic [ENTRIES-1:0] oldest;
    logic               direct;
    logic [SET_W-1:0]   picked_set;
    logic [CTX_W-1:0]   picked_context;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        waiting[e] = valid[e] && entry_sram[e] == WAY_W'(s);
      end
    end

    // The entry select starts from the entry flops alone, and the result at
    // cycle 8 comes in at the last mux, so the wide select does not wait for
    // the insert. The data select ignores the late read, which only gates
    // the write.
    assign oldest = waiting & ~(waiting - 1'b1);
    assign direct = insert && line_sram == WAY_W'(s);
    assign drain_entry[s] = {ENTRIES{!direct}} & oldest;
    assign drain[s] = (direct || |waiting) && !sram_read[s];

    always_comb begin
      picked_set = '0;
      picked_context = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        picked_set = picked_set | ({SET_W{oldest[e]}} & entry_set[e]);
        picked_context = picked_context | ({CTX_W{oldest[e]}} & entry_context[e]);
      end
    end

    assign drain_set[s] = direct ? line_set : picked_set;
    assign drain_context[s] = direct ? line_context : picked_context;
  end

  always_comb begin
    drained = '0;
    for (int s = 0; s < WAYS; s++) begin
      drained = drained | ({ENTRIES{drain[s]}} & drain_entry[s]);
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= ({ENTRIES{!through}} & write_entry) | (valid & ~drained & ~write_entry & ~({ENTRIES{remove}} & same_line));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_entry[e]) begin
        entry_set[e] <= line_set;
        entry_way[e] <= line_way;
        entry_sram[e] <= line_sram;
        entry_context[e] <= line_context;
      end
    end
  end

  always_comb begin
    used = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used = used + 4'(valid[e]);
    end
  end

  // Assertions start once the reset has been seen
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(checks_on)
  );

  // An insert always finds its line or a free entry
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && insert) begin
      assert (|same_line || |first_free);
    end
  end

endmodule
