// Fill buffers

module ha_fill_buffers
  import ha_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       response_valid,
  input  logic                       response_first,
  input  logic [1:0]                 response_beat,
  input  logic [SET_WIDTH:0]         response_entry,
  input  logic [BEAT_WIDTH-1:0]      response_data,
  output logic [1:0]                 ready,
  output logic [1:0][SET_WIDTH:0]    entry,
  input  logic [1:0]                 take,
  /* verilator lint_off UNUSEDSIGNAL */
  // Each unit reads only its own fields of the P3 outcome.
  input  outcome_t                   p3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                 write_done,
  input  logic [1:0]                 copy_done,
  output logic [1:0]                 freed,
  input  logic [7:0]                 write_select,
  output logic [BEAT_WIDTH-1:0]      write_data,
  input  logic [7:0]                 copy_select,
  output logic [BEAT_WIDTH-1:0]      copy_data
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    FILLING  = 3'd1,
    FULL     = 3'd2,
    GRANTED  = 3'd3,
    RETIRING = 3'd4
  } fill_state_t;

  fill_state_t [1:0] state;
  logic [1:0] written;
  logic [1:0] copied;
  logic receiving;
  logic [1:0][3:0][BEAT_WIDTH-1:0] store;

  // Claim a free buffer for a new response
  logic claim;

  assign claim = state[0] != FREE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (response_valid && response_first) begin
      receiving <= claim;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic target;
    logic [3:0] beat_load;

    assign target = response_first ? (claim == 1'(buffer)) : (receiving == 1'(buffer));

    // Load response beats
    always_comb begin
      beat_load = '0;
      if (response_valid && target) begin
        beat_load[response_beat] = 1'b1;
      end
    end

    ha_line_store u_store (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (beat_load),
      .data_in (response_data),
      .beats   (store[buffer])
    );

    // Step the buffer through fill, retirement and release
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[buffer] <= FREE;
        entry[buffer] <= '0;
        written[buffer] <= 1'b0;
        copied[buffer] <= 1'b0;
      end else begin
        case (state[buffer])
          FREE: begin
            if (response_valid && target) begin
              state[buffer] <= FILLING;
              entry[buffer] <= response_entry;
            end
          end
          FILLING: begin
            if (response_valid && target && response_beat == 2'd3) begin
              state[buffer] <= FULL;
            end
          end
          FULL: begin
            if (take[buffer]) begin
              state[buffer] <= GRANTED;
            end
          end
          GRANTED: begin
            if (p3.fill_retire && p3.op.fill_buffer == 1'(buffer)) begin
              state[buffer] <= RETIRING;
              written[buffer] <= 1'b0;
              copied[buffer] <= 1'b0;
            end else if (p3.fill_cancel && p3.op.fill_buffer == 1'(buffer)) begin
              state[buffer] <= FULL;
            end
          end
          default: begin
            if (write_done[buffer]) begin
              written[buffer] <= 1'b1;
            end
            if (copy_done[buffer]) begin
              copied[buffer] <= 1'b1;
            end
            if ((written[buffer] || write_done[buffer]) && (copied[buffer] || copy_done[buffer])) begin
              state[buffer] <= FREE;
            end
          end
        endcase
      end
    end

    assign ready[buffer] = state[buffer] == FULL;
    assign freed[buffer] = state[buffer] == RETIRING
                           && (written[buffer] || write_done[buffer])
                           && (copied[buffer] || copy_done[buffer]);
  end

  // Read ports for the data array
  // Both selects are one-hot, bit 4 * buffer + beat.
  logic [7:0][BEAT_WIDTH-1:0] write_beats;

  assign write_beats = store;

  always_comb begin
    write_data = '0;
    copy_data = '0;
    for (int position = 0; position < 8; position++) begin
      if (write_select[position]) begin
        write_data = write_data | write_beats[position];
      end
      if (copy_select[position]) begin
        copy_data = copy_data | write_beats[position];
      end
    end
  end

endmodule
