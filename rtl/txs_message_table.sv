// Message table of 32 admitted messages and the issue pick that feeds C2.
// Messages of one QP are chained in arrival order through a predecessor pointer, and an entry may issue once
// its predecessor has issued its last packet, so one QP can issue in consecutive cycles across messages. The
// pick takes one packet per cycle in round-robin order and reads only flops. A failed window check rewinds
// the QP's entries, the issue positions a cycle later when none of them can be picked, and blocks the
// failing one until a base broadcast for its QP.
module txs_message_table
  import txs_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // admission in C1
  input logic admit,
  input logic admit_flush,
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
  output logic pick_last,
  output logic pick_flush,

  // failed window check in C4: park, or flush of a regular packet
  input logic [QP_WIDTH-1:0] c3_qp,
  input logic [ENTRY_WIDTH-1:0] c3_entry,
  output logic [COUNT_WIDTH-1:0] c3_last_index,
  input logic check_fail,
  input logic check_park,
  input logic [QP_WIDTH-1:0] check_qp,
  input logic [ENTRY_WIDTH-1:0] check_entry,
  input logic [COUNT_WIDTH-1:0] check_index,

  // message fields read in C4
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

  // configuration, only while the ack pipeline is empty
  input logic config_compare,
  input logic mark_flush,
  input logic [QP_WIDTH-1:0] mark_qp,
  output logic qp_present,
  output logic flush_pending_any
);

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] issue_done_q;
  logic [ENTRIES-1:0] ready_q;
  logic [ENTRIES-1:0] blocked_q;
  logic [ENTRIES-1:0] flush_pending_q;
  logic [ENTRIES-1:0] has_predecessor_q;
  logic [ENTRIES-1:0] tail_q;
  logic [ENTRIES-1:0] check_match_q;
  logic [ENTRIES-1:0] rewind_q;
  logic park_q;
  logic wake_q;
  logic [ENTRY_WIDTH-1:0] park_entry_q;
  logic [COUNT_WIDTH-1:0] park_index_q;
  logic [ENTRIES-1:0] round_robin_q;
  logic [ENTRY_WIDTH-1:0] predecessor_q [ENTRIES];
  logic [COUNT_WIDTH-1:0] index_q [ENTRIES];
  logic [COMPLETION_INDEX_WIDTH-1:0] completion_index_q [ENTRIES];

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
  logic admit_has_predecessor;
  logic [ENTRY_WIDTH-1:0] admit_predecessor;
  logic admit_check_match;
  logic [ENTRIES-1:0] finishing;
  logic [ENTRIES-1:0] retiring;
  logic [QP_WIDTH-1:0] compare_qp;
  logic [ENTRIES-1:0] compare_match;
  logic [ENTRIES-1:0] failing;
  logic [ENTRIES-1:0] rewind;
  logic [ENTRIES-1:0] is_last;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] choice;
  logic [ENTRIES-1:0] pick_one_hot;
  logic has_free_q;
  logic park_block;

  logic [ENTRIES-1:0] issue_done_next;
  logic [ENTRIES-1:0] finish_now;
  logic [ENTRIES-1:0] issue_done_quiet;
  logic [ENTRIES-1:0] predecessor_failing;
  logic [ENTRIES-1:0] predecessor_rewound;
  logic [ENTRIES-1:0] has_predecessor_kept;
  logic ready_admitted_quiet;
  logic ready_admitted_failing;
  logic ready_admitted_rewound;
  logic [ENTRIES-1:0] has_predecessor_next;
  logic [ENTRY_WIDTH-1:0] predecessor_next [ENTRIES];
  logic [COUNT_WIDTH-1:0] index_next [ENTRIES];
  logic [ENTRIES-1:0] ready_next;

  // entry matches
  assign compare_qp = config_compare ? mark_qp : broadcast_qp;
  assign admit_check_match = admit_qp == c3_qp;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      finishing[entry] = finish_entry == ENTRY_WIDTH'(entry);
      retiring[entry] = retire & finishing[entry];
      tail_match[entry] = valid_q[entry] & tail_q[entry] & ~retiring[entry] & (qp_q[entry] == admit_qp);
      compare_match[entry] = valid_q[entry] & (qp_q[entry] == compare_qp);
      failing[entry] = check_fail & (check_entry == ENTRY_WIDTH'(entry));
      rewind[entry] = check_fail & check_match_q[entry];
      is_last[entry] = index_q[entry] == last_index_q[entry];
    end
  end

  // admission
  assign has_free = has_free_q;
  assign admit_one_hot = admit ? lowest_one(~valid_q) : '0;
  assign admit_has_predecessor = |tail_match;
  assign admit_predecessor = encode_entry(tail_match);

  // eligibility: issue in arrival order per QP, parked entries wait, every pick takes a descriptor slot
  assign eligible = valid_q
                  & ~issue_done_q
                  & ready_q
                  & (~blocked_q | flush_pending_q)
                  & {ENTRIES{descriptor_can_reserve}};

  // round-robin pick, starting above the last entry picked
  assign upper = eligible & round_robin_q;
  assign pick_valid = pick_enable & (|eligible);
  assign choice = (|upper) ? lowest_one(upper) : lowest_one(eligible);
  assign pick_one_hot = pick_enable ? choice : '0;
  assign pick_entry = encode_entry(pick_one_hot);

  always_comb begin
    pick_qp = '0;
    pick_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_one_hot[entry]) begin
        pick_qp = pick_qp | qp_q[entry];
        pick_index = pick_index | index_q[entry];
      end
    end
  end

  assign pick_flush = |(pick_one_hot & flush_pending_q);
  assign pick_last = |(pick_one_hot & is_last);

  // a broadcast for the parking QP in the same cycle unblocks it one cycle later, once its position is back
  assign park_block = check_fail & check_park;

  // issue position and chain
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      has_predecessor_kept[entry] = has_predecessor_q[entry] & ~(retire & (predecessor_q[entry] == finish_entry));
      index_next[entry] = index_q[entry];
      issue_done_next[entry] = issue_done_q[entry];
      has_predecessor_next[entry] = has_predecessor_kept[entry];
      predecessor_next[entry] = predecessor_q[entry];
      if (admit_one_hot[entry]) begin
        index_next[entry] = '0;
        issue_done_next[entry] = 1'b0;
        has_predecessor_next[entry] = admit_has_predecessor;
        predecessor_next[entry] = admit_predecessor;
      end else begin
        if (park_q & (park_entry_q == ENTRY_WIDTH'(entry))) begin
          index_next[entry] = park_index_q;
        end else if (rewind_q[entry]) begin
          index_next[entry] = '0;
        end else if (pick_one_hot[entry]) begin
          index_next[entry] = index_q[entry] + COUNT_WIDTH'(1);
        end
        if (failing[entry]) begin
          issue_done_next[entry] = ~check_park;
        end else if (rewind[entry]) begin
          issue_done_next[entry] = 1'b0;
        end else if (pick_one_hot[entry]) begin
          issue_done_next[entry] = is_last[entry] | flush_pending_q[entry];
        end
      end
    end
  end

  // the predecessor test is taken from next-state values so that the pick reads a flop; the check outcome
  // arrives late, so it selects between precomputed results, and an entry admitted now finds its
  // predecessor through the one-hot tail match rather than through an encoded index. A failed check holds
  // the successors of the failing entry for a cycle, until their issue positions are rewound.
  assign finish_now = pick_one_hot & (is_last | flush_pending_q);
  assign issue_done_quiet = issue_done_q | finish_now;
  assign ready_admitted_quiet = |(tail_match & issue_done_quiet);
  assign ready_admitted_failing = |(tail_match & failing);
  assign ready_admitted_rewound = |(tail_match & check_match_q);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      predecessor_failing[entry] = predecessor_q[entry] == check_entry;
      predecessor_rewound[entry] = check_match_q[predecessor_q[entry]];
      if (admit_one_hot[entry]) begin
        if (ready_admitted_failing) begin
          ready_next[entry] = 1'b0;
        end else if (check_fail & ready_admitted_rewound) begin
          ready_next[entry] = 1'b0;
        end else begin
          ready_next[entry] = ~admit_has_predecessor | ready_admitted_quiet;
        end
      end else if (check_fail & (predecessor_failing[entry] | predecessor_rewound[entry])) begin
        ready_next[entry] = ~has_predecessor_kept[entry];
      end else begin
        ready_next[entry] = ~has_predecessor_kept[entry] | issue_done_quiet[predecessor_q[entry]];
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      has_free_q <= 1'b0;
      round_robin_q <= '0;
    end else begin
      valid_q <= (valid_q & ~retiring) | admit_one_hot;
      has_free_q <= ~&((valid_q & ~retiring) | admit_one_hot);
      if (pick_valid) begin
        round_robin_q <= above_lowest(choice);
      end
    end
  end

  // the issue positions of a failed check, applied in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_q <= 1'b0;
      wake_q <= 1'b0;
    end else begin
      park_q <= check_fail & check_park;
      wake_q <= check_fail & check_park & broadcast_valid & (broadcast_qp == check_qp);
    end
  end

  always_ff @(posedge clk) begin
    park_entry_q <= check_entry;
    park_index_q <= check_index;
    rewind_q <= rewind & ~failing & valid_q & ~admit_one_hot;
  end

  always_ff @(posedge clk) begin
    issue_done_q <= issue_done_next;
    has_predecessor_q <= has_predecessor_next;
    ready_q <= ready_next;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      index_q[entry] <= index_next[entry];
      predecessor_q[entry] <= predecessor_next[entry];
      check_match_q[entry] <= admit_one_hot[entry] ? admit_check_match : (qp_q[entry] == c3_qp);
      if (admit_one_hot[entry]) begin
        blocked_q[entry] <= 1'b0;
        flush_pending_q[entry] <= admit_flush;
        tail_q[entry] <= 1'b1;
      end else begin
        if (park_block & failing[entry]) begin
          blocked_q[entry] <= 1'b1;
        end else if ((broadcast_valid & compare_match[entry]) | (wake_q & (park_entry_q == ENTRY_WIDTH'(entry)))) begin
          blocked_q[entry] <= 1'b0;
        end
        if (mark_flush & compare_match[entry]) begin
          flush_pending_q[entry] <= 1'b1;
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
  assign c3_last_index = last_index_q[c3_entry];
  assign read_last_length = last_length_q[read_entry];
  assign completion_index = completion_index_q[finish_entry];

  assign flush_pending_any = |(valid_q & flush_pending_q);
  assign qp_present = |compare_match;

endmodule
