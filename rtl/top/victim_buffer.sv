// Victim buffer: 32 evicted contexts waiting for their write-back. A slice
// that has a fill or flush coming holds one reserved entry, so that the
// operation never waits for room once it is sent. The low beat of an eviction goes into two register files and the
// high beat into the other two, and with one fill or flush dispatched a cycle
// two evictions never compete for one file. Part of the hashed key stays in
// flops for the fetch, which holds back a read of a context still held here.
module victim_buffer
  import rseq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // The core reset as it is at the port, which gates the AXI valids
  input  logic                    port_rst_n,

  input  logic [AXI_ADDR_W-1:0]   base,
  input  logic [AXI_ADDR_W-1:KEY_W+4] base_upper_inc,

  input  logic [SLICES-1:0]       wanted,
  output logic [SLICES-1:0]       reserved_next,

  // Eviction beats from the response registers
  input  logic                    evict_low,
  input  logic [SLICE_W-1:0]      evict_low_slice,
  input  logic [63:0]             evict_low_data,
  input  logic [SET_W-1:0]        evict_set,
  input  logic [TAG_W-1:0]        evict_tag,
  input  logic                    evict_high,
  input  logic [63:0]             evict_high_data,

  // Match for the fetch
  input  logic [KEY_W-1:0]        match_hash,
  output logic                    match_found,

  // AXI write channels
  output logic [AXI_WID_W-1:0]    axi_awid,
  output logic [AXI_ADDR_W-1:0]   axi_awaddr,
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [AXI_DATA_W-1:0]   axi_wdata,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  input  logic [AXI_WID_W-1:0]    axi_bid,
  input  logic [1:0]              axi_bresp,
  input  logic                    axi_bvalid,
  output logic                    axi_bready,

  output logic                    write_done,
  output logic                    write_failed,
  output logic [5:0]              victims_used
);

  localparam int WORD_W = 46;
  localparam int HALF_W = 2 * WORD_W;
  localparam int LOW_KEY_W = HALF_W - 64;
  localparam int HIGH_KEY_W = KEY_W - LOW_KEY_W;

  // Slice, set and six tag bits are matched. A false match only delays a
  // read until an unrelated write-back has its B response.
  localparam int MATCH_W = 16;

  // Entry state
  logic [VICTIMS-1:0] in_use;
  logic [VICTIMS-1:0] matchable;
  logic [VICTIMS-1:0] to_write;
  logic [MATCH_W-1:0] match_key [VICTIMS];

  always_comb begin
    match_found = 1'b0;
    for (int e = 0; e < VICTIMS; e++) begin
      if (matchable[e] && match_key[e] == match_hash[MATCH_W-1:0]) begin
        match_found = 1'b1;
      end
    end
  end

  // Reservations: one a cycle, lowest slice first, given back when unwanted
  logic [VICTIMS-1:0]  free_entries;
  logic                free_found;
  logic [VICTIM_W-1:0] free_index;
  logic                reserve_found;
  logic [SLICE_W-1:0]  reserve_slice;
  logic                reserve;
  logic [VICTIM_W-1:0] reserved_entry [SLICES];
  logic [SLICES-1:0]   reserved;

  assign free_entries = ~in_use;

  lowest_one #(
    .WIDTH(VICTIMS),
    .INDEX_W(VICTIM_W)
  ) u_free (
    .bits(free_entries),
    .found(free_found),
    .index(free_index)
  );

  lowest_one #(
    .WIDTH(SLICES),
    .INDEX_W(SLICE_W)
  ) u_reserve (
    .bits(wanted & ~reserved),
    .found(reserve_found),
    .index(reserve_slice)
  );

  assign reserve = free_found && reserve_found;

  always_ff @(posedge clk) begin
    if (reserve) begin
      reserved_entry[reserve_slice] <= free_index;
    end
  end

  // Low beat: key from the inverse hash, entry from the slice's reservation
  logic [KEY_W-1:0]      low_hash;
  logic [KEY_W-1:0]      low_key;
  logic [VICTIM_W-1:0]   low_entry;
  logic [VICTIM_W-1:0]   high_entry;
  logic [HIGH_KEY_W-1:0] high_key;

  assign low_hash = {evict_tag, evict_set, evict_low_slice};
  assign low_entry = reserved_entry[evict_low_slice];

  key_hash #(
    .INVERSE(1'b1)
  ) u_unhash (
    .data_in(low_hash),
    .data_out(low_key)
  );

  always_ff @(posedge clk) begin
    if (evict_low) begin
      high_entry <= low_entry;
      high_key <= low_key[KEY_W-1 -: HIGH_KEY_W];
    end
  end

  // Register files: 0 and 1 hold context 63:0 and key 27:0, 2 and 3 hold
  // context 127:64 and key 39:28
  logic [HALF_W-1:0]   low_write;
  logic [HALF_W-1:0]   high_write;
  logic [HALF_W-1:0]   low_read;
  logic [HALF_W-1:0]   high_read;
  logic                read_issue;
  logic [VICTIM_W-1:0] read_entry;
  logic                send_found;
  logic                read_pending;
  logic [VICTIM_W-1:0] pending_entry;
  logic                aw_valid_q;
  logic                w_valid_q;

  assign low_write = {low_key[LOW_KEY_W-1:0], evict_low_data};
  assign high_write = {{(HALF_W - 64 - HIGH_KEY_W){1'b0}}, high_key, evict_high_data};

  for (genvar w = 0; w < 2; w++) begin : g_low
    regfile_32x46 u_victims (
      .clk(clk),
      .write(evict_low),
      .write_address(low_entry),
      .write_data(low_write[w*WORD_W +: WORD_W]),
      .write_mask('1),
      .read(read_issue),
      .read_address(read_entry),
      .read_data(low_read[w*WORD_W +: WORD_W])
    );
  end

  for (genvar w = 0; w < 2; w++) begin : g_high
    regfile_32x46 u_victims (
      .clk(clk),
      .write(evict_high),
      .write_address(high_entry),
      .write_data(high_write[w*WORD_W +: WORD_W]),
      .write_mask('1),
      .read(read_issue),
      .read_address(read_entry),
      .read_data(high_read[w*WORD_W +: WORD_W])
    );
  end

  // Entry flags
  logic [VICTIMS-1:0] reserve_mask;
  logic [VICTIMS-1:0] low_mask;
  logic [VICTIMS-1:0] high_mask;
  logic [VICTIMS-1:0] issue_mask;
  logic [VICTIMS-1:0] done_mask;
  logic [VICTIMS-1:0] return_mask;

  lowest_one #(
    .WIDTH(VICTIMS),
    .INDEX_W(VICTIM_W)
  ) u_send (
    .bits(to_write),
    .found(send_found),
    .index(read_entry)
  );

  logic                 address_pending;
  logic                 sum_pending;
  logic [AXI_WID_W-1:0] done_id;
  logic                 done_error;

  assign read_issue = send_found && !read_pending && !address_pending && !sum_pending
                      && !aw_valid_q && !w_valid_q;

  // B responses are always taken and are registered before they free an
  // entry, so that no AXI input reaches further than one flop
  assign axi_bready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= axi_bvalid && axi_bready;
    end
  end

  // The ID and error are taken with every valid B beat, whether or not the
  // reset refuses it: write_done qualifies them, and the B pins, which stand
  // over a slice, then reach the flops without the ready term.
  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      done_id <= axi_bid;
      done_error <= axi_bresp[1];
    end
  end

  assign write_failed = write_done && done_error;

  always_comb begin
    reserve_mask = '0;
    low_mask = '0;
    high_mask = '0;
    issue_mask = '0;
    done_mask = '0;
    if (reserve) begin
      reserve_mask[free_index] = 1'b1;
    end
    if (evict_low) begin
      low_mask[low_entry] = 1'b1;
    end
    if (evict_high) begin
      high_mask[high_entry] = 1'b1;
    end
    if (read_issue) begin
      issue_mask[read_entry] = 1'b1;
    end
    if (write_done) begin
      done_mask[done_id] = 1'b1;
    end
    return_mask = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (reserved[s] && !wanted[s]) begin
        return_mask[reserved_entry[s]] = 1'b1;
      end
    end
  end

  // The entry flags change only on events, and their enables cover the
  // reset, so that they get clock gates
  logic in_use_change;
  logic matchable_change;
  logic to_write_change;

  assign in_use_change = reserve || write_done || (return_mask != '0);
  assign matchable_change = evict_low || write_done;
  assign to_write_change = evict_high || read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n || in_use_change) begin
      in_use <= rst_n ? (in_use | reserve_mask) & ~done_mask & ~return_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || matchable_change) begin
      matchable <= rst_n ? (matchable | low_mask) & ~done_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || to_write_change) begin
      to_write <= rst_n ? (to_write | high_mask) & ~issue_mask : '0;
    end
  end

  // The dispatch keeps its own copy of the reservation flags, from the next
  // value here, because its fill and flush choice starts from them
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (reserve && reserve_slice == SLICE_W'(s)) begin
        reserved_next[s] = 1'b1;
      end else if ((evict_low && evict_low_slice == SLICE_W'(s)) || !wanted[s]) begin
        reserved_next[s] = 1'b0;
      end else begin
        reserved_next[s] = reserved[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < VICTIMS; e++) begin
      if (evict_low && low_entry == VICTIM_W'(e)) begin
        match_key[e] <= low_hash[MATCH_W-1:0];
      end
    end
  end

  // Entries holding a context, for STATUS and the end of a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victims_used <= '0;
    end else if (evict_low != write_done) begin
      victims_used <= evict_low ? victims_used + 1'b1 : victims_used - 1'b1;
    end
  end

  // AW and W from the register-file read. The read data is registered before
  // the base is added, because the register files' own delay leaves no room
  // for the sum, and the sum is registered beside the adder before the AW
  // address registers under their pins take it, because the 40-bit carry
  // leaves no room for the wire to them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      address_pending <= 1'b0;
      sum_pending <= 1'b0;
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      read_pending <= read_issue;
      address_pending <= read_pending;
      sum_pending <= address_pending;
      if (sum_pending) begin
        aw_valid_q <= 1'b1;
      end else if (axi_awready) begin
        aw_valid_q <= 1'b0;
      end
      if (sum_pending) begin
        w_valid_q <= 1'b1;
      end else if (axi_wready) begin
        w_valid_q <= 1'b0;
      end
    end
  end

  logic [KEY_W-1:0]        read_key;
  logic [KEY_W-1:0]        write_key;
  logic [AXI_ADDR_W-1:4]   write_base;
  logic [AXI_ADDR_W-1:KEY_W+4] write_high_next;
  logic [KEY_W-1:0]        write_low;
  logic                    write_carry;

  assign read_key = {high_read[64 +: HIGH_KEY_W], low_read[64 +: LOW_KEY_W]};

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_entry <= read_entry;
    end
    if (read_pending) begin
      axi_awid <= pending_entry;
      write_key <= read_key;
      write_base <= base[AXI_ADDR_W-1:4];
      write_high_next <= base_upper_inc;
      axi_wdata <= {high_read[63:0], low_read[63:0]};
    end
    // The key is added to the low base bits only, and its carry picks the
    // upper bits or their increment, which was formed from the base a cycle
    // earlier, so that no 60-bit carry chain ends at a register
    if (address_pending) begin
      {write_carry, write_low} <= {1'b0, write_base[KEY_W+3:4]} + {1'b0, write_key};
    end
    if (sum_pending) begin
      axi_awaddr <= {write_carry ? write_high_next : write_base[AXI_ADDR_W-1:KEY_W+4], write_low, 4'b0000};
    end
  end

  // AW and W are offered together and each leaves on its own ready, since a
  // subordinate may wait for WVALID before it raises AWREADY. The valids
  // fall with the reset at the port: the synchronized reset clears their
  // registers two to three cycles later, and the port reset lasts at least 16
  // cycles, so they are low in every cycle of the synchronized reset too, and
  // no path runs from the synchronizer's output to the AXI pins.
  assign axi_awvalid = aw_valid_q && port_rst_n;
  assign axi_wvalid = w_valid_q && port_rst_n;

endmodule
