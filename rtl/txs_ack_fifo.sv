// ACK queue of eight words from rx_clk to core_clk.
// Words are stored in rx_clk registers and cross under Gray-coded pointers, each through a two-flop
// synchroniser. A core reset starts a flush, in which the rx side stops taking ACKs and raises a request
// and the core side discards words up to the write pointer before it acknowledges. An rx reset alone only
// holds ack_ready low: an ACK taken before it is still written and processed, and the flush handshake
// goes on through it.
module txs_ack_fifo (
    input  logic         rx_clk,
    input  logic         rx_rst_n,
    input  logic         ack_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] ack_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         ack_ready,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         hold,
    output logic         out_valid,
    output logic [127:0] out_data,
    input  logic         out_take
);

  // ACK bits 127:88 are reserved and ignored, so they are not stored.
  localparam int STORED = 88;
  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // rx_clk domain
  logic              input_taken_q;
  logic [STORED-1:0] input_data_q;
  logic              ack_ready_q;
  logic              ack_ready_next;
  logic [3:0]        write_pointer_q;
  logic [3:0]        write_gray_q;
  logic [STORED-1:0] storage_q [DEPTH];
  logic              both_in_reset_rx;
  logic              stopping_q;
  logic              stopping_next;
  logic              flush_request_q;
  logic              flush_request_next;
  logic              releasing_q;
  logic              releasing_next;
  logic              rx_in_reset_q;
  logic [3:0]        read_gray_rx;
  logic [3:0]        read_pointer_rx;
  logic [3:0]        fill;
  logic              flush_acknowledge_rx;
  logic              core_restart_rx;
  logic              core_in_reset_rx;

  // core_clk domain
  logic              core_restart_q;
  logic              core_restart_next;
  logic              discarding_q;
  logic              discarding_next;
  logic              acknowledging_q;
  logic              acknowledging_next;
  logic              flush_acknowledge_q;
  logic              core_in_reset_q;
  logic [3:0]        read_pointer_q;
  logic [3:0]        read_pointer_next;
  logic [3:0]        read_gray_q;
  logic [3:0]        write_gray_core;
  logic [3:0]        write_pointer_core;
  logic              flush_request_core;
  logic              rx_in_reset_core;
  logic              pending;
  logic              running;
  logic              load;
  logic              discard;
  logic              out_valid_q;
  logic [STORED-1:0] out_data_q;

  // Port input registers. An edge that samples rx_rst_n low takes nothing, but an ACK taken at the edge
  // before it is still written at that edge.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      input_taken_q <= 1'b0;
    end else begin
      input_taken_q <= ack_valid & ack_ready_q;
    end
  end

  always_ff @(posedge rx_clk) begin
    input_data_q <= ack_data[STORED-1:0];
  end

  // Storage write
  always_ff @(posedge rx_clk) begin
    if (input_taken_q) begin
      storage_q[write_pointer_q[2:0]] <= input_data_q;
    end
  end

  // The write pointer and the handshake hold through an rx reset alone. They clear only while the core
  // side is in reset too, which gives a four-state start.
  assign both_in_reset_rx = !rx_rst_n && core_in_reset_rx;

  always_ff @(posedge rx_clk) begin
    if (both_in_reset_rx) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (input_taken_q) begin
      write_pointer_q <= write_pointer_q + 1'b1;
      write_gray_q <= to_gray(write_pointer_q + 1'b1);
    end
  end

  // Flush handshake, rx side: stop taking ACKs, request once the last one is written, release after the
  // acknowledge
  assign stopping_next = (!stopping_q && !flush_request_q && !releasing_q && core_restart_rx)
                       || (stopping_q && (ack_ready_q || input_taken_q))
                       || (releasing_q && core_restart_rx);
  assign flush_request_next = (stopping_q && !ack_ready_q && !input_taken_q)
                            || (flush_request_q && !(flush_acknowledge_rx && !core_restart_rx));
  assign releasing_next = (flush_request_q && flush_acknowledge_rx && !core_restart_rx)
                        || (releasing_q && !core_restart_rx && flush_acknowledge_rx);

  always_ff @(posedge rx_clk) begin
    if (both_in_reset_rx) begin
      stopping_q <= 1'b1;
      flush_request_q <= 1'b0;
      releasing_q <= 1'b0;
    end else begin
      stopping_q <= stopping_next;
      flush_request_q <= flush_request_next;
      releasing_q <= releasing_next;
    end
  end

  // Ready counts the word being written and a transfer in this cycle, so that a transfer in the next
  // cycle always finds a free word.
  assign read_pointer_rx = from_gray(read_gray_rx);
  assign fill = write_pointer_q - read_pointer_rx + 4'(input_taken_q) + 4'(ack_ready_q);
  assign ack_ready_next = !stopping_next && !flush_request_next && !releasing_next && !core_restart_rx
                        && (fill < 4'(DEPTH));

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      ack_ready_q <= 1'b0;
    end else begin
      ack_ready_q <= ack_ready_next;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_in_reset_q <= !rx_rst_n;
  end

  assign ack_ready = ack_ready_q;

  // Into rx_clk
  txs_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk(rx_clk),
    .rst_n(1'b1),
    .d(read_gray_q),
    .q(read_gray_rx)
  );

  txs_sync #(.WIDTH(3)) u_core_control_sync (
    .clk(rx_clk),
    .rst_n(1'b1),
    .d({flush_acknowledge_q, core_restart_q, core_in_reset_q}),
    .q({flush_acknowledge_rx, core_restart_rx, core_in_reset_rx})
  );

  // Into core_clk
  txs_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(write_gray_q),
    .q(write_gray_core)
  );

  txs_sync #(.WIDTH(2)) u_rx_control_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d({flush_request_q, rx_in_reset_q}),
    .q({flush_request_core, rx_in_reset_core})
  );

  // Flush handshake, core side: wait for the request, discard up to the write pointer, acknowledge until
  // the request falls
  assign write_pointer_core = from_gray(write_gray_core);
  assign pending = (read_pointer_q != write_pointer_core);

  assign core_restart_next = core_restart_q && !flush_request_core;
  assign discarding_next = (flush_request_core && !core_restart_q && !discarding_q && !acknowledging_q)
                         || (core_restart_q && flush_request_core)
                         || (discarding_q && !(flush_request_core && !rx_in_reset_core && !pending));
  assign acknowledging_next = (discarding_q && flush_request_core && !rx_in_reset_core && !pending)
                            || (acknowledging_q && flush_request_core);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_restart_q <= 1'b1;
      discarding_q <= 1'b0;
      acknowledging_q <= 1'b0;
    end else begin
      core_restart_q <= core_restart_next;
      discarding_q <= discarding_next;
      acknowledging_q <= acknowledging_next;
    end
  end

  // The acknowledge follows the state one cycle late and has no reset of its own. A core reset then
  // raises the restart a cycle before the acknowledge falls, so the rx side never reads a dropped
  // acknowledge as a finished flush.
  always_ff @(posedge core_clk) begin
    flush_acknowledge_q <= acknowledging_q;
  end

  always_ff @(posedge core_clk) begin
    core_in_reset_q <= !core_rst_n;
  end

  // Read and discard
  assign running = !core_restart_q && !discarding_q && !acknowledging_q && !flush_request_core;
  assign load = running && !hold && pending && (!out_valid_q || out_take);
  assign discard = !running && pending;
  assign read_pointer_next = read_pointer_q + 4'(load || discard);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (rx_in_reset_core) begin
        read_pointer_q <= '0;
        read_gray_q <= '0;
      end
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= to_gray(read_pointer_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
    end else if (!running) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
    end else if (out_take) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      out_data_q <= storage_q[read_pointer_q[2:0]];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = {{(128 - STORED){1'b0}}, out_data_q};

endmodule
