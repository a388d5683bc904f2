// Tag pipeline arbiter

module ha_arbiter
  import ha_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [1:0]                             fill_ready,
  input  logic [1:0][SET_WIDTH:0]                fill_entry,
  output logic [1:0]                             fill_take,
  input  logic                                   replay_valid,
  input  logic [2:0]                             replay_slot,
  input  request_t                               replay_request,
  output logic                                   replay_take,
  input  logic [3:0]                             replay_free_next,
  input  logic [2:0]                             fresh_ahead,
  input  logic [LANES-1:0]                       fresh_lanes,
  input  logic [LANES-1:0]                       hdr_valid,
  input  logic [LANES-1:0]                       hdr_read,
  input  logic [LANES-1:0]                       hdr_write,
  input  logic [LANES-1:0][63:0]                 hdr,
  input  logic [LANES-1:0][FIFO_INDEX_WIDTH-1:0] hdr_index,
  input  logic [LANES-1:0][EPOCH_WIDTH-1:0]      hdr_epoch,
  input  logic [LANES-1:0]                       lane_enable,
  output logic [LANES-1:0]                       hdr_pop,
  input  logic [LINE_BUFFERS-1:0]                line_buffer_free,
  input  logic                                   completion_available,
  input  logic                                   tag_write_pending,
  output op_t                                    grant,
  output logic                                   reserve_line_buffer,
  output logic [1:0]                             reserve_id,
  output logic                                   reserve_completion,
  input  logic [LANES-1:0]                       drop_done,
  input  logic [LANES-1:0]                       replay_removed,
  input  logic [LANES-1:0]                       answer_done,
  input  logic [LANES-1:0]                       completion_done,
  output logic [LANES-1:0]                       lane_busy
);

  // Pick a free response line buffer
  logic line_buffer_available;
  logic [1:0] line_buffer_pick;

  assign line_buffer_available = line_buffer_free != '0;

  always_comb begin
    line_buffer_pick = 2'd2;
    if (line_buffer_free[1]) begin
      line_buffer_pick = 2'd1;
    end
    if (line_buffer_free[0]) begin
      line_buffer_pick = 2'd0;
    end
  end

  // Hide the heads popped in the last cycle
  logic [LANES-1:0] popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= '0;
    end else begin
      popped <= hdr_pop;
    end
  end

  // Classify each lane's header
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] lane_eligible;
  logic [LANES-1:0][41:0] lane_header;
  logic room;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_class
    assign lane_header[lane] = hdr[lane][41:0];
    assign lane_read[lane] = hdr_read[lane];
    assign lane_write[lane] = hdr_write[lane];
    assign lane_eligible[lane] = hdr_valid[lane] && !popped[lane] && lane_enable[lane] && room
                                 && (lane_write[lane] ? completion_available
                                                      : !lane_read[lane] || line_buffer_available);
  end

  // Rotate over the lanes
  // Each lane keeps the set of lanes searched before it, so it finds its own
  // pick from registers.
  logic [LANES-1:0] lane_pick;
  logic lane_found;
  logic lane_go;

  assign lane_found = lane_eligible != '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rotate
    logic [LANES-1:0] ahead;
    logic [LANES-1:0] ahead_next;

    assign lane_pick[lane] = lane_eligible[lane] && (lane_eligible & ahead) == '0;

    // Start the next search after the granted lane
    // The distances are taken modulo four as unsigned numbers, because a 2-bit
    // cast of the signed difference stays signed and would put the lane two
    // after the granted one first.
    always_comb begin
      ahead_next = '0;
      for (int granted = 0; granted < LANES; granted++) begin
        for (int other = 0; other < LANES; other++) begin
          if (lane_pick[granted] && ((other - granted - 1) & (LANES - 1)) < ((lane - granted - 1) & (LANES - 1))) begin
            ahead_next[other] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead <= LANES'((1 << lane) - 1);
      end else if (lane_go) begin
        ahead <= ahead_next;
      end
    end
  end

  // Select the picked lane's header
  logic [1:0] pick_lane;
  logic pick_read;
  logic pick_write;
  logic [41:0] pick_hdr;
  logic [FIFO_INDEX_WIDTH-1:0] pick_index;
  logic [EPOCH_WIDTH-1:0] pick_epoch;

  assign pick_lane = {lane_pick[3] || lane_pick[2], lane_pick[3] || lane_pick[1]};

  always_comb begin
    pick_read = 1'b0;
    pick_write = 1'b0;
    pick_hdr = '0;
    pick_index = '0;
    pick_epoch = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_pick[lane]) begin
        pick_read = pick_read | lane_read[lane];
        pick_write = pick_write | lane_write[lane];
        pick_hdr = pick_hdr | lane_header[lane];
        pick_index = pick_index | hdr_index[lane];
        pick_epoch = pick_epoch | hdr_epoch[lane];
      end
    end
  end

  // Grant fills, then replays, then lanes
  logic fill_go;
  logic replay_go;
  logic lane_open;
  logic fill_pick;
  logic [SET_WIDTH:0] fill_pick_entry;

  assign fill_pick = !fill_ready[0];
  assign fill_pick_entry = fill_entry[fill_pick];
  assign fill_go = !tag_write_pending && fill_ready != '0 && line_buffer_available;
  assign replay_go = !tag_write_pending && !fill_go && replay_valid
                     && (replay_request.write ? completion_available : line_buffer_available);
  assign lane_open = !tag_write_pending && !fill_go && !replay_go;
  assign lane_go = lane_open && lane_found;

  always_comb begin
    grant = '0;
    fill_take = '0;
    hdr_pop = '0;
    if (fill_go) begin
      grant.valid = 1'b1;
      grant.fill = 1'b1;
      grant.fill_buffer = fill_pick;
      grant.mshr_way = fill_pick_entry[0];
      grant.request.line.set = fill_pick_entry[SET_WIDTH:1];
      fill_take[fill_pick] = 1'b1;
    end else if (replay_go) begin
      grant.valid = 1'b1;
      grant.replayed = 1'b1;
      grant.slot = replay_slot;
      grant.request = replay_request;
    end else if (lane_go) begin
      grant.valid = pick_read || pick_write;
      grant.request.write = pick_write;
      grant.request.requester.lane = pick_lane;
      grant.request.requester.tag = pick_hdr[39:32];
      grant.request.requester.epoch = pick_epoch;
      grant.request.index = pick_index;
      grant.request.line = pick_hdr[31:0];
      hdr_pop = lane_pick;
    end
    grant.line_buffer = line_buffer_pick;
  end

  // Register the room for lane requests
  // A lane needs a replay slot for every fresh request in P0 to P3 and for
  // itself, because each of them can still replay. The room of the next
  // cycle counts the slots free after this edge, the requests now in P0 to
  // P2 and a fresh request granted now, which the grant only selects.
  logic grant_fresh;
  logic room_granted;
  logic room_idle;

  assign grant_fresh = lane_open && (pick_read || pick_write);
  assign room_granted = replay_free_next > 4'(fresh_ahead) + 4'd1;
  assign room_idle = replay_free_next > 4'(fresh_ahead);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= grant_fresh ? room_granted : room_idle;
    end
  end

  // Reserve a line buffer or a completion entry for the grant
  // The reservations are formed from the picks, apart from the grant's
  // select, so they do not wait for its fanout.
  assign replay_take = replay_go;
  assign reserve_line_buffer = fill_go || (replay_go && !replay_request.write) || (lane_open && pick_read);
  assign reserve_id = line_buffer_pick;
  assign reserve_completion = (replay_go && replay_request.write) || (lane_open && pick_write);

  // Count each lane's requests from grant to completion or drop
  // A reset lane leaves reset only when none of its requests is left, so
  // no answer of an old epoch can look current after the epoch wraps. A
  // legal sender has at most 256 requests of a lane outstanding. Grants
  // and finishes are counted one edge late, so a grant still counts before
  // its request reaches P3 and before its lane can leave a reset. The
  // grants are read from the fresh requests in P0.
  logic [LANES-1:0][8:0] outstanding;
  logic [LANES-1:0] dropped;
  logic [LANES-1:0] removed;
  logic [LANES-1:0] answered;
  logic [LANES-1:0] completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      removed <= '0;
      answered <= '0;
      completed <= '0;
      outstanding <= '0;
    end else begin
      dropped <= drop_done;
      removed <= replay_removed;
      answered <= answer_done;
      completed <= completion_done;
      for (int lane = 0; lane < LANES; lane++) begin
        outstanding[lane] <= outstanding[lane] + 9'(fresh_lanes[lane])
                             - 9'(dropped[lane]) - 9'(removed[lane])
                             - 9'(answered[lane]) - 9'(completed[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy[lane] = outstanding[lane] != '0;
    end
  end

  // Check each count against the sender's limit
  // A count past 256 means a sender over its limit or a lost finish, and one
  // below zero wraps to 511, so both fail here.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (outstanding[lane] <= 9'd256)
        else $error("lane %0d counts %0d requests outstanding, more than 256", lane, outstanding[lane]);
      end
    end
  end

endmodule
