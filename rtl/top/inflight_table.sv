// In-flight table: every header between ingress and its result, by lookup id.
// An entry keeps the 64-bit handle, and a body that holds the lookup fields
// (PSN and hash) until the result arrives and the result fields after that.
// Replayed headers take entries from the same 24, marked as replayed with
// their early-header slot. New headers never take the last four free entries,
// so a replay, which is what frees slice entries and slots, always finds one.
module inflight_table
  import rseq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // New headers
  output logic                alloc_valid,
  output logic [ID_W-1:0]     alloc_id,
  input  logic                alloc_take,
  input  logic                header_write,
  input  logic [ID_W-1:0]     header_write_id,
  input  logic [63:0]         header_write_body,
  input  logic [HANDLE_W-1:0] header_write_handle,

  // Replayed headers
  output logic                replay_alloc_valid,
  output logic [ID_W-1:0]     replay_alloc_id,
  input  logic                replay_take,
  input  logic [HANDLE_W-1:0] replay_handle,
  input  logic [SLOT_W-1:0]   replay_slot,

  // Results: two lanes for new headers and one for replayed ones
  input  logic [1:0]          header_result,
  input  logic [1:0][ID_W-1:0] header_result_id,
  input  logic [1:0][63:0]    header_result_body,
  input  logic                replay_result,
  input  logic [ID_W-1:0]     replay_result_id,
  input  logic [63:0]         replay_result_body,
  output logic [SLOT_W-1:0]   replay_result_slot,
  output logic [INFLIGHT-1:0] replayed,

  // Releases
  input  logic                out_release,
  input  logic [ID_W-1:0]     out_release_id,
  input  logic                park_release,
  input  logic [ID_W-1:0]     park_release_id,

  // Reads for the result register, the park write and the resend, each by a
  // one-hot select that leaves from flops
  input  logic [INFLIGHT-1:0] out_read_select,
  output logic [DESC_W-1:0]   out_read,
  input  logic [INFLIGHT-1:0] park_read_select,
  output logic [DESC_W-1:0]   park_read,
  input  logic [INFLIGHT-1:0] resend_read_select,
  output logic [63:0]         resend_read,

  output logic                empty
);

  localparam int REPLAY_RESERVE = 4;

  logic [HANDLE_W-1:0] handle [INFLIGHT];
  logic [63:0]         body [INFLIGHT];
  logic [SLOT_W-1:0]   slot [INFLIGHT];
  logic [INFLIGHT-1:0] busy;

  // Busy flags
  logic [INFLIGHT-1:0] take_mask;
  logic [INFLIGHT-1:0] release_mask;

  // Releases come from the far end of the merge and are registered first.
  // The allocation sees a registered release at once, so an entry is offered
  // again no later than if the release had gone straight to the busy flags.
  logic                released;
  logic [INFLIGHT-1:0] release_q;
  logic [INFLIGHT-1:0] held;

  always_comb begin
    take_mask = '0;
    release_mask = '0;
    if (alloc_take) begin
      take_mask[alloc_id] = 1'b1;
    end
    if (replay_take) begin
      take_mask[replay_alloc_id] = 1'b1;
    end
    if (out_release) begin
      release_mask[out_release_id] = 1'b1;
    end
    if (park_release) begin
      release_mask[park_release_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= out_release || park_release;
    end
  end

  always_ff @(posedge clk) begin
    if (out_release || park_release) begin
      release_q <= release_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || alloc_take || replay_take || released) begin
      busy <= rst_n ? (busy | take_mask) & ~(released ? release_q : '0) : '0;
    end
  end

  assign held = busy & ~(released ? release_q : '0);
  assign empty = (held == '0);

  // Next free entries. Both offered entries count as taken, whether or not
  // they are, so that hdr_in_valid stays out of the allocation path. New
  // headers come from the bottom and replays from the top.
  logic [INFLIGHT-1:0] offered_mask;
  logic [INFLIGHT-1:0] free_pool;
  logic [31:0]         free_reversed;
  logic [4:0]          free_count;
  logic                low_found;
  logic [ID_W-1:0]     low_index;
  logic                high_found;
  logic [ID_W-1:0]     high_index;

  always_comb begin
    offered_mask = '0;
    if (alloc_valid) begin
      offered_mask[alloc_id] = 1'b1;
    end
    if (replay_alloc_valid) begin
      offered_mask[replay_alloc_id] = 1'b1;
    end
  end

  assign free_pool = ~(held | offered_mask);

  always_comb begin
    free_count = '0;
    free_reversed = '0;
    for (int e = 0; e < INFLIGHT; e++) begin
      free_count = free_count + {4'b0, free_pool[e]};
      free_reversed[INFLIGHT - 1 - e] = free_pool[e];
    end
  end

  lowest_one #(
    .WIDTH(32),
    .INDEX_W(5)
  ) u_low_free (
    .bits({8'b0, free_pool}),
    .found(low_found),
    .index(low_index)
  );

  lowest_one #(
    .WIDTH(32),
    .INDEX_W(5)
  ) u_high_free (
    .bits(free_reversed),
    .found(high_found),
    .index(high_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_id <= '0;
      replay_alloc_valid <= 1'b0;
      replay_alloc_id <= '0;
    end else begin
      alloc_valid <= low_found && (free_count > 5'(REPLAY_RESERVE));
      alloc_id <= low_index;
      replay_alloc_valid <= high_found;
      replay_alloc_id <= ID_W'(INFLIGHT - 1) - high_index;
    end
  end

  // One-hot selects for writes
  logic [INFLIGHT-1:0] header_select;
  logic [INFLIGHT-1:0] replay_select;
  logic [INFLIGHT-1:0] result_a_select;
  logic [INFLIGHT-1:0] result_b_select;
  logic [INFLIGHT-1:0] replay_result_select;

  always_comb begin
    for (int e = 0; e < INFLIGHT; e++) begin
      header_select[e] = header_write && (header_write_id == ID_W'(e));
      replay_select[e] = replay_take && (replay_alloc_id == ID_W'(e));
      result_a_select[e] = header_result[0] && (header_result_id[0] == ID_W'(e));
      result_b_select[e] = header_result[1] && (header_result_id[1] == ID_W'(e));
      replay_result_select[e] = replay_result && (replay_result_id == ID_W'(e));
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < INFLIGHT; e++) begin
      if (header_select[e] || replay_select[e]) begin
        handle[e] <= header_select[e] ? header_write_handle : replay_handle;
      end
      if (header_select[e] || result_a_select[e] || result_b_select[e] || replay_result_select[e]) begin
        body[e] <= ({64{header_select[e]}} & header_write_body)
                   | ({64{result_a_select[e]}} & header_result_body[0])
                   | ({64{result_b_select[e]}} & header_result_body[1])
                   | ({64{replay_result_select[e]}} & replay_result_body);
      end
      if (replay_select[e]) begin
        slot[e] <= replay_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || replay_take || alloc_take) begin
      replayed <= rst_n ? (replayed | replay_select) & ~(alloc_take ? (INFLIGHT'(1) << alloc_id) : '0) : '0;
    end
  end

  // Reads as AND-OR over the one-hot selects. Parks and resends get a read
  // each, because the choice between them on a shared read would fan out to
  // every select line in front of both destinations.
  always_comb begin
    out_read = '0;
    park_read = '0;
    resend_read = '0;
    replay_result_slot = '0;
    for (int e = 0; e < INFLIGHT; e++) begin
      out_read = out_read | ({DESC_W{out_read_select[e]}} & {body[e], handle[e]});
      park_read = park_read | ({DESC_W{park_read_select[e]}} & {body[e], handle[e]});
      resend_read = resend_read | ({64{resend_read_select[e]}} & body[e]);
      replay_result_slot = replay_result_slot | ({SLOT_W{replay_result_id == ID_W'(e)}} & slot[e]);
    end
  end

endmodule
