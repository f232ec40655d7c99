// Wakarusa-TXS multipath RDMA transmit scheduler.
// Work requests from the west are segmented into packets, each packet passes the window check of its QP,
// gets its PSN and a path, and leaves east as a descriptor. ACKs from the north cross from rx_clk through
// the ACK queue, free the window and feed congestion back to the spray selector, and message completions
// and configuration read-back leave north in order per QP.
module wakarusa_txs
  import txs_pkg::*;
#(
  parameter int NUM_PATHS = 8
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic rx_clk,
  input logic rx_rst_n,

  input logic wr_valid,
  output logic wr_ready,
  // bits above the request fields belong to the packet builder
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [255:0] wr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic desc_valid,
  input logic desc_ready,
  output logic [127:0] desc_data,

  input logic ack_valid,
  output logic ack_ready,
  input logic [127:0] ack_data,

  output logic cpl_valid,
  input logic cpl_ready,
  output logic [63:0] cpl_data,

  input logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // sweep
  logic sweep_busy;
  logic sweep_last;

  // admission
  logic table_has_free;
  logic admit;
  logic admit_flush;
  logic [QP_WIDTH-1:0] admit_qp;
  logic [3:0] admit_opcode;
  logic [5:0] admit_flags;
  logic [31:0] admit_handle;
  logic [1:0] admit_mtu;
  logic [COUNT_WIDTH-1:0] admit_last_index;
  logic [PACKET_LENGTH_WIDTH-1:0] admit_last_length;
  logic bad_request;

  // configuration
  logic config_busy;
  logic config_valid;
  logic config_take;
  logic config_write;
  logic [15:0] config_address;
  logic [24:0] config_data;
  logic config_flow;
  logic config_issue;
  logic issue_write;
  logic [15:0] issue_address;
  logic [24:0] issue_data;
  logic config_in_flight;
  logic stop_pick;
  logic stop_ack;
  logic mark_flush;
  logic [QP_WIDTH-1:0] mark_qp;
  logic qp_present;
  logic flush_pending_any;
  logic [NUM_PATHS*8-1:0] weights;
  logic [WINDOW_WIDTH-1:0] window_limit;
  logic [1:0] mtu;
  logic [WINDOW_WIDTH-1:0] cwnd_init;
  logic [31:0] register_data;

  // issue pick
  logic pick_enable;
  logic pick_valid;
  logic [ENTRY_WIDTH-1:0] pick_entry;
  logic [QP_WIDTH-1:0] pick_qp;
  logic [COUNT_WIDTH-1:0] pick_index;
  logic pick_last;
  logic pick_flush;

  // window and message table
  logic pipe_empty;
  logic check_fail;
  logic check_park;
  logic [QP_WIDTH-1:0] check_qp;
  logic [ENTRY_WIDTH-1:0] check_entry;
  logic [COUNT_WIDTH-1:0] check_index;
  logic [QP_WIDTH-1:0] c3_qp;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [3:0] read_opcode;
  logic [5:0] read_flags;
  logic [31:0] read_handle;
  logic [1:0] read_mtu;
  logic [ENTRY_WIDTH-1:0] c3_entry;
  logic [COUNT_WIDTH-1:0] c3_last_index;
  logic [PACKET_LENGTH_WIDTH-1:0] read_last_length;
  logic [ENTRY_WIDTH-1:0] finish_entry;
  logic retire;
  logic completion_write;
  logic [COMPLETION_INDEX_WIDTH-1:0] completion_write_index;
  logic [COMPLETION_INDEX_WIDTH-1:0] completion_index;

  // banks
  logic c2_request;
  logic [QP_WIDTH-1:0] c2_qp;
  logic c2_packet;
  logic c2_config;
  logic c2_stall;
  context_t c3_context;
  logic [WORD_WIDTH-1:0] c3_base_word;
  logic [WORD_WIDTH-1:0] c3_bitmap;
  logic [QP_WIDTH-1:0] c5_qp;
  logic c5_context_write;
  context_t c5_context;
  logic c5_base_write;
  logic [WORD_WIDTH-1:0] c5_base_word;
  logic c5_bitmap_write;
  logic [WORD_WIDTH-1:0] c5_bitmap_data;
  logic [WORD_WIDTH-1:0] c5_bitmap_mask;
  logic a1_valid;
  logic a1_urgent;
  logic [QP_WIDTH-1:0] a1_qp;
  logic a1_go;
  logic [WORD_WIDTH-1:0] a2_base_word;
  logic a4_write;
  logic [QP_WIDTH-1:0] a4_qp;
  logic [WORD_WIDTH-1:0] a4_base_word;
  logic [WORD_WIDTH-1:0] a4_clear_mask;

  // spray
  logic take;
  logic [4:0] path;
  logic feedback_valid;
  logic [4:0] feedback_path;
  logic feedback_ecn;
  logic [15:0] feedback_delay;
  logic [NUM_PATHS*3-1:0] path_level;
  logic [NUM_PATHS*8-1:0] path_credit;
  logic [NUM_PATHS*16-1:0] path_delay;
  logic [NUM_PATHS*32-1:0] path_packets;

  // descriptor queue
  logic descriptor_reserve;
  logic descriptor_cancel;
  logic descriptor_can_reserve;
  logic descriptor_push;
  logic [127:0] descriptor_data;

  // completion buffer
  logic allocate;
  logic [QP_WIDTH-1:0] allocate_qp;
  logic [MSN_WIDTH-1:0] allocate_msn;
  logic [3:0] allocate_opcode;
  logic allocate_last;
  logic [7:0] allocate_last_psn;
  logic allocate_flushed;
  logic [COMPLETION_INDEX_WIDTH-1:0] allocate_index;
  logic record;
  logic [COMPLETION_INDEX_WIDTH-1:0] record_index;
  logic [7:0] record_last_psn;
  logic flush_index_valid;
  logic [COMPLETION_INDEX_WIDTH-1:0] flush_index;
  logic readback_reserve;
  logic readback_can_reserve;
  logic readback_push;
  logic [15:0] readback_address;
  logic [31:0] readback_data;

  // ack path
  logic queue_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] queue_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic queue_take;
  logic broadcast_valid;
  logic [QP_WIDTH-1:0] broadcast_qp;
  logic [PSN_WIDTH-1:0] broadcast_base;
  logic ack_empty;

  // counted events
  logic count_drop_disabled;
  logic count_drop_range;
  logic count_qp_error;
  logic count_descriptor;
  logic flushed_sent_q;
  logic completion_sent_q;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  txs_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sweep_busy(sweep_busy),
    .sweep_last(sweep_last),
    .completion_sent(completion_sent_q),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data[REQUEST_WIDTH-1:0]),
    .table_has_free(table_has_free),
    .mtu(mtu),
    .admit(admit),
    .admit_flush(admit_flush),
    .admit_qp(admit_qp),
    .admit_opcode(admit_opcode),
    .admit_flags(admit_flags),
    .admit_handle(admit_handle),
    .admit_mtu(admit_mtu),
    .admit_last_index(admit_last_index),
    .admit_last_length(admit_last_length),
    .config_busy(config_busy),
    .config_take(config_take),
    .mark_flush(mark_flush),
    .mark_qp(mark_qp),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .bad_request(bad_request)
  );

  txs_message_table u_message_table (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .admit(admit),
    .admit_flush(admit_flush),
    .admit_qp(admit_qp),
    .admit_opcode(admit_opcode),
    .admit_flags(admit_flags),
    .admit_handle(admit_handle),
    .admit_mtu(admit_mtu),
    .admit_last_index(admit_last_index),
    .admit_last_length(admit_last_length),
    .has_free(table_has_free),
    .pick_enable(pick_enable),
    .descriptor_can_reserve(descriptor_can_reserve),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .pick_qp(pick_qp),
    .pick_index(pick_index),
    .pick_last(pick_last),
    .pick_flush(pick_flush),
    .c3_qp(c3_qp),
    .c3_entry(c3_entry),
    .c3_last_index(c3_last_index),
    .check_fail(check_fail),
    .check_park(check_park),
    .check_qp(check_qp),
    .check_entry(check_entry),
    .check_index(check_index),
    .read_entry(read_entry),
    .read_opcode(read_opcode),
    .read_flags(read_flags),
    .read_handle(read_handle),
    .read_mtu(read_mtu),
    .read_last_length(read_last_length),
    .finish_entry(finish_entry),
    .retire(retire),
    .completion_write(completion_write),
    .completion_write_index(completion_write_index),
    .completion_index(completion_index),
    .broadcast_valid(broadcast_valid),
    .broadcast_qp(broadcast_qp),
    .config_compare(config_flow),
    .mark_flush(mark_flush),
    .mark_qp(mark_qp),
    .qp_present(qp_present),
    .flush_pending_any(flush_pending_any)
  );

  txs_config #(
    .NUM_PATHS(NUM_PATHS)
  ) u_config (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .head_valid(config_valid),
    .head_write(config_write),
    .head_address(config_address),
    .head_data(config_data),
    .take(config_take),
    .busy(config_busy),
    .pipe_empty(pipe_empty),
    .ack_empty(ack_empty),
    .pick_valid(pick_valid),
    .ack_load(queue_take),
    .config_in_flight(config_in_flight),
    .qp_present(qp_present),
    .flush_pending_any(flush_pending_any),
    .readback_can_reserve(readback_can_reserve),
    .stop_pick(stop_pick),
    .stop_ack(stop_ack),
    .flow(config_flow),
    .issue(config_issue),
    .issue_write(issue_write),
    .issue_address(issue_address),
    .issue_data(issue_data),
    .readback_reserve(readback_reserve),
    .mark_flush(mark_flush),
    .mark_qp(mark_qp),
    .register_data(register_data),
    .weights(weights),
    .window_limit(window_limit),
    .mtu(mtu),
    .cwnd_init(cwnd_init),
    .level(path_level),
    .credit(path_credit),
    .delay_estimate(path_delay),
    .packets(path_packets),
    .count_bad_request(bad_request),
    .count_drop_disabled(count_drop_disabled),
    .count_drop_range(count_drop_range),
    .count_qp_error(count_qp_error),
    .count_flushed(flushed_sent_q),
    .count_descriptor(count_descriptor)
  );

  txs_window u_window (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .window_limit(window_limit),
    .cwnd_init(cwnd_init),
    .stop_pick(stop_pick),
    .pick_enable(pick_enable),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .pick_qp(pick_qp),
    .pick_index(pick_index),
    .pick_last(pick_last),
    .pick_flush(pick_flush),
    .descriptor_reserve(descriptor_reserve),
    .config_issue(config_issue),
    .config_write(issue_write),
    .config_address(issue_address),
    .config_data(issue_data),
    .config_in_flight(config_in_flight),
    .register_data(register_data),
    .pipe_empty(pipe_empty),
    .c2_request(c2_request),
    .c2_qp(c2_qp),
    .c2_packet(c2_packet),
    .c2_config(c2_config),
    .c2_stall(c2_stall),
    .c3_context(c3_context),
    .c3_base_word(c3_base_word),
    .c3_bitmap(c3_bitmap),
    .c5_qp(c5_qp),
    .c5_context_write(c5_context_write),
    .c5_context(c5_context),
    .c5_base_write(c5_base_write),
    .c5_base_word(c5_base_word),
    .c5_bitmap_write(c5_bitmap_write),
    .c5_bitmap_data(c5_bitmap_data),
    .c5_bitmap_mask(c5_bitmap_mask),
    .c3_qp(c3_qp),
    .c3_entry(c3_entry),
    .c3_last_index(c3_last_index),
    .check_fail(check_fail),
    .check_park(check_park),
    .check_qp(check_qp),
    .check_entry(check_entry),
    .check_index(check_index),
    .read_entry(read_entry),
    .read_opcode(read_opcode),
    .read_flags(read_flags),
    .read_handle(read_handle),
    .read_mtu(read_mtu),
    .read_last_length(read_last_length),
    .finish_entry(finish_entry),
    .retire(retire),
    .completion_write(completion_write),
    .completion_write_index(completion_write_index),
    .completion_index(completion_index),
    .take(take),
    .path(path),
    .descriptor_cancel(descriptor_cancel),
    .descriptor_push(descriptor_push),
    .descriptor_data(descriptor_data),
    .allocate(allocate),
    .allocate_qp(allocate_qp),
    .allocate_msn(allocate_msn),
    .allocate_opcode(allocate_opcode),
    .allocate_last(allocate_last),
    .allocate_last_psn(allocate_last_psn),
    .allocate_flushed(allocate_flushed),
    .allocate_index(allocate_index),
    .record(record),
    .record_index(record_index),
    .record_last_psn(record_last_psn),
    .flush_index_valid(flush_index_valid),
    .flush_index(flush_index),
    .readback_push(readback_push),
    .readback_address(readback_address),
    .readback_data(readback_data),
    .count_descriptor(count_descriptor),
    .count_qp_error(count_qp_error)
  );

  txs_banks u_banks (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .sweep_last(sweep_last),
    .c2_valid(c2_request),
    .c2_qp(c2_qp),
    .c2_packet(c2_packet),
    .c2_config(c2_config),
    .c2_stall(c2_stall),
    .c3_context(c3_context),
    .c3_base_word(c3_base_word),
    .c3_bitmap(c3_bitmap),
    .c5_qp(c5_qp),
    .c5_context_write(c5_context_write),
    .c5_context(c5_context),
    .c5_base_write(c5_base_write),
    .c5_base_word(c5_base_word),
    .c5_bitmap_write(c5_bitmap_write),
    .c5_bitmap_data(c5_bitmap_data),
    .c5_bitmap_mask(c5_bitmap_mask),
    .a1_valid(a1_valid),
    .a1_urgent(a1_urgent),
    .a1_qp(a1_qp),
    .a1_go(a1_go),
    .a2_base_word(a2_base_word),
    .a4_write(a4_write),
    .a4_qp(a4_qp),
    .a4_base_word(a4_base_word),
    .a4_clear_mask(a4_clear_mask)
  );

  txs_ack #(
    .NUM_PATHS(NUM_PATHS)
  ) u_ack (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pause(stop_ack | sweep_busy),
    .queue_valid(queue_valid),
    .queue_data(queue_data[ACK_WIDTH-1:0]),
    .queue_take(queue_take),
    .a1_valid(a1_valid),
    .a1_urgent(a1_urgent),
    .a1_qp(a1_qp),
    .a1_go(a1_go),
    .a2_base_word(a2_base_word),
    .a4_write(a4_write),
    .a4_qp(a4_qp),
    .a4_base_word(a4_base_word),
    .a4_clear_mask(a4_clear_mask),
    .broadcast_valid(broadcast_valid),
    .broadcast_qp(broadcast_qp),
    .broadcast_base(broadcast_base),
    .feedback_valid(feedback_valid),
    .feedback_path(feedback_path),
    .feedback_ecn(feedback_ecn),
    .feedback_delay(feedback_delay),
    .count_drop_disabled(count_drop_disabled),
    .count_drop_range(count_drop_range),
    .empty(ack_empty)
  );

  txs_ack_fifo u_ack_fifo (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_ready(ack_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hold(sweep_busy),
    .out_valid(queue_valid),
    .out_data(queue_data),
    .out_take(queue_take)
  );

  txs_spray #(
    .NUM_PATHS(NUM_PATHS)
  ) u_spray (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .weights(weights),
    .take(take),
    .path(path),
    .feedback_valid(feedback_valid),
    .feedback_path(feedback_path),
    .feedback_ecn(feedback_ecn),
    .feedback_delay(feedback_delay),
    .level(path_level),
    .credit(path_credit),
    .delay_estimate(path_delay),
    .packets(path_packets)
  );

  txs_out_fifo #(
    .WIDTH(128),
    .DEPTH(DESCRIPTOR_DEPTH)
  ) u_descriptor_fifo (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reserve(descriptor_reserve),
    .cancel(descriptor_cancel),
    .can_reserve(descriptor_can_reserve),
    .push(descriptor_push),
    .push_data(descriptor_data),
    .out_valid(desc_valid),
    .out_data(desc_data),
    .out_ready(desc_ready)
  );

  txs_completion u_completion (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .allocate(allocate),
    .allocate_qp(allocate_qp),
    .allocate_msn(allocate_msn),
    .allocate_opcode(allocate_opcode),
    .allocate_last(allocate_last),
    .allocate_last_psn(allocate_last_psn),
    .allocate_flushed(allocate_flushed),
    .allocate_index(allocate_index),
    .record(record),
    .record_index(record_index),
    .record_last_psn(record_last_psn),
    .flush_index_valid(flush_index_valid),
    .flush_index(flush_index),
    .broadcast_valid(broadcast_valid),
    .broadcast_qp(broadcast_qp),
    .broadcast_base(broadcast_base),
    .flush_qp_valid(mark_flush),
    .flush_qp(mark_qp),
    .descriptor_push(descriptor_push),
    .descriptor_taken(desc_valid & desc_ready),
    .readback_reserve(readback_reserve),
    .readback_can_reserve(readback_can_reserve),
    .readback_push(readback_push),
    .readback_address(readback_address),
    .readback_data(readback_data),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready)
  );

  // message completions as they leave: the in-flight limit and the count of flushed messages
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      completion_sent_q <= 1'b0;
      flushed_sent_q <= 1'b0;
    end else begin
      completion_sent_q <= cpl_valid & cpl_ready & ~cpl_data[1];
      flushed_sent_q <= cpl_valid & cpl_ready & (cpl_data[1:0] == COMPLETION_FLUSHED);
    end
  end

endmodule
