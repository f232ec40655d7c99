// Wakarusa-TXS formats, register map and shared constants
package txs_pkg;

  // sizes
  localparam int QP_WIDTH = 10;
  localparam int PSN_WIDTH = 24;
  localparam int MSN_WIDTH = 16;
  localparam int COUNT_WIDTH = 16;
  localparam int PACKET_LENGTH_WIDTH = 13;
  localparam int WINDOW_WIDTH = 7;
  localparam int ENTRIES = 32;
  localparam int ENTRY_WIDTH = 5;
  localparam int COMPLETION_INDEX_WIDTH = 8;
  localparam int ROW_WIDTH = 7;
  localparam int WORD_WIDTH = 64;
  localparam int DESCRIPTOR_DEPTH = 8;

  // work request kinds
  localparam logic [1:0] KIND_MESSAGE = 2'd0;
  localparam logic [1:0] KIND_CONFIG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CONFIG_READ = 2'd2;
  localparam logic [1:0] KIND_BAD = 2'd3;

  // work request bits that the block reads; the rest of the element is ignored
  localparam int REQUEST_WIDTH = 78;

  typedef struct packed {
    logic [31:0] handle;
    logic [23:0] length;
    logic [5:0] flags;
    logic [3:0] opcode;
    logic [QP_WIDTH-1:0] qp;
    logic [1:0] kind;
  } message_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic [15:0] address;
    logic [1:0] kind;
  } config_request_t;

  typedef struct packed {
    logic [31:0] handle;
    logic [5:0] flags;
    logic [15:0] index;
    logic [PACKET_LENGTH_WIDTH-1:0] length;
    logic last;
    logic first;
    logic [3:0] opcode;
    logic [MSN_WIDTH-1:0] msn;
    logic [4:0] path;
    logic [PSN_WIDTH-1:0] psn;
    logic [QP_WIDTH-1:0] qp;
  } descriptor_t;

  // ACK bits [127:88] are reserved
  localparam int ACK_WIDTH = 88;

  typedef struct packed {
    logic [15:0] delay;
    logic ecn;
    logic [4:0] path;
    logic [31:0] selective;
    logic [PSN_WIDTH-1:0] cumulative;
    logic [QP_WIDTH-1:0] qp;
  } ack_t;

  // context word, one QP per row
  typedef struct packed {
    logic [5:0] spare;
    logic error;
    logic enabled;
    logic [COUNT_WIDTH-1:0] packets_left;
    logic [MSN_WIDTH-1:0] msn;
    logic [PSN_WIDTH-1:0] next_psn;
  } context_t;

  // base half word, two QPs per row with qp[0] selecting the half
  typedef struct packed {
    logic enabled;
    logic [WINDOW_WIDTH-1:0] cwnd;
    logic [PSN_WIDTH-1:0] base;
  } base_t;

  // register map
  localparam logic [15:0] ADDRESS_PATH_WEIGHT = 16'h0000;
  localparam logic [15:0] ADDRESS_PATH_STATE = 16'h0040;
  localparam logic [15:0] ADDRESS_PATH_PACKETS = 16'h0080;
  localparam logic [15:0] ADDRESS_WINDOW_LIMIT = 16'h0100;
  localparam logic [15:0] ADDRESS_MTU = 16'h0101;
  localparam logic [15:0] ADDRESS_CWND_INIT = 16'h0102;
  localparam logic [15:0] ADDRESS_BAD_REQUEST = 16'h0110;
  localparam logic [15:0] ADDRESS_ACK_DROP_DISABLED = 16'h0111;
  localparam logic [15:0] ADDRESS_ACK_DROP_RANGE = 16'h0112;
  localparam logic [15:0] ADDRESS_QP_ERROR = 16'h0113;
  localparam logic [15:0] ADDRESS_FLUSHED = 16'h0114;
  localparam logic [15:0] ADDRESS_DESCRIPTORS = 16'h0115;

  // QP registers sit at 0x2000 + 8 * qp + offset
  localparam logic [2:0] QP_REGION = 3'b001;
  localparam logic [2:0] OFFSET_CONTEXT_LOW = 3'd0;
  localparam logic [2:0] OFFSET_CONTEXT_HIGH = 3'd1;
  localparam logic [2:0] OFFSET_BASE = 3'd2;
  localparam logic [2:0] OFFSET_OUTSTANDING_LOW = 3'd3;
  localparam logic [2:0] OFFSET_OUTSTANDING_HIGH = 3'd4;

  // reset values
  localparam logic [7:0] PATH_WEIGHT_RESET = 8'd1;
  localparam logic [WINDOW_WIDTH-1:0] WINDOW_LIMIT_RESET = 7'd64;
  localparam logic [1:0] MTU_RESET = 2'd3;
  localparam logic [WINDOW_WIDTH-1:0] CWND_INIT_RESET = 7'd16;
  localparam logic [WINDOW_WIDTH-1:0] WINDOW_MAX = 7'd64;

  // completion type of a flushed message
  localparam logic [1:0] COMPLETION_FLUSHED = 2'd1;

  function automatic logic [WINDOW_WIDTH-1:0] clamp_window(input logic [WINDOW_WIDTH-1:0] value);
    if (value == '0) begin
      return 7'd1;
    end
    if (value > WINDOW_MAX) begin
      return WINDOW_MAX;
    end
    return value;
  endfunction

  // positions above the lowest set bit, with a log-depth prefix OR
  function automatic logic [ENTRIES-1:0] above_lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] above;
    above = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  // lowest set bit, first in groups of four and then among the eight groups, so that no long chain is
  // left for the mapper
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES/4-1:0] group_any;
    logic [ENTRIES/4-1:0] group_before;
    logic [3:0] group;
    logic [ENTRIES-1:0] result;
    logic earlier;
    for (int index = 0; index < ENTRIES / 4; index++) begin
      group = vector[index*4 +: 4];
      group_any[index] = |group;
      result[index*4 +: 4] = group & ~{group[2:0] | {group[1:0], 1'b0} | {group[0], 2'b00}, 1'b0};
    end
    earlier = 1'b0;
    for (int index = 0; index < ENTRIES / 4; index++) begin
      group_before[index] = earlier;
      earlier = earlier | group_any[index];
    end
    for (int index = 0; index < ENTRIES / 4; index++) begin
      result[index*4 +: 4] = result[index*4 +: 4] & {4{~group_before[index]}};
    end
    return result;
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] encode_entry(input logic [ENTRIES-1:0] one_hot);
    logic [ENTRY_WIDTH-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (one_hot[entry]) begin
        index = index | ENTRY_WIDTH'(entry);
      end
    end
    return index;
  endfunction

endpackage
