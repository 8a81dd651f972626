// Miss entries of the slice. Each entry follows one line from its first miss
// through fetch, fill and the replay of its parked headers, and keeps the list
// of those headers as head and tail slots. Every operation matches set and tag
// against all entries at cycle 4 and uses the match at cycle 5, where the
// entry that the operation one stage ahead allocated or freed is bypassed.
// Miss and replay requests are issued against credits and leave three cycles
// after they are formed, so the top has every park that they name.
module miss_status
  import rseq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Cycles 3 and 4: a fill reads its entry's set, then its tag
  input  logic                fill_read3,
  input  logic [ENTRY_W-1:0]  fill_entry3,
  output logic [SET_W-1:0]    fill_set3,
  input  logic [ENTRY_W-1:0]  fill_entry4,
  output logic [TAG_W-1:0]    fill_tag4,

  // Cycle 4: match against every entry
  input  logic                lookup_valid4,
  input  logic [SET_W-1:0]    set4,
  input  logic [TAG_W-1:0]    tag4,

  // Cycle 5: decision inputs and entry updates
  input  logic [SET_W-1:0]    set5,
  input  logic [TAG_W-1:0]    tag5,
  input  logic                replay5,
  input  logic [SLOT_W-1:0]   slot5,
  input  logic [SLOT_W-1:0]   park_slot5,
  input  logic                allocate5,
  input  logic                park_ready5,
  input  logic                fill5,
  input  logic                fill_error5,
  input  logic [ENTRY_W-1:0]  fill_entry5,
  input  logic [WAY_W-1:0]    fill_way5,
  output logic [WAYS-1:0]     excluded5,
  output logic                matched5,
  output logic                matched_error5,
  output logic [SLOT_W-1:0]   matched_tail5,
  output logic                entry_free5,

  // Credits from the top
  input  logic                miss_credit,
  input  logic                replay_credit,

  // Requests to the top
  output logic                miss_valid,
  output logic [ENTRY_W-1:0]  miss_entry,
  output logic [SET_W-1:0]    miss_set,
  output logic [TAG_W-1:0]    miss_tag,
  output logic                replay_valid,
  output logic [SLOT_W-1:0]   replay_head,
  output logic [SLOT_W-1:0]   replay_tail,
  output logic                miss_idle,
  output logic                hold,
  output logic                busy
);

  localparam int ENTRIES = MISS_ENTRIES;

  typedef enum logic [2:0] {
    FREE    = 3'd0,
    SEND    = 3'd1,
    FETCH   = 3'd2,
    REQUEST = 3'd3,
    REPLAY  = 3'd4
  } entry_state_t;

  entry_state_t [ENTRIES-1:0]       state;
  logic [ENTRIES-1:0]               failed;
  logic [ENTRIES-1:0]               requested;
  logic [ENTRIES-1:0]               holding;
  logic [ENTRIES-1:0]               pending;
  logic [ENTRIES-1:0][SET_W-1:0]    entry_set;
  logic [ENTRIES-1:0][TAG_W-1:0]    entry_tag;
  logic [ENTRIES-1:0][WAY_W-1:0]    entry_way;
  logic [ENTRIES-1:0][SLOT_W-1:0]   head;
  logic [ENTRIES-1:0][SLOT_W-1:0]   tail;
  logic [ENTRIES-1:0][SLOT_W-1:0]   requested_tail;

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] waiting_send;
  logic [ENTRIES-1:0] waiting_request;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      free[k] = state[k] == FREE;
      waiting_send[k] = state[k] == SEND;
      waiting_request[k] = state[k] == REQUEST;
    end
  end

  // Credits
  logic [2:0] miss_credits;
  logic [2:0] replay_credits;
  logic       miss_issue;
  logic       replay_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_credits <= 3'(MISS_CREDITS);
      replay_credits <= 3'(REPLAY_CREDITS);
    end else begin
      miss_credits <= miss_credits + 3'(miss_credit) - 3'(miss_issue);
      replay_credits <= replay_credits + 3'(replay_credit) - 3'(replay_issue);
    end
  end

  // Miss request. The entry is picked a cycle ahead, and it shares the tag
  // read with a fill at cycle 4, which has the port first.
  logic [ENTRIES-1:0] miss_pick;
  logic [ENTRIES-1:0] next_pick;
  logic [ENTRY_W-1:0] miss_index;
  logic [ENTRY_W-1:0] next_index;
  logic [ENTRIES-1:0] still_waiting;
  logic [ENTRY_W-1:0] tag_index;
  logic [TAG_W-1:0]   read_tag;
  logic               pick_valid;
  logic               fill_read4;
  logic               credit_left;

  assign miss_issue = pick_valid && credit_left && !fill_read4;
  assign still_waiting = waiting_send & ~({ENTRIES{miss_issue}} & miss_pick);
  assign next_pick = still_waiting & ~(still_waiting - 1'b1);

  always_comb begin
    next_index = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      next_index = next_index | ({ENTRY_W{next_pick[k]}} & ENTRY_W'(k));
    end
  end

  // Reset one cycle late, for the gates' enables. Those gates stand high in
  // the tree, and the reset port's budget counts from the registers' clock,
  // which left a gate's earlier edge no time (drt-19). A reset lasts at
  // least 16 cycles, so their flops still see 15 edges in it.
  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  // The issue condition comes from small registers of its own, because the
  // entries' enables hang off it. The pick loads only while an entry waits or
  // a pick is held, and the late reset joins its enable so that its gate is
  // open then.
  logic send_active;

  assign send_active = |waiting_send || pick_valid;

  always_ff @(posedge clk) begin
    if (in_reset || send_active) begin
      miss_pick <= {ENTRIES{rst_n}} & next_pick;
      miss_index <= {ENTRY_W{rst_n}} & next_index;
      pick_valid <= rst_n && |next_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read4 <= 1'b0;
      credit_left <= 1'b1;
    end else begin
      fill_read4 <= fill_read3;
      credit_left <= miss_credits + 3'(miss_credit) - 3'(miss_issue) != '0;
    end
  end

  assign tag_index = fill_read4 ? fill_entry4 : miss_index;
  assign read_tag = entry_tag[tag_index];
  assign fill_tag4 = read_tag;
  assign fill_set3 = entry_set[fill_entry3];

  // Replay request, also picked a cycle ahead
  logic [ENTRIES-1:0] replay_pick;
  logic [ENTRIES-1:0] next_replay_pick;
  logic [ENTRIES-1:0] still_requesting;
  logic               replay_pick_valid;
  logic               replay_credit_left;
  logic [SLOT_W-1:0]  pick_head;
  logic [SLOT_W-1:0]  pick_tail;

  assign replay_issue = replay_pick_valid && replay_credit_left;
  assign still_requesting = waiting_request & ~({ENTRIES{replay_issue}} & replay_pick);
  assign next_replay_pick = still_requesting & ~(still_requesting - 1'b1);

  logic request_active;

  assign request_active = |waiting_request || replay_pick_valid;

  always_ff @(posedge clk) begin
    if (in_reset || request_active) begin
      replay_pick <= {ENTRIES{rst_n}} & next_replay_pick;
      replay_pick_valid <= rst_n && |next_replay_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_credit_left <= 1'b1;
    end else begin
      replay_credit_left <= replay_credits + 3'(replay_credit) - 3'(replay_issue) != '0;
    end
  end

  always_comb begin
    pick_head = '0;
    pick_tail = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      pick_head = pick_head | ({SLOT_W{replay_pick[k]}} & head[k]);
      pick_tail = pick_tail | ({SLOT_W{replay_pick[k]}} & tail[k]);
    end
  end

  // Cycle 4: match and the ways that fills must leave alone
  logic [ENTRIES-1:0] match4;
  logic [WAYS-1:0]    excluded4;
  logic               same_line4;

  always_comb begin
    excluded4 = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      logic set_equal;
      set_equal = entry_set[k] == set4;
      match4[k] = !free[k] && set_equal && entry_tag[k] == tag4;
      if (set_equal && !failed[k] && (state[k] == REQUEST || state[k] == REPLAY)) begin
        excluded4[entry_way[k]] = 1'b1;
      end
    end
  end

  assign same_line4 = set4 == set5 && tag4 == tag5;

  logic [ENTRIES-1:0] match5;
  logic               same_line5;

  always_ff @(posedge clk) begin
    if (lookup_valid4) begin
      match5 <= match4;
      excluded5 <= excluded4;
      same_line5 <= same_line4;
    end
  end

  // Cycle 5: bypass the entry that the operation ahead allocated or freed
  logic [ENTRIES-1:0] ahead_allocated;
  logic [ENTRIES-1:0] ahead_freed;
  logic [ENTRIES-1:0] matched;

  assign matched = (match5 & ~ahead_freed) | ({ENTRIES{same_line5}} & ahead_allocated);
  assign matched5 = |matched;

  logic              matched_pending;

  always_comb begin
    matched_error5 = 1'b0;
    matched_pending = 1'b0;
    matched_tail5 = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      matched_error5 = matched_error5 | (matched[k] && failed[k]);
      matched_pending = matched_pending | (matched[k] && pending[k]);
      matched_tail5 = matched_tail5 | ({SLOT_W{matched[k]}} & tail[k]);
    end
  end

  // A replayed header that is the tail of the last request ends that
  // request. Each entry compares its own tail, to keep a select off the path.
  logic [ENTRIES-1:0] tail_passed;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      tail_passed[k] = replay5 && matched[k] && state[k] == REPLAY && requested_tail[k] == slot5;
    end
  end


  // Allocation takes the lowest free entry
  logic [ENTRIES-1:0] first_free;

  assign first_free = free & ~(free - 1'b1);
  assign entry_free5 = |free;

  // The bypass registers load only for a header at cycle 5 and in the cycle
  // after, when they clear again.
  logic ahead_load;
  logic ahead_loaded;

  assign ahead_load = park_ready5 || replay5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_loaded <= 1'b0;
    end else begin
      ahead_loaded <= ahead_load;
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset || ahead_load || ahead_loaded) begin
      ahead_allocated <= {ENTRIES{rst_n && allocate5}} & first_free;
      ahead_freed <= {ENTRIES{rst_n}} & tail_passed & ~pending;
    end
  end

  // Assertions start once the reset has been seen
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(checks_on)
  );

  // The entries' own flops are clocked only in cycles with an operation at
  // cycle 5, an issue, or reset. Their enables are too narrow for the gates
  // that synthesis infers, and a gate for each entry would take the late
  // match into its enable. The gate stands high in the tree, so its enable
  // comes from flops alone, with the late reset.
  logic table_clk;
  logic table_event;
  logic operation5;

  always_ff @(posedge clk) begin
    operation5 <= rst_n && lookup_valid4;
  end

  assign table_event = in_reset || operation5 || miss_issue || replay_issue;

  clock_gate u_table_gate (
    .clk(clk),
    .enable(table_event),
    .test_enable(test_mode),
    .gated_clk(table_clk)
  );

  // Entry updates
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic allocate;
    logic park;
    logic pass;
    logic fill;
    logic send;
    logic request;

    logic claim;

    // A free entry's fields are don't-care, so the lowest free one is written
    // whenever a new header might allocate it, and only its state waits for
    // the tag compare.
    assign claim = park_ready5 && first_free[k];
    assign allocate = allocate5 && first_free[k];
    assign park = park_ready5 && matched[k];
    assign pass = tail_passed[k];
    assign fill = fill5 && fill_entry5 == ENTRY_W'(k);
    assign send = miss_issue && miss_pick[k];
    assign request = replay_issue && replay_pick[k];

    entry_state_t next_state;

    always_comb begin
      if (!rst_n) begin
        next_state = FREE;
      end else if (allocate) begin
        next_state = SEND;
      end else if (fill) begin
        next_state = REQUEST;
      end else if (pass && pending[k]) begin
        next_state = REQUEST;
      end else if (pass) begin
        next_state = FREE;
      end else if (send) begin
        next_state = FETCH;
      end else if (request) begin
        next_state = REPLAY;
      end else begin
        next_state = entry_state_t'(state[k]);
      end
    end

    always_ff @(posedge table_clk) begin
      state[k] <= next_state;
      holding[k] <= rst_n && !allocate && !(pass && !pending[k]) && (holding[k] || (request && requested[k]));
    end

    // Line and list
    always_ff @(posedge table_clk) begin
      if (claim) begin
        entry_set[k] <= set5;
        entry_tag[k] <= tag5;
      end

      if (claim || fill) begin
        failed[k] <= fill && fill_error5;
      end

      if (fill) begin
        entry_way[k] <= fill_way5;
      end

      if (claim || request) begin
        requested[k] <= request;
      end

      if (claim || park || request) begin
        pending[k] <= claim || park;
      end

      if (claim || (park && (!pending[k] || request))) begin
        head[k] <= park_slot5;
      end

      if (claim || park) begin
        tail[k] <= park_slot5;
      end

      if (request) begin
        requested_tail[k] <= tail[k];
      end
    end

    // Entry events only in their states
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(allocate && !free[k]));
        assert (!(fill && state[k] != FETCH));
        assert (!(park && free[k]));
      end
    end
  end

  // Request stages: formed, held one cycle, then driven
  logic                miss_valid1;
  logic                miss_valid2;
  logic [ENTRY_W-1:0]  miss_entry1;
  logic [ENTRY_W-1:0]  miss_entry2;
  logic [SET_W-1:0]    miss_set1;
  logic [SET_W-1:0]    miss_set2;
  logic [TAG_W-1:0]    miss_tag1;
  logic [TAG_W-1:0]    miss_tag2;
  logic                replay_valid1;
  logic                replay_valid2;
  logic [SLOT_W-1:0]   replay_head1;
  logic [SLOT_W-1:0]   replay_head2;
  logic [SLOT_W-1:0]   replay_tail1;
  logic [SLOT_W-1:0]   replay_tail2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid1 <= 1'b0;
      miss_valid2 <= 1'b0;
      miss_valid <= 1'b0;
      replay_valid1 <= 1'b0;
      replay_valid2 <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      miss_valid1 <= miss_issue;
      miss_valid2 <= miss_valid1;
      miss_valid <= miss_valid2;
      replay_valid1 <= replay_issue;
      replay_valid2 <= replay_valid1;
      replay_valid <= replay_valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_issue) begin
      miss_entry1 <= miss_index;
      miss_set1 <= entry_set[miss_index];
      miss_tag1 <= read_tag;
    end
    if (miss_valid1) begin
      miss_entry2 <= miss_entry1;
      miss_set2 <= miss_set1;
      miss_tag2 <= miss_tag1;
    end
    if (replay_issue) begin
      replay_head1 <= pick_head;
      replay_tail1 <= pick_tail;
    end
    if (replay_valid1) begin
      replay_head2 <= replay_head1;
      replay_tail2 <= replay_tail1;
    end
  end

  // Outputs keep their last request, and are zero from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_entry <= '0;
      miss_set <= '0;
      miss_tag <= '0;
      replay_head <= '0;
      replay_tail <= '0;
    end else begin
      if (miss_valid2) begin
        miss_entry <= miss_entry2;
        miss_set <= miss_set2;
        miss_tag <= miss_tag2;
      end
      if (replay_valid2) begin
        replay_head <= replay_head2;
        replay_tail <= replay_tail2;
      end
    end
  end

  // Levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_idle <= 1'b1;
    end else begin
      miss_idle <= &free;
    end
  end

  assign hold = |holding;
  assign busy = (|waiting_send && miss_credits != '0) || (|waiting_request && replay_credits != '0)
             || miss_valid1 || miss_valid2 || miss_valid
             || replay_valid1 || replay_valid2 || replay_valid;

  // A line has at most one entry, and a replayed header always has one.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && (replay5 || park_ready5)) begin
      assert (matched5 || !replay5);
      assert ((matched & (matched - 1'b1)) == '0);
    end
  end

endmodule
