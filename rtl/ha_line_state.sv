// Line valid, dirty and pseudo-LRU flops

module ha_line_state
  import ha_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [SETS-1:0]      read_select,
  output logic [3:0]           read_valid,
  output logic [3:0]           read_dirty,
  output logic [2:0]           read_lru,
  input  logic                 write_enable,
  input  logic [SET_WIDTH-1:0] write_set,
  input  logic [3:0]           write_valid,
  input  logic [3:0]           write_dirty,
  input  logic [2:0]           write_lru
);

  logic [SETS-1:0][3:0] line_valid;
  logic [SETS-1:0][3:0] line_dirty;
  logic [SETS-1:0][2:0] lru;

  // Update one set from P3
  for (genvar set = 0; set < SETS; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid[set] <= '0;
        line_dirty[set] <= '0;
        lru[set] <= '0;
      end else if (write_enable && write_set == SET_WIDTH'(set)) begin
        line_valid[set] <= write_valid;
        line_dirty[set] <= write_dirty;
        lru[set] <= write_lru;
      end
    end
  end

  // Read the set in P1
  always_comb begin
    read_valid = '0;
    read_dirty = '0;
    read_lru = '0;
    for (int set = 0; set < SETS; set++) begin
      if (read_select[set]) begin
        read_valid = read_valid | line_valid[set];
        read_dirty = read_dirty | line_dirty[set];
        read_lru = read_lru | lru[set];
      end
    end
  end

endmodule
