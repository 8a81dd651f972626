// Dispatch of operations into the four slices, with the registers beside each
// slice port. Per slice, a fill or flush operation goes first, then a replayed
// header, then a retried or waiting header, then the new header from the hash
// stage, which otherwise waits in a linked list through the in-flight ids.
// Across all slices at most two new headers, one of them a resend, and one
// fill or flush go out per cycle, which is what the merge takes a cycle.
module slice_dispatch
  import rseq_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Configuration, flush and tag clear
  input  logic [7:0]                         ack_interval,
  input  logic                               flush_start,
  output logic                               flush_busy,
  output logic                               clear_busy,
  output logic                               accept_enable,

  // New header from the hash stage
  input  logic                               new_valid,
  input  logic [ID_W-1:0]                    new_id,
  input  logic [SLICE_W-1:0]                 new_slice,
  input  logic [SET_W-1:0]                   new_set,
  input  logic [TAG_W-1:0]                   new_tag,
  input  logic [PSN_W-1:0]                   new_psn,

  // Resend read of the in-flight table, by the header in the resend register
  output logic [INFLIGHT-1:0]                resend_read_select,
  input  logic [63:0]                        resend_body,

  // Replayed header from the early-header buffer
  input  logic                               replay_offer_valid,
  input  logic [SLICE_W-1:0]                 replay_offer_slice,
  input  logic [SLOT_W-1:0]                  replay_offer_slot,
  input  logic [63:0]                        replay_offer_body,
  input  logic                               replay_id_valid,
  input  logic [ID_W-1:0]                    replay_id,
  output logic                               replay_accept,
  input  logic [SLICES-1:0]                  replay_credit_in,

  // Slot grants and miss credits, and the flags that announce them a cycle
  // ahead for the gate enables
  input  logic [SLICES-1:0]                  slot_grant,
  input  logic [SLOT_W-1:0]                  slot_grant_id,
  input  logic [SLICES-1:0]                  slot_wanted,
  input  logic [SLICES-1:0]                  miss_credit_in,
  input  logic [SLICES-1:0]                  miss_waiting,

  // Fills from the context fetch
  output logic [SLICES-1:0]                  fill_open,
  input  logic                               fill_offer,
  input  logic [SLICE_W-1:0]                 fill_offer_slice,
  input  logic [CTX_W-1:0]                   fill_context,
  input  logic                               fill_failed,
  input  logic [SLICES-1:0][63:0]            fill_low_by_slice,
  input  logic [SLICES-1:0]                  fill_failed_by_slice,
  input  logic [ENTRY_W-1:0]                 fill_entry,
  output logic                               fill_take,

  input  logic [SLICES-1:0]                  fill_waiting,
  output logic [SLICES-1:0]                  victim_wanted,
  input  logic [SLICES-1:0]                  victim_reserved_next,

  // From the response registers
  input  logic [SLICES-1:0]                  hold,
  input  logic [SLICES-1:0]                  miss_idle,
  input  logic [1:0]                         retry,
  input  logic [1:0][SLICE_W-1:0]            retry_slice,
  input  logic [1:0][ID_W-1:0]               retry_id,
  input  logic                               parks_waiting,
  input  logic [SLICES-1:0]                  header_answered,
  input  logic [SLICES-1:0]                  fill_finished,
  input  logic [SLICES-1:0]                  flush_finished,
  input  logic [SLICES-1:0]                  flush_evicted,

  // Quiet state before a flush walks the sets
  input  logic                               table_empty,
  input  logic                               parked_empty,
  input  logic                               fetch_idle,
  input  logic                               replay_idle,
  input  logic                               victims_empty,
  output logic                               quiet_q,

  // Slice ports
  output logic [SLICES-1:0]                  slice_rst_n,
  output logic [SLICES-1:0]                  gate_en,
  output logic [SLICES-1:0]                  lookup_valid,
  output logic [SLICES-1:0][OP_W-1:0]        lookup_op,
  output logic [SLICES-1:0][ID_W-1:0]        lookup_id,
  output logic [SLICES-1:0]                  lookup_resume,
  output logic [SLICES-1:0][SET_W-1:0]       lookup_set,
  output logic [SLICES-1:0][TAG_W-1:0]       lookup_tag,
  output logic [SLICES-1:0][PSN_W-1:0]       lookup_psn,
  output logic [SLICES-1:0][SLOT_W-1:0]      lookup_slot,
  output logic [SLICES-1:0][ENTRY_W-1:0]     lookup_entry,
  output logic [SLICES-1:0][7:0]             lookup_ack_interval,
  output logic [SLICES-1:0]                  fill_valid,
  output logic [SLICES-1:0]                  fill_last,
  output logic [SLICES-1:0]                  fill_error,
  output logic [SLICES-1:0][63:0]            fill_data,
  output logic [SLICES-1:0]                  slot_valid,
  output logic [SLICES-1:0][SLOT_W-1:0]      slot_id,
  output logic [SLICES-1:0]                  replay_credit,
  output logic [SLICES-1:0]                  miss_credit
);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_HIGH,
    FILL_OP,
    FILL_WAIT
  } fill_state_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_WRITEBACK
  } flush_state_t;

  // Per-slice state
  fill_state_t              fill_state [SLICES];
  logic [1:0]               blank [SLICES];
  logic [SLICES-1:0]        stopped;
  logic [4:0]               outstanding [SLICES];
  flush_state_t             flush_state;
  logic [SET_W-1:0]         walk_set [SLICES];
  logic [SLICES-1:0]        walk_done;
  logic [SLICES-1:0]        walk_wait;

  // Waiting and retried headers as linked lists through the in-flight ids.
  // Retries that come back collect in a list of their own and are put in
  // front of the retry queue once the slice has none in flight, because they
  // are older than the part of the queue that was not yet resent.
  logic [ID_W-1:0]          next_id [INFLIGHT];
  logic [ID_W-1:0]          back_head [SLICES];
  logic [ID_W-1:0]          back_tail [SLICES];
  logic [SLICES-1:0]        back_nonempty;
  logic [ID_W-1:0]          retry_head [SLICES];
  logic [ID_W-1:0]          retry_tail [SLICES];
  logic [SLICES-1:0]        retry_nonempty;
  logic [ID_W-1:0]          wait_head [SLICES];
  logic [ID_W-1:0]          wait_tail [SLICES];
  logic [SLICES-1:0]        wait_nonempty;

  // Resends pass two registers. The resend register holds a picked header by
  // id until the send register is free, and the send register holds it with
  // its lookup fields from the table until its slice takes it.
  logic                     resend_valid;
  logic [SLICE_W-1:0]       resend_slice;
  logic [ID_W-1:0]          resend_id;
  logic                     resend_resume;
  logic                     send_valid;
  logic [SLICE_W-1:0]       send_slice;
  logic [ID_W-1:0]          send_id;
  logic                     send_resume;
  logic [SET_W-1:0]         send_set;
  logic [TAG_W-1:0]         send_tag;
  logic [PSN_W-1:0]         send_psn;
  logic [SLICES-1:0]        resend_pending;

  // Fill in its two beats: the high half waits here for the second cycle
  logic               high_pending;
  logic [SLICE_W-1:0] high_slice;
  logic [63:0]        high_data;
  logic               high_error;
  logic [ENTRY_W-1:0] fill_entry_q [SLICES];

  // Operation choice for each slice
  logic [SLICES-1:0] op_request;
  logic [SLICES-1:0] op_grant;
  logic [SLICES-1:0] replay_here;
  logic [SLICES-1:0] fill_op_go;
  logic [SLICES-1:0] flush_op_go;
  logic [SLICES-1:0] lookup_free;
  logic [SLICES-1:0] replay_go;
  logic [SLICES-1:0] header_free;
  logic [SLICES-1:0] resend_go;
  logic [SLICES-1:0] direct_go;
  logic [SLICES-1:0] lookup_go;
  logic [SLICES-1:0] beat_go;
  logic              walking;

  assign walking = (flush_state == FLUSH_WALK);

  // Copy of the victim buffer's reservation flags, kept apart from the
  // original so that synthesis does not merge the two
  logic [SLICES-1:0] victim_reserved;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_reserved <= '0;
    end else begin
      victim_reserved <= victim_reserved_next;
    end
  end

  // A flush is started from a flag formed a cycle ahead, with the reservation
  // that the copy held then, so that the operation choice, and the replay
  // accept behind it, start from flops beside the dispatch. The victim buffer
  // takes a reservation back only at an eviction, which comes in the cycle
  // that ends walk_wait or the fill wait, or when the slice stops wanting
  // one, which it does not while it walks. The flag drops in the cycle after
  // its flush is sent, and walk_wait holds it low from then on.
  logic [SLICES-1:0] flush_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_ready <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        flush_ready[s] <= walking && !walk_done[s] && !walk_wait[s] && victim_reserved[s]
                          && (fill_state[s] == FILL_IDLE) && !flush_op_go[s];
      end
    end
  end

  // One fill or flush operation a cycle, lowest slice first. None goes while
  // the slices clear their tag arrays, because an operation reads and writes
  // the tag word that the clear has not reached yet.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      op_request[s] = (blank[s] == 2'd0) && !clear_busy && ((fill_state[s] == FILL_OP) || flush_ready[s]);
    end
  end

  assign op_grant = op_request & ~(op_request - 1'b1);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      fill_op_go[s] = op_grant[s] && (fill_state[s] == FILL_OP);
      flush_op_go[s] = op_grant[s] && (fill_state[s] != FILL_OP);
      lookup_free[s] = (blank[s] == 2'd0) && !op_grant[s];
      replay_here[s] = replay_offer_valid && replay_id_valid && (replay_offer_slice == SLICE_W'(s));
    end
  end

  assign replay_accept = (replay_go != '0);

  // A new header that can go straight to its slice goes first. A resend goes
  // beside it to another slice while no park waits for the buffer, because a
  // resend can come back as a park. The merge's park queue is sized for the
  // parks of the pairs sent before the first of them returns.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      replay_go[s] = replay_here[s] && lookup_free[s];
      header_free[s] = lookup_free[s] && !replay_here[s] && !hold[s];
      resend_pending[s] = (resend_valid && resend_slice == SLICE_W'(s))
                          || (send_valid && send_slice == SLICE_W'(s));
      direct_go[s] = new_valid && (new_slice == SLICE_W'(s)) && header_free[s] && !stopped[s]
                     && !back_nonempty[s] && !retry_nonempty[s] && !wait_nonempty[s]
                     && !resend_pending[s];
    end
    for (int s = 0; s < SLICES; s++) begin
      resend_go[s] = send_valid && (send_slice == SLICE_W'(s)) && header_free[s] && !parks_waiting;
      lookup_go[s] = fill_op_go[s] || flush_op_go[s] || replay_go[s] || resend_go[s] || direct_go[s];
      fill_open[s] = (fill_state[s] == FILL_IDLE) && victim_reserved[s] && !walking && !high_pending;
      beat_go[s] = (fill_take && fill_offer_slice == SLICE_W'(s))
                   || (high_pending && high_slice == SLICE_W'(s));
    end
  end

  // The fetch offers a fill only to a slice whose fill_open is high
  assign fill_take = fill_offer;

  // A slice holds a victim entry only while a fill or flush may evict
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      victim_wanted[s] = fill_waiting[s] || (fill_state[s] != FILL_IDLE) || (walking && !walk_done[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= fill_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      high_slice <= fill_offer_slice;
      high_data <= fill_context[127:64];
      high_error <= fill_failed;
      fill_entry_q[fill_offer_slice] <= fill_entry;
    end
  end

  // Resend choice: a retried header before a waiting one. After a retry the
  // first resend carries lookup_resume, once the returned retries are in the
  // queue.
  logic [SLICES-1:0] retry_ready;
  logic [SLICES-1:0] wait_ready;
  logic [SLICES-1:0] slice_quiet;
  logic [SLICES-1:0] splice;
  logic              send_leaving;
  logic              resend_read;
  logic              resend_open;
  logic              pick_found;
  logic [SLICE_W-1:0] pick_slice;
  logic              pick;
  logic              pick_retry;
  logic [ID_W-1:0]   pick_id;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_quiet[s] = (outstanding[s] == 5'd0) && !resend_pending[s];
      splice[s] = back_nonempty[s] && slice_quiet[s];
      retry_ready[s] = retry_nonempty[s] && !hold[s] && !back_nonempty[s]
                       && (!stopped[s] || slice_quiet[s]);
      wait_ready[s] = !retry_nonempty[s] && !back_nonempty[s] && wait_nonempty[s] && !hold[s] && !stopped[s];
    end
  end

  // The send register also waits while parks queue, which keeps the resend
  // timing that the park queue's depth was sized for
  assign send_leaving = send_valid && resend_go[send_slice];
  assign resend_read = resend_valid && !parks_waiting && (!send_valid || send_leaving);
  assign resend_open = !resend_valid || resend_read;

  round_robin #(
    .WIDTH(SLICES),
    .INDEX_W(SLICE_W)
  ) u_resend_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(retry_ready | wait_ready),
    .advance(resend_open),
    .found(pick_found),
    .index(pick_slice)
  );

  assign pick = resend_open && pick_found;
  assign pick_retry = retry_ready[pick_slice];
  assign pick_id = pick_retry ? retry_head[pick_slice] : wait_head[pick_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_valid <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      if (pick) begin
        resend_valid <= 1'b1;
      end else if (resend_read) begin
        resend_valid <= 1'b0;
      end
      if (resend_read) begin
        send_valid <= 1'b1;
      end else if (send_leaving) begin
        send_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      resend_slice <= pick_slice;
      resend_id <= pick_id;
      resend_resume <= pick_retry && stopped[pick_slice];
      for (int e = 0; e < INFLIGHT; e++) begin
        resend_read_select[e] <= (pick_id == ID_W'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resend_read) begin
      send_slice <= resend_slice;
      send_id <= resend_id;
      send_resume <= resend_resume;
      send_set <= resend_body[SLICE_W +: SET_W];
      send_tag <= resend_body[SLICE_W + SET_W +: TAG_W];
      send_psn <= resend_body[KEY_W +: PSN_W];
    end
  end

  // Queue pushes and pops
  logic [SLICES-1:0] retry_push;
  logic [ID_W-1:0]   push_id [SLICES];
  logic [SLICES-1:0] wait_push;
  logic [SLICES-1:0] retry_pop;
  logic [SLICES-1:0] wait_pop;
  logic [ID_W-1:0]   pick_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      retry_push[s] = (retry[0] && retry_slice[0] == SLICE_W'(s)) || (retry[1] && retry_slice[1] == SLICE_W'(s));
      push_id[s] = (retry[0] && retry_slice[0] == SLICE_W'(s)) ? retry_id[0] : retry_id[1];
      wait_push[s] = new_valid && (new_slice == SLICE_W'(s)) && !direct_go[s];
      retry_pop[s] = pick && pick_retry && (pick_slice == SLICE_W'(s));
      wait_pop[s] = pick && !pick_retry && (pick_slice == SLICE_W'(s));
    end
  end

  assign pick_next = next_id[pick_id];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (retry_push[s] && back_nonempty[s]) begin
        next_id[back_tail[s]] <= push_id[s];
      end
      if (splice[s] && retry_nonempty[s]) begin
        next_id[back_tail[s]] <= retry_head[s];
      end
      if (wait_push[s] && wait_nonempty[s]) begin
        next_id[wait_tail[s]] <= new_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_nonempty <= '0;
      retry_nonempty <= '0;
      wait_nonempty <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (retry_push[s]) begin
          back_nonempty[s] <= 1'b1;
        end else if (splice[s]) begin
          back_nonempty[s] <= 1'b0;
        end
        if (splice[s]) begin
          retry_nonempty[s] <= 1'b1;
        end else if (retry_pop[s] && retry_head[s] == retry_tail[s]) begin
          retry_nonempty[s] <= 1'b0;
        end
        if (wait_push[s] || wait_pop[s]) begin
          wait_nonempty[s] <= wait_push[s] || (wait_head[s] != wait_tail[s]) || !wait_pop[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (retry_push[s]) begin
        back_tail[s] <= push_id[s];
      end
      if (retry_push[s] && !back_nonempty[s]) begin
        back_head[s] <= push_id[s];
      end

      if (splice[s]) begin
        retry_head[s] <= back_head[s];
      end else if (retry_pop[s]) begin
        retry_head[s] <= pick_next;
      end
      if (splice[s] && !retry_nonempty[s]) begin
        retry_tail[s] <= back_tail[s];
      end

      if (wait_push[s]) begin
        wait_tail[s] <= new_id;
      end
      if (wait_push[s] && (!wait_nonempty[s] || (wait_pop[s] && wait_head[s] == wait_tail[s]))) begin
        wait_head[s] <= new_id;
      end else if (wait_pop[s]) begin
        wait_head[s] <= pick_next;
      end
    end
  end

  // Retry rounds and headers in each slice's pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= '0;
      for (int s = 0; s < SLICES; s++) begin
        outstanding[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (retry_push[s]) begin
          stopped[s] <= 1'b1;
        end else if (resend_go[s] && send_resume) begin
          stopped[s] <= 1'b0;
        end
        if ((resend_go[s] || direct_go[s]) != header_answered[s]) begin
          outstanding[s] <= (resend_go[s] || direct_go[s]) ? outstanding[s] + 1'b1
                                                          : outstanding[s] - 1'b1;
        end
      end
    end
  end

  // Fill sequence: low beat, high beat, fill operation, wait for the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        fill_state[s] <= FILL_IDLE;
        blank[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        case (fill_state[s])
          FILL_IDLE: begin
            if (fill_take && fill_offer_slice == SLICE_W'(s)) begin
              fill_state[s] <= FILL_HIGH;
            end
          end
          FILL_HIGH: begin
            fill_state[s] <= FILL_OP;
          end
          FILL_OP: begin
            if (fill_op_go[s]) begin
              fill_state[s] <= FILL_WAIT;
            end
          end
          default: begin
            if (fill_finished[s]) begin
              fill_state[s] <= FILL_IDLE;
            end
          end
        endcase

        // Two empty slots after a fill or flush, so its tag write comes first
        if (fill_op_go[s] || flush_op_go[s]) begin
          blank[s] <= 2'd2;
        end else if (blank[s] != 2'd0) begin
          blank[s] <= blank[s] - 1'b1;
        end
      end
    end
  end

  // Flush: drain, walk every set of every slice, wait for the write-backs
  logic [3:0] drain_count;
  logic       quiet;

  assign quiet = table_empty && parked_empty && fetch_idle && replay_idle && (&miss_idle)
                 && !resend_valid && !send_valid && !new_valid;

  // The top's root gate reads the quiet state from this flop, so that its
  // wire to the gate at the clock port starts at a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      drain_count <= '0;
      walk_done <= '0;
      walk_wait <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_DRAIN;
          end
          drain_count <= '0;
        end
        FLUSH_DRAIN: begin
          // The slices' idle flags arrive a few cycles late, so the unit must
          // look quiet for 16 cycles in a row before the walk starts. A flush
          // written during the tag clear also waits here for the clear to end.
          if (!quiet || clear_busy) begin
            drain_count <= '0;
          end else if (drain_count != 4'd15) begin
            drain_count <= drain_count + 1'b1;
          end else begin
            flush_state <= FLUSH_WALK;
            walk_done <= '0;
            walk_wait <= '0;
          end
        end
        FLUSH_WALK: begin
          for (int s = 0; s < SLICES; s++) begin
            if (flush_op_go[s]) begin
              walk_wait[s] <= 1'b1;
            end else if (flush_finished[s]) begin
              walk_wait[s] <= 1'b0;
              if (!flush_evicted[s] && walk_set[s] == SET_W'(255)) begin
                walk_done[s] <= 1'b1;
              end
            end
          end
          if ((&walk_done) && (walk_wait == '0)) begin
            flush_state <= FLUSH_WRITEBACK;
          end
        end
        default: begin
          if (victims_empty) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // A set is flushed again until it answers without an eviction
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (flush_state == FLUSH_DRAIN) begin
        walk_set[s] <= '0;
      end else if (walking && flush_finished[s] && !flush_evicted[s]) begin
        walk_set[s] <= walk_set[s] + 1'b1;
      end
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);

  // Tag clear after reset: ignore the first 16 cycles of resp_hold, then wait
  // for every slice to drop it
  logic [3:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_count <= '0;
    end else if (clear_busy) begin
      if (clear_count != 4'd15) begin
        clear_count <= clear_count + 1'b1;
      end else if (hold == '0) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign accept_enable = !clear_busy && !flush_busy && !flush_start;

  // Lookup fields for each slice. A fill carries none of them and a flush
  // only its set, so the header fields are chosen by where a header would
  // come from, which is known from flops, and not by which operation goes.
  logic [SLICES-1:0][OP_W-1:0]    next_op;
  logic [SLICES-1:0][ID_W-1:0]    next_id_field;
  logic [SLICES-1:0]              next_resume;
  logic [SLICES-1:0][SET_W-1:0]   next_set;
  logic [SLICES-1:0][TAG_W-1:0]   next_tag;
  logic [SLICES-1:0][PSN_W-1:0]   next_psn;
  logic [SLICES-1:0]              resend_here;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      resend_here[s] = send_valid && (send_slice == SLICE_W'(s));
      if (fill_op_go[s]) begin
        next_op[s] = OP_FILL;
      end else if (flush_op_go[s]) begin
        next_op[s] = OP_FLUSH;
      end else if (replay_go[s]) begin
        next_op[s] = OP_REPLAY;
      end else begin
        next_op[s] = OP_NEW;
      end
      next_resume[s] = resend_go[s] && send_resume;
      if (replay_here[s]) begin
        next_id_field[s] = replay_id;
        next_set[s] = replay_offer_body[SLICE_W +: SET_W];
        next_tag[s] = replay_offer_body[SLICE_W + SET_W +: TAG_W];
        next_psn[s] = replay_offer_body[KEY_W +: PSN_W];
      end else if (resend_here[s]) begin
        next_id_field[s] = send_id;
        next_set[s] = send_set;
        next_tag[s] = send_tag;
        next_psn[s] = send_psn;
      end else begin
        next_id_field[s] = new_id;
        next_set[s] = new_set;
        next_tag[s] = new_tag;
        next_psn[s] = new_psn;
      end
      if (flush_op_go[s]) begin
        next_set[s] = walk_set[s];
      end
    end
  end

  // Registers beside each slice port. The gate enable is launched right at
  // the slice's clock pin, so it is formed from flops of this cycle: anything
  // that may reach the port registers next cycle opens the gate, whether or
  // not it is sent.
  logic [SLICES-1:0] drive_next;
  logic [SLICES-1:0] drive_now;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      drive_next[s] = (fill_state[s] == FILL_OP) || (walking && !walk_done[s] && !walk_wait[s]) || fill_waiting[s]
                      || (high_pending && high_slice == SLICE_W'(s))
                      || (replay_offer_valid && replay_offer_slice == SLICE_W'(s))
                      || resend_here[s]
                      || (new_valid && new_slice == SLICE_W'(s))
                      || slot_wanted[s] || miss_waiting[s];
      drive_now[s] = lookup_valid[s] || fill_valid[s] || slot_valid[s] || replay_credit[s] || miss_credit[s];
    end
  end

  // One reset flop for each slice, kept apart so that synthesis does not merge
  // the four into one flop that would drive all slices across the spine
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= rst_n;
    end
  end

  // gate_en is the OR of two flops that both stand at the slice's clock pin.
  // gate_near takes the slice's port registers and its reset flop, which
  // stand beside the slice; gate_far takes the dispatch's own terms, whose
  // logic stands in the middle of the spine. In one flop the two kinds met
  // in one OR tree, which ran from the middle to the slice and back.
  logic [SLICES-1:0] gate_near;
  logic [SLICES-1:0] gate_far;

  assign gate_en = gate_near | gate_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_near <= '1;
      gate_far <= '1;
      lookup_valid <= '0;
      fill_valid <= '0;
      slot_valid <= '0;
      replay_credit <= '0;
      miss_credit <= '0;
    end else begin
      gate_near <= drive_now | ~slice_rst_n;
      gate_far <= drive_next;
      lookup_valid <= lookup_go;
      fill_valid <= beat_go;
      slot_valid <= slot_grant;
      replay_credit <= replay_credit_in;
      miss_credit <= miss_credit_in;
    end
  end

  // The slice's reset reaches its root gate under a two-cycle exception,
  // which holds because gate_en is high in every cycle of a slice reset and
  // in the cycle after it
  logic [SLICES-1:0] slice_rst_late_n;

  always_ff @(posedge clk) begin
    slice_rst_late_n <= slice_rst_n;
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
      for (int s = 0; s < SLICES; s++) begin
        assert (gate_en[s] || (slice_rst_n[s] && slice_rst_late_n[s]));
      end
    end
  end

  // The low beat chosen per slice is the offered entry's
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && fill_take) begin
      assert (fill_low_by_slice[fill_offer_slice] == fill_context[63:0]);
      assert (fill_failed_by_slice[fill_offer_slice] == fill_failed);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (lookup_go[s]) begin
        lookup_op[s] <= next_op[s];
        lookup_id[s] <= next_id_field[s];
        lookup_resume[s] <= next_resume[s];
        lookup_set[s] <= next_set[s];
        lookup_tag[s] <= next_tag[s];
        lookup_psn[s] <= next_psn[s];
        lookup_slot[s] <= replay_offer_slot;
        lookup_entry[s] <= fill_entry_q[s];
        lookup_ack_interval[s] <= ack_interval;
      end
      if (beat_go[s]) begin
        fill_last[s] <= high_pending;
        fill_error[s] <= high_pending ? high_error : fill_failed_by_slice[s];
        fill_data[s] <= high_pending ? high_data : fill_low_by_slice[s];
      end
      if (slot_grant[s]) begin
        slot_id[s] <= slot_grant_id;
      end
    end
  end

endmodule
