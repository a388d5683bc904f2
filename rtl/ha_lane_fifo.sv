// Receive lane FIFO

module ha_lane_fifo #(
  parameter int DEPTH = 8,
  parameter int EPOCH_WIDTH = 2,
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                   rx_clk,
  input  logic                   rx_ptr_rst_n,
  input  logic                   scan_en,
  input  logic                   wr_valid,
  input  logic [576:0]           wr_entry,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lane_reset,
  input  logic                   drain_busy,
  output logic                   hdr_valid,
  output logic [63:0]            hdr,
  output logic                   hdr_read,
  output logic                   hdr_write,
  output logic [INDEX_WIDTH-1:0] hdr_index,
  output logic [EPOCH_WIDTH-1:0] hdr_epoch,
  input  logic                   hdr_pop,
  input  logic                   data_read,
  input  logic [4*DEPTH-1:0]     data_select,
  output logic [127:0]           data_beat_out,
  input  logic                   done_valid,
  input  logic [INDEX_WIDTH-1:0] done_index,
  input  logic [EPOCH_WIDTH-1:0] done_epoch,
  output logic                   credit_pending,
  input  logic                   credit_take,
  output logic                   in_reset,
  output logic [EPOCH_WIDTH-1:0] epoch_next
);

  localparam int CODE_WIDTH = $clog2(2 * DEPTH);
  localparam int CREDIT_WIDTH = $clog2(DEPTH + 1);

  // Advance the write pointer
  logic [CODE_WIDTH-1:0] write_code;
  logic [INDEX_WIDTH-1:0] write_index;

  ha_gray_pointer #(
    .DEPTH (DEPTH)
  ) u_write_pointer (
    .clk       (rx_clk),
    .rst_n     (rx_ptr_rst_n),
    .advance   (wr_valid),
    .load      (1'b0),
    .load_code ('0),
    .code      (write_code),
    .index     (write_index)
  );

  // Write entries through their clock gates
  logic [576:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [576:0] entry_data;

    ha_clock_gate u_clock_gate (
      .clk       (rx_clk),
      .enable    (wr_valid && write_index == INDEX_WIDTH'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_entry;
    end

    assign storage[entry] = entry_data;
  end

  // Synchronize the write pointer and its reset
  logic [CODE_WIDTH-1:0] write_code_sync;
  logic write_side_ready;

  ha_sync #(
    .WIDTH (CODE_WIDTH)
  ) u_write_code_sync (
    .clk (clk),
    .d   (write_code),
    .q   (write_code_sync)
  );

  ha_sync #(
    .WIDTH (1)
  ) u_write_reset_sync (
    .clk (clk),
    .d   (rx_ptr_rst_n),
    .q   (write_side_ready)
  );

  // Read headers in order
  // The read pointer names the next entry for the head register, which holds
  // the header that the arbiter sees. Only entries that the synchronized
  // write pointer shows complete are loaded, so the entry read crosses from
  // rx_clk into a core_clk register next to the storage. The grant is
  // registered as popped, which hides the head from the arbiter and lets the
  // next header load on the following edge, so a lane is granted at most
  // every other cycle.
  logic [CODE_WIDTH-1:0] read_code;
  logic [INDEX_WIDTH-1:0] read_index;
  logic head_valid;
  logic head_load;
  logic popped;
  logic [1:0] quiet_cycles;

  assign head_load = !in_reset && read_code != write_code_sync && (!head_valid || popped);

  ha_gray_pointer #(
    .DEPTH (DEPTH)
  ) u_read_pointer (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (head_load),
    .load      (in_reset),
    .load_code (write_code_sync),
    .code      (read_code),
    .index     (read_index)
  );

  // Select the entry at the read pointer
  // The selects are decoded once and the entries are joined by AND-OR, which
  // maps to fewer cells than a mux tree.
  logic [41:0] entry_header;

  always_comb begin
    entry_header = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == INDEX_WIDTH'(entry)) begin
        entry_header = entry_header | storage[entry][41:0];
      end
    end
  end

  // Register the head header
  // Header bits [63:42] are ignored, so they are not kept. The opcode is
  // also registered decoded, so the arbiter's eligibility starts from a flag.
  logic [41:0] head;

  always_ff @(posedge clk) begin
    if (!rst_n || in_reset) begin
      head_valid <= 1'b0;
      popped <= 1'b0;
    end else begin
      popped <= hdr_pop;
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (popped) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= entry_header;
      hdr_read <= entry_header[41:40] == 2'b01;
      hdr_write <= entry_header[41:40] == 2'b10;
      hdr_index <= read_index;
    end
  end

  // Register the header valid flag
  // It is the next cycle's head valid flag outside reset, so the arbiter
  // reads one register of its own. The arbiter hides a head that it popped
  // in the last cycle itself, which keeps its grant off this path.
  logic in_reset_next;
  logic head_valid_next;

  assign in_reset_next = !rst_n || lane_reset || (in_reset && !(quiet_cycles == 2'd3 && !drain_busy));
  assign head_valid_next = head_load || (head_valid && !popped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= !in_reset && !in_reset_next && head_valid_next;
    end
  end

  logic [EPOCH_WIDTH-1:0] epoch;

  assign hdr = 64'(head);
  assign hdr_epoch = epoch;

  // Select the data beat
  // The data array registers the one-hot beat select in w1, one cycle after
  // its write pick, and the beat is registered here at the end of w1.
  logic [127:0] entry_beat;

  always_comb begin
    entry_beat = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int beat = 0; beat < 4; beat++) begin
        if (data_select[4 * entry + beat]) begin
          entry_beat = entry_beat | storage[entry][64 + 128 * beat +: 128];
        end
      end
    end
  end

  // Register the data beat through its clock gate
  logic beat_clk;

  ha_clock_gate u_beat_clock_gate (
    .clk       (clk),
    .enable    (data_read),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_beat_out <= entry_beat;
  end

  // Free finished entries in order
  logic [INDEX_WIDTH-1:0] free_index;
  logic [DEPTH-1:0] done;
  logic free_advance;

  assign free_advance = !in_reset && done[free_index];

  // Follow the read pointer while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_index <= '0;
    end else if (in_reset) begin
      free_index <= read_index;
    end else if (free_advance) begin
      free_index <= (free_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : free_index + 1'b1;
    end
  end

  // Mark entries done in the current epoch
  // A header without data is done in the cycle after its grant, while the
  // head register still holds its index.
  logic header_done;

  assign header_done = popped && head[41:40] != 2'b10;

  always_ff @(posedge clk) begin
    if (!rst_n || in_reset) begin
      done <= '0;
    end else begin
      if (free_advance) begin
        done[free_index] <= 1'b0;
      end
      if (done_valid && done_epoch == epoch) begin
        done[done_index] <= 1'b1;
      end
      if (header_done) begin
        done[hdr_index] <= 1'b1;
      end
    end
  end

  // Count credits owed to the sender
  logic [CREDIT_WIDTH-1:0] credits_owed;
  logic credit_returned;

  assign credit_pending = !in_reset && credits_owed != '0;
  assign credit_returned = credit_take && credit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || in_reset) begin
      credits_owed <= CREDIT_WIDTH'(DEPTH);
    end else if (free_advance && !credit_returned) begin
      credits_owed <= credits_owed + 1'b1;
    end else if (credit_returned && !free_advance) begin
      credits_owed <= credits_owed - 1'b1;
    end
  end

  // Start a new epoch at a lane reset that finds the core side out of reset
  // A reset that arrives while the core side still drains an earlier one
  // keeps the epoch: no request was granted since, so every operation left
  // carries an older epoch, and one advance per drain keeps the 2-bit epoch
  // from coming back to the value of an operation still waiting. The reset
  // sets in_reset at the next edge, so a held reset advances it once.
  // The next epoch is given out too, so that a unit far from the lane can
  // keep a register of its own that follows epoch exactly.
  assign epoch_next = epoch + EPOCH_WIDTH'(lane_reset && !in_reset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= epoch_next;
    end
  end

  // Wait for the write pointer to settle
  // While in reset the read pointer reloads the synchronized write pointer
  // every cycle, so a difference between them means the write pointer moved.

  always_ff @(posedge clk) begin
    if (!rst_n || lane_reset || !write_side_ready || read_code != write_code_sync) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 2'd3) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  // Leave reset once settled and drained
  always_ff @(posedge clk) begin
    if (!rst_n || lane_reset) begin
      in_reset <= 1'b1;
    end else if (quiet_cycles == 2'd3 && !drain_busy) begin
      in_reset <= 1'b0;
    end
  end

endmodule
