// One slice of the sequence-context cache. Every operation from the top (new
// header, replayed header, fill or flush) enters at cycle 3, reads its tag word
// and matches the miss entries, and at cycle 5 becomes a result, a park, a
// retry or a line change. Cycles 6 and 7 fetch and check the newest context,
// and cycle 8 drives the response and writes the new context back. The
// pipeline never stalls, so a new header that lacks a slot, a miss entry or
// room for its write is answered with retry.
module rseq_slice
  import rseq_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // Operations into the lookup pipeline
  input  logic                lookup_valid,
  input  logic [OP_W-1:0]     lookup_op,
  input  logic [ID_W-1:0]     lookup_id,
  input  logic                lookup_resume,
  input  logic [SET_W-1:0]    lookup_set,
  input  logic [TAG_W-1:0]    lookup_tag,
  input  logic [PSN_W-1:0]    lookup_psn,
  input  logic [SLOT_W-1:0]   lookup_slot,
  input  logic [ENTRY_W-1:0]  lookup_entry,
  input  logic [7:0]          lookup_ack_interval,

  // Fill beats
  input  logic                fill_valid,
  input  logic                fill_last,
  input  logic                fill_error,
  input  logic [63:0]         fill_data,

  // Slot grants and credits
  input  logic                slot_valid,
  input  logic [SLOT_W-1:0]   slot_id,
  input  logic                replay_credit,
  input  logic                miss_credit,

  // Root clock-gate enable
  input  logic                gate_en,

  // Responses in lookup order
  output logic                resp_valid,
  output logic [KIND_W-1:0]   resp_kind,
  output logic [ID_W-1:0]     resp_id,
  output logic [1:0]          resp_status,
  output logic                resp_ack,
  output logic                resp_error,
  output logic [63:0]         resp_data,
  output logic                resp_evict,
  output logic [SET_W-1:0]    resp_set,
  output logic [TAG_W-1:0]    resp_tag,
  output logic [SLOT_W-1:0]   resp_slot,
  output logic                resp_link_valid,
  output logic [SLOT_W-1:0]   resp_link,
  output logic                resp_hold,

  // Replay and miss requests
  output logic                replay_valid,
  output logic [SLOT_W-1:0]   replay_head,
  output logic [SLOT_W-1:0]   replay_tail,
  output logic                miss_valid,
  output logic [ENTRY_W-1:0]  miss_entry,
  output logic [SET_W-1:0]    miss_set,
  output logic [TAG_W-1:0]    miss_tag,
  output logic                miss_idle,

  // Scan
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // Write-combining room, counted as entries held plus one for every result
  // in stages 6 to 8, so it rises by at most one a cycle. Once it reaches
  // HOLD_LEVEL, five more new headers can still reach cycle 5 (from the hold
  // register here, the merge's hold register, the dispatch's port register
  // and stages 3 and 4), and the last of them finds at most HOLD_LEVEL + 5.
  // RETRY_LEVEL is one above that and equals the buffer's entries, so a new
  // header is never retried for room and never overflows the buffer.
  localparam int HOLD_LEVEL = 6;
  localparam int RETRY_LEVEL = 12;

  // Way w of set s lives in context SRAM (w + rotation) mod 4. The rotation
  // folds all eight set bits, so lines of one way in sets a power of two
  // apart spread over the four SRAMs.
  function automatic logic [WAY_W-1:0] set_rotation(logic [SET_W-1:0] set);
    return set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6];
  endfunction

  // Root clock gate
  logic busy;
  logic clk;

  clock_gate u_root_gate (
    .clk(core_clk),
    .enable(gate_en || busy || !core_rst_n),
    .test_enable(test_mode),
    .gated_clk(clk)
  );

  assign scan_out = '0;

  // Port registers
  logic               valid3;
  logic [OP_W-1:0]    op3;
  logic [ID_W-1:0]    id3;
  logic               resume3;
  logic [SET_W-1:0]   lookup_set3;
  logic [TAG_W-1:0]   lookup_tag3;
  logic [PSN_W-1:0]   psn3;
  logic [SLOT_W-1:0]  slot3;
  logic [ENTRY_W-1:0] entry3;
  logic [7:0]         ack_interval;
  logic               fill_beat;
  logic               fill_beat_last;
  logic               fill_beat_error;
  logic [63:0]        fill_beat_data;
  logic               slot_grant;
  logic [SLOT_W-1:0]  slot_grant_id;
  logic               replay_credit_in;
  logic               miss_credit_in;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid3 <= 1'b0;
      fill_beat <= 1'b0;
      slot_grant <= 1'b0;
      replay_credit_in <= 1'b0;
      miss_credit_in <= 1'b0;
    end else begin
      valid3 <= lookup_valid;
      fill_beat <= fill_valid;
      slot_grant <= slot_valid;
      replay_credit_in <= replay_credit;
      miss_credit_in <= miss_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      op3 <= lookup_op;
      id3 <= lookup_id;
      resume3 <= lookup_resume;
      lookup_set3 <= lookup_set;
      lookup_tag3 <= lookup_tag;
      psn3 <= lookup_psn;
      slot3 <= lookup_slot;
      entry3 <= lookup_entry;
      ack_interval <= lookup_ack_interval;
    end
    if (fill_valid) begin
      fill_beat_last <= fill_last;
      fill_beat_error <= fill_error;
      fill_beat_data <= fill_data;
    end
    if (slot_valid) begin
      slot_grant_id <= slot_id;
    end
  end

  // Fill buffer
  logic [CTX_W-1:0] fill_buffer;
  logic             fill_buffer_error;

  always_ff @(posedge clk) begin
    if (fill_beat && !fill_beat_last) begin
      fill_buffer[63:0] <= fill_beat_data;
    end
    if (fill_beat && fill_beat_last) begin
      fill_buffer[127:64] <= fill_beat_data;
      fill_buffer_error <= fill_beat_error;
    end
  end

  // Cycle 3: a fill takes its set from its miss entry, and its tag a cycle
  // later, which keeps the entry read short on the tag SRAM address.
  logic             fill_read3;
  logic [SET_W-1:0] fill_set3;
  logic [TAG_W-1:0] fill_tag4;
  logic [SET_W-1:0] set3;

  assign fill_read3 = valid3 && op3 == OP_FILL;
  assign set3 = fill_read3 ? fill_set3 : lookup_set3;

  // Cycle 4
  logic               valid4;
  logic [OP_W-1:0]    op4;
  logic [ID_W-1:0]    id4;
  logic               resume4;
  logic [SET_W-1:0]   set4;
  logic [TAG_W-1:0]   tag4;
  logic [PSN_W-1:0]   psn4;
  logic [SLOT_W-1:0]  slot4;
  logic [ENTRY_W-1:0] entry4;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      op4 <= op3;
      id4 <= id3;
      resume4 <= resume3;
      set4 <= set3;
      tag4 <= lookup_tag3;
      psn4 <= psn3;
      slot4 <= slot3;
      entry4 <= entry3;
    end
  end

  // A fill's set again, for the 256-way replacement read alone, so that this
  // load stays off set4
  logic [SET_W-1:0] fill_set4;

  always_ff @(posedge clk) begin
    if (fill_read3) begin
      fill_set4 <= fill_set3;
    end
  end

  // The fill context is taken here, so the next fill's beats may follow the
  // fill operation in the very next cycle.
  logic [CTX_W-1:0] fill_context;
  logic             fill_error5;

  always_ff @(posedge clk) begin
    if (valid4 && op4 == OP_FILL) begin
      fill_context <= fill_buffer;
      fill_error5 <= fill_buffer_error;
    end
  end

  // Cycle 5
  logic               valid5;
  logic [OP_W-1:0]    op5;
  logic [ID_W-1:0]    id5;
  logic               resume5;
  logic [SET_W-1:0]   set5;
  logic [TAG_W-1:0]   tag5;
  logic [PSN_W-1:0]   psn5;
  logic [SLOT_W-1:0]  slot5;
  logic [ENTRY_W-1:0] entry5;
  logic [2:0]         near_set5;
  logic [WAY_W-1:0]   rotation5;

  // Later stages, declared here for the set compare at cycle 4
  logic               valid6;
  logic               produce6;
  logic               result6;
  logic               fill6;
  logic               evict6;
  logic               remove6;
  logic [KIND_W-1:0]  kind6;
  logic               error6;
  logic [ID_W-1:0]    id6;
  logic [PSN_W-1:0]   psn6;
  logic [SET_W-1:0]   set6;
  logic [WAY_W-1:0]   way6;
  logic [SLOT_W-1:0]  slot6;
  logic               link_valid6;
  logic [SLOT_W-1:0]  link6;
  logic [TAG_W-1:0]   victim_tag6;
  logic [2:0]         forward6;

  logic               valid7;
  logic               produce7;
  logic               result7;
  logic               fill7;
  logic               evict7;
  logic               remove7;
  logic [KIND_W-1:0]  kind7;
  logic               error7;
  logic [ID_W-1:0]    id7;
  logic [PSN_W-1:0]   psn7;
  logic [PSN_W-1:0]   psn_next7;
  logic [PSN_W-8:0]   psn_upper_less7;
  logic [SET_W-1:0]   set7;
  logic [WAY_W-1:0]   way7;
  logic [SLOT_W-1:0]  slot7;
  logic               link_valid7;
  logic [SLOT_W-1:0]  link7;
  logic [TAG_W-1:0]   victim_tag7;

  logic               valid8;
  logic               produce8;
  logic               remove8;
  logic [SET_W-1:0]   set8;
  logic [WAY_W-1:0]   way8;
  logic [WAY_W-1:0]   sram8;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid4) begin
      op5 <= op4;
      id5 <= id4;
      resume5 <= resume4;
      set5 <= set4;
      tag5 <= op4 == OP_FILL ? fill_tag4 : tag4;
      psn5 <= psn4;
      slot5 <= slot4;
      entry5 <= entry4;
      near_set5 <= {set4 == set7, set4 == set6, set4 == set5};
      rotation5 <= set_rotation(set4);
    end
  end

  // Cycle 5: tag compare, miss-entry match and the decision
  logic [WAYS-1:0]    hit_ways5;
  logic               hit5;
  logic [WAY_W-1:0]   hit_way5;
  logic               refused5;
  logic [WAY_W-1:0]   victim_way5;
  logic               victim_valid5;
  logic [TAG_W-1:0]   victim_tag5;
  logic               clear_busy;
  logic [SET_W-1:0]   clear_set;
  logic [WAYS-1:0]    excluded5;
  logic               matched5;
  logic               matched_error5;
  logic [SLOT_W-1:0]  matched_tail5;
  logic               entry_free5;
  logic               entry_hold;
  logic               entry_busy;
  logic [WAY_W-1:0]   lru_way5;
  logic [3:0]         buffer_used;
  logic               pool_empty;
  logic [SLOT_W-1:0]  pool_head;
  logic               stopped;

  logic new5;
  logic replay5;
  logic fill5;
  logic flush5;

  assign new5 = valid5 && op5 == OP_NEW;
  assign replay5 = valid5 && op5 == OP_REPLAY;
  assign fill5 = valid5 && op5 == OP_FILL;
  assign flush5 = valid5 && op5 == OP_FLUSH;

  logic [3:0] room_used;
  logic       room_short;

  assign room_used = buffer_used + 4'(produce6) + 4'(produce7) + 4'(produce8);
  assign room_short = room_used >= 4'(RETRY_LEVEL);

  // A new header is retried while the slice is stopped, or when it lacks a
  // slot, a miss entry or room in the write-combining buffer.
  logic retry5;
  logic park5;
  logic allocate5;
  logic result5;
  logic error_result5;
  logic fill_ok5;
  logic evict5;
  logic remove5;
  logic produce5;
  logic need_context5;
  logic [WAY_W-1:0] line_way5;

  // The entry updates take their enables from terms that are known early,
  // ANDed with the late match and hit.
  logic header_go5;
  logic park_ready5;

  assign header_go5 = new5 && !(stopped && !resume5);
  assign park_ready5 = header_go5 && !pool_empty;

  assign retry5 = new5 && ((stopped && !resume5)
                        || ((matched5 || !hit5) && pool_empty)
                        || (!matched5 && !hit5 && !entry_free5)
                        || (!matched5 && hit5 && room_short));
  assign park5 = park_ready5 && (matched5 || (!hit5 && entry_free5));
  assign allocate5 = park_ready5 && entry_free5 && !matched5 && !hit5;
  assign result5 = (new5 && !retry5 && !matched5 && hit5) || (replay5 && hit5 && !matched_error5);
  assign error_result5 = replay5 && (matched_error5 || !hit5);
  assign fill_ok5 = fill5 && !fill_error5 && !refused5;
  assign evict5 = (fill_ok5 || flush5) && victim_valid5;
  assign remove5 = flush5 && victim_valid5;
  assign produce5 = result5 || fill_ok5;
  assign need_context5 = result5 || evict5;
  assign line_way5 = (fill5 || flush5) ? victim_way5 : hit_way5;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stopped <= 1'b0;
    end else if (new5) begin
      stopped <= retry5;
    end
  end

  // Newer copies in flight: the operations now in stages 6, 7 and 8
  logic [2:0]      near5;
  logic [2:0]      forward5;
  logic [WAYS-1:0] in_flight_ways5;

  assign near5[0] = near_set5[0] && produce6 && way6 == line_way5;
  assign near5[1] = near_set5[1] && produce7 && way7 == line_way5;
  assign near5[2] = near_set5[2] && produce8 && way8 == line_way5;
  assign forward5 = near5 & ~{near5[1:0], 1'b0} & ~{near5[0], 2'b0};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      in_flight_ways5[w] = (near_set5[0] && produce6 && way6 == WAY_W'(w))
                        || (near_set5[1] && produce7 && way7 == WAY_W'(w))
                        || (near_set5[2] && produce8 && way8 == WAY_W'(w));
    end
  end

  // Ways to read. A header reads its hit way unless the slice is stopped,
  // and a fill or flush reads the line it evicts. The later retry terms are
  // left out of the read enable for timing, so the first header of a run of
  // retries may read for nothing. The stop keeps the rest of the run from
  // blocking the buffer's writes to that SRAM.
  logic            header_read5;
  logic [WAYS-1:0] read_ways5;

  assign header_read5 = replay5 || header_go5;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_ways5[w] = (header_read5 && hit_ways5[w]) || (evict5 && victim_way5 == WAY_W'(w));
    end
  end

  logic [KIND_W-1:0] kind5;

  always_comb begin
    if (retry5) begin
      kind5 = KIND_RETRY;
    end else if (park5) begin
      kind5 = KIND_PARK;
    end else if (new5 || replay5) begin
      kind5 = KIND_RESULT;
    end else if (fill5 && !fill_error5 && refused5) begin
      kind5 = KIND_FILL_REFUSED;
    end else if (fill5) begin
      kind5 = KIND_FILL_DONE;
    end else begin
      kind5 = KIND_FLUSH_DONE;
    end
  end

  // Cycle 6
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid6 <= 1'b0;
      produce6 <= 1'b0;
      result6 <= 1'b0;
      fill6 <= 1'b0;
      evict6 <= 1'b0;
      remove6 <= 1'b0;
    end else begin
      valid6 <= valid5;
      produce6 <= produce5;
      result6 <= result5;
      fill6 <= fill_ok5;
      evict6 <= evict5;
      remove6 <= remove5;
    end
  end

  always_ff @(posedge clk) begin
    if (valid5) begin
      kind6 <= kind5;
      error6 <= error_result5;
      id6 <= id5;
      psn6 <= psn5;
      set6 <= set5;
      way6 <= line_way5;
      slot6 <= pool_head;
      link_valid6 <= matched5;
      link6 <= matched_tail5;
      victim_tag6 <= victim_tag5;
      forward6 <= forward5;
    end
  end

  // Cycle 7
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid7 <= 1'b0;
      produce7 <= 1'b0;
      result7 <= 1'b0;
      fill7 <= 1'b0;
      evict7 <= 1'b0;
      remove7 <= 1'b0;
    end else begin
      valid7 <= valid6;
      produce7 <= produce6;
      result7 <= result6;
      fill7 <= fill6;
      evict7 <= evict6;
      remove7 <= remove6;
    end
  end

  always_ff @(posedge clk) begin
    if (valid6) begin
      kind7 <= kind6;
      error7 <= error6;
      id7 <= id6;
      psn7 <= psn6;
      psn_next7 <= psn6 + 1'b1;
      psn_upper_less7 <= psn6[PSN_W-1:7] - 1'b1;
      set7 <= set6;
      way7 <= way6;
      slot7 <= slot6;
      link_valid7 <= link_valid6;
      link7 <= link6;
      victim_tag7 <= victim_tag6;
    end
  end

  // Cycle 7: the window check
  logic [CTX_W-1:0] stored_context6;
  logic [CTX_W-1:0] current_context7;
  logic [CTX_W-1:0] new_context7;
  logic [1:0]       status7;
  logic             ack7;
  logic [CTX_W-1:0] context8;

  window_update u_window (
    .clk(clk),
    .select_load(valid6),
    .forward(forward6),
    .stored_context(stored_context6),
    .result(result7),
    .fill(fill7),
    .psn(psn7),
    .psn_next(psn_next7),
    .psn_upper_less(psn_upper_less7),
    .ack_interval(ack_interval),
    .fill_context(fill_context),
    .current_context(current_context7),
    .new_context(new_context7),
    .status(status7),
    .ack(ack7),
    .produce8(produce8),
    .context8(context8)
  );

  // Stage 8
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid8 <= 1'b0;
      produce8 <= 1'b0;
      remove8 <= 1'b0;
    end else begin
      valid8 <= valid7;
      produce8 <= produce7;
      remove8 <= remove7;
    end
  end

  always_ff @(posedge clk) begin
    if (produce7 || remove7) begin
      set8 <= set7;
      way8 <= way7;
      sram8 <= way7 + set_rotation(set7);
    end
  end

  // Response, in lookup order. An eviction's high half takes the empty slot
  // that follows every fill and flush.
  logic        high_pending;
  logic [63:0] high_data;
  logic        resp_result7;
  logic        resp_park7;
  logic        resp_header7;

  assign resp_result7 = valid7 && kind7 == KIND_RESULT;
  assign resp_park7 = valid7 && kind7 == KIND_PARK;
  assign resp_header7 = resp_result7 || resp_park7 || (valid7 && kind7 == KIND_RETRY);

  // Result fields come late from the check, so they join the other sources
  // in one and-or level.
  logic        take_result7;
  logic [63:0] result_data7;
  logic [63:0] other_data7;

  assign take_result7 = resp_result7 && !error7 && !high_pending;
  assign result_data7 = {4'd0, new_context7[CTX_BITMAP_LSB +: RES_BITMAP_W], new_context7[CTX_EXPECTED_LSB +: PSN_W]};
  assign other_data7 = high_pending ? high_data : ({64{evict7}} & current_context7[63:0]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= evict7;
    end
  end

  always_ff @(posedge clk) begin
    if (evict7) begin
      high_data <= current_context7[127:64];
    end
  end

  // The reset joins each load enable one cycle late, so that the clock gate
  // that synthesis infers for the group is open during reset. The gates'
  // enables then start at a register: from the reset port, a gate's earlier
  // edge left no time (drt-20, setup -4.9 ps at the park fields' gate). A
  // reset lasts at least 16 cycles, so the fields still see 15 edges in it,
  // and they load zeros in the one cycle after release that the late reset
  // keeps the gates open.
  // The multi-bit fields are cleared by the late reset alone, which also
  // starts at a register: through the reset port, the 64 data bits' clear
  // missed setup by up to 53 ps at SS (drt-25). resp_valid and the one-bit
  // flags keep the port's reset, so the fields may load one more value in
  // the first cycle of a reset, while resp_valid is already low, and are
  // zero from the second.
  logic late_reset;
  logic active;
  logic clear_n;
  logic load_kind;
  logic load_data;

  always_ff @(posedge clk) begin
    late_reset <= !core_rst_n;
  end

  assign active = core_rst_n && !late_reset;
  assign clear_n = !late_reset;
  assign load_kind = valid7 || high_pending;
  assign load_data = high_pending || evict7 || resp_result7;

  always_ff @(posedge clk) begin
    resp_valid <= active && (valid7 || high_pending);
    if (late_reset || load_kind) begin
      resp_kind <= {KIND_W{clear_n}} & (high_pending ? KIND_EVICT_HIGH : kind7);
      resp_evict <= active && evict7;
    end
    if (late_reset || resp_header7) begin
      resp_id <= {ID_W{clear_n}} & id7;
    end
    if (late_reset || resp_result7) begin
      resp_status <= {2{clear_n && !error7}} & status7;
      resp_ack <= active && ack7 && !error7;
      resp_error <= active && error7;
    end
    if (late_reset || load_data) begin
      resp_data <= {64{clear_n}} & (({64{take_result7}} & result_data7) | ({64{!take_result7}} & other_data7));
    end
    if (late_reset || evict7) begin
      resp_set <= {SET_W{clear_n}} & set7;
      resp_tag <= {TAG_W{clear_n}} & victim_tag7;
    end
    if (late_reset || resp_park7) begin
      resp_slot <= {SLOT_W{clear_n}} & slot7;
      resp_link_valid <= active && link_valid7;
      resp_link <= {SLOT_W{clear_n}} & link7;
    end
  end

  // Hold: tag clear, a list replayed more than once, or a filling buffer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resp_hold <= 1'b1;
    end else begin
      resp_hold <= clear_busy || entry_hold || room_used >= 4'(HOLD_LEVEL);
    end
  end

  // Busy keeps the root gate open while anything is left to do
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= valid3 || valid4 || valid5 || valid6 || valid7 || valid8
           || resp_valid || high_pending || buffer_used != '0 || clear_busy || entry_busy
           || fill_beat || slot_grant || replay_credit_in || miss_credit_in;
    end
  end

  // Units
  tag_lookup u_tags (
    .clk(clk),
    .rst_n(core_rst_n),
    .read3(valid3),
    .set3(set3),
    .lookup_valid4(valid4),
    .set5(set5),
    .tag5(tag5),
    .fill5(fill5 && !fill_error5),
    .flush5(flush5),
    .excluded5(excluded5),
    .lru_way5(lru_way5),
    .hit_ways5(hit_ways5),
    .hit5(hit5),
    .hit_way5(hit_way5),
    .refused5(refused5),
    .victim_way5(victim_way5),
    .victim_valid5(victim_valid5),
    .victim_tag5(victim_tag5),
    .clear_busy(clear_busy),
    .clear_set(clear_set)
  );

  miss_status u_misses (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .fill_read3(fill_read3),
    .fill_entry3(entry3),
    .fill_set3(fill_set3),
    .fill_entry4(entry4),
    .fill_tag4(fill_tag4),
    .lookup_valid4(valid4),
    .set4(set4),
    .tag4(tag4),
    .set5(set5),
    .tag5(tag5),
    .replay5(replay5),
    .slot5(slot5),
    .park_slot5(pool_head),
    .allocate5(allocate5),
    .park_ready5(park_ready5),
    .fill5(fill5 && (fill_error5 || !refused5)),
    .fill_error5(fill_error5),
    .fill_entry5(entry5),
    .fill_way5(victim_way5),
    .excluded5(excluded5),
    .matched5(matched5),
    .matched_error5(matched_error5),
    .matched_tail5(matched_tail5),
    .entry_free5(entry_free5),
    .miss_credit(miss_credit_in),
    .replay_credit(replay_credit_in),
    .miss_valid(miss_valid),
    .miss_entry(miss_entry),
    .miss_set(miss_set),
    .miss_tag(miss_tag),
    .replay_valid(replay_valid),
    .replay_head(replay_head),
    .replay_tail(replay_tail),
    .miss_idle(miss_idle),
    .hold(entry_hold),
    .busy(entry_busy)
  );

  context_store u_contexts (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .fill4(valid4 && op4 == OP_FILL),
    .fill_set4(fill_set4),
    .lru_way5(lru_way5),
    .lookup_valid4(valid4),
    .set4(set4),
    .set5(set5),
    .rotation5(rotation5),
    .read_ways5(read_ways5),
    .in_flight_ways5(in_flight_ways5),
    .need_context5(need_context5),
    .way5(line_way5),
    .touch6(produce6),
    .set6(set6),
    .way6(way6),
    .stored_context6(stored_context6),
    .insert8(produce8),
    .remove8(remove8),
    .set8(set8),
    .way8(way8),
    .sram8(sram8),
    .context8(context8),
    .buffer_used(buffer_used),
    .clear_busy(clear_busy),
    .clear_set(clear_set)
  );

  slot_pool u_slots (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant(slot_grant),
    .grant_slot(slot_grant_id),
    .take(park5),
    .empty(pool_empty),
    .head(pool_head)
  );

  // Assertions start once the reset has been seen
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(core_rst_n),
    .enabled(checks_on)
  );

  // Pipeline rules
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_on) begin
      assert (!(valid4 && (op4 == OP_FILL || op4 == OP_FLUSH) && valid3));
      assert (!(valid5 && (op5 == OP_FILL || op5 == OP_FLUSH) && valid3));
      assert (!(high_pending && valid7));
      assert (!(valid3 && clear_busy));
    end
  end

  // The hold bounds the room, so no new header is retried for it
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_on && new5) begin
      assert (!room_short);
    end
  end

endmodule
