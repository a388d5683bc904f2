// Arbiter probe of the testbench

module ha_tb_arbiter_probe
  import ha_tb_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            grant_valid,
  input logic            grant_fill,
  input logic            grant_replayed,
  input logic            grant_write,
  input logic [1:0]      grant_lane,
  input logic [7:0]      grant_tag,
  input logic [31:0]     grant_line,
  input logic [3:0][8:0] outstanding
);

  localparam int LANES = 4;

  longint cycle = 0;
  int previous[LANES];
  bit counting = 0;
  int limit = OUTSTANDING_LIMIT;

  // Take a lower limit from +outstanding_limit, to see the check fail
  initial begin
    arbiter_probes++;
    if ($value$plusargs("outstanding_limit=%d", limit)) begin
      $display("arbiter probe bound in %m, outstanding limit lowered to %0d", limit);
    end else begin
      $display("arbiter probe bound in %m, outstanding limit %0d", limit);
    end
  end

  // Report a fault of the count, the first ten in full
  function automatic void count_fault(input string message);
    probe_errors++;
    if (probe_errors <= 10) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    int value;
    cycle++;
    if (rst_n !== 1'b1) begin
      counting = 0;
    end else begin

      // Log each grant
      if (grant_logging && grant_valid === 1'b1) begin
        grant_log.push_back('{cycle: cycle, fill: grant_fill, replayed: grant_replayed, write: grant_write,
                              lane: int'(grant_lane), tag: grant_tag, line: grant_line});
      end

      // Check each lane's count of outstanding requests
      // A cycle adds at most one grant and takes away at most one drop, one removal, one answer and one
      // completion, so any other step is a wrap of the 9-bit count.
      for (int lane = 0; lane < LANES; lane++) begin
        value = int'(outstanding[lane]);
        if (value > limit) begin
          count_fault($sformatf("arbiter counts %0d outstanding requests of lane %0d, more than %0d", value, lane,
                                limit));
        end else if (counting && (value > previous[lane] + 1 || value < previous[lane] - 4)) begin
          count_fault($sformatf("arbiter count of lane %0d outstanding requests wrapped from %0d to %0d", lane,
                                previous[lane], value));
        end
        previous[lane] = value;
        outstanding_now[lane] = value;
        if (value > outstanding_peak[lane]) outstanding_peak[lane] = value;
      end
      counting = 1;
    end
  end

endmodule

// Attach the probe to every arbiter
// The grant's fields are taken apart here, so the probe needs no type of the RTL's package.
bind ha_arbiter ha_tb_arbiter_probe probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .grant_valid    (grant.valid),
  .grant_fill     (grant.fill),
  .grant_replayed (grant.replayed),
  .grant_write    (grant.request.write),
  .grant_lane     (grant.request.requester.lane),
  .grant_tag      (grant.request.requester.tag),
  .grant_line     (grant.request.line),
  .outstanding    (outstanding)
);
