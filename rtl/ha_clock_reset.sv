// Clocks and resets

module ha_clock_reset (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [3:0] rx_fclk,
  input  logic [3:0] rx_rst_n_pin,
  input  logic       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Functional flops reset synchronously, so shift needs no reset control.
  input  logic       scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       half_clk,
  output logic       half_phase,
  output logic       half_phase_next,
  output logic       core_rst_n,
  output logic       half_rst_n,
  output logic [3:0] rx_rst_n,
  output logic [3:0] rx_ptr_rst_n,
  output logic [3:0] lane_reset
);

  // Synchronize the core reset release
  // Its last stage both clears the half_clk reset chain and marks the release,
  // so it is read as an asynchronous reset and as data.
  /* verilator lint_off SYNCASYNCNET */
  logic [1:0] core_reset_stages;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_stages <= '0;
    end else begin
      core_reset_stages <= {core_reset_stages[0], 1'b1};
    end
  end

  assign core_rst_n = test_mode ? rst_n : core_reset_stages[1];

  // Find the first cycle after release
  logic core_reset_seen;
  logic core_release;

  always_ff @(posedge core_clk) begin
    core_reset_seen <= core_reset_stages[1];
  end

  assign core_release = core_reset_stages[1] && !core_reset_seen;

  // Divide core_clk by two
  // The divider runs through reset, so every half_clk flop takes its reset.
  // It is set once, in the first cycle after release, which fixes half_phase
  // and gives a known phase in simulation. That can stretch one low phase of
  // half_clk to two core cycles.
  logic divider;

  always_ff @(posedge core_clk) begin
    if (core_release) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // Mark the cycle that ends on a rising half_clk edge
  // The next phase is given out too, so that the response unit keeps copies
  // of its own. The keep holds this register apart from them.
  assign half_phase_next = core_release || !half_phase;

  (* keep *)
  always_ff @(posedge core_clk) begin
    half_phase <= half_phase_next;
  end

  // Select core_clk for scan
  ha_clock_mux u_clock_mux (
    .test_mode   (test_mode),
    .test_clk    (core_clk),
    .divided_clk (divider),
    .clk_out     (half_clk)
  );

  // Release the half_clk reset after the core reset
  // The synchronized core reset clears this chain, because half_clk has no
  // known phase before the divider is set. Two half_clk edges then pass under
  // reset, so every half_clk flop sees the reset on a running clock.
  logic [1:0] half_reset_stages;

  always_ff @(posedge half_clk or negedge core_reset_stages[1]) begin
    if (!core_reset_stages[1]) begin
      half_reset_stages <= '0;
    end else begin
      half_reset_stages <= {half_reset_stages[0], 1'b1};
    end
  end

  assign half_rst_n = test_mode ? rst_n : half_reset_stages[1];

  // Synchronize the receive lane resets
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_async_rst_n;
    logic [1:0] assembly_reset_stages;
    logic [1:0] pointer_reset_stages;
    logic lane_pin_sync;

    assign lane_async_rst_n = rst_n && rx_rst_n_pin[lane];

    always_ff @(posedge rx_fclk[lane] or negedge lane_async_rst_n) begin
      if (!lane_async_rst_n) begin
        assembly_reset_stages <= '0;
      end else begin
        assembly_reset_stages <= {assembly_reset_stages[0], 1'b1};
      end
    end

    always_ff @(posedge rx_fclk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        pointer_reset_stages <= '0;
      end else begin
        pointer_reset_stages <= {pointer_reset_stages[0], 1'b1};
      end
    end

    assign rx_rst_n[lane] = test_mode ? lane_async_rst_n : assembly_reset_stages[1];
    assign rx_ptr_rst_n[lane] = test_mode ? rst_n : pointer_reset_stages[1];

    // Take the lane reset into core_clk on both edges
    ha_sync #(
      .WIDTH (1)
    ) u_lane_reset_sync (
      .clk (core_clk),
      .d   (rx_rst_n_pin[lane]),
      .q   (lane_pin_sync)
    );

    assign lane_reset[lane] = test_mode ? !rx_rst_n_pin[lane] : !lane_pin_sync;
  end

endmodule
