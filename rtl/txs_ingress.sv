// West port and C1 decode of work requests.
// Accepted messages wait in three entries, and configuration operations and kind-3 requests in three of their own,
// each noting how many older messages still wait. wr_ready is a flop: messages also need room under the
// 256-message in-flight limit, and an operation that waits at the port raises wr_ready in the next cycle. In C1
// the oldest request is decoded, except that the operation at the head passes the older messages while the head
// message waits for a free table entry. A QP_CONTROL write marks the passed messages of its QP to be flushed on
// admission, and an MTU write leaves the passed messages the MTU they were accepted with.
module txs_ingress
  import txs_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic sweep_busy,
  input logic sweep_last,
  input logic completion_sent,

  // west port
  input logic wr_valid,
  output logic wr_ready,
  input logic [REQUEST_WIDTH-1:0] wr_data,

  // message admission
  input logic table_has_free,
  input logic [1:0] mtu,
  output logic admit,
  output logic admit_flush,
  output logic [QP_WIDTH-1:0] admit_qp,
  output logic [3:0] admit_opcode,
  output logic [5:0] admit_flags,
  output logic [31:0] admit_handle,
  output logic [1:0] admit_mtu,
  output logic [COUNT_WIDTH-1:0] admit_last_index,
  output logic [PACKET_LENGTH_WIDTH-1:0] admit_last_length,

  // configuration operations
  input logic config_busy,
  input logic config_take,
  input logic mark_flush,
  input logic [QP_WIDTH-1:0] mark_qp,
  output logic config_valid,
  output logic config_write,
  output logic [15:0] config_address,
  output logic [24:0] config_data,

  output logic bad_request
);

  localparam int MESSAGE_SLOTS = 3;
  localparam int OPERATION_SLOTS = 3;
  localparam int OPERATION_WIDTH = 2 + 16 + 25;

  logic [REQUEST_WIDTH-1:0] message_q [MESSAGE_SLOTS];
  logic [MESSAGE_SLOTS-1:0] flush_q;
  logic [MESSAGE_SLOTS-1:0] mtu_kept_q;
  logic [1:0] kept_mtu_q [MESSAGE_SLOTS];
  logic [1:0] message_count_q;
  logic [OPERATION_WIDTH-1:0] operation_q [OPERATION_SLOTS];
  logic [1:0] ahead_q [OPERATION_SLOTS];
  logic [1:0] operation_count_q;
  logic ready_q;
  logic message_accepted_q;
  logic [8:0] in_flight_q;
  logic in_flight_room;
  logic message_room;
  logic operation_room;
  logic operation_waiting;
  logic accept;
  logic accept_message;
  logic accept_operation;
  logic [1:0] message_slot;
  logic [1:0] operation_slot;
  logic message_valid;
  logic operation_valid;
  logic operation_first;
  logic operation_due;
  logic operation_pop;
  logic [MESSAGE_SLOTS-1:0] passed;
  logic mtu_write;
  logic [1:0] message_mtu;
  message_request_t message;
  config_request_t operation;
  logic [23:0] length_minus_one;
  logic [11:0] remainder;

  assign wr_ready = ready_q;
  assign accept = wr_valid & ready_q;
  assign accept_message = accept & (wr_data[1:0] == KIND_MESSAGE);
  assign accept_operation = accept & (wr_data[1:0] != KIND_MESSAGE);

  // message entries: the head always sits in slot 0, so the decode reads flops
  assign message_slot = message_count_q - 2'(admit);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MESSAGE_SLOTS; slot++) begin
      if (accept_message & (message_slot == 2'(slot))) begin
        message_q[slot] <= wr_data;
      end else if (admit & (slot < MESSAGE_SLOTS - 1)) begin
        message_q[slot] <= message_q[(slot < MESSAGE_SLOTS - 1) ? slot + 1 : slot];
      end
    end
  end

  // marks of messages that an operation passed
  always_comb begin
    for (int slot = 0; slot < MESSAGE_SLOTS; slot++) begin
      passed[slot] = 2'(slot) < ahead_q[0];
    end
  end

  assign mtu_write = config_take & config_write & (config_address == ADDRESS_MTU);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= '0;
      mtu_kept_q <= '0;
    end else begin
      for (int slot = 0; slot < MESSAGE_SLOTS; slot++) begin
        if (accept_message & (message_slot == 2'(slot))) begin
          flush_q[slot] <= 1'b0;
          mtu_kept_q[slot] <= 1'b0;
        end else if (admit) begin
          flush_q[slot] <= (slot < MESSAGE_SLOTS - 1) ? flush_q[(slot < MESSAGE_SLOTS - 1) ? slot + 1 : slot] : 1'b0;
          mtu_kept_q[slot] <= (slot < MESSAGE_SLOTS - 1) ? mtu_kept_q[(slot < MESSAGE_SLOTS - 1) ? slot + 1 : slot] : 1'b0;
        end else begin
          if (mark_flush & passed[slot] & (message_q[slot][11:2] == mark_qp)) begin
            flush_q[slot] <= 1'b1;
          end
          if (mtu_write & passed[slot]) begin
            mtu_kept_q[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MESSAGE_SLOTS; slot++) begin
      if (admit & (slot < MESSAGE_SLOTS - 1)) begin
        kept_mtu_q[slot] <= kept_mtu_q[(slot < MESSAGE_SLOTS - 1) ? slot + 1 : slot];
      end else if (mtu_write & passed[slot] & ~mtu_kept_q[slot]) begin
        kept_mtu_q[slot] <= mtu;
      end
    end
  end

  // operation entries, each with the count of older messages still waiting
  assign operation_slot = operation_count_q - 2'(operation_pop);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OPERATION_SLOTS; slot++) begin
      if (accept_operation & (operation_slot == 2'(slot))) begin
        operation_q[slot] <= wr_data[OPERATION_WIDTH-1:0];
        ahead_q[slot] <= message_slot;
      end else if (operation_pop & (slot < OPERATION_SLOTS - 1)) begin
        operation_q[slot] <= operation_q[(slot < OPERATION_SLOTS - 1) ? slot + 1 : slot];
        ahead_q[slot] <= ahead_q[(slot < OPERATION_SLOTS - 1) ? slot + 1 : slot];
      end else if (admit & (ahead_q[slot] != 2'd0)) begin
        ahead_q[slot] <= ahead_q[slot] - 2'd1;
      end
    end
  end

  // ready: a message needs room of either kind and in-flight room, and an operation that waits at the port
  // needs only an operation entry. A transfer in this cycle is assumed whenever ready is high.
  assign in_flight_room = (in_flight_q + 9'(message_accepted_q) + 9'(ready_q)) < 9'd256;
  assign message_room = (message_count_q < 2'd2) | ((message_count_q == 2'd2) & ~accept_message);
  assign operation_room = (operation_count_q < 2'd2) | ((operation_count_q == 2'd2) & ~accept_operation);
  assign operation_waiting = wr_valid & ~ready_q & (wr_data[1:0] != KIND_MESSAGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_count_q <= '0;
      operation_count_q <= '0;
      ready_q <= 1'b0;
      message_accepted_q <= 1'b0;
      in_flight_q <= '0;
    end else begin
      message_accepted_q <= accept_message;
      in_flight_q <= in_flight_q + 9'(message_accepted_q) - 9'(completion_sent);
      message_count_q <= message_count_q + 2'(accept_message) - 2'(admit);
      operation_count_q <= operation_count_q + 2'(accept_operation) - 2'(operation_pop);
      ready_q <= (~sweep_busy | sweep_last)
               & ((message_room & operation_room & in_flight_room) | (operation_waiting & operation_room));
    end
  end

  // C1 decode
  assign message_valid = message_count_q != 2'd0;
  assign operation_valid = operation_count_q != 2'd0;
  assign operation_first = operation_valid & (ahead_q[0] == 2'd0);
  assign operation_due = operation_first | (operation_valid & message_valid & ~table_has_free);
  assign message = message_request_t'(message_q[0]);
  assign operation = config_request_t'(50'(operation_q[0]));

  assign admit = message_valid & ~operation_first & ~config_busy & table_has_free;
  assign admit_flush = flush_q[0];
  assign bad_request = operation_due & ~config_busy & (operation.kind == KIND_BAD);
  assign config_valid = operation_due & ((operation.kind == KIND_CONFIG_WRITE) | (operation.kind == KIND_CONFIG_READ));
  assign operation_pop = bad_request | config_take;

  assign config_write = operation.kind == KIND_CONFIG_WRITE;
  assign config_address = operation.address;
  assign config_data = operation.data[24:0];
  assign message_mtu = mtu_kept_q[0] ? kept_mtu_q[0] : mtu;
  // segmentation: N = max(1, ceil(L / MTU)) packets, the last one carrying the rest
  assign length_minus_one = message.length - 24'd1;

  always_comb begin
    unique case (message_mtu)
      2'd0: begin
        admit_last_index = 16'(length_minus_one[23:9]);
        remainder = 12'(length_minus_one[8:0]);
      end
      2'd1: begin
        admit_last_index = 16'(length_minus_one[23:10]);
        remainder = 12'(length_minus_one[9:0]);
      end
      2'd2: begin
        admit_last_index = 16'(length_minus_one[23:11]);
        remainder = 12'(length_minus_one[10:0]);
      end
      default: begin
        admit_last_index = 16'(length_minus_one[23:12]);
        remainder = length_minus_one[11:0];
      end
    endcase
    admit_last_length = {1'b0, remainder} + 13'd1;
    if (message.length == '0) begin
      admit_last_index = '0;
      admit_last_length = '0;
    end
  end

  assign admit_qp = message.qp;
  assign admit_opcode = message.opcode;
  assign admit_flags = message.flags;
  assign admit_handle = message.handle;
  assign admit_mtu = message_mtu;

endmodule
