// Window pipeline C2 to C5 for packets, message flushes and configuration operations.
// C2 reads the context and base words, C3 overlays the write history on the macro data, C4 checks the window,
// assigns PSN and MSN and takes the path, and C5 writes the context and outstanding bit, updates the
// completion buffer and pushes the descriptor into the slot reserved at the pick. Back-to-back packets of one
// QP take the context that C5 is writing, the one one-cycle loop here. A failed check parks the QP and
// squashes its younger packets, and a packet of a disabled or failed QP flushes its whole message.
module txs_window
  import txs_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [WINDOW_WIDTH-1:0] window_limit,
  input logic [WINDOW_WIDTH-1:0] cwnd_init,

  // issue pick
  input logic stop_pick,
  output logic pick_enable,
  input logic pick_valid,
  input logic [ENTRY_WIDTH-1:0] pick_entry,
  input logic [QP_WIDTH-1:0] pick_qp,
  input logic [COUNT_WIDTH-1:0] pick_index,
  input logic pick_last,
  input logic pick_flush,
  output logic descriptor_reserve,

  // configuration operations, one per cycle
  input logic config_issue,
  input logic config_write,
  input logic [15:0] config_address,
  input logic [24:0] config_data,
  output logic config_in_flight,
  input logic [31:0] register_data,
  output logic pipe_empty,

  // banks
  output logic c2_request,
  output logic [QP_WIDTH-1:0] c2_qp,
  output logic c2_packet,
  output logic c2_config,
  input logic c2_stall,
  input context_t c3_context,
  input logic [WORD_WIDTH-1:0] c3_base_word,
  input logic [WORD_WIDTH-1:0] c3_bitmap,
  output logic [QP_WIDTH-1:0] c5_qp,
  output logic c5_context_write,
  output context_t c5_context,
  output logic c5_base_write,
  output logic [WORD_WIDTH-1:0] c5_base_word,
  output logic c5_bitmap_write,
  output logic [WORD_WIDTH-1:0] c5_bitmap_data,
  output logic [WORD_WIDTH-1:0] c5_bitmap_mask,

  // message table
  output logic check_fail,
  output logic check_park,
  output logic [QP_WIDTH-1:0] check_qp,
  output logic [ENTRY_WIDTH-1:0] check_entry,
  output logic [COUNT_WIDTH-1:0] check_index,
  output logic [QP_WIDTH-1:0] c3_qp,
  output logic [ENTRY_WIDTH-1:0] c3_entry,
  input logic [COUNT_WIDTH-1:0] c3_last_index,
  output logic [ENTRY_WIDTH-1:0] read_entry,
  input logic [3:0] read_opcode,
  input logic [5:0] read_flags,
  input logic [31:0] read_handle,
  input logic [1:0] read_mtu,
  input logic [PACKET_LENGTH_WIDTH-1:0] read_last_length,
  output logic [ENTRY_WIDTH-1:0] finish_entry,
  output logic retire,
  output logic completion_write,
  output logic [COMPLETION_INDEX_WIDTH-1:0] completion_write_index,
  input logic [COMPLETION_INDEX_WIDTH-1:0] completion_index,

  // spray
  output logic take,
  input logic [4:0] path,

  // descriptor queue
  output logic descriptor_cancel,
  output logic descriptor_push,
  output logic [127:0] descriptor_data,

  // completion buffer
  output logic allocate,
  output logic [QP_WIDTH-1:0] allocate_qp,
  output logic [MSN_WIDTH-1:0] allocate_msn,
  output logic [3:0] allocate_opcode,
  output logic allocate_last,
  output logic [7:0] allocate_last_psn,
  output logic allocate_flushed,
  input logic [COMPLETION_INDEX_WIDTH-1:0] allocate_index,
  output logic record,
  output logic [COMPLETION_INDEX_WIDTH-1:0] record_index,
  output logic [7:0] record_last_psn,
  output logic flush_index_valid,
  output logic [COMPLETION_INDEX_WIDTH-1:0] flush_index,
  output logic readback_push,
  output logic [15:0] readback_address,
  output logic [31:0] readback_data,

  // counters
  output logic count_descriptor,
  output logic count_qp_error
);

  // C2
  logic c2_valid_q;
  logic c2_flush_q;
  logic c2_config_q;
  logic c2_reserved_q;
  logic c2_first_q;
  logic c2_last_q;
  logic [QP_WIDTH-1:0] c2_qp_q;
  logic [ENTRY_WIDTH-1:0] c2_entry_q;
  logic [COUNT_WIDTH-1:0] c2_index_q;
  logic c2_write_q;
  logic [15:0] c2_address_q;
  logic [24:0] c2_data_q;
  logic [31:0] c2_register_q;
  logic [WINDOW_WIDTH-1:0] c2_cwnd_init_q;
  logic c2_squash_early;
  logic c2_squash;
  logic c2_valid;
  logic check_fail_q;
  logic [QP_WIDTH-1:0] check_qp_q;

  // C3
  logic c3_valid_q;
  logic c3_flush_q;
  logic c3_config_q;
  logic c3_reserved_q;
  logic c3_first_q;
  logic c3_last_q;
  logic [QP_WIDTH-1:0] c3_qp_q;
  logic [ENTRY_WIDTH-1:0] c3_entry_q;
  logic [COUNT_WIDTH-1:0] c3_index_q;
  logic c3_write_q;
  logic [15:0] c3_address_q;
  logic [24:0] c3_data_q;
  logic [31:0] c3_register_q;
  logic [WINDOW_WIDTH-1:0] c3_cwnd_init_q;
  logic c3_squash;
  base_t c3_base;
  logic [31:0] c3_partner;

  // C4
  logic c4_valid_q;
  logic c4_flush_q;
  logic c4_config_q;
  logic c4_reserved_q;
  logic c4_first_q;
  logic c4_last_q;
  logic c4_same_qp_q;
  logic [QP_WIDTH-1:0] c4_qp_q;
  logic [ENTRY_WIDTH-1:0] c4_entry_q;
  logic [COUNT_WIDTH-1:0] c4_index_q;
  logic [COUNT_WIDTH-1:0] c4_packets_left_q;
  logic c4_write_q;
  logic [15:0] c4_address_q;
  logic [24:0] c4_data_q;
  logic [31:0] c4_register_q;
  logic [WINDOW_WIDTH-1:0] c4_cwnd_init_q;
  logic c4_same_word_q;
  context_t c4_context_q;
  base_t c4_base_q;
  logic [31:0] c4_partner_q;
  logic [WINDOW_WIDTH-1:0] c4_window_q;
  logic [31:0] c4_outstanding_q;

  logic c4_forward;
  context_t context_now;
  logic [1:0] outcome_forward;
  logic [1:0] outcome_read;
  logic negative;
  logic in_window;
  logic [PSN_WIDTH-1:0] psn_plus_one;
  logic c4_packet;
  logic pass;
  logic park;
  logic packet_flush;
  logic flushed;
  logic error_now;
  logic config_control;
  logic c4_qp_region;
  logic [2:0] c4_offset;
  context_t context_next;
  logic context_next_write;
  base_t control_base;
  logic [WORD_WIDTH-1:0] base_word_next;
  logic [WORD_WIDTH-1:0] config_word;
  base_t config_base;
  logic [31:0] config_partner;
  logic [MSN_WIDTH-1:0] msn_now;
  logic [PACKET_LENGTH_WIDTH-1:0] length_now;
  logic [31:0] readback_next;

  // C5
  logic c5_valid_q;
  logic c5_pass_q;
  logic c5_flushed_q;
  logic c5_packet_flushed_q;
  logic c5_read_q;
  logic [15:0] c5_address_q;
  logic c5_control_q;
  logic c5_reserved_q;
  logic c5_first_q;
  logic c5_last_q;
  logic c5_error_q;
  logic c5_context_write_q;
  logic [QP_WIDTH-1:0] c5_qp_q;
  logic [ENTRY_WIDTH-1:0] c5_entry_q;
  logic [COUNT_WIDTH-1:0] c5_index_q;
  logic [PSN_WIDTH-1:0] c5_psn_q;
  logic [MSN_WIDTH-1:0] c5_msn_q;
  logic [4:0] c5_path_q;
  logic [3:0] c5_opcode_q;
  logic [5:0] c5_flags_q;
  logic [31:0] c5_handle_q;
  logic [PACKET_LENGTH_WIDTH-1:0] c5_length_q;
  context_t c5_context_q;
  logic [WORD_WIDTH-1:0] c5_base_word_q;
  logic [31:0] c5_readback_q;
  logic [WORD_WIDTH-1:0] c5_bit;
  descriptor_t descriptor;

  // C2: a packet whose QP failed its check in the cycle it was picked is dropped here
  assign c2_squash_early = check_fail_q & (check_qp_q == c2_qp_q) & ~c2_config_q;
  assign c2_valid = c2_valid_q & ~c2_squash_early;

  // the bank request ignores the squash, which at worst costs one needless stall
  assign c2_request = c2_valid_q;
  assign c2_qp = c2_qp_q;
  assign c2_packet = ~c2_flush_q & ~c2_config_q;
  assign c2_config = c2_config_q;
  assign c2_squash = check_fail & (c4_qp_q == c2_qp_q) & ~c2_config_q;

  assign pick_enable = ~stop_pick & ~c2_stall;
  assign descriptor_reserve = pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid_q <= 1'b0;
      c2_reserved_q <= 1'b0;
      c2_config_q <= 1'b0;
      check_fail_q <= 1'b0;
    end else begin
      check_fail_q <= check_fail;
      if (c2_stall) begin
        c2_valid_q <= c2_valid & ~c2_squash;
      end else begin
        c2_valid_q <= config_issue | pick_valid;
        c2_reserved_q <= descriptor_reserve;
        c2_config_q <= config_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_qp_q <= c4_qp_q;
    if (!c2_stall) begin
      c2_flush_q <= pick_flush;
      c2_first_q <= pick_index == '0;
      c2_last_q <= pick_last;
      c2_qp_q <= config_issue ? config_address[12:3] : pick_qp;
      c2_entry_q <= pick_entry;
      c2_index_q <= pick_index;
      c2_write_q <= config_write;
      c2_address_q <= config_address;
      c2_data_q <= config_data;
      c2_register_q <= register_data;
      c2_cwnd_init_q <= cwnd_init;
    end
  end

  // C3
  assign c3_squash = check_fail & (c4_qp_q == c3_qp_q) & ~c3_config_q;
  assign c3_base = c3_qp_q[0] ? base_t'(c3_base_word[63:32]) : base_t'(c3_base_word[31:0]);
  assign c3_partner = c3_qp_q[0] ? c3_base_word[31:0] : c3_base_word[63:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid_q <= 1'b0;
      c3_reserved_q <= 1'b0;
      c3_config_q <= 1'b0;
    end else begin
      c3_valid_q <= c2_valid & ~c2_stall & ~c2_squash;
      c3_reserved_q <= c2_reserved_q & ~c2_stall;
      c3_config_q <= c2_config_q & ~c2_stall;
    end
  end

  always_ff @(posedge clk) begin
    c3_flush_q <= c2_flush_q;
    c3_first_q <= c2_first_q;
    c3_last_q <= c2_last_q;
    c3_qp_q <= c2_qp_q;
    c3_entry_q <= c2_entry_q;
    c3_index_q <= c2_index_q;
    c3_write_q <= c2_write_q;
    c3_address_q <= c2_address_q;
    c3_data_q <= c2_data_q;
    c3_register_q <= c2_register_q;
    c3_cwnd_init_q <= c2_cwnd_init_q;
  end

  // C4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid_q <= 1'b0;
      c4_reserved_q <= 1'b0;
      c4_config_q <= 1'b0;
    end else begin
      c4_valid_q <= c3_valid_q & ~c3_squash;
      c4_reserved_q <= c3_reserved_q;
      c4_config_q <= c3_config_q;
    end
  end

  always_ff @(posedge clk) begin
    c4_flush_q <= c3_flush_q;
    c4_first_q <= c3_first_q;
    c4_last_q <= c3_last_q;
    c4_same_qp_q <= c3_qp_q == c4_qp_q;
    c4_qp_q <= c3_qp_q;
    c4_entry_q <= c3_entry_q;
    c4_index_q <= c3_index_q;
    c4_packets_left_q <= c3_last_index - c3_index_q;
    c4_write_q <= c3_write_q;
    c4_address_q <= c3_address_q;
    c4_data_q <= c3_data_q;
    c4_register_q <= c3_register_q;
    c4_cwnd_init_q <= c3_cwnd_init_q;
    c4_same_word_q <= c3_qp_q[QP_WIDTH-1:1] == c4_qp_q[QP_WIDTH-1:1];
    c4_context_q <= c3_context;
    c4_base_q <= c3_base;
    c4_partner_q <= c3_partner;
    c4_window_q <= (c3_base.cwnd < window_limit) ? c3_base.cwnd : window_limit;
    c4_outstanding_q <= (c3_address_q[2:0] == OFFSET_OUTSTANDING_HIGH) ? c3_bitmap[63:32] : c3_bitmap[31:0];
  end

  // C4 window check, with the context that C5 writes for the same QP; both candidates are checked at once
  // and the choice is made on the results, so the next-PSN loop is a compare, an increment and a mux
  function automatic logic [1:0] window_check(input logic [PSN_WIDTH-1:0] psn);
    logic [PSN_WIDTH-1:0] difference;
    difference = psn - c4_base_q.base;
    return {difference[PSN_WIDTH-1],
            (difference[PSN_WIDTH-1:WINDOW_WIDTH] == '0) & (difference[WINDOW_WIDTH-1:0] < c4_window_q)};
  endfunction

  assign c4_forward = c4_same_qp_q & c5_context_write_q;
  assign context_now = c4_forward ? c5_context_q : c4_context_q;
  assign outcome_forward = window_check(c5_context_q.next_psn);
  assign outcome_read = window_check(c4_context_q.next_psn);
  assign {negative, in_window} = c4_forward ? outcome_forward : outcome_read;
  assign psn_plus_one = c4_forward ? c5_context_q.next_psn + PSN_WIDTH'(1) : c4_context_q.next_psn + PSN_WIDTH'(1);

  assign c4_packet = c4_valid_q & ~c4_flush_q & ~c4_config_q;
  assign packet_flush = c4_packet & (~context_now.enabled | context_now.error | negative);
  assign pass = c4_packet & ~packet_flush & in_window;
  assign park = c4_packet & ~packet_flush & ~in_window;
  assign flushed = packet_flush | (c4_valid_q & c4_flush_q);
  assign error_now = packet_flush & context_now.enabled & ~context_now.error & negative;

  assign check_fail = park | packet_flush;
  assign check_park = park;
  assign check_qp = c4_qp_q;
  assign check_entry = c4_entry_q;
  assign check_index = c4_index_q;
  assign c3_qp = c3_qp_q;
  assign c3_entry = c3_entry_q;
  assign take = pass;

  assign msn_now = c4_first_q ? context_now.msn : context_now.msn - MSN_WIDTH'(1);

  // configuration operation in C4, with the base word that a QP_CONTROL write one cycle ahead is writing
  assign c4_qp_region = c4_address_q[15:13] == QP_REGION;
  assign c4_offset = c4_address_q[2:0];
  assign config_control = c4_valid_q & c4_config_q & c4_write_q & c4_qp_region & (c4_offset == OFFSET_CONTEXT_LOW);

  assign config_word = (c4_same_word_q & c5_control_q) ? c5_base_word_q
                     : c4_qp_q[0] ? {c4_base_q, c4_partner_q} : {c4_partner_q, c4_base_q};
  assign config_base = c4_qp_q[0] ? base_t'(config_word[63:32]) : base_t'(config_word[31:0]);
  assign config_partner = c4_qp_q[0] ? config_word[31:0] : config_word[63:32];

  assign control_base.enabled = c4_data_q[0];
  assign control_base.cwnd = c4_cwnd_init_q;
  assign control_base.base = c4_data_q[24:1];

  assign base_word_next = c4_qp_q[0] ? {control_base, config_partner} : {config_partner, control_base};


  // new context
  always_comb begin
    context_next = context_now;
    if (pass) begin
      context_next.next_psn = psn_plus_one;
      context_next.packets_left = c4_packets_left_q;
    end
    if (flushed) begin
      context_next.packets_left = '0;
    end
    if ((pass | flushed) & c4_first_q) begin
      context_next.msn = context_now.msn + MSN_WIDTH'(1);
    end
    if (error_now) begin
      context_next.error = 1'b1;
    end
    if (config_control) begin
      context_next = '0;
      context_next.enabled = c4_data_q[0];
      context_next.next_psn = c4_data_q[24:1];
    end
  end

  assign context_next_write = pass | flushed | config_control;

  // read-back
  always_comb begin
    readback_next = c4_register_q;
    if (c4_qp_region) begin
      unique case (c4_offset)
        OFFSET_CONTEXT_LOW: readback_next = {6'd0, context_now.error, context_now.enabled, context_now.next_psn};
        OFFSET_CONTEXT_HIGH: readback_next = {context_now.packets_left, context_now.msn};
        OFFSET_BASE: readback_next = config_base;
        OFFSET_OUTSTANDING_LOW: readback_next = c4_outstanding_q;
        OFFSET_OUTSTANDING_HIGH: readback_next = c4_outstanding_q;
        default: readback_next = '0;
      endcase
    end
  end

  // descriptor fields of the message
  assign read_entry = c4_entry_q;
  assign length_now = c4_last_q ? read_last_length : (PACKET_LENGTH_WIDTH'(512) << read_mtu);

  // C5 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_valid_q <= 1'b0;
      c5_pass_q <= 1'b0;
      c5_flushed_q <= 1'b0;
      c5_packet_flushed_q <= 1'b0;
      c5_read_q <= 1'b0;
      c5_control_q <= 1'b0;
      c5_reserved_q <= 1'b0;
      c5_error_q <= 1'b0;
      c5_context_write_q <= 1'b0;
    end else begin
      c5_valid_q <= c4_valid_q;
      c5_pass_q <= pass;
      c5_flushed_q <= flushed;
      c5_packet_flushed_q <= packet_flush;
      c5_read_q <= c4_valid_q & c4_config_q & ~c4_write_q;
      c5_control_q <= config_control;
      c5_reserved_q <= c4_reserved_q;
      c5_error_q <= error_now;
      c5_context_write_q <= context_next_write;
    end
  end

  always_ff @(posedge clk) begin
    c5_qp_q <= c4_qp_q;
    c5_entry_q <= c4_entry_q;
    c5_index_q <= c4_index_q;
    c5_first_q <= c4_first_q;
    c5_last_q <= c4_last_q;
    c5_psn_q <= context_now.next_psn;
    c5_msn_q <= msn_now;
    c5_path_q <= path;
    c5_opcode_q <= read_opcode;
    c5_flags_q <= read_flags;
    c5_handle_q <= read_handle;
    c5_length_q <= length_now;
    c5_context_q <= context_next;
    c5_base_word_q <= base_word_next;
    c5_readback_q <= readback_next;
    c5_address_q <= c4_address_q;
  end

  // C5 writes
  assign c5_bit = WORD_WIDTH'(1) << c5_psn_q[5:0];
  assign c5_qp = c5_qp_q;
  assign c5_context_write = c5_context_write_q;
  assign c5_context = c5_context_q;
  assign c5_base_write = c5_control_q;
  assign c5_base_word = c5_base_word_q;
  assign c5_bitmap_write = c5_pass_q | c5_control_q;
  assign c5_bitmap_data = c5_control_q ? '0 : c5_bit;
  assign c5_bitmap_mask = c5_control_q ? '1 : c5_bit;

  // descriptor
  assign descriptor.handle = c5_handle_q;
  assign descriptor.flags = c5_flags_q;
  assign descriptor.index = c5_index_q;
  assign descriptor.length = c5_length_q;
  assign descriptor.last = c5_last_q;
  assign descriptor.first = c5_first_q;
  assign descriptor.opcode = c5_opcode_q;
  assign descriptor.msn = c5_msn_q;
  assign descriptor.path = c5_path_q;
  assign descriptor.psn = c5_psn_q;
  assign descriptor.qp = c5_qp_q;

  assign descriptor_push = c5_pass_q;
  assign descriptor_data = descriptor;
  assign descriptor_cancel = c5_reserved_q & ~c5_pass_q;

  // completion buffer and message table
  assign allocate = c5_first_q & (c5_pass_q | c5_flushed_q);
  assign allocate_qp = c5_qp_q;
  assign allocate_msn = c5_msn_q;
  assign allocate_opcode = c5_opcode_q;
  assign allocate_last = c5_pass_q & c5_last_q;
  assign allocate_last_psn = c5_psn_q[7:0];
  assign allocate_flushed = c5_flushed_q;
  assign record = c5_pass_q & c5_last_q & ~c5_first_q;
  assign record_index = completion_index;
  assign record_last_psn = c5_psn_q[7:0];
  // a started message flushed for QP_CONTROL was already marked by the QP flush in the completion buffer
  assign flush_index_valid = c5_packet_flushed_q & ~c5_first_q;
  assign flush_index = completion_index;

  assign finish_entry = c5_entry_q;
  assign retire = (c5_pass_q & c5_last_q) | c5_flushed_q;
  assign completion_write = c5_pass_q & c5_first_q & ~c5_last_q;
  assign completion_write_index = allocate_index;

  // configuration results
  assign readback_push = c5_read_q;
  assign readback_address = c5_address_q;
  assign readback_data = c5_readback_q;
  assign config_in_flight = (c2_valid_q & c2_config_q) | (c3_valid_q & c3_config_q) | (c4_valid_q & c4_config_q);
  assign pipe_empty = ~(c2_valid_q | c3_valid_q | c4_valid_q | c5_valid_q);

  assign count_descriptor = c5_pass_q;
  assign count_qp_error = c5_error_q;

endmodule
