// Configuration registers, event counters and the sequencing of configuration operations.
// Once an operation reaches decode and both pipelines are empty, operations are taken at one per cycle: a
// register write takes effect and a register read is sampled as it is taken, and QP state goes down C2 to
// C5. A QP_CONTROL write whose QP still has messages in the table waits in a register of its own while they
// are flushed through the pipeline in order. A message behind the operations is decoded as soon as it
// reaches the head.
module txs_config
  import txs_pkg::*;
#(
  parameter int NUM_PATHS = 8
) (
  input logic clk,
  input logic rst_n,

  // operation at the head of the work request buffer
  input logic head_valid,
  input logic head_write,
  input logic [15:0] head_address,
  input logic [24:0] head_data,
  output logic take,
  output logic busy,

  // sequencing
  input logic pipe_empty,
  input logic ack_empty,
  input logic pick_valid,
  input logic ack_load,
  input logic config_in_flight,
  input logic qp_present,
  input logic flush_pending_any,
  input logic readback_can_reserve,
  output logic stop_pick,
  output logic stop_ack,
  output logic flow,
  output logic issue,
  output logic issue_write,
  output logic [15:0] issue_address,
  output logic [24:0] issue_data,
  output logic readback_reserve,
  output logic mark_flush,
  output logic [QP_WIDTH-1:0] mark_qp,

  // register read of the operation taken now
  output logic [31:0] register_data,

  // registers
  output logic [NUM_PATHS*8-1:0] weights,
  output logic [WINDOW_WIDTH-1:0] window_limit,
  output logic [1:0] mtu,
  output logic [WINDOW_WIDTH-1:0] cwnd_init,

  // path state for read-back
  input logic [NUM_PATHS*3-1:0] level,
  input logic [NUM_PATHS*8-1:0] credit,
  input logic [NUM_PATHS*16-1:0] delay_estimate,
  input logic [NUM_PATHS*32-1:0] packets,

  // counted events
  input logic count_bad_request,
  input logic count_drop_disabled,
  input logic count_drop_range,
  input logic count_qp_error,
  input logic count_flushed,
  input logic count_descriptor
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FLOW,
    FLUSH_WAIT
  } state_t;

  localparam int COUNTERS = 6;

  state_t state_q;
  logic deferred_q;
  logic [15:0] deferred_address_q;
  logic [24:0] deferred_data_q;
  logic defer;
  logic head_qp_region;
  logic head_control;
  logic head_ready;
  logic register_write;
  logic [5:0] path_select;
  logic path_exists;
  logic [COUNTERS-1:0] counter_event;
  logic [31:0] counter_q [COUNTERS];

  // the operation at the head
  assign head_qp_region = head_address[15:13] == QP_REGION;
  assign head_control = head_write & head_qp_region & (head_address[2:0] == OFFSET_CONTEXT_LOW);

  // a read needs a read-back slot, and a QP read also waits for the writes before it to settle
  assign head_ready = head_write | (readback_can_reserve & (~head_qp_region | pipe_empty));

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      unique case (state_q)
        // A packet picked or an ACK loaded in this cycle would run beside the operations, sharing the
        // base write port and the QP compares with them, so the flow then waits for it to drain.
        IDLE: begin
          if (head_valid) begin
            state_q <= (pipe_empty & ack_empty & ~pick_valid & ~ack_load) ? FLOW : DRAIN;
          end
        end
        DRAIN: begin
          if (pipe_empty & ack_empty) begin
            state_q <= FLOW;
          end
        end
        FLOW: begin
          if (defer) begin
            state_q <= FLUSH_WAIT;
          end else if (!deferred_q & !head_valid) begin
            state_q <= IDLE;
          end
        end
        FLUSH_WAIT: begin
          if (!flush_pending_any) begin
            state_q <= DRAIN;
          end
        end
      endcase
    end
  end

  assign flow = state_q == FLOW;
  // a message at the head is decoded in the cycle the flow ends
  assign busy = (state_q != IDLE) & ~(flow & ~deferred_q & ~head_valid);
  assign stop_pick = (state_q == DRAIN) | flow;
  assign stop_ack = (state_q == DRAIN) | flow | (state_q == FLUSH_WAIT) | config_in_flight;
  // the head is taken without waiting for the table compare, which only decides where it goes
  assign take = flow & ~deferred_q & head_valid & head_ready;
  assign defer = take & head_control & qp_present;
  assign issue = flow & (deferred_q | (take & ~(head_control & qp_present)));
  assign issue_write = deferred_q | head_write;
  assign issue_address = deferred_q ? deferred_address_q : head_address;
  assign issue_data = deferred_q ? deferred_data_q : head_data;
  assign readback_reserve = take & ~head_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_q <= 1'b0;
    end else if (defer) begin
      deferred_q <= 1'b1;
    end else if (flow) begin
      deferred_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (defer) begin
      deferred_address_q <= head_address;
      deferred_data_q <= head_data;
    end
  end

  // a QP_CONTROL write marks its QP in the table and in the completion buffer when it is taken
  assign mark_flush = take & head_control;
  assign mark_qp = head_address[12:3];

  assign register_write = take & head_write & ~head_qp_region;

  // registers, written as the operation is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        weights[path*8 +: 8] <= PATH_WEIGHT_RESET;
      end
      window_limit <= WINDOW_LIMIT_RESET;
      mtu <= MTU_RESET;
      cwnd_init <= CWND_INIT_RESET;
    end else if (register_write) begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        if (head_address == ADDRESS_PATH_WEIGHT + 16'(path)) begin
          weights[path*8 +: 8] <= head_data[7:0];
        end
      end
      if (head_address == ADDRESS_WINDOW_LIMIT) begin
        window_limit <= clamp_window(head_data[6:0]);
      end
      if (head_address == ADDRESS_MTU) begin
        mtu <= head_data[1:0];
      end
      if (head_address == ADDRESS_CWND_INIT) begin
        cwnd_init <= clamp_window(head_data[6:0]);
      end
    end
  end

  // counters
  assign counter_event = {count_descriptor, count_flushed, count_qp_error, count_drop_range, count_drop_disabled, count_bad_request};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (!rst_n) begin
        counter_q[counter] <= '0;
      end else if (counter_event[counter]) begin
        counter_q[counter] <= counter_q[counter] + 32'd1;
      end
    end
  end

  // register read-back, sampled as the operation is taken
  assign path_select = head_address[5:0];
  assign path_exists = path_select < 6'(NUM_PATHS);

  always_comb begin
    register_data = '0;
    if (head_address[15:8] == 8'h00) begin
      if (path_exists) begin
        unique case ({head_address[15:6], 6'd0})
          ADDRESS_PATH_WEIGHT: register_data = {24'd0, weights[path_select*8 +: 8]};
          ADDRESS_PATH_STATE: register_data = {delay_estimate[path_select*16 +: 16], credit[path_select*8 +: 8], 5'd0, level[path_select*3 +: 3]};
          ADDRESS_PATH_PACKETS: register_data = packets[path_select*32 +: 32];
          default: register_data = '0;
        endcase
      end
    end else begin
      unique case (head_address)
        ADDRESS_WINDOW_LIMIT: register_data = {25'd0, window_limit};
        ADDRESS_MTU: register_data = {30'd0, mtu};
        ADDRESS_CWND_INIT: register_data = {25'd0, cwnd_init};
        ADDRESS_BAD_REQUEST: register_data = counter_q[0];
        ADDRESS_ACK_DROP_DISABLED: register_data = counter_q[1];
        ADDRESS_ACK_DROP_RANGE: register_data = counter_q[2];
        ADDRESS_QP_ERROR: register_data = counter_q[3];
        ADDRESS_FLUSHED: register_data = counter_q[4];
        ADDRESS_DESCRIPTORS: register_data = counter_q[5];
        default: register_data = '0;
      endcase
    end
  end

endmodule
