// Configuration registers, event counters and the sequencing of configuration operations.
// An operation waits in its slot until both pipelines are empty, then goes down C2 to C5 alone, and at C5
// a register write takes effect and a read leaves for the completion buffer. A QP_CONTROL write first
// flushes its QP: the QP's recorded completions are marked done as flushed, its messages still in the
// table are flushed through the pipeline in order, and only then are its context, base and outstanding
// bits rewritten.
module txs_config
  import txs_pkg::*;
#(
  parameter int NUM_PATHS = 16
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // operation from C1
  input logic load,
  input logic load_write,
  input logic [15:0] load_address,
  input logic [24:0] load_data,
  output logic busy,
  output logic operation_write,
  output logic [15:0] operation_address,
  output logic [24:0] operation_data,

  // sequencing
  input logic pipe_empty,
  input logic ack_empty,
  input logic flush_pending_any,
  input logic readback_can_reserve,
  input logic done,
  output logic stop_pick,
  output logic stop_ack,
  output logic issue,
  output logic readback_reserve,
  output logic mark_flush,
  output logic [QP_WIDTH-1:0] mark_qp,
  output logic unblock_all,

  // registers
  output logic [NUM_PATHS*8-1:0] weights,
  output logic [WINDOW_WIDTH-1:0] window_limit,
  output logic [1:0] mtu,
  output logic [WINDOW_WIDTH-1:0] cwnd_init,
  output logic [31:0] register_data,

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
    FLUSH_DRAIN,
    FLUSH_WAIT,
    DRAIN,
    ISSUED
  } state_t;

  localparam int COUNTERS = 6;

  state_t state_q;
  logic slot_clk;
  logic register_clk;
  logic register_write;
  logic [5:0] path_select;
  logic path_exists;
  logic [COUNTERS-1:0] counter_event;
  logic [31:0] counter_q [COUNTERS];

  // operation slot
  txs_clock_gate u_slot_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    operation_write <= load_write;
    operation_address <= load_address;
    operation_data <= load_data;
  end

  assign mark_qp = operation_address[12:3];

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (load) begin
            state_q <= (load_write & (load_address[15:13] == QP_REGION) & (load_address[2:0] == OFFSET_CONTEXT_LOW))
                     ? FLUSH_DRAIN : DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (mark_flush) begin
            state_q <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (!flush_pending_any) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (issue) begin
            state_q <= ISSUED;
          end
        end
        ISSUED: begin
          if (done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = state_q != IDLE;
  assign stop_pick = (state_q == FLUSH_DRAIN) | (state_q == DRAIN) | (state_q == ISSUED);
  assign stop_ack = (state_q == FLUSH_DRAIN) | (state_q == DRAIN) | (state_q == ISSUED);
  assign mark_flush = (state_q == FLUSH_DRAIN) & pipe_empty & ack_empty;
  assign issue = (state_q == DRAIN) & pipe_empty & ack_empty & (operation_write | readback_can_reserve);
  assign readback_reserve = issue & ~operation_write;
  assign register_write = done & operation_write;
  assign unblock_all = register_write & (operation_address == ADDRESS_WINDOW_LIMIT);

  // registers
  txs_clock_gate u_register_gate (
    .clk(clk),
    .enable(register_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        weights[path*8 +: 8] <= PATH_WEIGHT_RESET;
      end
      window_limit <= WINDOW_LIMIT_RESET;
      mtu <= MTU_RESET;
      cwnd_init <= CWND_INIT_RESET;
    end else begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        if (operation_address == ADDRESS_PATH_WEIGHT + 16'(path)) begin
          weights[path*8 +: 8] <= operation_data[7:0];
        end
      end
      if (operation_address == ADDRESS_WINDOW_LIMIT) begin
        window_limit <= clamp_window(operation_data[6:0]);
      end
      if (operation_address == ADDRESS_MTU) begin
        mtu <= operation_data[1:0];
      end
      if (operation_address == ADDRESS_CWND_INIT) begin
        cwnd_init <= clamp_window(operation_data[6:0]);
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

  // register read-back
  assign path_select = operation_address[5:0];
  assign path_exists = path_select < 6'(NUM_PATHS);

  always_comb begin
    register_data = '0;
    if (operation_address[15:8] == 8'h00) begin
      if (path_exists) begin
        unique case ({operation_address[15:6], 6'd0})
          ADDRESS_PATH_WEIGHT: register_data = {24'd0, weights[path_select*8 +: 8]};
          ADDRESS_PATH_STATE: register_data = {delay_estimate[path_select*16 +: 16], credit[path_select*8 +: 8], 5'd0, level[path_select*3 +: 3]};
          ADDRESS_PATH_PACKETS: register_data = packets[path_select*32 +: 32];
          default: register_data = '0;
        endcase
      end
    end else begin
      unique case (operation_address)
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
