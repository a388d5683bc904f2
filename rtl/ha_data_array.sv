// Data array and beat scheduler

module ha_data_array
  import ha_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Each unit reads only its own fields of the P3 outcome.
  input  outcome_t                          p3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WAYS-1:0]                   read_ahead,
  input  logic [WAYS-1:0]                   read_ways,
  input  logic [WAYS-1:0]                   main_ways,
  input  logic [WAYS-1:0]                   victim_ways,
  input  job_t                              job_copy,
  input  logic                              evict_buffer_copy,
  input  logic [SET_WIDTH-1:0]              set_ahead,
  output logic [LANES-1:0]                  data_read,
  output logic [LANES-1:0][4*FIFO_DEPTH-1:0] data_select,
  input  logic [LANES-1:0][BEAT_WIDTH-1:0]  lane_data,
  output logic [7:0]                        fill_write_select,
  input  logic [BEAT_WIDTH-1:0]             fill_write_data,
  output logic [7:0]                        fill_copy_select,
  input  logic [BEAT_WIDTH-1:0]             fill_copy_data,
  output logic                              ahead_valid,
  output logic [1:0]                        ahead_line_buffer,
  output logic [1:0]                        ahead_beat,
  output logic                              response_valid,
  output logic [1:0]                        response_line_buffer,
  output logic [1:0]                        response_beat,
  output logic [BEAT_WIDTH-1:0]             response_data,
  output logic                              victim_valid,
  output logic                              victim_buffer,
  output logic [1:0]                        victim_beat,
  output logic [BEAT_WIDTH-1:0]             victim_data,
  output logic [LANES-1:0]                  data_done,
  output logic [FIFO_INDEX_WIDTH-1:0]       done_index,
  output logic [EPOCH_WIDTH-1:0]            done_epoch,
  output logic [1:0]                        fill_write_done,
  output logic [1:0]                        fill_copy_done,
  output logic                              job_removed,
  output logic [WAYS-1:0][2:0]              job_free,
  output logic [LANES-1:0]                  drain_busy,
  output logic                              read_unblocked
);

  // Rotate a pick over the ways, boosted ways first
  function automatic logic [1:0] rotate_pick(input logic [3:0] candidates, input logic [3:0] boost,
                                             input logic [1:0] start);
    logic [3:0] preferred;
    logic [1:0] result;
    preferred = ((candidates & boost) != '0) ? (candidates & boost) : candidates;
    result = start;
    for (int offset = 3; offset >= 0; offset--) begin
      if (preferred[2'(start + 2'(offset))]) begin
        result = 2'(start + 2'(offset));
      end
    end
    return result;
  endfunction

  // Jobs arriving from P3
  // The tag pipeline decodes the ways of the P3 jobs from registers of their
  // own.
  job_t victim_job;
  logic [WAYS-1:0] p3_read;

  always_comb begin
    victim_job = '0;
    victim_job.kind = JOB_VICTIM;
    victim_job.set = job_copy.set;
    victim_job.target = {1'b0, evict_buffer_copy};
  end

  assign p3_read = read_ways;

  // Way queues
  logic [WAYS-1:0] head_write;
  logic [WAYS-1:0] head_victim;
  job_t [WAYS-1:0] head_job;
  logic [WAYS-1:0][1:0] head_beat;
  logic [WAYS-1:0] head_advance;
  logic [WAYS-1:0] head_finish;
  logic [WAYS-1:0] read_valid;
  job_t [WAYS-1:0] read_job;
  logic [WAYS-1:0] read_take;
  logic [WAYS-1:0] main_clear;
  logic [WAYS-1:0] read_blocked;
  logic [WAYS-1:0][LANES-1:0] lane_writes;
  logic [WAYS-1:0] direct_start;

  for (genvar way = 0; way < WAYS; way++) begin : g_queue
    ha_way_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .push_victim  (victim_ways[way]),
      .victim_job   (victim_job),
      .write_main   (main_ways[way]),
      .push_main    (main_ways[way] && !direct_start[way]),
      .main_job     (job_copy),
      .set_ahead    (set_ahead),
      .head_write   (head_write[way]),
      .head_victim  (head_victim[way]),
      .head_job     (head_job[way]),
      .head_beat    (head_beat[way]),
      .head_advance (head_advance[way]),
      .head_finish  (head_finish[way]),
      .read_valid   (read_valid[way]),
      .read_job     (read_job[way]),
      .read_take    (read_take[way]),
      .main_clear   (main_clear[way]),
      .read_blocked (read_blocked[way]),
      .free_count   (job_free[way]),
      .lane_writes  (lane_writes[way])
    );
  end

  assign read_unblocked = main_clear[p3.job_way];

  // Running burst of the response bus
  // A hit read or a fill copy holds the bus for four consecutive beats, so a
  // frame can start as soon as its first beat is loaded.
  logic burst_active;
  logic burst_copy;
  logic [1:0] burst_way;
  logic [SET_WIDTH-1:0] burst_set;
  logic [1:0] burst_line_buffer;
  logic burst_fill_buffer;
  logic [1:0] burst_beat;

  // Write beat stages after the pick
  // In w1 the lane FIFO registers the beat next to its storage. In w2 that
  // beat or the fill buffer beat goes into the pair register, and the macro
  // controls are registered beside it.
  logic w1_valid;
  logic [1:0] w1_way;
  job_t w1_job;
  logic [1:0] w1_beat;
  logic w2_valid;
  logic [1:0] w2_way;
  /* verilator lint_off UNUSEDSIGNAL */
  // w2 reads only the set of its job.
  job_t w2_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] w2_beat;
  logic [LANES:0] w2_source;
  logic [7:0] w2_fill_select;
  logic [WAYS-1:0] write_ways;
  logic [WAYS-1:0] w1_ways;
  logic [WAYS-1:0] w2_ways;
  logic [WAYS-1:0] write_in_flight;

  assign write_in_flight = w1_ways | w2_ways;

  // Pending fill copies
  logic [1:0] copy_pending;
  logic [1:0][1:0] copy_line_buffer;

  // Start a hit read burst
  // A queued read is older than the read in P3, so it takes the bus first. A
  // read waits for the write beats of its way in w1 and w2, which keeps the
  // order of each {set, beat} and keeps the burst off their macro cycles.
  logic [WAYS-1:0] read_start_ok;
  logic [WAYS-1:0] read_queued_ok;
  logic [WAYS-1:0] read_candidates;
  logic read_start;
  logic [1:0] read_start_way;
  /* verilator lint_off UNUSEDSIGNAL */
  job_t read_start_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic copy_start;
  logic copy_start_buffer;

  // The ways open to a read start and the way of a running read burst are
  // registered from their next values, so the read start does not wait for
  // the fanout of burst_active.
  logic [WAYS-1:0] start_open;
  logic [WAYS-1:0] burst_reads;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      read_start_ok[way] = start_open[way] && (read_valid[way] || (p3_read[way] && main_clear[way]));
    end
    read_queued_ok = read_start_ok & read_valid;
    read_candidates = (read_queued_ok != '0) ? read_queued_ok : read_start_ok;
    read_start = read_start_ok != '0;
    read_start_way = 2'd3;
    for (int way = 2; way >= 0; way--) begin
      if (read_candidates[way]) begin
        read_start_way = 2'(way);
      end
    end
    read_start_job = read_valid[read_start_way] ? read_job[read_start_way] : job_copy;

    // Take the first queued read that can start, which needs no P3 term
    read_take = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (read_queued_ok[way]) begin
        read_take = '0;
        read_take[way] = 1'b1;
      end
    end
    direct_start = '0;
    if (read_start && read_queued_ok == '0) begin
      direct_start[read_start_way] = 1'b1;
    end
    copy_start = !burst_active && !read_start && copy_pending != '0;
    copy_start_buffer = !copy_pending[0];
  end

  // Beat on the response bus this cycle
  logic response_issue;
  logic response_copy;
  logic [1:0] response_way;
  logic [SET_WIDTH-1:0] response_set;
  logic [1:0] response_issue_beat;
  logic [1:0] response_target;
  logic response_fill_buffer;
  logic [WAYS-1:0] read_busy_now;

  always_comb begin
    response_issue = burst_active || read_start || copy_start;
    response_copy = burst_active ? burst_copy : copy_start;
    response_way = burst_active ? burst_way : read_start_way;
    response_set = burst_active ? burst_set : read_start_job.set;
    response_issue_beat = burst_active ? burst_beat : 2'd0;
    response_target = burst_active ? burst_line_buffer : (read_start ? read_start_job.target : copy_line_buffer[copy_start_buffer]);
    response_fill_buffer = burst_active ? burst_fill_buffer : copy_start_buffer;
  end

  // Name the way whose macro a read holds this cycle
  // A read that starts is the first of the candidates, so its way is found
  // from the candidates without the encoded way.
  logic [WAYS-1:0] read_start_ways;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      read_start_ways[way] = read_candidates[way];
      for (int lower = 0; lower < way; lower++) begin
        if (read_candidates[lower]) begin
          read_start_ways[way] = 1'b0;
        end
      end
      read_busy_now[way] = read_start_ways[way] || burst_reads[way];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_copy <= 1'b0;
      burst_way <= '0;
      burst_set <= '0;
      burst_line_buffer <= '0;
      burst_fill_buffer <= 1'b0;
      burst_beat <= '0;
    end else if (burst_active) begin
      burst_active <= burst_beat != 2'd3;
      burst_beat <= burst_beat + 1'b1;
    end else if (read_start || copy_start) begin
      burst_active <= 1'b1;
      burst_copy <= copy_start;
      burst_way <= read_start_way;
      burst_set <= read_start_job.set;
      burst_line_buffer <= response_target;
      burst_fill_buffer <= copy_start_buffer;
      burst_beat <= 2'd1;
    end
  end

  // Register the open ways and the burst's read way for the next cycle
  logic burst_active_next;
  logic [WAYS-1:0] burst_reads_next;

  always_comb begin
    if (burst_active) begin
      burst_active_next = burst_beat != 2'd3;
      burst_reads_next = (burst_beat != 2'd3) ? burst_reads : '0;
    end else begin
      burst_active_next = read_start || copy_start;
      burst_reads_next = read_start_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_open <= '1;
      burst_reads <= '0;
    end else begin
      start_open <= burst_active_next ? '0 : ~(write_ways | w1_ways);
      burst_reads <= burst_reads_next;
    end
  end

  // Queue fill copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending <= '0;
      copy_line_buffer <= '0;
    end else begin
      if (copy_start) begin
        copy_pending[copy_start_buffer] <= 1'b0;
      end
      if (p3.fill_retire) begin
        copy_pending[p3.op.fill_buffer] <= 1'b1;
        copy_line_buffer[p3.op.fill_buffer] <= p3.op.line_buffer;
      end
    end
  end

  // Pick a victim read beat
  // The pick is made for each way that a read could hold this cycle, and for
  // none, and the read start only selects among them. The macro cycle taken
  // by the read start is then the last term of the pick.
  logic [1:0] victim_pointer;
  logic victim_issue;
  logic [1:0] victim_way;
  logic [WAYS-1:0] victim_picks;
  logic [WAYS:0] read_busy_case;
  logic [WAYS:0] victim_issue_case;
  logic [WAYS:0][1:0] victim_way_case;
  logic [WAYS:0][WAYS-1:0] victim_picks_case;

  assign read_busy_case = {read_busy_now == '0, read_busy_now};

  for (genvar busy = 0; busy <= WAYS; busy++) begin : g_victim_case
    logic [WAYS-1:0] candidates;
    logic [WAYS-1:0] held;

    assign held = (busy < WAYS) ? WAYS'(1) << busy : '0;

    always_comb begin
      candidates = head_victim & ~write_in_flight & ~held;
      victim_issue_case[busy] = candidates != '0;
      victim_way_case[busy] = rotate_pick(candidates, read_blocked, victim_pointer);
      for (int way = 0; way < WAYS; way++) begin
        victim_picks_case[busy][way] = candidates != '0 && victim_way_case[busy] == 2'(way);
      end
    end
  end

  always_comb begin
    victim_issue = 1'b0;
    victim_way = '0;
    victim_picks = '0;
    for (int busy = 0; busy <= WAYS; busy++) begin
      if (read_busy_case[busy]) begin
        victim_issue = victim_issue | victim_issue_case[busy];
        victim_way = victim_way | victim_way_case[busy];
        victim_picks = victim_picks | victim_picks_case[busy];
      end
    end
  end

  // Find ways whose hit reads may start within two cycles
  // A write beat picked now holds its way's macro two cycles on. Its way takes
  // no write beat while a read of it is queued, in P3, or in P2 with a tag
  // match, unless a running burst holds the response bus through that cycle.
  // Only registered terms are used, which keeps the pick short, at the cost
  // of a cycle's write beat when such a read does not start. The bus is held
  // through that cycle in the first cycle of a burst, so the burst start
  // and its read way are registered for it.
  logic bus_held;
  logic [WAYS-1:0] read_waiting;
  logic [WAYS-1:0] read_busy_later;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_held <= 1'b0;
      read_busy_later <= '0;
    end else begin
      bus_held <= read_start || copy_start;
      read_busy_later <= read_start_ways;
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      read_waiting[way] = !bus_held && (read_valid[way] || p3_read[way] || read_ahead[way]);
    end
  end

  // Pick a write or fill beat for the macro cycle three cycles on
  logic [1:0] write_pointer;
  logic [WAYS-1:0] write_candidates;
  logic write_issue;
  logic [1:0] write_way;
  logic [WAYS-1:0] head_last;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      write_candidates[way] = head_write[way]
                              && !read_busy_later[way]
                              && !read_waiting[way];
      head_last[way] = head_beat[way] == 2'd3;
    end
    write_issue = write_candidates != '0;
    write_way = rotate_pick(write_candidates, read_blocked, write_pointer);
    write_ways = '0;
    if (write_issue) begin
      write_ways[write_way] = 1'b1;
    end
    head_advance = victim_picks | write_ways;
    head_finish = head_advance & head_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pointer <= '0;
      write_pointer <= '0;
      w1_valid <= 1'b0;
      w1_way <= '0;
      w1_ways <= '0;
      w1_job <= '0;
      w1_beat <= '0;
      w2_valid <= 1'b0;
      w2_way <= '0;
      w2_ways <= '0;
      w2_job <= '0;
      w2_beat <= '0;
      w2_source <= '0;
      w2_fill_select <= '0;
    end else begin
      if (victim_issue) begin
        victim_pointer <= victim_way + 1'b1;
      end
      if (write_issue) begin
        write_pointer <= write_way + 1'b1;
      end
      w1_valid <= write_issue;
      w1_way <= write_way;
      w1_ways <= write_ways;
      w1_job <= head_job[write_way];
      w1_beat <= head_beat[write_way];
      w2_valid <= w1_valid;
      w2_way <= w1_way;
      w2_ways <= w1_ways;
      w2_job <= w1_job;
      w2_beat <= w1_beat;
      w2_source[LANES] <= w1_valid && w1_job.kind == JOB_FILL;
      for (int lane = 0; lane < LANES; lane++) begin
        w2_source[lane] <= w1_valid && w1_job.kind == JOB_WRITE && w1_job.lane == 2'(lane);
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int beat = 0; beat < 4; beat++) begin
          w2_fill_select[4 * buffer + beat] <= w1_valid && w1_job.kind == JOB_FILL
                                               && w1_job.target[0] == 1'(buffer) && w1_beat == 2'(beat);
        end
      end
    end
  end

  // Register the removal of a job for the replay queue's wake
  // The replay queue applies its wake one cycle late, so this register takes
  // the place of its own for this term and keeps the late removal local.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_removed <= 1'b0;
    end else begin
      job_removed <= read_take != '0 || head_finish != '0;
    end
  end

  // Send the w1 beat's select to its lane FIFO
  // Each lane has its own one-hot register of the beat, bit 4 * entry + beat,
  // loaded with w1, so only registered selects cross the strip and no decode
  // sits in front of the FIFO's 128-bit select. The select of every way's
  // head beat is decoded from registers, and the write pick only chooses
  // among them.
  localparam int SELECT_WIDTH = 4 * FIFO_DEPTH;

  logic [WAYS*LANES*SELECT_WIDTH-1:0] head_select;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
          for (int beat = 0; beat < 4; beat++) begin
            head_select[(way * LANES + lane) * SELECT_WIDTH + 4 * entry + beat] =
                head_job[way].kind == JOB_WRITE && head_job[way].lane == 2'(lane)
                && head_job[way].index == FIFO_INDEX_WIDTH'(entry) && head_beat[way] == 2'(beat);
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_select
    logic [SELECT_WIDTH-1:0] select_next;
    logic [SELECT_WIDTH-1:0] lane_select;

    always_comb begin
      select_next = '0;
      for (int way = 0; way < WAYS; way++) begin
        if (write_ways[way]) begin
          select_next = select_next | head_select[(way * LANES + lane) * SELECT_WIDTH +: SELECT_WIDTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_select <= '0;
      end else begin
        lane_select <= select_next;
      end
    end

    assign data_select[lane] = lane_select;
  end

  always_comb begin
    data_read = '0;
    if (w1_valid && w1_job.kind == JOB_WRITE) begin
      data_read[w1_job.lane] = 1'b1;
    end
  end

  // Read the write beat from its lane or fill buffer
  // The selects are one-hot, so each bit drives one 128-bit AND-OR leg.
  logic [BEAT_WIDTH-1:0] write_data;

  assign fill_write_select = w2_fill_select;

  always_comb begin
    write_data = w2_source[LANES] ? fill_write_data : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (w2_source[lane]) begin
        write_data = write_data | lane_data[lane];
      end
    end
  end

  // Finish writes once the FIFO has its last beat, fill writes in w2
  always_comb begin
    data_done = '0;
    fill_write_done = '0;
    if (w1_valid && w1_beat == 2'd3 && w1_job.kind == JOB_WRITE) begin
      data_done[w1_job.lane] = 1'b1;
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      fill_write_done[buffer] = w2_fill_select[4 * buffer + 3];
    end
  end

  assign done_index = w1_job.index;
  assign done_epoch = w1_job.epoch;

  // Register the macro controls at each pair
  logic [WAYS-1:0] macro_enable;
  logic [WAYS-1:0] macro_write;
  logic [WAYS-1:0][7:0] macro_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_address <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        macro_enable[way] <= read_busy_now[way]
                             || (victim_issue && victim_way == 2'(way))
                             || (w2_valid && w2_way == 2'(way));
        macro_write[way] <= w2_valid && w2_way == 2'(way);
        if (read_busy_now[way]) begin
          macro_address[way] <= {response_set, response_issue_beat};
        end else if (victim_issue && victim_way == 2'(way)) begin
          macro_address[way] <= {head_job[way].set, head_beat[way]};
        end else begin
          macro_address[way] <= {w2_job.set, w2_beat};
        end
      end
    end
  end

  // Register the write data at each pair
  logic [1:0][BEAT_WIDTH-1:0] pair_data;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_clk;

    ha_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (w2_valid && w2_way[1] == 1'(pair)),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_data[pair] <= write_data;
    end
  end

  // Data macros, one per way
  logic [WAYS-1:0][BEAT_WIDTH-1:0] macro_read;

  for (genvar way = 0; way < WAYS; way++) begin : g_macro
    ha_sram_data u_data (
      .clk        (clk),
      .enable     (macro_enable[way]),
      .write      (macro_write[way]),
      .address    (macro_address[way]),
      .write_data (pair_data[way / 2]),
      .read_data  (macro_read[way])
    );
  end

  // Follow each read to its buffer
  logic [1:0] response_stage_valid;
  logic [1:0] response_stage_copy;
  logic [1:0] response_stage_way;
  logic [1:0][1:0] response_stage_target;
  logic [1:0] response_stage_fill_buffer;
  logic [1:0][1:0] response_stage_beat;
  logic [1:0] victim_stage_valid;
  logic [1:0][1:0] victim_stage_way;
  logic [1:0] victim_stage_buffer;
  logic [1:0][1:0] victim_stage_beat;

  // Keep the stage registers apart from the source selects below, which load
  // the same copy bit. The fill copy's finish must not wait for the fanout of
  // the 128-bit response select.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_stage_valid <= '0;
      response_stage_copy <= '0;
      response_stage_way <= '0;
      response_stage_target <= '0;
      response_stage_fill_buffer <= '0;
      response_stage_beat <= '0;
      victim_stage_valid <= '0;
      victim_stage_way <= '0;
      victim_stage_buffer <= '0;
      victim_stage_beat <= '0;
    end else begin
      response_stage_valid <= {response_stage_valid[0], response_issue};
      response_stage_copy <= {response_stage_copy[0], response_copy};
      response_stage_way <= response_way;
      response_stage_target <= {response_stage_target[0], response_target};
      response_stage_fill_buffer <= {response_stage_fill_buffer[0], response_fill_buffer};
      response_stage_beat <= {response_stage_beat[0], response_issue_beat};
      victim_stage_valid <= {victim_stage_valid[0], victim_issue};
      victim_stage_way <= {victim_stage_way[0], victim_way};
      victim_stage_buffer <= {victim_stage_buffer[0], head_job[victim_way].target[0]};
      victim_stage_beat <= {victim_stage_beat[0], head_beat[victim_way]};
    end
  end

  // Decode the response bus sources one cycle ahead
  // The one-hot registers select the macro output or fill buffer beat that
  // the stage registers name, so no decode sits in front of the 128-bit
  // selects. They reset to the source of stage values of zero.
  logic [WAYS:0] response_source;
  logic [7:0] copy_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_source <= '0;
      response_source[0] <= 1'b1;
      copy_select <= 8'd1;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        response_source[way] <= !response_stage_copy[0] && response_stage_way == 2'(way);
      end
      response_source[WAYS] <= response_stage_copy[0];
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int beat = 0; beat < 4; beat++) begin
          copy_select[4 * buffer + beat] <= response_stage_fill_buffer[0] == 1'(buffer)
                                            && response_stage_beat[0] == 2'(beat);
        end
      end
    end
  end

  assign fill_copy_select = copy_select;

  logic [BEAT_WIDTH-1:0] response_read;

  always_comb begin
    response_read = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (response_source[way]) begin
        response_read = response_read | macro_read[way];
      end
    end
  end

  // Name the response bus beat one cycle ahead
  assign ahead_valid = response_stage_valid[0];
  assign ahead_line_buffer = response_stage_target[0];
  assign ahead_beat = response_stage_beat[0];

  // Drive the response bus
  assign response_valid = response_stage_valid[1];
  assign response_line_buffer = response_stage_target[1];
  assign response_beat = response_stage_beat[1];
  assign response_data = response_source[WAYS] ? fill_copy_data : response_read;

  always_comb begin
    fill_copy_done = '0;
    if (response_stage_valid[1] && response_stage_copy[1] && response_stage_beat[1] == 2'd3) begin
      fill_copy_done[response_stage_fill_buffer[1]] = 1'b1;
    end
  end

  // Drive the victim bus
  assign victim_valid = victim_stage_valid[1];
  assign victim_buffer = victim_stage_buffer[1];
  assign victim_beat = victim_stage_beat[1];
  assign victim_data = macro_read[victim_stage_way[1]];

  // Hold lane resets while committed writes copy
  always_comb begin
    drain_busy = '0;
    for (int way = 0; way < WAYS; way++) begin
      drain_busy = drain_busy | lane_writes[way];
    end
    if (w1_valid && w1_job.kind == JOB_WRITE) begin
      drain_busy[w1_job.lane] = 1'b1;
    end
    if (p3.main_job && p3.job.kind == JOB_WRITE) begin
      drain_busy[p3.job.lane] = 1'b1;
    end
  end

endmodule
