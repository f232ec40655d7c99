// Context, base and outstanding-bitmap banks with their write history, arbitration and reset sweep.
// A macro read does not see a write of the same edge, so every context and base write also enters a history,
// and the words handed to C3 and A2 are the newest of the incoming write, the history and the macro. The
// window and ack units share the base read and bitmap write ports, and a conflict that sharing or merging
// cannot remove goes to the window unless the ACK has waited two cycles.
module txs_banks
  import txs_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  output logic sweep_busy,
  output logic sweep_last,

  // window read in C2
  input logic c2_valid,
  input logic [QP_WIDTH-1:0] c2_qp,
  input logic c2_packet,
  input logic c2_config,
  output logic c2_stall,

  // window words in C3
  output context_t c3_context,
  output logic [WORD_WIDTH-1:0] c3_base_word,
  output logic [WORD_WIDTH-1:0] c3_bitmap,

  // window writes in C5
  input logic [QP_WIDTH-1:0] c5_qp,
  input logic c5_context_write,
  input context_t c5_context,
  input logic c5_base_write,
  input logic [WORD_WIDTH-1:0] c5_base_word,
  input logic c5_bitmap_write,
  input logic [WORD_WIDTH-1:0] c5_bitmap_data,
  input logic [WORD_WIDTH-1:0] c5_bitmap_mask,

  // ack read in A1
  input logic a1_valid,
  input logic a1_urgent,
  input logic [QP_WIDTH-1:0] a1_qp,
  output logic a1_go,

  // ack word in A2
  output logic [WORD_WIDTH-1:0] a2_base_word,

  // ack writes in A4
  input logic a4_write,
  input logic [QP_WIDTH-1:0] a4_qp,
  input logic [WORD_WIDTH-1:0] a4_base_word,
  input logic [WORD_WIDTH-1:0] a4_clear_mask
);

  localparam int CONTEXT_BANKS = 8;
  localparam int BASE_BANKS = 4;
  localparam int BITMAP_BANKS = 8;
  localparam int HISTORY_DEPTH = 4;
  localparam int TAG_WIDTH = QP_WIDTH - 1;

  logic sweep_q;
  logic [ROW_WIDTH-1:0] sweep_row_q;

  logic [HISTORY_DEPTH-1:0] history_valid_q;
  logic [TAG_WIDTH-1:0] history_tag_q [HISTORY_DEPTH];
  logic [WORD_WIDTH-1:0] history_word_q [HISTORY_DEPTH];
  logic context_history_valid_q;
  logic [QP_WIDTH-1:0] context_history_qp_q;
  context_t context_history_q;

  logic base_write;
  logic [QP_WIDTH-1:0] base_write_qp;
  logic [WORD_WIDTH-1:0] base_write_word;
  logic [WORD_WIDTH-1:0] base_write_mask;

  logic c2_hit;
  logic a1_hit;
  logic c2_base_read;
  logic a1_base_read;
  logic base_conflict;
  logic bitmap_conflict;
  logic conflict;
  logic bank_conflict;
  logic c2_go;
  logic [QP_WIDTH-1:0] c3_qp_q;
  logic [TAG_WIDTH-1:0] a2_tag_q;

  logic [WORD_WIDTH-1:0] context_data [CONTEXT_BANKS];
  logic [WORD_WIDTH-1:0] base_data [BASE_BANKS];
  logic [WORD_WIDTH-1:0] bitmap_data [BITMAP_BANKS];

  // sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= 1'b1;
      sweep_row_q <= '0;
    end else if (sweep_q) begin
      sweep_row_q <= sweep_row_q + ROW_WIDTH'(1);
      if (sweep_last) begin
        sweep_q <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_q;
  assign sweep_last = sweep_q & (&sweep_row_q);

  // base writes come from A4, or from C5 for a configuration op, never both
  assign base_write = a4_write | c5_base_write;
  assign base_write_qp = a4_write ? a4_qp : c5_qp;
  assign base_write_word = a4_write ? a4_base_word : c5_base_word;
  assign base_write_mask = base_write_qp[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};

  // write history
  logic history_clk;
  logic context_history_clk;

  txs_clock_gate u_history_gate (
    .clk(clk),
    .enable(base_write),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  txs_clock_gate u_context_history_gate (
    .clk(clk),
    .enable(c5_context_write),
    .test_enable(scan_en),
    .gated_clk(context_history_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid_q <= '0;
      context_history_valid_q <= 1'b0;
    end else begin
      if (base_write) begin
        history_valid_q <= {history_valid_q[HISTORY_DEPTH-2:0], 1'b1};
      end
      if (c5_context_write) begin
        context_history_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge history_clk) begin
    history_tag_q[0] <= base_write_qp[QP_WIDTH-1:1];
    history_word_q[0] <= base_write_word;
    for (int depth = 1; depth < HISTORY_DEPTH; depth++) begin
      history_tag_q[depth] <= history_tag_q[depth-1];
      history_word_q[depth] <= history_word_q[depth-1];
    end
  end

  always_ff @(posedge context_history_clk) begin
    context_history_qp_q <= c5_qp;
    context_history_q <= c5_context;
  end

  // history hits in C2 and A1 use the three newest entries, which are still held a cycle later
  function automatic logic history_hit(input logic [TAG_WIDTH-1:0] tag);
    logic hit;
    hit = 1'b0;
    for (int depth = 0; depth < HISTORY_DEPTH - 1; depth++) begin
      hit = hit | (history_valid_q[depth] & (history_tag_q[depth] == tag));
    end
    return hit;
  endfunction

  // newest base word: incoming write, then history, then the macro
  function automatic logic [WORD_WIDTH-1:0] resolve_base(input logic [TAG_WIDTH-1:0] tag);
    logic [WORD_WIDTH-1:0] word;
    word = base_data[tag[1:0]];
    for (int depth = HISTORY_DEPTH - 1; depth >= 0; depth--) begin
      if (history_valid_q[depth] & (history_tag_q[depth] == tag)) begin
        word = history_word_q[depth];
      end
    end
    if (base_write & (base_write_qp[QP_WIDTH-1:1] == tag)) begin
      word = base_write_word;
    end
    return word;
  endfunction

  // arbitration in C2 and A1
  assign c2_hit = history_hit(c2_qp[QP_WIDTH-1:1]);
  assign a1_hit = history_hit(a1_qp[QP_WIDTH-1:1]);
  assign c2_base_read = c2_valid & ((c2_packet & ~c2_hit) | c2_config);
  assign a1_base_read = a1_valid & ~a1_hit;
  assign base_conflict = c2_base_read & a1_base_read
                       & (c2_qp[2:1] == a1_qp[2:1])
                       & (c2_qp[QP_WIDTH-1:3] != a1_qp[QP_WIDTH-1:3]);
  assign bitmap_conflict = c2_valid & c2_packet & a1_valid
                         & (c2_qp[2:0] == a1_qp[2:0])
                         & (c2_qp[QP_WIDTH-1:3] != a1_qp[QP_WIDTH-1:3]);
  assign conflict = base_conflict | bitmap_conflict;

  // an ACK that has waited two cycles takes the ports when the bank indices alone conflict, which keeps
  // the history compare off the stall and pick paths at the cost of a rare needless stall
  assign bank_conflict = (c2_qp[2:1] == a1_qp[2:1]) & (c2_qp[QP_WIDTH-1:3] != a1_qp[QP_WIDTH-1:3]);
  assign c2_stall = c2_valid & a1_valid & a1_urgent & bank_conflict;
  assign c2_go = c2_valid & ~c2_stall;
  assign a1_go = a1_valid & (~conflict | a1_urgent);

  always_ff @(posedge clk) begin
    c3_qp_q <= c2_qp;
    a2_tag_q <= a1_qp[QP_WIDTH-1:1];
  end

  // C3 and A2 words
  always_comb begin
    c3_context = context_t'(context_data[c3_qp_q[2:0]]);
    if (context_history_valid_q & (context_history_qp_q == c3_qp_q)) begin
      c3_context = context_history_q;
    end
    if (c5_context_write & (c5_qp == c3_qp_q)) begin
      c3_context = c5_context;
    end
  end

  assign c3_base_word = resolve_base(c3_qp_q[QP_WIDTH-1:1]);
  assign c3_bitmap = bitmap_data[c3_qp_q[2:0]];
  assign a2_base_word = resolve_base(a2_tag_q);

  // context banks
  for (genvar bank = 0; bank < CONTEXT_BANKS; bank++) begin : gen_context
    logic write_enable;

    assign write_enable = sweep_q | (c5_context_write & (c5_qp[2:0] == 3'(bank)));

    txs_sram u_context_bank (
      .clk(clk),
      .read_enable(c2_go & (c2_qp[2:0] == 3'(bank))),
      .read_address(c2_qp[QP_WIDTH-1:3]),
      .read_data(context_data[bank]),
      .write_enable(write_enable),
      .write_address(sweep_q ? sweep_row_q : c5_qp[QP_WIDTH-1:3]),
      .write_data(sweep_q ? '0 : c5_context),
      .write_mask('1)
    );
  end

  // base banks
  for (genvar bank = 0; bank < BASE_BANKS; bank++) begin : gen_base
    logic c2_read;
    logic a1_read;
    logic write_enable;

    assign c2_read = c2_go & c2_base_read & (c2_qp[2:1] == 2'(bank));
    assign a1_read = a1_go & a1_base_read & (a1_qp[2:1] == 2'(bank));
    assign write_enable = sweep_q | (base_write & (base_write_qp[2:1] == 2'(bank)));

    txs_sram u_base_bank (
      .clk(clk),
      .read_enable(c2_read | a1_read),
      .read_address(a1_read ? a1_qp[QP_WIDTH-1:3] : c2_qp[QP_WIDTH-1:3]),
      .read_data(base_data[bank]),
      .write_enable(write_enable),
      .write_address(sweep_q ? sweep_row_q : base_write_qp[QP_WIDTH-1:3]),
      .write_data(sweep_q ? '0 : base_write_word),
      .write_mask(sweep_q ? '1 : base_write_mask)
    );
  end

  // bitmap banks: a set from C5 and a clear from A4 of one row merge into one masked write
  for (genvar bank = 0; bank < BITMAP_BANKS; bank++) begin : gen_bitmap
    logic set;
    logic clear;
    logic [WORD_WIDTH-1:0] mask;

    assign set = c5_bitmap_write & (c5_qp[2:0] == 3'(bank));
    assign clear = a4_write & (a4_qp[2:0] == 3'(bank));
    assign mask = (set ? c5_bitmap_mask : '0) | (clear ? a4_clear_mask : '0);

    txs_sram u_bitmap_bank (
      .clk(clk),
      .read_enable(c2_go & c2_config & (c2_qp[2:0] == 3'(bank))),
      .read_address(c2_qp[QP_WIDTH-1:3]),
      .read_data(bitmap_data[bank]),
      .write_enable(sweep_q | set | clear),
      .write_address(sweep_q ? sweep_row_q : set ? c5_qp[QP_WIDTH-1:3] : a4_qp[QP_WIDTH-1:3]),
      .write_data(set ? c5_bitmap_data : '0),
      .write_mask(sweep_q ? '1 : mask)
    );
  end

endmodule
