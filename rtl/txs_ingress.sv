// West port and C1 decode of work requests.
// Accepted requests wait in a four-entry buffer behind a registered wr_ready, which does not depend on the
// decode. Messages may take three entries and wait for the 256-message in-flight limit, so the fourth entry
// and the in-flight count never hold back a configuration operation or a request of kind 3: one presented
// while wr_ready is low raises wr_ready in the next cycle. In C1 the head message is admitted into the
// message table once an entry is free. While the table is full, the first request that is not a message is
// decoded ahead of the messages before it. A QP_CONTROL write so decoded marks those of its QP to be flushed
// on admission, and an MTU write leaves them the MTU they were accepted with.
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

  localparam int SLOTS = 4;
  localparam int MESSAGE_SLOTS = 3;
  localparam int OPERATION_WIDTH = 2 + 16 + 25;

  logic [REQUEST_WIDTH-1:0] slot_q [MESSAGE_SLOTS];
  logic [OPERATION_WIDTH-1:0] last_slot_q;
  logic [MESSAGE_SLOTS-1:0] flush_q;
  logic [MESSAGE_SLOTS-1:0] mtu_kept_q;
  logic [1:0] kept_mtu_q [MESSAGE_SLOTS];
  logic mtu_write;
  logic [1:0] message_mtu;
  logic [2:0] count_q;
  logic [2:0] write_slot;
  logic ready_q;
  logic message_accepted_q;
  logic [8:0] in_flight_q;
  logic in_flight_room;
  logic message_room;
  logic operation_room;
  logic operation_waiting;
  logic accept;
  logic pop;
  logic [1:0] remove_slot;
  logic [SLOTS-1:0] occupied;
  logic [MESSAGE_SLOTS-1:0] operation_slot;
  logic head_blocked;
  logic chosen_valid;
  logic [1:0] chosen_slot;
  logic [OPERATION_WIDTH-1:0] chosen;
  logic [1:0] chosen_kind;
  message_request_t message;
  config_request_t operation;
  logic [23:0] length_minus_one;
  logic [11:0] remainder;

  assign wr_ready = ready_q;
  assign accept = wr_valid & ready_q;

  // buffer: the head always sits in slot 0, so the decode reads flops; a request taken from slot n moves
  // the slots above it down, and only operations reach the last slot
  assign write_slot = count_q - 3'(pop);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MESSAGE_SLOTS; slot++) begin
      if (accept & (write_slot == 3'(slot))) begin
        slot_q[slot] <= wr_data;
      end else if (pop & (2'(slot) >= remove_slot)) begin
        if (slot < MESSAGE_SLOTS - 1) begin
          slot_q[slot] <= slot_q[(slot < MESSAGE_SLOTS - 1) ? slot + 1 : slot];
        end else begin
          slot_q[slot][OPERATION_WIDTH-1:0] <= last_slot_q;
        end
      end
    end
    if (accept & (write_slot == 3'(MESSAGE_SLOTS))) begin
      last_slot_q <= wr_data[OPERATION_WIDTH-1:0];
    end
  end

  // messages passed by a QP_CONTROL write of their QP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= '0;
    end else begin
      for (int slot = 0; slot < MESSAGE_SLOTS; slot++) begin
        if (accept & (write_slot == 3'(slot))) begin
          flush_q[slot] <= 1'b0;
        end else if (pop & (2'(slot) >= remove_slot)) begin
          flush_q[slot] <= (slot < MESSAGE_SLOTS - 1) ? flush_q[(slot < MESSAGE_SLOTS - 1) ? slot + 1 : slot] : 1'b0;
        end else if (mark_flush & (2'(slot) < remove_slot) & (slot_q[slot][11:2] == mark_qp)) begin
          flush_q[slot] <= 1'b1;
        end
      end
    end
  end

  // messages passed by an MTU write keep the MTU of their acceptance
  assign mtu_write = config_take & config_write & (config_address == ADDRESS_MTU);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mtu_kept_q <= '0;
    end else begin
      for (int slot = 0; slot < MESSAGE_SLOTS; slot++) begin
        if (accept & (write_slot == 3'(slot))) begin
          mtu_kept_q[slot] <= 1'b0;
        end else if (pop & (2'(slot) >= remove_slot)) begin
          mtu_kept_q[slot] <= (slot < MESSAGE_SLOTS - 1) ? mtu_kept_q[(slot < MESSAGE_SLOTS - 1) ? slot + 1 : slot] : 1'b0;
        end else if (mtu_write & (2'(slot) < remove_slot)) begin
          mtu_kept_q[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MESSAGE_SLOTS - 1; slot++) begin
      if (pop & (2'(slot) >= remove_slot)) begin
        kept_mtu_q[slot] <= kept_mtu_q[slot + 1];
      end else if (mtu_write & (2'(slot) < remove_slot) & ~mtu_kept_q[slot]) begin
        kept_mtu_q[slot] <= mtu;
      end
    end
    if (mtu_write & (2'(MESSAGE_SLOTS - 1) < remove_slot) & ~mtu_kept_q[MESSAGE_SLOTS - 1]) begin
      kept_mtu_q[MESSAGE_SLOTS - 1] <= mtu;
    end
  end

  // ready: messages need a free message slot and in-flight room, and an operation that waits at the port
  // needs only a free slot. A transfer in this cycle is assumed whenever ready is high.
  assign in_flight_room = (in_flight_q + 9'(message_accepted_q) + 9'(ready_q)) < 9'd256;
  assign message_room = (count_q < 3'd2) | ((count_q == 3'd2) & ~accept);
  assign operation_room = (count_q < 3'd3) | ((count_q == 3'd3) & ~accept);
  assign operation_waiting = wr_valid & ~ready_q & (wr_data[1:0] != KIND_MESSAGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ready_q <= 1'b0;
      message_accepted_q <= 1'b0;
      in_flight_q <= '0;
    end else begin
      message_accepted_q <= accept & (wr_data[1:0] == KIND_MESSAGE);
      in_flight_q <= in_flight_q + 9'(message_accepted_q) - 9'(completion_sent);
      count_q <= count_q + 3'(accept) - 3'(pop);
      ready_q <= (~sweep_busy | sweep_last) & ((message_room & in_flight_room) | (operation_waiting & operation_room));
    end
  end

  // C1 decode: the head, or the first request that is not a message while the head waits for the table
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      occupied[slot] = count_q > 3'(slot);
    end
    for (int slot = 0; slot < MESSAGE_SLOTS; slot++) begin
      operation_slot[slot] = slot_q[slot][1:0] != KIND_MESSAGE;
    end
  end

  assign head_blocked = occupied[0] & ~operation_slot[0] & ~table_has_free;

  always_comb begin
    chosen_valid = 1'b1;
    chosen_slot = 2'd0;
    if (occupied[0] & operation_slot[0]) begin
      chosen_slot = 2'd0;
    end else if (head_blocked & occupied[1] & operation_slot[1]) begin
      chosen_slot = 2'd1;
    end else if (head_blocked & occupied[2] & operation_slot[2]) begin
      chosen_slot = 2'd2;
    end else if (head_blocked & occupied[3]) begin
      chosen_slot = 2'd3;
    end else begin
      chosen_valid = 1'b0;
    end
  end

  always_comb begin
    unique case (chosen_slot)
      2'd0: chosen = slot_q[0][OPERATION_WIDTH-1:0];
      2'd1: chosen = slot_q[1][OPERATION_WIDTH-1:0];
      2'd2: chosen = slot_q[2][OPERATION_WIDTH-1:0];
      default: chosen = last_slot_q;
    endcase
  end

  assign message = message_request_t'(slot_q[0]);
  assign operation = config_request_t'(50'(chosen));
  assign chosen_kind = chosen[1:0];

  assign admit = occupied[0] & ~operation_slot[0] & ~config_busy & table_has_free;
  assign admit_flush = flush_q[0];
  assign message_mtu = mtu_kept_q[0] ? kept_mtu_q[0] : mtu;
  assign bad_request = chosen_valid & ~config_busy & (chosen_kind == KIND_BAD);
  assign config_valid = chosen_valid & ((chosen_kind == KIND_CONFIG_WRITE) | (chosen_kind == KIND_CONFIG_READ));
  assign pop = admit | bad_request | config_take;
  assign remove_slot = admit ? 2'd0 : chosen_slot;

  assign config_write = operation.kind == KIND_CONFIG_WRITE;
  assign config_address = operation.address;
  assign config_data = operation.data[24:0];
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
