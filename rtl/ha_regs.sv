// Configuration and counter registers

module ha_regs #(
  parameter int DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        half_clk,
  input  logic        half_rst_n,
  input  logic        half_phase,

  output logic        axil_aclk,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every access is a full aligned word, and no register has more than four
  // writable bits.
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic [3:0]  lane_enable,
  output logic [3:0]  way_mask,
  input  logic [3:0]  lane_in_reset,
  input  logic        count_hit,
  input  logic        count_merge,
  input  logic        count_miss,
  input  logic [7:0]  mshr_count,
  input  logic [8:0]  slot_count
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] LANE_ENABLE = 10'h001;
  localparam logic [9:0] WAY_MASK = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] HIT_COUNT = 10'h004;
  localparam logic [9:0] MERGE_COUNT = 10'h005;
  localparam logic [9:0] MISS_COUNT = 10'h006;
  localparam logic [9:0] PEAK_MSHR = 10'h007;
  localparam logic [9:0] PEAK_SLOTS = 10'h008;
  localparam logic [9:0] COUNTER_CLEAR = 10'h009;
  localparam logic [9:0] FIFO_DEPTH = 10'h00A;

  // Forward half_clk, held low while the half_clk domain is in reset
  ha_ddr_out u_clock_out (
    .clk    (half_clk),
    .rst_n  (half_rst_n),
    .d_rise (1'b1),
    .d_fall (1'b0),
    .q      (axil_aclk)
  );

  // Register the request payloads
  // A payload is stable while its valid is high, so the copy taken in the
  // cycle before ready equals the payload at the handshake.
  logic [9:0] write_word;
  logic [3:0] write_data;
  logic [9:0] read_word;

  always_ff @(posedge half_clk) begin
    write_word <= axil_awaddr[11:2];
    write_data <= axil_wdata[3:0];
    read_word <= axil_araddr[11:2];
  end

  // Accept a write when both channels are valid
  // The ready flops clear on a half_clk edge, so the reset also gates the
  // readies, which then drop as soon as rst_n is asserted.
  logic write_ready;
  logic write_fire;

  assign axil_awready = write_ready && half_rst_n;
  assign write_fire = axil_awready && axil_awvalid && axil_wvalid;
  assign axil_wready = axil_awready;
  assign axil_bresp = 2'b00;

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      write_ready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && !axil_bvalid && axil_awvalid && axil_wvalid;
      if (write_fire) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // Write the configuration
  // The core reads its own copies of the lane enables and the way mask, so
  // their registers can sit by the arbiter and the tag pipeline, away from
  // the read-back registers. The keep holds the copies apart.
  logic clear_request;
  logic [3:0] lane_enable_value;
  logic [3:0] way_mask_value;

  (* keep *)
  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      lane_enable_value <= 4'hF;
      lane_enable <= 4'hF;
      way_mask_value <= 4'hF;
      way_mask <= 4'hF;
      clear_request <= 1'b0;
    end else begin
      clear_request <= write_fire && write_word == COUNTER_CLEAR && write_data[0];
      if (write_fire && write_word == LANE_ENABLE) begin
        lane_enable_value <= write_data[3:0];
        lane_enable <= write_data[3:0];
      end
      if (write_fire && write_word == WAY_MASK) begin
        way_mask_value <= write_data[3:0];
        way_mask <= write_data[3:0];
      end
    end
  end

  // Clear the counters in one core cycle
  // clear_request is a half_clk register, so it holds for two core cycles
  // and half_phase picks the second of them.
  logic clear;

  assign clear = clear_request && half_phase;

  // Count the outcomes on core_clk
  logic [31:0] hit_count;
  logic [31:0] merge_count;
  logic [31:0] miss_count;
  logic [7:0] peak_mshr;
  logic [8:0] peak_slots;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      hit_count <= '0;
      merge_count <= '0;
      miss_count <= '0;
      peak_mshr <= '0;
      peak_slots <= '0;
    end else begin
      if (count_hit) begin
        hit_count <= hit_count + 1'b1;
      end
      if (count_merge) begin
        merge_count <= merge_count + 1'b1;
      end
      if (count_miss) begin
        miss_count <= miss_count + 1'b1;
      end
      if (mshr_count > peak_mshr) begin
        peak_mshr <= mshr_count;
      end
      if (slot_count > peak_slots) begin
        peak_slots <= slot_count;
      end
    end
  end

  // Select the read word
  // The core_clk registers read here were launched one core cycle before the
  // half_clk edge that takes them, an ordinary synchronous path.
  logic [31:0] read_value;

  always_comb begin
    case (read_word)
      ID: read_value = 32'h4841_0001;
      LANE_ENABLE: read_value = {28'd0, lane_enable_value};
      WAY_MASK: read_value = {28'd0, way_mask_value};
      STATUS: read_value = {28'd0, lane_in_reset};
      HIT_COUNT: read_value = hit_count;
      MERGE_COUNT: read_value = merge_count;
      MISS_COUNT: read_value = miss_count;
      PEAK_MSHR: read_value = {24'd0, peak_mshr};
      PEAK_SLOTS: read_value = {23'd0, peak_slots};
      FIFO_DEPTH: read_value = 32'(DEPTH);
      default: read_value = '0;
    endcase
  end

  // Answer a read
  logic read_ready;
  logic read_fire;

  assign axil_arready = read_ready && half_rst_n;
  assign read_fire = axil_arready && axil_arvalid;
  assign axil_rresp = 2'b00;

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      read_ready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      read_ready <= !read_ready && !axil_rvalid && axil_arvalid;
      if (read_fire) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (!half_rst_n) begin
      axil_rdata <= '0;
    end else if (read_fire) begin
      axil_rdata <= read_value;
    end
  end

endmodule
