// Host port

module ha_host_port
  import ha_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  output logic                  host_req_valid,
  input  logic                  host_req_ready,
  output logic                  host_req_write,
  output logic [31:0]           host_req_addr,
  output logic [7:0]            host_req_tag,
  output logic [127:0]          host_req_data,
  output logic                  host_req_last,
  input  logic                  host_rsp_valid,
  output logic                  host_rsp_ready,
  input  logic                  host_rsp_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Responses are counted in beats, so the last flag adds nothing, and
  // write responses, the only tags with bit 7 set, are dropped.
  input  logic [7:0]            host_rsp_tag,
  input  logic [127:0]          host_rsp_data,
  input  logic                  host_rsp_last,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  // Each unit reads only its own fields of the P3 outcome.
  input  outcome_t              p3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]            read_queue_free,
  output logic                  read_queue_pop,
  input  logic [1:0]            evict_full,
  input  line_t [1:0]           evict_line,
  output logic [1:0]            evict_start,
  output logic [1:0]            evict_sent,
  output logic                  evict_read_buffer,
  output logic [1:0]            evict_read_beat,
  input  logic [BEAT_WIDTH-1:0] evict_read_data,
  input  logic [1:0]            fill_freed,
  output logic                  response_valid,
  output logic                  response_first,
  output logic [1:0]            response_beat,
  output logic [SET_WIDTH:0]    response_entry,
  output logic [BEAT_WIDTH-1:0] response_data
);

  // Queue the read requests of new misses
  // The queue is a ring, so a push never depends on the pop, which follows
  // host_req_ready late in the cycle.
  logic [READ_QUEUE_ENTRIES-1:0][SET_WIDTH:0] queue_entry;
  line_t [READ_QUEUE_ENTRIES-1:0] queue_line;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic queue_push;
  logic [SET_WIDTH:0] first_entry;
  line_t first_line;

  assign queue_push = p3.read_alloc;
  assign read_queue_free = 3'(READ_QUEUE_ENTRIES) - queue_count;

  always_comb begin
    first_entry = '0;
    first_line = '0;
    for (int position = 0; position < READ_QUEUE_ENTRIES; position++) begin
      if (queue_head == 2'(position)) begin
        first_entry = queue_entry[position];
        first_line = queue_line[position];
      end
    end
  end

  // Register the request pins
  // host_req_ready only enables the load of the pin registers, so the pin
  // path is one load-enable mux deep.
  logic request_valid;
  logic request_load;
  logic write_active;
  logic write_buffer;
  logic [1:0] write_beat;
  logic prefer_write;
  logic write_start;
  logic write_start_buffer;
  logic read_send;

  assign request_load = !request_valid || host_req_ready;
  assign write_start_buffer = !evict_full[0];
  assign write_start = !write_active && evict_full != '0 && (prefer_write || queue_count == '0);
  assign read_send = !write_active && !write_start && queue_count != '0;
  assign read_queue_pop = request_load && read_send;
  assign evict_read_buffer = write_active ? write_buffer : write_start_buffer;
  assign evict_read_beat = write_active ? write_beat : 2'd0;

  always_comb begin
    evict_start = '0;
    if (request_load && write_start) begin
      evict_start[write_start_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      write_active <= 1'b0;
      write_buffer <= 1'b0;
      write_beat <= '0;
      prefer_write <= 1'b0;
    end else if (request_load) begin
      if (write_active || write_start) begin
        request_valid <= 1'b1;
        write_active <= evict_read_beat != 2'd3;
        write_buffer <= evict_read_buffer;
        write_beat <= evict_read_beat + 1'b1;
        prefer_write <= 1'b0;
      end else if (read_send) begin
        request_valid <= 1'b1;
        prefer_write <= 1'b1;
      end else begin
        request_valid <= 1'b0;
      end
    end
  end

  // Load the request payload through a clock gate
  // host_req_ready then reaches one gate enable instead of the load muxes of
  // 170 pin registers.
  logic payload_load;
  logic payload_clk;

  assign payload_load = !rst_n || (request_load && (write_active || write_start || read_send));

  ha_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (payload_load),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (!rst_n) begin
      host_req_write <= 1'b0;
      host_req_addr <= '0;
      host_req_tag <= '0;
      host_req_data <= '0;
      host_req_last <= 1'b0;
    end else if (write_active || write_start) begin
      host_req_write <= 1'b1;
      host_req_addr <= evict_line[evict_read_buffer];
      host_req_tag <= {7'h40, evict_read_buffer};
      host_req_data <= evict_read_data;
      host_req_last <= evict_read_beat == 2'd3;
    end else begin
      host_req_write <= 1'b0;
      host_req_addr <= first_line;
      host_req_tag <= {1'b0, first_entry};
      host_req_data <= '0;
      host_req_last <= 1'b1;
    end
  end

  assign host_req_valid = request_valid && port_rst_n;

  // Free an eviction buffer once its last beat is taken
  always_comb begin
    evict_sent = '0;
    if (request_valid && host_req_ready && host_req_write && host_req_last) begin
      evict_sent[host_req_tag[0]] = 1'b1;
    end
  end

  // Push and pop the read queue
  logic [2:0] queue_count_kept;

  assign queue_count_kept = queue_count + 3'(queue_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_entry <= '0;
      queue_line <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        for (int position = 0; position < READ_QUEUE_ENTRIES; position++) begin
          if (queue_tail == 2'(position)) begin
            queue_entry[position] <= {p3.op.request.line.set, p3.op.mshr_way};
            queue_line[position] <= p3.op.request.line;
          end
        end
        queue_tail <= queue_tail + 1'b1;
      end
      if (read_queue_pop) begin
        queue_head <= queue_head + 1'b1;
        queue_count <= queue_count_kept - 1'b1;
      end else begin
        queue_count <= queue_count_kept;
      end
    end
  end

  // Accept response beats while a fill buffer can take them
  // The pin-level count of free fill buffers runs one cycle ahead of the
  // buffers themselves, which see each beat from the pin registers.
  logic response_ready;
  logic response_take;
  logic response_start;
  logic [1:0] pin_beat;
  logic [1:0] available;
  logic [1:0] available_next;
  logic inside_next;

  assign response_take = host_rsp_valid && response_ready;
  assign response_start = response_take && !host_rsp_write && pin_beat == 2'd0;
  assign inside_next = (response_take && !host_rsp_write) ? pin_beat != 2'd3 : pin_beat != 2'd0;
  assign available_next = available - 2'(response_start) + 2'(fill_freed[0]) + 2'(fill_freed[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      pin_beat <= '0;
      available <= 2'd2;
    end else begin
      response_ready <= inside_next || available_next != '0;
      available <= available_next;
      if (response_take && !host_rsp_write) begin
        pin_beat <= pin_beat + 1'b1;
      end
    end
  end

  assign host_rsp_ready = response_ready && port_rst_n;

  // Register the response pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_first <= 1'b0;
      response_beat <= '0;
      response_entry <= '0;
    end else begin
      response_valid <= response_take && !host_rsp_write;
      response_first <= response_start;
      response_beat <= pin_beat;
      response_entry <= host_rsp_tag[SET_WIDTH:0];
    end
  end

  always_ff @(posedge clk) begin
    response_data <= host_rsp_data;
  end

endmodule
