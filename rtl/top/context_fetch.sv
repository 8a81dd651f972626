// Context fetch: miss requests of the four slices are queued per slice, their
// key is recovered by the inverse hash, and each is read from host memory
// with one AXI read unless the victim buffer still holds that context, in
// which case the miss goes back to its queue until the write-back's B
// response. Read data lands in a small fill buffer, from which one fill at a
// time is offered to the dispatch for a slice that can take it.
module context_fetch
  import rseq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  // The core reset as it is at the port, which gates the AXI valid
  input  logic                             port_rst_n,

  input  logic [AXI_ADDR_W-1:0]            base,
  input  logic [AXI_ADDR_W-1:KEY_W+4]      base_upper_inc,

  // Miss requests from the response registers
  input  logic [SLICES-1:0]                miss_request,
  input  logic [SLICES-1:0][ENTRY_W-1:0]   miss_request_entry,
  input  logic [SLICES-1:0][SET_W-1:0]     miss_request_set,
  input  logic [SLICES-1:0][TAG_W-1:0]     miss_request_tag,
  output logic [SLICES-1:0]                miss_credit,
  output logic [SLICES-1:0]                miss_waiting,

  // Victim-buffer match
  output logic [KEY_W-1:0]                 victim_match_hash,
  input  logic                             victim_match,

  // AXI read channels
  output logic [AXI_RID_W-1:0]             axi_arid,
  output logic [AXI_ADDR_W-1:0]            axi_araddr,
  output logic                             axi_arvalid,
  input  logic                             axi_arready,
  input  logic [AXI_RID_W-1:0]             axi_rid,
  input  logic [AXI_DATA_W-1:0]            axi_rdata,
  input  logic [1:0]                       axi_rresp,
  input  logic                             axi_rvalid,
  output logic                             axi_rready,

  // Fills to the dispatch
  output logic [SLICES-1:0]                fill_waiting,
  input  logic [SLICES-1:0]                fill_open,
  output logic                             fill_offer,
  output logic [SLICE_W-1:0]               fill_offer_slice,
  output logic [CTX_W-1:0]                 fill_context,
  output logic                             fill_failed,
  // The low beat and error flag of each slice's lowest ready entry: the
  // offered entry's, for the slice that it belongs to
  output logic [SLICES-1:0][63:0]          fill_low_by_slice,
  output logic [SLICES-1:0]                fill_failed_by_slice,
  output logic [ENTRY_W-1:0]               fill_entry,
  input  logic                             fill_take,
  input  logic [SLICES-1:0]                fill_done,
  input  logic [SLICES-1:0]                fill_refused,

  output logic                             fetch_started,
  output logic                             fetch_failed,
  output logic                             idle
);

  localparam int QUEUE = MISS_CREDITS;
  localparam int MISS_W = ENTRY_W + SET_W + TAG_W;
  localparam int FILLS = 4;

  // Miss queues, one per slice, sized by the slice's miss credits. A credit
  // comes back only when its miss leaves for AR, so a miss that meets its own
  // write-back always finds room to go back to the end of its queue.
  logic [MISS_W-1:0] queue [SLICES][QUEUE];
  logic [1:0]        queue_first [SLICES];
  logic [1:0]        queue_last [SLICES];
  logic [2:0]        queue_count [SLICES];
  logic [SLICES-1:0] queue_nonempty;
  logic [SLICES-1:0] queue_pop;
  logic [SLICES-1:0] queue_push;
  logic [SLICES-1:0] requeue;
  logic [SLICES-1:0] credit_q;
  logic [MISS_W-1:0] requeue_miss;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      queue_push[s] = miss_request[s] || requeue[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (miss_request[s]) begin
        queue[s][queue_last[s]] <= {miss_request_entry[s], miss_request_set[s], miss_request_tag[s]};
      end else if (requeue[s]) begin
        queue[s][queue_last[s]] <= requeue_miss;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        queue_first[s] <= '0;
        queue_last[s] <= '0;
        queue_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (queue_push[s]) begin
          queue_last[s] <= queue_last[s] + 1'b1;
        end
        if (queue_pop[s]) begin
          queue_first[s] <= queue_first[s] + 1'b1;
        end
        if (queue_push[s] != queue_pop[s]) begin
          queue_count[s] <= queue_push[s] ? queue_count[s] + 1'b1 : queue_count[s] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      queue_nonempty[s] = (queue_count[s] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= lookup_leave && (lookup_slice == SLICE_W'(s));
      end
    end
  end

  assign miss_credit = credit_q;
  assign miss_waiting = queue_nonempty | credit_q;

  // Pick a slice, then recover the key and add the base, one cycle each,
  // before the lookup stage counts as valid
  logic                  lookup_valid;
  logic                  key_step;
  logic                  address_step;
  logic [SLICE_W-1:0]    lookup_slice;
  logic [ENTRY_W-1:0]    lookup_entry;
  logic [KEY_W-1:0]      lookup_hash;
  logic [KEY_W-1:0]      lookup_key;
  logic [AXI_ADDR_W-1:4] lookup_base;
  logic [KEY_W-1:0]      lookup_low;
  logic                  lookup_carry;
  logic [AXI_ADDR_W-1:KEY_W+4] lookup_high_next;
  logic                  lookup_open;
  logic                  lookup_leave;
  logic                  pick_found;
  logic [SLICE_W-1:0]    pick_slice;
  logic [MISS_W-1:0]     picked;
  logic [KEY_W-1:0]      recovered_key;

  round_robin #(
    .WIDTH(SLICES),
    .INDEX_W(SLICE_W)
  ) u_pick (
    .clk(clk),
    .rst_n(rst_n),
    .request(queue_nonempty),
    .advance(lookup_open),
    .found(pick_found),
    .index(pick_slice)
  );

  assign picked = queue[pick_slice][queue_first[pick_slice]];

  key_hash #(
    .INVERSE(1'b1)
  ) u_unhash (
    .data_in(lookup_hash),
    .data_out(recovered_key)
  );

  // A new miss is picked only into an empty stage, which keeps the victim
  // match out of the pick path
  assign lookup_open = !lookup_valid && !key_step && !address_step;

  always_comb begin
    queue_pop = '0;
    if (lookup_open && pick_found) begin
      queue_pop[pick_slice] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_step <= 1'b0;
      address_step <= 1'b0;
    end else begin
      key_step <= lookup_open && pick_found;
      address_step <= key_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (address_step) begin
      lookup_valid <= 1'b1;
    end else if (lookup_leave || requeue != '0) begin
      lookup_valid <= 1'b0;
    end
  end

  // The base register sits at the far end of the spine, so a copy is taken
  // with each miss
  always_ff @(posedge clk) begin
    if (lookup_open && pick_found) begin
      lookup_slice <= pick_slice;
      lookup_entry <= picked[TAG_W + SET_W +: ENTRY_W];
      lookup_hash <= {picked[TAG_W-1:0], picked[TAG_W +: SET_W], pick_slice};
      lookup_base <= base[AXI_ADDR_W-1:4];
      lookup_high_next <= base_upper_inc;
    end
    if (key_step) begin
      lookup_key <= recovered_key;
    end
    if (address_step) begin
      {lookup_carry, lookup_low} <= {1'b0, lookup_base[KEY_W+3:4]} + {1'b0, lookup_key};
    end
  end

  // Address and victim check. A miss whose key is still being written back
  // goes back to the end of its slice's queue instead of holding this stage,
  // because the write can take 200 cycles and every other slice's reads
  // would wait behind it. It gives way to a new request of its slice, which
  // has the queue's write port in that cycle.
  logic ar_valid_q;

  assign victim_match_hash = lookup_hash;
  assign lookup_leave = lookup_valid && !victim_match && !ar_valid_q;
  assign requeue_miss = {lookup_entry, lookup_hash[SLICE_W +: SET_W], lookup_hash[SLICE_W + SET_W +: TAG_W]};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      requeue[s] = lookup_valid && victim_match && (lookup_slice == SLICE_W'(s)) && !miss_request[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (lookup_leave) begin
      ar_valid_q <= 1'b1;
    end else if (axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  // The AR registers sit at the north edge, far from the victim match, so
  // they follow the lookup stage while no read is offered rather than wait
  // for the cycle in which it leaves. The key was added to the low base bits
  // only, and the carry picks the upper bits or their increment here, from
  // flops, so that the long wires carry no adder.
  always_ff @(posedge clk) begin
    if (lookup_valid && !ar_valid_q) begin
      axi_arid <= {lookup_slice, lookup_entry[AXI_RID_W-SLICE_W-1:0]};
      axi_araddr <= {lookup_carry ? lookup_high_next : lookup_base[AXI_ADDR_W-1:KEY_W+4], lookup_low, 4'b0000};
    end
  end

  // The valid falls with the reset at the port: the synchronized reset
  // clears ar_valid_q two to three cycles later, and the port reset lasts at
  // least 16 cycles, so it is low in every cycle of the synchronized reset
  // too, and no path runs from the synchronizer's output to the AXI pin.
  assign axi_arvalid = ar_valid_q && port_rst_n;

  // The AR handshake is registered before it is counted, and so is each R
  // beat (below), so that no AXI input reaches further than one flop.
  // The count takes ar_valid_q rather than the port's valid, because the
  // port reset would otherwise reach this flop without its synchronizer.
  // The two differ only in the cycles between the port reset and the
  // synchronized one, which clears the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_started <= 1'b0;
    end else begin
      fetch_started <= ar_valid_q && axi_arready;
    end
  end

  // R beat register. A beat is taken only while a fill entry is free besides
  // the one that the registered beat will take.
  logic                 read_returned;
  logic [AXI_RID_W-1:0] read_id;
  logic                 read_error;
  logic [CTX_W-1:0]     read_data;
  logic                 read_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
    end else begin
      read_returned <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      read_id <= axi_rid;
      read_error <= axi_rresp[1];
      read_data <= axi_rdata;
    end
  end

  // Reads in flight, for the flush's quiet check
  logic [7:0] reads_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= '0;
    end else if (fetch_started != read_returned) begin
      reads_outstanding <= fetch_started ? reads_outstanding + 1'b1 : reads_outstanding - 1'b1;
    end
  end

  // Fill buffer
  typedef enum logic [1:0] {
    FILL_FREE,
    FILL_READY,
    FILL_SENT
  } fill_state_t;

  fill_state_t        fill_state [FILLS];
  logic [SLICE_W-1:0] fill_slice [FILLS];
  logic [ENTRY_W-1:0] fill_entry_q [FILLS];
  logic [CTX_W-1:0]   fill_data_q [FILLS];
  logic [FILLS-1:0]   fill_error_q;
  logic [FILLS-1:0]   fill_free;
  logic               free_found;
  logic [1:0]         free_index;
  logic [2:0]         free_count;

  always_comb begin
    for (int f = 0; f < FILLS; f++) begin
      fill_free[f] = (fill_state[f] == FILL_FREE);
    end
  end

  lowest_one #(
    .WIDTH(FILLS),
    .INDEX_W(2)
  ) u_free_fill (
    .bits(fill_free),
    .found(free_found),
    .index(free_index)
  );

  always_comb begin
    free_count = '0;
    for (int f = 0; f < FILLS; f++) begin
      free_count = free_count + {2'b0, fill_free[f]};
    end
  end

  // read_room is registered, so that axi_rready leaves from a flop: it is
  // formed from the fill states and the beat register that this cycle
  // loads, and equals (free_count > read_returned) in every cycle, which an
  // assertion below checks in every bench run.
  fill_state_t        fill_state_next [FILLS];
  logic [2:0]         free_count_next;
  logic               returned_next;

  always_comb begin
    free_count_next = '0;
    for (int f = 0; f < FILLS; f++) begin
      free_count_next = free_count_next + {2'b0, fill_state_next[f] == FILL_FREE};
    end
  end

  assign returned_next = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_room <= 1'b1;
    end else begin
      read_room <= (free_count_next > {2'b0, returned_next});
    end
  end

  assign axi_rready = read_room && rst_n;
  assign fetch_failed = read_returned && read_error;

  always_ff @(posedge clk) begin
    for (int f = 0; f < FILLS; f++) begin
      if (read_returned && free_index == 2'(f)) begin
        fill_slice[f] <= read_id[AXI_RID_W-1 -: SLICE_W];
        fill_entry_q[f] <= ENTRY_W'(read_id[AXI_RID_W-SLICE_W-1:0]);
        fill_data_q[f] <= read_error ? '0 : read_data;
        fill_error_q[f] <= read_error;
      end
    end
  end

  // Offer: the lowest ready entry whose slice can take a fill. A refused fill
  // waits 16 cycles before it is offered again, because the ways that blocked
  // it only free up as replays finish. The offer is formed one-hot, because
  // its data go straight to the slice port registers.
  logic [1:0]        locked_index [SLICES];
  logic [3:0]        backoff [SLICES];
  logic [SLICES-1:0] slice_ready;
  logic [FILLS-1:0]  eligible;
  logic [FILLS-1:0]  offer;
  logic [1:0]        offer_index;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_ready[s] = fill_open[s] && (backoff[s] == 4'd0);
    end
    for (int f = 0; f < FILLS; f++) begin
      eligible[f] = (fill_state[f] == FILL_READY) && slice_ready[fill_slice[f]];
    end
  end

  assign offer = eligible & ~(eligible - 1'b1);
  assign fill_offer = (eligible != '0);

  always_comb begin
    fill_waiting = '0;
    for (int f = 0; f < FILLS; f++) begin
      if (fill_state[f] == FILL_READY) begin
        fill_waiting[fill_slice[f]] = 1'b1;
      end
    end
  end

  always_comb begin
    offer_index = '0;
    fill_offer_slice = '0;
    fill_context = '0;
    fill_failed = 1'b0;
    fill_entry = '0;
    for (int f = 0; f < FILLS; f++) begin
      offer_index = offer_index | ({2{offer[f]}} & 2'(f));
      fill_offer_slice = fill_offer_slice | ({SLICE_W{offer[f]}} & fill_slice[f]);
      fill_context = fill_context | ({CTX_W{offer[f]}} & fill_data_q[f]);
      fill_failed = fill_failed | (offer[f] && fill_error_q[f]);
      fill_entry = fill_entry | ({ENTRY_W{offer[f]}} & fill_entry_q[f]);
    end
  end

  // The offered entry is the lowest ready entry of its slice, since all of a
  // slice's ready entries are eligible or none is. So the low beat for each
  // slice's port register is chosen from the fill states and slices alone,
  // ahead of the offer, and the offer only enables the register. The
  // dispatch checks in every bench run that the two agree.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      fill_low_by_slice[s] = '0;
      fill_failed_by_slice[s] = 1'b0;
      for (int f = FILLS - 1; f >= 0; f--) begin
        if (fill_state[f] == FILL_READY && fill_slice[f] == SLICE_W'(s)) begin
          fill_low_by_slice[s] = fill_data_q[f][63:0];
          fill_failed_by_slice[s] = fill_error_q[f];
        end
      end
    end
  end

  // Fill states of the next cycle, also read by read_room's register
  always_comb begin
    for (int f = 0; f < FILLS; f++) begin
      fill_state_next[f] = fill_state[f];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (fill_done[s]) begin
        fill_state_next[locked_index[s]] = FILL_FREE;
      end else if (fill_refused[s]) begin
        fill_state_next[locked_index[s]] = FILL_READY;
      end
    end
    if (fill_take) begin
      fill_state_next[offer_index] = FILL_SENT;
    end
    if (read_returned) begin
      fill_state_next[free_index] = FILL_READY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        backoff[s] <= '0;
      end
      for (int f = 0; f < FILLS; f++) begin
        fill_state[f] <= FILL_FREE;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (fill_refused[s]) begin
          backoff[s] <= 4'd15;
        end else if (backoff[s] != 4'd0) begin
          backoff[s] <= backoff[s] - 1'b1;
        end
      end
      for (int f = 0; f < FILLS; f++) begin
        fill_state[f] <= fill_state_next[f];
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (read_room == (free_count > {2'b0, read_returned}));
    end
  end

  // A slice's misses in its queue and in the lookup stage never exceed its
  // credits, so a push always finds room
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!(queue_push[s] && !queue_pop[s] && queue_count[s] == 3'(QUEUE)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      locked_index[fill_offer_slice] <= offer_index;
    end
  end

  always_comb begin
    idle = !lookup_valid && !key_step && !address_step && !ar_valid_q && !fetch_started
           && (reads_outstanding == 8'd0) && !read_returned && (fill_free == '1);
    for (int s = 0; s < SLICES; s++) begin
      if (queue_nonempty[s]) begin
        idle = 1'b0;
      end
    end
  end

endmodule
