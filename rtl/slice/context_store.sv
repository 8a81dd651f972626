// Context SRAMs with their write-combining buffer and the replacement state.
// Way w of set s lives in SRAM (w + r) mod 4 at address s, where the rotation
// r is the XOR of the set's four bit pairs. An operation reads
// its line at cycle 5 unless the buffer or an operation in flight has a newer
// copy, and at cycle 6 the read data or the buffer copy is the stored
// context. Replacement is a 3-bit tree pseudo-LRU per set, read at cycle 4
// for fills and touched at cycle 6.
module context_store
  import rseq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Cycle 4: replacement read for a fill
  input  logic                fill4,
  input  logic [SET_W-1:0]    fill_set4,
  output logic [WAY_W-1:0]    lru_way5,

  // Cycle 4
  input  logic                lookup_valid4,
  input  logic [SET_W-1:0]    set4,

  // Cycle 5
  input  logic [SET_W-1:0]    set5,
  input  logic [WAY_W-1:0]    rotation5,
  input  logic [WAYS-1:0]     read_ways5,
  input  logic [WAYS-1:0]     in_flight_ways5,
  input  logic                need_context5,
  input  logic [WAY_W-1:0]    way5,

  // Cycle 6
  input  logic                touch6,
  input  logic [SET_W-1:0]    set6,
  input  logic [WAY_W-1:0]    way6,
  output logic [CTX_W-1:0]    stored_context6,

  // Cycle 8
  input  logic                insert8,
  input  logic                remove8,
  input  logic [SET_W-1:0]    set8,
  input  logic [WAY_W-1:0]    way8,
  input  logic [WAY_W-1:0]    sram8,
  input  logic [CTX_W-1:0]    context8,
  output logic [3:0]          buffer_used,

  // Tag clear after reset
  input  logic                clear_busy,
  input  logic [SET_W-1:0]    clear_set
);

  // Replacement state: bit 0 picks the pair, bits 1 and 2 the way in it
  logic [255:0] lru_pair;
  logic [255:0] lru_left;
  logic [255:0] lru_right;

  always_ff @(posedge clk) begin
    if (fill4) begin
      lru_way5 <= lru_pair[fill_set4] ? {1'b1, lru_right[fill_set4]} : {1'b0, lru_left[fill_set4]};
    end
  end

  logic [SET_W-1:0] lru_write_set;
  logic             lru_write;

  assign lru_write_set = clear_busy ? clear_set : set6;
  assign lru_write = clear_busy || touch6;

  // The 768 replacement bits change only with a touch or the clear, so they
  // get a gate of their own. Synthesis infers gates only for eight or more
  // flops on one enable, and per set these bits would run on the root clock.
  logic lru_clk;

  clock_gate u_lru_gate (
    .clk(clk),
    .enable(lru_write),
    .test_enable(test_mode),
    .gated_clk(lru_clk)
  );

  // Point every bit away from the way just used. The clear sets all to zero.
  always_ff @(posedge lru_clk) begin
    for (int s = 0; s < 256; s++) begin
      if (lru_write && lru_write_set == SET_W'(s)) begin
        lru_pair[s] <= !clear_busy && !way6[1];
        if (clear_busy || !way6[1]) begin
          lru_left[s] <= !clear_busy && !way6[0];
        end
        if (clear_busy || way6[1]) begin
          lru_right[s] <= !clear_busy && !way6[0];
        end
      end
    end
  end

  // Read at cycle 5. The ways come one-hot and late from the tag compare, so
  // everything else that decides the read is folded in per way beforehand.
  logic [WAYS-1:0] buffer_ways5;
  logic [WAYS-1:0] read_wanted;
  logic [WAYS-1:0] sram_read;
  logic            read5;

  assign read_wanted = read_ways5 & ~in_flight_ways5 & ~buffer_ways5;

  always_comb begin
    for (int s = 0; s < WAYS; s++) begin
      sram_read[s] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (WAY_W'(w) + rotation5 == WAY_W'(s)) begin
          sram_read[s] = sram_read[s] | read_wanted[w];
        end
      end
    end
  end

  assign read5 = |read_wanted;

  // Write-combining buffer
  logic                          copy_valid6;
  logic [CTX_W-1:0]              copy_context6;
  logic [WAYS-1:0]               drain;
  logic [WAYS-1:0][SET_W-1:0]    drain_set;
  logic [WAYS-1:0][CTX_W-1:0]    drain_context;

  write_combine_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .match_load(lookup_valid4),
    .match_set(set4),
    .set_ways(buffer_ways5),
    .copy_request(need_context5),
    .copy_way(way5),
    .copy_valid(copy_valid6),
    .copy_context(copy_context6),
    .sram_read(sram_read),
    .drain(drain),
    .drain_set(drain_set),
    .drain_context(drain_context),
    .insert(insert8),
    .remove(remove8),
    .line_set(set8),
    .line_way(way8),
    .line_sram(sram8),
    .line_context(context8),
    .used(buffer_used)
  );

  // Context SRAMs
  logic [WAYS-1:0][CTX_W-1:0] read_data;

  for (genvar s = 0; s < WAYS; s++) begin : g_sram
    sram_256x128 u_context (
      .clk(clk),
      .enable(sram_read[s] || drain[s]),
      .write(drain[s]),
      .address(sram_read[s] ? set5 : drain_set[s]),
      .write_data(drain_context[s]),
      .read_data(read_data[s])
    );
  end

  // Stored context at cycle 6
  logic [WAY_W-1:0] sram6;

  always_ff @(posedge clk) begin
    if (read5) begin
      sram6 <= way5 + rotation5;
    end
  end

  assign stored_context6 = copy_valid6 ? copy_context6 : read_data[sram6];

endmodule
