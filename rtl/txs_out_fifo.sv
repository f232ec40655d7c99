// Output queue with credit-counted issue.
// The issuing stage claims a slot with reserve before its word exists, so a
// push always finds room and nothing behind the issue stage ever waits. The
// head word sits in the output register and the ring behind it holds the other
// DEPTH - 1. can_reserve comes from a flop that counts every slot claimed.
module txs_out_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             reserve,
    input  logic             cancel,
    output logic             can_reserve,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        ring_q [RING];
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [COUNT_BITS-1:0]   ring_count_q;
  logic [COUNT_BITS-1:0]   slots_q;
  logic [COUNT_BITS-1:0]   slots_next;
  logic                    can_reserve_q;
  logic                    out_valid_q;
  logic [WIDTH-1:0]        out_data_q;

  logic advance;
  logic ring_empty;
  logic load_from_ring;
  logic load_from_push;
  logic ring_write;
  logic transfer;

  // Output register moves
  assign advance = !out_valid_q || out_ready;
  assign ring_empty = (ring_count_q == '0);
  assign load_from_ring = advance && !ring_empty;
  assign load_from_push = advance && ring_empty && push;
  assign ring_write = push && !load_from_push;
  assign transfer = out_valid_q && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= !ring_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_ring) begin
      out_data_q <= ring_q[head_q];
    end else if (load_from_push) begin
      out_data_q <= push_data;
    end
  end

  // Ring
  always_ff @(posedge clk) begin
    if (ring_write) begin
      ring_q[tail_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      ring_count_q <= '0;
    end else begin
      if (load_from_ring) begin
        head_q <= (head_q == POINTER_BITS'(RING - 1)) ? '0 : head_q + 1'b1;
      end
      if (ring_write) begin
        tail_q <= (tail_q == POINTER_BITS'(RING - 1)) ? '0 : tail_q + 1'b1;
      end
      ring_count_q <= ring_count_q + COUNT_BITS'(ring_write) - COUNT_BITS'(load_from_ring);
    end
  end

  // Slot credits
  assign slots_next = slots_q + COUNT_BITS'(reserve) - COUNT_BITS'(cancel) - COUNT_BITS'(transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_q <= '0;
      can_reserve_q <= 1'b0;
    end else begin
      slots_q <= slots_next;
      can_reserve_q <= (slots_next < COUNT_BITS'(DEPTH));
    end
  end

  assign can_reserve = can_reserve_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
