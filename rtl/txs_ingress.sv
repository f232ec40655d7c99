// West port and C1 decode of work requests.
// Accepted requests wait in a three-entry buffer behind a registered wr_ready, which does not depend on
// the decode. Every message is counted from its transfer to the transfer of its completion, so wr_ready
// drops before a 257th message could be in flight, and the completion buffer, which frees an entry before
// its completion leaves, always has an entry for a message already accepted. In C1 a message is admitted
// into the message table once an entry is free, a request of kind 3 is counted and dropped, and a
// configuration operation waits for the config unit to take it.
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
  output logic config_valid,
  output logic config_write,
  output logic [15:0] config_address,
  output logic [24:0] config_data,

  output logic bad_request
);

  localparam int SLOTS = 3;

  logic [REQUEST_WIDTH-1:0] slot_q [SLOTS];
  logic [1:0] count_q;
  logic [1:0] write_slot;
  logic ready_q;
  logic message_accepted_q;
  logic [8:0] in_flight_q;
  logic in_flight_room;
  logic accept;
  logic pop;
  logic head_valid;
  logic head_config;
  message_request_t message;
  config_request_t operation;
  logic [23:0] length_minus_one;
  logic [11:0] remainder;

  assign wr_ready = ready_q;
  assign accept = wr_valid & ready_q;

  // skid buffer: the head always sits in slot 0, so the decode reads flops; with three slots, ready needs
  // this cycle's transfer but not this cycle's decode
  assign write_slot = count_q - 2'(pop);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (accept & (write_slot == 2'(slot))) begin
        slot_q[slot] <= wr_data;
      end else if (pop & (slot < SLOTS - 1)) begin
        slot_q[slot] <= slot_q[(slot < SLOTS - 1) ? slot + 1 : slot];
      end
    end
  end

  // messages between acceptance and completion; a transfer in this cycle is assumed whenever ready is high
  assign in_flight_room = (in_flight_q + 9'(message_accepted_q) + 9'(ready_q)) < 9'd256;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ready_q <= 1'b0;
      message_accepted_q <= 1'b0;
      in_flight_q <= '0;
    end else begin
      message_accepted_q <= accept & (wr_data[1:0] == KIND_MESSAGE);
      in_flight_q <= in_flight_q + 9'(message_accepted_q) - 9'(completion_sent);
      count_q <= count_q + 2'(accept) - 2'(pop);
      ready_q <= (~sweep_busy | sweep_last) & ((count_q < 2'd2) | ((count_q == 2'd2) & ~accept)) & in_flight_room;
    end
  end

  // C1 decode
  assign head_valid = count_q != '0;
  assign message = message_request_t'(slot_q[0]);
  assign operation = config_request_t'(slot_q[0][$bits(config_request_t)-1:0]);
  assign head_config = (message.kind == KIND_CONFIG_WRITE) | (message.kind == KIND_CONFIG_READ);

  assign admit = head_valid & ~config_busy & (message.kind == KIND_MESSAGE) & table_has_free;
  assign bad_request = head_valid & ~config_busy & (message.kind == KIND_BAD);
  assign config_valid = head_valid & head_config;
  assign pop = admit | bad_request | config_take;

  assign config_write = operation.kind == KIND_CONFIG_WRITE;
  assign config_address = operation.address;
  assign config_data = operation.data[24:0];

  // segmentation: N = max(1, ceil(L / MTU)) packets, the last one carrying the rest
  assign length_minus_one = message.length - 24'd1;

  always_comb begin
    unique case (mtu)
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
  assign admit_mtu = mtu;

endmodule
