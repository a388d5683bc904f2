// Pistoia-HA top-level testbench

module pistoia_ha_tb;
  import ha_tb_pkg::*;

  typedef enum int {PARKED, QUEUED, SENDING, SENT, DONE, DROPPED_PENDING, DROPPED, SILENT} state_t;

  typedef struct {
    int          lane;
    logic [1:0]  opcode;
    logic [31:0] address;
    logic [511:0] line;
    bit          exact;
    logic [511:0] expected;
    int          abandon_after;
    int          phase;
    real         not_before;
    state_t      state;
    logic [7:0]  tag;
    int          history_index;
    real         sent;
    real         last_edge;
    real         done;
    real         first_beat;
  } request_t;

  typedef struct {
    logic [511:0] value;
    int          lane;
    real         sent;
    real         done;
    bit          maybe;
    bit          base;
  } write_t;

  // Clocks, resets and pins
  real period_ns = 1.176;
  real rx_offset_ns[4] = '{0.31, 0.97, 1.58, 2.14};
  logic core_clk = 0;
  logic rst_n = 0;
  logic rx_fclk[4];
  logic rx_rst_n[4];
  logic [15:0] rx_data[4];
  logic [1:0] rx_frame[4];
  wire tx_fclk_pin[4];
  wire [15:0] tx_data_pin[4];
  wire [1:0] tx_frame_pin[4];
  wire [15:0] tx_data[4];
  wire [1:0] tx_frame[4];
  wire tx_fclk[4];
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  wire         host_req_valid;
  wire         host_req_ready;
  wire         host_req_write;
  wire [31:0]  host_req_addr;
  wire [7:0]   host_req_tag;
  wire [127:0] host_req_data;
  wire         host_req_last;
  wire         host_rsp_valid;
  wire         host_rsp_ready;
  wire         host_rsp_write;
  wire [7:0]   host_rsp_tag;
  wire [127:0] host_rsp_data;
  wire         host_rsp_last;

  wire        axil_aclk;
  wire        axil_awvalid;
  wire        axil_awready;
  wire [11:0] axil_awaddr;
  wire        axil_wvalid;
  wire        axil_wready;
  wire [31:0] axil_wdata;
  wire [3:0]  axil_wstrb;
  wire        axil_bvalid;
  wire        axil_bready;
  wire [1:0]  axil_bresp;
  wire        axil_arvalid;
  wire        axil_arready;
  wire [11:0] axil_araddr;
  wire        axil_rvalid;
  wire        axil_rready;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;

  pistoia_ha dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rx0_fclk       (rx_fclk[0]),
    .rx0_data       (rx_data[0]),
    .rx0_frame      (rx_frame[0]),
    .rx0_rst_n      (rx_rst_n[0]),
    .rx1_fclk       (rx_fclk[1]),
    .rx1_data       (rx_data[1]),
    .rx1_frame      (rx_frame[1]),
    .rx1_rst_n      (rx_rst_n[1]),
    .rx2_fclk       (rx_fclk[2]),
    .rx2_data       (rx_data[2]),
    .rx2_frame      (rx_frame[2]),
    .rx2_rst_n      (rx_rst_n[2]),
    .rx3_fclk       (rx_fclk[3]),
    .rx3_data       (rx_data[3]),
    .rx3_frame      (rx_frame[3]),
    .rx3_rst_n      (rx_rst_n[3]),
    .tx0_fclk       (tx_fclk_pin[0]),
    .tx0_data       (tx_data_pin[0]),
    .tx0_frame      (tx_frame_pin[0]),
    .tx1_fclk       (tx_fclk_pin[1]),
    .tx1_data       (tx_data_pin[1]),
    .tx1_frame      (tx_frame_pin[1]),
    .tx2_fclk       (tx_fclk_pin[2]),
    .tx2_data       (tx_data_pin[2]),
    .tx2_frame      (tx_frame_pin[2]),
    .tx3_fclk       (tx_fclk_pin[3]),
    .tx3_data       (tx_data_pin[3]),
    .tx3_frame      (tx_frame_pin[3]),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_data  (host_req_data),
    .host_req_last  (host_req_last),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_write (host_rsp_write),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last),
    .axil_aclk      (axil_aclk),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ha_tb_host host (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_tag   (host_req_tag),
    .host_req_data  (host_req_data),
    .host_req_last  (host_req_last),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_write (host_rsp_write),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_last  (host_rsp_last)
  );

  ha_tb_axil axil (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .axil_aclk    (axil_aclk),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real watchdog_ns = 100000.0;
  int fifo_depth = 0;
  int core_resets = 0;

  // Requests and line histories
  request_t requests[$];
  write_t history[logic [31:0]][$];
  int write_serial = 0;

  // Lane senders
  int lane_queue[4][$];
  int credits[4];
  int current[4];
  int position[4];
  int tag_owner[4][256];
  int next_tag[4];
  int silent_tag[4];
  bit restart_pending[4];
  bit completion_barred[4];
  real credit_grace_until[4];
  bit garbage_in_reset = 0;
  int gap_percent = 0;
  int stray_percent = 0;
  bit header_noise = 0;
  int odd_kind = 0;
  int unknown_opcodes[4];
  int partial_requests[4];
  bit lane_complete[4];
  int completions[4];
  int completions_total = 0;
  int completions_counted = 0;
  real last_progress_ns = 0.0;
  bit check_reset = 0;
  int reset_edges = 0;

  // Transmit framing
  bit have_rise = 0;
  logic [15:0] rise_data[4];
  logic [1:0] rise_frame[4];
  real rise_time = 0.0;
  int frame_left = 0;
  logic [1:0] frame_lane;
  logic [7:0] frame_tag;
  logic [511:0] frame_line;
  real frame_start = 0.0;
  real last_rise_edge = 0.0;

  // Throughput measurement
  bit measure_rx = 0;
  longint rx_halfwords = 0;
  real rx_first = -1.0;
  real rx_last = 0.0;
  bit measure_tx = 0;
  longint tx_beats = 0;
  real tx_first = -1.0;
  real tx_last = 0.0;

  // Rates that a run must reach, given only by the depth runs
  real rx_gbps_min = 0.0;
  real tx_gbps_min = 0.0;

  // Background traffic
  bit traffic_run = 0;
  bit traffic_pause[4];
  int traffic_read_percent = 60;
  int traffic_gap_max = 8;
  int traffic_odd_percent = 0;
  logic [31:0] pool[$];

  // Report an error
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe(input int id);
    return $sformatf("request %0d (lane %0d tag %0d %s line %h)", id, requests[id].lane, requests[id].tag,
                     requests[id].opcode == OPCODE_WRITE ? "write" : "read", requests[id].address);
  endfunction

  // Core clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Receive lane clocks, 2.5 ns with their own offsets
  // A held clock stays low and resumes on its own grid of edges.
  bit rx_clock_held[4] = '{default: 0};

  for (genvar lane = 0; lane < 4; lane++) begin : rx_clock
    initial begin
      rx_fclk[lane] = 0;
      #(rx_offset_ns[lane]);
      forever begin
        #1.25;
        if (!rx_clock_held[lane] || rx_fclk[lane] !== 1'b0) rx_fclk[lane] = ~rx_fclk[lane];
      end
    end

    // Change data half-way between edges
    initial begin
      rx_data[lane] = 0;
      rx_frame[lane] = 0;
      #(rx_offset_ns[lane] + 0.625);
      forever begin
        lane_step(lane);
        #1.25;
      end
    end
  end

  // Line histories

  // Start a line's history with the host's content
  function automatic void touch(input logic [31:0] address);
    if (history.exists(address) && history[address].size() != 0) return;
    history[address].push_back('{value: host.line_content(address), lane: -1, sent: -1.0, done: -1.0,
                                  maybe: 0, base: 1});
  endfunction

  // First write's effect comes before the second's
  function automatic bit precedes(input write_t first, input write_t second);
    if (first.base) return 1;
    if (first.done >= 0.0 && first.done < second.sent) return 1;
    return first.lane == second.lane && first.sent < second.sent;
  endfunction

  // Read must see this write or a later one
  function automatic bit forced(input write_t write, input int id);
    if (write.maybe) return 0;
    if (write.base) return 1;
    if (write.done >= 0.0 && write.done < requests[id].sent) return 1;
    return write.lane == requests[id].lane && write.sent < requests[id].sent;
  endfunction

  // Check a read's data against the writes it may see
  function automatic void check_read_data(input int id, input logic [511:0] data);
    logic [31:0] address;
    bit found;
    bit overwritten;
    string known;
    address = requests[id].address;
    if (requests[id].exact && data != requests[id].expected) begin
      fail($sformatf("%s returned %h..., the model expects %h...", describe(id), data[63:0],
                     requests[id].expected[63:0]));
    end
    found = 0;
    foreach (history[address][first]) begin
      if (history[address][first].value != data) continue;
      if (!history[address][first].base && history[address][first].lane == requests[id].lane &&
          history[address][first].sent > requests[id].sent) continue;
      overwritten = 0;
      foreach (history[address][second]) begin
        if (second == first || history[address][second].base || history[address][second].maybe) continue;
        if (precedes(history[address][first], history[address][second]) &&
            forced(history[address][second], id)) begin
          overwritten = 1;
        end
      end
      if (!overwritten) found = 1;
    end
    if (found) return;
    known = "no write of this line";
    foreach (history[address][index]) begin
      if (history[address][index].value == data) known = $sformatf("history entry %0d, already overwritten", index);
    end
    for (int beat = 0; beat < 4; beat++) begin
      foreach (history[address][index]) begin
        if (history[address][index].value[128*beat +: 128] == data[128*beat +: 128] &&
            history[address][index].value != data) begin
          known = $sformatf("beat %0d of history entry %0d, a mix of lines", beat, index);
        end
      end
    end
    fail($sformatf("%s returned data it may not see (%s), first word %h", describe(id), known, data[31:0]));
  endfunction

  // Check each line the host takes
  always @(negedge core_clk) begin
    logic [31:0] address;
    logic [511:0] line;
    bit found;
    while (host.written_address.size() != 0) begin
      address = host.written_address.pop_front();
      line = host.written_line.pop_front();
      found = 0;
      if (history.exists(address)) begin
        foreach (history[address][index]) begin
          if (history[address][index].value == line) found = 1;
        end
      end
      if (!found) fail($sformatf("host took line %h with data that no write gave it, first word %h", address,
                                 line[31:0]));
    end
  end

  // Receive lane senders

  function automatic int new_request(input int lane, input logic [1:0] opcode, input logic [31:0] address,
                                     input logic [511:0] line, input real not_before = 0.0);
    request_t request;
    request.lane = lane;
    request.opcode = opcode;
    request.address = address;
    request.line = line;
    request.exact = 0;
    request.expected = '0;
    request.abandon_after = -1;
    request.phase = 0;
    request.not_before = not_before;
    request.state = QUEUED;
    request.tag = 0;
    request.history_index = -1;
    request.sent = -1.0;
    request.last_edge = -1.0;
    request.done = -1.0;
    request.first_beat = -1.0;
    requests.push_back(request);
    lane_queue[lane].push_back(requests.size() - 1);
    return requests.size() - 1;
  endfunction

  function automatic int send_read(input int lane, input logic [31:0] address, input real not_before = 0.0);
    return new_request(lane, OPCODE_READ, address, '0, not_before);
  endfunction

  function automatic int send_write(input int lane, input logic [31:0] address, input real not_before = 0.0);
    write_serial++;
    return new_request(lane, OPCODE_WRITE, address, write_line(write_serial, lane), not_before);
  endfunction

  // Send a request that the block must drop: an unknown opcode, or a partial one cut by a restart
  function automatic int send_odd(input int lane, input logic [31:0] address);
    int id;
    int kind;
    kind = odd_kind != 0 ? odd_kind : $urandom_range(2, 1);
    if (kind == 1) begin
      unknown_opcodes[lane]++;
      return new_request(lane, $urandom_range(1) == 0 ? 2'b00 : 2'b11, address, '0);
    end
    partial_requests[lane]++;
    write_serial++;
    id = new_request(lane, $urandom_range(1) == 0 ? OPCODE_READ : OPCODE_WRITE, address, write_line(write_serial, lane));
    requests[id].abandon_after = $urandom_range(request_length(id) - 1, 1);
    return send_read(lane, address);
  endfunction

  function automatic int request_length(input int id);
    return requests[id].opcode == OPCODE_WRITE ? 36 : 4;
  endfunction

  function automatic bit expects_completion(input int id);
    return requests[id].abandon_after < 0 &&
           (requests[id].opcode == OPCODE_READ || requests[id].opcode == OPCODE_WRITE);
  endfunction

  function automatic logic [15:0] halfword(input int id, input int index);
    logic [63:0] header;
    header = {header_noise ? 22'(mix(32'(id))) : 22'h0, requests[id].opcode, requests[id].tag, requests[id].address};
    if (index < 4) return header[16*index +: 16];
    return requests[id].line[16*(index-4) +: 16];
  endfunction

  // Start the lane's next request when it holds a credit
  function automatic void start_request(input int lane, input real edge_time);
    int id;
    int tag;
    if (lane_queue[lane].size() == 0 || credits[lane] == 0) return;
    id = lane_queue[lane][0];
    if (requests[id].not_before > edge_time) return;
    if (expects_completion(id)) begin
      tag = -1;
      for (int step = 0; step < 240; step++) begin
        if (tag < 0 && tag_owner[lane][(next_tag[lane] + step) % 240] < 0) tag = (next_tag[lane] + step) % 240;
      end
      if (tag < 0) return;
      next_tag[lane] = (tag + 1) % 240;
      tag_owner[lane][tag] = id;
    end else begin
      tag = 240 + silent_tag[lane];
      silent_tag[lane] = (silent_tag[lane] + 1) % 16;
    end
    void'(lane_queue[lane].pop_front());
    credits[lane]--;
    current[lane] = id;
    position[lane] = 0;
    requests[id].tag = 8'(tag);
    requests[id].state = SENDING;
    requests[id].sent = edge_time;
    touch(requests[id].address);
    if (requests[id].opcode == OPCODE_WRITE && expects_completion(id)) begin
      history[requests[id].address].push_back('{value: requests[id].line, lane: lane, sent: edge_time, done: -1.0,
                                                maybe: 0, base: 0});
      requests[id].history_index = history[requests[id].address].size() - 1;
    end
  endfunction

  // Drive one half-word, half-way before the next rx_fclk edge
  task automatic lane_step(input int lane);
    real edge_time;
    int id;
    edge_time = $realtime + 0.625;
    rx_data[lane] = 16'($urandom);
    rx_frame[lane] = 2'b00;

    // Offer a request to a lane in reset
    if (rst_n !== 1'b1 || rx_rst_n[lane] !== 1'b1) begin
      if (garbage_in_reset) begin
        rx_data[lane] = position[lane] % 4 == 0 ? 16'h0001 : position[lane] % 4 == 2 ? 16'h01FE : 16'h0000;
        rx_frame[lane] = {position[lane] % 4 == 0, 1'b1};
        position[lane]++;
      end
      return;
    end

    if (current[lane] < 0) start_request(lane, edge_time);
    id = current[lane];

    // Add valid half-words without frame[1] after a complete request, which the block ignores
    if (id < 0) begin
      if (stray_percent != 0 && lane_complete[lane] && $urandom_range(99) < stray_percent) rx_frame[lane] = 2'b01;
      return;
    end
    if (gap_percent != 0 && position[lane] != 0 && $urandom_range(99) < gap_percent) return;
    rx_data[lane] = halfword(id, position[lane]);
    rx_frame[lane] = {position[lane] == 0, 1'b1};
    position[lane]++;
    if (measure_rx) begin
      rx_halfwords++;
      if (rx_first < 0.0) rx_first = edge_time;
      rx_last = edge_time;
    end

    // Stop a partial request, the next first half-word drops it and the block returns its credit
    if (requests[id].abandon_after == position[lane]) begin
      requests[id].state = SILENT;
      current[lane] = -1;
      lane_complete[lane] = 0;
      return;
    end

    if (position[lane] == request_length(id)) begin
      lane_complete[lane] = 1;
      requests[id].last_edge = edge_time;
      requests[id].state = expects_completion(id) ? SENT : SILENT;
      current[lane] = -1;
    end
  endtask

  // Count a returned credit
  function automatic void credit_return(input int lane, input real time_ns);
    if (rx_clock_held[lane]) begin
      fail($sformatf("credit returned to lane %0d while its rx_fclk is stopped", lane));
      return;
    end
    if (rx_rst_n[lane] !== 1'b1) begin
      if (time_ns > credit_grace_until[lane]) fail($sformatf("credit returned to lane %0d during its reset", lane));
      return;
    end
    if (restart_pending[lane]) lane_restarted(lane, time_ns);
    credits[lane]++;
    last_progress_ns = time_ns;
    if (fifo_depth != 0 && credits[lane] > fifo_depth) begin
      fail($sformatf("lane %0d holds %0d credits, more than FIFO_DEPTH %0d", lane, credits[lane], fifo_depth));
    end
  endfunction

  // Drop the lane's requests when its reset is asserted
  task automatic lane_reset_assert(input int lane);
    rx_rst_n[lane] = 0;
    credits[lane] = 0;
    credit_grace_until[lane] = $realtime + 40.0;
    restart_pending[lane] = 1;
    position[lane] = 0;
    lane_complete[lane] = 0;
    if (current[lane] >= 0) begin
      requests[current[lane]].state = requests[current[lane]].state == SENDING && expects_completion(current[lane]) ?
                                      DROPPED_PENDING : SILENT;
      current[lane] = -1;
    end
    foreach (requests[id]) begin
      if (requests[id].lane == lane && requests[id].state == SENT) requests[id].state = DROPPED_PENDING;
    end
  endtask

  // The first credit after a lane reset shows that its core side restarted
  function automatic void lane_restarted(input int lane, input real time_ns);
    int dropped;
    int reuse_tag;
    restart_pending[lane] = 0;
    completion_barred[lane] = 0;
    dropped = 0;
    reuse_tag = next_tag[lane];
    foreach (requests[id]) begin
      if (requests[id].lane != lane || requests[id].state != DROPPED_PENDING) continue;
      requests[id].state = DROPPED;
      dropped++;
      if (dropped == 1) reuse_tag = int'(requests[id].tag) % 240;
      tag_owner[lane][requests[id].tag] = -1;
      if (requests[id].history_index >= 0) begin
        history[requests[id].address][requests[id].history_index].maybe = 1;
        history[requests[id].address][requests[id].history_index].done = time_ns;
      end
    end
    next_tag[lane] = reuse_tag;
    $display("%0.3f ns: lane %0d restarted, %0d of its requests dropped", time_ns, lane, dropped);
  endfunction

  // Drop everything when the block is reset
  task automatic core_reset_assert();
    rst_n = 0;
    core_resets++;
    completions_counted = 0;
    for (int lane = 0; lane < 4; lane++) begin
      credits[lane] = 0;
      current[lane] = -1;
      position[lane] = 0;
      lane_complete[lane] = 0;
      restart_pending[lane] = 0;
      completion_barred[lane] = 0;
      for (int tag = 0; tag < 256; tag++) tag_owner[lane][tag] = -1;
      next_tag[lane] = (next_tag[lane] + 120) % 240;
    end
    foreach (requests[id]) begin
      if (requests[id].state == SENDING || requests[id].state == SENT || requests[id].state == DROPPED_PENDING) begin
        requests[id].state = DROPPED;
      end
    end

    // Lines now hold what the host holds
    foreach (history[address]) begin
      history[address].delete();
    end
    history.delete();
    frame_left = 0;
  endtask

  // Transmit lane receiver

  // Count core_clk edges since rst_n was asserted
  // Until the first reset has taken hold, the flops keep their power-up values: a netlist simulation starts them at
  // random, and the half_clk divider in either phase. The transmit checks start from the fourth core_clk edge of
  // that first reset, as the quiet-pins check below does, and stay on from then.
  bit tx_powered_up = 0;
  always @(posedge core_clk) begin
    if (rst_n !== 1'b1) reset_edges++;
    else reset_edges = 0;
    if (reset_edges >= 4) tx_powered_up = 1;
  end

  // Sample each half-word half-way between tx_fclk edges, a quarter of half_clk after its edge
  always @(negedge core_clk) begin
    logic [127:0] data;
    logic [15:0] frame;
    for (int lane = 1; lane < 4; lane++) begin
      if (tx_powered_up && tx_fclk[lane] !== tx_fclk[0]) fail($sformatf("tx%0d_fclk differs from tx0_fclk", lane));
    end
    if (rst_n !== 1'b1 || test_mode) begin

      // Transmit pins and forwarded clocks are quiet from the fourth core_clk edge of the reset
      if (check_reset && reset_edges >= 4) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (tx_data[lane] !== 16'h0 || tx_frame[lane] !== 2'b00) fail($sformatf("tx%0d pins not 0 in reset", lane));
          if (tx_fclk[lane] !== 1'b0) fail($sformatf("tx%0d_fclk not low in reset", lane));
        end
        if (axil_aclk !== 1'b0) fail("axil_aclk not low in reset");
      end
      have_rise = 0;
    end else if (tx_fclk[0] === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        rise_data[lane] = tx_data[lane];
        rise_frame[lane] = tx_frame[lane];
      end
      rise_time = $realtime - period_ns / 2.0;
      last_rise_edge = rise_time;
      have_rise = 1;
    end else if (have_rise) begin
      for (int lane = 0; lane < 4; lane++) begin
        data[32*lane +: 32] = {tx_data[lane], rise_data[lane]};
        frame[4*lane +: 4] = {tx_frame[lane], rise_frame[lane]};
      end
      have_rise = 0;
      take_beat(data, frame, rise_time);
    end
  end

  // Transmit alignment
  // The constraints time each transmit pin against its own lane's tx_fclk edge by a multicycle path of 0, which
  // holds only if every pin changes at an edge of that clock and the edges keep the half_clk rate. To see this
  // check fail, run with +skew_lane=1 +skew_bit=5 +skew_ns=0.3, which shows the bench a copy of tx1_data[5] delayed
  // by 0.3 ns. Bits 16 and 17 are the frame pins, and bit 18 delays only the rising edges of tx_fclk. The copy
  // stops changing from +skew_stop_ns on.
  int skew_lane = -1;
  int skew_bit = 0;
  real skew_ns = 0.3;
  real skew_stop_ns = 1.0e9;
  logic [18:0] skew_mask[4] = '{default: '0};
  logic skew_pin = 0;
  wire [18:0] tx_pins[4];
  bit tx_pending[4];
  real tx_change[4];
  real tx_change_edge[4];
  string tx_change_pin[4];
  real tx_edge[4];
  bit tx_seen_edge[4];
  bit tx_running[4];
  longint tx_aligned_changes = 0;
  longint tx_stopped_changes = 0;
  longint tx_timed_edges = 0;

  // Pass the pins to the bench, one of them late on request
  for (genvar lane = 0; lane < 4; lane++) begin : tx_pass
    assign tx_pins[lane] = {tx_fclk_pin[lane], tx_frame_pin[lane], tx_data_pin[lane]};
    assign {tx_fclk[lane], tx_frame[lane], tx_data[lane]} = (tx_pins[lane] & ~skew_mask[lane])
                                                          | ({19{skew_pin}} & skew_mask[lane]);
  end

  // Delay the chosen pin
  initial begin
    logic value;
    void'($value$plusargs("skew_lane=%d", skew_lane));
    void'($value$plusargs("skew_bit=%d", skew_bit));
    void'($value$plusargs("skew_ns=%f", skew_ns));
    void'($value$plusargs("skew_stop_ns=%f", skew_stop_ns));
    if (skew_lane >= 0 && skew_lane < 4 && skew_bit >= 0 && skew_bit < 19) begin
      $display("bench sees pin %0d of transmit lane %0d %0.3f ns late", skew_bit, skew_lane, skew_ns);
      skew_mask[skew_lane] = 19'(1) << skew_bit;
      value = 1'b0;
      forever begin
        @(tx_pins[skew_lane]);
        if (tx_pins[skew_lane][skew_bit] !== value) begin
          value = tx_pins[skew_lane][skew_bit];
          fork
            begin
              logic late;
              late = value;
              #(skew_bit == 18 && late == 1'b0 ? 0.0 : skew_ns);
              if ($realtime < skew_stop_ns) skew_pin = late;
            end
          join_none
        end
      end
    end
  end

  // Name the pins that changed
  function automatic string tx_pin_names(input int lane, input logic [17:0] changed);
    string names;
    names = "";
    for (int index = 0; index < 18; index++) begin
      if (changed[index] !== 1'b0) begin
        if (names != "") names = {names, " "};
        if (index < 16) names = {names, $sformatf("tx%0d_data[%0d]", lane, index)};
        else names = {names, $sformatf("tx%0d_frame[%0d]", lane, index - 16)};
      end
    end
    return names;
  endfunction

  // Report a pin change that no edge of its own clock joined
  function automatic void tx_unaligned(input int lane, input real next_edge);
    real nearest;
    nearest = tx_change_edge[lane];
    if (next_edge >= 0.0 && (nearest < 0.0 || next_edge - tx_change[lane] < tx_change[lane] - nearest)) begin
      nearest = next_edge;
    end
    if (nearest < 0.0) begin
      fail($sformatf("%s changed at %0.3f ns before any tx%0d_fclk edge", tx_change_pin[lane], tx_change[lane], lane));
    end else begin
      fail($sformatf("%s changed at %0.3f ns, nearest tx%0d_fclk edge at %0.3f ns (%0.3f ns away)",
                     tx_change_pin[lane], tx_change[lane], lane, nearest, tx_change[lane] - nearest));
    end
    tx_pending[lane] = 0;
  endfunction

  // Report what the alignment check saw, and fail when it saw nothing
  function automatic void tx_alignment_close();
    for (int lane = 0; lane < 4; lane++) begin
      if (tx_pending[lane] && tx_change[lane] != $realtime) tx_unaligned(lane, -1.0);
    end
    $display("%0.3f ns: transmit alignment, %0d pin changes at tx_fclk edges, %0d in reset, %0d edge intervals timed",
             $realtime, tx_aligned_changes, tx_stopped_changes, tx_timed_edges);
    if (tx_aligned_changes == 0 || tx_timed_edges == 0) fail("transmit alignment checked nothing");
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : tx_alignment
    logic [17:0] last_pins;

    // Time each edge of a running clock against the one before
    always @(tx_fclk[lane]) begin
      real now;
      int gap_ps;
      int period_ps;
      now = $realtime;
      if (tx_pending[lane] && tx_change[lane] != now) tx_unaligned(lane, now);
      if (tx_pending[lane]) tx_aligned_changes++;
      tx_pending[lane] = 0;
      if (tx_running[lane] && rst_n === 1'b1 && !test_mode) begin
        gap_ps = $rtoi((now - tx_edge[lane]) * 1000.0 + 0.5);
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        if (gap_ps > period_ps + 1 || gap_ps < period_ps - 1) begin
          fail($sformatf("tx%0d_fclk edge at %0.3f ns comes %0.3f ns after the one before, not %0.3f ns", lane, now,
                         now - tx_edge[lane], period_ns));
        end
        tx_timed_edges++;
      end
      tx_running[lane] = rst_n === 1'b1 && !test_mode;
      tx_seen_edge[lane] = 1;
      tx_edge[lane] = now;
    end

    // Report a late pin by the middle of the bit, and catch a running clock that stops
    always @(negedge core_clk) begin
      if (tx_pending[lane] && tx_change[lane] != $realtime) tx_unaligned(lane, -1.0);
      if (tx_running[lane] && rst_n === 1'b1 && $realtime - tx_edge[lane] > period_ns + 0.001) begin
        fail($sformatf("tx%0d_fclk has no edge since %0.3f ns", lane, tx_edge[lane]));
        tx_running[lane] = 0;
      end
    end

    always @(negedge rst_n) tx_running[lane] = 0;

    // Match each pin change with an edge at the same time
    // While rst_n is asserted the pins clear on half_clk edges at which tx_fclk already stays low, so there a change
    // only has to fall a whole number of half_clk half-periods after the lane's last edge.
    always @(tx_data[lane] or tx_frame[lane]) begin
      logic [17:0] pins;
      real now;
      int gap_ps;
      int period_ps;
      pins = {tx_frame[lane], tx_data[lane]};
      now = $realtime;
      if (tx_pending[lane] && tx_change[lane] != now) tx_unaligned(lane, -1.0);
      gap_ps = $rtoi((now - tx_edge[lane]) * 1000.0 + 0.5);
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      if (test_mode || !tx_powered_up) begin
        tx_pending[lane] = 0;
      end else if (tx_seen_edge[lane] && tx_edge[lane] == now) begin
        tx_aligned_changes++;
      end else if (rst_n !== 1'b1 && tx_seen_edge[lane] && gap_ps >= period_ps - 1
                   && ((gap_ps + 1) % period_ps) <= 2) begin
        tx_stopped_changes++;
      end else if (!tx_pending[lane]) begin
        tx_pending[lane] = 1;
        tx_change[lane] = now;
        tx_change_edge[lane] = tx_seen_edge[lane] ? tx_edge[lane] : -1.0;
        tx_change_pin[lane] = tx_pin_names(lane, pins ^ last_pins);
      end
      last_pins = pins;
    end
  end

  // Report what the arbiter probe saw
  // The probe is bound into the RTL's arbiter by the builds of tb/bench.mk alone, and the other builds are judged
  // at the pins. Once every request is answered, the arbiter must count none outstanding.
  function automatic void probe_close();
    if (arbiter_probes == 0) begin
      $display("%0.3f ns: no arbiter probe in this build, outstanding counts not checked", $realtime);
      return;
    end
    $display("%0.3f ns: arbiter counted at most %0d %0d %0d %0d outstanding requests on lanes 0 to 3, %0d count faults",
             $realtime, outstanding_peak[0], outstanding_peak[1], outstanding_peak[2], outstanding_peak[3],
             probe_errors);
    for (int lane = 0; lane < 4; lane++) begin
      if (outstanding_now[lane] != 0) begin
        fail($sformatf("arbiter counts %0d outstanding requests of lane %0d after every request was answered",
                       outstanding_now[lane], lane));
      end
    end
  endfunction

  // Fail a completion of a lane that has not restarted from its reset
  function automatic void check_barred(input logic [1:0] lane, input logic [7:0] tag, input bit read);
    string kind;
    if (!completion_barred[lane]) return;
    kind = read ? "read" : "write";
    fail($sformatf("%s completion for lane %0d tag %0d before the lane restarted from its reset", kind, lane, tag));
  endfunction

  // Decode one beat
  // A read completes at its frame's first beat, and the lane's first credit after a reset may come in the same
  // beat, so completions are judged before the beat's credits are counted.
  function automatic void take_beat(input logic [127:0] data, input logic [15:0] frame, input real time_ns);
    if (frame[1]) check_barred(frame[3:2], frame[11:4], frame_left == 0 && frame[0]);
    for (int lane = 0; lane < 4; lane++) begin
      if (frame[12 + lane]) credit_return(lane, time_ns);
    end
    if (frame_left > 0) begin
      frame_line[128*(4-frame_left) +: 128] = data;
      frame_left--;
      if (frame[0]) fail("read frame starts inside another read frame");
      if (frame[1]) completion(frame[3:2], frame[11:4], 0, '0, time_ns);
      if (frame_left == 0) completion(frame_lane, frame_tag, 1, frame_line, frame_start);
      count_tx_beat(time_ns);
    end else if (frame[0]) begin
      if (!frame[1]) fail("read frame starts without a completion");
      frame_lane = frame[3:2];
      frame_tag = frame[11:4];
      frame_line[127:0] = data;
      frame_left = 3;
      frame_start = time_ns;
      count_tx_beat(time_ns);
    end else begin
      if (frame[1]) completion(frame[3:2], frame[11:4], 0, '0, time_ns);
      if (data != 128'h0) fail($sformatf("idle beat carries data %h", data));
    end
  endfunction

  function automatic void count_tx_beat(input real time_ns);
    if (!measure_tx) return;
    tx_beats++;
    if (tx_first < 0.0) tx_first = time_ns;
    tx_last = time_ns + 2.0 * period_ns;
  endfunction

  // Match a completion with its request
  function automatic void completion(input logic [1:0] lane, input logic [7:0] tag, input bit read,
                                     input logic [511:0] line, input real time_ns);
    int id;
    string kind;
    kind = read ? "read" : "write";
    last_progress_ns = time_ns;
    if (tag >= 8'd240) begin
      fail($sformatf("%s completion for lane %0d tag %0d, a request the block must drop", kind, lane, tag));
      return;
    end
    id = tag_owner[lane][tag];
    if (id < 0) begin
      fail($sformatf("%s completion for lane %0d tag %0d, which has no outstanding request", kind, lane, tag));
      return;
    end
    if ((requests[id].opcode == OPCODE_READ) != read) begin
      fail($sformatf("%s completion for %s", kind, describe(id)));
      return;
    end
    if (requests[id].state == DROPPED) begin
      fail($sformatf("completion of %s, dropped by a reset", describe(id)));
      return;
    end
    if (requests[id].state == SENDING) fail($sformatf("completion of %s before its last half-word", describe(id)));
    if (requests[id].state == SENT) begin
      completions[lane]++;
      completions_total++;
      completions_counted++;
    end
    requests[id].state = DONE;
    requests[id].done = $realtime;
    tag_owner[lane][tag] = -1;
    if (read) begin
      requests[id].line = line;
      requests[id].first_beat = time_ns;
      check_read_data(id, line);
    end else if (requests[id].history_index >= 0) begin
      history[requests[id].address][requests[id].history_index].done = time_ns;
    end
  endfunction

  // Common steps

  function automatic bit lanes_sent();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_queue[lane].size() != 0 || current[lane] >= 0) return 0;
    end
    return 1;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (requests[id]) begin
      if (requests[id].state == QUEUED || requests[id].state == SENDING || requests[id].state == SENT) count++;
    end
    return count;
  endfunction

  function automatic bit credits_full();
    for (int lane = 0; lane < 4; lane++) begin
      if (credits[lane] != fifo_depth) return 0;
    end
    return 1;
  endfunction

  task automatic dump_outstanding();
    int shown;
    shown = 0;
    foreach (requests[id]) begin
      if ((requests[id].state == QUEUED || requests[id].state == SENDING || requests[id].state == SENT) &&
          shown < 12) begin
        $display("  outstanding %s state %s sent %0.3f ns", describe(id), requests[id].state.name(), requests[id].sent);
        shown++;
      end
    end
    $display("  credits %0d %0d %0d %0d, host reads outstanding %0d, host responses waiting %0d", credits[0],
             credits[1], credits[2], credits[3], host.outstanding_reads(), host.responses.size());
    $display("  requests with an unknown opcode %0d %0d %0d %0d, partial requests cut off %0d %0d %0d %0d",
             unknown_opcodes[0], unknown_opcodes[1], unknown_opcodes[2], unknown_opcodes[3], partial_requests[0],
             partial_requests[1], partial_requests[2], partial_requests[3]);
  endtask

  // Wait until every request has completed and every credit is back
  task automatic wait_idle(input real limit_ns = 20000.0, input string what = "traffic");
    real start;
    start = $realtime;
    while (!(lanes_sent() && outstanding() == 0 && host.idle() && frame_left == 0 && credits_full())) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s not finished after %0.0f ns", what, limit_ns));
        dump_outstanding();
        return;
      end
      #(10.0 * period_ns);
    end
  endtask

  task automatic wait_done(input int id, input real limit_ns = 10000.0);
    real start;
    start = $realtime;
    while (requests[id].state != DONE) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s not completed after %0.0f ns", describe(id), limit_ns));
        return;
      end
      #(4.0 * period_ns);
    end
  endtask

  task automatic read_counters(output counters_t counters);
    axil.read(REG_HIT_COUNT, counters.hit);
    axil.read(REG_MERGE_COUNT, counters.merge);
    axil.read(REG_MISS_COUNT, counters.miss);
    axil.read(REG_PEAK_MSHR, counters.peak_mshr);
    axil.read(REG_PEAK_SLOTS, counters.peak_slots);
  endtask

  function automatic void compare_counters(input counters_t seen, input counters_t expected, input string what);
    string text;
    text = $sformatf("hits %0d/%0d, merges %0d/%0d, new misses %0d/%0d, peak MSHR %0d/%0d, peak slots %0d/%0d",
                     seen.hit, expected.hit, seen.merge, expected.merge, seen.miss, expected.miss, seen.peak_mshr,
                     expected.peak_mshr, seen.peak_slots, expected.peak_slots);
    if (seen != expected) fail($sformatf("%s counters (seen/expected): %s", what, text));
    else $display("%0.3f ns: %s counters match: %s", $realtime, what, text);
  endfunction

  // Compare counter changes where a test knows them
  task automatic expect_delta(input counters_t baseline, input int hits, input int merges, input int misses,
                              input string what);
    counters_t after;
    read_counters(after);
    if (after.hit - baseline.hit != hits || after.merge - baseline.merge != merges || after.miss - baseline.miss != misses)
    begin
      fail($sformatf("%s: counters moved by %0d hits, %0d merges, %0d new misses, expected %0d, %0d, %0d", what,
                     after.hit - baseline.hit, after.merge - baseline.merge, after.miss - baseline.miss, hits, merges,
                     misses));
    end else begin
      $display("%0.3f ns: %s: %0d hits, %0d merges, %0d new misses as expected", $realtime, what, hits, merges,
               misses);
    end
  endtask

  // Wait for every lane to hold all its credits, after a reset
  task automatic wait_credits(input real limit_ns = 3000.0);
    real start;
    start = $realtime;
    while (!credits_full()) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("credits %0d %0d %0d %0d, FIFO_DEPTH %0d", credits[0], credits[1], credits[2], credits[3],
                       fifo_depth));
        return;
      end
      #(10.0 * period_ns);
    end
  endtask

  // Check host_rsp_ready over the first rising core_clk edges after rst_n is released
  // In functional mode the units run again from the fourth edge, so host_rsp_ready is still low a quarter period
  // after the third. In test mode the synchronizers and the units' reset registers are bypassed, so the host port
  // runs from the first edge and offers a free fill buffer. The release must fall between two rising edges.
  task automatic check_release(input string what);
    bit bypassed;
    bypassed = test_mode;
    for (int count = 1; count <= 4; count++) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      if (!bypassed && count < 4 && host_rsp_ready !== 1'b0) begin
        fail($sformatf("%s: host_rsp_ready high after rising edge %0d from the release of rst_n", what, count));
      end
      if (bypassed && host_rsp_ready !== 1'b1) begin
        fail($sformatf("%s: host_rsp_ready low after rising edge %0d from the release of rst_n in test mode", what,
                       count));
      end
    end
  endtask

  // Reset everything at power-up
  task automatic power_up();
    logic [31:0] value;
    rst_n = 0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 0;
      credit_grace_until[lane] = 0.0;
      credits[lane] = 0;
      current[lane] = -1;
      position[lane] = 0;
      lane_complete[lane] = 0;
      next_tag[lane] = 0;
      silent_tag[lane] = 0;
      restart_pending[lane] = 0;
      completion_barred[lane] = 0;
      traffic_pause[lane] = 0;
      completions[lane] = 0;
      unknown_opcodes[lane] = 0;
      partial_requests[lane] = 0;
      for (int tag = 0; tag < 256; tag++) tag_owner[lane][tag] = -1;
    end

    // Judge the pins in reset only once the power-up reset has acted on every flop
    #30.0;
    check_reset = 1;
    host.check_reset = 1;
    axil.check_reset = 1;
    #10.3;
    for (int lane = 0; lane < 4; lane++) rx_rst_n[lane] = 1;
    #3.1;
    rst_n = 1;
    fork
      check_release("power-up");
    join_none
    axil.read(REG_FIFO_DEPTH, value);
    fifo_depth = int'(value);
    $display("%0.3f ns: out of reset, FIFO_DEPTH %0d", $realtime, fifo_depth);
    if (fifo_depth < 6 || fifo_depth > 16 || fifo_depth % 2 != 0) begin
      fail($sformatf("FIFO_DEPTH %0d is not an even depth from 6 to 16", fifo_depth));
      fifo_depth = 8;
    end
    wait_credits();
    axil.read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
  endtask

  // Generate random traffic on a lane from the pool of lines
  task automatic traffic(input int lane);
    logic [31:0] address;
    int id;
    while (traffic_run) begin
      if (!traffic_pause[lane] && lane_queue[lane].size() < 2 && pool.size() != 0) begin
        address = pool[$urandom_range(pool.size() - 1)];
        if ($urandom_range(99) < traffic_odd_percent) id = send_odd(lane, address);
        else if ($urandom_range(99) < traffic_read_percent) id = send_read(lane, address);
        else id = send_write(lane, address);
      end
      #(1.25 * real'($urandom_range(traffic_gap_max, 1)));
    end
  endtask

  task automatic start_traffic();
    traffic_run = 1;
    for (int lane = 0; lane < 4; lane++) begin
      fork
        automatic int index = lane;
        traffic(index);
      join_none
    end
  endtask

  task automatic stop_traffic();
    traffic_run = 0;
    #(20.0);
  endtask

  // Case files from the reference model

  logic [RECORD_WIDTH-1:0] case_memory[CASE_RECORDS];
  logic [PHASE_WIDTH-1:0] case_phases[16];
  int case_lane_ids[4][16][$];

  task automatic load_case(input string name);
    int count;
    for (int phase = 0; phase < 16; phase++) case_phases[phase] = '0;
    $readmemh($sformatf("tests/cases/%s_phases.hex", name), case_phases);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < CASE_RECORDS; index++) case_memory[index] = '1;
      $readmemh($sformatf("tests/cases/%s_lane%0d.hex", name, lane), case_memory);
      count = 0;
      for (int index = 0; index < CASE_RECORDS; index++) begin
        if (case_memory[index][551:548] == 4'hF) break;
        case_lane_ids[lane][case_memory[index][551:548]].push_back(index);
        count++;
      end
      $display("%0.3f ns: case %s lane %0d has %0d requests", $realtime, name, lane, count);
      if (count == 0) fail($sformatf("case %s lane %0d is empty or missing", name, lane));
      for (int phase = 0; phase < 16; phase++) begin
        foreach (case_lane_ids[lane][phase][slot]) begin
          int index;
          index = case_lane_ids[lane][phase][slot];
          case_lane_ids[lane][phase][slot] = case_request(lane, phase, case_memory[index]);
        end
      end
    end
  endtask

  // Keep a case request aside until its phase starts
  function automatic int case_request(input int lane, input int phase, input logic [RECORD_WIDTH-1:0] record);
    request_t request;
    request.lane = lane;
    request.opcode = record[545:544];
    request.address = record[543:512];
    request.line = record[545:544] == OPCODE_WRITE ? record[511:0] : '0;
    request.exact = record[545:544] == OPCODE_READ;
    request.expected = record[511:0];
    request.abandon_after = -1;
    request.phase = phase;
    request.not_before = 0.0;
    request.state = PARKED;
    request.tag = 0;
    request.history_index = -1;
    request.sent = -1.0;
    request.last_edge = -1.0;
    request.done = -1.0;
    request.first_beat = -1.0;
    requests.push_back(request);
    return requests.size() - 1;
  endfunction

  // Wait until a held phase's requests have all been decided, or nothing moves
  task automatic wait_taken(input counters_t expected, input bit stall_release);
    counters_t seen;
    counters_t previous;
    real quiet_since;
    quiet_since = $realtime;
    previous = '0;
    forever begin
      #(200.0);
      read_counters(seen);
      if (credits_full() && seen.miss == expected.miss && seen.merge == expected.merge && !stall_release) return;
      if (seen != previous || $realtime - last_progress_ns < 200.0) quiet_since = $realtime;
      previous = seen;
      if ($realtime - quiet_since > 1500.0) begin
        if (!stall_release) fail("held phase stopped before all its requests were decided");
        return;
      end
    end
  endtask

  task automatic run_case(input string name);
    counters_t expected;
    logic [31:0] flags;
    int phases;
    real rate;
    load_case(name);
    axil.write(REG_COUNTER_CLEAR, 32'h1);
    phases = 0;
    for (int phase = 0; phase < 16; phase++) begin
      if (case_phases[phase] != '0) phases = phase + 1;
    end
    for (int phase = 0; phase < phases; phase++) begin
      flags = case_phases[phase][191:160];
      expected = case_phases[phase][159:0];
      $display("%0.3f ns: case %s phase %0d starts, flags %h", $realtime, name, phase, flags);
      host.hold_reads = flags[PHASE_HOLD_FILLS];
      if (flags[PHASE_MEASURE_RX]) begin
        rx_halfwords = 0;
        rx_first = -1.0;
        measure_rx = 1;
      end
      if (flags[PHASE_MEASURE_TX]) begin
        tx_beats = 0;
        tx_first = -1.0;
        measure_tx = 1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        foreach (case_lane_ids[lane][phase][slot]) begin
          requests[case_lane_ids[lane][phase][slot]].state = QUEUED;
          lane_queue[lane].push_back(case_lane_ids[lane][phase][slot]);
        end
      end
      while (!lanes_sent() && !flags[PHASE_STALL_RELEASE]) #(20.0);
      if (flags[PHASE_HOLD_FILLS]) wait_taken(expected, flags[PHASE_STALL_RELEASE]);
      if (flags[PHASE_RELEASE]) host.hold_reads = 0;
      if (!flags[PHASE_HOLD_FILLS] || flags[PHASE_RELEASE]) wait_idle(30000.0, $sformatf("phase %0d", phase));
      if (flags[PHASE_MEASURE_RX]) begin
        measure_rx = 0;
        $display("%0.3f ns: phase %0d received %0d half-words in %0.1f ns", $realtime, phase, rx_halfwords,
                 rx_last + 1.25 - rx_first);
        rate = real'(rx_halfwords) * 16.0 / (rx_last + 1.25 - rx_first);
        $display("FIGURE rx_gbps %0.2f", rate);
        if (rate < rx_gbps_min) fail($sformatf("receive rate %0.2f Gb/s below %0.2f", rate, rx_gbps_min));
      end
      if (flags[PHASE_MEASURE_TX]) begin
        measure_tx = 0;
        $display("%0.3f ns: phase %0d sent %0d response beats in %0.1f ns", $realtime, phase, tx_beats,
                 tx_last - tx_first);
        rate = real'(tx_beats) * 128.0 / (tx_last - tx_first);
        $display("FIGURE tx_gbps %0.2f", rate);
        if (rate < tx_gbps_min) fail($sformatf("transmit rate %0.2f Gb/s below %0.2f", rate, tx_gbps_min));
      end
      if (flags[PHASE_CHECK]) begin
        counters_t seen;
        read_counters(seen);
        compare_counters(seen, expected, $sformatf("case %s phase %0d", name, phase));
      end
    end
  endtask

  // Tests

  // Sustained workload from the reference model
  task automatic test_workload();
    watchdog_ns = 80000.0;
    run_case("workload");
  endtask

  // A read of another line goes ahead of requests waiting in the replay queue
  // Nine reads of a line whose fill the host holds take its MSHR entry and three merge slots, and five wait in the
  // replay queue. An entry is issued again only when a resource is released, not at every grant, so a read hit
  // from the idle lane must be answered while the fill is still held, within the pin-level bound of 20 ns.
  task automatic storm_read_passes_replays();
    logic [31:0] held;
    logic [31:0] resident;
    counters_t baseline;
    counters_t result;
    int ids[$];
    int reader;
    real last_edge;
    real latency;
    held = line_address('h2400, 3);
    resident = line_address('h2401, 4);
    $display("%0.3f ns: a read hit goes ahead of five reads waiting in the replay queue", $realtime);
    ids.push_back(send_write(3, resident));
    wait_idle(5000.0, "replay setup");
    read_events(baseline);
    host.held_lines[held] = 1;
    for (int index = 0; index < 9; index++) ids.push_back(send_read(index % 3, held));
    wait_host_read(held);
    #300.0;

    // Read the resident line from lane 3 while the five wait
    last_edge = lane_edge(3, $realtime + 10.0);
    reader = send_ending(3, OPCODE_READ, resident, last_edge);
    wait_done(reader, 1000.0);
    check_edge(reader, last_edge);
    if (requests[reader].state == DONE) begin
      latency = requests[reader].first_beat - last_edge;
      $display("%0.3f ns: the read hit's first half-word left %0.2f ns after its last half-word arrived", $realtime,
               latency);
      if (latency > 20.0) fail($sformatf("a read hit waited %0.2f ns behind the replay queue, more than 20 ns",
                                         latency));
    end

    // The waiting reads hit once the fill is in
    host.release_line(held);
    wait_idle(5000.0, "replay release");
    read_events(result);
    check_events(baseline, result, 6, 3, 1, "reads waiting in the replay queue");
  endtask

  // Every MSHR entry and merge slot in use, then a full replay queue
  task automatic test_merge_storm();
    watchdog_ns = 60000.0;
    run_case("merge_storm");
    storm_read_passes_replays();
  endtask

  // Read-hit latency at the pins in both half_clk phases
  task automatic test_latency();
    logic [31:0] address;
    counters_t baseline;
    int id;
    int trials[2];
    real worst[2];
    real latency;
    real offset;
    int phase;
    watchdog_ns = 30000.0;
    address = line_address('h2A5, 7);
    id = send_write(0, address);
    wait_idle(5000.0, "latency setup");
    read_counters(baseline);
    trials = '{0, 0};
    worst = '{0.0, 0.0};
    for (int trial = 0; trial < 32; trial++) begin
      #(30.0 + 0.37 * real'($urandom_range(40)));
      id = send_read(trial % 4, address);
      wait_done(id, 2000.0);
      if (requests[id].state != DONE) continue;

      // Place the header's last edge within the half_clk cycle seen on tx0_fclk
      latency = requests[id].first_beat - requests[id].last_edge;
      offset = requests[id].last_edge - last_rise_edge;
      offset = offset - 2.0 * period_ns * $floor(offset / (2.0 * period_ns));
      phase = offset < period_ns ? 0 : 1;
      trials[phase]++;
      if (latency > worst[phase]) worst[phase] = latency;
      $display("%0.3f ns: trial %0d lane %0d, first half-word %0.3f ns after the header, core cycle %0d of half_clk",
               $realtime, trial, trial % 4, latency, phase);
      if (latency > 20.0) fail($sformatf("read hit left %0.3f ns after its header, more than 20 ns", latency));
    end
    wait_idle(2000.0, "latency trials");
    for (int half = 0; half < 2; half++) begin
      $display("core cycle %0d of half_clk: %0d trials, worst %0.3f ns", half, trials[half], worst[half]);
      if (trials[half] < 4) fail($sformatf("only %0d trials in core cycle %0d of half_clk", trials[half], half));
    end
    expect_delta(baseline, 32, 0, 0, "latency trials");
  endtask

  // Core reset alone in mid-traffic, with host reads outstanding and an eviction half sent
  task automatic test_core_reset();
    logic [31:0] value;
    counters_t counters;
    real start;
    int id;
    bit register_read_done;
    watchdog_ns = 40000.0;
    for (int set = 12; set < 16; set++) begin
      for (int tag = 0; tag < 5; tag++) pool.push_back(line_address('h600 + tag, set));
    end
    host.latency_min = 20;
    host.latency_max = 60;
    host.ready_percent = 90;

    // Fill set 12 with dirty lines
    for (int way = 0; way < 4; way++) id = send_write(0, line_address('h700 + way, 12));
    wait_idle(5000.0, "dirty lines");
    $display("%0.3f ns: set 12 holds four dirty lines, traffic starts", $realtime);
    start_traffic();
    #1500.0;

    // Hold read answers at the host, then stop it half-way through an eviction
    host.hold_reads = 1;
    id = send_read(1, line_address('h710, 40));
    id = send_read(2, line_address('h711, 41));
    start = $realtime;
    while (host.outstanding_reads() < 2 && $realtime - start < 3000.0) #10.0;
    host.stall_after_beats = 2;
    id = send_read(3, line_address('h712, 12));
    start = $realtime;
    while (!host.stalled && $realtime - start < 3000.0) #10.0;
    if (!host.stalled) fail("no eviction reached the host before the reset");
    #200.437;

    // Reset the block alone
    $display("%0.3f ns: rst_n asserted, %0d host reads outstanding, partial write %0d beats", $realtime,
             host.outstanding_reads(), host.partial_beats[0] + host.partial_beats[1]);
    core_reset_assert();
    garbage_in_reset = 1;
    register_read_done = 0;
    fork
      begin
        logic [31:0] enable;
        axil.read(REG_LANE_ENABLE, enable);
        if (enable != 32'hF) fail($sformatf("LANE_ENABLE reads %h after reset", enable));
        register_read_done = 1;
      end
    join_none
    #50.291;
    host.hold_reads = 0;
    garbage_in_reset = 0;
    rst_n = 1;
    fork
      check_release("core reset in traffic");
    join_none
    $display("%0.3f ns: rst_n released, a register read and queued requests are waiting", $realtime);
    start = $realtime;
    while (!register_read_done && $realtime - start < 1000.0) #5.0;
    if (!register_read_done) fail("register read offered during reset was not answered after it");
    if (host.partial_writes_dropped == 0) fail("the reset met no partial write");
    if (host.responses_dropped == 0) fail("the reset met no outstanding host response");
    axil.read(REG_WAY_MASK, value);
    if (value != 32'hF) fail($sformatf("WAY_MASK reads %h after reset", value));

    // Traffic goes on, then every line is read back
    #2000.0;
    stop_traffic();
    wait_idle(20000.0, "traffic after the core reset");
    for (int way = 0; way < 4; way++) id = send_read(way, line_address('h700 + way, 12));
    foreach (pool[index]) id = send_read(index % 4, pool[index]);
    wait_idle(20000.0, "read-back after the core reset");

    // Counters restarted from zero with the reset
    read_counters(counters);
    if (counters.hit + counters.merge + counters.miss != completions_counted) begin
      fail($sformatf("counters add up to %0d requests, %0d completed since the reset",
                     counters.hit + counters.merge + counters.miss, completions_counted));
    end else begin
      $display("%0.3f ns: counters add up to the %0d requests completed since the reset", $realtime,
               completions_counted);
    end
    core_reset_test_mode();
    core_reset_late_clock();
  endtask

  // Scan test mode with scan_en low
  // half_clk follows core_clk, and the half_clk reset follows rst_n without a synchronizer, so the forwarded
  // clocks run at the core rate from the first rising core_clk edge after the release.
  task automatic core_reset_test_mode();
    int wrong;
    $display("%0.3f ns: test mode entered in reset, scan_en low", $realtime);
    core_reset_assert();
    #(10.0 * period_ns);
    test_mode = 1;
    #(10.0 * period_ns);

    // Release rst_n just after a falling core_clk edge
    @(negedge core_clk);
    #(0.1);
    rst_n = 1;
    fork
      check_release("test mode");
    join_none
    $display("%0.3f ns: rst_n released in test mode", $realtime);

    // Check the forwarded clocks a quarter period after each core_clk edge
    wrong = 0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_fclk_pin[lane] !== 1'b1) wrong++;
      end
      if (axil_aclk !== 1'b1) wrong++;
      if (wrong != 0 && cycle == 0) begin
        fail("test mode: forwarded clocks did not rise at the first core_clk edge after rst_n");
      end
      @(negedge core_clk);
      #(period_ns / 4.0);
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_fclk_pin[lane] !== 1'b0) wrong++;
      end
      if (axil_aclk !== 1'b0) wrong++;
    end
    if (wrong != 0) begin
      fail($sformatf("test mode: forwarded clocks missed core_clk in %0d of 200 samples", wrong));
    end else begin
      $display("%0.3f ns: test mode, txN_fclk and axil_aclk follow core_clk from the first edge after rst_n",
               $realtime);
    end

    // Leave test mode in reset
    core_reset_assert();
    #(10.0 * period_ns);
    test_mode = 0;
    #(10.0 * period_ns);
    rst_n = 1;
    fork
      check_release("functional mode after test mode");
    join_none
    $display("%0.3f ns: rst_n released in functional mode", $realtime);
    wait_credits();
  endtask

  // Core reset with one lane's forwarded clock stopped until after the release
  // The receive side of lane 2 cannot leave reset without its clock, so that lane returns no credit and its STATUS
  // bit stays set until the clock runs, while the other lanes return theirs.
  task automatic core_reset_late_clock();
    logic [31:0] value;
    int id;
    $display("%0.3f ns: rx2_fclk stopped, then rst_n asserted", $realtime);
    rx_clock_held[2] = 1;
    #10.0;
    core_reset_assert();
    #(20.0 * period_ns);
    rst_n = 1;
    $display("%0.3f ns: rst_n released with rx2_fclk stopped", $realtime);
    #400.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2 && credits[lane] != fifo_depth) fail($sformatf("lane %0d holds %0d credits after the reset", lane,
                                                                   credits[lane]));
    end
    axil.read(REG_STATUS, value);
    if (value != 32'h4) fail($sformatf("STATUS reads %h while rx2_fclk is stopped", value));

    // Start the clock and send in the first cycle with a credit
    rx_clock_held[2] = 0;
    $display("%0.3f ns: rx2_fclk running again", $realtime);
    id = send_read(2, line_address('h1A00, 60));
    wait_done(id, 3000.0);
    wait_credits();
  endtask

  // Each lane reset alone in mid-traffic, with merged reads, a replay and a write of that lane in flight
  task automatic test_lane_reset();
    logic [31:0] value;
    logic [31:0] shared_line;
    logic [31:0] written_line;
    int id;
    real start;
    watchdog_ns = 150000.0;
    for (int set = 20; set < 24; set++) begin
      for (int tag = 0; tag < 5; tag++) pool.push_back(line_address('h800 + tag, set));
    end
    host.latency_min = 10;
    host.latency_max = 40;
    start_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      #800.0;
      shared_line = line_address('h900 + lane, 30);
      written_line = line_address('h910 + lane, 31);
      host.held_lines[shared_line] = 1;
      id = send_read((lane + 1) % 4, shared_line);
      #60.0;

      // Lane sends three merges, a replay and a write
      traffic_pause[lane] = 1;
      start = $realtime;
      while ((lane_queue[lane].size() != 0 || current[lane] >= 0) && $realtime - start < 2000.0) #5.0;
      for (int reader = 0; reader < 4; reader++) id = send_read(lane, shared_line);

      // Reads free their entries at their grants, so all credits back means all four were granted
      start = $realtime;
      while ((lane_queue[lane].size() != 0 || current[lane] >= 0 || credits[lane] != fifo_depth) &&
             $realtime - start < 2000.0) #5.0;
      if (credits[lane] != fifo_depth) fail($sformatf("lane %0d reads of line %h were not granted", lane, shared_line));
      id = send_write(lane, written_line);
      while (requests[id].state != SENT && $realtime - start < 3000.0) #1.0;
      #(10.0 + 0.173 * real'(lane));

      // Reset the lane alone
      $display("%0.3f ns: rx%0d_rst_n asserted", $realtime, lane);
      lane_reset_assert(lane);
      garbage_in_reset = 1;
      #100.0;
      axil.read(REG_STATUS, value);
      if (value != 32'(1 << lane)) fail($sformatf("STATUS reads %h while lane %0d is in reset", value, lane));
      if (lane % 2 == 1) host.release_line(shared_line);
      #(80.0 + 0.311 * real'(lane));
      garbage_in_reset = 0;
      rx_rst_n[lane] = 1;
      $display("%0.3f ns: rx%0d_rst_n released", $realtime, lane);

      // Reuse the dropped tags on other lines as soon as credits return
      for (int reader = 0; reader < 4; reader++) id = send_read(lane, line_address('h920 + 4 * lane + reader, 32));
      id = send_read((lane + 2) % 4, written_line);
      traffic_pause[lane] = 0;

      // The core side waits for the lane's merged reads, whose fill the host still holds
      if (lane % 2 == 0) begin
        #400.0;
        if (!restart_pending[lane]) fail($sformatf("lane %0d left reset while its reads waited for a fill", lane));
        host.release_line(shared_line);
      end
      start = $realtime;
      while (restart_pending[lane] && $realtime - start < 3000.0) #5.0;
      if (restart_pending[lane]) fail($sformatf("lane %0d returned no credit after its reset", lane));
      start = $realtime;
      do begin
        axil.read(REG_STATUS, value);
      end while (value != 0 && $realtime - start < 2000.0);
      if (value != 0) fail($sformatf("STATUS reads %h after lane %0d restarted", value, lane));
    end

    // Sweep the assertion edge across the core_clk cycle, one lane at a time
    for (int step = 0; step < 8; step++) begin
      int lane;
      lane = step % 4;
      #300.0;
      @(posedge core_clk);
      #(period_ns * real'(step) / 8.0);
      $display("%0.3f ns: rx%0d_rst_n asserted %0d/8 of a core cycle after its edge", $realtime, lane, step);
      lane_reset_assert(lane);
      #(40.0 + 1.7 * real'(step));
      rx_rst_n[lane] = 1;
      start = $realtime;
      while (restart_pending[lane] && $realtime - start < 3000.0) #5.0;
      if (restart_pending[lane]) fail($sformatf("lane %0d returned no credit after its reset", lane));
    end

    // Pulse a lane reset just longer than a core cycle as the lane's read reaches its FIFO
    // The read's last half-word is taken on a rising rx_fclk edge, and the reset is asserted just after it, so the
    // entry is still written on the next rising edge. Its write pointer reaches core_clk about when the lane reset
    // has been released there, and the core side must still drop the read. Nothing else is sent on the lane for
    // 300 ns after it restarts, so a late completion of the read has no owner.
    for (int trial = 0; trial < 8; trial++) begin
      int lane;
      real rise;
      lane = trial % 4;
      traffic_pause[lane] = 1;
      start = $realtime;
      while ((lane_queue[lane].size() != 0 || current[lane] >= 0 || credits[lane] != fifo_depth) &&
             $realtime - start < 3000.0) #5.0;
      rise = rx_offset_ns[lane] + 1.25 + 2.5 * $ceil(($realtime + 30.0 - rx_offset_ns[lane] - 1.25) / 2.5);
      id = send_ending(lane, OPCODE_READ, line_address('h940 + trial, 33), rise);
      #(rise + 0.05 - $realtime);
      $display("%0.3f ns: rx%0d_rst_n pulsed for %0.2f ns after the read's last half-word", $realtime, lane,
               1.2 + 0.02 * real'(trial));
      lane_reset_assert(lane);
      #(1.2 + 0.02 * real'(trial));
      rx_rst_n[lane] = 1;
      check_edge(id, rise);
      start = $realtime;
      while (restart_pending[lane] && $realtime - start < 3000.0) #5.0;
      if (restart_pending[lane]) fail($sformatf("lane %0d returned no credit after its reset pulse", lane));
      #300.0;
      traffic_pause[lane] = 0;
    end
    #1000.0;
    stop_traffic();
    wait_idle(20000.0, "traffic after the lane resets");
    lane_reset_in_grants();
    lane_reset_stale_replays(4, 40);
    lane_reset_stale_replays(6, 40);
    lane_reset_repeated(4, 32'h2975D4D1);
    lane_reset_repeated(8, 32'h2975D4D2);
  endtask

  // Reset lane 1 while its read hits are being granted
  // Lane 1 alone sends reads of resident lines faster than the transmit lanes carry them, so its reads are granted
  // one every frame, as response line buffers free. The reset is swept over 16 half core cycles from a completion,
  // which covers one frame time, so some resets meet a read in P0 to P2 that the core must drop. The lane's core side
  // must still leave reset and return its credits.
  task automatic lane_reset_in_grants();
    logic [31:0] resident[6];
    logic [31:0] value;
    int ids[$];
    int id;
    int marker;
    real start;
    $display("%0.3f ns: lane 1 reset swept across the grants of its read hits", $realtime);
    for (int index = 0; index < 6; index++) begin
      resident[index] = line_address('h960 + index, 34 + index);
      id = send_write(0, resident[index]);
    end
    wait_idle(5000.0, "resident lines for the lane 1 resets");
    for (int step = 0; step < 16; step++) begin
      for (int index = 0; index < 12; index++) ids.push_back(send_read(1, resident[(index + step) % 6]));
      marker = ids[2];
      start = $realtime;
      while (requests[marker].state != DONE && $realtime - start < 2000.0) @(posedge core_clk);
      #(period_ns * real'(step) / 2.0 + 0.05);
      $display("%0.3f ns: rx1_rst_n asserted %0d half core cycles after a completion", $realtime, step);
      lane_reset_assert(1);
      #(30.0 + 0.29 * real'(step));
      rx_rst_n[1] = 1;
      start = $realtime;
      while (restart_pending[1] && $realtime - start < 3000.0) #5.0;
      if (restart_pending[1]) begin
        fail($sformatf("lane 1 returned no credit after a reset %0d half core cycles after a completion", step));
      end
      wait_idle(5000.0, "lane 1 reads after its reset");
      ids.delete();
      axil.read(REG_STATUS, value);
      if (value != 0) fail($sformatf("STATUS reads %h after lane 1 restarted", value));
    end
  endtask

  // Wait until a lane has sent its queued requests and holds every credit again
  task automatic wait_lane_granted(input int lane, input string what);
    real start;
    start = $realtime;
    while ((lane_queue[lane].size() != 0 || current[lane] >= 0 || credits[lane] != fifo_depth) &&
           $realtime - start < 2000.0) #5.0;
    if (credits[lane] != fifo_depth) fail($sformatf("%s of lane %0d were not granted", what, lane));
  endtask

  // Pulse rx0_rst_n several times while a read miss of lane 0 waits for its fill
  // The lane's core side stays in reset from the first pulse until the fill returns, so the pulses after the first
  // find it still draining. The read's answer must be skipped, and lane 0 may send no completion at all until its
  // first credit comes back. The 2-bit reset epoch comes back to the read's value after four advances, so runs of
  // four and eight pulses show an epoch that advances at every pulse.
  task automatic lane_reset_repeated(input int pulses, input logic [31:0] line);
    logic [31:0] value;
    int id;
    real start;
    $display("%0.3f ns: rx0_rst_n pulsed %0d times while the read of line %h waits for its fill", $realtime, pulses,
             line);

    // Hold the read miss at the host
    host.held_lines[line] = 1;
    id = send_read(0, line);
    wait_host_read(line);

    // Pulse the lane reset, 30 core cycles low and 30 high
    completion_barred[0] = 1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      lane_reset_assert(0);
      #(30.0 * period_ns);
      rx_rst_n[0] = 1;
      #(30.0 * period_ns);
    end

    // Check the core side still waits for the read
    axil.read(REG_STATUS, value);
    if (value != 32'h1) fail($sformatf("STATUS reads %h after %0d lane 0 resets, with its read waiting", value, pulses));
    if (!restart_pending[0]) fail($sformatf("lane 0 left reset while %s waited for its fill", describe(id)));

    // Release the fill and wait for the lane to restart
    host.release_line(line);
    start = $realtime;
    while (restart_pending[0] && $realtime - start < 3000.0) #5.0;
    if (restart_pending[0]) fail($sformatf("lane 0 returned no credit after %0d resets", pulses));
    $display("%0.3f ns: lane 0 restarted after %0d resets", $realtime, pulses);

    // Read the line again from the restarted lane
    id = send_read(0, line);
    wait_done(id, 2000.0);
    wait_idle(5000.0, "lane 0 read after its resets");
    axil.read(REG_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %h after lane 0 restarted", value));
  endtask

  // Reset lane 0 while its replayed reads of a line wait ahead of a lane 1 read of that line
  // Lane 2 takes the line's MSHR entry and its three merge slots while the host holds the fill, so the reads of
  // lane 0 and then the read of lane 1 wait in the replay queue. The fill is released, and rx0_rst_n is asserted
  // a swept number of core cycles after the response's first beat at the host pins. Stale entries of lane 0 leave
  // the queue one a cycle, and the lane 1 read replays while an older one is still there, so each removal frees a
  // replay slot and must wake the queue. Nothing else runs, so a missing wake leaves the read unanswered. Whether
  // the read met a stale entry cannot be seen at the pins. The counters show how many reads of lane 0 reached no
  // outcome, which means that the reset found them waiting or before P2.
  task automatic lane_reset_stale_replays(input int stale_reads, input int steps);
    logic [31:0] line;
    logic [31:0] other;
    counters_t baseline;
    counters_t result;
    int holders[$];
    int stale[$];
    int reader;
    int waker;
    int answered;
    int outcomes;
    int found_waiting;
    int late_points;
    real start;
    real first_beat;
    real reset_time;
    $display("%0.3f ns: lane 0 reset with %0d reads waiting ahead of a lane 1 read, %0d steps", $realtime,
             stale_reads, steps);
    host.latency_min = 8;
    host.latency_max = 8;
    found_waiting = 0;
    late_points = 0;
    for (int step = 0; step < steps; step++) begin
      line = line_address('h1000 * stale_reads + 'h980 + step, 48 + step % 8);
      other = line_address('h1000 * stale_reads + 'hA00 + step, 57);
      holders.delete();
      stale.delete();
      read_events(baseline);

      // Fill the line's MSHR entry and merge slots from lane 2
      host.held_lines[line] = 1;
      for (int index = 0; index < 4; index++) holders.push_back(send_read(2, line));
      wait_lane_granted(2, "reads taking the merge slots");
      wait_host_read(line);

      // Queue the replays of lane 0, then the read of lane 1
      for (int index = 0; index < stale_reads; index++) stale.push_back(send_read(0, line));
      wait_lane_granted(0, "replayed reads");
      reader = send_read(1, line);
      wait_lane_granted(1, "the replayed read");
      #30.0;

      // Release the fill and find its first beat at the host pins
      host.release_line(line);
      start = $realtime;
      do begin
        @(posedge core_clk);
        #(0.75 * period_ns);
      end while (!(host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1 && host_rsp_write === 1'b0) &&
                 $realtime - start < 500.0);
      @(posedge core_clk);
      first_beat = $realtime;
      repeat (step) @(posedge core_clk);
      #0.3;
      reset_time = $realtime;
      lane_reset_assert(0);
      #40.0;
      rx_rst_n[0] = 1;

      // Lane 1's read must be answered on the idle link
      while (requests[reader].state != DONE && $realtime - reset_time < 2000.0) #5.0;
      if (requests[reader].state != DONE) begin
        late_points++;
        fail($sformatf("%s not answered 2000 ns after rx0_rst_n, asserted %0d core cycles after the fill's first beat",
                       describe(reader), step));

        // Show that an unrelated miss, whose host read wakes the queue, lets it go
        waker = send_read(3, other);
        start = $realtime;
        while (requests[reader].state != DONE && $realtime - start < 2000.0) #5.0;
        if (requests[reader].state == DONE) begin
          $display("%0.3f ns: after a read of another line from lane 3, the lane 1 read is answered", $realtime);
        end else begin
          $display("%0.3f ns: after a read of another line from lane 3, the lane 1 read still waits", $realtime);
        end
      end else begin
        waker = -1;
      end
      start = $realtime;
      while (restart_pending[0] && $realtime - start < 3000.0) #5.0;
      if (restart_pending[0]) fail("lane 0 returned no credit after its reset");
      wait_requests(holders, "reads of lane 2");
      wait_idle(5000.0, "reads around the lane 0 reset");

      // Count the lane 0 reads that reached an outcome
      read_events(result);
      answered = 0;
      foreach (stale[index]) answered += int'(requests[stale[index]].state == DONE);
      outcomes = int'(result.hit - baseline.hit) - 1;
      check_events(baseline, result, outcomes + 1, 3, waker < 0 ? 1 : 2, "reads around the lane 0 reset");
      if (outcomes < answered || outcomes > stale_reads) begin
        fail($sformatf("%0d hits of lane 0 reads counted with %0d of %0d answered", outcomes, answered, stale_reads));
      end
      if (outcomes < stale_reads) found_waiting++;
      if (requests[reader].state == DONE) begin
        $display("%0.3f ns: step %0d, lane 0 reads %0d answered, %0d with an outcome, lane 1 read %0.1f ns after fill",
                 $realtime, step, answered, outcomes, requests[reader].first_beat - first_beat);
      end
    end
    $display("%0.3f ns: %0d of %0d steps reset lane 0 with reads waiting or before P2, %0d left lane 1 waiting",
             $realtime, found_waiting, steps, late_points);
    if (found_waiting == 0) fail("no step reset lane 0 while its reads were waiting");
  endtask

  // R1: back-to-back write hits and lookups to one set
  task automatic hazard_write_hits();
    logic [31:0] lines[4];
    counters_t baseline;
    real start;
    int id;
    $display("%0.3f ns: R1, back-to-back write hits and lookups in set 9", $realtime);
    for (int way = 0; way < 4; way++) begin
      lines[way] = line_address('hA00 + way, 9);
      id = send_write(0, lines[way]);
    end
    wait_idle(5000.0, "R1 setup");
    read_counters(baseline);
    start = $realtime + 20.0;
    for (int round = 0; round < 8; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        id = send_write(lane, lines[(lane + round) % 4], start);
        id = send_read(lane, lines[(lane + round + 1) % 4], start);
      end
    end
    wait_idle(10000.0, "R1 burst");
    expect_delta(baseline, 64, 0, 0, "R1 burst");

    // Push the lines out through the host and read them back
    for (int way = 0; way < 4; way++) id = send_read(way, line_address('hA10 + way, 9));
    wait_idle(10000.0, "R1 evictions");
    for (int way = 0; way < 4; way++) id = send_read(way, lines[way]);
    wait_idle(10000.0, "R1 read-back");
  endtask

  // R3: fills and misses meeting in one set
  task automatic hazard_fills_and_misses();
    $display("%0.3f ns: R3, fills and misses meeting in set 17", $realtime);
    pool.delete();
    for (int tag = 0; tag < 8; tag++) pool.push_back(line_address('hA40 + tag, 17));
    host.latency_min = 3;
    host.latency_max = 25;
    traffic_read_percent = 80;
    traffic_gap_max = 4;
    start_traffic();
    #3000.0;
    stop_traffic();
    wait_idle(20000.0, "R3 traffic");
    host.latency_min = 8;
    host.latency_max = 8;
    traffic_read_percent = 60;
    traffic_gap_max = 8;
  endtask

  // R4: a write one grant away from the miss that takes its line as victim
  task automatic hazard_victim_race();
    logic [31:0] victim;
    logic [31:0] incoming;
    real start;
    int id;
    int reader;
    int writer;
    $display("%0.3f ns: R4, writes racing victim selection in set 21, way mask 0x1", $realtime);
    axil.write(REG_WAY_MASK, 32'h1);
    for (int trial = 0; trial < 9; trial++) begin
      victim = line_address('hB00 + trial, 21);
      incoming = line_address('hB40 + trial, 21);
      id = send_write(2, victim);
      wait_idle(5000.0, "R4 setup");
      grant_log.delete();
      grant_logging = 1;
      start = $realtime + 20.0;
      reader = send_read(0, incoming, start);
      writer = send_write(1, victim, start + 1.25 * real'(trial - 4));
      wait_idle(5000.0, "R4 race");
      grant_logging = 0;
      void'(count_race(0, grant_cycle(writer, 0), grant_cycle(reader, 0), $sformatf("R4 trial %0d", trial)));
      id = send_read(3, victim);
      wait_idle(5000.0, "R4 read-back");
    end
    axil.write(REG_WAY_MASK, 32'hF);
  endtask

  // R5: same-lane write then read of a line in flight
  task automatic hazard_same_lane();
    logic [31:0] target;
    real start;
    int id;
    $display("%0.3f ns: R5, same-lane write then read of a line in flight", $realtime);
    host.latency_min = 30;
    host.latency_max = 30;
    for (int trial = 0; trial < 8; trial++) begin
      target = line_address('hC00 + trial, 25);
      start = $realtime + 20.0;
      id = send_read(1, target, start);
      id = send_write(0, target, start + 2.5 * real'(trial));
      id = send_read(0, target, start + 2.5 * real'(trial));
      wait_idle(5000.0, "R5 trial");
    end
    host.latency_min = 8;
    host.latency_max = 8;
  endtask

  // Two misses with dirty victims in consecutive grants while one eviction buffer is free
  task automatic hazard_dirty_victim_pair();
    real start;
    int id;
    $display("%0.3f ns: two dirty victims meet one free eviction buffer", $realtime);
    for (int set = 44; set < 47; set++) begin
      for (int way = 0; way < 4; way++) id = send_write(way, line_address('hA80 + way, set));
    end
    wait_idle(5000.0, "dirty victim setup");

    // Keep the first eviction at the host, then send two more misses together
    host.ready_percent = 0;
    id = send_read(0, line_address('hA90, 44));
    #150.0;
    start = $realtime + 10.0;
    id = send_read(1, line_address('hA90, 45), start);
    id = send_read(2, line_address('hA90, 46), start);
    #500.0;
    host.ready_percent = 100;
    wait_idle(5000.0, "dirty victim pair");
    for (int set = 44; set < 47; set++) begin
      for (int way = 0; way < 4; way++) id = send_read(way, line_address('hA80 + way, set));
    end
    wait_idle(5000.0, "dirty victim read-back");
  endtask

  // A read replays on its line's write-back while the host takes the last beat
  // With way mask 0x3 the miss of line C takes the dirty line A as victim, and C's fill is held at the host. The host
  // takes nothing until a swept number of core cycles after the read of A ends, so in one trial the read replays on
  // A's eviction buffer just as the buffer frees. No other resource is released after that while C's fill is held,
  // and the read, which needs neither C's fill nor its MSHR entry, must still go ahead.
  task automatic hazard_replay_on_write_back();
    logic [31:0] line_a;
    logic [31:0] line_b;
    logic [31:0] line_c;
    real last_edge;
    int set;
    int reader;
    int writes;
    int id;
    $display("%0.3f ns: a read replays on its line's write-back as the host takes it, way mask 0x3", $realtime);
    axil.write(REG_WAY_MASK, 32'h3);
    for (int offset = -2; offset < 20; offset++) begin
      set = offset < 16 ? 28 + offset : 31 + offset;
      line_a = line_address('h1900 + offset + 2, set);
      line_b = line_address('h1940 + offset + 2, set);
      line_c = line_address('h1980 + offset + 2, set);

      // Dirty A in way 0, clean B in way 1, and the tree pointing at way 0
      id = send_write(0, line_a);
      wait_idle(5000.0, "write-back replay setup");
      id = send_read(1, line_b);
      wait_idle(5000.0, "write-back replay setup");

      // Miss of C with A's write-back held at the host
      writes = host.writes_taken;
      host.ready_percent = 0;
      host.held_lines[line_c] = 1;
      id = send_read(1, line_c);
      #150.0;

      // Read A, then let the host take the write-back offset core cycles after the read's last half-word
      last_edge = lane_edge(2, $realtime + 20.0);
      reader = send_ending(2, OPCODE_READ, line_a, last_edge);
      fork
        begin
          automatic real delay = last_edge + period_ns * real'(offset) - $realtime;
          if (delay > 0.0) #(delay);
          host.ready_percent = 100;
        end
      join_none
      wait_done(reader, 1500.0);
      check_edge(reader, last_edge);
      if (host.writes_taken != writes + 1) fail($sformatf("the miss of line %h wrote back %0d lines, not line %h",
                                                          line_c, host.writes_taken - writes, line_a));
      if (requests[reader].state == DONE) begin
        $display("%0.3f ns: host took the write-back %0d core cycles after the read ended, the read went ahead",
                 $realtime, offset);
      end
      host.release_line(line_c);
      wait_idle(5000.0, "write-back replay trial");
    end
    host.ready_percent = 100;
    axil.write(REG_WAY_MASK, 32'hF);
  endtask

  task automatic test_hazards();
    watchdog_ns = 60000.0;
    hazard_write_hits();
    hazard_fills_and_misses();
    hazard_victim_race();
    hazard_same_lane();
    hazard_dirty_victim_pair();
    hazard_replay_on_write_back();
    race_report(3'b001, 0);
  endtask

  // A hit read meets the write or fill beats of its own line
  task automatic ordering_beats();
    logic [31:0] target;
    real start;
    int id;
    int writer;
    int readers[2];
    string what;
    $display("%0.3f ns: a hit read meets the write beats of its own line", $realtime);
    target = line_address('hD00, 26);
    id = send_write(0, target);
    wait_idle(5000.0, "beat order setup");
    for (int trial = 0; trial < 10; trial++) begin
      grant_log.delete();
      grant_logging = 1;
      start = $realtime + 20.0;
      writer = send_write(0, target, start);
      readers[0] = send_read(1, target, start + 1.25 * real'(trial - 2));
      readers[1] = send_read(2, target, start + 1.25 * real'(trial + 3));
      wait_idle(5000.0, "write beat trial");
      grant_logging = 0;
      foreach (readers[index]) begin
        what = $sformatf("write beat trial %0d, read of lane %0d", trial, index + 1);
        void'(count_race(1, grant_cycle(writer, 0), grant_cycle(readers[index], 0), what));
      end
    end

    $display("%0.3f ns: a read meets the fill beats of its own line", $realtime);
    host.latency_min = 20;
    host.latency_max = 20;
    for (int trial = 0; trial < 12; trial++) begin
      grant_log.delete();
      grant_logging = 1;
      target = line_address('hD10 + trial, 27);
      start = $realtime + 20.0;
      id = send_read(0, target, start);
      readers[0] = send_read(1, target, start + 20.0 + 2.5 * real'(trial));
      wait_idle(5000.0, "fill beat trial");
      grant_logging = 0;
      what = $sformatf("fill beat trial %0d", trial);
      void'(count_race(2, grant_cycle(readers[0], 0), fill_grant_cycle(27), what));
    end
    host.latency_min = 8;
    host.latency_max = 8;
  endtask

  // A new allocation meets the only enabled way, reserved for a fill
  task automatic ordering_reserved_way();
    logic [31:0] first;
    logic [31:0] second;
    int id;
    int waiting;
    $display("%0.3f ns: an allocation meets the way reserved for a fill, way mask 0x1", $realtime);
    axil.write(REG_WAY_MASK, 32'h1);
    first = line_address('hE00, 5);
    second = line_address('hE01, 5);
    host.held_lines[first] = 1;
    id = send_read(0, first);
    #200.0;
    waiting = send_write(1, second);
    #800.0;
    if (requests[waiting].state == DONE) begin
      fail("a write to set 5 completed while its only enabled way waited for a fill");
    end
    host.release_line(first);
    wait_idle(5000.0, "reserved way");
    id = send_read(2, second);
    id = send_read(3, first);
    wait_idle(5000.0, "reserved way read-back");
    axil.write(REG_WAY_MASK, 32'hF);
  endtask

  // Two fills with four answers each meet a stream of read hits
  task automatic ordering_fill_answers();
    logic [31:0] hot[4];
    logic [31:0] shared[2];
    int answers[$];
    int stream[$];
    real start;
    real release_time;
    real answers_done;
    real stream_done;
    $display("%0.3f ns: two fills with four answers each meet a stream of read hits", $realtime);
    for (int index = 0; index < 4; index++) begin
      hot[index] = line_address('hF00 + index, 40 + index);
      answers.push_back(send_write(index, hot[index]));
    end
    wait_idle(5000.0, "hot lines");
    answers.delete();
    for (int index = 0; index < 2; index++) begin
      shared[index] = line_address('hF10 + index, 50 + index);
      host.held_lines[shared[index]] = 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 2; index++) answers.push_back(send_read(lane, shared[index]));
    end
    start = $realtime;
    while (!(lanes_sent() && credits_full()) && $realtime - start < 2000.0) #5.0;
    #100.0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 60; index++) stream.push_back(send_read(lane, hot[(lane + index) % 4]));
    end
    #300.0;
    release_time = $realtime;
    host.release_line(shared[0]);
    host.release_line(shared[1]);
    wait_idle(20000.0, "fill answers");
    answers_done = 0.0;
    stream_done = 0.0;
    foreach (answers[index]) if (requests[answers[index]].done > answers_done) answers_done = requests[answers[index]].done;
    foreach (stream[index]) if (requests[stream[index]].done > stream_done) stream_done = requests[stream[index]].done;
    $display("%0.3f ns: eight fill answers done %0.1f ns after release, the hit stream %0.1f ns after", $realtime,
             answers_done - release_time, stream_done - release_time);
    if (answers_done >= stream_done) fail("the fill answers waited for the stream of read hits to end");
  endtask

  // Two ways reserved by held fills and a third by the allocation just ahead
  task automatic ordering_three_reserved(input logic [3:0] mask);
    logic [31:0] held[2];
    logic [31:0] first;
    logic [31:0] second;
    real start;
    int id;
    $display("%0.3f ns: three ways reserved in set 47, way mask %h", $realtime, mask);
    axil.write(REG_WAY_MASK, 32'(mask));
    for (int index = 0; index < 2; index++) begin
      held[index] = line_address('hE10 + 4 * int'(mask) + index, 47);
      host.held_lines[held[index]] = 1;
      id = send_read(index, held[index]);
    end
    #200.0;
    first = line_address('hE12 + 4 * int'(mask), 47);
    second = line_address('hE13 + 4 * int'(mask), 47);
    start = $realtime + 10.0;
    id = send_write(2, first, start);
    id = send_write(3, second, start);
    #600.0;
    host.release_line(held[0]);
    host.release_line(held[1]);
    wait_idle(5000.0, "three reserved ways");
    id = send_read(0, first);
    id = send_read(1, second);
    id = send_read(2, held[0]);
    id = send_read(3, held[1]);
    wait_idle(5000.0, "three reserved ways read-back");
    axil.write(REG_WAY_MASK, 32'hF);
  endtask

  // Fills retire while write hits fill the job queue of their way
  // With way mask 0x1 every line is in way 0. The lanes are disabled while each sends two write hits, and are
  // enabled together, so the eight writes reach way 0's queue in consecutive cycles. The held fill is released
  // a swept number of core cycles from the enable. Every line is read back after each trial.
  task automatic ordering_fill_without_room();
    logic [31:0] resident[8];
    logic [31:0] filled;
    int ids[$];
    int id;
    real start;
    $display("%0.3f ns: fills meet a way queue full of write hits, way mask 0x1", $realtime);
    axil.write(REG_WAY_MASK, 32'h1);
    for (int index = 0; index < 8; index++) begin
      resident[index] = line_address('hE80 + index, 30 + index);
      id = send_write(index % 4, resident[index]);
    end
    wait_idle(5000.0, "resident lines");
    for (int offset = -8; offset <= 24; offset++) begin
      filled = line_address('hEA0 + offset + 8, 29);
      host.held_lines[filled] = 1;
      ids.push_back(send_read(0, filled));
      wait_host_read(filled);

      // Queue the writes behind disabled lanes
      axil.write(REG_LANE_ENABLE, 32'h0);
      for (int index = 0; index < 8; index++) ids.push_back(send_write(index % 4, resident[index]));
      start = $realtime;
      while (!lanes_sent() && $realtime - start < 1000.0) #5.0;
      #20.0;

      // Enable the lanes and release the fill
      release_at(filled, $realtime + period_ns * real'(offset + 8));
      #(8.0 * period_ns);
      axil.write(REG_LANE_ENABLE, 32'hF);
      wait_requests(ids, "full way queue");
      ids.delete();
      wait_idle(5000.0, "full way queue trial");

      // Read every line back
      for (int index = 0; index < 8; index++) id = send_read(index % 4, resident[index]);
      id = send_read(0, filled);
      wait_idle(5000.0, "full way queue read-back");
    end
    axil.write(REG_WAY_MASK, 32'hF);
  endtask

  task automatic test_ordering();
    watchdog_ns = 60000.0;
    ordering_beats();
    ordering_reserved_way();
    ordering_three_reserved(4'hF);
    ordering_three_reserved(4'h7);
    ordering_fill_answers();
    ordering_fill_without_room();
    race_report(3'b110, 0);
  endtask

  // Check one register's value
  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected);
    logic [31:0] value;
    axil.read(offset, value);
    if (value != expected) fail($sformatf("register %h reads %h, expected %h", offset, value, expected));
  endtask

  // Register map, lane enables and way mask under traffic
  task automatic test_config();
    int seen[4];
    counters_t baseline;
    logic [31:0] fresh[2];
    logic [31:0] resident[4];
    logic [31:0] masks[8] = '{32'h1, 32'h2, 32'h4, 32'h8, 32'h3, 32'hC, 32'h0, 32'hF};
    int id;
    watchdog_ns = 60000.0;

    // Reset values, read-only and unmapped registers, ignored strobes
    $display("%0.3f ns: register map", $realtime);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_LANE_ENABLE, 32'hF);
    expect_register(REG_WAY_MASK, 32'hF);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_FIFO_DEPTH, 32'(fifo_depth));
    expect_register(12'h02C, 32'h0);
    expect_register(12'hFFC, 32'h0);
    axil.write(12'h100, 32'hFFFFFFFF);
    expect_register(12'h100, 32'h0);
    axil.write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    axil.write(REG_FIFO_DEPTH, 32'h0);
    expect_register(REG_FIFO_DEPTH, 32'(fifo_depth));
    axil.write(REG_LANE_ENABLE, 32'hFFFFFFF5, 4'h0);
    expect_register(REG_LANE_ENABLE, 32'h5);
    axil.write(REG_WAY_MASK, 32'hA, 4'h2);
    expect_register(REG_WAY_MASK, 32'hA);
    axil.write(REG_LANE_ENABLE, 32'hF);
    axil.write(REG_WAY_MASK, 32'hF);

    // Lane enables under traffic
    for (int set = 36; set < 40; set++) begin
      for (int tag = 0; tag < 5; tag++) pool.push_back(line_address('h1000 + tag, set));
    end
    start_traffic();
    #500.0;
    foreach (masks[index]) begin
      if (index >= 4) break;
      $display("%0.3f ns: LANE_ENABLE %h under traffic", $realtime, 4'hF ^ (4'h1 << index));
      axil.write(REG_LANE_ENABLE, 32'hF ^ (32'h1 << index));
      #300.0;
      for (int lane = 0; lane < 4; lane++) seen[lane] = completions[lane];
      #1200.0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane == index && completions[lane] != seen[lane]) begin
          fail($sformatf("lane %0d completed %0d requests while disabled", lane, completions[lane] - seen[lane]));
        end
        if (lane != index && completions[lane] == seen[lane]) begin
          fail($sformatf("lane %0d stopped while lane %0d was disabled", lane, index));
        end
      end
    end
    $display("%0.3f ns: LANE_ENABLE 0 under traffic", $realtime);
    axil.write(REG_LANE_ENABLE, 32'h0);
    #300.0;
    for (int lane = 0; lane < 4; lane++) seen[lane] = completions[lane];
    #1000.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (completions[lane] != seen[lane]) fail($sformatf("lane %0d completed requests with every lane disabled", lane));
    end
    axil.write(REG_LANE_ENABLE, 32'hF);
    #1000.0;

    // Way masks under traffic
    foreach (masks[index]) begin
      $display("%0.3f ns: WAY_MASK %h under traffic", $realtime, masks[index]);
      axil.write(REG_WAY_MASK, masks[index]);
      #400.0;
    end
    stop_traffic();
    wait_idle(20000.0, "traffic under lane enable and way mask changes");

    // New allocations keep to the enabled way, lines in masked ways still hit
    $display("%0.3f ns: WAY_MASK 0x1 and 0x0 keep new lines in way 0", $realtime);
    for (int way = 0; way < 4; way++) begin
      resident[way] = line_address('h1100 + way, 33);
      id = send_write(way, resident[way]);
    end
    wait_idle(5000.0, "set 33 setup");
    fresh[0] = line_address('h1110, 33);
    fresh[1] = line_address('h1111, 33);
    axil.write(REG_WAY_MASK, 32'h1);
    read_counters(baseline);
    for (int step = 0; step < 4; step++) begin
      id = send_read(step, fresh[step % 2]);
      wait_idle(5000.0, "way mask 0x1 read");
    end
    expect_delta(baseline, 0, 0, 4, "two new lines sharing way 0");
    read_counters(baseline);
    for (int way = 0; way < 4; way++) begin
      id = send_read(way, resident[way]);
      wait_idle(5000.0, "way mask 0x1 resident read");
    end
    expect_delta(baseline, 3, 0, 1, "lines in masked ways still hit");
    axil.write(REG_WAY_MASK, 32'h0);
    read_counters(baseline);
    for (int step = 0; step < 4; step++) begin
      id = send_read(step, fresh[step % 2]);
      wait_idle(5000.0, "way mask 0x0 read");
    end
    expect_delta(baseline, 0, 0, 4, "way mask 0x0 behaving as 0x1");
    axil.write(REG_WAY_MASK, 32'hF);

    // Counter clear
    read_counters(baseline);
    axil.write(REG_COUNTER_CLEAR, 32'h0);
    expect_register(REG_HIT_COUNT, baseline.hit);
    axil.write(REG_COUNTER_CLEAR, 32'h1);
    read_counters(baseline);
    if (baseline != '0) fail("counters are not zero after COUNTER_CLEAR");
  endtask

  // Mixed random traffic with a fixed seed
  task automatic test_random();
    counters_t counters;
    logic [31:0] previous;
    logic [31:0] value;
    int sets[6] = '{0, 1, 2, 61, 62, 63};
    int steps = 60;
    watchdog_ns = 60000.0;
    axil.write(REG_COUNTER_CLEAR, 32'h1);
    completions_counted = 0;
    foreach (sets[index]) begin
      for (int tag = 0; tag < 6; tag++) pool.push_back(line_address('h1200 + tag * 7 + index, sets[index]));
    end
    host.latency_min = 4;
    host.latency_max = 60;
    host.ready_percent = 80;
    void'($value$plusargs("latency_max=%d", host.latency_max));
    void'($value$plusargs("ready_percent=%d", host.ready_percent));
    void'($value$plusargs("read_percent=%d", traffic_read_percent));
    void'($value$plusargs("steps=%d", steps));
    gap_percent = 10;
    stray_percent = 5;
    header_noise = 1;
    host.response_gap_percent = 20;
    traffic_odd_percent = 4;
    void'($value$plusargs("odd_kind=%d", odd_kind));
    void'($value$plusargs("odd_percent=%d", traffic_odd_percent));
    void'($value$plusargs("stray_percent=%d", stray_percent));
    traffic_gap_max = 12;
    start_traffic();
    previous = 0;
    for (int step = 0; step < steps; step++) begin
      #400.0;
      axil.read(REG_HIT_COUNT, value);
      if (value < previous) fail($sformatf("HIT_COUNT went back from %0d to %0d", previous, value));
      previous = value;
      if (step % 5 == 4) $display("%0.3f ns: %0d completions, %0d hits", $realtime, completions_total, value);
    end
    stop_traffic();
    wait_idle(20000.0, "random traffic");
    read_counters(counters);
    if (counters.hit + counters.merge + counters.miss != completions_counted) begin
      fail($sformatf("counters add up to %0d requests, %0d completed", counters.hit + counters.merge + counters.miss,
                     completions_counted));
    end
    if (counters.peak_mshr == 0 || counters.peak_mshr > 128 || counters.peak_slots > 384) begin
      fail($sformatf("peaks out of range: MSHR %0d, slots %0d", counters.peak_mshr, counters.peak_slots));
    end
    $display("%0.3f ns: %0d hits, %0d merges, %0d new misses, peak MSHR %0d, peak slots %0d", $realtime,
             counters.hit, counters.merge, counters.miss, counters.peak_mshr, counters.peak_slots);
  endtask

  // Pipeline model findings M1 to M6
  // Each case sends two or three operations of one set so that they are granted within a few core cycles of each
  // other. The grant order cannot be seen at the pins, so each case sweeps the spacing over a few cycles on either
  // side, and where the outcome shows the order the sweep must see both orders. Each sweep runs twice, with the
  // first request ending at two phases of core_clk half a cycle apart.
  real race_phase = 0.25;

  // First edge of a lane's clock at or after a time
  function automatic real lane_edge(input int lane, input real time_ns);
    real count;
    count = $ceil((time_ns - rx_offset_ns[lane]) / 1.25 - 0.001);
    return rx_offset_ns[lane] + 1.25 * count;
  endfunction

  // Lane edge from a time on that falls race_phase to race_phase + 0.08 ns after a rising core_clk edge
  function automatic real aligned_edge(input int lane, input real time_ns);
    real edge_ns;
    real phase;
    edge_ns = lane_edge(lane, time_ns);
    for (int step = 0; step < 40; step++) begin
      phase = edge_ns - period_ns / 2.0;
      phase = phase - period_ns * $floor(phase / period_ns);
      if (phase >= race_phase && phase < race_phase + 0.08) return edge_ns;
      edge_ns += 1.25;
    end
    fail($sformatf("no edge of lane %0d at %0.2f ns after a core_clk edge", lane, race_phase));
    return edge_ns;
  endfunction

  // Send a request whose last half-word leaves at the given edge of its lane
  function automatic int send_ending(input int lane, input logic [1:0] opcode, input logic [31:0] address,
                                     input real last_edge);
    real first_edge;
    first_edge = last_edge - 1.25 * real'(opcode == OPCODE_WRITE ? 35 : 3) - 0.01;
    if (opcode == OPCODE_WRITE) return send_write(lane, address, first_edge);
    return send_read(lane, address, first_edge);
  endfunction

  // Check that the lane sent the request's last half-word at the planned edge
  function automatic void check_edge(input int id, input real planned);
    if (requests[id].last_edge < planned - 0.05 || requests[id].last_edge > planned + 0.05) begin
      fail($sformatf("%s ended at %0.3f ns, planned for %0.3f ns", describe(id), requests[id].last_edge, planned));
    end
  endfunction

  // Release a held line at the host at a given time
  task automatic release_at(input logic [31:0] address, input real time_ns);
    fork
      automatic logic [31:0] line = address;
      automatic real delay = time_ns - $realtime;
      begin
        if (delay > 0.0) #(delay);
        host.release_line(line);
      end
    join_none
  endtask

  // Wait until the host holds the read of a line
  task automatic wait_host_read(input logic [31:0] address);
    real start;
    bit seen;
    start = $realtime;
    do begin
      seen = 0;
      foreach (host.responses[index]) begin
        if (!host.responses[index].write && host.responses[index].address == address) seen = 1;
      end
      if (!seen) #(4.0 * period_ns);
    end while (!seen && $realtime - start < 2000.0);
    if (!seen) fail($sformatf("host never took the read of line %h", address));
  endtask

  // Wait for a trial's requests, and stop waiting for those never completed
  task automatic wait_requests(input int ids[$], input string what, input real limit_ns = 3000.0);
    real start;
    bit waiting;
    start = $realtime;
    do begin
      waiting = 0;
      foreach (ids[index]) begin
        if (requests[ids[index]].state != DONE) waiting = 1;
      end
      if (waiting) #(4.0 * period_ns);
    end while (waiting && $realtime - start < limit_ns);
    foreach (ids[index]) begin
      if (requests[ids[index]].state != DONE) begin
        fail($sformatf("%s: %s not completed after %0.0f ns", what, describe(ids[index]), limit_ns));
        requests[ids[index]].state = SILENT;
      end
    end
  endtask

  // Read the three event counters
  task automatic read_events(output counters_t counters);
    counters = '0;
    axil.read(REG_HIT_COUNT, counters.hit);
    axil.read(REG_MERGE_COUNT, counters.merge);
    axil.read(REG_MISS_COUNT, counters.miss);
  endtask

  // Check how the event counters moved
  function automatic void check_events(input counters_t baseline, input counters_t result, input int hits,
                                       input int merges, input int misses, input string what);
    int hit_delta;
    int merge_delta;
    int miss_delta;
    hit_delta = int'(result.hit - baseline.hit);
    merge_delta = int'(result.merge - baseline.merge);
    miss_delta = int'(result.miss - baseline.miss);
    if (hit_delta != hits || merge_delta != merges || miss_delta != misses) begin
      fail($sformatf("%s: counters moved by %0d hits, %0d merges, %0d new misses, expected %0d, %0d, %0d", what,
                     hit_delta, merge_delta, miss_delta, hits, merges, misses));
    end
  endfunction

  // M1: a read merging into a line whose fill is being granted
  task automatic race_merge_into_fill(input int pass);
    logic [31:0] line;
    counters_t baseline;
    counters_t result;
    int ids[$];
    int second;
    int merges;
    int hits;
    bit merged;
    real last_edge;
    string outcome;
    $display("%0.3f ns: M1, a read of a held line meets the grant of its fill in set 53", $realtime);
    merges = 0;
    hits = 0;
    for (int offset = -14; offset <= 10; offset++) begin
      line = line_address('h1300 + 'h1000 * pass + offset + 14, 53);
      host.held_lines[line] = 1;
      read_events(baseline);
      ids.push_back(send_read(1, line));
      wait_host_read(line);

      // Release the fill a whole number of core cycles from the second read's last half-word
      last_edge = aligned_edge(0, $realtime + 25.0);
      second = send_ending(0, OPCODE_READ, line, last_edge);
      ids.push_back(second);
      release_at(line, last_edge + period_ns * real'(offset));
      wait_requests(ids, "M1");
      ids.delete();
      wait_idle(5000.0, "M1 trial");
      check_edge(second, last_edge);

      // The second read merges, or replays and hits once the fill is in
      read_events(result);
      merged = result.merge - baseline.merge == 1;
      if (merged) merges++;
      else hits++;
      check_events(baseline, result, merged ? 0 : 1, merged ? 1 : 0, 1,
                   $sformatf("M1 fill released %0d cycles from the read", offset));
      outcome = merged ? "merged" : "hit after the fill";
      $display("%0.3f ns: M1 fill released %0d core cycles from lane 0's read, the read %s", $realtime, offset,
               outcome);
    end
    if (merges == 0 || hits == 0) fail($sformatf("M1 sweep saw %0d merges and %0d hits, not both", merges, hits));
  endtask

  // M2: a read one grant behind the write allocation of the same line
  task automatic race_read_behind_allocation(input int pass);
    logic [31:0] line;
    counters_t baseline;
    counters_t result;
    counters_t read_back;
    int ids[$];
    int writer;
    int reader;
    int lane;
    int after_write;
    int ahead_of_write;
    bit saw_write;
    real last_edge;
    real read_edge;
    string outcome;
    $display("%0.3f ns: M2, a read meets the write allocation of its line in set 54", $realtime);
    after_write = 0;
    ahead_of_write = 0;
    for (int trial = 0; trial < 22; trial++) begin
      lane = trial % 2 == 0 ? 1 : 2;
      line = line_address('h1400 + 'h1000 * pass + trial, 54);
      read_events(baseline);
      last_edge = aligned_edge(0, $realtime + 60.0);
      read_edge = lane_edge(lane, last_edge + 1.25 * real'(trial / 2 - 5));
      writer = send_ending(0, OPCODE_WRITE, line, last_edge);
      reader = send_ending(lane, OPCODE_READ, line, read_edge);
      ids = '{writer, reader};
      wait_requests(ids, "M2");
      wait_idle(5000.0, "M2 trial");
      check_edge(writer, last_edge);
      check_edge(reader, read_edge);

      // One of the two allocates the line, and the other hits it
      read_events(result);
      check_events(baseline, result, 1, 0, 1, $sformatf("M2 read %0.3f ns after the write", read_edge - last_edge));
      saw_write = requests[reader].line == requests[writer].line;
      if (saw_write) after_write++;
      else ahead_of_write++;
      outcome = saw_write ? "written" : "host's";
      $display("%0.3f ns: M2 lane %0d read ends %0.3f ns after the write, sees the %s data", $realtime, lane,
               read_edge - last_edge, outcome);

      // Read the line back from a third lane
      ids = '{send_read(3, line)};
      wait_idle(5000.0, "M2 read-back");
      read_events(read_back);
      check_events(result, read_back, 1, 0, 0, "M2 read-back");
    end
    if (after_write == 0 || ahead_of_write == 0) begin
      fail($sformatf("M2 sweep saw %0d reads after the write and %0d before it, not both", after_write,
                     ahead_of_write));
    end
  endtask

  // M3: two misses one grant apart each with a dirty victim, and one free eviction buffer
  task automatic race_two_dirty_victims(input int pass);
    logic [31:0] dirty[2];
    logic [31:0] blocker[2];
    int ids[$];
    int lane;
    int tag;
    real last_edge;
    real second_edge;
    $display("%0.3f ns: M3, two dirty victims meet the last free eviction buffer in set 55, way mask 0x3", $realtime);
    axil.write(REG_WAY_MASK, 32'h3);
    for (int trial = 0; trial < 10; trial++) begin
      lane = trial % 2 == 0 ? 2 : 3;
      tag = 'h1500 + 'h1000 * pass + 4 * trial;

      // Dirty lines in both enabled ways of sets 55 and 59
      for (int way = 0; way < 2; way++) begin
        dirty[way] = line_address(tag + way, 55);
        blocker[way] = line_address(tag + way, 59);
        ids.push_back(send_write(way, dirty[way]));
        ids.push_back(send_write(way + 2, blocker[way]));
      end
      wait_idle(5000.0, "M3 setup");
      ids.delete();

      // Hold one eviction at the host
      host.ready_percent = 0;
      ids.push_back(send_read(0, line_address(tag + 2, 59)));
      #80.0;

      // Two misses of set 55 close together
      last_edge = aligned_edge(1, $realtime + 20.0);
      second_edge = lane_edge(lane, last_edge + 1.25 * real'(trial / 2 - 2));
      ids.push_back(send_ending(1, OPCODE_READ, line_address(tag + 2, 55), last_edge));
      ids.push_back(send_ending(lane, OPCODE_READ, line_address(tag + 3, 55), second_edge));
      #300.0;
      host.ready_percent = 100;
      wait_requests(ids, "M3");
      wait_idle(5000.0, "M3 trial");
      check_edge(ids[1], last_edge);
      check_edge(ids[2], second_edge);
      $display("%0.3f ns: M3 second miss ends %0.3f ns after the first", $realtime, second_edge - last_edge);
      ids.delete();

      // The victims come back with their written data
      for (int way = 0; way < 2; way++) begin
        ids.push_back(send_read(way, dirty[way]));
        ids.push_back(send_read(way + 2, blocker[way]));
      end
      wait_idle(5000.0, "M3 read-back");
      ids.delete();
    end
    axil.write(REG_WAY_MASK, 32'hF);
  endtask

  // M4: a read of A while the write of C that takes A's way as a dirty victim is in P3
  task automatic race_read_of_dirty_victim(input int pass);
    logic [31:0] line_a;
    logic [31:0] line_c;
    counters_t baseline;
    counters_t result;
    int ids[$];
    int writer;
    int reader;
    int lane;
    int hits;
    int misses;
    bit hit;
    real last_edge;
    real read_edge;
    string outcome;
    $display("%0.3f ns: M4, a read of a dirty line meets the write that evicts it in set 56, way mask 0x1",
             $realtime);
    axil.write(REG_WAY_MASK, 32'h1);
    hits = 0;
    misses = 0;
    for (int trial = 0; trial < 19; trial++) begin
      lane = trial % 2 == 0 ? 2 : 3;
      line_a = line_address('h1600 + 'h1000 * pass + trial, 56);
      line_c = line_address('h1640 + 'h1000 * pass + trial, 56);
      ids = '{send_write(0, line_a)};
      wait_idle(5000.0, "M4 setup");
      read_events(baseline);

      // The last trial sends the read right behind the write on the same lane
      last_edge = aligned_edge(1, $realtime + 60.0);
      writer = send_ending(1, OPCODE_WRITE, line_c, last_edge);
      if (trial == 18) begin
        lane = 1;
        read_edge = last_edge + 5.0;
      end else begin
        read_edge = lane_edge(lane, last_edge + 1.25 * real'(trial / 2 - 4));
      end
      reader = send_ending(lane, OPCODE_READ, line_a, read_edge);
      ids = '{writer, reader};
      wait_requests(ids, "M4");
      wait_idle(5000.0, "M4 trial");
      check_edge(writer, last_edge);
      check_edge(reader, read_edge);

      // The read hits A ahead of the write of C, or fetches it after A's write-back
      read_events(result);
      hit = result.hit - baseline.hit == 1;
      if (hit) hits++;
      else misses++;
      check_events(baseline, result, hit ? 1 : 0, 0, hit ? 1 : 2,
                   $sformatf("M4 read %0.3f ns after the write", read_edge - last_edge));
      outcome = hit ? "hit ahead of it" : "missed behind it";
      $display("%0.3f ns: M4 lane %0d read of A ends %0.3f ns after the write of C, %s", $realtime, lane,
               read_edge - last_edge, outcome);
      ids = '{send_read(2, line_c)};
      wait_idle(5000.0, "M4 read-back");
    end
    if (hits == 0 || misses == 0) fail($sformatf("M4 sweep saw %0d hits and %0d misses, not both", hits, misses));
    axil.write(REG_WAY_MASK, 32'hF);
  endtask

  // M5: write allocation, fill retirement and write allocation decided in three consecutive cycles
  task automatic race_three_tag_writes(input int pass);
    logic [31:0] fill_line;
    logic [31:0] written[2];
    logic [31:0] lines[$];
    counters_t baseline;
    counters_t result;
    int ids[$];
    int tag;
    int first;
    int second;
    real last_edge;
    $display("%0.3f ns: M5, a fill retirement between two write allocations in set 57", $realtime);

    // Lanes 0 and 2 end their writes 0.02 ns apart, lanes 3 and 1 0.08 ns apart
    first = pass == 0 ? 0 : 3;
    second = pass == 0 ? 2 : 1;
    for (int offset = -12; offset <= 8; offset++) begin
      tag = 'h1700 + 'h1000 * pass + 3 * (offset + 12);
      fill_line = line_address(tag, 57);
      written[0] = line_address(tag + 1, 57);
      written[1] = line_address(tag + 2, 57);
      lines.push_back(fill_line);
      lines.push_back(written[0]);
      lines.push_back(written[1]);
      host.held_lines[fill_line] = 1;
      read_events(baseline);
      ids.push_back(send_read(3 - first, fill_line));
      wait_host_read(fill_line);

      // Release the fill around the two writes
      last_edge = aligned_edge(first, $realtime + 60.0);
      ids.push_back(send_ending(first, OPCODE_WRITE, written[0], last_edge));
      ids.push_back(send_ending(second, OPCODE_WRITE, written[1], lane_edge(second, last_edge - 0.1)));
      release_at(fill_line, last_edge + period_ns * real'(offset));
      wait_requests(ids, "M5");
      wait_idle(5000.0, "M5 trial");
      check_edge(ids[1], last_edge);
      check_edge(ids[2], lane_edge(second, last_edge - 0.1));
      ids.delete();

      // All three lines hit
      ids.push_back(send_read(1, written[0]));
      ids.push_back(send_read(3, written[1]));
      ids.push_back(send_read(0, fill_line));
      wait_idle(5000.0, "M5 read-back");
      ids.delete();
      read_events(result);
      check_events(baseline, result, 3, 0, 3, $sformatf("M5 fill released %0d cycles from the writes", offset));
      $display("%0.3f ns: M5 fill released %0d core cycles from the writes of lanes %0d and %0d", $realtime, offset,
               first, second);
    end

    // Every line of the set reads back
    foreach (lines[index]) ids.push_back(send_read(index % 4, lines[index]));
    wait_idle(10000.0, "M5 set read-back");
  endtask

  // M6: a write hit on clean A in P3 while P2 picks A's way as a clean victim
  task automatic race_write_hit_victim(input int pass);
    logic [31:0] line_a;
    logic [31:0] line_c;
    counters_t baseline;
    counters_t result;
    int ids[$];
    int writer;
    int other;
    int lane;
    int hits[2];
    int misses[2];
    int kind;
    bit hit;
    real last_edge;
    real other_edge;
    string request_kind;
    string outcome;
    $display("%0.3f ns: M6, a write hit on a clean line meets the miss that takes its way in set 58, way mask 0x1",
             $realtime);
    axil.write(REG_WAY_MASK, 32'h1);
    hits = '{0, 0};
    misses = '{0, 0};
    for (int trial = 0; trial < 36; trial++) begin
      kind = trial / 18;
      lane = trial % 2 == 0 ? 1 : 2;
      line_a = line_address('h1800 + 'h1000 * pass + trial, 58);
      line_c = line_address('h1840 + 'h1000 * pass + trial, 58);
      ids = '{send_read(3, line_a)};
      wait_idle(5000.0, "M6 setup");
      read_events(baseline);

      // A write or a read of C takes way 0
      last_edge = aligned_edge(0, $realtime + 60.0);
      other_edge = lane_edge(lane, last_edge + 1.25 * real'((trial % 18) / 2 - 4));
      writer = send_ending(0, OPCODE_WRITE, line_a, last_edge);
      other = send_ending(lane, kind == 0 ? OPCODE_WRITE : OPCODE_READ, line_c, other_edge);
      ids = '{writer, other};
      wait_requests(ids, "M6");
      wait_idle(5000.0, "M6 trial");
      check_edge(writer, last_edge);
      check_edge(other, other_edge);

      // The write of A hits ahead of C, or misses behind it
      read_events(result);
      hit = result.hit - baseline.hit == 1;
      if (hit) hits[kind]++;
      else misses[kind]++;
      request_kind = kind == 0 ? "write" : "read";
      outcome = hit ? "hit" : "missed";
      check_events(baseline, result, hit ? 1 : 0, 0, hit ? 1 : 2,
                   $sformatf("M6 %s of C %0.3f ns after the write", request_kind, other_edge - last_edge));
      $display("%0.3f ns: M6 lane %0d %s of C ends %0.3f ns after the write of A, which %s", $realtime, lane,
               request_kind, other_edge - last_edge, outcome);

      // A comes back with its written data, from the host when C evicted it
      ids = '{send_read(3, line_a)};
      wait_idle(5000.0, "M6 read-back");
    end
    for (int index = 0; index < 2; index++) begin
      if (hits[index] == 0 || misses[index] == 0) begin
        request_kind = index == 0 ? "write" : "read";
        fail($sformatf("M6 sweep with a %s of C saw %0d write hits and %0d misses, not both", request_kind,
                       hits[index], misses[index]));
      end
    end
    axil.write(REG_WAY_MASK, 32'hF);
  endtask

  // Pipeline model findings, each swept at two core_clk phases
  task automatic test_races();
    watchdog_ns = 200000.0;
    for (int pass = 0; pass < 2; pass++) begin
      race_phase = pass == 0 ? 0.25 : 0.85;
      $display("%0.3f ns: first requests end %0.2f ns after a rising core_clk edge", $realtime, race_phase);
      race_merge_into_fill(pass);
      race_read_behind_allocation(pass);
      race_two_dirty_victims(pass);
      race_read_of_dirty_victim(pass);
      race_three_tag_writes(pass);
      race_write_hit_victim(pass);
    end
  endtask

  // Grant spacing of racing requests
  // The arbiter probe logs every grant of a trial. Each pair of racing operations that the review names for R4 and
  // R13 is counted by the core cycles from one's first grant to the other's, in both orders. Effects follow the grant
  // order, so once the probe has seen the order the outcome is checked exactly. Without the probe, as in the
  // sign-off's builds, the counters must show one of the two orders and the line histories are checked as always.
  localparam int RACE_KINDS = 3;
  int race_seen[RACE_KINDS][2][4];
  string race_pair[RACE_KINDS] = '{"R4 write of V and miss taking V's way", "R13 write and read hit of one line",
                                   "R13 read and fill retirement of one line"};
  string race_leader[RACE_KINDS][2] = '{'{"write", "miss"}, '{"write", "read"}, '{"read", "fill"}};
  logic [31:0] filler[2];

  // Grant cycle of a lane request, the first or the last pass, -1 when none was logged
  function automatic longint grant_cycle(input int id, input bit last);
    longint found;
    found = -1;
    foreach (grant_log[index]) begin
      if (grant_log[index].fill || grant_log[index].lane != requests[id].lane ||
          grant_log[index].tag != requests[id].tag || grant_log[index].line != requests[id].address) continue;
      if (found < 0 || last) found = grant_log[index].cycle;
    end
    return found;
  endfunction

  // Grant cycle of the first fill retirement of a set, -1 when none was logged
  function automatic longint fill_grant_cycle(input int set);
    foreach (grant_log[index]) begin
      if (grant_log[index].fill && grant_log[index].line[5:0] == 6'(set)) return grant_log[index].cycle;
    end
    return -1;
  endfunction

  // Count a race by the cycles between the first grants of its two parties
  // The result is the order, 0 when the first party was granted first and 1 when the second was, or -1 without a
  // probe.
  function automatic int count_race(input int kind, input longint first, input longint second, input string what);
    longint apart;
    int order;
    if (arbiter_probes == 0) return -1;
    if (first < 0 || second < 0) begin
      fail($sformatf("%s: the probe logged no grant of the %s", what, first < 0 ? race_leader[kind][0] :
                                                                               race_leader[kind][1]));
      return -1;
    end
    if ($test$plusargs("show_grants")) begin
      foreach (grant_log[index]) begin
        $display("  cycle %0d: %s lane %0d tag %0d line %h%s", grant_log[index].cycle,
                 grant_log[index].fill ? "fill" : grant_log[index].write ? "write" : "read", grant_log[index].lane,
                 grant_log[index].tag, grant_log[index].line, grant_log[index].replayed ? ", replayed" : "");
      end
    end
    order = second > first ? 0 : 1;
    apart = second > first ? second - first : first - second;
    if (apart >= 1 && apart <= 3) race_seen[kind][order][apart]++;
    $display("%0.3f ns: %s, the %s granted %0d cycles ahead of the %s", $realtime, what, race_leader[kind][order],
             apart, race_leader[kind][1 - order]);
    return order;
  endfunction

  // Report the spacings reached, and fail where required on a race not met one and two cycles apart both ways
  function automatic void race_report(input bit [RACE_KINDS-1:0] kinds, input bit required);
    if (arbiter_probes == 0) begin
      $display("%0.3f ns: no arbiter probe in this build, grant spacing not judged", $realtime);
      return;
    end
    for (int kind = 0; kind < RACE_KINDS; kind++) begin
      if (!kinds[kind]) continue;
      for (int order = 0; order < 2; order++) begin
        $display("%0.3f ns: %s, %s first: %0d races 1 cycle apart, %0d 2 cycles, %0d 3 cycles", $realtime,
                 race_pair[kind], race_leader[kind][order], race_seen[kind][order][1], race_seen[kind][order][2],
                 race_seen[kind][order][3]);
        if (required && (race_seen[kind][order][1] == 0 || race_seen[kind][order][2] == 0)) begin
          fail($sformatf("%s with the %s first was not met both 1 and 2 cycles apart", race_pair[kind],
                         race_leader[kind][order]));
        end
      end
    end
  endfunction

  // Parity of the core cycle that holds a time
  function automatic int core_parity(input real time_ns);
    return int'($floor((time_ns - period_ns / 2.0) / period_ns)) % 2;
  endfunction

  // Grant lanes in lane order
  // The round robin searches from the lane after the last one granted, so a read of lane 3 puts lane 0 first. The
  // lanes are then disabled while each queues one request and enabled together, so lane N is granted N cycles after
  // lane 0.
  task automatic hold_lanes();
    int id;
    id = send_read(3, filler[0]);
    wait_idle(5000.0, "round-robin start");
    axil.write(REG_LANE_ENABLE, 32'h0);
    grant_log.delete();
    grant_logging = 1;
  endtask

  task automatic release_lanes();
    real start;
    start = $realtime;
    while (!lanes_sent() && $realtime - start < 1000.0) #5.0;

    // Wait for the headers to reach the head registers
    #30.0;
    axil.write(REG_LANE_ENABLE, 32'hF);
  endtask

  // Queue reads of resident lines on the lanes between the two racers
  function automatic void send_fillers(input int apart);
    int id;
    for (int lane = 1; lane < apart; lane++) id = send_read(lane, filler[lane - 1]);
  endfunction

  // Check that the released lanes were served in rotation after lane 3
  // Lanes 0 to apart each held one header when they were enabled together, and lane 3 was the last lane granted,
  // so the first passes must come in lane order.
  function automatic void check_rotation(input int apart, input string what);
    string order;
    int seen;
    bit wrong;
    if (arbiter_probes == 0) return;
    order = "";
    seen = 0;
    wrong = 0;
    foreach (grant_log[index]) begin
      if (grant_log[index].fill || grant_log[index].replayed) continue;
      order = {order, $sformatf(" %0d", grant_log[index].lane)};
      if (seen <= apart && grant_log[index].lane != seen) wrong = 1;
      seen++;
    end
    if (wrong || seen != apart + 1) begin
      fail($sformatf("%s: lanes 0 to %0d enabled together after a grant of lane 3 were granted in the order%s",
                     what, apart, order));
    end
  endfunction

  // R4: a write of V and the miss that takes V's way as its victim, with way mask 0x1
  task automatic grant_race_victim(input int apart, input bit write_first, input int trial);
    logic [31:0] victim;
    logic [31:0] incoming;
    counters_t baseline;
    counters_t result;
    int writer;
    int reader;
    int order;
    int id;
    string what;
    victim = line_address('h2100 + trial, 21);
    incoming = line_address('h2140 + trial, 21);
    what = $sformatf("R4 trial %0d", trial);
    id = send_write(2, victim);
    wait_idle(5000.0, "R4 setup");
    hold_lanes();
    read_events(baseline);
    if (write_first) begin
      writer = send_write(0, victim);
      reader = send_read(apart, incoming);
    end else begin
      reader = send_read(0, incoming);
      writer = send_write(apart, victim);
    end
    send_fillers(apart);
    release_lanes();
    wait_idle(5000.0, "R4 race");
    grant_logging = 0;
    check_rotation(apart, what);
    order = count_race(0, grant_cycle(writer, 0), grant_cycle(reader, 0), what);

    // The write hits V ahead of the miss, or misses once the fill of the incoming line is in
    read_events(result);
    if (order < 0) order = result.hit - baseline.hit == apart ? 0 : 1;
    check_events(baseline, result, apart - 1 + (order == 0 ? 1 : 0), 0, order == 0 ? 1 : 2, what);

    // V comes back with the written data
    id = send_read(3, victim);
    wait_idle(5000.0, "R4 read-back");
  endtask

  // R13: a write hit and a read hit of one line
  task automatic grant_race_write_read(input int apart, input bit write_first, input int trial);
    logic [31:0] target;
    logic [511:0] previous_line;
    logic [511:0] expected;
    counters_t baseline;
    counters_t result;
    int writer;
    int reader;
    int order;
    int id;
    string what;
    target = line_address('h2200 + trial, 22);
    what = $sformatf("R13 write and read trial %0d", trial);
    id = send_write(2, target);
    wait_idle(5000.0, "R13 setup");
    previous_line = requests[id].line;
    hold_lanes();
    read_events(baseline);
    if (write_first) begin
      writer = send_write(0, target);
      reader = send_read(apart, target);
    end else begin
      reader = send_read(0, target);
      writer = send_write(apart, target);
    end
    send_fillers(apart);
    release_lanes();
    wait_idle(5000.0, "R13 write and read race");
    grant_logging = 0;
    check_rotation(apart, what);
    order = count_race(1, grant_cycle(writer, 0), grant_cycle(reader, 0), what);

    // The read returns the line as the older grant left it
    read_events(result);
    check_events(baseline, result, apart + 1, 0, 0, what);
    if (order >= 0) begin
      expected = order == 0 ? requests[writer].line : previous_line;
      if (requests[reader].line != expected) begin
        fail($sformatf("%s: %s returned first word %h, the %s granted first leaves %h", what, describe(reader),
                       requests[reader].line[31:0], race_leader[1][order], expected[31:0]));
      end
    end
  endtask

  // R13: a read of a line meets the retirement of its fill, swept in core cycles
  // The fill's grant moves in steps of two core cycles as its release is swept, so the read is placed in either
  // parity of core cycles to reach every spacing.
  task automatic grant_race_fill(input int offset, input int parity);
    logic [31:0] target;
    counters_t baseline;
    counters_t result;
    int ids[$];
    int reader;
    int order;
    real last_edge;
    string what;
    target = line_address('h2300 + 32 * parity + offset + 16, 23);
    what = $sformatf("R13 fill released %0d cycles from the read in a core cycle of parity %0d", offset, parity);
    host.held_lines[target] = 1;
    read_events(baseline);
    ids.push_back(send_read(1, target));
    wait_host_read(target);
    grant_log.delete();
    grant_logging = 1;
    last_edge = aligned_edge(0, $realtime + 25.0);
    for (int step = 0; step < 4 && core_parity(last_edge) != parity; step++) begin
      last_edge = aligned_edge(0, last_edge + 1.25);
    end
    if (core_parity(last_edge) != parity) fail($sformatf("%s: no lane edge in a core cycle of that parity", what));
    reader = send_ending(0, OPCODE_READ, target, last_edge);
    ids.push_back(reader);
    release_at(target, last_edge + period_ns * real'(offset));
    wait_requests(ids, "R13 fill race");
    wait_idle(5000.0, "R13 fill race");
    grant_logging = 0;
    check_edge(reader, last_edge);
    order = count_race(2, grant_cycle(reader, 0), fill_grant_cycle(23), what);

    // A read ahead of the fill merges, and one behind it replays and hits
    read_events(result);
    if (order < 0) order = result.merge - baseline.merge == 1 ? 0 : 1;
    check_events(baseline, result, order == 1 ? 1 : 0, order == 0 ? 1 : 0, 1, what);
  endtask

  task automatic test_grant_races();
    int id;
    int trial;
    watchdog_ns = 60000.0;
    for (int index = 0; index < 2; index++) begin
      filler[index] = line_address('h2000 + index, 60 + index);
      id = send_write(index, filler[index]);
    end
    wait_idle(5000.0, "filler lines");

    $display("%0.3f ns: R4, a write of V and the miss that takes its way granted 1 and 2 cycles apart, way mask 0x1",
             $realtime);
    axil.write(REG_WAY_MASK, 32'h1);
    trial = 0;
    for (int apart = 1; apart <= 2; apart++) begin
      for (int write_first = 0; write_first < 2; write_first++) begin
        grant_race_victim(apart, write_first, trial);
        trial++;
      end
    end
    axil.write(REG_WAY_MASK, 32'hF);

    $display("%0.3f ns: R13, a write hit and a read hit of one line granted 1 and 2 cycles apart", $realtime);
    trial = 0;
    for (int apart = 1; apart <= 2; apart++) begin
      for (int write_first = 0; write_first < 2; write_first++) begin
        grant_race_write_read(apart, write_first, trial);
        trial++;
      end
    end

    $display("%0.3f ns: R13, a read of a line meets the retirement of its fill", $realtime);
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = -8; offset <= 6; offset++) grant_race_fill(offset, parity);
    end
    race_report(3'b111, 1);
  endtask

  // Run one test

  initial begin
    counters_t counters;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rx_gbps_min=%f", rx_gbps_min));
    void'($value$plusargs("tx_gbps_min=%f", tx_gbps_min));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    power_up();
    if ($test$plusargs("arbiter_probe") && arbiter_probes == 0) fail("run with +arbiter_probe, but no probe is bound");
    case (test_name)
      "workload": test_workload();
      "merge_storm": test_merge_storm();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "hazards": test_hazards();
      "ordering": test_ordering();
      "config": test_config();
      "random": test_random();
      "races": test_races();
      "grant_races": test_grant_races();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Every request answered and every credit back
    wait_idle(20000.0, "final drain");
    tx_alignment_close();
    probe_close();
    foreach (requests[id]) begin
      if (requests[id].state == DROPPED_PENDING) requests[id].state = DROPPED;
    end
    errors += host.errors + axil.errors + probe_errors;
    $display("%0.3f ns: %0d requests, %0d completions, %0d host reads, %0d host writes, %0d errors", $realtime,
             requests.size(), completions_total, host.reads_taken, host.writes_taken, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("ERROR %0.3f ns: watchdog expired", $realtime);
        dump_outstanding();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
