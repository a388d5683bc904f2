// Pistoia-HA home agent

module pistoia_ha
  import ha_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         rx0_fclk,
  input  logic [15:0]  rx0_data,
  input  logic [1:0]   rx0_frame,
  input  logic         rx0_rst_n,
  input  logic         rx1_fclk,
  input  logic [15:0]  rx1_data,
  input  logic [1:0]   rx1_frame,
  input  logic         rx1_rst_n,
  input  logic         rx2_fclk,
  input  logic [15:0]  rx2_data,
  input  logic [1:0]   rx2_frame,
  input  logic         rx2_rst_n,
  input  logic         rx3_fclk,
  input  logic [15:0]  rx3_data,
  input  logic [1:0]   rx3_frame,
  input  logic         rx3_rst_n,

  output logic         tx0_fclk,
  output logic [15:0]  tx0_data,
  output logic [1:0]   tx0_frame,
  output logic         tx1_fclk,
  output logic [15:0]  tx1_data,
  output logic [1:0]   tx1_frame,
  output logic         tx2_fclk,
  output logic [15:0]  tx2_data,
  output logic [1:0]   tx2_frame,
  output logic         tx3_fclk,
  output logic [15:0]  tx3_data,
  output logic [1:0]   tx3_frame,

  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic         host_req_write,
  output logic [31:0]  host_req_addr,
  output logic [7:0]   host_req_tag,
  output logic [127:0] host_req_data,
  output logic         host_req_last,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic         host_rsp_write,
  input  logic [7:0]   host_rsp_tag,
  input  logic [127:0] host_rsp_data,
  input  logic         host_rsp_last,

  output logic         axil_aclk,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched after synthesis.
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // Clocks and resets
  logic half_clk;
  logic half_phase;
  logic half_phase_next;
  logic core_rst_n;
  logic half_rst_n;
  logic [LANES-1:0] rx_rst_n;
  logic [LANES-1:0] rx_ptr_rst_n;
  logic [LANES-1:0] lane_reset;
  logic [LANES-1:0] rx_fclk;

  assign rx_fclk = {rx3_fclk, rx2_fclk, rx1_fclk, rx0_fclk};

  ha_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .rx_fclk         (rx_fclk),
    .rx_rst_n_pin    ({rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n}),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .half_clk        (half_clk),
    .half_phase      (half_phase),
    .half_phase_next (half_phase_next),
    .core_rst_n      (core_rst_n),
    .half_rst_n      (half_rst_n),
    .rx_rst_n        (rx_rst_n),
    .rx_ptr_rst_n    (rx_ptr_rst_n),
    .lane_reset      (lane_reset)
  );

  // Local copies of the core reset, one for each unit
  logic [LANES-1:0] fifo_rst_n;
  logic regs_rst_n;
  logic arbiter_rst_n;
  logic replay_queue_rst_n;
  logic tag_pipe_rst_n;
  logic data_array_rst_n;
  logic evict_buffers_rst_n;
  logic host_port_rst_n;
  logic fill_buffers_rst_n;
  logic response_rst_n;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo_reset
    ha_reset_stage u_reset_stage (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .local_rst_n (fifo_rst_n[lane])
    );
  end

  ha_reset_stage u_regs_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (regs_rst_n)
  );

  ha_reset_stage u_arbiter_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (arbiter_rst_n)
  );

  ha_reset_stage u_replay_queue_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (replay_queue_rst_n)
  );

  ha_reset_stage u_tag_pipe_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (tag_pipe_rst_n)
  );

  ha_reset_stage u_data_array_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (data_array_rst_n)
  );

  ha_reset_stage u_evict_buffers_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (evict_buffers_rst_n)
  );

  ha_reset_stage u_host_port_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (host_port_rst_n)
  );

  ha_reset_stage u_fill_buffers_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (fill_buffers_rst_n)
  );

  ha_reset_stage u_response_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .local_rst_n (response_rst_n)
  );

  // Receive lanes and their FIFOs
  logic [LANES-1:0][15:0] rx_data;
  logic [LANES-1:0][1:0] rx_frame;
  logic [LANES-1:0] hdr_valid;
  logic [LANES-1:0] hdr_read;
  logic [LANES-1:0] hdr_write;
  logic [LANES-1:0][63:0] hdr;
  logic [LANES-1:0][FIFO_INDEX_WIDTH-1:0] hdr_index;
  logic [LANES-1:0][EPOCH_WIDTH-1:0] hdr_epoch;
  logic [LANES-1:0] hdr_pop;
  logic [LANES-1:0] data_read;
  logic [LANES-1:0][4*FIFO_DEPTH-1:0] data_select;
  logic [LANES-1:0][BEAT_WIDTH-1:0] lane_data;
  logic [LANES-1:0] done_valid;
  logic [LANES-1:0][FIFO_INDEX_WIDTH-1:0] done_index;
  logic [LANES-1:0][EPOCH_WIDTH-1:0] done_epoch;
  logic [LANES-1:0] credit_pending;
  logic [LANES-1:0] credit_take;
  logic [LANES-1:0] lane_in_reset;
  logic [LANES-1:0][EPOCH_WIDTH-1:0] lane_epoch_next;
  logic [LANES-1:0] drain_busy;
  logic [LANES-1:0] data_done;
  logic [FIFO_INDEX_WIDTH-1:0] data_done_index;
  logic [EPOCH_WIDTH-1:0] data_done_epoch;

  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_frame = {rx3_frame, rx2_frame, rx1_frame, rx0_frame};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx
    logic write_valid;
    logic [576:0] write_entry;

    ha_rx_lane #(
      .DEPTH (FIFO_DEPTH)
    ) u_rx_lane (
      .rx_clk   (rx_fclk[lane]),
      .rx_rst_n (rx_rst_n[lane]),
      .scan_en  (scan_en),
      .rx_data  (rx_data[lane]),
      .rx_frame (rx_frame[lane]),
      .wr_valid (write_valid),
      .wr_entry (write_entry)
    );

    ha_lane_fifo #(
      .DEPTH       (FIFO_DEPTH),
      .EPOCH_WIDTH (EPOCH_WIDTH)
    ) u_fifo (
      .rx_clk         (rx_fclk[lane]),
      .rx_ptr_rst_n   (rx_ptr_rst_n[lane]),
      .scan_en        (scan_en),
      .wr_valid       (write_valid),
      .wr_entry       (write_entry),
      .clk            (core_clk),
      .rst_n          (fifo_rst_n[lane]),
      .lane_reset     (lane_reset[lane]),
      .drain_busy     (drain_busy[lane]),
      .hdr_valid      (hdr_valid[lane]),
      .hdr            (hdr[lane]),
      .hdr_read       (hdr_read[lane]),
      .hdr_write      (hdr_write[lane]),
      .hdr_index      (hdr_index[lane]),
      .hdr_epoch      (hdr_epoch[lane]),
      .hdr_pop        (hdr_pop[lane]),
      .data_read      (data_read[lane]),
      .data_select    (data_select[lane]),
      .data_beat_out  (lane_data[lane]),
      .done_valid     (done_valid[lane]),
      .done_index     (done_index[lane]),
      .done_epoch     (done_epoch[lane]),
      .credit_pending (credit_pending[lane]),
      .credit_take    (credit_take[lane]),
      .in_reset       (lane_in_reset[lane]),
      .epoch_next     (lane_epoch_next[lane])
    );

    // Finish a write's entry after its data copy
    assign done_valid[lane] = data_done[lane];
    assign done_index[lane] = data_done_index;
    assign done_epoch[lane] = data_done_epoch;
  end

  // Registers
  logic [3:0] lane_enable;
  logic [3:0] way_mask;
  logic [7:0] mshr_count;
  logic [8:0] slot_count;
  outcome_t p3;

  ha_regs #(
    .DEPTH (FIFO_DEPTH)
  ) u_regs (
    .core_clk      (core_clk),
    .core_rst_n    (regs_rst_n),
    .half_clk      (half_clk),
    .half_rst_n    (half_rst_n),
    .half_phase    (half_phase),
    .axil_aclk     (axil_aclk),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .lane_enable   (lane_enable),
    .way_mask      (way_mask),
    .lane_in_reset (lane_in_reset),
    .count_hit     (p3.read_hit || p3.write_hit),
    .count_merge   (p3.merge),
    .count_miss    (p3.read_alloc || p3.write_alloc),
    .mshr_count    (mshr_count),
    .slot_count    (slot_count)
  );

  // Arbiter
  logic [1:0] fill_ready;
  logic [1:0][SET_WIDTH:0] fill_entry;
  logic [1:0] fill_take;
  logic replay_valid;
  logic [2:0] replay_slot;
  request_t replay_request;
  logic replay_take;
  logic [3:0] replay_free_next;
  logic [2:0] fresh_ahead;
  logic [LANES-1:0] fresh_lanes;
  logic tag_write_copy;
  logic [LINE_BUFFERS-1:0] line_buffer_free;
  logic completion_available;
  op_t grant;
  logic reserve_line_buffer;
  logic [1:0] reserve_id;
  logic reserve_completion;
  logic [LANES-1:0] drop_done;
  logic [LANES-1:0] replay_removed;
  logic [LANES-1:0] answer_done;
  logic [LANES-1:0] completion_done;
  logic [LANES-1:0] lane_busy;

  // Mark the lane of a dropped request
  always_comb begin
    drop_done = '0;
    if (p3.drop) begin
      drop_done[p3.op.request.requester.lane] = 1'b1;
    end
  end

  ha_arbiter u_arbiter (
    .clk                  (core_clk),
    .rst_n                (arbiter_rst_n),
    .fill_ready           (fill_ready),
    .fill_entry           (fill_entry),
    .fill_take            (fill_take),
    .replay_valid         (replay_valid),
    .replay_slot          (replay_slot),
    .replay_request       (replay_request),
    .replay_take          (replay_take),
    .replay_free_next     (replay_free_next),
    .fresh_ahead          (fresh_ahead),
    .fresh_lanes          (fresh_lanes),
    .hdr_valid            (hdr_valid),
    .hdr_read             (hdr_read),
    .hdr_write            (hdr_write),
    .hdr                  (hdr),
    .hdr_index            (hdr_index),
    .hdr_epoch            (hdr_epoch),
    .lane_enable          (lane_enable),
    .hdr_pop              (hdr_pop),
    .line_buffer_free     (line_buffer_free),
    .completion_available (completion_available),
    .tag_write_pending    (tag_write_copy),
    .grant                (grant),
    .reserve_line_buffer  (reserve_line_buffer),
    .reserve_id           (reserve_id),
    .reserve_completion   (reserve_completion),
    .drop_done            (drop_done),
    .replay_removed       (replay_removed),
    .answer_done          (answer_done),
    .completion_done      (completion_done),
    .lane_busy            (lane_busy)
  );

  // Replay queue
  line_t query_line;
  logic query_replayed;
  logic [2:0] query_slot;
  logic [REPLAY_ENTRIES-1:0] query_match;
  logic wake;
  logic job_removed;
  logic evict_freed;
  logic read_queue_pop;
  logic [1:0] fill_freed;

  // Wake waiting entries whenever a resource or a line is released
  // The data array registers its job removal itself.
  assign wake = p3.fill_retire
                || (p3.op.valid && p3.op.replayed && !p3.replay)
                || evict_freed
                || read_queue_pop
                || fill_freed != '0;

  ha_replay_queue u_replay_queue (
    .clk             (core_clk),
    .rst_n           (replay_queue_rst_n),
    .push_valid      (p3.replay && !p3.op.replayed),
    .push_request    (p3.op.request),
    .requeue_valid   (p3.replay && p3.op.replayed),
    .requeue_slot    (p3.op.slot),
    .release_valid   (p3.op.valid && p3.op.replayed && !p3.replay),
    .release_slot    (p3.op.slot),
    .take            (replay_take),
    .wake            (wake),
    .wake_held_job   (job_removed),
    .lane_epoch_next (lane_epoch_next),
    .issue_valid     (replay_valid),
    .issue_slot      (replay_slot),
    .issue_request   (replay_request),
    .free_next       (replay_free_next),
    .removed         (replay_removed),
    .query_line      (query_line),
    .query_replayed  (query_replayed),
    .query_slot      (query_slot),
    .query_match     (query_match)
  );

  // Tag pipeline
  logic [WAYS-1:0] read_ahead;
  logic [WAYS-1:0] read_ways;
  logic [WAYS-1:0] main_ways;
  logic [WAYS-1:0] victim_ways;
  job_t job_copy;
  logic evict_buffer_copy;
  logic [SET_WIDTH-1:0] set_ahead;
  logic [1:0] evict_busy;
  line_t [1:0] evict_line;
  logic [WAYS-1:0][2:0] job_free;
  logic [2:0] read_queue_free;
  logic answers_valid;
  logic [1:0] answers_line_buffer;
  logic [1:0] answers_count;
  requester_t [3:0] answers;

  ha_tag_pipe u_tag_pipe (
    .clk                 (core_clk),
    .rst_n               (tag_pipe_rst_n),
    .grant               (grant),
    .lane_epoch_next     (lane_epoch_next),
    .way_mask            (way_mask),
    .query_line          (query_line),
    .query_replayed      (query_replayed),
    .query_slot          (query_slot),
    .query_match         (query_match),
    .evict_busy          (evict_busy),
    .evict_line          (evict_line),
    .job_free            (job_free),
    .read_queue_free     (read_queue_free),
    .p3                  (p3),
    .read_ahead          (read_ahead),
    .read_ways           (read_ways),
    .main_ways           (main_ways),
    .victim_ways         (victim_ways),
    .job_copy            (job_copy),
    .evict_buffer_copy   (evict_buffer_copy),
    .set_ahead           (set_ahead),
    .tag_write_copy      (tag_write_copy),
    .fresh_ahead         (fresh_ahead),
    .fresh_lanes         (fresh_lanes),
    .answers_valid       (answers_valid),
    .answers_line_buffer (answers_line_buffer),
    .answers_count       (answers_count),
    .answers             (answers),
    .mshr_count          (mshr_count),
    .slot_count          (slot_count)
  );

  // Data array
  logic [7:0] fill_write_select;
  logic [BEAT_WIDTH-1:0] fill_write_data;
  logic [7:0] fill_copy_select;
  logic [BEAT_WIDTH-1:0] fill_copy_data;
  logic response_ahead;
  logic [1:0] response_ahead_buffer;
  logic [1:0] response_ahead_beat;
  logic response_load;
  logic [1:0] response_load_buffer;
  logic [1:0] response_load_beat;
  logic [BEAT_WIDTH-1:0] response_load_data;
  logic victim_valid;
  logic victim_buffer;
  logic [1:0] victim_beat;
  logic [BEAT_WIDTH-1:0] victim_data;
  logic [1:0] fill_write_done;
  logic [1:0] fill_copy_done;
  logic read_unblocked;
  logic [LANES-1:0] copy_busy;

  ha_data_array u_data_array (
    .clk                  (core_clk),
    .rst_n                (data_array_rst_n),
    .scan_en              (scan_en),
    .p3                   (p3),
    .read_ahead           (read_ahead),
    .read_ways            (read_ways),
    .main_ways            (main_ways),
    .victim_ways          (victim_ways),
    .job_copy             (job_copy),
    .evict_buffer_copy    (evict_buffer_copy),
    .set_ahead            (set_ahead),
    .data_read            (data_read),
    .data_select          (data_select),
    .lane_data            (lane_data),
    .fill_write_select    (fill_write_select),
    .fill_write_data      (fill_write_data),
    .fill_copy_select     (fill_copy_select),
    .fill_copy_data       (fill_copy_data),
    .ahead_valid          (response_ahead),
    .ahead_line_buffer    (response_ahead_buffer),
    .ahead_beat           (response_ahead_beat),
    .response_valid       (response_load),
    .response_line_buffer (response_load_buffer),
    .response_beat        (response_load_beat),
    .response_data        (response_load_data),
    .victim_valid         (victim_valid),
    .victim_buffer        (victim_buffer),
    .victim_beat          (victim_beat),
    .victim_data          (victim_data),
    .data_done            (data_done),
    .done_index           (data_done_index),
    .done_epoch           (data_done_epoch),
    .fill_write_done      (fill_write_done),
    .fill_copy_done       (fill_copy_done),
    .job_removed          (job_removed),
    .job_free             (job_free),
    .drain_busy           (copy_busy),
    .read_unblocked       (read_unblocked)
  );

  // Hold a reset lane until its requests and write copies are gone
  assign drain_busy = copy_busy | lane_busy;

  // Eviction buffers
  logic [1:0] evict_full;
  logic [1:0] evict_start;
  logic [1:0] evict_sent;
  logic evict_read_buffer;
  logic [1:0] evict_read_beat;
  logic [BEAT_WIDTH-1:0] evict_read_data;

  ha_evict_buffers u_evict_buffers (
    .clk           (core_clk),
    .rst_n         (evict_buffers_rst_n),
    .scan_en       (scan_en),
    .p3            (p3),
    .victim_valid  (victim_valid),
    .victim_buffer (victim_buffer),
    .victim_beat   (victim_beat),
    .victim_data   (victim_data),
    .busy          (evict_busy),
    .line          (evict_line),
    .full          (evict_full),
    .start         (evict_start),
    .sent          (evict_sent),
    .read_buffer   (evict_read_buffer),
    .read_beat     (evict_read_beat),
    .read_data     (evict_read_data),
    .freed         (evict_freed)
  );

  // Host port
  logic host_response_valid;
  logic host_response_first;
  logic [1:0] host_response_beat;
  logic [SET_WIDTH:0] host_response_entry;
  logic [BEAT_WIDTH-1:0] host_response_data;

  ha_host_port u_host_port (
    .clk               (core_clk),
    .rst_n             (host_port_rst_n),
    .port_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_write    (host_req_write),
    .host_req_addr     (host_req_addr),
    .host_req_tag      (host_req_tag),
    .host_req_data     (host_req_data),
    .host_req_last     (host_req_last),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_write    (host_rsp_write),
    .host_rsp_tag      (host_rsp_tag),
    .host_rsp_data     (host_rsp_data),
    .host_rsp_last     (host_rsp_last),
    .p3                (p3),
    .read_queue_free   (read_queue_free),
    .read_queue_pop    (read_queue_pop),
    .evict_full        (evict_full),
    .evict_line        (evict_line),
    .evict_start       (evict_start),
    .evict_sent        (evict_sent),
    .evict_read_buffer (evict_read_buffer),
    .evict_read_beat   (evict_read_beat),
    .evict_read_data   (evict_read_data),
    .fill_freed        (fill_freed),
    .response_valid    (host_response_valid),
    .response_first    (host_response_first),
    .response_beat     (host_response_beat),
    .response_entry    (host_response_entry),
    .response_data     (host_response_data)
  );

  // Fill buffers
  ha_fill_buffers u_fill_buffers (
    .clk            (core_clk),
    .rst_n          (fill_buffers_rst_n),
    .scan_en        (scan_en),
    .response_valid (host_response_valid),
    .response_first (host_response_first),
    .response_beat  (host_response_beat),
    .response_entry (host_response_entry),
    .response_data  (host_response_data),
    .ready          (fill_ready),
    .entry          (fill_entry),
    .take           (fill_take),
    .p3             (p3),
    .write_done     (fill_write_done),
    .copy_done      (fill_copy_done),
    .freed          (fill_freed),
    .write_select   (fill_write_select),
    .write_data     (fill_write_data),
    .copy_select    (fill_copy_select),
    .copy_data      (fill_copy_data)
  );

  // Response unit
  logic [BEAT_WIDTH-1:0] tx_data;
  logic [15:0] tx_frame;

  ha_response u_response (
    .clk                  (core_clk),
    .rst_n                (response_rst_n),
    .scan_en              (scan_en),
    .half_phase_next      (half_phase_next),
    .reserve_line_buffer  (reserve_line_buffer),
    .reserve_id           (reserve_id),
    .line_buffer_free     (line_buffer_free),
    .p3                   (p3),
    .read_unblocked       (read_unblocked),
    .answers_valid        (answers_valid),
    .answers_line_buffer  (answers_line_buffer),
    .answers_count        (answers_count),
    .answers              (answers),
    .ahead_valid          (response_ahead),
    .ahead_line_buffer    (response_ahead_buffer),
    .ahead_beat           (response_ahead_beat),
    .load_valid           (response_load),
    .load_line_buffer     (response_load_buffer),
    .load_beat            (response_load_beat),
    .load_data            (response_load_data),
    .reserve_completion   (reserve_completion),
    .completion_available (completion_available),
    .lane_epoch_next      (lane_epoch_next),
    .credit_pending       (credit_pending),
    .credit_take          (credit_take),
    .answer_done          (answer_done),
    .completion_done      (completion_done),
    .tx_data              (tx_data),
    .tx_frame             (tx_frame)
  );

  // Transmit lanes
  logic [LANES-1:0] tx_fclk;
  logic [LANES-1:0][15:0] tx_pins;
  logic [LANES-1:0][1:0] tx_frame_pins;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx
    ha_tx_lane u_tx_lane (
      .half_clk   (half_clk),
      .half_rst_n (half_rst_n),
      .beat_data  (tx_data[32 * lane +: 32]),
      .beat_frame (tx_frame[4 * lane +: 4]),
      .tx_fclk    (tx_fclk[lane]),
      .tx_data    (tx_pins[lane]),
      .tx_frame   (tx_frame_pins[lane])
    );
  end

  assign tx0_fclk = tx_fclk[0];
  assign tx1_fclk = tx_fclk[1];
  assign tx2_fclk = tx_fclk[2];
  assign tx3_fclk = tx_fclk[3];
  assign tx0_data = tx_pins[0];
  assign tx1_data = tx_pins[1];
  assign tx2_data = tx_pins[2];
  assign tx3_data = tx_pins[3];
  assign tx0_frame = tx_frame_pins[0];
  assign tx1_frame = tx_frame_pins[1];
  assign tx2_frame = tx_frame_pins[2];
  assign tx3_frame = tx_frame_pins[3];

endmodule
