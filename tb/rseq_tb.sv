// Rosarno-SEQ top-level testbench, written from the interface specification
module rseq_tb;
  import rseq_pkg::*;
  import rseq_tb_pkg::*;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Header in and result out
  logic                    hdr_in_valid = 1'b0;
  logic                    hdr_in_ready;
  logic [DESC_W-1:0]       hdr_in_data = '0;
  logic                    res_out_valid;
  logic                    res_out_ready = 1'b1;
  logic [DESC_W-1:0]       res_out_data;

  // AXI
  logic [AXI_RID_W-1:0]    axi_arid;
  logic [AXI_ADDR_W-1:0]   axi_araddr;
  logic                    axi_arvalid;
  logic                    axi_arready = 1'b0;
  logic [AXI_RID_W-1:0]    axi_rid = '0;
  logic [AXI_DATA_W-1:0]   axi_rdata = '0;
  logic [1:0]              axi_rresp = '0;
  logic                    axi_rvalid = 1'b0;
  logic                    axi_rready;
  logic [AXI_WID_W-1:0]    axi_awid;
  logic [AXI_ADDR_W-1:0]   axi_awaddr;
  logic                    axi_awvalid;
  logic                    axi_awready = 1'b0;
  logic [AXI_DATA_W-1:0]   axi_wdata;
  logic                    axi_wvalid;
  logic                    axi_wready = 1'b0;
  logic [AXI_WID_W-1:0]    axi_bid = '0;
  logic [1:0]              axi_bresp = '0;
  logic                    axi_bvalid = 1'b0;
  logic                    axi_bready;

  // Register port
  logic                    csr_req = 1'b0;
  logic                    csr_write = 1'b0;
  logic [CSR_ADDR_W-1:0]   csr_addr = '0;
  logic [CSR_DATA_W-1:0]   csr_wdata = '0;
  logic                    csr_ack;
  logic [CSR_DATA_W-1:0]   csr_rdata;

  // Scan, held off
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [TOP_CHAINS-1:0]   scan_in = '0;
  logic [TOP_CHAINS-1:0]   scan_out;

  rseq_top dut (.*);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam logic [63:0] FAR_FUTURE = 64'hFFFF_FFFF_FFFF_FFFF;

  // Core period from +period_ns, with an odd picosecond in the low phase
  real core_high_ns;
  real core_low_ns;

  initial begin
    real period_ns = 0.909;
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------
  // Run bookkeeping

  string test_name = "workload";
  bit unit_started = 0;
  longint unsigned cycle = 0;
  int errors = 0;
  longint unsigned checks = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void finish_run();
    $display("SUMMARY %s: %0d checks, %0d errors, %0d headers accepted, %0d results, %0d reads, %0d writes, %0d cycles",
             test_name, checks, errors, total_accepted, total_results, total_reads, total_writes, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge core_clk) begin
    if (errors >= 25) begin
      $display("Stopping after %0d errors", errors);
      finish_run();
    end
  end

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  peer_state peers[logic [KEY_W-1:0]];
  logic [KEY_W-1:0] handle_key[logic [HANDLE_W-1:0]];
  context_t host[logic [KEY_W-1:0]];
  logic [7:0] ack_interval = ACK_INTERVAL_RESET;
  logic [AXI_ADDR_W-1:0] context_base = '0;

  longint unsigned total_accepted = 0;
  longint unsigned total_results = 0;
  longint unsigned total_reads = 0;
  longint unsigned total_writes = 0;
  longint unsigned headers_waiting = 0;
  longint unsigned last_latency = 0;

  // Counts since the last core reset, for the counter registers
  longint unsigned results_since_reset = 0;
  longint unsigned reads_since_reset = 0;
  longint unsigned read_errors_since_reset = 0;
  longint unsigned writes_ok_since_reset = 0;
  longint unsigned write_errors_since_reset = 0;
  longint unsigned status_count[4] = '{default: 0};
  longint unsigned error_results = 0;

  // Per key and per handle, for the directed cases
  int key_reads[logic [KEY_W-1:0]];
  int key_writes[logic [KEY_W-1:0]];
  longint unsigned first_read_answer[logic [KEY_W-1:0]];
  longint unsigned accepted_at[logic [HANDLE_W-1:0]];
  longint unsigned answered_at[logic [HANDLE_W-1:0]];

  // Directed cases compare with the expected file too
  bit case_mode = 0;
  logic [DESC_W-1:0] case_expected[logic [31:0]];
  int case_matched = 0;

  // Flush watch: the first header after a flush sees every context in host memory
  bit flush_watch = 0;
  bit flush_watch_armed = 0;

  function automatic context_t host_context(logic [KEY_W-1:0] key);
    if (host.exists(key)) return host[key];
    return initial_context(key);
  endfunction

  function automatic peer_state peer_of(logic [KEY_W-1:0] key);
    peer_state peer;
    if (peers.exists(key)) return peers[key];
    peer = new(key, host_context(key));
    peers[key] = peer;
    return peer;
  endfunction

  // Phase statistics of header acceptance
  bit phase_on = 0;
  longint unsigned phase_count = 0;
  longint unsigned phase_first = 0;
  longint unsigned phase_last = 0;
  bit window_on = 0;
  longint unsigned window_accepted = 0;
  longint unsigned window_reads[SLICES] = '{default: 0};
  longint unsigned window_writes = 0;

  function automatic void accept_header(header_t header);
    peer_state peer;
    waiting_t entry;
    if (flush_watch) flush_end_check();
    peer = peer_of(header.key);
    if (handle_key.exists(header.handle)) begin
      fail($sformatf("bench reused handle %h", header.handle));
    end
    handle_key[header.handle] = header.key;
    entry.handle = header.handle;
    entry.psn = header.psn;
    entry.accepted_cycle = cycle;
    peer.waiting.push_back(entry);
    peer.accepted++;
    total_accepted++;
    headers_waiting++;
    accepted_at[header.handle] = cycle;
    if (phase_on) begin
      if (phase_count == 0) phase_first = cycle;
      phase_last = cycle;
      phase_count++;
    end
    if (window_on) window_accepted++;
  endfunction

  function automatic void check_result(result_t result);
    peer_state peer;
    logic [KEY_W-1:0] key;
    waiting_t entry;
    int position = -1;
    checks++;
    total_results++;
    results_since_reset++;
    answered_at[result.handle] = cycle;

    if (case_mode) begin
      checks++;
      if (!case_expected.exists(result.handle[31:0])) begin
        fail($sformatf("result with handle %h is not in the case file", result.handle));
      end else begin
        if (case_expected[result.handle[31:0]] !== result) begin
          fail($sformatf("case result for handle %h is %h, file expects %h", result.handle, result, case_expected[result.handle[31:0]]));
        end else begin
          case_matched++;
        end
        case_expected.delete(result.handle[31:0]);
      end
    end

    if (!handle_key.exists(result.handle)) begin
      fail($sformatf("result with handle %h that belongs to no waiting header", result.handle));
      return;
    end
    key = handle_key[result.handle];
    handle_key.delete(result.handle);
    peer = peers[key];
    foreach (peer.waiting[index]) begin
      if (peer.waiting[index].handle == result.handle) begin
        position = index;
        break;
      end
    end
    if (position != 0) begin
      fail($sformatf("key %h: result for handle %h overtook %0d older headers of the same key (first %h)",
                     key, result.handle, position, peer.waiting[0].handle));
    end
    entry = peer.waiting[position];
    peer.waiting.delete(position);
    headers_waiting--;
    last_latency = cycle - entry.accepted_cycle;

    if (result.error) begin
      error_results++;
      if (!peer.fetch_failed) begin
        fail($sformatf("key %h handle %h: error result although the last fetch of the key did not fail", key, result.handle));
      end
      if (result.status != 0 || result.expected != 0 || result.ack != 0 || result.bitmap != 0) begin
        fail($sformatf("key %h handle %h: error result with non-zero fields %h", key, result.handle, result));
      end
    end else begin
      check_t step = sequence_check(peer.state, entry.psn, ack_interval);
      result_t expected = result_of(step, result.handle);
      if (peer.fetch_failed) begin
        fail($sformatf("key %h handle %h: result without error after a failed fetch and before a new one", key, result.handle));
      end
      if (result !== expected) begin
        fail($sformatf("key %h handle %h psn %h: got %s E=%h ack=%b bitmap=%h, expected %s E=%h ack=%b bitmap=%h (context E=%h B=%h C=%0d)",
                       key, result.handle, entry.psn,
                       status_name(result.status), result.expected, result.ack, result.bitmap,
                       status_name(expected.status), expected.expected, expected.ack, expected.bitmap,
                       peer.state.expected, peer.state.bitmap, peer.state.credit));
      end
      status_count[step.status]++;
      peer.state = step.next;
    end
    peer.answered++;
    if (peer.reload_due && peer.answered == peer.reload_after) begin
      peer.state = peer.reload_state;
      peer.reload_due = 0;
    end
  endfunction

  // A written-back context must be the key's context after some prefix of its waiting headers
  function automatic bit written_prefix(peer_state peer, context_t data, output int unsigned prefix);
    context_t state = peer.state;
    bit found = 0;
    if (state == data) begin
      found = 1;
      prefix = peer.answered;
    end
    foreach (peer.waiting[index]) begin
      check_t step = sequence_check(state, peer.waiting[index].psn, ack_interval);
      state = step.next;
      if (state == data) begin
        found = 1;
        prefix = peer.answered + index + 1;
      end
    end
    return found;
  endfunction

  // A failed write-back loses the context: after its prefix the key continues from the older copy
  function automatic void lose_context(peer_state peer, int unsigned prefix);
    if (peer.answered > prefix) begin
      fail($sformatf("key %h: %0d results used its context after the write-back that failed", peer.key, peer.answered - prefix));
    end else if (peer.answered == prefix) begin
      peer.state = host_context(peer.key);
    end else begin
      peer.reload_due = 1;
      peer.reload_after = prefix;
      peer.reload_state = host_context(peer.key);
    end
  endfunction

  function automatic void flush_end_check();
    int unfinished = 0;
    flush_watch = 0;
    check(writes.size() == 0 && write_addresses.size() == 0 && write_data.size() == 0 && !axi_bvalid,
          $sformatf("a header was accepted after the flush with %0d write-backs still outstanding", writes.size() + write_addresses.size()));
    foreach (peers[key]) begin
      if (peers[key].waiting.size() != 0) unfinished++;
      checks++;
      if (peers[key].waiting.size() == 0 && host_context(key) != peers[key].state) begin
        fail($sformatf("after the flush, host memory holds %h for key %h, expected %h", host_context(key), key, peers[key].state));
      end
    end
    check(unfinished == 0, $sformatf("a header was accepted after the flush while %0d keys still had headers waiting", unfinished));
  endfunction

  // Everything in flight is dropped; the unit starts again from host memory
  function automatic void scoreboard_core_reset();
    foreach (peers[key]) begin
      headers_waiting -= peers[key].waiting.size();
      peers[key].waiting.delete();
      peers[key].state = host_context(key);
      peers[key].accepted = 0;
      peers[key].answered = 0;
      peers[key].fetch_failed = 0;
      peers[key].reload_due = 0;
    end
    handle_key.delete();
    headers_waiting = 0;
    ack_interval = ACK_INTERVAL_RESET;
    context_base = '0;
    results_since_reset = 0;
    reads_since_reset = 0;
    read_errors_since_reset = 0;
    writes_ok_since_reset = 0;
    write_errors_since_reset = 0;
  endfunction

  // ------------------------------------------------------------------
  // Header driver and traffic generator

  typedef struct {
    header_t           header;
    longint unsigned   not_before;
  } queued_t;

  typedef struct {
    logic [KEY_W-1:0]  key;
    longint unsigned   since;
  } line_t;

  localparam int SETS_LAST = (1 << SET_W) - 1;

  queued_t send_queue[$];
  logic [HANDLE_W-1:0] next_handle = {32'h7E57_0000, 32'h0};
  logic [TAG_W-1:0] next_tag = '0;
  logic [PSN_W-1:0] next_psn[logic [KEY_W-1:0]];

  bit traffic_on = 0;
  int traffic_interval = 1;
  int traffic_offer_pct = 100;
  int new_peer_pct = 10;
  int odd_psn_pct = 0;
  int hot_age = 1300;
  longint unsigned next_offer = 0;
  logic [SET_W-1:0] traffic_sets[SLICES][$];
  line_t set_lines[1024][$];

  function automatic logic [KEY_W-1:0] fresh_key(int slice, int set);
    logic [KEY_W-1:0] key = key_of(slice, set, next_tag);
    next_tag++;
    next_psn[key] = initial_context(key).expected;
    return key;
  endfunction

  function automatic header_t make_header(logic [KEY_W-1:0] key, logic [PSN_W-1:0] psn);
    header_t header;
    header.key = key;
    header.psn = psn;
    header.handle = next_handle;
    next_handle++;
    return header;
  endfunction

  function automatic void send(logic [KEY_W-1:0] key, logic [PSN_W-1:0] psn, longint unsigned not_before = 0);
    queued_t item;
    item.header = make_header(key, psn);
    item.not_before = not_before;
    send_queue.push_back(item);
  endfunction

  // Next in-order PSN of the key, as the generator tracks it
  function automatic void send_next(logic [KEY_W-1:0] key, longint unsigned not_before = 0);
    if (!next_psn.exists(key)) next_psn[key] = initial_context(key).expected;
    send(key, next_psn[key], not_before);
    next_psn[key]++;
  endfunction

  function automatic void choose_traffic_sets(int per_slice);
    for (int slice = 0; slice < SLICES; slice++) begin
      traffic_sets[slice].delete();
      while (traffic_sets[slice].size() < per_slice) begin
        logic [SET_W-1:0] set = SET_W'($urandom_range(SETS_LAST));
        bit taken = 0;
        foreach (traffic_sets[slice][index]) begin
          if (traffic_sets[slice][index] == set) taken = 1;
        end
        if (!taken) traffic_sets[slice].push_back(set);
      end
    end
  endfunction

  function automatic logic [KEY_W-1:0] traffic_peer(int slice, int set, longint unsigned since);
    logic [KEY_W-1:0] key = fresh_key(slice, set);
    line_t line;
    line.key = key;
    line.since = since;
    set_lines[slice * 256 + set].push_back(line);
    if (set_lines[slice * 256 + set].size() > 6) void'(set_lines[slice * 256 + set].pop_front());
    return key;
  endfunction

  // One of the two newest keys of a set whose fill is long done
  function automatic bit hot_peer(int slice, int set, output logic [KEY_W-1:0] key);
    int line_index = slice * 256 + set;
    int seen = 0;
    int pick = $urandom_range(1);
    for (int index = set_lines[line_index].size() - 1; index >= 0; index--) begin
      if (set_lines[line_index][index].since + hot_age <= cycle) begin
        key = set_lines[line_index][index].key;
        if (seen == pick) return 1;
        seen++;
      end
    end
    return seen > 0;
  endfunction

  function automatic header_t generate_header();
    logic [KEY_W-1:0] key;
    logic [PSN_W-1:0] psn;
    bit found = 0;
    int slice;
    int set;
    if ($urandom_range(99) >= new_peer_pct) begin
      for (int attempt = 0; attempt < 8 && !found; attempt++) begin
        slice = $urandom_range(SLICES - 1);
        set = traffic_sets[slice][$urandom_range(traffic_sets[slice].size() - 1)];
        found = hot_peer(slice, set, key);
      end
    end
    if (!found) begin
      slice = $urandom_range(SLICES - 1);
      set = traffic_sets[slice][$urandom_range(traffic_sets[slice].size() - 1)];
      key = traffic_peer(slice, set, cycle);
    end
    psn = next_psn[key];
    if ($urandom_range(99) < odd_psn_pct) begin
      psn = psn + PSN_W'($urandom_range(76)) - PSN_W'(8);
    end else begin
      next_psn[key] = psn + 1'b1;
    end
    return make_header(key, psn);
  endfunction

  function automatic bit next_header(output header_t header);
    if (traffic_on && cycle >= next_offer) begin
      next_offer = next_offer + traffic_interval;
      if (next_offer <= cycle) next_offer = cycle + 1;
      if ($urandom_range(99) < traffic_offer_pct) begin
        header = generate_header();
        return 1;
      end
    end
    if (send_queue.size() != 0 && send_queue[0].not_before <= cycle) begin
      header = send_queue.pop_front().header;
      return 1;
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    header_t header;
    if (unit_started && hdr_in_valid && hdr_in_ready) accept_header(hdr_in_data);
    if (!hdr_in_valid || hdr_in_ready) begin
      if (next_header(header)) begin
        hdr_in_valid <= 1'b1;
        hdr_in_data <= header;
      end else begin
        hdr_in_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Result side

  int result_ready_pct = 100;

  always @(posedge core_clk) begin
    // Outputs mean nothing before the first reset has acted
    if (unit_started && res_out_valid && res_out_ready) check_result(res_out_data);
    res_out_ready <= ($urandom_range(99) < result_ready_pct);
  end

  // ------------------------------------------------------------------
  // AXI host memory

  typedef struct {
    logic [AXI_RID_W-1:0] id;
    logic [KEY_W-1:0]     key;
    longint unsigned      due;
    longint unsigned      order;
    logic [1:0]           resp;
  } read_t;

  typedef struct {
    logic [AXI_WID_W-1:0] id;
    logic [KEY_W-1:0]     key;
  } write_address_t;

  typedef struct {
    logic [AXI_WID_W-1:0] id;
    logic [KEY_W-1:0]     key;
    context_t             data;
    longint unsigned      due;
    logic [1:0]           resp;
    int unsigned          prefix;
  } write_t;

  int read_latency = 1000;
  int read_jitter = 64;
  int write_latency = 200;
  int axi_ready_pct = 100;

  // AWREADY can wait for the write's W beat, offered or already taken
  typedef enum {AW_READY_FREE, AW_READY_WITH_W, AW_READY_AFTER_W} aw_ready_rule_t;
  aw_ready_rule_t aw_ready_rule = AW_READY_FREE;

  read_t reads[$];
  read_t read_beat;
  write_address_t write_addresses[$];
  logic [AXI_DATA_W-1:0] write_data[$];
  write_t writes[$];
  write_t write_beat;
  bit read_id_busy[1 << AXI_RID_W] = '{default: 0};
  bit write_id_busy[1 << AXI_WID_W] = '{default: 0};
  int read_key_busy[logic [KEY_W-1:0]];
  int write_key_busy[logic [KEY_W-1:0]];
  logic [1:0] read_error_once[logic [KEY_W-1:0]];
  logic [1:0] write_error_once[logic [KEY_W-1:0]];
  bit read_hold[logic [KEY_W-1:0]];
  int write_hold[logic [KEY_W-1:0]];
  longint unsigned last_read_request[logic [KEY_W-1:0]];
  longint unsigned last_write_answer[logic [KEY_W-1:0]];
  longint unsigned read_order = 0;
  longint unsigned reads_out_of_order = 0;
  logic [KEY_W-1:0] written_keys[$];
  longint unsigned read_times[SLICES][$];

  function automatic bit address_key(logic [AXI_ADDR_W-1:0] address, output logic [KEY_W-1:0] key);
    logic [AXI_ADDR_W-1:0] offset = address - context_base;
    key = offset[KEY_W+3:4];
    return address >= context_base && offset[3:0] == 0 && offset[AXI_ADDR_W-1:KEY_W+4] == 0;
  endfunction

  function automatic void memory_read_request();
    read_t read;
    logic [KEY_W-1:0] key;
    checks++;
    if (!address_key(axi_araddr, key)) begin
      fail($sformatf("AR address %h is no context address of base %h", axi_araddr, context_base));
      return;
    end
    if (axi_arid[AXI_RID_W-1 -: SLICE_W] != SLICE_W'(slice_of(key))) begin
      fail($sformatf("AR id %h for key %h does not name its slice %0d", axi_arid, key, slice_of(key)));
    end
    if (read_id_busy[axi_arid]) fail($sformatf("AR id %h reused while outstanding", axi_arid));
    if (read_key_busy.exists(key)) fail($sformatf("key %h read twice at a time", key));
    if (write_key_busy.exists(key)) fail($sformatf("key %h read while its write-back is outstanding", key));
    if (!peers.exists(key) || peers[key].waiting.size() == 0) begin
      fail($sformatf("key %h read with no header of it waiting", key));
    end
    read.id = axi_arid;
    read.key = key;
    read.order = read_order++;
    read.due = read_hold.exists(key) ? FAR_FUTURE : cycle + read_latency + $urandom_range(read_jitter);
    read.resp = RESP_OKAY;
    if (read_error_once.exists(key)) begin
      read.resp = read_error_once[key];
      read_error_once.delete(key);
    end
    reads.push_back(read);
    read_id_busy[axi_arid] = 1;
    read_key_busy[key] = 1;
    total_reads++;
    reads_since_reset++;
    read_times[slice_of(key)].push_back(cycle);
    key_reads[key] = key_reads.exists(key) ? key_reads[key] + 1 : 1;
    last_read_request[key] = cycle;
    if (window_on) window_reads[slice_of(key)]++;
  endfunction

  function automatic void memory_write_address();
    write_address_t write;
    logic [KEY_W-1:0] key;
    checks++;
    if (!address_key(axi_awaddr, key)) begin
      fail($sformatf("AW address %h is no context address of base %h", axi_awaddr, context_base));
      return;
    end
    if (write_id_busy[axi_awid]) fail($sformatf("AW id %h reused while outstanding", axi_awid));
    if (read_key_busy.exists(key)) fail($sformatf("write-back of key %h while a read of it is outstanding", key));
    if (!peers.exists(key)) fail($sformatf("write-back of key %h that never had a header", key));
    write.id = axi_awid;
    write.key = key;
    write_addresses.push_back(write);
    write_id_busy[axi_awid] = 1;
    write_key_busy[key] = write_key_busy.exists(key) ? write_key_busy[key] + 1 : 1;
    key_writes[key] = key_writes.exists(key) ? key_writes[key] + 1 : 1;
    written_keys.push_back(key);
  endfunction

  // AXI lets the slave take a W beat before its AW, so the two are paired in order
  function automatic void memory_write_pair();
    write_t write;
    write_address_t address;
    context_t data;
    checks++;
    address = write_addresses.pop_front();
    data = write_data.pop_front();
    write.id = address.id;
    write.key = address.key;
    write.data = data;
    write.due = cycle + write_latency - $urandom_range(write_latency / 4);
    if (write_hold.exists(address.key)) begin
      write.due = cycle + write_hold[address.key];
      write_hold.delete(address.key);
    end
    write.resp = RESP_OKAY;
    write.prefix = 0;
    if (peers.exists(address.key)) begin
      if (!written_prefix(peers[address.key], data, write.prefix)) begin
        fail($sformatf("write-back of key %h carries E=%h A=%h B=%h C=%0d, expected E=%h A=%h B=%h C=%0d (with %0d headers waiting)",
                       address.key, data.expected, data.acked, data.bitmap, data.credit,
                       peers[address.key].state.expected, peers[address.key].state.acked,
                       peers[address.key].state.bitmap, peers[address.key].state.credit,
                       peers[address.key].waiting.size()));
      end
    end
    if (write_error_once.exists(address.key)) begin
      write.resp = write_error_once[address.key];
      write_error_once.delete(address.key);
    end
    writes.push_back(write);
    total_writes++;
    if (window_on) window_writes++;
  endfunction

  function automatic void memory_read_done();
    peer_state peer;
    read_id_busy[read_beat.id] = 0;
    read_key_busy.delete(read_beat.key);
    if (!first_read_answer.exists(read_beat.key)) first_read_answer[read_beat.key] = cycle;
    foreach (reads[index]) begin
      if (reads[index].order < read_beat.order) begin
        reads_out_of_order++;
        break;
      end
    end
    if (!peers.exists(read_beat.key)) return;
    peer = peers[read_beat.key];
    if (read_beat.resp[1]) begin
      peer.fetch_failed = 1;
      read_errors_since_reset++;
    end else begin
      peer.fetch_failed = 0;
    end
  endfunction

  function automatic void memory_write_done();
    int busy = write_key_busy[write_beat.key];
    write_id_busy[write_beat.id] = 0;
    last_write_answer[write_beat.key] = cycle;
    if (busy <= 1) write_key_busy.delete(write_beat.key);
    else write_key_busy[write_beat.key] = busy - 1;
    if (write_beat.resp[1]) begin
      write_errors_since_reset++;
      if (peers.exists(write_beat.key)) lose_context(peers[write_beat.key], write_beat.prefix);
    end else begin
      host[write_beat.key] = write_beat.data;
      writes_ok_since_reset++;
    end
  endfunction

  function automatic int due_pick_read();
    int ready[$];
    foreach (reads[index]) begin
      if (reads[index].due <= cycle) ready.push_back(index);
    end
    if (ready.size() == 0) return -1;
    return ready[$urandom_range(ready.size() - 1)];
  endfunction

  function automatic int due_pick_write();
    int ready[$];
    foreach (writes[index]) begin
      if (writes[index].due <= cycle) ready.push_back(index);
    end
    if (ready.size() == 0) return -1;
    return ready[$urandom_range(ready.size() - 1)];
  endfunction

  // The interconnect port is reset with the unit and drops what it holds
  always @(negedge core_rst_n) begin
    reads.delete();
    writes.delete();
    write_addresses.delete();
    write_data.delete();
    read_key_busy.delete();
    write_key_busy.delete();
    for (int id = 0; id < (1 << AXI_RID_W); id++) read_id_busy[id] = 0;
    for (int id = 0; id < (1 << AXI_WID_W); id++) write_id_busy[id] = 0;
    axi_arready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_rvalid = 1'b0;
    axi_bvalid = 1'b0;
  end

  always @(posedge core_clk) begin
    int pick;
    bit aw_ready_draw;
    bit aw_ready_allowed;
    if (core_rst_n) begin
      if (axi_wvalid) begin
        checks++;
        if (write_addresses.size() + axi_awvalid < write_data.size() + 1) fail("W beat offered before its AW");
      end
      if (axi_arvalid && axi_arready) memory_read_request();
      if (axi_awvalid && axi_awready) memory_write_address();
      if (axi_wvalid && axi_wready) write_data.push_back(axi_wdata);
      while (write_addresses.size() != 0 && write_data.size() != 0) memory_write_pair();
      if (axi_rvalid && axi_rready) memory_read_done();
      if (axi_bvalid && axi_bready) memory_write_done();

      axi_arready <= ($urandom_range(99) < axi_ready_pct);
      aw_ready_draw = $urandom_range(99) < axi_ready_pct;
      case (aw_ready_rule)
        AW_READY_WITH_W: aw_ready_allowed = axi_wvalid || write_data.size() != 0;
        AW_READY_AFTER_W: aw_ready_allowed = write_data.size() != 0;
        default: aw_ready_allowed = 1;
      endcase
      axi_awready <= aw_ready_draw && aw_ready_allowed;
      axi_wready <= ($urandom_range(99) < axi_ready_pct);

      if (!axi_rvalid || axi_rready) begin
        pick = due_pick_read();
        if (pick >= 0) begin
          read_beat = reads[pick];
          reads.delete(pick);
          axi_rvalid <= 1'b1;
          axi_rid <= read_beat.id;
          axi_rdata <= host_context(read_beat.key);
          axi_rresp <= read_beat.resp;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
        end
      end

      if (!axi_bvalid || axi_bready) begin
        pick = due_pick_write();
        if (pick >= 0) begin
          write_beat = writes[pick];
          writes.delete(pick);
          axi_bvalid <= 1'b1;
          axi_bid <= write_beat.id;
          axi_bresp <= write_beat.resp;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end else begin
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
    end
  end

  int writes_peak = 0;
  longint unsigned results_with_victims_full = 0;

  always @(posedge core_clk) begin
    if (writes.size() + write_addresses.size() + axi_bvalid > writes_peak) writes_peak = writes.size() + write_addresses.size() + axi_bvalid;
    if (res_out_valid && res_out_ready && writes.size() + write_addresses.size() + axi_bvalid >= VICTIMS) results_with_victims_full++;
  end

  // Cycles with a write offered, for runs that expect none
  longint unsigned write_offer_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && (axi_awvalid || axi_wvalid)) write_offer_cycles++;
  end

  function automatic bit axi_idle();
    return reads.size() == 0 && writes.size() == 0 && write_addresses.size() == 0 && write_data.size() == 0 && !axi_rvalid && !axi_bvalid;
  endfunction

  // Release a held read so that it is answered from the given cycle on
  function automatic bit release_read(logic [KEY_W-1:0] key, longint unsigned when);
    read_hold.delete(key);
    foreach (reads[index]) begin
      if (reads[index].key == key) begin
        reads[index].due = when;
        return 1;
      end
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Port protocol and reset checks, core domain

  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_waiting_ready = 0;
  bit expect_quiet = 0;

  // A flush written after a reset, or pending at it, keeps hdr_in_ready low past the tag clear
  bit flush_requested = 0;

  bit stall_checks_on = 0;
  logic prev_res_valid = '0;
  logic prev_res_ready = '0;
  logic [DESC_W-1:0] prev_res_data = '0;
  logic prev_ar_valid = '0;
  logic prev_ar_ready = '0;
  logic [AXI_RID_W-1:0] prev_ar_id = '0;
  logic [AXI_ADDR_W-1:0] prev_ar_addr = '0;
  logic prev_aw_valid = '0;
  logic prev_aw_ready = '0;
  logic [AXI_WID_W-1:0] prev_aw_id = '0;
  logic [AXI_ADDR_W-1:0] prev_aw_addr = '0;
  logic prev_w_valid = '0;
  logic prev_w_ready = '0;
  logic [AXI_DATA_W-1:0] prev_w_data = '0;
  logic prev_r_valid = '0;
  logic prev_r_ready = '0;
  logic [AXI_RID_W+AXI_DATA_W+1:0] prev_r_beat = '0;
  logic prev_b_valid = '0;
  logic prev_b_ready = '0;
  logic [AXI_WID_W+1:0] prev_b_beat = '0;
  logic prev_hdr_valid = '0;
  logic prev_hdr_ready = '0;
  logic [DESC_W-1:0] prev_hdr_data = '0;

  // Resets are asserted away from clock edges, so the two-flop synchronizer acts after the
  // second edge, and the handshake outputs must be low when sampled at the third
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_waiting_ready = 1;
      if (core_reset_edges >= 3) begin
        checks++;
        if (hdr_in_ready || res_out_valid || axi_arvalid || axi_awvalid || axi_wvalid || axi_bready || axi_rready) begin
          fail($sformatf("handshake output high %0d cycles into the core reset: hdr_in_ready %b res_out_valid %b arvalid %b awvalid %b wvalid %b bready %b rready %b",
                         core_reset_edges, hdr_in_ready, res_out_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_bready, axi_rready));
        end
      end
    end else begin
      core_reset_edges = 0;
      if (core_waiting_ready) begin
        core_release_edges++;
        if (hdr_in_ready) begin
          core_waiting_ready = 0;
          check(core_release_edges >= 256,
                $sformatf("hdr_in_ready rose %0d cycles after the core reset, too early for the 260-cycle tag clear", core_release_edges));
        end else if (core_release_edges >= 1000 && !flush_requested) begin
          core_waiting_ready = 0;
          fail("hdr_in_ready still low 1000 cycles after the core reset");
        end
      end
    end

    if (expect_quiet) begin
      checks++;
      if (res_out_valid || axi_arvalid || axi_awvalid || axi_wvalid) begin
        fail($sformatf("idle unit drives res_out_valid %b arvalid %b awvalid %b wvalid %b", res_out_valid, axi_arvalid, axi_awvalid, axi_wvalid));
      end
    end

    // Stable while stalled, outside reset
    if (core_rst_n && stall_checks_on) begin
      if (prev_res_valid && !prev_res_ready) begin
        checks++;
        if (!res_out_valid || res_out_data != prev_res_data) fail("res_out dropped or changed while stalled");
      end
      if (prev_ar_valid && !prev_ar_ready) begin
        checks++;
        if (!axi_arvalid || axi_arid != prev_ar_id || axi_araddr != prev_ar_addr) fail("AR dropped or changed while stalled");
      end
      if (prev_aw_valid && !prev_aw_ready) begin
        checks++;
        if (!axi_awvalid || axi_awid != prev_aw_id || axi_awaddr != prev_aw_addr) fail("AW dropped or changed while stalled");
      end
      if (prev_w_valid && !prev_w_ready) begin
        checks++;
        if (!axi_wvalid || axi_wdata != prev_w_data) fail("W dropped or changed while stalled");
      end
      if (prev_r_valid && !prev_r_ready) begin
        checks++;
        if (!axi_rvalid || {axi_rid, axi_rdata, axi_rresp} != prev_r_beat) fail("bench dropped or changed R while stalled");
      end
      if (prev_b_valid && !prev_b_ready) begin
        checks++;
        if (!axi_bvalid || {axi_bid, axi_bresp} != prev_b_beat) fail("bench dropped or changed B while stalled");
      end
      if (prev_hdr_valid && !prev_hdr_ready) begin
        checks++;
        if (!hdr_in_valid || hdr_in_data != prev_hdr_data) fail("bench dropped or changed hdr_in while stalled");
      end
    end
    stall_checks_on = core_rst_n;
    prev_res_valid = res_out_valid;
    prev_res_ready = res_out_ready;
    prev_res_data = res_out_data;
    prev_ar_valid = axi_arvalid;
    prev_ar_ready = axi_arready;
    prev_ar_id = axi_arid;
    prev_ar_addr = axi_araddr;
    prev_aw_valid = axi_awvalid;
    prev_aw_ready = axi_awready;
    prev_aw_id = axi_awid;
    prev_aw_addr = axi_awaddr;
    prev_w_valid = axi_wvalid;
    prev_w_ready = axi_wready;
    prev_w_data = axi_wdata;
    prev_r_valid = axi_rvalid;
    prev_r_ready = axi_rready;
    prev_r_beat = {axi_rid, axi_rdata, axi_rresp};
    prev_b_valid = axi_bvalid;
    prev_b_ready = axi_bready;
    prev_b_beat = {axi_bid, axi_bresp};
    prev_hdr_valid = hdr_in_valid;
    prev_hdr_ready = hdr_in_ready;
    prev_hdr_data = hdr_in_data;
  end

  // ------------------------------------------------------------------
  // Register port

  int reg_reset_edges = 0;
  logic prev_csr_req = '0;
  logic prev_csr_ack = '0;
  logic prev_csr_write = '0;
  logic [CSR_DATA_W-1:0] prev_csr_rdata = '0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 3) begin
        checks++;
        if (csr_ack) fail($sformatf("csr_ack high %0d cycles into the register reset", reg_reset_edges));
      end
    end else begin
      if (reg_reset_edges == 0) begin
        checks++;
        if (csr_ack && !prev_csr_ack && !csr_req) fail("csr_ack rose without a request");
        if (prev_csr_ack && prev_csr_req && !csr_ack) fail("csr_ack fell while csr_req was still high");
        if (prev_csr_ack && csr_ack && !prev_csr_write && csr_rdata != prev_csr_rdata) fail("csr_rdata changed while csr_ack was high");
      end
      reg_reset_edges = 0;
    end
    prev_csr_req = csr_req;
    prev_csr_ack = csr_ack;
    prev_csr_write = csr_write;
    prev_csr_rdata = csr_rdata;
  end

  // Four-phase access, started at a reg_clk edge; gives up when the register reset arrives.
  // Inputs change 1 ns after the edge, because a process resumed by the edge would otherwise
  // race the design's own flops.
  task automatic csr_access(input bit write, input logic [CSR_ADDR_W-1:0] address, input logic [CSR_DATA_W-1:0] data,
                            output logic [CSR_DATA_W-1:0] read_data, output bit done);
    int waited = 0;
    done = 0;
    read_data = '0;
    if (write && address[15:2] == CSR_CONTROL[15:2] && data[0]) flush_requested = 1;
    #1.0;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        #1.0;
        csr_req = 1'b0;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("no csr_ack for the %s of %h", write ? "write" : "read", address));
        #1.0;
        csr_req = 1'b0;
        return;
      end
    end while (!csr_ack);
    read_data = csr_rdata;
    if (!write && address[15:2] == CSR_CONTROL[15:2] && !read_data[0]) flush_requested = 0;
    if (write && address[15:2] == CSR_CONTROL[15:2] && data[0] && flush_watch_armed) begin
      flush_watch = 1;
      flush_watch_armed = 0;
    end
    #1.0;
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("csr_ack stays high after the %s of %h", write ? "write" : "read", address));
        return;
      end
    end while (csr_ack);
    done = 1;
  endtask

  // One process makes every access, so that the handshake code exists once
  typedef struct {
    bit                    write;
    logic [CSR_ADDR_W-1:0] address;
    logic [CSR_DATA_W-1:0] data;
  } csr_job_t;

  csr_job_t csr_jobs[$];
  int unsigned csr_issued = 0;
  int unsigned csr_completed = 0;
  logic [CSR_DATA_W-1:0] csr_results[int unsigned];
  bit csr_finished[int unsigned];

  initial begin
    csr_job_t job;
    logic [CSR_DATA_W-1:0] data;
    bit done;
    @(posedge reg_clk);
    forever begin
      while (csr_jobs.size() == 0) @(posedge reg_clk);
      job = csr_jobs[0];
      csr_access(job.write, job.address, job.data, data, done);
      void'(csr_jobs.pop_front());
      csr_results[csr_completed + 1] = data;
      csr_finished[csr_completed + 1] = done;
      csr_completed++;
    end
  end

  function automatic int unsigned csr_start(bit write, logic [CSR_ADDR_W-1:0] address, logic [CSR_DATA_W-1:0] data);
    csr_job_t job;
    job.write = write;
    job.address = address;
    job.data = data;
    csr_jobs.push_back(job);
    if (write && address == CSR_CONTROL) ack_interval = data[15:8];
    csr_issued++;
    return csr_issued;
  endfunction

  task automatic csr_read(input logic [CSR_ADDR_W-1:0] address, output logic [CSR_DATA_W-1:0] data);
    int unsigned ticket = csr_start(0, address, '0);
    while (csr_completed < ticket) @(posedge reg_clk);
    data = csr_results[ticket];
  endtask

  task automatic csr_write_register(input logic [CSR_ADDR_W-1:0] address, input logic [CSR_DATA_W-1:0] data);
    int unsigned ticket = csr_start(1, address, data);
    while (csr_completed < ticket) @(posedge reg_clk);
  endtask

  task automatic csr_expect(input logic [CSR_ADDR_W-1:0] address, input logic [CSR_DATA_W-1:0] value, input string what);
    logic [CSR_DATA_W-1:0] data;
    csr_read(address, data);
    check(data == value, $sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // ------------------------------------------------------------------
  // Common sequences

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (!(core_rst_n && hdr_in_ready)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("hdr_in_ready does not rise after reset");
        return;
      end
    end
  endtask

  task automatic start_unit();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    unit_started = 1;
    scoreboard_core_reset();
    wait_core_ready();
  endtask

  // Power-up in which FLUSH is written in the first register cycle after the release, so
  // that the write lands inside the tag clear
  task automatic start_unit_with_flush();
    int unsigned ticket;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (16) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    unit_started = 1;
    scoreboard_core_reset();
    ticket = csr_start(1, CSR_CONTROL, 32'h0000_1001);
    while (csr_completed < ticket) @(posedge reg_clk);
    check(csr_finished[ticket], "FLUSH written at power-up was not acknowledged");
    wait_flush_end("FLUSH written at power-up");
    check(write_offer_cycles == 0, $sformatf("flush at power-up offered a write in %0d cycles with nothing cached", write_offer_cycles));
    wait_core_ready();
  endtask

  // Core reset alone, asserted and released between clock edges
  task automatic core_reset(int hold_cycles);
    @(posedge core_clk);
    #(core_high_ns * 0.5);
    core_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge core_clk);
    #(core_high_ns * 0.7);
    core_rst_n = 1'b1;
    scoreboard_core_reset();
  endtask

  task automatic configure_base(logic [63:0] base);
    csr_write_register(CSR_BASE_HI, base[63:32]);
    csr_write_register(CSR_BASE_LO, base[31:0]);
    context_base = {base[63:4], 4'h0};
    csr_expect(CSR_BASE_HI, base[63:32], "BASE_HI after write");
    csr_expect(CSR_BASE_LO, {base[31:4], 4'h0}, "BASE_LO after write");
  endtask

  function automatic bit drained();
    return send_queue.size() == 0 && !hdr_in_valid && !traffic_on && headers_waiting == 0;
  endfunction

  function automatic void report_waiting(int limit);
    int shown = 0;
    fail($sformatf("%0d headers still without a result after %0d cycles (%0d queued)", headers_waiting, limit, send_queue.size()));
    foreach (peers[key]) begin
      if (peers[key].waiting.size() != 0 && shown < 6) begin
        shown++;
        $display("  key %h slice %0d: %0d waiting, oldest handle %h accepted at cycle %0d, read outstanding %0d, write outstanding %0d",
                 key, slice_of(key), peers[key].waiting.size(), peers[key].waiting[0].handle, peers[key].waiting[0].accepted_cycle,
                 read_key_busy.exists(key), write_key_busy.exists(key));
      end
    end
  endfunction

  int stuck_limit = 0;

  always @(posedge core_clk) begin
    if (stuck_limit != 0) begin
      report_waiting(stuck_limit);
      stuck_limit = 0;
    end
  end

  task automatic wait_drained(int limit);
    int waited = 0;
    while (!drained() && waited <= limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!drained()) stuck_limit = limit;
  endtask

  task automatic wait_axi_idle(int limit);
    int waited = 0;
    while (!axi_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("AXI still busy after %0d cycles: %0d reads, %0d writes", limit, reads.size(), writes.size()));
        return;
      end
    end
  endtask

  task automatic flush_and_wait();
    logic [CSR_DATA_W-1:0] control;
    int polls = 0;
    csr_write_register(CSR_CONTROL, {16'h0, ack_interval, 8'h01});
    do begin
      csr_read(CSR_CONTROL, control);
      polls++;
      if (polls > 400) begin
        fail("CONTROL.FLUSH still set after 400 polls");
        return;
      end
    end while (control[0]);
    check(control == {16'h0, ack_interval, 8'h00}, $sformatf("CONTROL reads %h after the flush", control));
  endtask

  task automatic wait_flush_end(string what);
    logic [CSR_DATA_W-1:0] control;
    int polls = 0;
    do begin
      csr_read(CSR_CONTROL, control);
      polls++;
      if (polls > 100) begin
        fail($sformatf("%s: CONTROL.FLUSH still set after 100 polls", what));
        return;
      end
    end while (control[0]);
    check(control == {16'h0, ack_interval, 8'h00}, $sformatf("%s: CONTROL reads %h after the flush", what, control));
  endtask

  task automatic check_counters();
    logic [CSR_DATA_W-1:0] headers;
    logic [CSR_DATA_W-1:0] hits;
    logic [CSR_DATA_W-1:0] misses;
    logic [CSR_DATA_W-1:0] evictions;
    csr_read(CSR_HEADERS, headers);
    csr_read(CSR_HITS, hits);
    csr_read(CSR_MISSES, misses);
    csr_read(CSR_EVICTIONS, evictions);
    check(headers == CSR_DATA_W'(results_since_reset), $sformatf("HEADERS reads %0d, %0d results were returned", headers, results_since_reset));
    check(misses == CSR_DATA_W'(reads_since_reset), $sformatf("MISSES reads %0d, %0d fetches were issued", misses, reads_since_reset));
    check(hits <= headers - misses, $sformatf("HITS reads %0d, more than the %0d headers that did not start a fetch", hits, headers - misses));
    check(evictions == CSR_DATA_W'(writes_ok_since_reset) || evictions == CSR_DATA_W'(writes_ok_since_reset + write_errors_since_reset),
          $sformatf("EVICTIONS reads %0d, %0d write-backs succeeded and %0d failed", evictions, writes_ok_since_reset, write_errors_since_reset));
    csr_expect(CSR_FETCH_ERRORS, CSR_DATA_W'(read_errors_since_reset), "FETCH_ERRORS");
    csr_expect(CSR_WRITE_ERRORS, CSR_DATA_W'(write_errors_since_reset), "WRITE_ERRORS");
  endtask

  function automatic void compare_host_memory();
    foreach (peers[key]) begin
      checks++;
      if (host_context(key) != peers[key].state) begin
        fail($sformatf("host memory of key %h holds E=%h A=%h B=%h C=%0d, expected E=%h A=%h B=%h C=%0d", key,
                       host_context(key).expected, host_context(key).acked, host_context(key).bitmap, host_context(key).credit,
                       peers[key].state.expected, peers[key].state.acked, peers[key].state.bitmap, peers[key].state.credit));
      end
    end
    $display("INFO %s: host memory of %0d keys compared; %0d in order, %0d in window, %0d duplicate, %0d out of window, %0d error results",
             test_name, peers.size(), status_count[0], status_count[1], status_count[2], status_count[3], error_results);
  endfunction

  // Drain, flush, and compare host memory with the reference for every key
  task automatic final_check();
    traffic_on = 0;
    read_error_once.delete();
    write_error_once.delete();
    wait_drained(20000);
    flush_and_wait();
    wait_axi_idle(3000);
    compare_host_memory();
    check_counters();
    csr_expect(CSR_STATUS, 32'h0, "STATUS of an idle, flushed unit");
  endtask

  function automatic void start_phase();
    phase_on = 1;
    phase_count = 0;
  endfunction

  function automatic real phase_rate_pct();
    phase_on = 0;
    if (phase_count == 0) return 0.0;
    return 100.0 * phase_count / (phase_last - phase_first + 1);
  endfunction

  // Warm contexts: one header each, then wait for the fills
  task automatic warm(logic [KEY_W-1:0] keys[$]);
    foreach (keys[index]) send_next(keys[index]);
    wait_drained(6000);
  endtask

  // ------------------------------------------------------------------
  // Tests

  // All-hit rate, hit latency, then full load with 10% new peers
  task automatic test_workload();
    logic [KEY_W-1:0] warm_keys[$];
    longint unsigned reads_before;
    longint unsigned latency_max = 0;
    real rate;
    longint unsigned window_start;
    longint unsigned window_cycles;
    real interval_sum = 0;

    choose_traffic_sets(32);
    for (int index = 0; index < 64; index++) begin
      int slice = index % SLICES;
      warm_keys.push_back(traffic_peer(slice, traffic_sets[slice][index / SLICES], 0));
    end
    warm(warm_keys);

    // unloaded hit latency, one peer of each slice
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_cycles(30);
      send_next(warm_keys[slice]);
      wait_drained(200);
      if (last_latency > latency_max) latency_max = last_latency;
    end
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    check(latency_max == 10, $sformatf("unloaded hit latency is %0d cycles, the interface gives 10", latency_max));
    check(latency_max <= 12, $sformatf("unloaded hit latency %0d is above the limit of 12", latency_max));

    // all-hit phase
    wait_cycles(20);
    reads_before = total_reads;
    start_phase();
    for (int index = 0; index < 2000; index++) send_next(warm_keys[$urandom_range(warm_keys.size() - 1)]);
    wait_drained(6000);
    rate = phase_rate_pct();
    $display("FIGURE hit_throughput_pct %0.2f", rate);
    check(total_reads == reads_before, $sformatf("%0d fetches in the all-hit phase", total_reads - reads_before));
    check(rate >= 100.0, $sformatf("all-hit phase took %0.2f headers per 100 cycles", rate));

    // full load: warm-up until evictions run, then the measured window
    new_peer_pct = 10;
    traffic_interval = 1;
    next_offer = cycle;
    traffic_on = 1;
    wait_cycles(5000);
    window_start = cycle;
    window_accepted = 0;
    window_writes = 0;
    for (int slice = 0; slice < SLICES; slice++) window_reads[slice] = 0;
    window_on = 1;
    $display("FIGURE full_load_start_ns %0.1f", $realtime);
    wait_cycles(5000);
    window_on = 0;
    $display("FIGURE full_load_end_ns %0.1f", $realtime);
    traffic_on = 0;
    window_cycles = cycle - window_start;
    for (int slice = 0; slice < SLICES; slice++) begin
      interval_sum += (window_reads[slice] == 0) ? window_cycles : real'(window_cycles) / window_reads[slice];
    end
    $display("FIGURE full_load_rate_pct %0.2f", 100.0 * window_accepted / window_cycles);
    $display("FIGURE miss_interval_cycles %0.1f", interval_sum / SLICES);
    $display("FIGURE full_load_fetches %0d", window_reads[0] + window_reads[1] + window_reads[2] + window_reads[3]);
    $display("FIGURE full_load_miss_pct %0.2f", 100.0 * (window_reads[0] + window_reads[1] + window_reads[2] + window_reads[3]) / window_accepted);
    $display("FIGURE full_load_writebacks %0d", window_writes);
    check(window_writes > 0, "the full-load window saw no write-back");
    check(100.0 * window_accepted / window_cycles >= 95.0,
          $sformatf("full load took only %0.2f headers per 100 cycles", 100.0 * window_accepted / window_cycles));
    final_check();
  endtask

  // A few peers, then clock running with no traffic
  task automatic test_idle();
    logic [KEY_W-1:0] keys[$];
    for (int index = 0; index < 16; index++) keys.push_back(fresh_key(index % SLICES, $urandom_range(SETS_LAST)));
    warm(keys);
    wait_axi_idle(1000);
    wait_cycles(20);
    expect_quiet = 1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_quiet = 0;
    check(hdr_in_ready, "hdr_in_ready low in an idle unit");
    final_check();
  endtask

  // One header per four cycles with 10% new peers
  task automatic test_quarter();
    longint unsigned window_start;
    choose_traffic_sets(8);
    new_peer_pct = 10;
    traffic_interval = 4;
    next_offer = cycle;
    traffic_on = 1;
    wait_cycles(6000);
    window_start = cycle;
    window_accepted = 0;
    window_writes = 0;
    window_on = 1;
    $display("FIGURE quarter_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    window_on = 0;
    $display("FIGURE quarter_end_ns %0.1f", $realtime);
    traffic_on = 0;
    $display("FIGURE quarter_rate_pct %0.2f", 100.0 * window_accepted / (cycle - window_start));
    $display("FIGURE quarter_writebacks %0d", window_writes);
    check(window_writes > 0, "the quarter-load window saw no write-back");
    final_check();
  endtask

  // Directed cases from the reference model
  localparam int CASE_LIMIT = 16384;
  logic [DESC_W-1:0] case_headers[CASE_LIMIT];
  logic [DESC_W-1:0] case_results[CASE_LIMIT];

  task automatic run_case(string folder, string name, int count);
    int file;
    if (count <= 0 || count > CASE_LIMIT) begin
      fail($sformatf("case %s has %0d headers", name, count));
      return;
    end
    foreach (case_headers[index]) begin
      case_headers[index] = '1;
      case_results[index] = '1;
    end
    file = $fopen({folder, "/", name, ".hdr.memh"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no header file", name));
      return;
    end
    $fclose(file);
    file = $fopen({folder, "/", name, ".res.memh"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no result file", name));
      return;
    end
    $fclose(file);
    $readmemh({folder, "/", name, ".hdr.memh"}, case_headers, 0, count - 1);
    $readmemh({folder, "/", name, ".res.memh"}, case_results, 0, count - 1);

    core_reset(20);
    host.delete();
    peers.delete();
    wait_core_ready();
    configure_base(64'h0000_2000_0040_0000);
    case_expected.delete();
    for (int index = 0; index < count; index++) begin
      result_t expected = case_results[index];
      if (case_headers[index] == '1 || case_results[index] == '1) begin
        fail($sformatf("case %s line %0d is missing", name, index));
        return;
      end
      if (case_expected.exists(expected.handle[31:0])) fail($sformatf("case %s repeats handle %h", name, expected.handle));
      case_expected[expected.handle[31:0]] = case_results[index];
    end
    case_matched = 0;
    case_mode = 1;
    for (int index = 0; index < count; index++) begin
      queued_t item;
      item.header = case_headers[index];
      item.not_before = 0;
      send_queue.push_back(item);
    end
    wait_drained(40000);
    case_mode = 0;
    check(case_matched == count, $sformatf("case %s: %0d of %0d results match the file", name, case_matched, count));
    $display("INFO case %s: %0d of %0d results match", name, case_matched, count);
    final_check();
  endtask

  task automatic test_cases();
    string folder = "tests/cases";
    string line;
    string name;
    int count;
    int index_file;
    int cases = 0;
    void'($value$plusargs("cases=%s", folder));
    index_file = $fopen({folder, "/index.txt"}, "r");
    if (index_file == 0) begin
      fail($sformatf("no case index in %s", folder));
      return;
    end
    while ($fgets(line, index_file) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s %d", name, count) != 2) continue;
      run_case(folder, name, count);
      cases++;
    end
    $fclose(index_file);
    check(cases > 0, "the case index lists no case");
  endtask

  // Resets alone, in mid-traffic, and the first access after each
  task automatic test_resets();
    logic [KEY_W-1:0] waiting_keys[$];
    logic [KEY_W-1:0] keys[$];
    logic [CSR_DATA_W-1:0] data;
    logic [CSR_DATA_W-1:0] headers_before;
    logic [CSR_DATA_W-1:0] base_high;
    longint unsigned reads_before;
    int unsigned ticket;
    int waited;

    // core reset with reads and writes outstanding
    choose_traffic_sets(2);
    new_peer_pct = 30;
    traffic_interval = 1;
    next_offer = cycle;
    traffic_on = 1;
    waited = 0;
    while (!(reads.size() >= 4 && writes.size() >= 2) && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    check(reads.size() >= 4 && writes.size() >= 2, "no reads and writes outstanding together before the core reset");
    core_reset(20);
    // register port and header port in the first cycle after the release
    ticket = csr_start(0, CSR_CONTROL, '0);
    wait_core_ready();
    while (csr_completed < ticket) @(posedge reg_clk);
    check(csr_results[ticket] == {16'h0, ACK_INTERVAL_RESET, 8'h0}, $sformatf("CONTROL reads %h after the core reset", csr_results[ticket]));
    csr_expect(CSR_BASE_LO, 32'h0, "BASE_LO after core reset");
    wait_cycles(1500);
    traffic_on = 0;
    wait_drained(8000);

    // core reset while misses wait for their fills, then the next header of each
    for (int index = 0; index < 8; index++) begin
      logic [KEY_W-1:0] key = fresh_key(1, $urandom_range(SETS_LAST));
      waiting_keys.push_back(key);
      send_next(key);
    end
    waited = 0;
    while (read_key_busy.size() < 8 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    check(read_key_busy.size() == 8, "the eight misses did not all reach AXI");
    wait_cycles(100);
    core_reset(16);
    wait_core_ready();

    // the first fills after the tag clear
    case_replacement(2, 4);
    reads_before = total_reads;
    foreach (waiting_keys[index]) send(waiting_keys[index], initial_context(waiting_keys[index]).expected);
    wait_drained(3000);
    check(total_reads - reads_before == 8, $sformatf("%0d fetches for the eight peers after the reset", total_reads - reads_before));
    configure_base(64'h0000_0123_4567_0000);

    // register reset alone in mid-read, with header traffic running
    for (int index = 0; index < 12; index++) keys.push_back(fresh_key(index % SLICES, $urandom_range(SETS_LAST)));
    warm(keys);
    csr_write_register(CSR_CONTROL, 32'h0000_0800);
    csr_read(CSR_HEADERS, headers_before);
    for (int index = 0; index < 600; index++) send_next(keys[$urandom_range(keys.size() - 1)], cycle + 2 * index);
    ticket = csr_start(0, CSR_HEADERS, '0);
    repeat (3) @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1'b0;
    while (csr_completed < ticket) @(posedge reg_clk);
    check(!csr_finished[ticket], "the read in progress finished although the register reset came first");
    repeat (20) @(posedge reg_clk);
    #2.5;
    reg_rst_n = 1'b1;
    csr_expect(CSR_CONTROL, 32'h0000_0800, "CONTROL across a register reset");
    csr_expect(CSR_BASE_LO, 32'h4567_0000, "BASE_LO across a register reset");
    csr_read(CSR_HEADERS, data);
    check(data >= headers_before, $sformatf("HEADERS went from %0d to %0d across a register reset", headers_before, data));
    wait_drained(4000);
    csr_expect(CSR_HEADERS, CSR_DATA_W'(results_since_reset), "HEADERS after the register reset");

    // register reset in mid-write: the write may or may not land
    ticket = csr_start(1, CSR_BASE_HI, 32'h0000_0777);
    repeat (4) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b0;
    while (csr_completed < ticket) @(posedge reg_clk);
    repeat (17) @(posedge reg_clk);
    #4.0;
    reg_rst_n = 1'b1;
    csr_read(CSR_BASE_HI, base_high);
    check(base_high == 32'h0000_0123 || base_high == 32'h0000_0777, $sformatf("BASE_HI reads %h after a write cut by reset", base_high));
    context_base[63:32] = base_high;

    // register reset while csr_ack is high and the request is still held
    while (csr_jobs.size() != 0) @(posedge reg_clk);
    @(posedge reg_clk);
    #1.0;
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = CSR_ID;
    waited = 0;
    while (!csr_ack && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    check(csr_ack, "no csr_ack for a read of ID");
    #2.0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge reg_clk);
    #2.0;
    csr_req = 1'b0;
    #1.0;
    reg_rst_n = 1'b1;
    csr_expect(CSR_ID, ID_VALUE, "ID after a register reset during csr_ack");
    for (int index = 0; index < 8; index++) send_next(fresh_key(index % SLICES, $urandom_range(SETS_LAST)));
    wait_drained(3000);
    final_check();
  endtask

  // Out-of-order answers, failed reads and failed write-backs
  task automatic test_axi();
    logic [KEY_W-1:0] failing[$];
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] set_keys[$];
    longint unsigned reads_before;
    int slice;
    int set;

    read_latency = 300;
    read_jitter = 300;
    hot_age = 900;
    axi_ready_pct = 70;

    // many reads at once, answered in any order
    for (int index = 0; index < 64; index++) keys.push_back(fresh_key(index % SLICES, $urandom_range(SETS_LAST)));
    foreach (keys[index]) send_next(keys[index]);
    for (int round = 0; round < 3; round++) begin
      foreach (keys[index]) send_next(keys[index]);
    end
    wait_drained(6000);
    check(reads_out_of_order > 0, "no read was answered out of order");

    // failed reads: every waiting header gets an error, the next header fetches again
    for (int index = 0; index < 6; index++) begin
      logic [KEY_W-1:0] key = fresh_key(index % SLICES, $urandom_range(SETS_LAST));
      failing.push_back(key);
      read_error_once[key] = index % 2 ? RESP_DECERR : RESP_SLVERR;
    end
    foreach (failing[index]) begin
      for (int count = 0; count < 4; count++) send_next(failing[index]);
    end
    wait_drained(3000);
    check(error_results == 24, $sformatf("%0d error results for 24 headers behind failed reads", error_results));
    csr_expect(CSR_FETCH_ERRORS, 32'd6, "FETCH_ERRORS after six failed reads");
    reads_before = total_reads;
    foreach (failing[index]) send_next(failing[index]);
    wait_drained(3000);
    check(total_reads - reads_before == 6, $sformatf("%0d new fetches after six failed ones", total_reads - reads_before));

    // a peer that keeps sending while its failed fetch is answered
    keys.delete();
    keys.push_back(fresh_key(3, $urandom_range(SETS_LAST)));
    read_error_once[keys[0]] = RESP_SLVERR;
    for (int index = 0; index < 400; index++) send_next(keys[0], cycle + 3 * index);
    wait_drained(6000);

    // failed write-back: the context falls back to the older host copy
    slice = 2;
    set = $urandom_range(SETS_LAST);
    for (int way = 0; way < WAYS; way++) set_keys.push_back(fresh_key(slice, set));
    warm(set_keys);
    foreach (set_keys[index]) begin
      send_next(set_keys[index]);
      write_error_once[set_keys[index]] = RESP_SLVERR;
    end
    wait_drained(500);
    send_next(fresh_key(slice, set));
    wait_drained(3000);
    wait_axi_idle(1000);
    check(write_errors_since_reset == 1, $sformatf("%0d failed write-backs, expected one", write_errors_since_reset));
    write_error_once.delete();
    csr_expect(CSR_WRITE_ERRORS, 32'd1, "WRITE_ERRORS after one failed write-back");
    foreach (set_keys[index]) send_next(set_keys[index]);
    wait_drained(3000);

    // and a DECERR on a write-back in a second set
    set_keys.delete();
    set = $urandom_range(SETS_LAST);
    for (int way = 0; way < WAYS; way++) set_keys.push_back(fresh_key(0, set));
    warm(set_keys);
    foreach (set_keys[index]) write_error_once[set_keys[index]] = RESP_DECERR;
    send_next(fresh_key(0, set));
    wait_drained(3000);
    wait_axi_idle(1000);
    write_error_once.delete();
    foreach (set_keys[index]) send_next(set_keys[index]);
    wait_drained(3000);
    check(write_errors_since_reset == 2, $sformatf("%0d failed write-backs, expected two", write_errors_since_reset));

    case_error_park();
    case_aw_waits_for_w(AW_READY_WITH_W);
    case_aw_waits_for_w(AW_READY_AFTER_W);
    case_requeue_pass();
    final_check();
  endtask

  // Write-backs to a subordinate that raises AWREADY only once WVALID is high, or only once it
  // has taken the W beat. A manager that holds WVALID back until its AW is taken hangs here.
  task automatic case_aw_waits_for_w(aw_ready_rule_t rule);
    int slice = rule == AW_READY_WITH_W ? 1 : 3;
    int set = unused_set(slice);
    logic [KEY_W-1:0] keys[$];

    aw_ready_rule = rule;
    for (int index = 0; index < 2 * WAYS; index++) keys.push_back(fresh_key(slice, set));
    warm(keys);
    foreach (keys[index]) send_next(keys[index]);
    wait_drained(6000);

    // the rest are written back by the flush
    flush_and_wait();
    wait_axi_idle(1000);
    check(!axi_awvalid && !axi_wvalid, $sformatf("%s: write still offered after the flush (AWVALID %b, WVALID %b)", rule.name(), axi_awvalid, axi_wvalid));
    foreach (keys[index]) begin
      check(writes_of(keys[index]) == reads_of(keys[index]),
            $sformatf("%s: key %h written back %0d times after %0d reads", rule.name(), keys[index], writes_of(keys[index]), reads_of(keys[index])));
      check(host_context(keys[index]) == peers[keys[index]].state, $sformatf("%s: host memory of key %h is stale", rule.name(), keys[index]));
    end
    aw_ready_rule = AW_READY_FREE;
  endtask

  // Flush during a stream, refetch and retransmission, fills beside a busy victim
  task automatic test_flush();
    logic [KEY_W-1:0] stream_key;
    logic [KEY_W-1:0] waiting_key;
    logic [KEY_W-1:0] keys[$];
    logic [CSR_DATA_W-1:0] data;
    logic [PSN_W-1:0] old_psn;
    longint unsigned duplicates_before;

    for (int index = 0; index < 24; index++) keys.push_back(fresh_key(index % SLICES, $urandom_range(SETS_LAST)));
    stream_key = keys[0];
    warm(keys);

    // flush while one peer streams back to back and another waits for its fill
    waiting_key = fresh_key(2, $urandom_range(SETS_LAST));
    send_next(waiting_key);
    for (int index = 0; index < 800; index++) send_next(stream_key);
    wait_cycles(60);
    flush_watch_armed = 1;
    csr_write_register(CSR_CONTROL, {16'h0, ack_interval, 8'h01});
    csr_read(CSR_CONTROL, data);
    check(data[0], "CONTROL.FLUSH reads 0 while headers wait for a fetch");
    csr_read(CSR_STATUS, data);
    check(data[0], "STATUS flush busy reads 0 during the flush");
    csr_write_register(CSR_CONTROL, {16'h0, ack_interval, 8'h01});
    do begin
      csr_read(CSR_CONTROL, data);
    end while (data[0] && errors == 0);
    wait_drained(8000);
    check(!flush_watch, "no header was taken after the flush");

    // retransmission of an old PSN after the refetch
    old_psn = next_psn[stream_key] - 24'd5;
    duplicates_before = status_count[STATUS_DUPLICATE];
    send(stream_key, old_psn);
    wait_drained(500);
    check(status_count[STATUS_DUPLICATE] == duplicates_before + 1, "a retransmitted PSN after the flush was not a duplicate");

    // a fill into a set while its resident peers stream, one of them right behind the fill
    for (int round = 0; round < 8; round++) begin
      logic [KEY_W-1:0] residents[$];
      logic [KEY_W-1:0] newcomer;
      int slice = round % SLICES;
      int set = $urandom_range(SETS_LAST);
      longint unsigned start;
      for (int way = 0; way < WAYS; way++) residents.push_back(fresh_key(slice, set));
      warm(residents);
      newcomer = fresh_key(slice, set);
      read_hold[newcomer] = 1;
      send_next(newcomer);
      wait_cycles(40);
      start = cycle + 10;
      for (int index = 0; index < 80; index++) send_next(residents[index % WAYS], start + index);
      check(release_read(newcomer, start + 30 + round), "held read not found");
      wait_drained(3000);
      foreach (residents[index]) send_next(residents[index]);
      send_next(newcomer);
      wait_drained(3000);
    end

    case_fill_pair();
    flush_and_wait();
    wait_axi_idle(2000);
    case_replacement(0, 4);
    final_check();
  endtask

  // New peers of one slice, offered back to back with a fixed fetch latency. The interval
  // between read addresses is measured over two fetch latencies from the point at which
  // every miss entry has been in use for one, so the first burst does not count. Sets from
  // 160 up are left alone for the victim entries of the limits run.
  task automatic measure_sustained_misses(int slice);
    int jitter_before = read_jitter;
    longint unsigned full_at;
    longint unsigned measure_start;
    longint unsigned measure_end;
    longint unsigned first_read = 0;
    longint unsigned last_read = 0;
    int window_count = 0;
    int idle_offers = 0;
    int set = 0;
    int waited = 0;
    real interval;

    read_jitter = 0;
    read_times[slice].delete();
    while (read_times[slice].size() < MISS_ENTRIES && waited < 4000) begin
      while (send_queue.size() < 4) send_next(fresh_key(slice, set++ % 160));
      @(posedge core_clk);
      waited++;
    end
    if (read_times[slice].size() < MISS_ENTRIES) begin
      fail($sformatf("only %0d misses of slice %0d reached AXI in %0d cycles", read_times[slice].size(), slice, waited));
      read_jitter = jitter_before;
      return;
    end
    full_at = read_times[slice][MISS_ENTRIES - 1];
    check(full_at - read_times[slice][0] < read_latency,
          $sformatf("slice %0d took %0d cycles to start its first %0d misses, so they were never all in use",
                    slice, full_at - read_times[slice][0], MISS_ENTRIES));

    measure_start = full_at + read_latency;
    measure_end = measure_start + 2 * read_latency;
    while (cycle < measure_end) begin
      while (send_queue.size() < 4) send_next(fresh_key(slice, set++ % 160));
      @(posedge core_clk);
      if (cycle >= measure_start && !hdr_in_valid) idle_offers++;
    end
    send_queue.delete();
    read_jitter = jitter_before;

    foreach (read_times[slice][index]) begin
      longint unsigned when = read_times[slice][index];
      if (when >= measure_start && when < measure_end) begin
        if (window_count == 0) first_read = when;
        last_read = when;
        window_count++;
      end
    end
    check(idle_offers == 0, $sformatf("the bench left hdr_in_valid low in %0d cycles of the measured window", idle_offers));
    if (window_count < 2) begin
      fail($sformatf("%0d read addresses of slice %0d in the %0d cycles measured", window_count, slice, measure_end - measure_start));
      return;
    end
    interval = real'(last_read - first_read) / (window_count - 1);
    $display("FIGURE miss_sustained_interval_cycles %0.1f", interval);
    $display("INFO sustained misses: %0d read addresses of slice %0d from cycle %0d to %0d, all entries busy since cycle %0d, %0d peers offered",
             window_count, slice, first_read, last_read, full_at, set);
    check(interval <= 31.0, $sformatf("slice %0d started a new miss every %0.1f cycles in steady state, the limit is 31", slice, interval));
    wait_drained(6000);
  endtask

  // Miss entries, early-header slots and victim entries filled in turn
  task automatic test_limits();
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] hit_keys[$];
    logic [CSR_DATA_W-1:0] data;
    int most_parked = 0;
    int sets[$];

    // sets of slice 3 whose lines in way 0 share one context SRAM
    rotation_sets(0, 32, sets);
    case_bound_retry(sets);
    sets.delete();

    // miss entries: new peers of slice 0 offered without a break
    measure_sustained_misses(0);
    csr_read(CSR_RETRIES, data);
    check(data > 0, "a slice offered more misses than it has entries gave no retry");

    // early-header slots: 320 headers behind eight fetches
    keys.delete();
    for (int index = 0; index < 8; index++) keys.push_back(fresh_key(index % SLICES, 100 + index));
    for (int index = 0; index < 320; index++) send_next(keys[index % 8]);
    wait_cycles(500);
    for (int poll = 0; poll < 3; poll++) begin
      csr_read(CSR_STATUS, data);
      if (data[15:8] > most_parked) most_parked = data[15:8];
    end
    check(most_parked >= 224, $sformatf("only %0d headers parked with 320 waiting for eight fetches", most_parked));
    wait_drained(6000);

    // victim entries: 36 evictions with write-backs answered after 1,000 cycles
    write_latency = 1000;
    keys.delete();
    for (int index = 0; index < 40; index++) begin
      sets.push_back(160 + index / SLICES);
      for (int way = 0; way < WAYS; way++) keys.push_back(fresh_key(index % SLICES, 160 + index / SLICES));
    end
    warm(keys);
    for (int index = 36 * WAYS; index < 40 * WAYS; index++) hit_keys.push_back(keys[index]);
    for (int index = 0; index < 36; index++) send_next(fresh_key(index % SLICES, sets[index]));
    for (int index = 0; index < 1200; index++) send_next(hit_keys[index % hit_keys.size()], cycle + 2 * index);
    writes_peak = 0;
    results_with_victims_full = 0;
    wait_drained(8000);
    $display("FIGURE victim_writes_peak %0d", writes_peak);
    check(writes_peak == VICTIMS, $sformatf("at most %0d write-backs outstanding with 36 slow ones queued", writes_peak));
    check(results_with_victims_full > 100, $sformatf("only %0d results while the victim buffer was full", results_with_victims_full));
    write_latency = 200;

    case_retry_resend();
    case_slot_reuse();
    case_victim_exclusion(2, 19, 14, 0);
    case_victim_exclusion(1, 24, 28, 0);
    case_victim_exclusion(0, 19, 14, 1);
    final_check();
  endtask

  // Headers that meet their own replay
  task automatic test_replay();
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] stream_key;
    longint unsigned start;
    real rate;
    int count;

    // one more header at every offset around the fill of a waiting peer
    for (int index = 0; index < 18; index++) begin
      keys.push_back(fresh_key(index % SLICES, $urandom_range(SETS_LAST)));
      read_hold[keys[index]] = 1;
      send_next(keys[index]);
    end
    wait_cycles(100);
    start = cycle + 20;
    foreach (keys[index]) begin
      longint unsigned fill = start + 60 * index;
      check(release_read(keys[index], fill), "held read not found");
      send_next(keys[index], fill + index - 5);
      send_next(keys[index], fill + index - 4);
    end
    wait_drained(4000);

    // A peer that never stops must get back to one header per cycle, and to hits, once its
    // misses resolve. Fetches held in front put it in miss entry 0, then 1 and 2.
    for (int entry = 0; entry <= 2; entry++) begin
      logic [KEY_W-1:0] held[$];
      logic [CSR_DATA_W-1:0] hits_before;
      logic [CSR_DATA_W-1:0] hits_after;
      int latency_before = read_latency;

      for (int index = 0; index < entry; index++) held.push_back(held_peer(1, -1, -1));
      while (send_queue.size() != 0 || hdr_in_valid) @(posedge core_clk);
      wait_cycles(20);
      csr_read(CSR_HITS, hits_before);
      stream_key = fresh_key(1, $urandom_range(SETS_LAST));
      count = entry == 0 ? 3000 : 1500;
      if (entry != 0) read_latency = 40;
      for (int index = 0; index < count; index++) send_next(stream_key);
      wait_cycles(count - 500);
      while (send_queue.size() > 500) @(posedge core_clk);
      start_phase();
      wait_key_answered(stream_key, 6000, "stream");
      rate = phase_rate_pct();
      if (entry == 0) $display("FIGURE replay_recovered_rate_pct %0.2f", rate);
      check(rate >= 99.0, $sformatf("a streaming peer in entry %0d runs at %0.2f headers per 100 cycles after its replay", entry, rate));
      csr_read(CSR_HITS, hits_after);
      $display("INFO stream in entry %0d: %0d of %0d headers hit", entry, hits_after - hits_before, count);
      check(hits_after - hits_before >= count / 2,
            $sformatf("a streaming peer in entry %0d: only %0d of %0d headers hit, so its list never came free", entry, hits_after - hits_before, count));
      read_latency = latency_before;
      foreach (held[index]) void'(release_read(held[index], cycle + index));
      wait_drained(3000);
    end

    // several peers with gaps, under result backpressure
    result_ready_pct = 60;
    keys.delete();
    for (int index = 0; index < 4; index++) keys.push_back(fresh_key(index, $urandom_range(SETS_LAST)));
    for (int index = 0; index < 1600; index++) send_next(keys[$urandom_range(3)], cycle + index + $urandom_range(1));
    wait_drained(8000);
    result_ready_pct = 100;

    case_miss_back_to_back();
    case_replay_tail_gap();
    case_busy_replay();

    // Six queued headers at every delay, then seven to ten at every fifth delay. A step of
    // five still reaches all four request places and keeps the run inside its watchdog.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int delay = 20; delay <= 46; delay++) case_late_parks(slice, delay, 6);
    end
    for (int queued_count = 7; queued_count <= 10; queued_count++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int delay = 13 + queued_count; delay <= 46; delay += 5) case_late_parks(slice, delay, queued_count);
      end
    end
    final_check();
  endtask

  // Every register, reset values, read-only and unmapped addresses, counters
  task automatic test_csr();
    logic [CSR_DATA_W-1:0] data;
    logic [15:0] unmapped[$] = '{16'h0014, 16'h0018, 16'h001C, 16'h003C, 16'h0040, 16'h0100, 16'h8000, 16'hFFFC};
    logic [15:0] read_only[$] = '{CSR_ID, CSR_STATUS, CSR_HEADERS, CSR_HITS, CSR_MISSES, CSR_EVICTIONS,
                                  CSR_FETCH_ERRORS, CSR_WRITE_ERRORS, CSR_RETRIES};
    logic [7:0] intervals[4] = '{8'd4, 8'd0, 8'd1, 8'd255};
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] parked_key;

    // tag clear shows in STATUS right after a core reset
    core_reset(20);
    csr_read(CSR_STATUS, data);
    check(data[1], $sformatf("STATUS reads %h during the tag clear", data));
    wait_core_ready();

    // reset values
    csr_expect(CSR_ID, ID_VALUE, "ID");
    csr_expect(CSR_CONTROL, 32'h0000_1000, "CONTROL reset value");
    csr_expect(CSR_BASE_LO, 32'h0, "BASE_LO reset value");
    csr_expect(CSR_BASE_HI, 32'h0, "BASE_HI reset value");
    csr_expect(CSR_STATUS, 32'h0, "STATUS reset value");
    foreach (read_only[index]) begin
      if (index >= 2) csr_expect(read_only[index], 32'h0, "counter reset value");
    end
    csr_expect(16'h0003, ID_VALUE, "ID at byte address 3");
    csr_expect(16'h0006, 32'h0000_1000, "CONTROL at byte address 6");

    // writable bits
    csr_write_register(CSR_CONTROL, 32'hFFFF_FFFE);
    csr_expect(CSR_CONTROL, 32'h0000_FF00, "CONTROL after writing all ones but FLUSH");
    csr_write_register(CSR_BASE_LO, 32'hFFFF_FFFF);
    csr_expect(CSR_BASE_LO, 32'hFFFF_FFF0, "BASE_LO after writing all ones");
    csr_write_register(CSR_BASE_HI, 32'hFFFF_FFFF);
    csr_expect(CSR_BASE_HI, 32'hFFFF_FFFF, "BASE_HI after writing all ones");
    csr_write_register(CSR_CONTROL, 32'h0000_1000);
    configure_base(64'h0000_0400_0010_0008);

    // read-only and unmapped addresses ignore writes
    foreach (read_only[index]) csr_write_register(read_only[index], 32'hFFFF_FFFF);
    foreach (unmapped[index]) csr_write_register(unmapped[index], 32'hFFFF_FFFF);
    foreach (unmapped[index]) csr_expect(unmapped[index], 32'h0, "unmapped address");
    csr_expect(CSR_ID, ID_VALUE, "ID after writes");
    csr_expect(CSR_STATUS, 32'h0, "STATUS after writes");
    foreach (read_only[index]) begin
      if (index >= 2) csr_expect(read_only[index], 32'h0, "counter after writes");
    end
    csr_expect(CSR_CONTROL, 32'h0000_1000, "CONTROL after writes elsewhere");
    csr_expect(CSR_BASE_LO, 32'h0010_0000, "BASE_LO after writes elsewhere");
    csr_expect(CSR_BASE_HI, 32'h0000_0400, "BASE_HI after writes elsewhere");

    // exact counts: 12 misses, then 40 hits
    for (int index = 0; index < 12; index++) keys.push_back(fresh_key(index % SLICES, $urandom_range(SETS_LAST)));
    warm(keys);
    for (int index = 0; index < 40; index++) send_next(keys[index % 12], cycle + 3 * index);
    wait_drained(1000);
    csr_expect(CSR_HEADERS, 32'd52, "HEADERS after 52 results");
    csr_expect(CSR_MISSES, 32'd12, "MISSES after 12 fetches");
    csr_expect(CSR_HITS, 32'd40, "HITS after 40 hits");
    csr_expect(CSR_EVICTIONS, 32'd0, "EVICTIONS before any write-back");

    // headers in the early-header buffer
    parked_key = fresh_key(2, $urandom_range(SETS_LAST));
    read_hold[parked_key] = 1;
    for (int index = 0; index < 5; index++) send_next(parked_key);
    wait_cycles(60);
    csr_expect(CSR_STATUS, 32'h0000_0500, "STATUS with five headers parked");
    void'(release_read(parked_key, cycle));
    wait_drained(2000);

    // victim entries in use
    write_latency = 1000;
    keys.delete();
    for (int round = 0; round < 3; round++) begin
      for (int way = 0; way < WAYS; way++) keys.push_back(fresh_key(round, 200 + round));
    end
    warm(keys);
    for (int round = 0; round < 3; round++) send_next(fresh_key(round, 200 + round));
    wait_drained(3000);
    csr_expect(CSR_STATUS, 32'h0003_0000, "STATUS with three write-backs outstanding");
    write_latency = 200;
    wait_axi_idle(2000);
    csr_expect(CSR_EVICTIONS, 32'd3, "EVICTIONS after three write-backs");

    // acknowledgement intervals, each on fresh peers
    foreach (intervals[index]) begin
      logic [KEY_W-1:0] key = fresh_key(index, $urandom_range(SETS_LAST));
      csr_write_register(CSR_CONTROL, {16'h0, intervals[index], 8'h0});
      for (int count = 0; count < 12; count++) send_next(key);
      send(key, next_psn[key] + 24'd3);
      send(key, next_psn[key] - 24'd1);
      for (int count = 0; count < 6; count++) send_next(key);
      wait_drained(2000);
    end
    csr_write_register(CSR_CONTROL, 32'h0000_1000);

    // FLUSH written 0 does nothing
    csr_write_register(CSR_CONTROL, 32'h0000_1000);
    csr_expect(CSR_STATUS, 32'h0, "STATUS after writing FLUSH 0");
    final_check();
  endtask

  // PSN wrap and the window edges
  task automatic test_window();
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] keys[$];
    logic [PSN_W-1:0] base;
    check_t step;
    context_t state;

    case_buffer_gap();
    case_bitmap_runs();

    // the worked example of the interface, on the reference itself
    state = '0;
    state.expected = 24'd1000;
    step = sequence_check(state, 24'd1000, 8'd16);
    check(step.status == STATUS_IN_ORDER && step.next.expected == 24'd1001, "reference: PSN 1000");
    step = sequence_check(step.next, 24'd1002, 8'd16);
    check(step.status == STATUS_IN_WINDOW && step.next.bitmap == 64'd1, "reference: PSN 1002");
    step = sequence_check(step.next, 24'd1001, 8'd16);
    check(step.status == STATUS_IN_ORDER && step.next.expected == 24'd1003 && step.next.bitmap == 0, "reference: PSN 1001");

    // the same on the unit
    key = key_with_expected(24'd1000, 16'h5A5A);
    send(key, 24'd1000);
    send(key, 24'd1002);
    send(key, 24'd1001);

    // wrap at 2^24
    key = key_with_expected(24'hFF_FFF6, 16'h1234);
    for (int index = 0; index < 20; index++) send(key, 24'hFF_FFF6 + index);
    key = key_with_expected(24'hFF_FFF0, 16'h4321);
    send(key, 24'h00_0020);
    send(key, 24'hFF_FFEF);
    send(key, 24'hFF_FFF0 + 24'd64);
    send(key, 24'hFF_FFF0 + 24'd65);
    wait_drained(3000);

    // window edges around E
    base = 24'h12_3456;
    key = key_with_expected(base, 16'hBEEF);
    send(key, base + 24'd64);
    send(key, base + 24'd65);
    send(key, base + 24'h7F_FFFF);
    send(key, base + 24'h80_0000);
    send(key, base - 24'd1);
    send(key, base + 24'd63);
    send(key, base + 24'd63);
    for (int offset = 1; offset < 63; offset++) send(key, base + offset);
    send(key, base);
    send(key, base);
    send(key, base + 24'd65);
    send(key, base + 24'd66);
    wait_drained(3000);

    // a full bitmap moves E by 65 and the next one by one
    base = 24'h00_0100;
    key = key_with_expected(base, 16'h0F0F);
    for (int offset = 1; offset <= 64; offset++) send(key, base + offset);
    send(key, base);
    send(key, base + 24'd65);
    wait_drained(3000);

    // back-to-back same PSN, and a random mix on four busy peers, with backpressure
    result_ready_pct = 50;
    for (int index = 0; index < 4; index++) keys.push_back(fresh_key(index, $urandom_range(SETS_LAST)));
    warm(keys);
    for (int index = 0; index < 1500; index++) begin
      logic [KEY_W-1:0] peer = keys[$urandom_range(3)];
      case ($urandom_range(9))
        0: send(peer, next_psn[peer] - 24'd1);
        1: send(peer, next_psn[peer] + 24'($urandom_range(70)));
        2: send(peer, next_psn[peer] + 24'($urandom_range(24'hFF_FFFF)));
        3: begin
          send(peer, next_psn[peer]);
          send_next(peer);
        end
        default: send_next(peer);
      endcase
    end
    wait_drained(10000);
    result_ready_pct = 100;
    final_check();
  endtask

  // Random traffic with backpressure everywhere and many evictions
  task automatic test_stress();
    choose_traffic_sets(6);
    read_latency = 300;
    read_jitter = 300;
    hot_age = 700;
    axi_ready_pct = 70;
    result_ready_pct = 60;
    new_peer_pct = 12;
    odd_psn_pct = 15;
    traffic_offer_pct = 80;
    traffic_interval = 1;
    next_offer = cycle;
    traffic_on = 1;
    wait_cycles(6000);
    traffic_on = 0;
    wait_drained(10000);
    result_ready_pct = 100;
    axi_ready_pct = 100;
    final_check();
  endtask

  // FLUSH written just before a core reset, with 40 contexts cached. The reset drops them
  // without a write-back, and the pending write then starts a flush inside the tag clear.
  task automatic test_flush_clear();
    int latency_before = read_latency;
    logic [CSR_DATA_W-1:0] data;

    read_latency = 40;
    for (int hold = 16; hold <= 25; hold++) begin
      logic [KEY_W-1:0] keys[$];
      longint unsigned offers_before;
      int unsigned ticket;
      for (int index = 0; index < 40; index++) keys.push_back(fresh_key(index % SLICES, $urandom_range(SETS_LAST)));
      warm(keys);
      wait_axi_idle(1000);
      wait_cycles(10);
      offers_before = write_offer_cycles;

      // The request is still on the register side when the reset reaches the core
      ticket = csr_start(1, CSR_CONTROL, 32'h0000_1001);
      wait (csr_req);
      #(0.5 + 0.4 * (hold - 16));
      core_rst_n = 1'b0;
      repeat (hold) @(posedge core_clk);
      #(core_high_ns * 0.7);
      core_rst_n = 1'b1;
      scoreboard_core_reset();
      while (csr_completed < ticket) @(posedge reg_clk);
      check(csr_finished[ticket], $sformatf("flush_clear hold %0d: FLUSH write pending at the core reset was not acknowledged", hold));
      wait_flush_end($sformatf("flush_clear hold %0d", hold));
      check(write_offer_cycles == offers_before,
            $sformatf("flush_clear hold %0d: a write was offered in %0d cycles after the core reset emptied the cache",
                      hold, write_offer_cycles - offers_before));
      wait_core_ready();

      // the contexts come back from host memory
      foreach (keys[index]) send_next(keys[index]);
      wait_drained(3000);
      wait_axi_idle(1000);
    end
    csr_read(CSR_STATUS, data);
    check(data == 32'h0, $sformatf("flush_clear: STATUS reads %h at the end", data));
    read_latency = latency_before;
  endtask

  // A read of one register with a core reset asserted the given time after csr_req rises
  task automatic read_across_core_reset(input logic [CSR_ADDR_W-1:0] address, input real delay_ns,
                                        output logic [CSR_DATA_W-1:0] data, output bit acked, output bit acked_in_reset);
    int waited = 0;
    acked = 0;
    acked_in_reset = 0;
    data = '0;
    @(posedge reg_clk);
    #1.0;
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = address;
    csr_wdata = '0;
    #(delay_ns);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    acked_in_reset = csr_ack;
    #(core_high_ns * 0.6);
    core_rst_n = 1'b1;
    scoreboard_core_reset();
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && waited < 200);
    acked = csr_ack;
    data = csr_rdata;
    #1.0;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    check(!csr_ack, $sformatf("csr_ack stays high after a read of %h across a core reset", address));
  endtask

  // ID and CONTROL read while a core reset arrives at every point of the access
  task automatic test_csr_reset_read();
    int reads = 0;
    int wrong = 0;
    int in_reset = 0;

    for (int step = 0; step < 120; step++) begin
      real delay_ns = 0.5 * step;
      logic [CSR_DATA_W-1:0] data;
      bit acked;
      bit acked_in_reset;

      read_across_core_reset(CSR_ID, delay_ns, data, acked, acked_in_reset);
      reads++;
      in_reset += acked_in_reset;
      check(acked, $sformatf("read of ID with a core reset %0.1f ns after csr_req: no csr_ack after the reset", delay_ns));
      if (acked && data != ID_VALUE) begin
        wrong++;
        fail($sformatf("read of ID with a core reset %0.1f ns after csr_req returned %h", delay_ns, data));
      end
      wait_core_ready();

      csr_write_register(CSR_CONTROL, 32'h0000_3000);
      read_across_core_reset(CSR_CONTROL, delay_ns, data, acked, acked_in_reset);
      reads++;
      in_reset += acked_in_reset;
      check(acked, $sformatf("read of CONTROL with a core reset %0.1f ns after csr_req: no csr_ack after the reset", delay_ns));
      if (acked && data != 32'h0000_3000 && data != {16'h0, ACK_INTERVAL_RESET, 8'h0}) begin
        wrong++;
        fail($sformatf("read of CONTROL with a core reset %0.1f ns after csr_req returned %h", delay_ns, data));
      end
      wait_core_ready();
    end
    $display("INFO csr_reset_read: %0d of %0d reads across a core reset returned a legal value, %0d acknowledged during the reset",
             reads - wrong, reads, in_reset);
    csr_expect(CSR_ID, ID_VALUE, "ID after the reset sweep");
    csr_expect(CSR_CONTROL, {16'h0, ACK_INTERVAL_RESET, 8'h0}, "CONTROL after the reset sweep");
  endtask

  // A hit stream at one header per cycle over lines of the given sets of one slice, each
  // cached in way 0 of a set that was empty. With full_rate, every header must be taken in
  // its cycle and answered within the hit latency. Otherwise the lines share a context SRAM,
  // whose single port allows one hit every two cycles, so at least 45% must be taken. Their
  // results wait in the top's queue, so the latency is not checked there. No part may retry.
  task automatic same_sram_stream(int slice, int sets[$], string label, bit full_rate);
    logic [KEY_W-1:0] keys[$];
    logic [HANDLE_W-1:0] first;
    logic [CSR_DATA_W-1:0] retries_before;
    logic [CSR_DATA_W-1:0] retries_after;
    longint unsigned reads_before;
    longint unsigned start;
    longint unsigned latency;
    longint unsigned latency_max = 0;
    int count = 1000;
    int taken = 0;
    int on_time = 0;
    int answered = 0;

    core_reset(16);
    wait_core_ready();
    foreach (sets[index]) keys.push_back(fresh_key(slice, sets[index]));
    warm(keys);
    wait_axi_idle(1000);
    wait_cycles(20);
    csr_read(CSR_RETRIES, retries_before);
    reads_before = total_reads;

    first = next_handle;
    for (int index = 0; index < count; index++) send_next(keys[index % keys.size()]);
    wait_drained(20000);
    csr_read(CSR_RETRIES, retries_after);

    // headers taken in the cycles after the first one, and the latency of each
    start = accepted_at[first];
    for (int index = 0; index < count; index++) begin
      logic [HANDLE_W-1:0] handle = first + HANDLE_W'(index);
      if (!accepted_at.exists(handle) || !answered_at.exists(handle)) continue;
      answered++;
      if (index > 0 && accepted_at[handle] <= start + count - 1) taken++;
      latency = answered_at[handle] - accepted_at[handle];
      if (latency > latency_max) latency_max = latency;
      if (latency == 10) on_time++;
    end
    $display("FIGURE same_sram_%s_taken_pct %0.2f", label, 100.0 * taken / (count - 1));
    $display("FIGURE same_sram_%s_latency_max_cycles %0d", label, latency_max);
    $display("FIGURE same_sram_%s_retries %0d", label, retries_after - retries_before);
    $display("INFO same_sram %s: %0d of %0d headers taken in the %0d cycles after the first, %0d results 10 cycles after their header",
             label, taken, count - 1, count - 1, on_time);
    check(total_reads == reads_before, $sformatf("same_sram %s: %0d fetches in a stream of cached lines", label, total_reads - reads_before));
    if (full_rate) begin
      check(latency_max <= 12, $sformatf("same_sram %s: a result left %0d cycles after its header, the limit is 12", label, latency_max));
      check(taken == count - 1, $sformatf("same_sram %s: %0d of %0d headers taken in the %0d cycles after the first",
                                          label, taken, count - 1, count - 1));
    end else begin
      check(100 * taken >= 45 * (count - 1), $sformatf("same_sram %s: %0d of %0d headers taken in the %0d cycles after the first, below 45%%",
                                                       label, taken, count - 1, count - 1));
    end
    check(answered == count, $sformatf("same_sram %s: %0d of %0d headers answered", label, answered, count));
    check(retries_after == retries_before, $sformatf("same_sram %s: %0d retries", label, retries_after - retries_before));
  endtask

  // The first sets, from 0 up, whose context SRAM rotation is the given one
  function automatic void rotation_sets(int rotation, int count, ref int sets[$]);
    for (int set = 0; set <= SETS_LAST && sets.size() < count; set++) begin
      logic [SET_W-1:0] bits = SET_W'(set);
      if ((bits[1:0] ^ bits[3:2] ^ bits[5:4] ^ bits[7:6]) == 2'(rotation)) sets.push_back(set);
    end
  endfunction

  // Lines four and eight sets apart, then lines with one rotation, all in way 0
  task automatic test_same_sram();
    int sets[$];
    for (int index = 0; index < 32; index++) sets.push_back(1 + 4 * index);
    same_sram_stream(1, sets, "step4", 1);
    sets.delete();
    for (int index = 0; index < 32; index++) sets.push_back(1 + 8 * index);
    same_sram_stream(1, sets, "step8", 1);
    sets.delete();
    rotation_sets(1, 32, sets);
    same_sram_stream(1, sets, "shared", 0);
  endtask

  // ------------------------------------------------------------------
  // Cases from the protocol models

  function automatic int reads_of(logic [KEY_W-1:0] key);
    return key_reads.exists(key) ? key_reads[key] : 0;
  endfunction

  function automatic int writes_of(logic [KEY_W-1:0] key);
    return key_writes.exists(key) ? key_writes[key] : 0;
  endfunction

  function automatic logic [HANDLE_W-1:0] send_tracked(logic [KEY_W-1:0] key, longint unsigned not_before = 0);
    send_next(key, not_before);
    return next_handle - 1'b1;
  endfunction

  function automatic bit keys_answered(logic [KEY_W-1:0] keys[$]);
    if (send_queue.size() != 0 || hdr_in_valid) return 0;
    foreach (keys[index]) begin
      if (peers.exists(keys[index]) && peers[keys[index]].waiting.size() != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_answered(logic [KEY_W-1:0] keys[$], int limit, string what);
    int waited = 0;
    while (!keys_answered(keys) && waited <= limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!keys_answered(keys)) begin
      fail($sformatf("%s: headers still without a result after %0d cycles", what, limit));
      foreach (keys[index]) begin
        if (peers.exists(keys[index]) && peers[keys[index]].waiting.size() != 0) begin
          $display("  key %h slice %0d: %0d waiting, oldest handle %h, read outstanding %0d, reads %0d",
                   keys[index], slice_of(keys[index]), peers[keys[index]].waiting.size(), peers[keys[index]].waiting[0].handle,
                   read_key_busy.exists(keys[index]), reads_of(keys[index]));
        end
      end
    end
  endtask

  task automatic wait_key_answered(logic [KEY_W-1:0] key, int limit, string what);
    logic [KEY_W-1:0] keys[$];
    keys.push_back(key);
    wait_answered(keys, limit, what);
  endtask

  task automatic wait_read_issued(logic [KEY_W-1:0] key, string what);
    int waited = 0;
    while (!read_key_busy.exists(key) && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    check(read_key_busy.exists(key), $sformatf("%s: no AR for key %h after %0d cycles", what, key, waited));
  endtask

  // A set of the slice that no key of the bench has used, so that it is empty
  function automatic int unused_set(int slice);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int set = $urandom_range(SETS_LAST);
      bit used = 0;
      foreach (peers[key]) begin
        logic [KEY_W-1:0] hash = key_hash(key);
        if (hash[SLICE_W-1:0] == SLICE_W'(slice) && hash[SLICE_W +: SET_W] == SET_W'(set)) used = 1;
      end
      if (!used) return set;
    end
    fail($sformatf("no unused set left in slice %0d", slice));
    return 0;
  endfunction

  task automatic expect_parked(int count, string what);
    logic [CSR_DATA_W-1:0] data;
    for (int poll = 0; poll < 8; poll++) begin
      csr_read(CSR_STATUS, data);
      if (data[15:8] == count) return;
    end
    fail($sformatf("%s: STATUS shows %0d headers parked, expected %0d", what, data[15:8], count));
  endtask

  // Slice 0 out of slots and miss entries while a new peer sends two headers back to back.
  // Each round frees one peer's entry and slots at a different phase of the retry rounds.
  task automatic case_retry_resend();
    int reachable = SLOTS - (SLICES - 1) * SLOT_POOL;
    logic [KEY_W-1:0] held[$];
    int counts[$];
    logic [CSR_DATA_W-1:0] retries_before;
    logic [CSR_DATA_W-1:0] retries_after;
    int total = 0;

    // every miss entry, then every slot that slice 0 can be granted
    for (int index = 0; index < MISS_ENTRIES; index++) begin
      held.push_back(fresh_key(0, $urandom_range(SETS_LAST)));
      read_hold[held[index]] = 1;
      counts.push_back(0);
    end
    while (total < reachable) begin
      send_next(held[total % MISS_ENTRIES]);
      counts[total % MISS_ENTRIES]++;
      total++;
    end
    wait_cycles(400);
    expect_parked(reachable, "retry_resend setup");
    csr_read(CSR_RETRIES, retries_before);

    for (int round = 0; round < 16; round++) begin
      logic [KEY_W-1:0] key = fresh_key(0, $urandom_range(SETS_LAST));
      read_hold[key] = 1;
      send_next(key);
      send_next(key);
      wait_cycles(30 + round);
      check(release_read(held[round], cycle + 1), "retry_resend: held read not found");
      for (int index = 2; index < counts[round]; index++) send_next(key);
      held.push_back(key);
      counts.push_back(counts[round]);
      wait_key_answered(held[round], 3000, "retry_resend");
      expect_parked(reachable, $sformatf("retry_resend round %0d", round));
    end
    csr_read(CSR_RETRIES, retries_after);
    check(retries_after - retries_before >= 32, $sformatf("retry_resend: only %0d retries in 16 rounds of two headers each", retries_after - retries_before));

    for (int index = 16; index < held.size(); index++) void'(release_read(held[index], cycle));
    wait_drained(6000);
  endtask

  // The last free slot goes to P0. New headers of Q and P follow its R beat by 0 to 27
  // cycles, which covers P0's replay, and P0's slot may come back only with its result.
  task automatic case_slot_reuse();
    int reachable = SLOTS - (SLICES - 1) * SLOT_POOL;
    int peers_held = 33;
    int latency_before = read_latency;
    int jitter_before = read_jitter;
    logic [KEY_W-1:0] held[$];
    longint unsigned first_answer[$];

    read_latency = 40;
    read_jitter = 0;
    for (int index = 0; index < peers_held; index++) begin
      held.push_back(fresh_key(0, $urandom_range(SETS_LAST)));
      read_hold[held[index]] = 1;
    end
    for (int count = 0; count < reachable - 1; count++) send_next(held[count % peers_held]);
    wait_cycles(400);
    expect_parked(reachable - 1, "slot_reuse setup");

    for (int offset = 0; offset < 28; offset++) begin
      logic [KEY_W-1:0] key = fresh_key(0, $urandom_range(SETS_LAST));
      logic [KEY_W-1:0] other = fresh_key(0, $urandom_range(SETS_LAST));
      logic [KEY_W-1:0] pair[$];
      logic [HANDLE_W-1:0] first;
      longint unsigned when;
      read_hold[key] = 1;
      first = send_tracked(key);
      wait_read_issued(key, "slot_reuse");
      when = cycle + 4;
      void'(release_read(key, when));
      send_next(other, when + offset);
      send_next(other, when + offset);
      send_next(key, when + offset);
      pair = {key, other};
      wait_answered(pair, 3000, $sformatf("slot_reuse at offset %0d", offset));
      check(reads_of(key) == 1 && reads_of(other) == 1,
            $sformatf("slot_reuse at offset %0d: %0d reads of P and %0d of Q", offset, reads_of(key), reads_of(other)));
      first_answer.push_back(answered_at[first] - first_read_answer[key]);
    end
    $display("INFO slot_reuse: P0 answered %0d to %0d cycles after its R beat",
             first_answer.min()[0], first_answer.max()[0]);

    foreach (held[index]) void'(release_read(held[index], cycle));
    wait_drained(6000);
    read_latency = latency_before;
    read_jitter = jitter_before;
  endtask

  // P1 of a peer whose read failed, at every cycle from 0 to 23 after the R beat. Up to 15
  // cycles after it, P1 must find the entry in error state. Later it can come right behind
  // P0's replay, find the entry freed and fetch again, which is just as legal.
  task automatic case_error_park();
    int latency_before = read_latency;
    int jitter_before = read_jitter;
    longint unsigned first_answer[$];
    int refetches = 0;

    read_latency = 40;
    read_jitter = 0;
    for (int offset = 0; offset < 24; offset++) begin
      logic [KEY_W-1:0] key = fresh_key(offset % SLICES, $urandom_range(SETS_LAST));
      logic [HANDLE_W-1:0] first;
      logic [HANDLE_W-1:0] second;
      longint unsigned errors_before = error_results;
      int reads_before;
      bit refetched;
      longint unsigned when;
      read_hold[key] = 1;
      read_error_once[key] = RESP_SLVERR;
      first = send_tracked(key);
      wait_read_issued(key, "error_park");
      when = cycle + 4;
      void'(release_read(key, when));
      second = send_tracked(key, when + offset);
      wait_key_answered(key, 2000, $sformatf("error_park at offset %0d", offset));
      check(accepted_at[second] - first_read_answer[key] == offset,
            $sformatf("error_park: P1 taken %0d cycles after the R beat, meant %0d", accepted_at[second] - first_read_answer[key], offset));
      refetched = error_results - errors_before == 1 && reads_of(key) == 2;
      check((error_results - errors_before == 2 && reads_of(key) == 1) || (refetched && offset >= 16),
            $sformatf("error_park at offset %0d: %0d error results for P0 and P1, %0d reads", offset, error_results - errors_before, reads_of(key)));
      if (refetched) refetches++;
      first_answer.push_back(answered_at[first] - first_read_answer[key]);

      // the next header fetches again, unless P1 already did
      errors_before = error_results;
      reads_before = reads_of(key);
      send_next(key);
      wait_key_answered(key, 2000, "error_park P2");
      check(reads_of(key) == reads_before + !refetched && error_results == errors_before,
            $sformatf("error_park at offset %0d: P2 gave %0d new reads and %0d error results", offset, reads_of(key) - reads_before, error_results - errors_before));
    end
    $display("INFO error_park: P0 answered %0d to %0d cycles after its R beat, P1 fetched again in %0d of 24 runs",
             first_answer.min()[0], first_answer.max()[0], refetches);
    read_latency = latency_before;
    read_jitter = jitter_before;
  endtask

  // Two headers of an uncached peer, back to back and with gaps of up to three cycles
  task automatic case_miss_back_to_back();
    logic [KEY_W-1:0] keys[$];
    longint unsigned start = cycle + 10;
    for (int gap = 0; gap < 4; gap++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [KEY_W-1:0] key = fresh_key(slice, $urandom_range(SETS_LAST));
        keys.push_back(key);
        send_next(key, start);
        send_next(key, start + 1 + gap);
        start += 8;
      end
    end
    wait_answered(keys, 4000, "miss_back_to_back");
    foreach (keys[index]) begin
      check(reads_of(keys[index]) == 1, $sformatf("miss_back_to_back: %0d reads of key %h for two headers %0d cycles apart",
                                                   reads_of(keys[index]), keys[index], 1 + index / SLICES));
    end
  endtask

  // P1 at every cycle from 0 to 31 after P0's R beat, across P0's replay
  task automatic case_replay_tail_gap();
    int latency_before = read_latency;
    longint unsigned first_answer[$];
    int parked = 0;

    read_latency = 40;
    for (int offset = 0; offset < 32; offset++) begin
      logic [KEY_W-1:0] key = fresh_key(offset % SLICES, $urandom_range(SETS_LAST));
      logic [HANDLE_W-1:0] first;
      logic [HANDLE_W-1:0] second;
      longint unsigned when;
      read_hold[key] = 1;
      first = send_tracked(key);
      wait_read_issued(key, "replay_tail_gap");
      when = cycle + 4;
      void'(release_read(key, when));
      second = send_tracked(key, when + offset);
      wait_key_answered(key, 2000, $sformatf("replay_tail_gap at offset %0d", offset));
      check(reads_of(key) == 1, $sformatf("replay_tail_gap at offset %0d: %0d reads", offset, reads_of(key)));
      check(accepted_at[second] - first_read_answer[key] == offset,
            $sformatf("replay_tail_gap: P1 taken %0d cycles after the R beat, meant %0d", accepted_at[second] - first_read_answer[key], offset));
      first_answer.push_back(answered_at[first] - first_read_answer[key]);
      if (answered_at[second] - accepted_at[second] > 12) parked++;
    end
    $display("INFO replay_tail_gap: P0 answered %0d to %0d cycles after its R beat, P1 parked in %0d of 32 runs",
             first_answer.min()[0], first_answer.max()[0], parked);
    read_latency = latency_before;
  endtask

  // A peer that sends in every cycle for 20 cycles from its R beat on
  task automatic case_busy_replay();
    int latency_before = read_latency;
    read_latency = 40;
    for (int round = 0; round < SLICES; round++) begin
      logic [KEY_W-1:0] key = fresh_key(round, $urandom_range(SETS_LAST));
      logic [HANDLE_W-1:0] last;
      longint unsigned when;
      read_hold[key] = 1;
      send_next(key);
      wait_read_issued(key, "busy_replay");
      when = cycle + 4;
      void'(release_read(key, when));
      for (int index = 0; index < 20; index++) send_next(key, when + round + index);
      wait_key_answered(key, 2000, "busy_replay");

      // a freed entry lets the next header hit
      wait_cycles(30);
      last = send_tracked(key);
      wait_key_answered(key, 200, "busy_replay hit");
      check(reads_of(key) == 1 && answered_at[last] - accepted_at[last] == 10,
            $sformatf("busy_replay on slice %0d: the header after the stream took %0d cycles and the peer was read %0d times",
                      round, answered_at[last] - accepted_at[last], reads_of(key)));
    end
    read_latency = latency_before;
  endtask

  // The last park of a list stuck behind other parks. The replaying peer's list of ten keeps
  // its slice busy for ten cycles from about 19 cycles after its R beat, so the queued peer's
  // headers wait behind it. From offset 27 on, each of their resends goes out beside a header
  // of the streaming peer and both park, which backs up the parks in front of the
  // early-header buffer. More queued headers give more such pairs and a deeper park queue.
  // The late peer sends a header two cycles after its R beat, which parks right ahead of its
  // fill, and its list must not be replayed until that park is written. Where that cycle falls
  // among the queued headers, the late header keeps it and the rest move one cycle later.
  // Each delay moves the replay request to the next of the slice's four request places.
  task automatic case_late_parks(int slice, int delay, int queued_count);
    int latency_before = read_latency;
    int queued_sent = 0;
    logic [KEY_W-1:0] late = fresh_key(slice, $urandom_range(SETS_LAST));
    logic [KEY_W-1:0] streaming = fresh_key((slice + 1) % SLICES, $urandom_range(SETS_LAST));
    logic [KEY_W-1:0] replaying = fresh_key((slice + 2) % SLICES, $urandom_range(SETS_LAST));
    logic [KEY_W-1:0] queued = fresh_key((slice + 2) % SLICES, $urandom_range(SETS_LAST));
    logic [KEY_W-1:0] everyone[$] = '{late, streaming, replaying, queued};
    logic [KEY_W-1:0] released[$] = '{late, replaying};
    longint unsigned start;

    read_latency = 40;
    foreach (everyone[index]) read_hold[everyone[index]] = 1;
    for (int index = 0; index < 10; index++) send_next(replaying);
    send_next(queued);
    send_next(late);
    send_next(streaming);
    foreach (everyone[index]) wait_read_issued(everyone[index], "late_parks");
    wait_cycles(20);

    start = cycle + 10;
    void'(release_read(replaying, start));
    void'(release_read(late, start + delay));
    for (int offset = 0; offset < 67; offset++) begin
      if (offset == delay + 2) send_next(late, start + offset);
      else if (offset >= 17 && queued_sent < queued_count) begin
        send_next(queued, start + offset);
        queued_sent++;
      end
      else if (offset >= 27) send_next(streaming, start + offset);
    end
    wait_answered(released, 2000, "late_parks");
    void'(release_read(streaming, cycle));
    void'(release_read(queued, cycle + 1));
    wait_answered(everyone, 2000, "late_parks");
    check(reads_of(late) == 1, $sformatf("late_parks: the late peer was read %0d times", reads_of(late)));
    read_latency = latency_before;
  endtask

  // Three peers cached in a set, two more of it filled with R beats 1 to 4 cycles apart. In
  // the later rounds the residents hit between the two fills, which can turn the second
  // fill's pseudo-LRU way to the first fill's line while that line waits for its replay.
  task automatic case_fill_pair();
    int latency_before = read_latency;
    read_latency = 40;
    for (int round = 0; round < 12; round++) begin
      int slice = round % SLICES;
      int set = unused_set(slice);
      logic [KEY_W-1:0] residents[$];
      logic [KEY_W-1:0] newcomers[$];
      logic [KEY_W-1:0] everyone[$];
      longint unsigned writes_before;
      longint unsigned when;

      // one at a time, so that they take ways 0, 1 and 2 in turn
      for (int way = 0; way < WAYS - 1; way++) begin
        logic [KEY_W-1:0] single[$];
        single.push_back(fresh_key(slice, set));
        residents.push_back(single[0]);
        warm(single);
      end

      // With hits on ways 1, 0 and 2 and P's fill in way 3, the pseudo-LRU victim is way 1
      send_next(residents[1]);
      send_next(residents[0]);
      send_next(residents[2]);
      wait_drained(200);

      for (int index = 0; index < 2; index++) begin
        newcomers.push_back(fresh_key(slice, set));
        read_hold[newcomers[index]] = 1;
        send_next(newcomers[index]);
      end
      wait_read_issued(newcomers[0], "fill_pair");
      wait_read_issued(newcomers[1], "fill_pair");
      writes_before = total_writes;
      when = cycle + 4;
      void'(release_read(newcomers[0], when));
      void'(release_read(newcomers[1], when + 1 + round % 4));
      if (round >= 4) begin
        for (int index = 0; index < 6; index++) send_next(residents[index % 3], when + 3 * round - 10 + index);
      end
      wait_drained(2000);
      wait_axi_idle(1000);
      if (round < 4) begin
        check(total_writes - writes_before == 1 && writes_of(residents[1]) == 1,
              $sformatf("fill_pair on slice %0d: %0d write-backs for two fills into a set with one free way, %0d of them of way 1",
                        slice, total_writes - writes_before, writes_of(residents[1])));
      end

      // later headers of all five
      everyone = {residents, newcomers};
      foreach (everyone[index]) send_next(everyone[index]);
      foreach (everyone[index]) send_next(everyone[index]);
      wait_drained(3000);
      wait_axi_idle(1000);
      foreach (everyone[index]) begin
        check(writes_of(everyone[index]) <= reads_of(everyone[index]),
              $sformatf("fill_pair: key %h written back %0d times after %0d reads", everyone[index], writes_of(everyone[index]), reads_of(everyone[index])));
      end
    end
    read_latency = latency_before;
  endtask

  // A cached peer's next header 1 to 8 cycles behind, alone, then with a header of another
  // line of the same context SRAM 3 cycles behind the first, so that its result must wait in
  // the write-combining buffer
  task automatic case_buffer_gap();
    logic [KEY_W-1:0] alone[$];
    logic [KEY_W-1:0] paired[$];
    logic [KEY_W-1:0] partner[$];
    logic [KEY_W-1:0] keys[$];

    // the first peer of an empty set takes way 0, which lives in SRAM (set mod 4)
    for (int gap = 1; gap <= 8; gap++) alone.push_back(fresh_key(gap % SLICES, 8 * gap));
    for (int gap = 4; gap <= 8; gap++) begin
      paired.push_back(fresh_key(gap % SLICES, 128 + 8 * gap));
      partner.push_back(fresh_key(gap % SLICES, 132 + 8 * gap));
    end
    keys = {alone, paired, partner};
    warm(keys);

    for (int gap = 1; gap <= 8; gap++) begin
      longint unsigned start = cycle + 10;
      logic [HANDLE_W-1:0] first = send_tracked(alone[gap - 1], start);
      logic [HANDLE_W-1:0] second = send_tracked(alone[gap - 1], start + gap);
      wait_drained(200);
      check(accepted_at[second] - accepted_at[first] == gap, $sformatf("buffer_gap: headers taken %0d cycles apart, meant %0d",
                                                                       accepted_at[second] - accepted_at[first], gap));
    end
    for (int gap = 4; gap <= 8; gap++) begin
      longint unsigned start = cycle + 10;
      logic [HANDLE_W-1:0] first = send_tracked(paired[gap - 4], start);
      logic [HANDLE_W-1:0] middle = send_tracked(partner[gap - 4], start + 3);
      logic [HANDLE_W-1:0] second = send_tracked(paired[gap - 4], start + gap);
      wait_drained(200);
      check(accepted_at[second] - accepted_at[first] == gap && accepted_at[middle] - accepted_at[first] == 3,
            $sformatf("buffer_gap: headers taken at 0, %0d and %0d, meant 0, 3 and %0d",
                      accepted_at[middle] - accepted_at[first], accepted_at[second] - accepted_at[first], gap));
    end
  endtask

  // Hits on 32 lines that share one context SRAM of slice 3, a quarter of them from one peer
  task automatic case_bound_retry(int sets[$]);
    logic [KEY_W-1:0] keys[$];
    logic [CSR_DATA_W-1:0] retries_before;
    logic [CSR_DATA_W-1:0] retries_after;
    real rate;

    foreach (sets[index]) keys.push_back(fresh_key(3, sets[index]));
    warm(keys);
    csr_read(CSR_RETRIES, retries_before);
    start_phase();
    for (int index = 0; index < 1600; index++) begin
      if (index % 4 == 0) begin
        send_next(keys[0]);
      end else if (index % 37 == 0) begin
        send(keys[0], next_psn[keys[0]] - 1'b1);
      end else begin
        send_next(keys[1 + $urandom_range(30)]);
      end
    end
    wait_drained(8000);
    rate = phase_rate_pct();
    csr_read(CSR_RETRIES, retries_after);
    $display("INFO bound_retry: %0.2f headers per 100 cycles with every hit in one context SRAM, %0d retries",
             rate, retries_after - retries_before);
    check(rate < 90.0, $sformatf("bound_retry: %0.2f headers per 100 cycles, so the stream never reached the buffer bound", rate));
    check(retries_after == retries_before, $sformatf("bound_retry: %0d retries, although the hold leaves the buffer room for every hit",
                                                     retries_after - retries_before));
  endtask

  // A cached peer P of slice 0 is evicted and the B response of its write-back is held for
  // 200 cycles. P misses in that time, and four new peers of slice 0 miss in the four cycles
  // behind it. Their reads must pass P's, which may go out only after its B response.
  task automatic case_requeue_pass();
    int set = unused_set(0);
    logic [KEY_W-1:0] residents[$];
    logic [KEY_W-1:0] newcomers[$];
    logic [KEY_W-1:0] watched[$];
    logic [KEY_W-1:0] evicted;
    logic [HANDLE_W-1:0] first;
    logic [HANDLE_W-1:0] last;
    bit found = 0;
    int waited = 0;
    int reads_before;
    longint unsigned start;
    longint unsigned newcomer_reads[$];

    // four residents, one fill at a time
    for (int way = 0; way < WAYS; way++) begin
      residents.push_back(fresh_key(0, set));
      send_next(residents[way]);
      wait_drained(3000);
    end

    // a fifth peer's fill evicts one of them
    foreach (residents[index]) write_hold[residents[index]] = 200;
    watched.push_back(fresh_key(0, set));
    send_next(watched[0]);
    while (!found && waited < 3000) begin
      @(posedge core_clk);
      waited++;
      foreach (residents[index]) begin
        if (write_key_busy.exists(residents[index])) begin
          evicted = residents[index];
          found = 1;
        end
      end
    end
    write_hold.delete();
    if (!found) begin
      fail($sformatf("requeue_pass: no resident of slice 0 set %0d written back after %0d cycles", set, waited));
      return;
    end

    // P first, then the new peers in the cycles right behind it
    reads_before = reads_of(evicted);
    start = cycle + 2;
    first = send_tracked(evicted, start);
    watched.push_back(evicted);
    for (int index = 0; index < 4; index++) begin
      int other_set;
      do begin
        other_set = $urandom_range(SETS_LAST);
      end while (other_set == set);
      newcomers.push_back(fresh_key(0, other_set));
      last = send_tracked(newcomers[index], start + 1 + index);
      watched.push_back(newcomers[index]);
    end
    wait_answered(watched, 4000, "requeue_pass");

    check(accepted_at.exists(first) && accepted_at.exists(last) && accepted_at[last] - accepted_at[first] == 4,
          "requeue_pass: the five headers were not taken in consecutive cycles");
    check(last_write_answer.exists(evicted) && accepted_at.exists(first) && accepted_at[first] < last_write_answer[evicted],
          $sformatf("requeue_pass: P (%h) sent its header after its B response, so it never met its write-back", evicted));
    check(reads_of(evicted) == reads_before + 1,
          $sformatf("requeue_pass: P (%h) read %0d times after its eviction, expected once", evicted, reads_of(evicted) - reads_before));
    check(last_write_answer.exists(evicted) && last_read_request[evicted] > last_write_answer[evicted],
          $sformatf("requeue_pass: P (%h) read at cycle %0d, not after its B response at cycle %0d",
                    evicted, last_read_request[evicted], last_write_answer[evicted]));
    foreach (newcomers[index]) begin
      newcomer_reads.push_back(last_read_request[newcomers[index]]);
      check(reads_of(newcomers[index]) == 1 && last_read_request[newcomers[index]] < last_read_request[evicted],
            $sformatf("requeue_pass: new peer %0d (%h) read at cycle %0d, not before P at cycle %0d",
                      index, newcomers[index], last_read_request[newcomers[index]], last_read_request[evicted]));
    end
    $display("INFO requeue_pass: P's header at cycle %0d, new peers read at cycles %0d to %0d, P's B response at cycle %0d, P read at cycle %0d",
             accepted_at[first], newcomer_reads.min()[0], newcomer_reads.max()[0], last_write_answer[evicted], last_read_request[evicted]);
  endtask

  // ------------------------------------------------------------------
  // Replacement, victim exclusion and bitmap runs

  // Write-backs since a mark, in AW order, of the given keys only
  function automatic void written_since(int mark, logic [KEY_W-1:0] keys[$], ref logic [KEY_W-1:0] seen[$]);
    seen.delete();
    for (int index = mark; index < written_keys.size(); index++) begin
      foreach (keys[key_index]) begin
        if (keys[key_index] == written_keys[index]) begin
          seen.push_back(written_keys[index]);
          break;
        end
      end
    end
  endfunction

  function automatic bit same_keys(logic [KEY_W-1:0] first[$], logic [KEY_W-1:0] second[$]);
    if (first.size() != second.size()) return 0;
    foreach (first[index]) begin
      if (first[index] != second[index]) return 0;
    end
    return 1;
  endfunction

  function automatic string key_list(logic [KEY_W-1:0] keys[$]);
    string text = "";
    foreach (keys[index]) text = {text, $sformatf(" %h", keys[index])};
    return text;
  endfunction

  // Tree pseudo-LRU in every set of two slices, which must be empty. Four rounds of new peers
  // fill ways 0 to 3 of each set in turn. Each later round hits the lines of every set, ends
  // on a hit in one pair and then one in the other pair on the opposite side, and sends one
  // new peer per set, whose fill must write back the peer that the tree points at. In four
  // rounds every bit of every tree decides a victim both ways.
  task automatic case_replacement(int first_slice, int rounds);
    localparam int LINES = 2 * 256;
    logic [WAY_W-1:0] pairs[4][2] = '{'{2'd0, 2'd3}, '{2'd2, 2'd1}, '{2'd1, 2'd2}, '{2'd3, 2'd0}};
    int latency_before = read_latency;
    int jitter_before = read_jitter;
    int write_before = write_latency;
    logic [KEY_W-1:0] ways[LINES][WAYS];
    logic [KEY_W-1:0] newcomers[LINES];
    logic [2:0] bits[LINES];
    logic [WAY_W-1:0] victims[LINES];
    int line_writes[LINES];

    read_latency = 40;
    read_jitter = 0;
    write_latency = 40;
    foreach (bits[line]) bits[line] = '0;
    for (int way = 0; way < WAYS; way++) begin
      for (int line = 0; line < LINES; line++) begin
        ways[line][way] = fresh_key(first_slice + line % 2, line / 2);
        send_next(ways[line][way]);
        bits[line] = lru_touch(bits[line], WAY_W'(way));
      end
      wait_drained(20000);
    end

    for (int round = 0; round < rounds; round++) begin
      int wrong = 0;
      for (int line = 0; line < LINES; line++) begin
        int hits = $urandom_range(3);
        logic [WAY_W-1:0] last[2] = pairs[(round + line) % 4];
        for (int index = 0; index < hits + 2; index++) begin
          logic [WAY_W-1:0] way = index < hits ? WAY_W'($urandom_range(WAYS - 1)) : last[index - hits];
          send_next(ways[line][way]);
          bits[line] = lru_touch(bits[line], way);
        end
      end
      wait_drained(20000);

      for (int line = 0; line < LINES; line++) begin
        victims[line] = lru_way(bits[line]);
        line_writes[line] = 0;
        foreach (ways[line][way]) line_writes[line] += writes_of(ways[line][way]);
        newcomers[line] = fresh_key(first_slice + line % 2, line / 2);
        send_next(newcomers[line]);
      end
      wait_drained(30000);
      wait_axi_idle(2000);

      for (int line = 0; line < LINES; line++) begin
        int after = 0;
        foreach (ways[line][way]) after += writes_of(ways[line][way]);
        checks++;
        if (after != line_writes[line] + 1 || writes_of(ways[line][victims[line]]) != 1) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("replacement in slice %0d set %0d round %0d: %0d write-backs of its lines, expected one of way %0d (%h), where the pseudo-LRU points",
                           first_slice + line % 2, line / 2, round, after - line_writes[line], victims[line], ways[line][victims[line]]));
          end
        end
        ways[line][victims[line]] = newcomers[line];
        bits[line] = lru_touch(bits[line], victims[line]);
      end
      if (wrong > 4) fail($sformatf("replacement round %0d: %0d sets in all wrote back another line than the pseudo-LRU way", round, wrong));
    end
    read_latency = latency_before;
    read_jitter = jitter_before;
    write_latency = write_before;
  endtask

  function automatic logic [KEY_W-1:0] held_peer(int slice, int avoid_first, int avoid_second);
    logic [KEY_W-1:0] key;
    int set;
    do begin
      set = $urandom_range(SETS_LAST);
    end while (set == avoid_first || set == avoid_second);
    key = fresh_key(slice, set);
    read_hold[key] = 1;
    send_next(key);
    return key;
  endfunction

  // Fills into sets whose lines wait for their replay. A blocker with a long list keeps the
  // replays of its slice busy, so every entry filled meanwhile stays in request or replay
  // state and its way must be left alone, while an entry whose fetch failed holds no way.
  // Fetches held in the other entries put the failed fetch and the chain of five peers in
  // the given entries, and the blocker in 33. The skew delays the third fill of the chain.
  task automatic case_victim_exclusion(int slice, int failing_entry, int chain_entry, int skew);
    int latency_before = read_latency;
    int jitter_before = read_jitter;
    int chain_set;
    int pair_set;
    logic [KEY_W-1:0] residents[WAYS];
    logic [KEY_W-1:0] pair_residents[WAYS];
    logic [KEY_W-1:0] fillers[$];
    logic [KEY_W-1:0] chain[$];
    logic [KEY_W-1:0] failing;
    logic [KEY_W-1:0] follower;
    logic [KEY_W-1:0] blocker;
    logic [KEY_W-1:0] watched[$];
    logic [KEY_W-1:0] expected[$];
    logic [KEY_W-1:0] seen[$];
    logic [2:0] bits = '0;
    logic [2:0] pair_bits = '0;
    logic [WAYS-1:0] held = '0;
    int mark;
    int waited = 0;
    longint unsigned start;

    read_latency = 40;
    read_jitter = 0;

    // residents of two sets, ways 0 to 3 in turn
    chain_set = unused_set(slice);
    for (int way = 0; way < WAYS; way++) begin
      logic [KEY_W-1:0] single[$];
      single.push_back(fresh_key(slice, chain_set));
      residents[way] = single[0];
      warm(single);
      bits = lru_touch(bits, WAY_W'(way));
    end
    pair_set = unused_set(slice);
    for (int way = 0; way < WAYS; way++) begin
      logic [KEY_W-1:0] single[$];
      single.push_back(fresh_key(slice, pair_set));
      pair_residents[way] = single[0];
      warm(single);
      pair_bits = lru_touch(pair_bits, WAY_W'(way));
    end

    // miss entries in allocation order, the follower last
    for (int index = 0; index < 5; index++) chain.push_back(fresh_key(slice, chain_set));
    for (int entry = 0; entry < 34; entry++) begin
      if (entry == failing_entry) begin
        failing = fresh_key(slice, pair_set);
        read_error_once[failing] = RESP_SLVERR;
        read_hold[failing] = 1;
        send_next(failing);
      end else if (entry >= chain_entry && entry < chain_entry + 5) begin
        read_hold[chain[entry - chain_entry]] = 1;
        send_next(chain[entry - chain_entry]);
      end else if (entry == 33) begin
        blocker = held_peer(slice, chain_set, pair_set);
        for (int index = 1; index < 180; index++) send_next(blocker);
      end else begin
        fillers.push_back(held_peer(slice, chain_set, pair_set));
      end
    end
    follower = fresh_key(slice, pair_set);
    read_hold[follower] = 1;
    send_next(follower);
    while (send_queue.size() != 0 || hdr_in_valid) @(posedge core_clk);
    wait_read_issued(follower, "victim_exclusion");
    wait_cycles(50);

    // the blocker's list replays first, the fills come in while it runs
    mark = written_keys.size();
    void'(release_read(blocker, cycle + 4));
    while (peers[blocker].answered == 0 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    check(peers[blocker].answered != 0, "victim_exclusion: the blocker's list did not start");
    start = cycle;
    void'(release_read(failing, start + 2));
    void'(release_read(follower, start + 18));
    foreach (chain[index]) void'(release_read(chain[index], start + 34 + 16 * index + (index >= 2 ? skew : 0)));
    watched = {chain, failing, follower, blocker};
    wait_answered(watched, 4000, "victim_exclusion");
    check(peers[blocker].answered == 180 && peers[failing].answered == 1,
          $sformatf("victim_exclusion: %0d results of the blocker and %0d of the failed peer", peers[blocker].answered, peers[failing].answered));
    foreach (fillers[index]) void'(release_read(fillers[index], cycle + index));
    wait_drained(3000);
    wait_axi_idle(1000);

    // The failed entry holds no way, so the follower takes the pseudo-LRU way
    expected.push_back(pair_residents[fill_victim(pair_bits, '1, '0)]);
    watched.delete();
    foreach (pair_residents[way]) watched.push_back(pair_residents[way]);
    written_since(mark, watched, seen);
    check(same_keys(seen, expected), $sformatf("victim_exclusion: the fill beside a failed fetch wrote back%s, expected%s",
                                      key_list(seen), key_list(expected)));

    // Four fills each leave the ways of the ones before alone. The fifth finds every way
    // held and is refused until replays free them; whichever have passed by then, the
    // tree or the lowest free way is the first chain peer's.
    expected.delete();
    watched = chain;
    foreach (residents[way]) watched.push_back(residents[way]);
    for (int index = 0; index < 4; index++) begin
      int victim = fill_victim(bits, '1, held);
      expected.push_back(residents[victim]);
      residents[victim] = chain[index];
      held[victim] = 1'b1;
      bits = lru_touch(bits, WAY_W'(victim));
    end
    check(fill_victim(bits, '1, held) == -1, "victim_exclusion: the reference does not refuse the fifth fill");
    expected.push_back(chain[0]);
    written_since(mark, watched, seen);
    check(same_keys(seen, expected), $sformatf("victim_exclusion: fills beside replaying lines wrote back%s, expected%s",
                                      key_list(seen), key_list(expected)));
    read_latency = latency_before;
    read_jitter = jitter_before;
  endtask

  // Runs of received PSNs ahead of E: every PSN from E + 1 to E + 64 but E + 1 + gap, then
  // E on its own, which moves E past the first run and shifts the rest of the bitmap down.
  // The next in-order PSNs follow alone or right behind, and a duplicate ends each peer.
  task automatic case_bitmap_runs();
    logic [KEY_W-1:0] keys[$];
    logic [PSN_W-1:0] bases[$];
    longint unsigned start;

    for (int gap = 0; gap < 12; gap++) begin
      logic [KEY_W-1:0] key = fresh_key(gap % SLICES, $urandom_range(SETS_LAST));
      logic [PSN_W-1:0] base = next_psn[key];
      keys.push_back(key);
      bases.push_back(base);
      for (int offset = 0; offset < BITMAP_W; offset++) begin
        if (offset != gap) send(key, base + 1 + offset);
      end
    end
    wait_drained(4000);

    start = cycle + 10;
    foreach (keys[gap]) begin
      longint unsigned when = start + 16 * gap;
      send(keys[gap], bases[gap], when);
      send(keys[gap], bases[gap] + 1 + gap, when + (gap % 2 ? 1 : 4));
      send(keys[gap], bases[gap] + 65, when + 8);
      send(keys[gap], bases[gap] + 40, when + 9);
      next_psn[keys[gap]] = bases[gap] + 66;
    end
    wait_drained(2000);
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    string test = "workload";
    longint unsigned watchdog_cycles;
    void'($value$plusargs("test=%s", test));
    case (test)
      "cases", "csr", "csr_reset_read": watchdog_cycles = 200000;
      "flush", "flush_clear": watchdog_cycles = 200000;
      default: watchdog_cycles = 100000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("read_latency=%d", read_latency));
    void'($value$plusargs("write_latency=%d", write_latency));
    void'($urandom(seed));
    next_tag = TAG_W'($urandom());
    hot_age = read_latency + read_jitter + 300;

    // The sign-off takes twelve runs at most, so the flush, limits and csr runs begin with
    // flush_clear, same_sram and csr_reset_read, which can also run alone
    if (test_name == "flush" || test_name == "flush_clear") start_unit_with_flush();
    else start_unit();
    configure_base(64'h0000_0812_3450_0000);
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "quarter": test_quarter();
      "cases": test_cases();
      "resets": test_resets();
      "axi": test_axi();
      "flush": begin
        test_flush_clear();
        test_flush();
      end
      "flush_clear": begin
        test_flush_clear();
        final_check();
      end
      "limits": begin
        test_same_sram();
        test_limits();
      end
      "same_sram": begin
        test_same_sram();
        final_check();
      end
      "replay": test_replay();
      "csr": begin
        test_csr_reset_read();
        test_csr();
      end
      "csr_reset_read": begin
        test_csr_reset_read();
        final_check();
      end
      "window": test_window();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
