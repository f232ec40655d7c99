// Ack pipeline A1 to A4 behind the ACK queue.
// A1 waits for the base bank, A2 takes the base word overlaid with the write history, A3 applies the drop
// rules, clears the acknowledged bits, moves the base and updates the congestion window, and A4 writes the
// banks and broadcasts the new base. An ACK in A3 takes the word that A4 is writing for the same base word,
// so two ACKs of one QP back to back are processed in order.
module txs_ack
  import txs_pkg::*;
#(
  parameter int NUM_PATHS = 8
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic pause,

  // ACK queue
  input logic queue_valid,
  input logic [ACK_WIDTH-1:0] queue_data,
  output logic queue_take,

  // banks
  output logic a1_valid,
  output logic a1_urgent,
  output logic [QP_WIDTH-1:0] a1_qp,
  input logic a1_go,
  input logic [WORD_WIDTH-1:0] a2_base_word,
  output logic a4_write,
  output logic [QP_WIDTH-1:0] a4_qp,
  output logic [WORD_WIDTH-1:0] a4_base_word,
  output logic [WORD_WIDTH-1:0] a4_clear_mask,

  // base broadcast
  output logic broadcast_valid,
  output logic [QP_WIDTH-1:0] broadcast_qp,
  output logic [PSN_WIDTH-1:0] broadcast_base,

  // path feedback
  output logic feedback_valid,
  output logic [4:0] feedback_path,
  output logic feedback_ecn,
  output logic [15:0] feedback_delay,

  output logic count_drop_disabled,
  output logic count_drop_range,
  output logic empty
);

  logic a1_valid_q;
  logic [1:0] a1_wait_q;
  ack_t a1_ack_q;
  logic load;

  logic a2_valid_q;
  ack_t a2_ack_q;

  logic a3_valid_q;
  logic a3_same_word_q;
  ack_t a3_ack_q;
  logic [WORD_WIDTH-1:0] a3_word_q;

  logic a4_valid_q;
  logic a4_accept_q;
  logic a4_drop_disabled_q;
  logic a4_drop_range_q;
  logic [QP_WIDTH-1:0] a4_qp_q;
  logic [PSN_WIDTH-1:0] a4_base_q;
  logic [4:0] a4_path_q;
  logic a4_ecn_q;
  logic [15:0] a4_delay_q;
  logic [WORD_WIDTH-1:0] a4_word_q;
  logic [WORD_WIDTH-1:0] a4_mask_q;

  logic [WORD_WIDTH-1:0] word;
  logic forward;
  base_t state_forward;
  base_t state_read;
  base_t state;
  base_t state_next;
  logic [WORD_WIDTH-1:0] word_next;
  logic [PSN_WIDTH-1:0] distance;
  logic in_range;
  logic accept;
  logic drop_disabled;
  logic drop_range;
  logic [2:0] window_bits;
  logic crossing;
  logic [5:0] base_bit;
  logic [5:0] cumulative_bit;
  logic [WORD_WIDTH-1:0] below_cumulative;
  logic [WORD_WIDTH-1:0] from_base;
  logic [WORD_WIDTH-1:0] range_mask;
  logic [WORD_WIDTH-1:0] selective;
  logic [5:0] selective_shift;
  logic [WORD_WIDTH-1:0] selective_mask;

  logic a1_clk;
  logic a2_clk;
  logic a3_clk;
  logic a4_clk;

  // A1: hold the ACK until the bank is granted
  assign load = queue_valid & ~pause & (~a1_valid_q | a1_go);
  assign queue_take = load;
  assign a1_valid = a1_valid_q;
  assign a1_urgent = a1_wait_q == 2'd2;
  assign a1_qp = a1_ack_q.qp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid_q <= 1'b0;
      a1_wait_q <= '0;
      a2_valid_q <= 1'b0;
      a3_valid_q <= 1'b0;
      a4_valid_q <= 1'b0;
      a4_accept_q <= 1'b0;
      a4_drop_disabled_q <= 1'b0;
      a4_drop_range_q <= 1'b0;
    end else begin
      a1_valid_q <= load | (a1_valid_q & ~a1_go);
      if (load) begin
        a1_wait_q <= '0;
      end else if (a1_valid_q & ~a1_go) begin
        a1_wait_q <= a1_wait_q + 2'd1;
      end
      a2_valid_q <= a1_go;
      a3_valid_q <= a2_valid_q;
      a4_valid_q <= a3_valid_q;
      a4_accept_q <= a3_valid_q & accept;
      a4_drop_disabled_q <= a3_valid_q & drop_disabled;
      a4_drop_range_q <= a3_valid_q & drop_range;
    end
  end

  // stage data, clocked only when the stage takes an ACK
  txs_clock_gate u_a1_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(a1_clk)
  );

  txs_clock_gate u_a2_gate (
    .clk(clk),
    .enable(a1_go),
    .test_enable(scan_en),
    .gated_clk(a2_clk)
  );

  txs_clock_gate u_a3_gate (
    .clk(clk),
    .enable(a2_valid_q),
    .test_enable(scan_en),
    .gated_clk(a3_clk)
  );

  txs_clock_gate u_a4_gate (
    .clk(clk),
    .enable(a3_valid_q),
    .test_enable(scan_en),
    .gated_clk(a4_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_ack_q <= ack_t'(queue_data);
  end

  always_ff @(posedge a2_clk) begin
    a2_ack_q <= a1_ack_q;
  end

  // A2: the overlaid base word
  always_ff @(posedge a3_clk) begin
    a3_ack_q <= a2_ack_q;
    a3_word_q <= a2_base_word;
    a3_same_word_q <= a2_ack_q.qp[QP_WIDTH-1:1] == a3_ack_q.qp[QP_WIDTH-1:1];
  end

  // A3: drop rules, with the distance to both candidate bases taken at once
  assign forward = a3_same_word_q & a4_accept_q;
  assign word = forward ? a4_word_q : a3_word_q;
  assign state_forward = a3_ack_q.qp[0] ? base_t'(a4_word_q[63:32]) : base_t'(a4_word_q[31:0]);
  assign state_read = a3_ack_q.qp[0] ? base_t'(a3_word_q[63:32]) : base_t'(a3_word_q[31:0]);
  assign state = forward ? state_forward : state_read;
  assign distance = forward ? a3_ack_q.cumulative - state_forward.base : a3_ack_q.cumulative - state_read.base;
  assign in_range = ~distance[PSN_WIDTH-1] & (distance[PSN_WIDTH-2:7] == '0) & (~distance[6] | (distance[5:0] == '0));
  assign drop_disabled = ~state.enabled;
  assign drop_range = state.enabled & ~in_range;
  assign accept = state.enabled & in_range;

  // A3: a window is acknowledged when base >> k changes, with 2^k the first power of two not below cwnd
  always_comb begin
    window_bits = 3'd0;
    for (int bits = 0; bits < 6; bits++) begin
      if (state.cwnd > WINDOW_WIDTH'(1 << bits)) begin
        window_bits = 3'(bits + 1);
      end
    end
  end

  assign crossing = (state.base >> window_bits) != (a3_ack_q.cumulative >> window_bits);

  always_comb begin
    state_next = state;
    state_next.base = a3_ack_q.cumulative;
    if (crossing) begin
      if (a3_ack_q.ecn) begin
        state_next.cwnd = (state.cwnd > WINDOW_WIDTH'(1)) ? (state.cwnd >> 1) : WINDOW_WIDTH'(1);
      end else if (state.cwnd < WINDOW_MAX) begin
        state_next.cwnd = state.cwnd + WINDOW_WIDTH'(1);
      end
    end
  end

  assign word_next = a3_ack_q.qp[0] ? {state_next, word[31:0]} : {word[63:32], state_next};

  // A3: bits from base up to the cumulative PSN, and the selective bits above it, modulo 64
  assign base_bit = state.base[5:0];
  assign cumulative_bit = a3_ack_q.cumulative[5:0];
  assign below_cumulative = (WORD_WIDTH'(1) << cumulative_bit) - WORD_WIDTH'(1);
  assign from_base = ~((WORD_WIDTH'(1) << base_bit) - WORD_WIDTH'(1));

  always_comb begin
    if (distance[6]) begin
      range_mask = '1;
    end else if (base_bit < cumulative_bit) begin
      range_mask = from_base & below_cumulative;
    end else if (base_bit > cumulative_bit) begin
      range_mask = from_base | below_cumulative;
    end else begin
      range_mask = '0;
    end
  end

  // selective bits at PSN base + 64 and above fall inside the range mask, so they need no limit
  assign selective = {32'd0, a3_ack_q.selective};
  assign selective_shift = cumulative_bit + 6'd1;
  assign selective_mask = (selective << selective_shift) | (selective >> (7'd64 - {1'b0, selective_shift}));

  // A4
  always_ff @(posedge a4_clk) begin
    a4_qp_q <= a3_ack_q.qp;
    a4_base_q <= a3_ack_q.cumulative;
    a4_path_q <= a3_ack_q.path;
    a4_ecn_q <= a3_ack_q.ecn;
    a4_delay_q <= a3_ack_q.delay;
    a4_word_q <= word_next;
    a4_mask_q <= range_mask | selective_mask;
  end

  assign a4_write = a4_accept_q;
  assign a4_qp = a4_qp_q;
  assign a4_base_word = a4_word_q;
  assign a4_clear_mask = a4_mask_q;

  assign broadcast_valid = a4_accept_q;
  assign broadcast_qp = a4_qp_q;
  assign broadcast_base = a4_base_q;

  assign feedback_valid = a4_valid_q & ({1'b0, a4_path_q} < 6'(NUM_PATHS));
  assign feedback_path = a4_path_q;
  assign feedback_ecn = a4_ecn_q;
  assign feedback_delay = a4_delay_q;

  assign count_drop_disabled = a4_drop_disabled_q;
  assign count_drop_range = a4_drop_range_q;
  assign empty = ~(a1_valid_q | a2_valid_q | a3_valid_q | a4_valid_q);

endmodule
