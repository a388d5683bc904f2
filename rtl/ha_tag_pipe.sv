// Tag pipeline P0 to P3

module ha_tag_pipe
  import ha_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  op_t                               grant,
  input  logic [LANES-1:0][EPOCH_WIDTH-1:0] lane_epoch_next,
  input  logic [3:0]                        way_mask,
  output line_t                             query_line,
  output logic                              query_replayed,
  output logic [2:0]                        query_slot,
  input  logic [REPLAY_ENTRIES-1:0]         query_match,
  input  logic [1:0]                        evict_busy,
  input  line_t [1:0]                       evict_line,
  input  logic [WAYS-1:0][2:0]              job_free,
  input  logic [2:0]                        read_queue_free,
  output outcome_t                          p3,
  output logic [WAYS-1:0]                   read_ahead,
  output logic [WAYS-1:0]                   read_ways,
  output logic [WAYS-1:0]                   main_ways,
  output logic [WAYS-1:0]                   victim_ways,
  output job_t                              job_copy,
  output logic                              evict_buffer_copy,
  output logic [SET_WIDTH-1:0]              set_ahead,
  output logic                              tag_write_copy,
  output logic [2:0]                        fresh_ahead,
  output logic [LANES-1:0]                  fresh_lanes,
  output logic                              answers_valid,
  output logic [1:0]                        answers_line_buffer,
  output logic [1:0]                        answers_count,
  output requester_t [3:0]                  answers,
  output logic [7:0]                        mshr_count,
  output logic [8:0]                        slot_count
);

  // Touch a way in the pseudo-LRU tree
  function automatic logic [2:0] lru_touch(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] result;
    result = lru;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  // Follow the tree to an allowed way
  // A half or a way that is not allowed is passed over for its sibling.
  function automatic logic [1:0] lru_victim(input logic [2:0] lru, input logic [3:0] allowed);
    logic left_allowed;
    logic right_allowed;
    logic go_right;
    logic left_pick;
    logic right_pick;
    left_allowed = allowed[0] || allowed[1];
    right_allowed = allowed[2] || allowed[3];
    go_right = right_allowed && (lru[0] || !left_allowed);
    left_pick = allowed[1] && (lru[1] || !allowed[0]);
    right_pick = allowed[3] && (lru[2] || !allowed[2]);
    return go_right ? {1'b1, right_pick} : {1'b0, left_pick};
  endfunction

  function automatic logic [1:0] first_way(input logic [3:0] ways);
    logic [1:0] result;
    result = 2'd3;
    for (int way = 2; way >= 0; way--) begin
      if (ways[way]) begin
        result = 2'(way);
      end
    end
    return result;
  endfunction

  // Keep a copy of the lane epochs
  logic [LANES-1:0][EPOCH_WIDTH-1:0] lane_epoch;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_epoch <= '0;
    end else begin
      lane_epoch <= lane_epoch_next;
    end
  end

  // Register the grant in P0
  op_t p0;
  op_t p1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0 <= '0;
      p1 <= '0;
    end else begin
      p0 <= grant;
      p1 <= p0;
    end
  end

  logic [SET_WIDTH-1:0] p0_set;
  logic [SET_WIDTH-1:0] p1_set;
  logic [SET_WIDTH-1:0] p3_set;

  assign p0_set = p0.request.line.set;
  assign p1_set = p1.request.line.set;
  assign p3_set = p3.op.request.line.set;

  // Decode the P1 set a cycle ahead
  // A one-hot register of the set selects the line state and MSHR valid
  // flops, so no set bit fans out to a 64-way read mux. It resets to set 0,
  // as p1 does.
  logic [SETS-1:0] p1_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_select <= SETS'(1);
    end else begin
      for (int set = 0; set < SETS; set++) begin
        p1_select[set] <= p0_set == SET_WIDTH'(set);
      end
    end
  end

  // Hold the tag write for the empty slot
  // The arbiter grants nothing in the cycle after P3 decides a tag write, so
  // the macros are free for it on the next edge.
  logic tag_write_valid;
  logic [SET_WIDTH-1:0] tag_write_set;
  logic [1:0] tag_write_way;
  logic [TAG_WIDTH-1:0] tag_write_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_valid <= 1'b0;
      tag_write_set <= '0;
      tag_write_way <= '0;
      tag_write_value <= '0;
    end else begin
      tag_write_valid <= p3.tag_write;
      tag_write_set <= p3_set;
      tag_write_way <= p3.tag_way;
      tag_write_value <= p3.tag_value;
    end
  end

  // Outcome of P2, registered as p3
  outcome_t p3_next;

  // Copy the line state written by P3 for the bypasses
  // The line state flops take p3's copy as write data for all 64 sets, so
  // the bypasses read a register of their own, held apart by the keep.
  logic [3:0] p3_line_valid;
  logic [3:0] p3_line_dirty;
  logic [2:0] p3_lru;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_line_valid <= '0;
      p3_line_dirty <= '0;
      p3_lru <= '0;
    end else begin
      p3_line_valid <= p3_next.line_valid;
      p3_line_dirty <= p3_next.line_dirty;
      p3_lru <= p3_next.lru;
    end
  end

  // Decode the ways of the tag writes ahead
  logic [WAYS-1:0] p3_tag_ways;
  logic [WAYS-1:0] held_tag_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_tag_ways <= '0;
      held_tag_ways <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        p3_tag_ways[way] <= p3_next.tag_write && p3_next.tag_way == 2'(way);
      end
      held_tag_ways <= p3_tag_ways;
    end
  end

  // Read the tag macros
  logic [WAYS-1:0][27:0] tag_read;

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    logic macro_write;

    assign macro_write = tag_write_valid && tag_write_way == 2'(way);

    ha_sram_tag u_tags (
      .clk        (clk),
      .enable     (macro_write || (p0.valid && !p0.fill)),
      .write      (macro_write),
      .address    (tag_write_valid ? tag_write_set : p0_set),
      .write_data ({2'b00, tag_write_value}),
      .read_data  (tag_read[way])
    );
  end

  // MSHR rows, valid flops and merge slots
  logic p3_set_match;
  logic held_set_match;
  mshr_row_t p1_row;
  logic [1:0] p1_mshr_valid;

  ha_mshr u_mshr (
    .clk                 (clk),
    .rst_n               (rst_n),
    .p0_valid            (p0.valid),
    .p0_set              (p0_set),
    .p1_select           (p1_select),
    .p3_set_match        (p3_set_match),
    .held_set_match      (held_set_match),
    .p1_row              (p1_row),
    .p1_valid            (p1_mshr_valid),
    .p3                  (p3),
    .answers_valid       (answers_valid),
    .answers_line_buffer (answers_line_buffer),
    .answers_count       (answers_count),
    .answers             (answers),
    .mshr_count          (mshr_count),
    .slot_count          (slot_count)
  );

  // Line valid, dirty and LRU flops
  logic [3:0] state_valid;
  logic [3:0] state_dirty;
  logic [2:0] state_lru;

  ha_line_state u_line_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_select   (p1_select),
    .read_valid    (state_valid),
    .read_dirty    (state_dirty),
    .read_lru      (state_lru),
    .write_enable  (p3.state_write),
    .write_set     (p3_set),
    .write_valid   (p3.line_valid),
    .write_dirty   (p3.line_dirty),
    .write_lru     (p3.lru)
  );

  // P2 register contents
  typedef struct packed {
    op_t                             op;
    logic [WAYS-1:0]                 hit_raw;
    logic [WAYS-1:0][TAG_WIDTH-1:0]  tags;
    logic [3:0]                      line_valid;
    logic [3:0]                      line_dirty;
    logic [2:0]                      lru;
    logic [1:0]                      mshr_valid;
    mshr_row_t                       mshr_row;
    logic [1:0]                      mshr_match;
    logic                            evict_match;
    logic [REPLAY_ENTRIES-1:0]       replay_match;
    logic                            older_push;
    logic                            same_set_ahead;
    logic                            same_line_ahead;
  } stage2_t;

  stage2_t p2;
  stage2_t p2_next;

  // Compare the P1 set with the writes ahead one cycle early
  // The operation in P2 reaches P3, and P3 the held write registers, on the
  // edge that moves P0 into P1, so both compares take registered sets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_set_match <= 1'b1;
      held_set_match <= 1'b1;
    end else begin
      p3_set_match <= p2.op.request.line.set == p0_set;
      held_set_match <= p3_set == p0_set;
    end
  end

  // Slot freed by the operation in P3
  logic [REPLAY_ENTRIES-1:0] p3_release;

  always_comb begin
    p3_release = '0;
    if (p3.op.valid && p3.op.replayed && !p3.replay) begin
      p3_release[p3.op.slot] = 1'b1;
    end
  end

  // Compare in P1
  logic p3_state_in_p1;
  logic [TAG_WIDTH-1:0] p1_tag;
  logic [WAYS-1:0][TAG_WIDTH-1:0] p1_tags;
  logic [WAYS-1:0] p1_hit_raw;
  logic [1:0] p1_mshr_match;

  assign p3_state_in_p1 = p3.state_write && p3_set_match;
  assign p1_tag = p1.request.line.tag;
  assign query_line = p1.request.line;
  assign query_replayed = p1.replayed;
  assign query_slot = p1.slot;

  always_comb begin
    p2_next.op = p1;

    // Bypass tag writes not yet in the macros
    for (int way = 0; way < WAYS; way++) begin
      if (p3_set_match && p3_tag_ways[way]) begin
        p1_tags[way] = p3.tag_value;
      end else if (held_set_match && held_tag_ways[way]) begin
        p1_tags[way] = tag_write_value;
      end else begin
        p1_tags[way] = TAG_WIDTH'(tag_read[way]);
      end
      p1_hit_raw[way] = p1_tags[way] == p1_tag;
    end
    p2_next.tags = p1_tags;
    p2_next.hit_raw = p1_hit_raw;

    // Take the set state with the P3 update
    p2_next.line_valid = p3_state_in_p1 ? p3_line_valid : state_valid;
    p2_next.line_dirty = p3_state_in_p1 ? p3_line_dirty : state_dirty;
    p2_next.lru = p3_state_in_p1 ? p3_lru : state_lru;
    p2_next.mshr_valid = p1_mshr_valid;
    p2_next.mshr_row = p1_row;
    for (int entry = 0; entry < 2; entry++) begin
      p1_mshr_match[entry] = p1_row[entry].tag == p1_tag;
    end
    p2_next.mshr_match = p1_mshr_match;

    // Name the line of a fill from its MSHR row
    if (p1.fill) begin
      p2_next.op.request.line.tag = p1_row[p1.mshr_way].tag;
    end

    // Find the line in an eviction buffer
    p2_next.evict_match = p3.evict && p3.victim_line == p1.request.line;
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (evict_busy[buffer] && evict_line[buffer] == p1.request.line) begin
        p2_next.evict_match = 1'b1;
      end
    end

    // Find older replaying requests of the line
    p2_next.replay_match = query_match & ~p3_release;
    p2_next.older_push = !p1.replayed && p3.replay && !p3.op.replayed && p3.op.request.line == p1.request.line;

    // Relate the line to the operation ahead
    p2_next.same_set_ahead = p2.op.valid && p2.op.request.line.set == p1_set;
    p2_next.same_line_ahead = p2_next.same_set_ahead && p2.op.request.line.tag == p1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2 <= '0;
    end else begin
      p2 <= p2_next;
    end
  end

  // Tell the data array which ways a read in P2 may hit
  // This copy of the P2 match bits has its own register, so it can sit next to
  // the beat scheduler, whose write pick reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ahead <= '0;
    end else begin
      read_ahead <= (p1.valid && !p1.fill && !p1.request.write) ? p1_hit_raw : '0;
    end
  end

  // Bypass the operation in P3
  logic same_set;
  logic [3:0] line_valid;
  logic [3:0] line_dirty;
  logic [2:0] lru;
  logic [1:0] mshr_valid;
  mshr_row_t mshr_row;
  logic [WAYS-1:0] hit_raw;
  logic [WAYS-1:0][TAG_WIDTH-1:0] tags;
  logic [1:0] mshr_match;
  logic [WAYS-1:0] p2_hit_raw;
  logic [WAYS-1:0][TAG_WIDTH-1:0] p2_tags;
  logic [1:0] p2_mshr_match;

  assign same_set = p2.same_set_ahead;

  // Register the P3 bypass selects of P2
  // Each select is the P1 same-set bit of the operation behind, ANDed with
  // the P3 write it will meet, so P2 starts from one register a select.
  // The MSHR row select has a copy for the valid bits and one for the data
  // ways and counts, which the decision reads, apart from the one for the 52
  // tag bits.
  logic state_bypass;
  logic mshr_bypass;
  logic mshr_state_bypass;
  logic mshr_valid_bypass;
  logic [WAYS-1:0] tag_bypass;
  logic [1:0] alloc_bypass;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_bypass <= 1'b0;
      mshr_bypass <= 1'b0;
      mshr_state_bypass <= 1'b0;
      mshr_valid_bypass <= 1'b0;
      tag_bypass <= '0;
      alloc_bypass <= '0;
    end else begin
      state_bypass <= p2_next.same_set_ahead && p3_next.state_write;
      mshr_bypass <= p2_next.same_set_ahead && p3_next.mshr_write;
      mshr_state_bypass <= p2_next.same_set_ahead && p3_next.mshr_write;
      mshr_valid_bypass <= p2_next.same_set_ahead && p3_next.mshr_write;
      for (int way = 0; way < WAYS; way++) begin
        tag_bypass[way] <= p2_next.same_set_ahead && p3_next.tag_write && p3_next.tag_way == 2'(way);
      end
      for (int entry = 0; entry < 2; entry++) begin
        alloc_bypass[entry] <= p2_next.same_set_ahead && p3_next.read_alloc && p3_next.op.mshr_way == 1'(entry);
      end
    end
  end
  assign p2_hit_raw = p2.hit_raw;
  assign p2_tags = p2.tags;
  assign p2_mshr_match = p2.mshr_match;

  always_comb begin
    line_valid = state_bypass ? p3_line_valid : p2.line_valid;
    line_dirty = state_bypass ? p3_line_dirty : p2.line_dirty;
    lru = state_bypass ? p3_lru : p2.lru;
    mshr_valid = mshr_valid_bypass ? p3.mshr_valid : p2.mshr_valid;
    mshr_row[0].tag = mshr_bypass ? p3.mshr_row[0].tag : p2.mshr_row[0].tag;
    mshr_row[1].tag = mshr_bypass ? p3.mshr_row[1].tag : p2.mshr_row[1].tag;
    mshr_row[0].data_way = mshr_state_bypass ? p3.mshr_row[0].data_way : p2.mshr_row[0].data_way;
    mshr_row[1].data_way = mshr_state_bypass ? p3.mshr_row[1].data_way : p2.mshr_row[1].data_way;
    mshr_row[0].count = mshr_state_bypass ? p3.mshr_row[0].count : p2.mshr_row[0].count;
    mshr_row[1].count = mshr_state_bypass ? p3.mshr_row[1].count : p2.mshr_row[1].count;
    for (int way = 0; way < WAYS; way++) begin
      if (tag_bypass[way]) begin
        hit_raw[way] = p2.same_line_ahead;
        tags[way] = p3.tag_value;
      end else begin
        hit_raw[way] = p2_hit_raw[way];
        tags[way] = p2_tags[way];
      end
    end
    for (int entry = 0; entry < 2; entry++) begin
      if (alloc_bypass[entry]) begin
        mshr_match[entry] = p2.same_line_ahead;
      end else begin
        mshr_match[entry] = p2_mshr_match[entry];
      end
    end
  end

  // Look up the line
  logic [3:0] hit_vector;
  logic hit;
  logic [1:0] hit_way;
  logic [1:0] flight_vector;
  logic in_flight;
  logic flight_entry;
  logic [1:0] flight_count;

  assign hit_vector = hit_raw & line_valid;
  assign hit = hit_vector != '0;
  assign hit_way = first_way(hit_vector);
  assign flight_vector = mshr_match & mshr_valid;
  assign in_flight = flight_vector != '0;
  assign flight_entry = flight_vector[1];
  assign flight_count = mshr_row[flight_entry].count;

  // Choose a victim outside the reserved ways
  logic [3:0] reserved;
  logic [3:0] enabled;
  logic [3:0] allowed;
  logic [3:0] allowed_free;
  logic victim_found;
  logic [1:0] victim_way;
  logic victim_dirty;

  always_comb begin
    reserved = '0;
    for (int entry = 0; entry < 2; entry++) begin
      if (mshr_valid[entry]) begin
        reserved[mshr_row[entry].data_way] = 1'b1;
      end
    end
  end

  assign enabled = (way_mask == '0) ? 4'b0001 : way_mask;
  assign allowed = enabled & ~reserved;
  assign allowed_free = allowed & ~line_valid;
  assign victim_found = allowed != '0;
  assign victim_way = (allowed_free != '0) ? first_way(allowed_free) : lru_victim(lru, allowed);
  assign victim_dirty = line_valid[victim_way] && line_dirty[victim_way];

  // Count free resources after the P3 claims
  logic [1:0] evict_free;
  logic evict_available;
  logic evict_pick;
  logic [WAYS-1:0][2:0] room;
  logic read_queue_room;
  logic free_entry;

  always_comb begin
    evict_free = ~evict_busy;
    if (p3.evict) begin
      evict_free[p3.evict_buffer] = 1'b0;
    end
    for (int way = 0; way < WAYS; way++) begin
      room[way] = job_free[way];
      if (p3.job_way == 2'(way)) begin
        room[way] = job_free[way] - 3'(p3.victim_job) - 3'(p3.main_job);
      end
    end
  end

  assign evict_available = evict_free != '0;
  assign evict_pick = !evict_free[0];
  assign read_queue_room = read_queue_free > 3'(p3.read_alloc);
  assign free_entry = mshr_valid[0];

  // Decide replay causes shared by reads and writes
  request_t request;
  logic epoch_current;
  logic older_replaying;
  logic retiring_fill;
  logic evicting;
  logic must_replay;

  assign request = p2.op.request;
  assign epoch_current = request.requester.epoch == lane_epoch[request.requester.lane];
  assign older_replaying = (p2.replay_match & ~p3_release) != '0
                           || p2.older_push
                           || (!p2.op.replayed && p2.same_line_ahead && p3.replay && !p3.op.replayed);
  assign retiring_fill = p2.same_line_ahead && p3.fill_retire;
  assign evicting = p2.evict_match || (same_set && p3.evict && p2_hit_raw[p3.job_way]);
  assign must_replay = older_replaying || retiring_fill || evicting;

  // Decide in one cycle
  logic read_alloc_ready;
  logic write_alloc_ready;
  logic [1:0] fill_way;
  mshr_entry_t merge_entry;
  mshr_entry_t alloc_entry;
  logic [3:0] valid_next;
  logic [3:0] dirty_next;
  logic [1:0] mshr_valid_next;
  mshr_row_t mshr_row_next;

  assign read_alloc_ready = !(mshr_valid[0] && mshr_valid[1])
                            && victim_found
                            && read_queue_room
                            && (!victim_dirty || (evict_available && room[victim_way] != '0));
  assign write_alloc_ready = victim_found
                             && room[victim_way] >= (victim_dirty ? 3'd2 : 3'd1)
                             && (!victim_dirty || evict_available);
  assign fill_way = mshr_row[p2.op.mshr_way].data_way;

  // Build the MSHR entry of a merge or an allocation
  always_comb begin
    merge_entry = mshr_row[flight_entry];
    merge_entry.count = flight_count + 1'b1;
    alloc_entry.tag = request.line.tag;
    alloc_entry.count = '0;
    alloc_entry.data_way = victim_way;
  end

  // Build the MSHR row and valid bits to write
  // Only a fill, a merge and an allocation write the row, and the row is read
  // only where mshr_write is set. The row is therefore chosen by the kind of
  // operation and by in_flight alone, which keeps the decision off its 64 bits.
  always_comb begin
    mshr_valid_next = mshr_valid;
    mshr_row_next = mshr_row;
    if (p2.op.fill) begin
      mshr_valid_next[p2.op.mshr_way] = 1'b0;
    end else if (in_flight) begin
      mshr_row_next[flight_entry] = merge_entry;
    end else begin
      mshr_valid_next[free_entry] = 1'b1;
      mshr_row_next[free_entry] = alloc_entry;
    end
  end

  always_comb begin
    p3_next = '0;
    p3_next.op = p2.op;
    valid_next = line_valid;
    dirty_next = line_dirty;
    p3_next.lru = lru;
    p3_next.job.set = request.line.set;
    p3_next.job.target = p2.op.line_buffer;
    p3_next.job.lane = request.requester.lane;
    p3_next.job.index = request.index;
    p3_next.job.epoch = request.requester.epoch;
    p3_next.tag_value = request.line.tag;
    p3_next.evict_buffer = evict_pick;
    p3_next.victim_line = {tags[victim_way], request.line.set};

    if (p2.op.valid && p2.op.fill) begin
      // Retire a fill
      if (room[fill_way] != '0) begin
        p3_next.fill_retire = 1'b1;
        p3_next.state_write = 1'b1;
        valid_next[fill_way] = 1'b1;
        dirty_next[fill_way] = 1'b0;
        p3_next.lru = lru_touch(lru, fill_way);
        p3_next.mshr_write = 1'b1;
        p3_next.answer_count = mshr_row[p2.op.mshr_way].count;
        p3_next.tag_write = 1'b1;
        p3_next.tag_way = fill_way;
        p3_next.job_way = fill_way;
        p3_next.main_job = 1'b1;
        p3_next.job.kind = JOB_FILL;
        p3_next.job.target = {1'b0, p2.op.fill_buffer};
      end else begin
        p3_next.fill_cancel = 1'b1;
      end
    end else if (p2.op.valid) begin
      if (!epoch_current) begin
        p3_next.drop = 1'b1;
      end else if (must_replay) begin
        p3_next.replay = 1'b1;
      end else if (!request.write) begin
        if (hit) begin
          // Read a hit
          if (room[hit_way] != '0) begin
            p3_next.read_hit = 1'b1;
            p3_next.state_write = 1'b1;
            p3_next.lru = lru_touch(lru, hit_way);
            p3_next.job_way = hit_way;
            p3_next.main_job = 1'b1;
            p3_next.job.kind = JOB_READ;
          end else begin
            p3_next.replay = 1'b1;
          end
        end else if (in_flight) begin
          // Merge into the entry in flight
          if (flight_count != 2'd3) begin
            p3_next.merge = 1'b1;
            p3_next.op.mshr_way = flight_entry;
            p3_next.mshr_write = 1'b1;
            p3_next.merge_slot = flight_count + 1'b1;
          end else begin
            p3_next.replay = 1'b1;
          end
        end else if (read_alloc_ready) begin
          // Allocate an MSHR entry and reserve the victim
          p3_next.read_alloc = 1'b1;
          p3_next.op.mshr_way = free_entry;
          p3_next.mshr_write = 1'b1;
          p3_next.merge_slot = '0;
          p3_next.state_write = 1'b1;
          valid_next[victim_way] = 1'b0;
          dirty_next[victim_way] = 1'b0;
          p3_next.job_way = victim_way;
          p3_next.victim_job = victim_dirty;
          p3_next.evict = victim_dirty;
        end else begin
          p3_next.replay = 1'b1;
        end
      end else begin
        if (in_flight) begin
          p3_next.replay = 1'b1;
        end else if (hit) begin
          // Write a hit
          if (room[hit_way] != '0) begin
            p3_next.write_hit = 1'b1;
            p3_next.state_write = 1'b1;
            dirty_next[hit_way] = 1'b1;
            p3_next.lru = lru_touch(lru, hit_way);
            p3_next.job_way = hit_way;
            p3_next.main_job = 1'b1;
            p3_next.job.kind = JOB_WRITE;
          end else begin
            p3_next.replay = 1'b1;
          end
        end else if (write_alloc_ready) begin
          // Allocate a way for the whole line
          p3_next.write_alloc = 1'b1;
          p3_next.state_write = 1'b1;
          valid_next[victim_way] = 1'b1;
          dirty_next[victim_way] = 1'b1;
          p3_next.lru = lru_touch(lru, victim_way);
          p3_next.tag_write = 1'b1;
          p3_next.tag_way = victim_way;
          p3_next.job_way = victim_way;
          p3_next.victim_job = victim_dirty;
          p3_next.evict = victim_dirty;
          p3_next.main_job = 1'b1;
          p3_next.job.kind = JOB_WRITE;
        end else begin
          p3_next.replay = 1'b1;
        end
      end
    end

    // Take the indexed updates
    p3_next.line_valid = valid_next;
    p3_next.line_dirty = dirty_next;
    p3_next.mshr_valid = mshr_valid_next;
    p3_next.mshr_row = mshr_row_next;
  end

  // Keep p3 apart from the copies below
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3 <= '0;
    end else begin
      p3 <= p3_next;
    end
  end

  // Copy the beat job fields of P3 for the beat scheduler, and its tag write
  // for the arbiter
  // These registers load the same values as p3. The keep on both processes
  // holds them apart, so the read start and the write pick do not wait for
  // the fanout of p3.
  job_t job_held;
  logic evict_buffer_held;
  logic tag_write_held;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_ways <= '0;
      victim_ways <= '0;
      read_ways <= '0;
      job_held <= '0;
      evict_buffer_held <= 1'b0;
      tag_write_held <= 1'b0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        main_ways[way] <= p3_next.main_job && p3_next.job_way == 2'(way);
        victim_ways[way] <= p3_next.victim_job && p3_next.job_way == 2'(way);
        read_ways[way] <= p3_next.main_job && p3_next.job.kind == JOB_READ && p3_next.job_way == 2'(way);
      end
      job_held <= p3_next.job;
      evict_buffer_held <= p3_next.evict_buffer;
      tag_write_held <= p3_next.tag_write;
    end
  end

  assign job_copy = job_held;
  assign evict_buffer_copy = evict_buffer_held;
  assign tag_write_copy = tag_write_held;

  // Copy the set of the operation that P2 takes
  // The way queues compare it with their next entries, so each knows a cycle
  // ahead whether the job P3 hands it finds a job of its set. The copy loads
  // only with a valid operation in P1, which keeps it apart from p2 in
  // synthesis. A P3 job always comes from a valid operation, so it holds
  // the set of every such job.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ahead <= '0;
    end else if (p1.valid) begin
      set_ahead <= p1_set;
    end
  end

  // Name the lane of a fresh request in P0
  always_comb begin
    fresh_lanes = '0;
    if (p0.valid && !p0.fill && !p0.replayed) begin
      fresh_lanes[p0.request.requester.lane] = 1'b1;
    end
  end

  // Count fresh requests that may still need a replay slot
  // Those in P0 to P2 are in P1 to P3 in the next cycle, which the arbiter
  // plans ahead.
  assign fresh_ahead = 3'(p0.valid && !p0.fill && !p0.replayed)
                       + 3'(p1.valid && !p1.fill && !p1.replayed)
                       + 3'(p2.op.valid && !p2.op.fill && !p2.op.replayed);

endmodule
