// Pistoia-HA testbench package

package ha_tb_pkg;

  // Request opcodes
  localparam logic [1:0] OPCODE_READ = 2'b01;
  localparam logic [1:0] OPCODE_WRITE = 2'b10;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANE_ENABLE = 12'h004;
  localparam logic [11:0] REG_WAY_MASK = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_HIT_COUNT = 12'h010;
  localparam logic [11:0] REG_MERGE_COUNT = 12'h014;
  localparam logic [11:0] REG_MISS_COUNT = 12'h018;
  localparam logic [11:0] REG_PEAK_MSHR = 12'h01C;
  localparam logic [11:0] REG_PEAK_SLOTS = 12'h020;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h024;
  localparam logic [11:0] REG_FIFO_DEPTH = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h48410001;

  // Case files hold one request a line: {phase[3:0], 2'b00, opcode[1:0], address[31:0], line[511:0]}
  localparam int RECORD_WIDTH = 552;
  localparam int CASE_RECORDS = 4096;

  // Phase lines: {flags[31:0], hits, merges, misses, peak MSHR, peak slots}
  localparam int PHASE_WIDTH = 192;
  localparam int PHASE_HOLD_FILLS = 0;
  localparam int PHASE_RELEASE = 1;
  localparam int PHASE_MEASURE_RX = 2;
  localparam int PHASE_MEASURE_TX = 3;
  localparam int PHASE_CHECK = 4;
  localparam int PHASE_STALL_RELEASE = 5;

  typedef struct packed {
    logic [31:0] hit;
    logic [31:0] merge;
    logic [31:0] miss;
    logic [31:0] peak_mshr;
    logic [31:0] peak_slots;
  } counters_t;

  // Grants logged by the arbiter probe
  typedef struct {
    longint      cycle;
    bit          fill;
    bit          replayed;
    bit          write;
    int          lane;
    logic [7:0]  tag;
    logic [31:0] line;
  } grant_record_t;

  // A lane has at most 256 requests outstanding, one for each requester tag
  localparam int OUTSTANDING_LIMIT = 256;

  // Arbiter probe state, shared with the bench
  int arbiter_probes = 0;
  int probe_errors = 0;
  bit grant_logging = 0;
  grant_record_t grant_log[$];
  int outstanding_now[4] = '{default: 0};
  int outstanding_peak[4] = '{default: 0};

  // Scramble a word
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Host memory content of a line never written
  function automatic logic [511:0] initial_line(input logic [31:0] address);
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = mix(mix(address) + 32'(word));
    end
    return line;
  endfunction

  // Data of the testbench's write number serial
  function automatic logic [511:0] write_line(input int serial, input int lane);
    logic [511:0] line;
    line[31:0] = {4'hB, 2'(lane), 26'(serial)};
    for (int word = 1; word < 16; word++) begin
      line[32*word +: 32] = mix(32'(serial) * 32'd16 + 32'(word) + 32'h6A09E667);
    end
    return line;
  endfunction

  // Line address from cache tag and set
  function automatic logic [31:0] line_address(input int tag, input int set);
    return {26'(tag), 6'(set)};
  endfunction

endpackage
