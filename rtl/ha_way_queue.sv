// Beat job queue of one data way

module ha_way_queue
  import ha_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push_victim,
  input  job_t       victim_job,
  input  logic       write_main,
  input  logic       push_main,
  input  job_t       main_job,
  input  logic [SET_WIDTH-1:0] set_ahead,
  output logic       head_write,
  output logic       head_victim,
  output job_t       head_job,
  output logic [1:0] head_beat,
  input  logic       head_advance,
  input  logic       head_finish,
  output logic       read_valid,
  output job_t       read_job,
  input  logic       read_take,
  output logic       main_clear,
  output logic       read_blocked,
  output logic [2:0] free_count,
  output logic [LANES-1:0] lane_writes
);

  // Entries stay in arrival order from 0
  // The read state, the head kind and the set compare of the next P3 job are
  // registers built from the next entries, so the scheduler starts from
  // flops and not from the set compares.
  logic [JOB_ENTRIES-1:0] entry_valid;
  job_t [JOB_ENTRIES-1:0] entry;
  logic [1:0] beat;
  logic [JOB_ENTRIES-1:0] read_ready;

  assign head_job = entry[0];
  assign head_beat = beat;

  // Find the oldest read with no older job of its set
  logic [1:0] read_position;

  always_comb begin
    read_position = '0;
    for (int position = JOB_ENTRIES - 1; position >= 0; position--) begin
      if (read_ready[position]) begin
        read_position = 2'(position);
      end
    end
  end

  assign read_job = entry[read_position];

  // Count the jobs
  logic [2:0] count;

  always_comb begin
    count = '0;
    for (int position = 0; position < JOB_ENTRIES; position++) begin
      count = count + 3'(entry_valid[position]);
    end
  end

  assign free_count = 3'(JOB_ENTRIES) - count;

  // Build the next entries with and without a removal
  // A started read is removed at its position and a finished head at 0.
  // The finished head is known late, so both outcomes are built from early
  // terms and the removal only selects one. The main job is written whenever
  // P3 has one for this way, and only its valid bit waits for push_main. The
  // room check in P2 keeps that slot inside the queue.
  logic [1:0] gap;

  assign gap = read_take ? read_position : 2'd0;

  for (genvar option = 0; option < 2; option++) begin : g_option
    logic [JOB_ENTRIES-1:0] shift;
    logic [2:0] kept;
    job_t [JOB_ENTRIES-1:0] entries;
    logic [JOB_ENTRIES-1:0] valids;
    logic [JOB_ENTRIES-1:0] ready;
    logic blocked;
    logic clear;
    logic write;
    logic victim;

    assign kept = (option == 0) ? count : count - 1'b1;

    always_comb begin
      for (int position = 0; position < JOB_ENTRIES; position++) begin
        shift[position] = option == 1 && position >= int'(gap);
      end
      for (int position = 0; position < JOB_ENTRIES; position++) begin
        if (shift[position] && position < JOB_ENTRIES - 1) begin
          entries[position] = entry[position + 1];
          valids[position] = entry_valid[position + 1];
        end else if (shift[position]) begin
          entries[position] = entry[position];
          valids[position] = 1'b0;
        end else begin
          entries[position] = entry[position];
          valids[position] = entry_valid[position];
        end
      end
      if (push_victim) begin
        entries[kept[1:0]] = victim_job;
        valids[kept[1:0]] = 1'b1;
      end
      if (write_main) begin
        entries[2'(kept + 3'(push_victim))] = main_job;
        valids[2'(kept + 3'(push_victim))] = push_main;
      end
    end

    // Find the reads of the next entries that have no older job of their set
    always_comb begin
      blocked = 1'b0;
      for (int position = 0; position < JOB_ENTRIES; position++) begin
        ready[position] = valids[position] && entries[position].kind == JOB_READ;
        for (int older = 0; older < position; older++) begin
          if (valids[older] && entries[older].set == entries[position].set) begin
            ready[position] = 1'b0;
          end
        end
        if (valids[position] && entries[position].kind == JOB_READ && !ready[position]) begin
          blocked = 1'b1;
        end
      end
    end

    // Tell whether the next P3 job will find no job of its set
    always_comb begin
      clear = 1'b1;
      for (int position = 0; position < JOB_ENTRIES; position++) begin
        if (valids[position] && entries[position].set == set_ahead) begin
          clear = 1'b0;
        end
      end
    end

    // Name the kind of the next head
    assign write = valids[0] && (entries[0].kind == JOB_WRITE || entries[0].kind == JOB_FILL);
    assign victim = valids[0] && entries[0].kind == JOB_VICTIM;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry <= '0;
      read_ready <= '0;
      read_valid <= 1'b0;
      read_blocked <= 1'b0;
      main_clear <= 1'b1;
      head_write <= 1'b0;
      head_victim <= 1'b0;
    end else if (read_take || head_finish) begin
      entry_valid <= g_option[1].valids;
      entry <= g_option[1].entries;
      read_ready <= g_option[1].ready;
      read_valid <= g_option[1].ready != '0;
      read_blocked <= g_option[1].blocked;
      main_clear <= g_option[1].clear;
      head_write <= g_option[1].write;
      head_victim <= g_option[1].victim;
    end else begin
      entry_valid <= g_option[0].valids;
      entry <= g_option[0].entries;
      read_ready <= g_option[0].ready;
      read_valid <= g_option[0].ready != '0;
      read_blocked <= g_option[0].blocked;
      main_clear <= g_option[0].clear;
      head_write <= g_option[0].write;
      head_victim <= g_option[0].victim;
    end
  end

  // Count the beats of the head job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (head_advance) begin
      beat <= beat + 1'b1;
    end
  end

  // Mark lanes with writes still to copy
  always_comb begin
    lane_writes = '0;
    for (int position = 0; position < JOB_ENTRIES; position++) begin
      if (entry_valid[position] && entry[position].kind == JOB_WRITE) begin
        lane_writes[entry[position].lane] = 1'b1;
      end
    end
  end

endmodule
