// Configuration, flush control, status and event counters
module csr_regs
  import rseq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  access,
  input  logic                  access_write,
  input  logic [CSR_ADDR_W-1:0] access_addr,
  input  logic [CSR_DATA_W-1:0] access_wdata,
  output logic [CSR_DATA_W-1:0] access_rdata,

  output logic [7:0]            ack_interval,
  output logic [AXI_ADDR_W-1:0] base,
  // The base's upper 20 bits plus one, written together with them
  output logic [AXI_ADDR_W-1:KEY_W+4] base_upper_inc,
  output logic                  flush_start,

  input  logic                  flush_busy,
  input  logic                  clear_busy,
  input  logic [8:0]            parked_headers,
  input  logic [5:0]            victims_used,

  input  logic                  count_header,
  input  logic                  count_hit,
  input  logic                  count_miss,
  input  logic                  count_eviction,
  input  logic                  count_fetch_error,
  input  logic                  count_write_error,
  input  logic [1:0]            count_retries
);

  logic [CSR_ADDR_W-1:0] word_addr;
  logic                  write;

  assign word_addr = {access_addr[CSR_ADDR_W-1:2], 2'b00};
  assign write = access && access_write;

  // Configuration. Each enable covers the reset, so that the register gets a
  // clock gate.
  logic [31:4]  base_low;
  logic [63:32] base_high;
  logic         control_write;
  logic         base_lo_write;
  logic         base_hi_write;

  assign control_write = write && (word_addr == CSR_CONTROL);
  assign base_lo_write = write && (word_addr == CSR_BASE_LO);
  assign base_hi_write = write && (word_addr == CSR_BASE_HI);

  always_ff @(posedge clk) begin
    if (!rst_n || control_write) begin
      ack_interval <= rst_n ? access_wdata[15:8] : ACK_INTERVAL_RESET;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || base_lo_write) begin
      base_low <= rst_n ? access_wdata[31:4] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || base_hi_write) begin
      base_high <= rst_n ? access_wdata : '0;
      base_upper_inc <= rst_n ? access_wdata[31 -: AXI_ADDR_W - KEY_W - 4] + 1'b1 : (AXI_ADDR_W - KEY_W - 4)'(1);
    end
  end

  assign base = {base_high, base_low, 4'b0000};

  // The increment stays equal to the upper base bits plus one
  logic checks_on;

  check_enable u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(checks_on)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (base_upper_inc == base[AXI_ADDR_W-1:KEY_W+4] + 1'b1);
    end
  end

  // The flush request leaves from a flop, because the dispatch that takes it
  // sits at the other end of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
    end else begin
      flush_start <= control_write && access_wdata[0];
    end
  end

  // Counter events come from across the spine and are registered here
  // first. A count lands a few cycles after its event, well within the time
  // that one register access takes.
  logic       header_event;
  logic       hit_event;
  logic       miss_event;
  logic       eviction_event;
  logic       fetch_error_event;
  logic       write_error_event;
  logic [1:0] retry_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_event <= 1'b0;
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      eviction_event <= 1'b0;
      fetch_error_event <= 1'b0;
      write_error_event <= 1'b0;
      retry_events <= '0;
    end else begin
      header_event <= count_header;
      hit_event <= count_hit;
      miss_event <= count_miss;
      eviction_event <= count_eviction;
      fetch_error_event <= count_fetch_error;
      write_error_event <= count_write_error;
      retry_events <= count_retries;
    end
  end

  // Counters
  logic [31:0] headers;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] evictions;
  logic [31:0] fetch_errors;
  logic [31:0] write_errors;
  logic [31:0] retries;

  // Counters, each with an enable that covers the reset
  always_ff @(posedge clk) begin
    if (!rst_n || header_event) begin
      headers <= rst_n ? headers + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hit_event) begin
      hits <= rst_n ? hits + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || miss_event) begin
      misses <= rst_n ? misses + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || eviction_event) begin
      evictions <= rst_n ? evictions + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_error_event) begin
      fetch_errors <= rst_n ? fetch_errors + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_error_event) begin
      write_errors <= rst_n ? write_errors + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || retry_events != 2'd0) begin
      retries <= rst_n ? retries + {30'b0, retry_events} : '0;
    end
  end

  // Status: the parked count saturates at its field's width
  logic [7:0] parked_field;

  assign parked_field = (parked_headers > 9'd255) ? 8'd255 : parked_headers[7:0];

  // Read data, held until the next access. It has no reset, because the
  // register side may still take it after a core reset has begun.
  logic [CSR_DATA_W-1:0] read_value;

  always_comb begin
    case (word_addr)
      CSR_ID: read_value = ID_VALUE;
      CSR_CONTROL: read_value = {16'b0, ack_interval, 7'b0, flush_busy};
      CSR_BASE_LO: read_value = {base_low, 4'b0000};
      CSR_BASE_HI: read_value = base_high;
      CSR_STATUS: read_value = {10'b0, victims_used, parked_field, 6'b0, clear_busy, flush_busy};
      CSR_HEADERS: read_value = headers;
      CSR_HITS: read_value = hits;
      CSR_MISSES: read_value = misses;
      CSR_EVICTIONS: read_value = evictions;
      CSR_FETCH_ERRORS: read_value = fetch_errors;
      CSR_WRITE_ERRORS: read_value = write_errors;
      CSR_RETRIES: read_value = retries;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      access_rdata <= read_value;
    end
  end

endmodule
