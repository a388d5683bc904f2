// Replay queue

module ha_replay_queue
  import ha_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              push_valid,
  input  request_t                          push_request,
  input  logic                              requeue_valid,
  input  logic [2:0]                        requeue_slot,
  input  logic                              release_valid,
  input  logic [2:0]                        release_slot,
  input  logic                              take,
  input  logic                              wake,
  input  logic                              wake_held_job,
  input  logic [LANES-1:0][EPOCH_WIDTH-1:0] lane_epoch_next,
  output logic                              issue_valid,
  output logic [2:0]                        issue_slot,
  output request_t                          issue_request,
  output logic [3:0]                        free_next,
  output logic [LANES-1:0]                  removed,
  input  line_t                             query_line,
  input  logic                              query_replayed,
  input  logic [2:0]                        query_slot,
  output logic [REPLAY_ENTRIES-1:0]         query_match
);

  // An entry keeps its slot while it is re-issued, so it needs no new one when
  // it replays again. older[i][j] is set while entry j is older than entry i.
  logic [REPLAY_ENTRIES-1:0] entry_valid;
  logic [REPLAY_ENTRIES-1:0] waiting;
  logic [REPLAY_ENTRIES-1:0] ready;
  request_t [REPLAY_ENTRIES-1:0] request;
  logic [REPLAY_ENTRIES-1:0][REPLAY_ENTRIES-1:0] older;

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

  // Find stale entries of a reset lane
  logic [REPLAY_ENTRIES-1:0] stale;

  always_comb begin
    for (int entry = 0; entry < REPLAY_ENTRIES; entry++) begin
      stale[entry] = request[entry].requester.epoch != lane_epoch[request[entry].requester.lane];
    end
  end

  // Remove one waiting entry of a reset lane each cycle
  // The registered issue candidate is left in place, because the arbiter may
  // take it in this cycle. A stale entry that is taken is dropped in P2.
  logic remove_valid;
  logic [2:0] remove_slot;
  logic [REPLAY_ENTRIES-1:0] issue_mask;

  assign issue_mask = issue_valid ? REPLAY_ENTRIES'(1) << issue_slot : '0;

  always_comb begin
    remove_valid = 1'b0;
    remove_slot = '0;
    for (int entry = REPLAY_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_valid[entry] && waiting[entry] && stale[entry] && !issue_mask[entry]) begin
        remove_valid = 1'b1;
        remove_slot = 3'(entry);
      end
    end
    removed = '0;
    if (remove_valid) begin
      removed[request[remove_slot].requester.lane] = 1'b1;
    end
  end

  // Pick a free slot for a push
  logic [2:0] push_slot;

  always_comb begin
    push_slot = '0;
    for (int entry = REPLAY_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        push_slot = 3'(entry);
      end
    end
  end

  // Apply the wake one cycle late
  // The wake arrives late, so it is registered and ORed into the ready bits
  // where they are read. Entries taken in the wake's cycle are left out,
  // which gives the same ready bits as an immediate wake. The removal of a
  // beat job comes already registered from the beat scheduler.
  logic wake_held;
  logic [REPLAY_ENTRIES-1:0] taken_held;
  logic [REPLAY_ENTRIES-1:0] ready_kept;
  logic [REPLAY_ENTRIES-1:0] ready_woken;
  logic [REPLAY_ENTRIES-1:0] ready_now;

  assign ready_kept = ready | (wake_held ? ~taken_held : '0);
  assign ready_woken = ready | ~taken_held;
  assign ready_now = wake_held_job ? ready_woken : ready_kept;

  // Update the entries
  // The next state leaves out the take, which arrives late from the arbiter
  // and only clears the issued entry.
  logic [REPLAY_ENTRIES-1:0] push_mask;
  logic [REPLAY_ENTRIES-1:0] valid_next;
  logic [REPLAY_ENTRIES-1:0] waiting_next;
  logic [REPLAY_ENTRIES-1:0] ready_next;
  request_t [REPLAY_ENTRIES-1:0] request_next;
  logic [REPLAY_ENTRIES-1:0][REPLAY_ENTRIES-1:0] older_next;
  logic [REPLAY_ENTRIES-1:0] take_mask;

  assign push_mask = REPLAY_ENTRIES'(1) << push_slot;
  assign take_mask = take ? issue_mask : '0;

  always_comb begin
    valid_next = entry_valid;
    waiting_next = waiting;
    ready_next = ready_now;
    request_next = request;
    older_next = older;
    for (int entry = 0; entry < REPLAY_ENTRIES; entry++) begin
      if (push_valid && push_slot == 3'(entry)) begin
        valid_next[entry] = 1'b1;
        waiting_next[entry] = 1'b1;
        ready_next[entry] = 1'b1;
        request_next[entry] = push_request;
        older_next[entry] = entry_valid;
      end else begin
        if (requeue_valid && requeue_slot == 3'(entry)) begin
          waiting_next[entry] = 1'b1;
        end
        if (release_valid && release_slot == 3'(entry)) begin
          valid_next[entry] = 1'b0;
        end
        if (remove_valid && remove_slot == 3'(entry)) begin
          valid_next[entry] = 1'b0;
        end
        if (push_valid) begin
          older_next[entry] = older[entry] & ~push_mask;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      waiting <= '0;
      ready <= '0;
      request <= '0;
      older <= '0;
      wake_held <= 1'b0;
      taken_held <= '0;
    end else begin
      entry_valid <= valid_next;
      waiting <= waiting_next & ~take_mask;
      ready <= ready_next & ~take_mask;
      // A stale entry's removal frees a slot, so it wakes the queue too.
      // Without it, a younger entry of the line that replayed behind the
      // stale one waits until unrelated traffic wakes the queue.
      wake_held <= wake || remove_valid;
      taken_held <= take_mask;
      request <= request_next;
      older <= older_next;
    end
  end

  // Find the oldest candidates for the next cycle
  // The search reads the registered entries, so an entry pushed, re-queued
  // or woken in this cycle is offered one cycle later. One search keeps the
  // entry offered now and one leaves it out, and the take selects between
  // them. Each is made with and without the beat scheduler's wake, which
  // arrives from across the strip and only selects the result. The age bits
  // order the valid entries, so each search finds at most one oldest entry.
  logic [1:0] found_stay;
  logic [1:0] found_taken;
  logic [1:0][2:0] slot_stay;
  logic [1:0][2:0] slot_taken;
  request_t [1:0] request_stay;
  request_t [1:0] request_taken;

  for (genvar woken = 0; woken < 2; woken++) begin : g_search
    logic [REPLAY_ENTRIES-1:0] candidate_stay;
    logic [REPLAY_ENTRIES-1:0] candidate_taken;
    logic [REPLAY_ENTRIES-1:0] oldest_stay;
    logic [REPLAY_ENTRIES-1:0] oldest_taken;

    assign candidate_stay = entry_valid & waiting & (woken == 1 ? ready_woken : ready_kept) & ~stale;
    assign candidate_taken = candidate_stay & ~issue_mask;
    assign found_stay[woken] = candidate_stay != '0;
    assign found_taken[woken] = candidate_taken != '0;

    always_comb begin
      for (int entry = 0; entry < REPLAY_ENTRIES; entry++) begin
        oldest_stay[entry] = candidate_stay[entry] && (candidate_stay & older[entry]) == '0;
        oldest_taken[entry] = candidate_taken[entry] && (candidate_taken & older[entry]) == '0;
      end
      slot_stay[woken] = '0;
      slot_taken[woken] = '0;
      request_stay[woken] = '0;
      request_taken[woken] = '0;
      for (int entry = 0; entry < REPLAY_ENTRIES; entry++) begin
        if (oldest_stay[entry]) begin
          slot_stay[woken] = slot_stay[woken] | 3'(entry);
          request_stay[woken] = request_stay[woken] | request[entry];
        end
        if (oldest_taken[entry]) begin
          slot_taken[woken] = slot_taken[woken] | 3'(entry);
          request_taken[woken] = request_taken[woken] | request[entry];
        end
      end
    end
  end

  // Register the issue candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot <= '0;
      issue_request <= '0;
    end else if (take) begin
      issue_valid <= found_taken[wake_held_job];
      issue_slot <= slot_taken[wake_held_job];
      issue_request <= request_taken[wake_held_job];
    end else begin
      issue_valid <= found_stay[wake_held_job];
      issue_slot <= slot_stay[wake_held_job];
      issue_request <= request_stay[wake_held_job];
    end
  end

  // Count free slots after this edge
  // The count starts from the registered slots and adds the push, release
  // and removal of this cycle, instead of counting valid_next, whose push
  // decode fans out to every entry. A push or release on the slot that a
  // push takes, and a removal of a released slot, change nothing.
  logic [3:0] free_now;
  logic push_takes;
  logic release_frees;
  logic remove_frees;

  always_comb begin
    free_now = '0;
    for (int entry = 0; entry < REPLAY_ENTRIES; entry++) begin
      free_now = free_now + 4'(!entry_valid[entry]);
    end
  end

  assign push_takes = push_valid && !entry_valid[push_slot];
  assign release_frees = release_valid && entry_valid[release_slot] && !(push_valid && push_slot == release_slot);
  assign remove_frees = remove_valid && !(push_valid && push_slot == remove_slot)
                        && !(release_valid && release_slot == remove_slot);
  assign free_next = free_now - 4'(push_takes) + 4'(release_frees) + 4'(remove_frees);

  // Match the P1 line against older entries
  logic [REPLAY_ENTRIES-1:0] query_older;

  assign query_older = older[query_slot];

  always_comb begin
    for (int entry = 0; entry < REPLAY_ENTRIES; entry++) begin
      query_match[entry] = entry_valid[entry]
                           && request[entry].line == query_line
                           && (!query_replayed || query_older[entry]);
    end
  end

endmodule
