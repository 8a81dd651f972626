// Response registers of the four slices and everything that follows them.
// The dispatch and the slices' fixed latency leave at most two answers to new
// headers and one replayed result in the registers in any cycle. A result goes
// to res_out at once when nothing older waits, else through a FIFO of
// in-flight ids, and parks queue for the early-header buffer's write port.
module result_merge
  import rseq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Slice outputs
  input  logic [SLICES-1:0]                resp_valid,
  input  logic [SLICES-1:0][KIND_W-1:0]    resp_kind,
  input  logic [SLICES-1:0][ID_W-1:0]      resp_id,
  input  logic [SLICES-1:0][1:0]           resp_status,
  input  logic [SLICES-1:0]                resp_ack,
  input  logic [SLICES-1:0]                resp_error,
  input  logic [SLICES-1:0][63:0]          resp_data,
  input  logic [SLICES-1:0]                resp_evict,
  input  logic [SLICES-1:0][SET_W-1:0]     resp_set,
  input  logic [SLICES-1:0][TAG_W-1:0]     resp_tag,
  input  logic [SLICES-1:0][SLOT_W-1:0]    resp_slot,
  input  logic [SLICES-1:0]                resp_link_valid,
  input  logic [SLICES-1:0][SLOT_W-1:0]    resp_link,
  input  logic [SLICES-1:0]                resp_hold,
  input  logic [SLICES-1:0]                replay_valid,
  input  logic [SLICES-1:0][SLOT_W-1:0]    replay_head,
  input  logic [SLICES-1:0][SLOT_W-1:0]    replay_tail,
  input  logic [SLICES-1:0]                miss_valid,
  input  logic [SLICES-1:0][ENTRY_W-1:0]   miss_entry,
  input  logic [SLICES-1:0][SET_W-1:0]     miss_set,
  input  logic [SLICES-1:0][TAG_W-1:0]     miss_tag,
  input  logic [SLICES-1:0]                miss_idle,

  // Result out
  output logic                             res_out_valid,
  input  logic                             res_out_ready,
  output logic [DESC_W-1:0]                res_out_data,

  // In-flight table
  output logic [1:0]                       header_result,
  output logic [1:0][ID_W-1:0]             header_result_id,
  output logic [1:0][63:0]                 header_result_body,
  output logic                             replay_result,
  output logic [ID_W-1:0]                  replay_result_id,
  output logic [63:0]                      replay_result_body,
  input  logic [SLOT_W-1:0]                replay_result_slot,
  input  logic [INFLIGHT-1:0]              replayed,
  output logic [INFLIGHT-1:0]              out_read_select,
  input  logic [DESC_W-1:0]                out_read,
  output logic                             out_release,
  output logic [ID_W-1:0]                  out_release_id,
  output logic                             park,
  output logic [ID_W-1:0]                  park_id,
  output logic [INFLIGHT-1:0]              park_select,
  output logic                             parks_waiting,

  // Early-header buffer
  output logic [SLOT_W-1:0]                park_slot,
  output logic                             park_link_valid,
  output logic [SLOT_W-1:0]                park_link,
  output logic [SLICES-1:0]                park_seen,
  output logic                             slot_release,
  output logic [SLOT_W-1:0]                slot_release_id,
  output logic [SLICES-1:0]                replay_request,
  output logic [SLICES-1:0][SLOT_W-1:0]    replay_request_head,
  output logic [SLICES-1:0][SLOT_W-1:0]    replay_request_tail,
  output logic [5:0]                       replay_request_mark,
  output logic [5:0]                       parks_written,
  output logic [8:0]                       parked_headers,

  // Dispatch
  output logic [SLICES-1:0]                hold,
  output logic [SLICES-1:0]                slice_idle,
  output logic [1:0]                       retry,
  output logic [1:0][SLICE_W-1:0]          retry_slice,
  output logic [1:0][ID_W-1:0]             retry_id,
  output logic [SLICES-1:0]                header_answered,
  output logic [SLICES-1:0]                fill_finished,
  output logic [SLICES-1:0]                flush_finished,
  output logic [SLICES-1:0]                flush_evicted,

  // Context fetch
  output logic [SLICES-1:0]                miss_request,
  output logic [SLICES-1:0][ENTRY_W-1:0]   miss_request_entry,
  output logic [SLICES-1:0][SET_W-1:0]     miss_request_set,
  output logic [SLICES-1:0][TAG_W-1:0]     miss_request_tag,
  output logic [SLICES-1:0]                fill_done,
  output logic [SLICES-1:0]                fill_refused,

  // Victim buffer
  output logic                             evict_low,
  output logic [SLICE_W-1:0]               evict_low_slice,
  output logic [63:0]                      evict_low_data,
  output logic [SET_W-1:0]                 evict_set,
  output logic [TAG_W-1:0]                 evict_tag,
  output logic                             evict_high,
  output logic [63:0]                      evict_high_data,

  // Counter events
  output logic                             count_header,
  output logic                             count_hit,
  output logic [1:0]                       count_retries
);

  // Cycle 9: response registers. The kind is decoded on the way in, and a
  // result is sorted by whether its header was replayed, so that the choice
  // of the next result starts from flops.
  logic [SLICES-1:0]               new_result_q;
  logic [SLICES-1:0]               replay_result_q;
  logic [SLICES-1:0]               park_q;
  logic [SLICES-1:0]               retry_q;
  logic [SLICES-1:0]               fill_done_q;
  logic [SLICES-1:0]               fill_refused_q;
  logic [SLICES-1:0]               flush_done_q;
  logic [SLICES-1:0]               evict_high_q;
  logic [SLICES-1:0]               evict_low_q;
  logic [SLICES-1:0][ID_W-1:0]     id_q;
  logic [SLICES-1:0][1:0]          status_q;
  logic [SLICES-1:0]               ack_q;
  logic [SLICES-1:0]               error_q;
  logic [SLICES-1:0][63:0]         data_q;
  logic [SLICES-1:0]               evict_q;
  logic [SLICES-1:0][SET_W-1:0]    set_q;
  logic [SLICES-1:0][TAG_W-1:0]    tag_q;
  logic [SLICES-1:0][SLOT_W-1:0]   slot_q;
  logic [SLICES-1:0]               link_valid_q;
  logic [SLICES-1:0][SLOT_W-1:0]   link_q;
  logic [SLICES-1:0][INFLIGHT-1:0] id_select_q;
  logic [SLICES-1:0]               replay_valid_q;
  logic [SLICES-1:0]               miss_valid_q;
  logic [SLICES-1:0]               resp_result;
  logic [SLICES-1:0]               resp_replayed;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      resp_result[s] = resp_valid[s] && (resp_kind[s] == KIND_RESULT);
      resp_replayed[s] = replayed[resp_id[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_result_q <= '0;
      replay_result_q <= '0;
      park_q <= '0;
      retry_q <= '0;
      fill_done_q <= '0;
      fill_refused_q <= '0;
      flush_done_q <= '0;
      evict_high_q <= '0;
      evict_low_q <= '0;
      replay_valid_q <= '0;
      miss_valid_q <= '0;
      hold <= '1;
      slice_idle <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        new_result_q[s] <= resp_result[s] && !resp_replayed[s];
        replay_result_q[s] <= resp_result[s] && resp_replayed[s];
        park_q[s] <= resp_valid[s] && (resp_kind[s] == KIND_PARK);
        retry_q[s] <= resp_valid[s] && (resp_kind[s] == KIND_RETRY);
        fill_done_q[s] <= resp_valid[s] && (resp_kind[s] == KIND_FILL_DONE);
        fill_refused_q[s] <= resp_valid[s] && (resp_kind[s] == KIND_FILL_REFUSED);
        flush_done_q[s] <= resp_valid[s] && (resp_kind[s] == KIND_FLUSH_DONE);
        evict_high_q[s] <= resp_valid[s] && (resp_kind[s] == KIND_EVICT_HIGH);
        evict_low_q[s] <= resp_valid[s] && resp_evict[s]
                          && (resp_kind[s] == KIND_FILL_DONE || resp_kind[s] == KIND_FLUSH_DONE);
      end
      replay_valid_q <= replay_valid;
      miss_valid_q <= miss_valid;
      hold <= resp_hold;
      slice_idle <= miss_idle;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (resp_valid[s]) begin
        id_q[s] <= resp_id[s];
        status_q[s] <= resp_status[s];
        ack_q[s] <= resp_ack[s];
        error_q[s] <= resp_error[s];
        data_q[s] <= resp_data[s];
        evict_q[s] <= resp_evict[s];
        set_q[s] <= resp_set[s];
        tag_q[s] <= resp_tag[s];
        slot_q[s] <= resp_slot[s];
        link_valid_q[s] <= resp_link_valid[s];
        link_q[s] <= resp_link[s];
        for (int e = 0; e < INFLIGHT; e++) begin
          id_select_q[s][e] <= (resp_id[s] == ID_W'(e));
        end
      end
      if (replay_valid[s]) begin
        replay_request_head[s] <= replay_head[s];
        replay_request_tail[s] <= replay_tail[s];
      end
      if (miss_valid[s]) begin
        miss_request_entry[s] <= miss_entry[s];
        miss_request_set[s] <= miss_set[s];
        miss_request_tag[s] <= miss_tag[s];
      end
    end
  end

  assign replay_request = replay_valid_q;
  assign miss_request = miss_valid_q;

  // Sort the answers into lanes
  logic [SLICES-1:0] on_header_lane;
  logic [SLICES-1:0] on_replay_lane;
  logic [SLICES-1:0] low_beat;
  logic [SLICES-1:0] high_beat;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      on_replay_lane[s] = replay_result_q[s];
      on_header_lane[s] = new_result_q[s] || park_q[s] || retry_q[s];
      fill_done[s] = fill_done_q[s];
      fill_refused[s] = fill_refused_q[s];
      fill_finished[s] = fill_done_q[s] || fill_refused_q[s];
      flush_finished[s] = flush_done_q[s];
      flush_evicted[s] = flush_done_q[s] && evict_q[s];
      low_beat[s] = evict_low_q[s];
      high_beat[s] = evict_high_q[s];
    end
  end

  assign header_answered = on_header_lane;
  assign park_seen = park_q;

  // Two header lanes, the lowest and the highest slice with an answer. The
  // lanes and the direct result below are chosen from the answers on their
  // way into the response registers, so that their selects leave from flops.
  // Each slice's id is decoded into a one-hot table select on its way in as
  // well, and the direct result's select is formed from those registers: the
  // outer slices' resp_id comes from about 280 um away, which left no time
  // for the replayed-flag lookup, the choice and the decode together.
  logic [SLICES-1:0]       new_next;
  logic [SLICES-1:0]       header_next;
  logic [SLICES-1:0]       lane_a_next;
  logic [SLICES-1:0]       lane_b_next;
  logic [SLICES-1:0]       direct_next;
  logic                    higher_seen;
  logic [1:0][SLICES-1:0]  lane_select;
  logic [SLICES-1:0]       direct;
  logic [INFLIGHT-1:0]     direct_select;
  logic [1:0]              lane_valid;
  logic [1:0][SLICE_W-1:0] lane_slice;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      new_next[s] = resp_result[s] && !resp_replayed[s];
      header_next[s] = new_next[s]
                       || (resp_valid[s] && (resp_kind[s] == KIND_PARK || resp_kind[s] == KIND_RETRY));
    end
    lane_a_next = header_next & ~(header_next - 1'b1);
    higher_seen = 1'b0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      lane_b_next[s] = header_next[s] && !higher_seen && !lane_a_next[s];
      higher_seen = higher_seen || header_next[s];
    end
    direct_next = (new_next == '0) ? (resp_result & ~new_next) : (new_next & ~(new_next - 1'b1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= '0;
      direct <= '0;
    end else begin
      lane_select <= {lane_b_next, lane_a_next};
      direct <= direct_next;
    end
  end

  always_comb begin
    direct_select = '0;
    for (int s = 0; s < SLICES; s++) begin
      direct_select = direct_select | ({INFLIGHT{direct[s]}} & id_select_q[s]);
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_valid[l] = (lane_select[l] != '0);
      lane_slice[l] = '0;
      for (int s = 0; s < SLICES; s++) begin
        lane_slice[l] = lane_slice[l] | ({SLICE_W{lane_select[l][s]}} & SLICE_W'(s));
      end
    end
  end

  // Replayed result and eviction beats, each from at most one slice
  logic               replay_found;
  logic [SLICE_W-1:0] replay_slice;
  logic               low_found;
  logic [SLICE_W-1:0] low_slice;
  logic               high_found;
  logic [SLICE_W-1:0] high_slice;

  lowest_one #(
    .WIDTH(SLICES),
    .INDEX_W(SLICE_W)
  ) u_replay_lane (
    .bits(on_replay_lane),
    .found(replay_found),
    .index(replay_slice)
  );

  lowest_one #(
    .WIDTH(SLICES),
    .INDEX_W(SLICE_W)
  ) u_low_beat (
    .bits(low_beat),
    .found(low_found),
    .index(low_slice)
  );

  lowest_one #(
    .WIDTH(SLICES),
    .INDEX_W(SLICE_W)
  ) u_high_beat (
    .bits(high_beat),
    .found(high_found),
    .index(high_slice)
  );

  assign evict_low = low_found;
  assign evict_low_slice = low_slice;

  // The beats are one-hot, so their data are picked by AND-OR from flops
  always_comb begin
    evict_low_data = '0;
    evict_set = '0;
    evict_tag = '0;
    evict_high_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      evict_low_data = evict_low_data | ({64{low_beat[s]}} & data_q[s]);
      evict_set = evict_set | ({SET_W{low_beat[s]}} & set_q[s]);
      evict_tag = evict_tag | ({TAG_W{low_beat[s]}} & tag_q[s]);
      evict_high_data = evict_high_data | ({64{high_beat[s]}} & data_q[s]);
    end
  end

  assign evict_high = high_found;

  // Result bodies in the layout of res_out_data[127:64]. A failed fetch gives
  // zeros besides the error flag.
  localparam int BODY_LSB = DESC_W - 64;

  function automatic logic [63:0] result_fields(input logic [1:0] status, input logic ack,
                                                input logic error, input logic [63:0] data);
    logic [63:0] fields;
    fields = '0;
    if (error) begin
      fields[RES_ERROR_BIT - BODY_LSB] = 1'b1;
    end else begin
      fields[RES_EXPECTED_LSB - BODY_LSB +: PSN_W] = data[PSN_W-1:0];
      fields[RES_STATUS_LSB - BODY_LSB +: 2] = status;
      fields[RES_ACK_BIT - BODY_LSB] = ack;
      fields[RES_BITMAP_LSB - BODY_LSB +: RES_BITMAP_W] = data[PSN_W +: RES_BITMAP_W];
    end
    return fields;
  endfunction

  logic [SLICES-1:0][63:0] slice_body;
  logic [1:0]              lane_result;
  logic [1:0]              lane_park;
  logic [1:0][ID_W-1:0]    lane_id;
  logic [1:0][63:0]        lane_body;
  logic [ID_W-1:0]         replay_id;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_body[s] = result_fields(status_q[s], ack_q[s], error_q[s], data_q[s]);
    end
    for (int l = 0; l < 2; l++) begin
      lane_id[l] = id_q[lane_slice[l]];
      lane_result[l] = lane_valid[l] && new_result_q[lane_slice[l]];
      lane_park[l] = lane_valid[l] && park_q[lane_slice[l]];
      retry[l] = lane_valid[l] && retry_q[lane_slice[l]];
      lane_body[l] = slice_body[lane_slice[l]];
    end
  end

  assign header_result = lane_result;
  assign header_result_id = lane_id;
  assign header_result_body = lane_body;
  assign replay_id = id_q[replay_slice];
  assign replay_result = replay_found;
  assign replay_result_id = replay_id;
  assign replay_result_body = slice_body[replay_slice];
  assign retry_slice = lane_slice;
  assign retry_id = lane_id;
  assign count_retries = {1'b0, retry[0]} + {1'b0, retry[1]};

  // Parks queue for the buffer's single write port. A replay request is marked
  // with the number of parks queued up to its own cycle.
  localparam int PARK_W = ID_W + SLOT_W + 1 + SLOT_W;

  logic [1:0][PARK_W-1:0] park_entry;
  logic [PARK_W-1:0]      park_head;
  logic                   parks_next_nonempty;
  logic [PARK_W-1:0]      park_next_head;
  logic [5:0]             parks_queued;
  logic [1:0]             park_count;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      park_entry[l] = {lane_id[l], slot_q[lane_slice[l]], link_valid_q[lane_slice[l]], link_q[lane_slice[l]]};
    end
  end

  assign park_count = {1'b0, lane_park[0]} + {1'b0, lane_park[1]};

  // A resend goes out beside a new header only while this queue is empty,
  // but its park comes back about nine cycles later. The pairs sent in that
  // time can leave about nine parks queued beyond the one written each cycle,
  // which overflowed eight entries, so the queue has sixteen.
  gather_fifo #(
    .WIDTH(PARK_W),
    .PORTS(2),
    .DEPTH(16),
    .POINTER_W(4)
  ) u_parks (
    .clk(clk),
    .rst_n(rst_n),
    .push(lane_park),
    .push_data(park_entry),
    .pop(park),
    .nonempty(park),
    .head_data(park_head),
    .next_nonempty(parks_next_nonempty),
    .next_head_data(park_next_head)
  );

  // The head's table select is decoded on the way into flops, because it
  // drives the park read across the spine
  always_ff @(posedge clk) begin
    if (parks_next_nonempty) begin
      for (int e = 0; e < INFLIGHT; e++) begin
        park_select[e] <= (park_next_head[PARK_W-1 -: ID_W] == ID_W'(e));
      end
    end
  end

  assign parks_waiting = park;
  assign park_id = park_head[PARK_W-1 -: ID_W];
  assign park_slot = park_head[SLOT_W + 1 +: SLOT_W];
  assign park_link_valid = park_head[SLOT_W];
  assign park_link = park_head[SLOT_W-1:0];
  assign replay_request_mark = parks_queued + {4'b0, park_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parks_queued <= '0;
      parks_written <= '0;
    end else begin
      parks_queued <= replay_request_mark;
      parks_written <= parks_written + {5'b0, park};
    end
  end

  // A replayed header's result frees its slot. The release leaves from flops
  // a cycle later, because the free flags sit across the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= replay_result;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_result) begin
      slot_release_id <= replay_result_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_headers <= '0;
    end else if (park != slot_release) begin
      parked_headers <= park ? parked_headers + 1'b1 : parked_headers - 1'b1;
    end
  end

  // Result order: the FIFO first, else the first result straight out. That
  // result is the lowest slice's answer to a new header, else the replayed
  // one, which is the first of the lanes' candidates below, taken here from
  // the registered kinds without going through the lanes.
  logic              direct_found;
  logic              direct_replayed;
  logic [ID_W-1:0]   direct_id;
  logic [63:0]       direct_body;

  assign direct_replayed = (new_result_q == '0);
  assign direct_found = (new_result_q != '0) || (replay_result_q != '0);

  always_comb begin
    direct_id = '0;
    direct_body = '0;
    for (int s = 0; s < SLICES; s++) begin
      direct_id = direct_id | ({ID_W{direct[s]}} & id_q[s]);
      direct_body = direct_body | ({64{direct[s]}} & slice_body[s]);
    end
  end

  // Results that cannot go straight out wait in the FIFO in lane order. The
  // output stage takes a result whenever its second register is empty, so
  // res_out_ready reaches no further than the output stage.
  logic              out_load;
  logic              fifo_nonempty;
  logic [ID_W-1:0]   fifo_head;
  logic              fifo_next_nonempty;
  logic [ID_W-1:0]   fifo_next_head;
  logic [INFLIGHT-1:0] fifo_head_select;
  logic [2:0]        candidate;
  logic [2:0]        first_candidate;
  logic [2:0]        fifo_push;
  logic              taken;
  logic [ID_W-1:0]   taken_id;
  logic [63:0]       taken_body;
  logic              taken_hit;
  logic [DESC_W-1:0] taken_result;

  assign candidate = {replay_result, lane_result};
  assign first_candidate = candidate & ~(candidate - 1'b1);
  assign fifo_push = fifo_nonempty ? candidate : (candidate & ~(out_load ? first_candidate : 3'b000));

  gather_fifo #(
    .WIDTH(ID_W),
    .PORTS(3),
    .DEPTH(32),
    .POINTER_W(5)
  ) u_result_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(fifo_push),
    .push_data({replay_id, lane_id[1], lane_id[0]}),
    .pop(out_load && fifo_nonempty),
    .nonempty(fifo_nonempty),
    .head_data(fifo_head),
    .next_nonempty(fifo_next_nonempty),
    .next_head_data(fifo_next_head)
  );

  always_ff @(posedge clk) begin
    if (fifo_next_nonempty && (out_load || !fifo_nonempty)) begin
      for (int e = 0; e < INFLIGHT; e++) begin
        fifo_head_select[e] <= (fifo_next_head == ID_W'(e));
      end
    end
  end

  always_comb begin
    if (fifo_nonempty) begin
      taken_id = fifo_head;
      out_read_select = fifo_head_select;
      taken_body = out_read[DESC_W-1:BODY_LSB];
      taken_hit = ((replayed & fifo_head_select) == '0) && !out_read[RES_ERROR_BIT];
    end else begin
      taken_id = direct_id;
      out_read_select = direct_select;
      taken_body = direct_body;
      taken_hit = !direct_replayed && !direct_body[RES_ERROR_BIT - BODY_LSB];
    end
  end

  assign taken = fifo_nonempty || direct_found;
  assign taken_result = {taken_body, out_read[HANDLE_W-1:0]};
  assign out_release = out_load && taken;
  assign out_release_id = taken_id;

  // Cycle 10: result register, with a second register behind it that holds
  // a result taken in a cycle in which the receive DMA was not ready
  logic              out_valid_q;
  logic              out_hit_q;
  logic              out_move;
  logic              spare_valid;
  logic              spare_hit;
  logic [DESC_W-1:0] spare_result;

  assign out_load = !spare_valid;
  assign out_move = !out_valid_q || res_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_move) begin
        out_valid_q <= spare_valid || out_release;
      end
      spare_valid <= spare_valid ? !out_move : (out_release && !out_move);
    end
  end

  always_ff @(posedge clk) begin
    if (out_move && spare_valid) begin
      res_out_data <= spare_result;
      out_hit_q <= spare_hit;
    end else if (out_move && out_release) begin
      res_out_data <= taken_result;
      out_hit_q <= taken_hit;
    end
    if (!out_move && out_release) begin
      spare_result <= taken_result;
      spare_hit <= taken_hit;
    end
  end

  assign res_out_valid = out_valid_q && rst_n;

  // Counter events leave from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_header <= 1'b0;
      count_hit <= 1'b0;
    end else begin
      count_header <= res_out_valid && res_out_ready;
      count_hit <= res_out_valid && res_out_ready && out_hit_q;
    end
  end

  // The dispatch and the slices' fixed latency keep every lane to its answers
  logic [SLICES-1:0] header_rest;

  assign header_rest = on_header_lane & (on_header_lane - 1'b1);

  // Checks start once the synchronized reset has been seen
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(checks_on)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ((header_rest & (header_rest - 1'b1)) == '0);
      assert ((on_replay_lane & (on_replay_lane - 1'b1)) == '0);
      assert ((low_beat & (low_beat - 1'b1)) == '0);
      assert ((high_beat & (high_beat - 1'b1)) == '0);
    end
  end

endmodule
