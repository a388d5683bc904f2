// Response unit

module ha_response
  import ha_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              half_phase_next,
  input  logic                              reserve_line_buffer,
  input  logic [1:0]                        reserve_id,
  output logic [LINE_BUFFERS-1:0]           line_buffer_free,
  /* verilator lint_off UNUSEDSIGNAL */
  // Each unit reads only its own fields of the P3 outcome.
  input  outcome_t                          p3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              read_unblocked,
  input  logic                              answers_valid,
  input  logic [1:0]                        answers_line_buffer,
  input  logic [1:0]                        answers_count,
  input  requester_t [3:0]                  answers,
  input  logic                              ahead_valid,
  input  logic [1:0]                        ahead_line_buffer,
  input  logic [1:0]                        ahead_beat,
  input  logic                              load_valid,
  input  logic [1:0]                        load_line_buffer,
  input  logic [1:0]                        load_beat,
  input  logic [BEAT_WIDTH-1:0]             load_data,
  input  logic                              reserve_completion,
  output logic                              completion_available,
  input  logic [LANES-1:0][EPOCH_WIDTH-1:0] lane_epoch_next,
  input  logic [LANES-1:0]                  credit_pending,
  output logic [LANES-1:0]                  credit_take,
  output logic [LANES-1:0]                  answer_done,
  output logic [LANES-1:0]                  completion_done,
  output logic [BEAT_WIDTH-1:0]             tx_data,
  output logic [15:0]                       tx_frame
);

  // The beat select and frame registers load on the core edge that is a
  // falling half_clk edge, and the rising-edge output flops take the beat one
  // core cycle later. The falling half of each lane is copied into its own
  // register on that rising edge, so neither output flop samples a register
  // that changes on its own edge.
  // The half_clk phase comes from two copies of the divider's phase
  // register, one for the frame engine and one for the falling-half
  // registers, so neither waits for the fanout of the other.
  logic advance;
  logic half_phase;
  logic fall_phase;

  (* keep *)
  always_ff @(posedge clk) begin
    half_phase <= half_phase_next;
    fall_phase <= half_phase_next;
  end

  assign advance = !half_phase;

  // Line buffer data
  logic [LINE_BUFFERS-1:0][3:0][BEAT_WIDTH-1:0] line_data;

  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_store
    logic [3:0] beat_load;

    always_comb begin
      beat_load = '0;
      if (load_valid && load_line_buffer == 2'(buffer)) begin
        beat_load[load_beat] = 1'b1;
      end
    end

    ha_line_store u_store (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (beat_load),
      .data_in (load_data),
      .beats   (line_data[buffer])
    );
  end

  // Line buffer state
  logic [LINE_BUFFERS-1:0] busy;
  logic [LINE_BUFFERS-1:0] answered;
  logic [LINE_BUFFERS-1:0] first_beat;
  logic [LINE_BUFFERS-1:0][1:0] last_answer;
  logic [LINE_BUFFERS-1:0][1:0] next_answer;
  requester_t [LINE_BUFFERS-1:0][3:0] requesters;


  // Register first beats that load on the next edge
  // The data array names each beat one cycle before it loads, so the frame
  // engine reads a register of its own instead of the response bus.
  logic [LINE_BUFFERS-1:0] beat_arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_arriving <= '0;
    end else begin
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        beat_arriving[buffer] <= ahead_valid && ahead_line_buffer == 2'(buffer) && ahead_beat == 2'd0;
      end
    end
  end

  // Keep a copy of the lane epochs next to the frame engine
  logic [LANES-1:0][EPOCH_WIDTH-1:0] lane_epoch;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_epoch <= '0;
    end else begin
      lane_epoch <= lane_epoch_next;
    end
  end

  // Find buffers ready to frame
  // Every recorded answer is checked against its lane's epoch in parallel,
  // and a one-hot copy of the answer count, 4 bits a buffer, selects the
  // current answer and its check.
  logic [LINE_BUFFERS-1:0] ready;
  requester_t [LINE_BUFFERS-1:0] current;
  logic [LINE_BUFFERS-1:0] current_stale;
  logic [4*LINE_BUFFERS-1:0] answer_select;

  always_comb begin
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      ready[buffer] = busy[buffer] && answered[buffer] && (first_beat[buffer] || beat_arriving[buffer]);
    end
  end

  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_stale
    logic [3:0] answer_stale;
    logic [3:0] selected;
    requester_t answer;

    assign selected = answer_select[4 * buffer +: 4];

    always_comb begin
      answer = '0;
      for (int index = 0; index < 4; index++) begin
        answer_stale[index] = requesters[buffer][index].epoch != lane_epoch[requesters[buffer][index].lane];
        if (selected[index]) begin
          answer = answer | requesters[buffer][index];
        end
      end
    end

    assign current[buffer] = answer;
    assign current_stale[buffer] = (answer_stale & selected) != '0;
  end

  // Run the frame engine
  logic frame_active;
  logic [1:0] frame_buffer;
  logic [1:0] frame_beat;
  logic frame_last;
  logic [1:0] rotate;
  logic [LINE_BUFFERS-1:0] pick_onehot;
  logic [1:0] pick;
  logic start;
  logic skip;

  // Pick the first ready buffer in the rotation
  // ahead holds the buffers that come before this one after rotate, so each
  // buffer's pick bit is found in parallel.
  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_pick
    logic [LINE_BUFFERS-1:0] ahead;

    always_comb begin
      for (int other = 0; other < LINE_BUFFERS; other++) begin
        ahead[other] = (other + LINE_BUFFERS - int'(rotate)) % LINE_BUFFERS
                       < (buffer + LINE_BUFFERS - int'(rotate)) % LINE_BUFFERS;
      end
    end

    assign pick_onehot[buffer] = ready[buffer] && (ready & ahead) == '0;
  end

  always_comb begin
    pick = '0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (pick_onehot[buffer]) begin
        pick = pick | 2'(buffer);
      end
    end
  end

  // Start or skip the picked buffer's next answer
  logic [LINE_BUFFERS-1:0] start_buffer;
  logic [LINE_BUFFERS-1:0] skip_buffer;

  logic [LINE_BUFFERS-1:0] start_pick;

  assign start_pick = frame_active ? '0 : pick_onehot & ~current_stale;
  assign start_buffer = advance ? start_pick : '0;
  assign skip_buffer = (advance && !frame_active) ? pick_onehot & current_stale : '0;
  assign start = start_buffer != '0;
  assign skip = skip_buffer != '0;

  // Write completions
  // The queue is a ring, so a push never depends on the pop, which is
  // decided late by the frame engine.
  requester_t [COMPLETION_ENTRIES-1:0] completion;
  logic [1:0] completion_head;
  logic [1:0] completion_tail;
  logic [2:0] completion_count;
  logic [2:0] completion_held;
  requester_t completion_first;
  logic completion_push;
  logic completion_release;
  logic completion_pop;
  logic completion_stale;

  always_comb begin
    completion_first = '0;
    for (int entry = 0; entry < COMPLETION_ENTRIES; entry++) begin
      if (completion_head == 2'(entry)) begin
        completion_first = completion[entry];
      end
    end
  end

  assign completion_push = p3.write_hit || p3.write_alloc;
  assign completion_release = p3.op.valid && !p3.op.fill && p3.op.request.write && !completion_push;
  assign completion_pop = advance && !start && completion_count != '0;
  assign completion_stale = completion_first.epoch != lane_epoch[completion_first.lane];
  assign completion_available = completion_held < 3'(COMPLETION_ENTRIES);

  // Keep count of reserved and queued completions
  // The reservation and the pop both arrive late, so the three counts they
  // can choose are formed first.
  logic [2:0] completion_held_kept;
  logic [2:0] completion_count_kept;

  assign completion_held_kept = completion_held - 3'(completion_release);
  assign completion_count_kept = completion_count + 3'(completion_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_held <= '0;
    end else if (reserve_completion && !completion_pop) begin
      completion_held <= completion_held_kept + 1'b1;
    end else if (completion_pop && !reserve_completion) begin
      completion_held <= completion_held_kept - 1'b1;
    end else begin
      completion_held <= completion_held_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion <= '0;
      completion_head <= '0;
      completion_tail <= '0;
      completion_count <= '0;
    end else begin
      if (completion_push) begin
        for (int entry = 0; entry < COMPLETION_ENTRIES; entry++) begin
          if (completion_tail == 2'(entry)) begin
            completion[entry] <= p3.op.request.requester;
          end
        end
        completion_tail <= completion_tail + 1'b1;
      end
      if (completion_pop) begin
        completion_head <= completion_head + 1'b1;
        completion_count <= completion_count_kept - 1'b1;
      end else begin
        completion_count <= completion_count_kept;
      end
    end
  end

  // Tell the lanes of finished requests
  always_comb begin
    answer_done = '0;
    completion_done = '0;
    if (start || skip) begin
      answer_done[current[pick].lane] = 1'b1;
    end
    if (completion_pop) begin
      completion_done[completion_first.lane] = 1'b1;
    end
  end

  // Form the framing of the next beat
  // The started answer is taken by the one-hot start bits, so the frame bits
  // do not wait for the encoded pick. They load only on advance, so they are
  // formed without it and the phase register drives the load enable alone.
  requester_t start_requester;
  logic start_any;
  logic completion_send;
  logic [1:0] completion_lane;
  logic [7:0] completion_tag;

  always_comb begin
    start_requester = '0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (start_pick[buffer]) begin
        start_requester = start_requester | current[buffer];
      end
    end
    start_any = start_pick != '0;
    completion_send = !start_any && completion_count != '0 && !completion_stale;
    completion_lane = completion_send ? completion_first.lane : '0;
    completion_tag = completion_send ? completion_first.tag : '0;
  end

  // Select the beat for the transmit lanes
  logic [15:0] frame_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_buffer <= '0;
      frame_beat <= '0;
      frame_last <= 1'b0;
      rotate <= '0;
      frame_bits <= '0;
    end else if (advance) begin
      frame_bits <= '0;
      frame_bits[15:12] <= credit_pending;
      if (frame_active) begin
        frame_beat <= frame_beat + 1'b1;
        frame_active <= frame_beat != 2'd2;
      end else if (start) begin
        frame_active <= 1'b1;
        frame_buffer <= pick;
        frame_beat <= '0;
        frame_last <= next_answer[pick] == last_answer[pick];
        rotate <= (pick == 2'(LINE_BUFFERS - 1)) ? 2'd0 : pick + 1'b1;
      end
      frame_bits[0] <= start_any;
      frame_bits[1] <= start_any || completion_send;
      frame_bits[3:2] <= start_requester.lane | completion_lane;
      frame_bits[11:4] <= start_requester.tag | completion_tag;
    end
  end

  assign credit_take = advance ? credit_pending : '0;

  // Find the line buffer beat that the frame engine sends next
  logic [4*LINE_BUFFERS-1:0] select_next;

  always_comb begin
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      for (int index = 0; index < 4; index++) begin
        if (frame_active) begin
          select_next[4 * buffer + index] = frame_buffer == 2'(buffer) && frame_beat + 1'b1 == 2'(index);
        end else begin
          select_next[4 * buffer + index] = start_buffer[buffer] && index == 0;
        end
      end
    end
  end

  // Send the selected beat, zero when idle
  // Each lane registers its own one-hot beat select next to its output
  // flops. Synthesis would merge the copies without the keep.
  logic [BEAT_WIDTH-1:0] beat;
  logic [LANES-1:0][15:0] fall_data;
  logic [LANES-1:0][1:0] fall_frame;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [4*LINE_BUFFERS-1:0] lane_select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_select <= '0;
      end else if (advance) begin
        lane_select <= select_next;
      end
    end

    logic [4*LINE_BUFFERS-1:0][31:0] lane_beats;

    for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_buffer
      for (genvar index = 0; index < 4; index++) begin : g_beat
        assign lane_beats[4 * buffer + index] = line_data[buffer][index][32 * lane +: 32];
      end
    end

    logic [31:0] lane_beat;

    always_comb begin
      lane_beat = '0;
      for (int position = 0; position < 4 * LINE_BUFFERS; position++) begin
        if (lane_select[position]) begin
          lane_beat = lane_beat | lane_beats[position];
        end
      end
    end

    assign beat[32 * lane +: 32] = lane_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fall_data <= '0;
      fall_frame <= '0;
    end else if (fall_phase) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fall_data[lane] <= beat[32 * lane + 16 +: 16];
        fall_frame[lane] <= frame_bits[4 * lane + 2 +: 2];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tx_data[32 * lane +: 16] = beat[32 * lane +: 16];
      tx_data[32 * lane + 16 +: 16] = fall_data[lane];
      tx_frame[4 * lane +: 2] = frame_bits[4 * lane +: 2];
      tx_frame[4 * lane + 2 +: 2] = fall_frame[lane];
    end
  end

  // Track each line buffer
  logic frame_done;
  requester_t [3:0] hit_requesters;

  assign frame_done = advance && frame_active && frame_beat == 2'd2;

  // Put a hit's requester first in its buffer
  always_comb begin
    hit_requesters = requesters[p3.op.line_buffer];
    hit_requesters[0] = p3.op.request.requester;
  end

  // Find buffers that finish their last frame
  logic [LINE_BUFFERS-1:0] buffer_done;
  logic [LINE_BUFFERS-1:0] busy_next;

  always_comb begin
    busy_next = busy;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      buffer_done[buffer] = (frame_done && frame_last && frame_buffer == 2'(buffer))
                            || (skip_buffer[buffer] && next_answer[buffer] == last_answer[buffer]);
      if (buffer_done[buffer]) begin
        busy_next[buffer] = 1'b0;
      end

      // Release a reservation that found no hit
      if (p3.op.valid && !p3.op.request.write && p3.op.line_buffer == 2'(buffer)
          && !p3.read_hit && !p3.fill_retire) begin
        busy_next[buffer] = 1'b0;
      end
      if (reserve_line_buffer && reserve_id == 2'(buffer)) begin
        busy_next[buffer] = 1'b1;
      end
    end
  end

  // Keep a copy of busy for the arbiter
  // The copy has no other load, so it can sit by the arbiter, whose grant
  // reads it early in the cycle. Synthesis would merge the two without the
  // keep on their process.
  logic [LINE_BUFFERS-1:0] busy_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      busy_copy <= '0;
    end else begin
      busy <= busy_next;
      busy_copy <= busy_next;
    end
  end

  assign line_buffer_free = ~busy_copy;

  // Follow next_answer one-hot
  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_answer
    always_ff @(posedge clk) begin
      if (!rst_n || buffer_done[buffer]) begin
        answer_select[4 * buffer +: 4] <= 4'b0001;
      end else if (start_buffer[buffer] || skip_buffer[buffer]) begin
        answer_select[4 * buffer +: 4] <= {answer_select[4 * buffer +: 3], answer_select[4 * buffer + 3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= '0;
      first_beat <= '0;
      last_answer <= '0;
      next_answer <= '0;
      requesters <= '0;
    end else begin
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        if (beat_arriving[buffer]) begin
          first_beat[buffer] <= 1'b1;
        end
        if (start_buffer[buffer] || skip_buffer[buffer]) begin
          next_answer[buffer] <= next_answer[buffer] + 1'b1;
        end
        if (p3.read_hit && p3.op.line_buffer == 2'(buffer)) begin
          answered[buffer] <= 1'b1;
          last_answer[buffer] <= '0;
          requesters[buffer] <= hit_requesters;
        end
        if (answers_valid && answers_line_buffer == 2'(buffer)) begin
          answered[buffer] <= 1'b1;
          last_answer[buffer] <= answers_count;
          requesters[buffer] <= answers;
        end

        // Free the buffer after its last frame
        if (buffer_done[buffer]) begin
          answered[buffer] <= 1'b0;
          first_beat[buffer] <= 1'b0;
          next_answer[buffer] <= '0;
        end
      end
    end
  end

  // Check the read-hit latency on an idle link
  // age counts core edges from the grant, which reserves the buffer. The
  // bound covers a hit whose line has no older beat job in its way and that
  // found no other buffer busy, so nothing else shares the response bus or
  // the link. Its first beat must be selected by edge 8, so the rising-edge
  // output flop loads by edge 9.
  logic [LINE_BUFFERS-1:0][3:0] age;
  logic [LINE_BUFFERS-1:0] bound_applies;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
      bound_applies <= '0;
    end else begin
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        if (reserve_line_buffer && reserve_id == 2'(buffer)) begin
          age[buffer] <= 4'd1;
          bound_applies[buffer] <= busy == '0 && !frame_active;
        end else if (age[buffer] != 4'd15) begin
          age[buffer] <= age[buffer] + 1'b1;
        end
        if (p3.read_hit && p3.op.line_buffer == 2'(buffer) && !read_unblocked) begin
          bound_applies[buffer] <= 1'b0;
        end
        if (p3.fill_retire && p3.op.line_buffer == 2'(buffer)) begin
          bound_applies[buffer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && start && bound_applies[pick] && next_answer[pick] == '0) begin
      assert (age[pick] <= 4'd8)
      else $error("read hit of line buffer %0d framed %0d core cycles after its grant", pick, age[pick]);
    end
  end

endmodule
