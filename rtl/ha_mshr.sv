// MSHR unit

module ha_mshr
  import ha_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  p0_valid,
  input  logic [SET_WIDTH-1:0]  p0_set,
  input  logic [SETS-1:0]       p1_select,
  input  logic                  p3_set_match,
  input  logic                  held_set_match,
  output mshr_row_t             p1_row,
  output logic [1:0]            p1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Each unit reads only its own fields of the P3 outcome.
  input  outcome_t              p3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  answers_valid,
  output logic [1:0]            answers_line_buffer,
  output logic [1:0]            answers_count,
  output requester_t [3:0]      answers,
  output logic [7:0]            mshr_count,
  output logic [8:0]            slot_count
);

  logic [SET_WIDTH-1:0] p3_set;
  logic [SET_WIDTH:0] p3_entry;

  assign p3_set = p3.op.request.line.set;
  assign p3_entry = {p3_set, p3.op.mshr_way};

  // MSHR tag rows
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] row_read;
  /* verilator lint_on UNUSEDSIGNAL */

  ha_sram_mshr u_mshr_rows (
    .clk           (clk),
    .read_enable   (p0_valid),
    .read_address  (p0_set),
    .read_data     (row_read),
    .write_enable  (p3.mshr_write),
    .write_address (p3_set),
    .write_data    ({4'd0, p3.mshr_row}),
    .write_mask    ({64{1'b1}})
  );

  // Valid flops of the 128 entries
  logic [SETS-1:0][1:0] entry_valid;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[set] <= '0;
      end else if (p3.mshr_write && p3_set == SET_WIDTH'(set)) begin
        entry_valid[set] <= p3.mshr_valid;
      end
    end
  end

  // Keep the row written at the P1 read edge
  // A row written on the edge that reads it comes back unknown, so the
  // last written row is held one more cycle for the bypass.
  logic p4_write;
  mshr_row_t p4_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_write <= 1'b0;
      p4_row <= '0;
    end else begin
      p4_write <= p3.mshr_write;
      p4_row <= p3.mshr_row;
    end
  end

  // Bypass the row in P1
  // The set compares are registered by the tag pipeline a cycle early.
  logic p3_hits_p1;
  logic p4_hits_p1;

  assign p3_hits_p1 = p3.mshr_write && p3_set_match;
  assign p4_hits_p1 = p4_write && held_set_match;

  // Read the valid flops of the P1 set through its one-hot select
  logic [1:0] set_valid;

  always_comb begin
    set_valid = '0;
    for (int set = 0; set < SETS; set++) begin
      if (p1_select[set]) begin
        set_valid = set_valid | entry_valid[set];
      end
    end
  end

  always_comb begin
    if (p3_hits_p1) begin
      p1_row = p3.mshr_row;
      p1_valid = p3.mshr_valid;
    end else if (p4_hits_p1) begin
      p1_row = p4_row;
      p1_valid = set_valid;
    end else begin
      p1_row = row_read[59:0];
      p1_valid = set_valid;
    end
  end

  // Write one merge slot
  logic slot_write;
  logic [1:0] slot_index;
  logic [63:0] slot_mask;

  assign slot_write = p3.read_alloc || p3.merge;
  assign slot_index = p3.merge_slot;

  // Decode the slot mask
  // Each slot compares its own index. Yosys turns a part-select at a variable
  // offset into a shift by a negative amount, which Verilator gets wrong in the
  // Verilog that Yosys writes back.
  always_comb begin
    slot_mask = '0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_mask[12 * slot +: 12] = {12{slot_index == 2'(slot)}};
    end
  end

  // Read the slots of a retiring fill in P3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] slots_read;
  /* verilator lint_on UNUSEDSIGNAL */

  ha_sram_merge u_merge_slots (
    .clk           (clk),
    .read_enable   (p3.fill_retire),
    .read_address  (p3_entry),
    .read_data     (slots_read),
    .write_enable  (slot_write),
    .write_address (p3_entry),
    .write_data    ({16'd0, {4{p3.op.request.requester}}}),
    .write_mask    (slot_mask)
  );

  // Hand the answers to the response unit in P4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answers_valid <= 1'b0;
      answers_line_buffer <= '0;
      answers_count <= '0;
    end else begin
      answers_valid <= p3.fill_retire;
      answers_line_buffer <= p3.op.line_buffer;
      answers_count <= p3.answer_count;
    end
  end

  assign answers = slots_read[47:0];

  // Count entries and merge slots in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_count <= '0;
      slot_count <= '0;
    end else begin
      if (p3.read_alloc) begin
        mshr_count <= mshr_count + 1'b1;
      end else if (p3.fill_retire) begin
        mshr_count <= mshr_count - 1'b1;
      end
      if (p3.merge) begin
        slot_count <= slot_count + 1'b1;
      end else if (p3.fill_retire) begin
        slot_count <= slot_count - 9'(p3.answer_count);
      end
    end
  end

endmodule
