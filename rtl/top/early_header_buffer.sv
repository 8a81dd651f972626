// Early-header buffer: 256 parked headers in two banks of register files, the
// link table that chains the headers of one miss entry, the free slots that
// are granted to the slices ahead of need, and the replay engine. The engine
// serves one list at a time and follows it one header per cycle, reading the
// next slot straight out of the link table's read data.
module early_header_buffer
  import rseq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Parks from the merge
  input  logic                             park_write,
  input  logic [SLOT_W-1:0]                park_slot,
  input  logic [DESC_W-1:0]                park_header,
  input  logic                             park_link_valid,
  input  logic [SLOT_W-1:0]                park_link,
  input  logic [SLICES-1:0]                park_seen,

  // Slot of a replayed header that has its result
  input  logic                             slot_release,
  input  logic [SLOT_W-1:0]                slot_release_id,

  // Free slots for the slices' pools
  output logic [SLICES-1:0]                slot_grant,
  output logic [SLOT_W-1:0]                slot_grant_id,
  output logic [SLICES-1:0]                slot_wanted,

  // Replay requests
  input  logic [SLICES-1:0]                replay_request,
  input  logic [SLICES-1:0][SLOT_W-1:0]    replay_request_head,
  input  logic [SLICES-1:0][SLOT_W-1:0]    replay_request_tail,
  input  logic [5:0]                       replay_request_mark,
  input  logic [5:0]                       parks_written,

  // Replayed headers to the dispatch
  output logic                             replay_offer_valid,
  output logic [SLICE_W-1:0]               replay_offer_slice,
  output logic [SLOT_W-1:0]                replay_offer_slot,
  output logic [DESC_W-1:0]                replay_offer_header,
  input  logic                             replay_accept,
  output logic [SLICES-1:0]                replay_credit,
  output logic                             replay_idle
);

  localparam int BANKS = 2;

  // Parks pass two registers on the way to the banks, one that can sit by the
  // in-flight table and one beside the banks, while parks_written counts a
  // park as it leaves the merge's queue. The bank write comes two edges after
  // the count, and the first read of a list three edges after its last park
  // is counted, so every list is complete when it is read.
  logic              staged_valid;
  logic [SLOT_W-1:0] staged_slot;
  logic [DESC_W-1:0] staged_header;
  logic              staged_link_valid;
  logic [SLOT_W-1:0] staged_link;
  logic              write_valid;
  logic [SLOT_W-1:0] write_slot;
  logic [DESC_W-1:0] write_header;
  logic              write_link_valid;
  logic [SLOT_W-1:0] write_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      staged_valid <= park_write;
      write_valid <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (park_write) begin
      staged_slot <= park_slot;
      staged_header <= park_header;
      staged_link_valid <= park_link_valid;
      staged_link <= park_link;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      write_slot <= staged_slot;
      write_header <= staged_header;
      write_link_valid <= staged_link_valid;
      write_link <= staged_link;
    end
  end

  // Header banks: slot bit 7 picks the bank, the low macro holds the handle
  logic              read_issue;
  logic [SLOT_W-1:0] issue_slot;
  logic [BANKS-1:0][63:0] handle_data;
  logic [BANKS-1:0][63:0] body_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid && (write_slot[SLOT_W-1] == 1'(b));
    assign bank_read = read_issue && (issue_slot[SLOT_W-1] == 1'(b));

    regfile_128x64 u_handle (
      .clk(clk),
      .write(bank_write),
      .write_address(write_slot[6:0]),
      .write_data(write_header[63:0]),
      .write_mask('1),
      .read(bank_read),
      .read_address(issue_slot[6:0]),
      .read_data(handle_data[b])
    );

    regfile_128x64 u_body (
      .clk(clk),
      .write(bank_write),
      .write_address(write_slot[6:0]),
      .write_data(write_header[127:64]),
      .write_mask('1),
      .read(bank_read),
      .read_address(issue_slot[6:0]),
      .read_data(body_data[b])
    );
  end

  // Link table: eight 8-bit links a word, one link written through the mask
  logic [63:0] link_data;
  logic [63:0] link_mask;

  assign link_mask = 64'hFF << {write_link[2:0], 3'b000};

  regfile_64x64 u_links (
    .clk(clk),
    .write(write_valid && write_link_valid),
    .write_address({1'b0, write_link[SLOT_W-1:3]}),
    .write_data({8{write_slot}}),
    .write_mask(link_mask),
    .read(read_issue),
    .read_address({1'b0, issue_slot[SLOT_W-1:3]}),
    .read_data(link_data)
  );

  // Free slots
  logic [SLOTS-1:0]  free_slots;
  logic [3:0]        pool [SLICES];
  logic [SLICES-1:0] pool_short;
  logic              free_found;
  logic [SLOT_W-1:0] free_index;
  logic              grant_found;
  logic [SLICE_W-1:0] grant_slice;

  lowest_one #(
    .WIDTH(SLOTS),
    .INDEX_W(SLOT_W)
  ) u_free_slot (
    .bits(free_slots),
    .found(free_found),
    .index(free_index)
  );

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pool_short[s] = (pool[s] < 4'(SLOT_POOL));
    end
  end

  round_robin #(
    .WIDTH(SLICES),
    .INDEX_W(SLICE_W)
  ) u_grant_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(pool_short),
    .advance(free_found),
    .found(grant_found),
    .index(grant_slice)
  );

  always_comb begin
    slot_grant = '0;
    if (free_found && grant_found) begin
      slot_grant[grant_slice] = 1'b1;
    end
  end

  assign slot_grant_id = free_index;
  assign slot_wanted = pool_short;

  logic [SLOTS-1:0] grant_mask;
  logic [SLOTS-1:0] release_mask;

  always_comb begin
    grant_mask = '0;
    release_mask = '0;
    if (slot_grant != '0) begin
      grant_mask[free_index] = 1'b1;
    end
    if (slot_release) begin
      release_mask[slot_release_id] = 1'b1;
    end
  end

  // Free flags in groups of 32, each with an enable that covers the reset,
  // so that every group gets a clock gate
  localparam int GROUP = 32;

  for (genvar g = 0; g < SLOTS / GROUP; g++) begin : g_free
    logic             change;
    logic [GROUP-1:0] flags;

    assign change = ((slot_grant != '0) && (free_index[SLOT_W-1:5] == 3'(g)))
                    || (slot_release && (slot_release_id[SLOT_W-1:5] == 3'(g)));

    always_ff @(posedge clk) begin
      if (!rst_n || change) begin
        flags <= rst_n ? (flags & ~grant_mask[g*GROUP +: GROUP]) | release_mask[g*GROUP +: GROUP] : '1;
      end
    end

    assign free_slots[g*GROUP +: GROUP] = flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        pool[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (slot_grant[s] != park_seen[s]) begin
          pool[s] <= slot_grant[s] ? pool[s] + 1'b1 : pool[s] - 1'b1;
        end
      end
    end
  end

  // Replay requests, up to four a slice. A request carries the count of parks
  // queued up to its own cycle, and its list is read only once that many parks
  // are written, so the list is complete in the buffer.
  logic [SLOT_W-1:0]         request_head [SLICES][REPLAY_CREDITS];
  logic [SLOT_W-1:0]         request_tail [SLICES][REPLAY_CREDITS];
  logic [5:0]                request_mark [SLICES][REPLAY_CREDITS];
  logic [REPLAY_CREDITS-1:0] request_ready [SLICES];
  logic [1:0]                request_first [SLICES];
  logic [1:0]                request_last [SLICES];
  logic [2:0]                request_count [SLICES];
  logic [SLICES-1:0]         request_pop;
  logic [SLICES-1:0]         list_ready;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (replay_request[s]) begin
        request_head[s][request_last[s]] <= replay_request_head[s];
        request_tail[s][request_last[s]] <= replay_request_tail[s];
        request_mark[s][request_last[s]] <= replay_request_mark;
      end
    end
  end

  // The written count only moves on, so the ready flag is kept once set
  logic [5:0]                mark_distance [SLICES][REPLAY_CREDITS];
  logic [REPLAY_CREDITS-1:0] parks_done [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < REPLAY_CREDITS; r++) begin
        mark_distance[s][r] = parks_written - request_mark[s][r];
        parks_done[s][r] = !mark_distance[s][r][5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        request_ready[s] <= '0;
        request_first[s] <= '0;
        request_last[s] <= '0;
        request_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < REPLAY_CREDITS; r++) begin
          if (replay_request[s] && request_last[s] == 2'(r)) begin
            request_ready[s][r] <= 1'b0;
          end else if (parks_done[s][r]) begin
            request_ready[s][r] <= 1'b1;
          end
        end
        if (replay_request[s]) begin
          request_last[s] <= request_last[s] + 1'b1;
        end
        if (request_pop[s]) begin
          request_first[s] <= request_first[s] + 1'b1;
        end
        if (replay_request[s] != request_pop[s]) begin
          request_count[s] <= replay_request[s] ? request_count[s] + 1'b1 : request_count[s] - 1'b1;
        end
      end
    end
  end

  // Whether each slice's oldest request is ready is formed from the next
  // values and kept in a flop, so that the pick of the next list starts from
  // flops
  logic [REPLAY_CREDITS-1:0] ready_next [SLICES];
  logic [1:0]                first_next [SLICES];
  logic [2:0]                count_next [SLICES];
  logic [SLICES-1:0]         list_ready_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < REPLAY_CREDITS; r++) begin
        if (replay_request[s] && request_last[s] == 2'(r)) begin
          ready_next[s][r] = 1'b0;
        end else begin
          ready_next[s][r] = request_ready[s][r] || parks_done[s][r];
        end
      end
      first_next[s] = request_first[s] + {1'b0, request_pop[s]};
      count_next[s] = request_count[s] + {2'b0, replay_request[s]} - {2'b0, request_pop[s]};
      list_ready_next[s] = (count_next[s] != 3'd0) && ready_next[s][first_next[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_ready <= '0;
    end else begin
      list_ready <= list_ready_next;
    end
  end

  // Head and tail of each slice's oldest request, kept in flops beside the
  // replay engine so that a list starts without reading the queue
  logic [SLOT_W-1:0] front_head [SLICES];
  logic [SLOT_W-1:0] front_tail [SLICES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (request_pop[s] && request_count[s] > 3'd1) begin
        front_head[s] <= request_head[s][request_first[s] + 1'b1];
        front_tail[s] <= request_tail[s][request_first[s] + 1'b1];
      end else if (replay_request[s] && (request_count[s] == 3'd0 || request_pop[s])) begin
        front_head[s] <= replay_request_head[s];
        front_tail[s] <= replay_request_tail[s];
      end
    end
  end

  // Replay engine
  logic               list_active;
  logic [SLICE_W-1:0] list_slice;
  logic               list_start;
  logic [SLOT_W-1:0]  list_head;
  logic [SLOT_W-1:0]  list_tail;
  logic               tail_issued;
  logic               read_valid;
  logic [SLOT_W-1:0]  read_slot;
  logic               read_is_tail;
  logic               list_begin;
  logic               list_end;
  logic               pop_pending;
  logic [SLOT_W-1:0]  link_next;

  // A list that ends pops its request a cycle later, from a flop, so that the
  // accept from the dispatch goes no further than the engine. Its slice is
  // left out of the pick in that cycle, because the request flops still show
  // the popped request.
  logic [SLICES-1:0]  list_open;
  logic               start_found;
  logic [SLICE_W-1:0] start_slice;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      list_open[s] = list_ready[s] && !(pop_pending && list_slice == SLICE_W'(s));
    end
  end

  round_robin #(
    .WIDTH(SLICES),
    .INDEX_W(SLICE_W)
  ) u_list_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(list_open),
    .advance(!list_active),
    .found(start_found),
    .index(start_slice)
  );

  assign list_begin = !list_active && start_found;
  assign list_end = replay_accept && read_is_tail;
  assign link_next = link_data[{read_slot[2:0], 3'b000} +: SLOT_W];
  assign read_issue = list_active && !tail_issued && (!read_valid || replay_accept);
  assign issue_slot = list_start ? list_head : link_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_active <= 1'b0;
      read_valid <= 1'b0;
      pop_pending <= 1'b0;
    end else begin
      if (list_begin) begin
        list_active <= 1'b1;
      end else if (list_end) begin
        list_active <= 1'b0;
      end
      if (read_issue) begin
        read_valid <= 1'b1;
      end else if (replay_accept) begin
        read_valid <= 1'b0;
      end
      pop_pending <= list_end;
    end
  end

  always_ff @(posedge clk) begin
    if (list_begin) begin
      list_slice <= start_slice;
      list_head <= front_head[start_slice];
      list_tail <= front_tail[start_slice];
      list_start <= 1'b1;
      tail_issued <= 1'b0;
    end else if (read_issue) begin
      list_start <= 1'b0;
      tail_issued <= (issue_slot == list_tail);
    end
    if (read_issue) begin
      read_slot <= issue_slot;
      read_is_tail <= (issue_slot == list_tail);
    end
  end

  always_comb begin
    request_pop = '0;
    replay_credit = '0;
    if (pop_pending) begin
      request_pop[list_slice] = 1'b1;
      replay_credit[list_slice] = 1'b1;
    end
  end

  assign replay_offer_valid = read_valid;
  assign replay_offer_slice = list_slice;
  assign replay_offer_slot = read_slot;
  assign replay_offer_header = {body_data[read_slot[SLOT_W-1]], handle_data[read_slot[SLOT_W-1]]};

  always_comb begin
    replay_idle = !list_active;
    for (int s = 0; s < SLICES; s++) begin
      if (request_count[s] != 3'd0) begin
        replay_idle = 1'b0;
      end
    end
  end

  // Checks start once the synchronized reset has been seen
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(checks_on)
  );

  // No header is read before its park is written, and no link that the list
  // follows. A park may link behind the tail of a list that is being read.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && read_issue) begin
      assert (!(park_write && issue_slot == park_slot));
      assert (!(staged_valid && issue_slot == staged_slot));
      assert (!(write_valid && issue_slot == write_slot));
      if (issue_slot != list_tail) begin
        assert (!(park_write && park_link_valid && issue_slot == park_link));
        assert (!(staged_valid && staged_link_valid && issue_slot == staged_link));
        assert (!(write_valid && write_link_valid && issue_slot == write_link));
      end
    end
  end

endmodule
