// Completion buffer of 256 entries. A message takes the lowest free entry and
// joins the chain of its QP's held entries, so any released entry is reused and
// an entry can be released only after the one before it in its chain. Entries
// become done when a base broadcast of their QP passes the last PSN or when
// they are flushed. The release search takes two cycles, the first finding the
// two lowest releasable entries in each group of sixteen above a round-robin
// pointer and the second picking the group while it skips the entry released
// just before, which the first stage still counted. Releases and read-back
// responses wait in their own queues in front of the port register, and a
// flushed message's completion also waits there for the descriptors that were
// queued when it was released, so none of them follows it.
module txs_completion (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        allocate,
    input  logic [9:0]  allocate_qp,
    input  logic [15:0] allocate_msn,
    input  logic [3:0]  allocate_opcode,
    input  logic        allocate_last,
    input  logic [7:0]  allocate_last_psn,
    input  logic        allocate_flushed,
    output logic [7:0]  allocate_index,
    input  logic        record,
    input  logic [7:0]  record_index,
    input  logic [7:0]  record_last_psn,
    input  logic        flush_index_valid,
    input  logic [7:0]  flush_index,
    input  logic        broadcast_valid,
    input  logic [9:0]  broadcast_qp,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] broadcast_base,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        flush_qp_valid,
    input  logic [9:0]  flush_qp,
    input  logic        descriptor_push,
    input  logic        descriptor_taken,
    input  logic        readback_reserve,
    output logic        readback_can_reserve,
    input  logic        readback_push,
    input  logic [15:0] readback_address,
    input  logic [31:0] readback_data,
    output logic        cpl_valid,
    output logic [63:0] cpl_data,
    input  logic        cpl_ready
);

  localparam int ENTRIES = 256;
  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 16;

  // First and second set bits of a group, lowest first
  typedef struct packed {
    logic       first_valid;
    logic [3:0] first;
    logic       second_valid;
    logic [3:0] second;
  } pair_t;

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (one_hot[bit_index]) begin
        index |= 4'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic pair_t first_two(input logic [15:0] vector);
    logic [15:0] below;
    logic [15:0] lowest;
    logic [15:0] rest;
    logic [15:0] below_rest;
    pair_t pair;
    below[0] = 1'b0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      below[bit_index] = below[bit_index - 1] | vector[bit_index - 1];
    end
    lowest = vector & ~below;
    rest = vector & below;
    below_rest[0] = 1'b0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      below_rest[bit_index] = below_rest[bit_index - 1] | rest[bit_index - 1];
    end
    pair.first_valid = |vector;
    pair.first = encode(lowest);
    pair.second_valid = |rest;
    pair.second = encode(rest & ~below_rest);
    return pair;
  endfunction

  // Serial compare of the low PSN bits, true when last is below base
  function automatic logic passed(input logic [7:0] last, input logic [7:0] base);
    return base[7] ^ last[7] ^ (base[6:0] > last[6:0]);
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] vector);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (vector[bit_index]) begin
        index = 4'(bit_index);
      end
    end
    return index;
  endfunction

  logic [ENTRIES-1:0] held_q;
  logic [ENTRIES-1:0] recorded_q;
  logic [ENTRIES-1:0] done_q;
  logic [ENTRIES-1:0] flushed_q;
  logic [ENTRIES-1:0] waiting_q;
  logic [ENTRIES-1:0] linked_q;
  logic [9:0]         entry_qp [ENTRIES];
  logic [15:0]        entry_msn [ENTRIES];
  logic [3:0]         entry_opcode [ENTRIES];
  logic [7:0]         entry_last_psn [ENTRIES];
  logic [7:0]         entry_previous [ENTRIES];

  // Free entry for the next allocation. The in-flight limit at the west port
  // counts every message from acceptance to the transfer of its completion, and
  // an entry is freed before that transfer, so an allocation always finds one.
  logic [ENTRIES-1:0] allocate_hit;
  logic [ENTRIES-1:0] free_vector;
  logic [GROUPS-1:0]  free_group;
  logic [7:0]         free_index;
  logic [7:0]         free_index_q;

  assign free_vector = ~held_q & ~allocate_hit;

  always_comb begin
    logic [3:0] group_index;
    for (int group = 0; group < GROUPS; group++) begin
      free_group[group] = |free_vector[group*GROUP_SIZE +: GROUP_SIZE];
    end
    group_index = lowest(free_group);
    free_index = {group_index, lowest(free_vector[group_index*GROUP_SIZE +: GROUP_SIZE])};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_index_q <= '0;
    end else begin
      free_index_q <= free_index;
    end
  end

  assign allocate_index = free_index_q;

  // QP chains. The youngest held entry of the allocated QP is the only one
  // not yet linked, and the new entry waits for it.
  logic [ENTRIES-1:0] chain_tail;
  logic               chain_join;
  logic [7:0]         chain_tail_index;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      chain_tail[entry] = held_q[entry] && !linked_q[entry] && (entry_qp[entry] == allocate_qp);
    end
    chain_join = |chain_tail;
    chain_tail_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (chain_tail[entry]) begin
        chain_tail_index |= 8'(entry);
      end
    end
  end

  // Entry fields, clock-gated per entry. A record and a flush by index come
  // from the same pipeline stage and never together, so they share a decoder.
  logic [7:0]         psn_write;
  logic [7:0]         mark_index;
  logic [ENTRIES-1:0] mark_hit;
  logic [ENTRIES-1:0] record_hit;
  logic [ENTRIES-1:0] flush_hit;

  assign psn_write = allocate ? allocate_last_psn : record_last_psn;
  assign mark_index = record ? record_index : flush_index;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        static_clk;
    logic        psn_clk;
    logic [9:0]  qp_q;
    logic [15:0] msn_q;
    logic [3:0]  opcode_q;
    logic [7:0]  last_psn_q;
    logic [7:0]  previous_q;

    assign allocate_hit[entry] = allocate && (free_index_q == 8'(entry));
    assign mark_hit[entry] = (mark_index == 8'(entry));
    assign record_hit[entry] = record && mark_hit[entry];
    assign flush_hit[entry] = flush_index_valid && mark_hit[entry];

    txs_clock_gate u_static_gate (
      .clk(clk),
      .enable(allocate_hit[entry]),
      .test_enable(scan_en),
      .gated_clk(static_clk)
    );

    txs_clock_gate u_psn_gate (
      .clk(clk),
      .enable(allocate_hit[entry] || record_hit[entry]),
      .test_enable(scan_en),
      .gated_clk(psn_clk)
    );

    always_ff @(posedge static_clk) begin
      qp_q <= allocate_qp;
      msn_q <= allocate_msn;
      opcode_q <= allocate_opcode;
      previous_q <= chain_tail_index;
    end

    always_ff @(posedge psn_clk) begin
      last_psn_q <= psn_write;
    end

    assign entry_qp[entry] = qp_q;
    assign entry_msn[entry] = msn_q;
    assign entry_opcode[entry] = opcode_q;
    assign entry_last_psn[entry] = last_psn_q;
    assign entry_previous[entry] = previous_q;
  end

  // Entry state. A QP flush and a base broadcast share one QP comparator per
  // entry, which holds because a QP flush only comes with the ack pipeline
  // stopped and empty.
  logic [ENTRIES-1:0] release_hit;
  logic [ENTRIES-1:0] chain_free;
  logic [9:0]         compare_qp;
  logic               release_valid_q;
  logic [7:0]         release_index_q;

  assign compare_qp = flush_qp_valid ? flush_qp : broadcast_qp;

  // an entry whose previous entry was released in the cycle before may go now
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      chain_free[entry] = release_valid_q && (entry_previous[entry] == release_index_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic qp_match;
      logic qp_flush_hit;
      logic broadcast_hit;
      qp_match = (entry_qp[entry] == compare_qp);
      qp_flush_hit = flush_qp_valid && qp_match;
      broadcast_hit = broadcast_valid && recorded_q[entry] && qp_match &&
                      passed(entry_last_psn[entry], broadcast_base[7:0]);

      if (allocate_hit[entry]) begin
        recorded_q[entry] <= allocate_last;
        flushed_q[entry] <= allocate_flushed;
      end else begin
        if (record_hit[entry]) begin
          recorded_q[entry] <= 1'b1;
        end
        if (held_q[entry] && !done_q[entry] && (flush_hit[entry] || qp_flush_hit)) begin
          flushed_q[entry] <= 1'b1;
        end
      end

      if (allocate_hit[entry]) begin
        waiting_q[entry] <= chain_join;
        linked_q[entry] <= 1'b0;
      end else begin
        if (chain_free[entry]) begin
          waiting_q[entry] <= 1'b0;
        end
        if (allocate && chain_tail[entry]) begin
          linked_q[entry] <= 1'b1;
        end
      end

      if (!rst_n) begin
        held_q[entry] <= 1'b0;
        done_q[entry] <= 1'b0;
      end else if (allocate_hit[entry]) begin
        held_q[entry] <= 1'b1;
        done_q[entry] <= allocate_flushed;
      end else if (release_hit[entry]) begin
        held_q[entry] <= 1'b0;
        done_q[entry] <= 1'b0;
      end else if (held_q[entry] && (flush_hit[entry] || qp_flush_hit || broadcast_hit)) begin
        done_q[entry] <= 1'b1;
      end
    end
  end

  // Search, first cycle. The group that holds the round-robin pointer is
  // split, because its entries below the pointer come last, and that wrap part
  // gets its own pair of candidates.
  logic [7:0]  pointer_q;
  logic [ENTRIES-1:0] ready;
  logic [3:0]  pointer_group;
  logic [15:0] pointer_mask;
  pair_t [GROUPS-1:0] group_pair;
  pair_t       wrap_pair;
  pair_t [GROUPS-1:0] group_pair_q;
  pair_t       wrap_pair_q;
  logic [GROUPS-1:0] upper_region_q;
  logic [3:0]  pointer_group_q;

  assign ready = done_q & (~waiting_q | chain_free);
  assign pointer_group = pointer_q[7:4];
  assign pointer_mask = 16'hffff << pointer_q[3:0];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [15:0] vector;
      vector = ready[group*GROUP_SIZE +: GROUP_SIZE];
      if (4'(group) == pointer_group) begin
        vector = vector & pointer_mask;
      end
      group_pair[group] = first_two(vector);
    end
    wrap_pair = first_two(ready[pointer_group*GROUP_SIZE +: GROUP_SIZE] & ~pointer_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pair_q <= '0;
      wrap_pair_q <= '0;
    end else begin
      group_pair_q <= group_pair;
      wrap_pair_q <= wrap_pair;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      upper_region_q[group] <= (4'(group) >= pointer_group);
    end
    pointer_group_q <= pointer_group;
  end

  // Search, second cycle. The entry released in the cycle before is still done
  // in the first stage's view, so a group whose first candidate is that entry
  // offers its second one.
  logic              release_can_reserve;
  logic [GROUPS-1:0] option_valid;
  logic [3:0]        option_local [GROUPS];
  logic              wrap_valid;
  logic [3:0]        wrap_local;
  logic [GROUPS-1:0] upper_grant;
  logic [GROUPS-1:0] lower_grant;
  logic              wrap_grant;
  logic              release_valid;
  logic [7:0]        release_index;

  always_comb begin
    logic stale;
    for (int group = 0; group < GROUPS; group++) begin
      stale = release_valid_q && (release_index_q[7:4] == 4'(group)) &&
              (group_pair_q[group].first == release_index_q[3:0]);
      option_valid[group] = stale ? group_pair_q[group].second_valid : group_pair_q[group].first_valid;
      option_local[group] = stale ? group_pair_q[group].second : group_pair_q[group].first;
    end
    stale = release_valid_q && (release_index_q[7:4] == pointer_group_q) &&
            (wrap_pair_q.first == release_index_q[3:0]);
    wrap_valid = stale ? wrap_pair_q.second_valid : wrap_pair_q.first_valid;
    wrap_local = stale ? wrap_pair_q.second : wrap_pair_q.first;
  end

  always_comb begin
    logic [GROUPS-1:0] upper;
    logic [GROUPS-1:0] lower;
    logic              taken;
    upper = option_valid & upper_region_q;
    lower = option_valid & ~upper_region_q;
    taken = !release_can_reserve;
    upper_grant = '0;
    lower_grant = '0;
    for (int group = 0; group < GROUPS; group++) begin
      upper_grant[group] = upper[group] && !taken;
      taken |= upper[group];
    end
    for (int group = 0; group < GROUPS; group++) begin
      lower_grant[group] = lower[group] && !taken;
      taken |= lower[group];
    end
    wrap_grant = wrap_valid && !taken;
  end

  assign release_valid = |{upper_grant, lower_grant, wrap_grant};

  always_comb begin
    release_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (upper_grant[group] || lower_grant[group]) begin
        release_index |= {4'(group), option_local[group]};
      end
    end
    if (wrap_grant) begin
      release_index |= {pointer_group_q, wrap_local};
    end
  end

  // The release one-hot is built from each group's own candidate so that only
  // the grant stands between the priority chain and the entry state.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [3:0] group;
      logic [3:0] local_index;
      group = 4'(entry / GROUP_SIZE);
      local_index = 4'(entry % GROUP_SIZE);
      release_hit[entry] = ((upper_grant[group] || lower_grant[group]) && (option_local[group] == local_index)) ||
                           (wrap_grant && (pointer_group_q == group) && (wrap_local == local_index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
      pointer_q <= '0;
    end else begin
      release_valid_q <= release_valid;
      if (release_valid_q) begin
        pointer_q <= release_index_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_index_q <= release_index;
  end

  // Release read and queue
  logic [30:0] release_word;
  logic        release_out_valid;
  logic [30:0] release_out_data;
  logic        release_out_ready;

  assign release_word = {flushed_q[release_index_q], entry_opcode[release_index_q],
                         entry_msn[release_index_q], entry_qp[release_index_q]};

  txs_out_fifo #(
    .WIDTH(31),
    .DEPTH(4)
  ) u_release_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .reserve(release_valid),
    .cancel(1'b0),
    .can_reserve(release_can_reserve),
    .push(release_valid_q),
    .push_data(release_word),
    .out_valid(release_out_valid),
    .out_data(release_out_data),
    .out_ready(release_out_ready)
  );

  // Read-back queue
  logic        readback_out_valid;
  logic [47:0] readback_out_data;
  logic        readback_out_ready;

  txs_out_fifo #(
    .WIDTH(48),
    .DEPTH(4)
  ) u_readback_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .reserve(readback_reserve),
    .cancel(1'b0),
    .can_reserve(readback_can_reserve),
    .push(readback_push),
    .push_data({readback_data, readback_address}),
    .out_valid(readback_out_valid),
    .out_data(readback_out_data),
    .out_ready(readback_out_ready)
  );

  // Descriptors ahead of the latest flushed release. A flushed message's
  // descriptors may still wait in the output queue while desc_ready is low, so
  // its completion holds at the head of the release queue until every
  // descriptor queued when it was released has transferred.
  logic [3:0] queued_q;
  logic [3:0] queued_next;
  logic [3:0] fence_q;
  logic       release_fenced;

  assign queued_next = queued_q + 4'(descriptor_push) - 4'(descriptor_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= '0;
      fence_q <= '0;
    end else begin
      queued_q <= queued_next;
      if (release_valid_q && release_word[30]) begin
        fence_q <= queued_next;
      end else if (descriptor_taken && (fence_q != '0)) begin
        fence_q <= fence_q - 4'd1;
      end
    end
  end

  assign release_fenced = release_out_data[30] && (fence_q != '0);

  // Port register, alternating between the queues when both wait
  logic        cpl_valid_q;
  logic [63:0] cpl_data_q;
  logic        prefer_readback_q;
  logic        advance;
  logic        release_waiting;
  logic        grant_readback;
  logic        grant_release;

  assign advance = !cpl_valid_q || cpl_ready;
  assign release_waiting = release_out_valid && !release_fenced;
  assign grant_readback = readback_out_valid && (!release_waiting || prefer_readback_q);
  assign grant_release = release_waiting && !grant_readback;
  assign readback_out_ready = advance && grant_readback;
  assign release_out_ready = advance && grant_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
      prefer_readback_q <= 1'b0;
    end else if (advance) begin
      cpl_valid_q <= grant_readback || grant_release;
      if (grant_readback || grant_release) begin
        prefer_readback_q <= grant_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && grant_readback) begin
      cpl_data_q <= {readback_out_data[47:16], 4'd0, 10'd0, readback_out_data[15:0], 2'd2};
    end else if (advance && grant_release) begin
      cpl_data_q <= {32'd0, release_out_data[29:0], 1'b0, release_out_data[30]};
    end
  end

  assign cpl_valid = cpl_valid_q;
  assign cpl_data = cpl_data_q;

endmodule
