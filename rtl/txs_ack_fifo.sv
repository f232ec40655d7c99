// ACK queue of eight words from rx_clk to core_clk.
// Words are stored in rx_clk registers and cross under Gray-coded pointers,
// each through a two-flop synchroniser. A reset of either side starts a flush,
// in which the rx side stops taking ACKs and raises a request and the core
// side discards words up to the write pointer before it acknowledges.
// ack_ready stays low until request and acknowledge have both fallen again.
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

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_STOP,
    RX_REQUEST,
    RX_RELEASE
  } rx_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT,
    CORE_DISCARD,
    CORE_ACKNOWLEDGE,
    CORE_RUN
  } core_state_t;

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
  logic              input_valid_q;
  logic              input_ready_q;
  logic [STORED-1:0] input_data_q;
  logic              ack_ready_q;
  logic              ack_ready_next;
  logic              write;
  logic [3:0]        write_pointer_q;
  logic [3:0]        write_gray_q;
  logic [STORED-1:0] storage_q [DEPTH];
  rx_state_t         rx_state_q;
  rx_state_t         rx_state_next;
  logic              flush_request_q;
  logic              rx_in_reset_q;
  logic [3:0]        read_gray_rx;
  logic [3:0]        read_pointer_rx;
  logic [3:0]        fill;
  logic              flush_acknowledge_rx;
  logic              core_restart_rx;
  logic              core_in_reset_rx;

  // core_clk domain
  core_state_t       core_state_q;
  core_state_t       core_state_next;
  logic              core_restart_q;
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

  // Port input registers
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      input_valid_q <= 1'b0;
      input_ready_q <= 1'b0;
    end else begin
      input_valid_q <= ack_valid;
      input_ready_q <= ack_ready_q;
    end
  end

  always_ff @(posedge rx_clk) begin
    input_data_q <= ack_data[STORED-1:0];
  end

  // Storage write
  assign write = rx_rst_n && input_valid_q && input_ready_q;

  always_ff @(posedge rx_clk) begin
    if (write) begin
      storage_q[write_pointer_q[2:0]] <= input_data_q;
    end
  end

  // The write pointer holds through an rx reset alone. It clears only while
  // the core side is in reset too, which gives a four-state start.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      if (core_in_reset_rx) begin
        write_pointer_q <= '0;
        write_gray_q <= '0;
      end
    end else if (write) begin
      write_pointer_q <= write_pointer_q + 1'b1;
      write_gray_q <= to_gray(write_pointer_q + 1'b1);
    end
  end

  // Flush handshake, rx side
  always_comb begin
    rx_state_next = rx_state_q;
    case (rx_state_q)
      RX_IDLE: begin
        if (core_restart_rx) begin
          rx_state_next = RX_STOP;
        end
      end
      RX_STOP: begin
        if (!ack_ready_q && !input_ready_q) begin
          rx_state_next = RX_REQUEST;
        end
      end
      RX_REQUEST: begin
        if (flush_acknowledge_rx && !core_restart_rx) begin
          rx_state_next = RX_RELEASE;
        end
      end
      RX_RELEASE: begin
        if (core_restart_rx) begin
          rx_state_next = RX_STOP;
        end else if (!flush_acknowledge_rx) begin
          rx_state_next = RX_IDLE;
        end
      end
      default: begin
        rx_state_next = RX_REQUEST;
      end
    endcase
  end

  // Ready counts the word being written and a transfer in this cycle, so that
  // a transfer in the next cycle always finds a free word.
  assign read_pointer_rx = from_gray(read_gray_rx);
  assign fill = write_pointer_q - read_pointer_rx + 4'(write) + 4'(ack_ready_q);
  assign ack_ready_next = (rx_state_next == RX_IDLE) && !core_restart_rx && (fill < 4'(DEPTH));

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_state_q <= RX_REQUEST;
      flush_request_q <= 1'b1;
      ack_ready_q <= 1'b0;
    end else begin
      rx_state_q <= rx_state_next;
      flush_request_q <= (rx_state_next == RX_REQUEST);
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

  // Flush handshake, core side
  assign write_pointer_core = from_gray(write_gray_core);
  assign pending = (read_pointer_q != write_pointer_core);

  always_comb begin
    core_state_next = core_state_q;
    case (core_state_q)
      CORE_WAIT: begin
        if (flush_request_core) begin
          core_state_next = CORE_DISCARD;
        end
      end
      CORE_DISCARD: begin
        if (flush_request_core && !rx_in_reset_core && !pending) begin
          core_state_next = CORE_ACKNOWLEDGE;
        end
      end
      CORE_ACKNOWLEDGE: begin
        if (!flush_request_core) begin
          core_state_next = CORE_RUN;
        end
      end
      CORE_RUN: begin
        if (flush_request_core) begin
          core_state_next = CORE_DISCARD;
        end
      end
      default: begin
        core_state_next = CORE_WAIT;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state_q <= CORE_WAIT;
      core_restart_q <= 1'b1;
    end else begin
      core_state_q <= core_state_next;
      core_restart_q <= (core_state_next == CORE_WAIT);
    end
  end

  // The acknowledge follows the state one cycle late and has no reset of its
  // own. A core reset then raises the restart a cycle before the acknowledge
  // falls, so the rx side never reads a dropped acknowledge as a finished flush.
  always_ff @(posedge core_clk) begin
    flush_acknowledge_q <= (core_state_q == CORE_ACKNOWLEDGE);
  end

  always_ff @(posedge core_clk) begin
    core_in_reset_q <= !core_rst_n;
  end

  // Read and discard
  assign running = (core_state_q == CORE_RUN) && !flush_request_core;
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
