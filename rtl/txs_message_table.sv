// Message table of 32 admitted messages and the issue pick that feeds C2.
// Each entry holds one message's fields and its issue position. Messages of one QP are chained in
// arrival order through a predecessor pointer, and an entry may issue once its predecessor has issued
// its last packet, so one QP can issue in consecutive cycles across messages. The pick takes one packet
// per cycle from the eligible entries in round-robin order. A failed window check rewinds the failing
// entry to the failing packet and blocks it, and every entry whose packet was squashed behind it goes back
// to its first packet; those entries wait on the failing one through the chain. A base broadcast for the
// QP unblocks it.
module txs_message_table
  import txs_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // admission in C1
  input logic admit,
  input logic [QP_WIDTH-1:0] admit_qp,
  input logic [3:0] admit_opcode,
  input logic [5:0] admit_flags,
  input logic [31:0] admit_handle,
  input logic [1:0] admit_mtu,
  input logic [COUNT_WIDTH-1:0] admit_last_index,
  input logic [PACKET_LENGTH_WIDTH-1:0] admit_last_length,
  output logic has_free,

  // issue pick
  input logic pick_enable,
  input logic descriptor_can_reserve,
  output logic pick_valid,
  output logic [ENTRY_WIDTH-1:0] pick_entry,
  output logic [QP_WIDTH-1:0] pick_qp,
  output logic [COUNT_WIDTH-1:0] pick_index,
  output logic [COUNT_WIDTH-1:0] pick_last_index,
  output logic pick_last,
  output logic pick_flush,

  // failed window check in C4 (park, or flush of a regular packet) and the packets it squashes
  input logic check_fail,
  input logic check_park,
  input logic [QP_WIDTH-1:0] check_qp,
  input logic [ENTRY_WIDTH-1:0] check_entry,
  input logic [COUNT_WIDTH-1:0] check_index,
  input logic squash_c3,
  input logic [ENTRY_WIDTH-1:0] squash_c3_entry,
  input logic squash_c2,
  input logic [ENTRY_WIDTH-1:0] squash_c2_entry,

  // descriptor fields read in C4
  input logic [ENTRY_WIDTH-1:0] read_entry,
  output logic [3:0] read_opcode,
  output logic [5:0] read_flags,
  output logic [31:0] read_handle,
  output logic [1:0] read_mtu,
  output logic [PACKET_LENGTH_WIDTH-1:0] read_last_length,

  // C5: keep the completion index, retire the message after its last packet
  input logic [ENTRY_WIDTH-1:0] finish_entry,
  input logic retire,
  input logic completion_write,
  input logic [COMPLETION_INDEX_WIDTH-1:0] completion_write_index,
  output logic [COMPLETION_INDEX_WIDTH-1:0] completion_index,

  // base broadcast from the ack unit
  input logic broadcast_valid,
  input logic [QP_WIDTH-1:0] broadcast_qp,

  // configuration, never in the cycle of a broadcast
  input logic mark_flush,
  input logic [QP_WIDTH-1:0] mark_qp,
  input logic unblock_all,
  output logic flush_pending_any
);

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] issue_done_q;
  logic [ENTRIES-1:0] blocked_q;
  logic [ENTRIES-1:0] flush_pending_q;
  logic [ENTRIES-1:0] has_pred_q;
  logic [ENTRIES-1:0] tail_q;
  logic [ENTRY_WIDTH-1:0] pred_q [ENTRIES];
  logic [COUNT_WIDTH-1:0] index_q [ENTRIES];
  logic [COMPLETION_INDEX_WIDTH-1:0] completion_index_q [ENTRIES];
  logic [ENTRY_WIDTH-1:0] round_robin_q;

  // written once at admission
  logic [QP_WIDTH-1:0] qp_q [ENTRIES];
  logic [3:0] opcode_q [ENTRIES];
  logic [5:0] flags_q [ENTRIES];
  logic [31:0] handle_q [ENTRIES];
  logic [1:0] mtu_q [ENTRIES];
  logic [COUNT_WIDTH-1:0] last_index_q [ENTRIES];
  logic [PACKET_LENGTH_WIDTH-1:0] last_length_q [ENTRIES];

  logic [ENTRIES-1:0] admit_one_hot;
  logic [ENTRIES-1:0] tail_match;
  logic admit_has_pred;
  logic [ENTRY_WIDTH-1:0] admit_pred;
  logic [ENTRIES-1:0] finishing;
  logic [ENTRIES-1:0] retiring;
  logic [QP_WIDTH-1:0] compare_qp;
  logic [ENTRIES-1:0] compare_match;
  logic [ENTRIES-1:0] failing;
  logic [ENTRIES-1:0] rewind;
  logic squash_pick;
  logic [COUNT_WIDTH-1:0] pick_index_next;
  logic [ENTRIES-1:0] pred_retiring;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] pick_one_hot;
  logic park_block;

  // entry matches
  assign compare_qp = mark_flush ? mark_qp : broadcast_qp;
  assign squash_pick = check_fail & pick_valid & (pick_qp == check_qp);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      finishing[entry] = finish_entry == ENTRY_WIDTH'(entry);
      retiring[entry] = retire & finishing[entry];
      tail_match[entry] = valid_q[entry] & tail_q[entry] & ~retiring[entry] & (qp_q[entry] == admit_qp);
      compare_match[entry] = valid_q[entry] & (qp_q[entry] == compare_qp);
      pred_retiring[entry] = retire & (pred_q[entry] == finish_entry);
      failing[entry] = check_fail & (check_entry == ENTRY_WIDTH'(entry));
      rewind[entry] = (squash_c3 & (squash_c3_entry == ENTRY_WIDTH'(entry)))
                    | (squash_c2 & (squash_c2_entry == ENTRY_WIDTH'(entry)))
                    | (squash_pick & pick_one_hot[entry]);
    end
  end

  // admission
  assign has_free = ~&valid_q;
  assign admit_one_hot = admit ? lowest_one(~valid_q) : '0;
  assign admit_has_pred = |tail_match;
  assign admit_pred = encode_entry(tail_match);

  // eligibility: issue in arrival order per QP, parked entries wait, flushes need no descriptor slot
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = valid_q[entry]
                      & ~issue_done_q[entry]
                      & (~blocked_q[entry] | flush_pending_q[entry])
                      & (~has_pred_q[entry] | issue_done_q[pred_q[entry]])
                      & (flush_pending_q[entry] | descriptor_can_reserve);
    end
  end

  // round-robin pick
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      upper[entry] = eligible[entry] & (ENTRY_WIDTH'(entry) >= round_robin_q);
    end
  end

  assign pick_valid = pick_enable & (|eligible);
  assign pick_one_hot = !pick_enable ? '0 : (|upper) ? lowest_one(upper) : lowest_one(eligible);
  assign pick_entry = encode_entry(pick_one_hot);

  always_comb begin
    pick_qp = '0;
    pick_index = '0;
    pick_last_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_one_hot[entry]) begin
        pick_qp = pick_qp | qp_q[entry];
        pick_index = pick_index | index_q[entry];
        pick_last_index = pick_last_index | last_index_q[entry];
      end
    end
  end

  assign pick_flush = |(pick_one_hot & flush_pending_q);
  assign pick_last = pick_index == pick_last_index;
  assign pick_index_next = pick_index + COUNT_WIDTH'(1);

  // a broadcast for the parking QP in the same cycle leaves it eligible
  assign park_block = check_fail & check_park & ~(broadcast_valid & (broadcast_qp == check_qp));

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      round_robin_q <= '0;
    end else begin
      valid_q <= (valid_q & ~retiring) | admit_one_hot;
      if (pick_valid) begin
        round_robin_q <= pick_entry + ENTRY_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (admit_one_hot[entry]) begin
        index_q[entry] <= '0;
        issue_done_q[entry] <= 1'b0;
        blocked_q[entry] <= 1'b0;
        flush_pending_q[entry] <= 1'b0;
        has_pred_q[entry] <= admit_has_pred;
        pred_q[entry] <= admit_pred;
        tail_q[entry] <= 1'b1;
      end else begin
        // issue position
        if (failing[entry]) begin
          if (check_park) begin
            index_q[entry] <= check_index;
          end
          issue_done_q[entry] <= ~check_park;
        end else if (rewind[entry]) begin
          index_q[entry] <= '0;
          issue_done_q[entry] <= 1'b0;
        end else if (pick_one_hot[entry]) begin
          index_q[entry] <= pick_index_next;
          issue_done_q[entry] <= pick_last | pick_flush;
        end

        // parking
        if (park_block & failing[entry]) begin
          blocked_q[entry] <= 1'b1;
        end else if ((broadcast_valid & compare_match[entry]) | unblock_all) begin
          blocked_q[entry] <= 1'b0;
        end

        if (mark_flush & compare_match[entry]) begin
          flush_pending_q[entry] <= 1'b1;
        end
        if (pred_retiring[entry]) begin
          has_pred_q[entry] <= 1'b0;
        end
        if (admit & tail_match[entry]) begin
          tail_q[entry] <= 1'b0;
        end
      end
      if (completion_write & finishing[entry]) begin
        completion_index_q[entry] <= completion_write_index;
      end
    end
  end

  // message fields, clocked only on admission
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_fields
    logic gated_clk;

    txs_clock_gate u_gate (
      .clk(clk),
      .enable(admit_one_hot[entry]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [QP_WIDTH-1:0] qp_field_q;
    logic [3:0] opcode_field_q;
    logic [5:0] flags_field_q;
    logic [31:0] handle_field_q;
    logic [1:0] mtu_field_q;
    logic [COUNT_WIDTH-1:0] last_index_field_q;
    logic [PACKET_LENGTH_WIDTH-1:0] last_length_field_q;

    always_ff @(posedge gated_clk) begin
      qp_field_q <= admit_qp;
      opcode_field_q <= admit_opcode;
      flags_field_q <= admit_flags;
      handle_field_q <= admit_handle;
      mtu_field_q <= admit_mtu;
      last_index_field_q <= admit_last_index;
      last_length_field_q <= admit_last_length;
    end

    assign qp_q[entry] = qp_field_q;
    assign opcode_q[entry] = opcode_field_q;
    assign flags_q[entry] = flags_field_q;
    assign handle_q[entry] = handle_field_q;
    assign mtu_q[entry] = mtu_field_q;
    assign last_index_q[entry] = last_index_field_q;
    assign last_length_q[entry] = last_length_field_q;
  end

  // reads
  assign read_opcode = opcode_q[read_entry];
  assign read_flags = flags_q[read_entry];
  assign read_handle = handle_q[read_entry];
  assign read_mtu = mtu_q[read_entry];
  assign read_last_length = last_length_q[read_entry];
  assign completion_index = completion_index_q[finish_entry];

  assign flush_pending_any = |(valid_q & flush_pending_q);

endmodule
