`timescale 1ns/1ps
// Self-checking top-level testbench of wakarusa_txs
module wakarusa_txs_tb;

  import txs_model_pkg::*;
  import txs_network_pkg::*;

  localparam int SWEEP_CYCLES = 128;
  // ACKs take at most one cycle in three from the window unit, so a longer pause with a packet due is a stall
  localparam int STARVED_LIMIT = 64;

  // Design ports
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic wr_valid = 1'b0;
  wire wr_ready;
  logic [255:0] wr_data = '0;
  wire desc_valid;
  logic desc_ready = 1'b0;
  wire [127:0] desc_data;
  logic ack_valid = 1'b0;
  wire ack_ready;
  logic [127:0] ack_data = '0;
  wire cpl_valid;
  logic cpl_ready = 1'b0;
  wire [63:0] cpl_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wakarusa_txs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    bit [255:0] data;
    bit idle;
    bit settled;
    int adopt_path;
    string note;
  } request_t;

  typedef struct {
    bit [127:0] data;
    bit idle;
    longint not_before;
  } ack_item_t;

  // ACKs of one QP around a window boundary, with the window they leave
  typedef struct {
    int cwnd;
    int lead;
    int count;
    int offsets[3];
    bit ecn[3];
    int gap;
    int lead_in;
    int expected;
  } burst_t;

  txs_random rng;
  txs_model model;
  txs_receiver receiver;

  string test_name = "";
  int seed = 1;
  real core_period = 1.25;
  real rx_phase = 0.037;
  longint cycle = 0;
  longint ready_cycles = 0;
  longint max_cycles = 100000;
  bit finished = 1'b0;
  bit trace = 1'b0;
  bit started = 1'b0;

  // West requests
  request_t requests[$];
  request_t presented;
  longint wr_count = 0;
  longint last_accept_cycle = -1;
  longint previous_accept_cycle = -1;
  longint wr_blocked_full = 0;
  // Set by a run so that the next queued request replaces a message still waiting at the port
  bit replace_presented = 1'b0;
  longint replaced_cycle = -1;

  // North ACKs
  ack_item_t directed_acks[$];
  bit decoys_on = 1'b0;
  bit decoy_turn = 1'b0;
  int decoy_qp = -1;
  longint acks_taken = 0;
  longint last_ack_cycle = 0;
  longint rx_edges = 0;
  longint last_ack_rx_edge = 0;

  // Output readiness
  int desc_ready_permille = 1000;
  int cpl_ready_permille = 1000;
  longint desc_low_until = 0;
  longint cpl_low_until = 0;
  bit desc_toggle = 1'b0;
  bit cpl_toggle = 1'b0;

  // Observed traffic
  longint desc_count = 0;
  longint cpl_count = 0;
  longint path_count[NUM_PATHS];
  longint last_desc_cycle = 0;
  longint last_activity = 0;
  // Descriptor cycles of one stretch, of one QP and of all
  bit watch_on = 1'b0;
  int watch_qp = -1;
  longint watch_own[$];
  longint watch_all[$];
  bit expect_path0 = 1'b0;
  int starved_cycles = 0;
  longint old_descriptors = 0;

  // Handshake history
  bit prev_desc_valid = 1'b0;
  bit prev_desc_ready = 1'b0;
  bit [127:0] prev_desc_data = '0;
  bit prev_cpl_valid = 1'b0;
  bit prev_cpl_ready = 1'b0;
  bit [63:0] prev_cpl_data = '0;

  // Resets
  bit reset_acted = 1'b0;
  bit core_in_reset = 1'b0;
  bit prev_core_reset = 1'b0;
  bit sweep_waiting = 1'b0;
  longint release_cycle = 0;
  longint sweep_done_cycle = 0;
  longint first_accept_after_reset = -1;
  int rx_edges_in_core_reset = 0;
  bit rx_reset_acted = 1'b0;
  bit prev_rx_reset = 1'b0;

  // Traffic generator
  bit generate_on = 1'b0;
  int generate_qps[$];
  int single_permille = 700;
  int most_packets = 4;
  int small_bytes = 0;
  int repeat_permille = 0;
  int idle_permille = 0;
  int last_generated_qp = -1;

  // Failure and verdict

  function automatic void fail(string reason);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $finish;
  endfunction

  task automatic pass();
    report_ack_base();
    if (finished) return;
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d work requests, %0d descriptors, %0d completions, %0d ACKs",
             test_name, wr_count, desc_count, cpl_count, acks_taken);
    $display("checked: %0d paths predicted, %0d first-packet latencies (worst %0d), %0d window wake-ups (worst %0d), %0d descriptors of flushed messages",
             model.paths_predicted, model.latency_checked, model.latency_worst, model.wakes_checked, model.wake_worst, old_descriptors);
    $display("since the last core reset: %0d bad requests, %0d ACKs dropped disabled, %0d out of range, %0d QP errors, %0d flushed",
             model.bad_requests, model.drops_disabled, model.drops_range, model.qp_errors, model.flushed_count);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Request builders

  function automatic void push_request(bit [255:0] data, bit settled = 1'b0, int adopt_path = -1);
    request_t r;
    r.data = data;
    r.idle = 1'b0;
    r.settled = settled;
    r.adopt_path = adopt_path;
    r.note = "";
    requests.push_back(r);
  endfunction

  function automatic void push_idle(int count);
    request_t r;
    r.data = '0;
    r.idle = 1'b1;
    r.settled = 1'b0;
    r.adopt_path = -1;
    r.note = "";
    repeat (count) requests.push_back(r);
  endfunction

  function automatic void write_reg(bit [15:0] address, bit [31:0] data);
    bit [177:0] filler;
    filler = rng.filler();
    push_request(config_request(KIND_WRITE, address, data, {filler, 28'(rng.next())}));
  endfunction

  function automatic void read_reg(bit [15:0] address, bit settled = 1'b0, int adopt_path = -1);
    bit [177:0] filler;
    bit [255:0] word;
    filler = rng.filler();
    word = config_request(KIND_READ, address, rng.next(), {filler, 28'(rng.next())});
    push_request(word, settled, adopt_path);
  endfunction

  function automatic void bad_request();
    bit [177:0] filler;
    bit [255:0] word;
    filler = rng.filler();
    word = {filler, 46'(rng.next()), 32'(rng.next())};
    word[1:0] = KIND_BAD;
    push_request(word);
  endfunction

  function automatic void message(int qp, int length);
    push_request(message_request(qp, rng.below(16), rng.below(64), length, rng.next(), rng.filler()));
  endfunction

  function automatic int mtu_now();
    return model.mtu_bytes();
  endfunction

  function automatic void enable_qp(int qp, bit [23:0] first);
    write_reg(REG_QP + 16'(qp * 8), {7'd0, first, 1'b1});
    receiver.start_qp(qp, first);
  endfunction

  function automatic void disable_qp(int qp, bit [23:0] first);
    write_reg(REG_QP + 16'(qp * 8), {7'd0, first, 1'b0});
    receiver.stop_qp(qp);
  endfunction

  function automatic void send_ack(int qp, bit [23:0] cumulative, bit [31:0] selective = '0, int path = IGNORED_PATH,
                                   bit ecn = 1'b0, int delay = 100, longint not_before = 0);
    ack_item_t a;
    bit [177:0] filler;
    filler = rng.filler();
    a.data = ack_word(qp, cumulative, selective, path, ecn, 16'(delay), filler[39:0]);
    a.idle = 1'b0;
    a.not_before = not_before;
    directed_acks.push_back(a);
  endfunction

  function automatic void ack_gap(int rx_cycles);
    ack_item_t a;
    a.data = '0;
    a.idle = 1'b1;
    a.not_before = 0;
    repeat (rx_cycles) directed_acks.push_back(a);
  endfunction

  function automatic bit [23:0] base_of(int qp);
    return model.base_abs[qp][23:0];
  endfunction

  function automatic bit [23:0] next_of(int qp);
    return model.next_abs[qp][23:0];
  endfunction

  // A cumulative PSN up to step above the base, never past the next PSN
  function automatic bit [23:0] ahead_of(int qp, int step);
    longint room;
    room = model.next_abs[qp] - model.base_abs[qp];
    return base_of(qp) + 24'(room < step ? room : step);
  endfunction

  // Distinct QPs spread over every bank
  function automatic void pick_qps(int count, ref int picked[$]);
    bit used[QPS];
    for (int q = 0; q < QPS; q++) used[q] = 1'b0;
    foreach (picked[i]) used[picked[i]] = 1'b1;
    for (int i = 0; i < count; i++) begin
      int q;
      do q = (rng.below(128) << 3) | (i & 7); while (used[q]);
      used[q] = 1'b1;
      picked.push_back(q);
    end
  endfunction

  function automatic bit [23:0] random_first();
    if (rng.chance(250)) return 24'hFFFFFF - 24'(rng.below(48));
    return 24'(rng.next());
  endfunction

  function automatic bit [255:0] random_message();
    int q;
    int length;
    int mtu;
    if (last_generated_qp >= 0 && rng.chance(repeat_permille)) q = last_generated_qp;
    else q = generate_qps[rng.below(generate_qps.size())];
    last_generated_qp = q;
    mtu = mtu_now();
    if (rng.chance(single_permille)) begin
      length = rng.below((small_bytes > 0 ? small_bytes : mtu) + 1);
    end else begin
      int packets;
      packets = rng.between(2, most_packets);
      length = (packets - 1) * mtu + rng.between(1, mtu);
    end
    return message_request(q, rng.below(16), rng.below(64), length, rng.next(), rng.filler());
  endfunction

  function automatic void generate_traffic();
    while (generate_on && requests.size() < 4) begin
      if (rng.chance(idle_permille)) push_idle(1);
      else push_request(random_message());
    end
  endfunction

  function automatic bit next_ready(int permille, longint low_until, ref bit toggle);
    if (cycle < low_until) return 1'b0;
    if (permille < 0) begin
      toggle = !toggle;
      return toggle;
    end
    return rng.chance(permille);
  endfunction

  // Core clock domain: transfers, checks and drive

  always @(posedge core_clk) begin
    bit in_reset;
    bit desc_taken;
    bit cpl_taken;
    bit wr_taken;
    string problem;
    int adopt_path;
    int adopt_credit;

    cycle++;
    if (desc_ready) ready_cycles++;
    in_reset = !core_rst_n;
    desc_taken = reset_acted && desc_valid && desc_ready;
    cpl_taken = reset_acted && cpl_valid && cpl_ready;
    // An edge that samples core_rst_n low takes no work request
    wr_taken = reset_acted && !in_reset && wr_valid && wr_ready;

    // East descriptors
    if (trace && desc_taken) $display("%0d desc %032h", cycle, desc_data);
    if (trace && cpl_taken) $display("%0d cpl %016h", cycle, cpl_data);
    if (trace && wr_taken) $display("%0d wr %064h", cycle, wr_data);
    if (desc_taken) begin
      problem = model.take_descriptor(desc_data, cycle, ready_cycles);
      if (problem != "") fail(problem);
      if (expect_path0 && desc_data[38:34] != 0)
        fail($sformatf("descriptor qp %0d psn %06h on path %0d with every weight 0", desc_data[9:0], desc_data[33:10], desc_data[38:34]));
      if (model.last_was_old) old_descriptors++;
      else receiver.send(cycle, int'(desc_data[9:0]), desc_data[33:10], int'(desc_data[38:34]));
      desc_count++;
      if (watch_on) begin
        watch_all.push_back(cycle);
        if (int'(desc_data[9:0]) == watch_qp) watch_own.push_back(cycle);
      end
      if (desc_data[38:34] < NUM_PATHS) path_count[desc_data[38:34]]++;
      last_desc_cycle = cycle;
      last_activity = cycle;
    end

    // North completions and read-back
    if (cpl_taken) begin
      problem = model.take_completion(cpl_data, cycle, adopt_path, adopt_credit);
      if (problem != "") fail(problem);
      if (adopt_path >= 0) model.credit[adopt_path] = adopt_credit;
      cpl_count++;
      last_activity = cycle;
    end

    // West requests
    if (wr_taken) begin
      problem = model.accept(wr_data, cycle, ready_cycles, presented.settled, presented.adopt_path);
      if (problem != "") fail(problem);
      if (presented.note != "") model.reads[model.reads.size() - 1].note = presented.note;
      if (first_accept_after_reset < 0) first_accept_after_reset = cycle;
      previous_accept_cycle = last_accept_cycle;
      last_accept_cycle = cycle;
      wr_count++;
      last_activity = cycle;
    end
    if (reset_acted && !in_reset && wr_valid && !wr_ready && model.in_flight >= MAX_IN_FLIGHT - 4) wr_blocked_full++;

    // Outputs hold until taken
    if (reset_acted && !prev_core_reset) begin
      if (prev_desc_valid && !prev_desc_ready && (!desc_valid || desc_data != prev_desc_data))
        fail($sformatf("descriptor %032h withdrawn or changed before its transfer", prev_desc_data));
      if (prev_cpl_valid && !prev_cpl_ready && (!cpl_valid || cpl_data != prev_cpl_data))
        fail($sformatf("completion %016h withdrawn or changed before its transfer", prev_cpl_data));
    end
    prev_desc_valid = desc_valid;
    prev_desc_ready = desc_ready;
    prev_desc_data = desc_data;
    prev_cpl_valid = cpl_valid;
    prev_cpl_ready = cpl_ready;
    prev_cpl_data = cpl_data;

    // Core reset and the memory sweep after it
    if (in_reset) begin
      if (reset_acted && prev_core_reset && (desc_valid || cpl_valid || wr_ready))
        fail($sformatf("desc_valid %0b cpl_valid %0b wr_ready %0b during core reset", desc_valid, cpl_valid, wr_ready));
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        model.reset_core();
        receiver.reset_all();
      end
      sweep_waiting = 1'b0;
      reset_acted = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_cycle = cycle;
      sweep_waiting = 1'b1;
      first_accept_after_reset = -1;
    end
    if (sweep_waiting) begin
      if (wr_ready) begin
        if (cycle - release_cycle < SWEEP_CYCLES)
          fail($sformatf("wr_ready high %0d cycles after core reset, before the sweep ends", cycle - release_cycle));
        sweep_waiting = 1'b0;
        sweep_done_cycle = cycle;
        $display("core reset released at cycle %0d, wr_ready seen high %0d cycles later", release_cycle, cycle - release_cycle);
      end else if (cycle - release_cycle > SWEEP_CYCLES + 2) begin
        fail($sformatf("wr_ready still low %0d cycles after core reset", cycle - release_cycle));
      end
    end
    prev_core_reset = in_reset;

    // One descriptor per cycle while packets are due, and never a long pause with any due
    if (reset_acted && !in_reset && desc_ready && !desc_taken) begin
      int q;
      q = model.due_qp(cycle);
      if (q < 0) begin
        starved_cycles = 0;
      end else begin
        if (model.strict_rate)
          fail($sformatf("no descriptor in a cycle with qp %0d psn %06h due and no window stall", q, model.next_abs[q][23:0]));
        starved_cycles++;
        if (starved_cycles > STARVED_LIMIT)
          fail($sformatf("no descriptor for %0d cycles with desc_ready high and qp %0d psn %06h inside its window (cpl_ready %0b)",
                         starved_cycles, q, model.next_abs[q][23:0], cpl_ready));
      end
    end else if (desc_taken || in_reset) begin
      starved_cycles = 0;
    end

    if (trace && cycle % 50 == 0)
      $display("%0d status in_flight %0d open %0d wr_valid %0b wr_ready %0b desc_valid %0b cpl_valid %0b pending %0b",
               cycle, model.in_flight, model.open_messages, wr_valid, wr_ready, desc_valid, cpl_valid, model.pending_sends() && !model.stalled());
    if (trace && cycle % 500 == 0)
      foreach (model.pending_qps[i]) begin
        int q;
        q = model.pending_qps[i];
        if (model.send_list[q].size() != 0)
          $display("%0d pending qp %0d msn %0d sent %0d of %0d, next-base %0d window %0d, accepted at %0d", cycle, q,
                   model.send_list[q][0].msn, model.send_list[q][0].sent, model.send_list[q][0].packets,
                   model.next_abs[q] - model.base_abs[q], model.window_of(q), model.send_list[q][0].accepted);
      end
    if (receiver.trouble != "") fail(receiver.trouble);
    if (cycle > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    if (cycle - last_activity > 4000 && (!model.idle() || requests.size() != 0))
      fail("watchdog: no transfer on any port for 4000 cycles with work outstanding");

    receiver.tick(cycle);
    generate_traffic();

    // Next west request
    if (replace_presented && wr_valid && !wr_taken && requests.size() != 0) begin
      // The sender may swap only a message that wr_ready holds back, and only for an operation or a request of kind 3
      if (presented.data[1:0] != KIND_MESSAGE || requests[0].idle || requests[0].data[1:0] == KIND_MESSAGE)
        fail("bench: a replacement on wr_* that the interface does not allow");
      presented = requests.pop_front();
      wr_data <= presented.data;
      replace_presented = 1'b0;
      replaced_cycle = cycle;
    end else if (!wr_valid || wr_taken) begin
      if (requests.size() != 0) begin
        presented = requests.pop_front();
        wr_valid <= !presented.idle;
        wr_data <= presented.data;
      end else begin
        wr_valid <= 1'b0;
      end
    end

    desc_ready <= next_ready(desc_ready_permille, desc_low_until, desc_toggle);
    cpl_ready <= next_ready(cpl_ready_permille, cpl_low_until, cpl_toggle);
  end

  // ACK clock domain

  always @(posedge rx_clk) begin
    bit in_reset;
    bit taken;
    bit [127:0] word;

    rx_edges++;
    in_reset = !rx_rst_n;
    // An edge that samples rx_rst_n low transfers nothing, even with ack_ready still high from the cycle before
    taken = rx_reset_acted && !in_reset && ack_valid && ack_ready;
    if (trace && taken) $display("%0d ack %032h", cycle, ack_data);
    if (taken) begin
      // ACKs taken while the core is in reset are discarded by the block, and an rx reset alone discards none
      if (!core_in_reset) model.take_ack(ack_data, cycle, ready_cycles);
      acks_taken++;
      last_ack_cycle = cycle;
      last_ack_rx_edge = rx_edges;
      last_activity = cycle;
    end

    if (in_reset) begin
      if (rx_reset_acted && prev_rx_reset && ack_ready) fail("ack_ready high during rx reset");
      if (trace && !prev_rx_reset) $display("%0d rx reset, ack_valid %0b ack_ready %0b", cycle, ack_valid, ack_ready);
      rx_reset_acted = 1'b1;
    end
    // The core reset reaches the ACK side through a synchroniser, so allow it a few rx cycles
    if (core_in_reset && reset_acted) begin
      rx_edges_in_core_reset++;
      if (rx_edges_in_core_reset > 4 && ack_ready) fail("ack_ready high during core reset");
    end else begin
      rx_edges_in_core_reset = 0;
    end
    prev_rx_reset = in_reset;

    if (!ack_valid || taken) begin
      decoy_turn = !decoy_turn;
      if (directed_acks.size() != 0 && directed_acks[0].not_before <= cycle) begin
        ack_item_t a;
        a = directed_acks.pop_front();
        ack_valid <= !a.idle;
        ack_data <= a.data;
      end else if (decoys_on && decoy_qp >= 0 && decoy_turn) begin
        // Every other ACK near an rx reset is for a QP never enabled, so one lost or replayed by the block shows in
        // its drop count
        ack_valid <= 1'b1;
        ack_data <= ack_word(decoy_qp, 24'(rng.next()), '0, IGNORED_PATH, 1'b0, 16'd0, 40'd0);
      end else if (receiver.next_ack(cycle, word)) begin
        ack_valid <= 1'b1;
        ack_data <= word;
      end else begin
        ack_valid <= 1'b0;
      end
    end
  end

  // ACK to visible base, inside the block
  // An ACK leaves the synchroniser when the queue loads it into its output register (A0). Its base is visible to
  // the window check in the cycle after A4, when the write history and the macro hold it and C4 takes it from
  // the C3 overlay. These names exist only in the RTL, and the sign-off bench must not reach inside the design,
  // so the bench reads them only when built with TXS_ACK_PROBES (make check-ack-base).
  localparam int ACK_BASE_BOUND = 6;

  bit ack_probe_on = 1'b0;

`ifdef TXS_ACK_PROBES
  typedef struct {
    longint start;
    longint entered;
    longint granted;
    bit clean;
    bit [9:0] qp;
    bit [23:0] cumulative;
  } probe_ack_t;

  longint ack_base_measured = 0;
  longint ack_base_waited = 0;
  longint ack_base_best = -1;
  longint ack_base_worst = -1;
  longint probe_cycle = 0;
  bit probe_a0_valid = 1'b0;
  bit probe_a1_valid = 1'b0;
  probe_ack_t probe_a0;
  probe_ack_t probe_a1;
  probe_ack_t probe_granted[$];

  always @(posedge core_clk) begin
    probe_cycle++;
    if (!core_rst_n) begin
      probe_a0_valid = 1'b0;
      probe_a1_valid = 1'b0;
      probe_granted.delete();
    end else if (ack_probe_on) begin
      // Oldest stage first, since each stage can hand on and take an ACK at one edge

      // A4: base and bitmap written, broadcast to the window unit
      if (dut.u_ack.a4_valid_q) begin
        probe_ack_t a;
        longint latency;
        if (probe_granted.size() == 0) fail("ACK probe: an ACK reached A4 that was never granted in A1");
        a = probe_granted.pop_front();
        if (probe_cycle != a.granted + 3)
          fail($sformatf("ACK probe: qp %0d reached A4 %0d cycles after its A1 grant, 3 intended", a.qp, probe_cycle - a.granted));
        if (dut.broadcast_valid) begin
          if (dut.broadcast_qp != a.qp || dut.broadcast_base != a.cumulative)
            fail($sformatf("ACK probe: broadcast of qp %0d base %06h where qp %0d cumulative %06h was followed",
                           dut.broadcast_qp, dut.broadcast_base, a.qp, a.cumulative));
          latency = probe_cycle + 1 - a.start;
          if (!a.clean) begin
            ack_base_waited++;
          end else begin
            ack_base_measured++;
            if (ack_base_best < 0 || latency < ack_base_best) ack_base_best = latency;
            if (latency > ack_base_worst) ack_base_worst = latency;
            if (latency > ACK_BASE_BOUND)
              fail($sformatf("ACK of qp %0d cumulative %06h out of the synchroniser to a visible base in %0d cycles without a bank wait, bound %0d",
                             a.qp, a.cumulative, latency, ACK_BASE_BOUND));
          end
        end
      end

      // A1: bank granted
      if (dut.a1_valid && dut.a1_go) begin
        if (!probe_a1_valid) fail("ACK probe: a bank grant in A1 with no ACK followed there");
        probe_a1.granted = probe_cycle;
        probe_a1.clean &= probe_cycle == probe_a1.entered;
        probe_granted.push_back(probe_a1);
        probe_a1_valid = 1'b0;
      end

      // A0 to A1
      if (dut.queue_take) begin
        if (!probe_a0_valid) fail("ACK probe: the ACK queue handed on a word that was never loaded");
        probe_a1 = probe_a0;
        probe_a1.entered = probe_cycle + 1;
        probe_a1.clean = probe_cycle == probe_a0.start;
        probe_a1.qp = dut.queue_data[9:0];
        probe_a1.cumulative = dut.queue_data[33:10];
        probe_a1_valid = 1'b1;
        probe_a0_valid = 1'b0;
      end

      // Out of the synchroniser into A0
      if (dut.u_ack_fifo.load) begin
        probe_a0.start = probe_cycle + 1;
        probe_a0_valid = 1'b1;
      end
    end
  end
`endif

  function automatic void report_ack_base();
    if (!ack_probe_on) return;
`ifdef TXS_ACK_PROBES
    if (ack_base_measured == 0) fail("no ACK reached the window without a bank wait, so the ACK to base latency was not measured");
    $display("%s: ACK out of the synchroniser to a visible base in %0d cycles (%0d to %0d over %0d ACKs without a wait, %0d that waited for a bank or a drain left out), bound %0d",
             test_name, ack_base_worst, ack_base_best, ack_base_worst, ack_base_measured, ack_base_waited, ACK_BASE_BOUND);
`else
    $display("%s: ACK out of the synchroniser to a visible base not measured, since the bench was built without TXS_ACK_PROBES",
             test_name);
`endif
  endfunction

  // Waiting helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_taken(int limit);
    longint start;
    start = cycle;
    while (requests.size() != 0 || wr_valid) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail("work requests not taken in time");
    end
  endtask

  task automatic wait_taken_or_fail(int limit, string problem);
    longint start;
    start = cycle;
    while (requests.size() != 0 || wr_valid) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail(problem);
    end
  endtask

  // Every accepted packet has left, or waits for its window
  task automatic wait_sent(int limit);
    longint start;
    start = cycle;
    wait_taken(limit);
    while (!model.stalled() || cycle - last_desc_cycle < 20) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail("packets not sent in time");
    end
  endtask

  task automatic wait_all_sent(int limit);
    longint start;
    start = cycle;
    wait_taken(limit);
    while (model.pending_sends() || cycle - last_desc_cycle < 20) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail("packets not sent in time");
    end
  endtask

  task automatic wait_stalled(int limit);
    longint start;
    start = cycle;
    wait_taken(limit);
    while (!model.stalled() || !receiver.idle() || directed_acks.size() != 0 || ack_valid
           || cycle - last_ack_cycle < 40 || cycle - last_desc_cycle < 40) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail("block did not come to rest with its windows full");
    end
  endtask

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    wait_taken(limit);
    while (!model.idle() || !receiver.idle() || directed_acks.size() != 0 || ack_valid || cycle - last_ack_cycle < 40) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        for (int q = 0; q < QPS; q++) begin
          if (model.cpl_list[q].size() != 0)
            $display("waiting: qp %0d msn %0d sent %0d of %0d, last psn %06h, base %06h, next %06h, done %0b flushed %0b",
                     q, model.cpl_list[q][0].msn, model.cpl_list[q][0].sent, model.cpl_list[q][0].packets,
                     model.cpl_list[q][0].last_abs[23:0], model.base_abs[q][23:0], model.next_abs[q][23:0],
                     model.cpl_list[q][0].done, model.cpl_list[q][0].flushed);
        end
        fail($sformatf("block did not drain: %0d messages in flight, %0d reads outstanding", model.in_flight, model.reads.size()));
      end
    end
  endtask

  task automatic wait_reads(int limit);
    longint start;
    start = cycle;
    wait_taken(limit);
    while (model.reads.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail("read-back responses missing");
    end
  endtask

  task automatic wait_ready_after_reset(int limit);
    longint start;
    start = cycle;
    do begin
      @(posedge core_clk);
      if (cycle - start > limit) fail("block never left reset");
    end while (core_in_reset || sweep_waiting);
  endtask

  // Reads every register kind at a quiet point, and takes the path credits as the spray state from here on
  task automatic audit(int qps[$]);
    bit [15:0] unlisted[$];
    unlisted = '{16'h0010, 16'h003F, 16'h0050, 16'h0090, 16'h00C0, 16'h0103, 16'h0116, 16'h1FFF, 16'h2005, 16'h3FFF, 16'h4000, 16'hFFFF};
    for (int p = 0; p < NUM_PATHS; p++) begin
      read_reg(REG_PATH_WEIGHT + 16'(p), 1'b1);
      read_reg(REG_PATH_STATE + 16'(p), 1'b1, p);
      read_reg(REG_PATH_PACKETS + 16'(p), 1'b1);
    end
    foreach (unlisted[i]) read_reg(unlisted[i], 1'b1);
    read_reg(REG_WINDOW_LIMIT, 1'b1);
    read_reg(REG_MTU, 1'b1);
    read_reg(REG_CWND_INIT, 1'b1);
    for (int address = REG_BAD_REQUEST; address <= REG_DESCRIPTORS; address++) read_reg(16'(address), 1'b1);
    foreach (qps[i]) for (int offset = 0; offset < 6; offset++) read_reg(REG_QP + 16'(qps[i] * 8 + offset), 1'b1);
    wait_reads(3000);
    model.spray_exact = 1'b1;
  endtask

  task automatic measure(int window, output int permille);
    longint start;
    start = desc_count;
    cycles(window);
    permille = int'((desc_count - start) * 1000 / window);
  endtask

  // Both resets from time 0 up to the first sweep. Resets change at falling edges, so that the testbench and
  // the design see them at the same rising edge whatever order the simulator runs processes in.
  task automatic start_block();
    cycles(6);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready_after_reset(400);
    desc_ready_permille = 1000;
    cpl_ready_permille = 1000;

    // Path weights reset to 1 below the design's path count and read 0 above it, which ties NUM_PATHS to the design
    read_reg(REG_PATH_WEIGHT + 16'(NUM_PATHS - 1), 1'b1);
    requests[requests.size() - 1].note = $sformatf(", so the design has fewer paths than NUM_PATHS %0d", NUM_PATHS);
    read_reg(REG_PATH_WEIGHT + 16'(NUM_PATHS), 1'b1);
    requests[requests.size() - 1].note = $sformatf(", so the design has more paths than NUM_PATHS %0d", NUM_PATHS);
    wait_reads(200);
    cycles(2);
  endtask

  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic restart_block();
    fork
      core_reset(4);
      rx_reset(3);
    join
    wait_ready_after_reset(400);
  endtask

  // The first rx edge in reset comes offset + 1 edges after the transfer of the last directed ACK
  task automatic rx_reset_after_acks(int offset, int length);
    longint start;
    start = cycle;
    while (directed_acks.size() != 0 || ack_valid) begin
      @(negedge rx_clk);
      if (cycle - start > 500) fail("directed ACKs not taken before the rx reset");
    end
    while (rx_edges < last_ack_rx_edge + offset) @(negedge rx_clk);
    if (rx_edges != last_ack_rx_edge + offset)
      fail($sformatf("rx reset placed %0d rx cycles after the last ACK, %0d intended", rx_edges - last_ack_rx_edge, offset));
    rx_rst_n = 1'b0;
    repeat (length) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    // With the queue nearly empty and no core reset, ack_ready rises at the first edge that samples rx_rst_n high
    @(negedge rx_clk);
    if (!ack_ready) fail("ack_ready low after the first rx edge out of an rx reset alone");
  endtask

  task automatic wait_qp_sent(int qp, int limit, string problem);
    longint start;
    start = cycle;
    while (model.unsent(qp) != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail(problem);
    end
  endtask

  task automatic wait_qp_completed(int qp, int limit, string problem);
    longint start;
    start = cycle;
    while (model.cpl_list[qp].size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) fail(problem);
    end
  endtask

  task automatic rx_reset(int length);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (length) @(negedge rx_clk);
    rx_rst_n = 1'b1;
  endtask

  function automatic void generate_from(int qps[$]);
    generate_qps = qps;
    last_generated_qp = -1;
  endfunction

  function automatic void enable_all(int qps[$]);
    foreach (qps[i]) enable_qp(qps[i], random_first());
  endfunction

  // Shares of the last window of packets against the spray rule, within two refills of each path
  task automatic check_shares(longint counted[NUM_PATHS], string phase);
    longint total;
    int sum;
    total = 0;
    sum = 0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      total += path_count[p] - counted[p];
      sum += model.share_of(p);
    end
    for (int p = 0; p < NUM_PATHS; p++) begin
      longint expected;
      longint seen;
      longint slack;
      expected = total * model.share_of(p) / sum;
      seen = path_count[p] - counted[p];
      slack = 2 * model.share_of(p) + 2;
      $display("%s: path %0d carried %0d of %0d packets, share rule gives %0d", phase, p, seen, total, expected);
      if (seen > expected + slack || seen + slack < expected)
        fail($sformatf("%s: path %0d carried %0d of %0d packets, share rule gives %0d", phase, p, seen, total, expected));
    end
  endtask

  // Runs

  // Sustained traffic over many QPs with ACKs, which gives the descriptor rate and the activity for power
  task automatic run_workload();
    int qps[$];
    int permille;
    real started;
    max_cycles = 40000;
    start_block();
    write_reg(REG_CWND_INIT, 32);
    pick_qps(96, qps);
    // Two QPs of one base word, so ACKs and window reads meet on it
    qps[1] = qps[0] ^ 1;
    enable_all(qps);
    receiver.set_delay(70, 90);
    receiver.jitter = 24;
    receiver.coalesce = 6;
    receiver.ack_every = 2;
    receiver.ecn_permille[NUM_PATHS / 3] = 20;
    receiver.ecn_permille[NUM_PATHS - 5] = 20;
    wait_taken(200);
    cycles(20);
    generate_from(qps);
    single_permille = 750;
    most_packets = 4;
    generate_on = 1'b1;
    cycles(1500);
    started = $realtime;
    $display("FIGURE window_start_ns %0.1f", started);
    measure(10000, permille);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE desc_rate_permille %0d", permille);
    $display("workload: %0d descriptors per 1000 cycles over 10000 cycles, peak %0d messages in flight, mean round trip %0d cycles",
             permille, model.in_flight_peak, model.round_trip_sum / (model.round_trip_count + 1));
    generate_on = 1'b0;
    wait_idle(4000);
    qps = qps[0:7];
    audit(qps);
    pass();
  endtask

  // Conflict-free traffic: latency, one descriptor per cycle, one QP on consecutive cycles, A,B,A forwarding
  task automatic run_pipeline();
    int qps[$];
    int lengths[$];
    string requests_ahead[8];
    int a;
    int b;
    int c;
    max_cycles = 20000;
    start_block();
    write_reg(REG_CWND_INIT, 64);
    pick_qps(64, qps);
    enable_all(qps);
    receiver.auto_ack = 1'b0;
    receiver.set_delay(20, 0);
    wait_taken(200);
    cycles(30);

    // Lone messages, each within 9 cycles and on an idle block in exactly 7, with lengths at the packet boundaries
    model.latency_checks = 1'b1;
    lengths = '{0, 1, 4095, 4096, 4097, 8192, 12287, 100};
    foreach (lengths[i]) begin
      message(qps[rng.below(64)], lengths[i]);
      cycles(20);
      expect_first_latency(7, "a lone message");
    end
    for (int i = 0; i < 16; i++) begin
      message(qps[rng.below(64)], (i % 4 == 0) ? 3 * mtu_now() : rng.below(mtu_now()));
      cycles(20);
      expect_first_latency(7, "a lone message");
    end
    wait_sent(500);

    // Back-to-back single-packet messages, some to one QP in a row
    model.strict_rate = 1'b1;
    for (int i = 0; i < 200; i++) begin
      int q;
      q = (i % 25 < 6) ? qps[i / 25] : qps[8 + rng.below(56)];
      message(q, rng.below(mtu_now() + 1));
    end
    wait_sent(2000);
    model.strict_rate = 1'b0;
    drain_with_acks();

    // A,B,A and A,B,C,A with A and B in one base word and C on A's context bank
    model.strict_rate = 1'b1;
    for (int round = 0; round < 6; round++) begin
      a = qps[round * 3];
      b = a ^ 1;
      c = a ^ 8;
      enable_qp(b, random_first());
      enable_qp(c, random_first());
      model.strict_rate = 1'b0;
      wait_sent(200);
      cycles(10);
      model.strict_rate = 1'b1;
      for (int i = 0; i < 4; i++) begin
        message(a, 64);
        message(b, 64);
        message(a, 64);
        message(a, 64);
        message(b, 64);
        message(c, 64);
        message(a, 64);
        message(b, 64);
        message(a, 64);
        message(b, 64);
      end
      wait_sent(500);
    end
    model.strict_rate = 1'b0;
    drain_with_acks();

    // Long messages back to back, one of them alone on its QP for 48 packets
    write_reg(REG_MTU, 0);
    wait_taken(100);
    cycles(10);
    model.latency_checks = 1'b0;
    model.strict_rate = 1'b1;
    for (int i = 0; i < 6; i++) message(qps[40 + i], 24 * 512);
    message(qps[50], 48 * 512 - 100);
    for (int i = 0; i < 6; i++) message(qps[40 + i], 24 * 512);
    wait_sent(2000);
    model.strict_rate = 1'b0;
    drain_with_acks();
    audit(qps[0:5]);

    // A message right behind each kind of configuration operation keeps its 9 cycles. On an idle block it takes
    // exactly one cycle more than a lone message, and nothing more one idle cycle later or behind a request of kind 3.
    requests_ahead = '{"WINDOW_LIMIT write", "MTU write", "CWND_INIT write", "PATH_WEIGHT write", "DESCRIPTORS read",
                       "QP_CONTROL write", "QP_BASE read", "request of kind 3"};
    model.latency_checks = 1'b1;
    for (int gap = 0; gap < 2; gap++) begin
      for (int kind = 0; kind < 8; kind++) begin
        case (kind)
          0: write_reg(REG_WINDOW_LIMIT, 64);
          1: write_reg(REG_MTU, 3);
          2: write_reg(REG_CWND_INIT, 64);
          3: write_reg(REG_PATH_WEIGHT + 5, 1);
          4: read_reg(REG_DESCRIPTORS);
          5: enable_qp(qps[30], random_first());
          6: read_reg(REG_QP + 16'(qps[31] * 8 + 2), 1'b1);
          default: bad_request();
        endcase
        push_idle(gap);
        message(qps[10 + kind], 100);
        wait_sent(200);
        cycles(20);
        if (last_accept_cycle - previous_accept_cycle != gap + 1)
          fail($sformatf("message taken %0d cycles after the request before it, %0d intended",
                         last_accept_cycle - previous_accept_cycle, gap + 1));
        expect_first_latency((gap == 0 && kind < 7) ? 8 : 7, $sformatf("a message behind a %s with %0d idle cycles between", requests_ahead[kind], gap));
      end
    end
    model.latency_checks = 1'b0;
    drain_with_acks();
    pass();
  endtask

  function automatic void expect_first_latency(int expected, string what);
    if (model.first_latency != expected)
      fail($sformatf("first descriptor of %s %0d cycles after its transfer on an idle block, %0d intended",
                     what, model.first_latency, expected));
  endfunction

  task automatic drain_with_acks();
    receiver.auto_ack = 1'b1;
    receiver.recover(cycle);
    wait_idle(3000);
    receiver.auto_ack = 1'b0;
  endtask

  // Window stalls, parking with several messages per QP, ACKs timed to the check
  task automatic run_window();
    int qps[$];
    int lone;
    int parked;
    int held;
    int streaming;
    int windows[$];
    max_cycles = 30000;
    start_block();
    write_reg(REG_CWND_INIT, 64);
    write_reg(REG_MTU, 0);
    pick_qps(8, qps);
    enable_all(qps);
    lone = qps[0];
    receiver.coalesce = 0;
    receiver.ack_every = 1;
    wait_taken(100);
    cycles(20);

    // One QP, window 1, 2 or 4, the ACK of each packet sent after 1 to 16 cycles
    model.wake_checks = 1'b1;
    windows = '{1, 2, 4};
    foreach (windows[w]) begin
      write_reg(REG_WINDOW_LIMIT, windows[w]);
      wait_taken(100);
      cycles(20);
      for (int delay = 1; delay <= 16; delay++) begin
        receiver.set_delay(delay, 0);
        message(lone, 4 * 512);
        message(lone, 100);
        wait_sent(1000);
      end
      wait_idle(1000);
    end

    // A new message whose first check meets the ACK that opens the window, swept over 28 cycles
    receiver.auto_ack = 1'b0;
    model.latency_checks = 1'b1;
    foreach (windows[w]) begin
      write_reg(REG_WINDOW_LIMIT, windows[w]);
      wait_taken(100);
      cycles(20);
      for (int offset = 0; offset < 28; offset++) begin
        longint start;
        message(lone, windows[w] * 512);
        wait_sent(300);
        cycles(4);
        start = cycle;
        send_ack(lone, base_of(lone) + 1, '0, 20, 1'b0, 100, start + 2);
        while (cycle < start + offset) @(posedge core_clk);
        message(lone, 100);
        wait_all_sent(300);
        send_ack(lone, next_of(lone));
        wait_stalled(300);
      end
    end
    model.latency_checks = 1'b0;
    model.wake_checks = 1'b0;
    receiver.auto_ack = 1'b1;

    // Several QPs, several messages each, parking at window 4 with ACKs at random times
    write_reg(REG_WINDOW_LIMIT, 4);
    receiver.set_delay(8, 24);
    receiver.jitter = 12;
    receiver.ack_every = 2;
    receiver.coalesce = 5;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        message(qps[1 + i], 6 * 512);
        message(qps[1 + i], 1);
        message(qps[1 + i], 3 * 512 - 7);
      end
      message(qps[1], 1);
      message(qps[2], 9 * 512);
      message(qps[1], 2 * 512);
      wait_idle(4000);
    end

    // Window limit lowered below the packets outstanding, then raised
    write_reg(REG_WINDOW_LIMIT, 64);
    receiver.set_delay(50, 0);
    receiver.jitter = 0;
    receiver.ack_every = 1;
    receiver.coalesce = 0;
    wait_taken(100);
    cycles(20);
    for (int i = 0; i < 4; i++) message(qps[6], 32 * 512);
    cycles(90);
    write_reg(REG_WINDOW_LIMIT, 3);
    cycles(300);
    write_reg(REG_WINDOW_LIMIT, 64);
    wait_idle(4000);
    audit(qps);

    // One QP parks with 29 single-packet messages in table entries 0 to 28 behind 64 outstanding packets, a second
    // streams a long message from entry 29, and a third with a window of 1 takes entries 30 and 31 in turn. Each
    // ACK of the third QP lets one message pass, and the check of the next one fails while the message behind it
    // may still be waiting to be picked.
    write_reg(REG_WINDOW_LIMIT, 64);
    receiver.set_delay(8, 0);
    receiver.jitter = 2;
    receiver.ack_every = 1;
    receiver.coalesce = 0;
    enable_qp(qps[1], random_first());
    enable_qp(qps[2], random_first());
    write_reg(REG_CWND_INIT, 1);
    enable_qp(lone, random_first());
    write_reg(REG_CWND_INIT, 64);
    receiver.stop_qp(qps[1]);
    receiver.stop_qp(lone);
    for (int i = 0; i < 93; i++) message(qps[1], 100);
    wait_stalled(1000);
    message(qps[2], 200 * 512);
    for (int i = 0; i < 12; i++) message(lone, 60);
    cycles(30);
    // desc_ready at random stops the pick now and then, so the message behind may still wait when the check fails
    desc_ready_permille = 400;
    for (int step = 0; step < 20; step++) begin
      send_ack(lone, ahead_of(lone, 1), '0, IGNORED_PATH, 1'b1);
      cycles(12 + step % 7);
    end
    desc_ready_permille = 1000;
    send_ack(lone, next_of(lone));
    receiver.start_qp(lone, next_of(lone));
    wait_qp_completed(lone, 2000, "single-packet messages in the last table entries did not complete");
    send_ack(qps[1], next_of(qps[1]));
    receiver.start_qp(qps[1], next_of(qps[1]));
    wait_idle(4000);
    audit(qps[0:2]);

    // Entries 0 to 13 of the message table hold parked messages of one QP, and entries 14 and 15 a long and a short
    // message of a second QP, both with a window of 1. A third QP fills entries 16 to 31 with a chain of messages.
    // Each round one ECN ACK lets one packet of the second QP pass, a cycle later than in the round before, so that
    // the check of its next packet fails at each point around the chain's last boundary, from entry 30 into 31.
    parked = qps[5];
    held = qps[3];
    streaming = qps[4];
    receiver.auto_ack = 1'b0;
    write_reg(REG_CWND_INIT, 1);
    enable_qp(parked, random_first());
    enable_qp(held, random_first());
    write_reg(REG_CWND_INIT, 64);
    enable_qp(streaming, random_first());
    message(parked, 1);
    message(held, 1);
    wait_stalled(500);
    for (int i = 0; i < 14; i++) message(parked, 1);
    message(held, 40 * 512);
    message(held, 1);
    wait_stalled(500);
    for (int round = 0; round < 12; round++) begin
      longint start;
      start = cycle;
      send_ack(held, ahead_of(held, 1), '0, IGNORED_PATH, 1'b1, 100, start + 24 + round);
      watch_qp = streaming;
      watch_own.delete();
      watch_all.delete();
      watch_on = 1'b1;
      message(streaming, 16 * 512);
      for (int i = 0; i < 15; i++) message(streaming, 2 * 512);
      wait_stalled(400);
      watch_on = 1'b0;
      check_stall_cost($sformatf("round %0d", round));
      send_ack(streaming, next_of(streaming));
      wait_stalled(400);
    end
    drain_with_acks();
    receiver.auto_ack = 1'b1;
    audit('{parked, held, streaming});
    pass();
  endtask

  // With desc_ready high and the watched QP due throughout, the cycles without a descriptor between its first and
  // last one lie within four cycles, those of the failing packet and of the three behind it
  function automatic void check_stall_cost(string phase);
    longint gaps[$];
    int next;
    if (watch_own.size() == 0) fail($sformatf("%s: no descriptor of qp %0d", phase, watch_qp));
    next = 0;
    for (longint c = watch_own[0]; c <= watch_own[$]; c++) begin
      while (next < watch_all.size() && watch_all[next] < c) next++;
      if (next == watch_all.size() || watch_all[next] != c) gaps.push_back(c);
    end
    if (trace) $display("%s: %0d cycles without a descriptor %p", phase, gaps.size(), gaps);
    if (gaps.size() != 0 && gaps[$] > gaps[0] + 3)
      fail($sformatf("%s: qp %0d lost cycles %p to the window stall of another QP, spread over more than four cycles",
                     phase, watch_qp, gaps));
  endfunction

  // ACK rules: duplicates, stale, reordered, out of range, back to back, selective, congestion window limits
  task automatic run_acks();
    int qps[$];
    int more[$];
    burst_t bursts[$];
    int steps[$];
    int a;
    int b;
    int one;
    int full;
    int halving;
    int idle_qp;
    max_cycles = 30000;
    start_block();
    write_reg(REG_MTU, 0);
    pick_qps(5, qps);
    a = qps[0];
    b = a ^ 1;
    idle_qp = qps[3];
    receiver.auto_ack = 1'b0;
    receiver.set_delay(10, 0);
    enable_qp(a, 24'hFFFFF2);
    enable_qp(b, 24'd100);
    message(a, 90 * 512);
    message(b, 40 * 512);
    wait_stalled(500);
    audit('{a, b});

    // In order, then a duplicate
    send_ack(a, base_of(a) + 4, '0, 3, 1'b0, 300);
    send_ack(a, base_of(a) + 4, '0, 3, 1'b0, 310);
    wait_stalled(500);
    send_ack(a, base_of(a), '0, 4, 1'b0, 50);
    wait_stalled(500);
    audit('{a});

    // Back to back in consecutive rx cycles, and with 1 to 4 cycles between, with B's ACKs between A's
    for (int gap = 0; gap <= 4; gap++) begin
      send_ack(a, base_of(a) + 2);
      ack_gap(gap);
      send_ack(a, base_of(a) + 5, 32'h5);
      send_ack(b, base_of(b) + 3);
      send_ack(a, base_of(a) + 9);
      wait_stalled(500);
      audit('{a, b});
    end

    // Reordered: the older cumulative arrives second and is dropped
    send_ack(a, base_of(a) + 6, '0, 7, 1'b1, 900);
    send_ack(a, base_of(a) + 3, '0, 7, 1'b0, 20);
    wait_stalled(500);
    // Stale, far below, beyond 64 above, and exactly at the base with selective bits
    send_ack(a, base_of(a) - 1);
    send_ack(a, base_of(a) - 24'h40_0000);
    send_ack(a, base_of(a) + 65);
    send_ack(a, base_of(a) + 24'h7F_FFFF);
    send_ack(a, base_of(a), 32'h0000_0025);
    wait_stalled(500);
    audit('{a});
    // Selective bits past base + 64
    send_ack(a, base_of(a) + 3, 32'hC000_0001);
    wait_stalled(500);
    audit('{a});

    // ACKs for a disabled QP, and path fields at and above NUM_PATHS
    send_ack(idle_qp, 24'd5, '0, 2, 1'b1, 4000);
    send_ack(idle_qp, 24'd0, '0, NUM_PATHS, 1'b1, 100);
    send_ack(idle_qp, 24'd0, '0, 31, 1'b0, 100);
    send_ack(a, base_of(a), '0, NUM_PATHS - 1, 1'b1, 60000);
    send_ack(idle_qp, 24'd9, '0, 0, 1'b1, 700);
    send_ack(idle_qp, 24'd9, '0, 0, 1'b1, 800);
    wait_stalled(500);
    audit('{a, idle_qp});

    // ECN halves at most once per window: 16 with base from 0, ACKs to 3, 16, 18, 24, 25 and 28
    write_reg(REG_CWND_INIT, 16);
    halving = qps[4];
    enable_qp(halving, 24'd0);
    message(halving, 60 * 512);
    wait_stalled(500);
    steps = '{3, 16, 18, 24, 25, 28, 31, 32};
    foreach (steps[i]) begin
      send_ack(halving, 24'(steps[i]), '0, 5, i < 4, 40);
      wait_stalled(500);
      audit('{halving});
    end

    // ECN at a congestion window of 1
    write_reg(REG_CWND_INIT, 1);
    one = qps[1];
    enable_qp(one, 24'hFFFFFD);
    message(one, 12 * 512);
    wait_stalled(500);
    for (int i = 0; i < 8; i++) begin
      send_ack(one, ahead_of(one, 1), '0, 6, (i % 3) != 2, 10);
      wait_stalled(500);
      audit('{one});
    end

    // Growth stops at 64
    write_reg(REG_CWND_INIT, 62);
    full = qps[2];
    enable_qp(full, 24'hFFFF80);
    for (int i = 0; i < 4; i++) message(full, 60 * 512);
    wait_stalled(500);
    for (int i = 0; i < 12; i++) begin
      send_ack(full, ahead_of(full, i == 5 ? 64 : 20 + i));
      wait_stalled(500);
      audit('{full});
    end
    send_ack(full, ahead_of(full, 10), '0, 6, 1'b1);
    wait_stalled(500);
    audit('{full});

    // An ECN ACK that crosses a window boundary, then ACKs of the same QP in the next rx cycles, and three ECN ACKs
    // inside one window, which halve the window once, or not at all when none crosses a boundary. Offsets are
    // from a boundary aligned to 64, and the QP starts lead packets below it.
    pick_qps(3, more);
    bursts = '{
      '{16, 1, 2, '{0, 1, 0}, '{1, 0, 0}, 0, 0, 8},
      '{16, 1, 3, '{0, 1, 7}, '{1, 1, 1}, 0, 0, 8},
      '{16, 1, 2, '{0, 1, 0}, '{1, 0, 0}, 0, 1, 8},
      '{16, 1, 3, '{0, 1, 7}, '{1, 1, 1}, 0, 1, 8},
      '{16, 1, 2, '{0, 1, 0}, '{1, 0, 0}, 0, 2, 8},
      '{16, 1, 3, '{0, 1, 7}, '{1, 1, 1}, 0, 2, 8},
      '{16, 1, 2, '{0, 8, 0}, '{1, 0, 0}, 0, 0, 9},
      '{32, 5, 2, '{0, 0, 0}, '{1, 0, 0}, 0, 1, 16},
      '{64, 20, 2, '{0, 30, 0}, '{1, 0, 0}, 0, 0, 32},
      '{16, 1, 2, '{0, 1, 0}, '{1, 0, 0}, 1, 0, 8},
      '{16, 1, 2, '{0, 1, 0}, '{1, 0, 0}, 2, 2, 8},
      '{5, 2, 2, '{0, 2, 0}, '{1, 0, 0}, 0, 0, 3},
      '{16, 8, 3, '{-6, -3, -1}, '{1, 1, 1}, 0, 0, 16},
      '{16, 4, 3, '{-3, 2, 5}, '{1, 1, 1}, 0, 1, 8},
      '{8, 2, 3, '{-1, 1, 3}, '{1, 1, 1}, 0, 2, 4},
      '{32, 12, 3, '{-11, 0, 10}, '{1, 1, 1}, 2, 0, 16},
      '{64, 40, 3, '{-30, -10, 20}, '{1, 1, 1}, 1, 1, 32}
    };
    foreach (bursts[i]) ack_burst(more[i < 12 ? 0 : 1], bursts[i]);

    // A QP_CONTROL write of one QP of a base word while ACKs of that QP and of the other QP are in flight
    for (int offset = -6; offset <= 6; offset++) control_meets_acks(offset % 2 == 0 ? more[2] & ~1 : more[2] | 1, offset);
    write_reg(REG_CWND_INIT, 16);

    // The rest acknowledged by the receiver
    receiver.coalesce = 4;
    drain_with_acks();
    audit('{a, b, one, full, halving, more[0], more[1], more[2], more[2] ^ 1});
    pass();
  endtask

  // The QP starts lead packets below the boundary with a window of cwnd, all of it sent, and takes its ACKs in
  // consecutive rx cycles, or gap cycles apart, after lead_in idle rx cycles.
  task automatic ack_burst(int qp, burst_t burst);
    bit [23:0] boundary;
    boundary = (rng.below(3) == 0) ? 24'd0 : 24'(rng.below(1 << 18) << 6);
    write_reg(REG_CWND_INIT, burst.cwnd);
    enable_qp(qp, boundary - 24'(burst.lead));
    message(qp, 64 * mtu_now());
    wait_stalled(500);
    ack_gap(burst.lead_in);
    for (int i = 0; i < burst.count; i++) begin
      send_ack(qp, boundary + 24'(burst.offsets[i]), '0, 2 + i, burst.ecn[i], 60 * i);
      if (i + 1 < burst.count) ack_gap(burst.gap);
    end
    wait_stalled(500);
    if (model.cwnd[qp] != burst.expected)
      fail($sformatf("model gives window %0d after ACKs at %p from %0d below a boundary at window %0d, %0d intended",
                     model.cwnd[qp], burst.offsets, burst.lead, burst.cwnd, burst.expected));
    audit('{qp});
    disable_qp(qp, 24'd0);
  endtask

  // The QP is re-enabled at its own base while an ACK of its own, which moves nothing in either order, and ACKs
  // that move the other QP of its base word are in flight. The window the write gives differs from the one it
  // replaces, so a stale base word written back by an ACK shows in the read-back.
  task automatic control_meets_acks(int qp, int offset);
    int partner;
    longint start;
    partner = qp ^ 1;
    write_reg(REG_CWND_INIT, 16);
    enable_qp(qp, random_first());
    enable_qp(partner, random_first());
    message(qp, 30 * mtu_now());
    message(partner, 30 * mtu_now());
    wait_stalled(500);
    send_ack(qp, base_of(qp) + 24'd16, '0, 3, 1'b1, 50);
    wait_stalled(500);
    write_reg(REG_CWND_INIT, 24);
    wait_taken(100);
    start = cycle + 8;
    for (int step = 1; step <= 6; step++) begin
      send_ack(partner, base_of(partner) + 24'(step), '0, step, step == 3, 80 + step, start - 8);
      if (step == 3) send_ack(qp, base_of(qp), '0, IGNORED_PATH, 1'b0, 0, start + offset);
    end
    while (cycle < start) @(posedge core_clk);
    write_reg(REG_QP + 16'(qp * 8), {7'd0, base_of(qp), 1'b1});
    receiver.start_qp(qp, base_of(qp));
    wait_stalled(500);
    audit('{qp, partner});
    message(qp, 3 * mtu_now());
    wait_stalled(500);
    audit('{qp});
  endtask

  // One streaming QP acknowledged every 1, 2 or 4 packets, then two QPs of one base word
  task automatic run_stream();
    int qps[$];
    int pace[$];
    int permille;
    max_cycles = 20000;
    start_block();
    write_reg(REG_MTU, 0);
    write_reg(REG_CWND_INIT, 64);
    pick_qps(1, qps);
    qps.push_back(qps[0] ^ 1);
    enable_all(qps);
    receiver.set_delay(12, 0);
    receiver.coalesce = 24;
    wait_taken(100);
    cycles(20);
    single_permille = 0;
    most_packets = 64;
    pace = '{1, 2, 4, 1};
    foreach (pace[i]) begin
      receiver.ack_every = pace[i];
      generate_from(i < 3 ? qps[0:0] : qps);
      generate_on = 1'b1;
      cycles(300);
      measure(1200, permille);
      generate_on = 1'b0;
      $display("stream: %0d descriptors per 1000 cycles with one ACK per %0d packets on %0d QP(s)", permille, pace[i], i < 3 ? 1 : 2);
      $display("FIGURE stream_%0d_permille %0d", i, permille);
      if (permille < 900)
        fail($sformatf("streaming rate %0d per 1000 cycles with one ACK per %0d packets, below 900", permille, pace[i]));
      wait_idle(3000);
    end

    // One message of 700 packets, so that the packet index passes 8 bits
    receiver.ack_every = 2;
    message(qps[0], 700 * 512 - 33);
    wait_idle(3000);
    audit(qps);

    // A base word written by an ACK of one QP on the edge that the window unit reads it for the other QP of the
    // word. That QP streams with no ACK of its own, and ACKs of three other words come between the ACKs of its
    // partner, so the word has left the write history and each of these reads goes to the macro.
    receiver.auto_ack = 1'b0;
    for (int round = 0; round < 6; round++) begin
      int streaming;
      int group[$];
      bit [23:0] start[$];
      streaming = (round == 0) ? qps[0] : (rng.below(128) << 3) | rng.below(8);
      // Words on the other base banks, or in every other round on the same bank, where they also stall the read
      if (round % 2 == 0) group = '{streaming ^ 1, streaming ^ 2, streaming ^ 4, streaming ^ 6};
      else group = '{streaming ^ 1, streaming ^ 8, streaming ^ 16, streaming ^ 4};
      enable_qp(streaming, random_first());
      foreach (group[i]) enable_qp(group[i], random_first());
      wait_taken(100);
      cycles(20);
      foreach (group[i]) message(group[i], 24 * 512);
      wait_stalled(500);
      foreach (group[i]) start.push_back(base_of(group[i]));
      message(streaming, 64 * 512);
      for (int step = 0; step < 40; step++) begin
        send_ack(group[step % 4], start[step % 4] + 24'(1 + step / 4), '0, step % NUM_PATHS, step % 7 == 3, 100 + step,
                 cycle + 3);
        if (step % 3 == 2) ack_gap(1);
      end
      wait_all_sent(500);
      drain_with_acks();
      group.push_back(streaming);
      audit(group);
    end
    receiver.auto_ack = 1'b1;

    // Both QPs of four base words at random, acknowledged packet by packet
    qps.delete();
    for (int pair = 0; pair < 4; pair++) begin
      int even;
      even = (rng.below(128) << 3) | (2 * pair);
      qps.push_back(even);
      qps.push_back(even + 1);
    end
    enable_all(qps);
    receiver.set_delay(10, 8);
    receiver.jitter = 6;
    receiver.coalesce = 0;
    receiver.ack_every = 1;
    receiver.ecn_permille[2] = 100;
    wait_taken(100);
    cycles(20);
    generate_from(qps);
    single_permille = 300;
    most_packets = 12;
    generate_on = 1'b1;
    cycles(2500);
    generate_on = 1'b0;
    wait_idle(3000);
    audit(qps);
    pass();
  endtask

  // Register map, clamps, read-back, config writes in mid-traffic and the exact spray sequence
  task automatic run_config();
    int qps[$];
    int more[$];
    int pattern[16];
    bit [15:0] read_only[$];
    max_cycles = 30000;
    start_block();
    audit('{0, 1, 511, 1023});

    // Clamps, unused bits, addresses of no register
    write_reg(REG_WINDOW_LIMIT, 0);
    read_reg(REG_WINDOW_LIMIT);
    write_reg(REG_WINDOW_LIMIT, 100);
    read_reg(REG_WINDOW_LIMIT);
    write_reg(REG_WINDOW_LIMIT, 32'hFFFF_FF21);
    read_reg(REG_WINDOW_LIMIT);
    write_reg(REG_WINDOW_LIMIT, 127);
    read_reg(REG_WINDOW_LIMIT);
    write_reg(REG_WINDOW_LIMIT, 65);
    read_reg(REG_WINDOW_LIMIT);
    write_reg(REG_WINDOW_LIMIT, 1);
    read_reg(REG_WINDOW_LIMIT);
    write_reg(REG_CWND_INIT, 0);
    read_reg(REG_CWND_INIT);
    write_reg(REG_CWND_INIT, 90);
    read_reg(REG_CWND_INIT);
    write_reg(REG_CWND_INIT, 65);
    read_reg(REG_CWND_INIT);
    write_reg(REG_CWND_INIT, 64);
    read_reg(REG_CWND_INIT);
    write_reg(REG_CWND_INIT, 20);
    read_reg(REG_CWND_INIT);
    for (int code = 0; code < 4; code++) begin
      write_reg(REG_MTU, 32'hFFFF_FFFC | code);
      read_reg(REG_MTU);
    end
    write_reg(REG_PATH_WEIGHT + 16, 5);
    write_reg(REG_PATH_WEIGHT + 40, 7);
    write_reg(REG_PATH_WEIGHT + 2, 32'hFFFF_FF03);
    read_reg(REG_PATH_WEIGHT + 2);
    read_reg(REG_PATH_WEIGHT + 16);
    read_reg(REG_PATH_WEIGHT + 40);

    // Writes to read-only registers change nothing
    read_only = '{REG_PATH_STATE + 2, REG_PATH_PACKETS + 3, REG_BAD_REQUEST, REG_ACK_DROP_DISABLED, REG_ACK_DROP_RANGE,
                  REG_QP_ERROR, REG_FLUSHED, REG_DESCRIPTORS, REG_QP + 41, REG_QP + 42, REG_QP + 43, REG_QP + 44,
                  16'h0103, 16'h4000};
    foreach (read_only[i]) write_reg(read_only[i], rng.next());
    for (int i = 0; i < 5; i++) bad_request();
    read_reg(REG_BAD_REQUEST);
    wait_reads(500);
    audit('{5, 1023});

    // Spray weights set at a quiet point, so every path choice can be predicted
    pattern = '{3, 1, 0, 5, 2, 1, 1, 0, 4, 1, 1, 1, 2, 1, 1, 6};
    for (int p = 0; p < NUM_PATHS; p++) write_reg(REG_PATH_WEIGHT + 16'(p), pattern[p % 16]);
    write_reg(REG_MTU, 3);
    write_reg(REG_WINDOW_LIMIT, 64);
    pick_qps(24, qps);
    enable_all(qps);
    receiver.set_delay(30, 40);
    receiver.jitter = 10;
    wait_taken(200);
    cycles(20);
    generate_from(qps);
    single_permille = 600;
    most_packets = 5;
    generate_on = 1'b1;
    cycles(150);
    write_reg(REG_MTU, 1);
    read_reg(REG_MTU);
    cycles(150);
    write_reg(REG_WINDOW_LIMIT, 8);
    read_reg(REG_WINDOW_LIMIT);
    read_reg(REG_PATH_WEIGHT + 3);
    read_reg(16'h0117);
    cycles(150);
    write_reg(REG_MTU, 2);
    write_reg(REG_CWND_INIT, 12);
    pick_qps(2, more);
    enable_all(more);
    foreach (more[i]) generate_qps.push_back(more[i]);
    cycles(150);
    write_reg(REG_WINDOW_LIMIT, 64);
    write_reg(REG_MTU, 0);
    read_reg(REG_CWND_INIT);
    cycles(200);
    generate_on = 1'b0;
    wait_idle(4000);
    if (!model.spray_exact) fail("spray prediction lost without a weight change");
    audit(qps[0:3]);

    // Weight change in mid-traffic, then taken up again at the next audit
    generate_on = 1'b1;
    cycles(100);
    pattern = '{1, 1, 1, 1, 8, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    for (int p = 0; p < NUM_PATHS; p++) write_reg(REG_PATH_WEIGHT + 16'(p), pattern[p % 16]);
    cycles(400);
    generate_on = 1'b0;
    wait_idle(4000);
    audit(more);
    all_weights_zero(qps);
    audit('{qps[0]});
    pass();
  endtask

  // Spends the credit left, sets every weight to 0, checks that everything goes on path 0, then restores the weights
  task automatic all_weights_zero(int qps[$]);
    int left;
    left = 0;
    for (int p = 0; p < NUM_PATHS; p++) left += model.credit[p];
    for (int i = 0; i < left; i++) message(qps[i % qps.size()], 1);
    wait_idle(3000);
    for (int p = 0; p < NUM_PATHS; p++) if (model.credit[p] != 0) fail("credit left after spending it");
    for (int p = 0; p < NUM_PATHS; p++) write_reg(REG_PATH_WEIGHT + 16'(p), 0);
    wait_taken(100);
    expect_path0 = 1'b1;
    generate_from(qps);
    generate_on = 1'b1;
    cycles(200);
    generate_on = 1'b0;
    wait_idle(3000);
    expect_path0 = 1'b0;
    for (int p = 0; p < NUM_PATHS; p++) write_reg(REG_PATH_WEIGHT + 16'(p), 1 + p % 3);
    generate_on = 1'b1;
    cycles(200);
    generate_on = 1'b0;
    wait_idle(3000);
  endtask

  // Path shares with skewed ACK path fields, a weight change and congestion on one path
  task automatic run_paths();
    int qps[$];
    int pattern[16];
    longint counted[NUM_PATHS];
    max_cycles = 40000;
    start_block();
    write_reg(REG_CWND_INIT, 64);
    pick_qps(48, qps);
    enable_all(qps);
    receiver.set_delay(40, 40);
    receiver.jitter = 10;
    receiver.coalesce = 4;
    receiver.skew_path = NUM_PATHS / 2 + 1;
    wait_taken(200);
    cycles(20);
    generate_from(qps);
    single_permille = 800;
    most_packets = 3;

    // Every ACK names one path: the spray sequence stays exact and even
    generate_on = 1'b1;
    for (int p = 0; p < NUM_PATHS; p++) counted[p] = path_count[p];
    cycles(1500);
    if (!model.spray_exact) fail("spray prediction lost with levels at 0");
    check_shares(counted, "ACKs naming one path");

    // New weights in mid-traffic
    pattern = '{8, 1, 1, 4, 1, 1, 1, 1, 2, 1, 1, 1, 1, 1, 1, 1};
    for (int p = 0; p < NUM_PATHS; p++) write_reg(REG_PATH_WEIGHT + 16'(p), pattern[p % 16]);
    cycles(150);
    for (int p = 0; p < NUM_PATHS; p++) counted[p] = path_count[p];
    cycles(2000);
    check_shares(counted, "weights 8,1,1,4,...");

    // Congestion reported on path 3 only
    receiver.skew_path = 3;
    receiver.ecn_permille[3] = 1000;
    cycles(300);
    for (int p = 0; p < NUM_PATHS; p++) counted[p] = path_count[p];
    cycles(2000);
    if (model.level[3] != 7) fail("path 3 congestion level did not reach 7 in the model");
    check_shares(counted, "path 3 congested");

    // Congestion clears
    receiver.ecn_permille[3] = 0;
    receiver.skew_path = -1;
    cycles(300);
    generate_on = 1'b0;
    wait_idle(4000);
    audit(qps[0:3]);

    // ACK path fields past NUM_PATHS move nothing
    receiver.skew_path = IGNORED_PATH;
    receiver.ecn_permille[4] = 1000;
    generate_on = 1'b1;
    cycles(600);
    generate_on = 1'b0;
    wait_idle(4000);
    audit(qps[4:5]);
    receiver.skew_path = -1;
    all_weights_zero(qps);
    audit(qps[0:1]);
    pass();
  endtask

  // Random and long backpressure on the east and north outputs
  task automatic run_backpressure();
    int qps[$];
    max_cycles = 40000;
    start_block();
    write_reg(REG_CWND_INIT, 32);
    pick_qps(40, qps);
    enable_all(qps);
    receiver.set_delay(60, 60);
    receiver.jitter = 20;
    receiver.ack_every = 2;
    receiver.coalesce = 10;
    wait_taken(200);
    cycles(20);
    generate_from(qps);
    single_permille = 600;
    most_packets = 6;
    generate_on = 1'b1;

    desc_ready_permille = 500;
    cpl_ready_permille = 700;
    cycles(1500);
    desc_ready_permille = 1000;
    desc_low_until = cycle + 600;
    $display("backpressure: desc_ready low from cycle %0d to %0d", cycle, desc_low_until);
    cycles(900);
    cpl_ready_permille = 1000;
    cpl_low_until = cycle + 1500;
    $display("backpressure: cpl_ready low from cycle %0d to %0d", cycle, cpl_low_until);
    cycles(1800);
    $display("backpressure: peak %0d messages in flight", model.in_flight_peak);
    desc_ready_permille = -1;
    cpl_ready_permille = -1;
    cycles(800);
    desc_ready_permille = 100;
    cpl_ready_permille = 100;
    cycles(800);
    desc_ready_permille = 900;
    cpl_ready_permille = 300;
    desc_low_until = cycle + 50;
    cycles(800);
    generate_on = 1'b0;
    desc_ready_permille = 1000;
    cpl_ready_permille = 1000;
    wait_idle(6000);
    audit(qps[0:3]);
    pass();
  endtask

  // Core reset alone in mid-traffic, with stale ACKs after it and transfers in the first cycle after the sweep
  task automatic run_core_reset();
    int qps[$];
    int stale[$];
    bit [23:0] stale_cumulative[$];
    max_cycles = 40000;
    start_block();
    write_reg(REG_CWND_INIT, 64);
    pick_qps(32, qps);
    enable_all(qps);
    receiver.set_delay(50, 40);
    receiver.jitter = 8;
    // Congestion on two paths, so that the reset has levels to clear
    receiver.ecn_permille[2] = 300;
    receiver.ecn_permille[NUM_PATHS - 3] = 600;
    wait_taken(200);
    cycles(20);
    generate_from(qps);
    single_permille = 700;
    generate_on = 1'b1;
    cycles(1200);

    for (int round = 0; round < 2; round++) begin
      stale.delete();
      stale_cumulative.delete();
      for (int i = 0; i < 6; i++) begin
        stale.push_back(qps[i]);
        stale_cumulative.push_back(receiver.cumulative[qps[i]]);
      end
      // An ACK is presented through the reset and taken when ack_ready rises again
      send_ack(qps[7], receiver.cumulative[qps[7]], '0, 2, 1'b0, 77);
      core_reset(round == 0 ? 5 : 2);
      wait_ready_after_reset(400);
      if (first_accept_after_reset != sweep_done_cycle)
        fail($sformatf("first work request after the sweep taken at cycle %0d, wr_ready rose at %0d", first_accept_after_reset, sweep_done_cycle));
      // Stale ACKs for QPs that the reset disabled
      foreach (stale[i]) send_ack(stale[i], stale_cumulative[i], '0, i, 1'b0, 200 + i);
      cycles(200);
      generate_on = 1'b0;
      wait_idle(3000);
      audit(stale);

      // Traffic again, starting the stale QPs at PSN 0
      foreach (qps[i]) enable_qp(qps[i], i < 6 ? 24'd0 : random_first());
      wait_taken(200);
      cycles(60);
      generate_on = 1'b1;
      cycles(800);
    end
    generate_on = 1'b0;
    wait_idle(4000);
    audit(stale);
    pass();
  endtask

  // rx reset alone in mid-traffic, then both resets together
  task automatic run_rx_reset();
    int qps[$];
    int lengths[$];
    max_cycles = 40000;
    start_block();
    write_reg(REG_CWND_INIT, 64);
    pick_qps(32, qps);
    enable_all(qps);
    receiver.set_delay(50, 40);
    receiver.jitter = 8;
    wait_taken(200);
    cycles(20);

    // The last ACKs of a parked QP and of a finished QP, with the rx reset 0, 1 or 2 rx cycles after the last transfer
    write_reg(REG_WINDOW_LIMIT, 4);
    receiver.auto_ack = 1'b0;
    for (int offset = 0; offset < 3; offset++) begin
      int parked;
      int finished;
      parked = qps[8 + 2 * offset];
      finished = qps[9 + 2 * offset];
      message(parked, 4 * mtu_now());
      message(parked, 2 * mtu_now() - 5);
      message(finished, 3 * mtu_now());
      wait_stalled(500);
      // Only the last ACK moves the parked QP's base, so nothing else can wake it
      send_ack(parked, base_of(parked), 32'h5, 5, 1'b0, 310);
      send_ack(finished, next_of(finished), '0, 4, 1'b1, 300);
      send_ack(finished, next_of(finished), '0, 6, 1'b1, 320);
      send_ack(parked, next_of(parked), '0, 7, 1'b1, 330);
      rx_reset_after_acks(offset, 2 + offset);
      receiver.auto_ack = 1'b1;
      wait_qp_sent(parked, 60, $sformatf("parked qp %0d did not wake after an rx reset %0d rx cycles after its last ACK",
                                         parked, offset));
      wait_qp_completed(finished, 200, $sformatf("qp %0d lost its last completion to an rx reset %0d rx cycles after its last ACK",
                                                 finished, offset));
      wait_idle(1000);
      receiver.auto_ack = 1'b0;
      audit('{parked, finished});
    end
    receiver.auto_ack = 1'b1;
    write_reg(REG_WINDOW_LIMIT, 64);

    generate_from(qps);
    single_permille = 700;
    generate_on = 1'b1;
    cycles(1000);

    // An rx reset alone loses no ACK that was taken before it. Congestion marks move the path levels, and a
    // lost ACK would leave its QP waiting, since nothing repeats it.
    pick_qps(1, qps);
    decoy_qp = qps.pop_back();
    receiver.ecn_permille[3] = 400;
    receiver.ecn_permille[NUM_PATHS / 2 + 1] = 700;
    lengths = '{5, 20, 1};
    foreach (lengths[i]) begin
      longint sent;
      decoys_on = 1'b1;
      cycles(48);
      sent = desc_count;
      rx_reset(lengths[i]);
      if (desc_count == sent) fail("no descriptor sent while the rx side was in reset");
      cycles(30);
      decoys_on = 1'b0;
      cycles(600);
    end
    generate_on = 1'b0;
    wait_idle(4000);
    audit(qps[0:3]);
    receiver.ecn_permille[3] = 0;
    receiver.ecn_permille[NUM_PATHS / 2 + 1] = 0;


    // Both resets, rx released first, then core first
    for (int round = 0; round < 2; round++) begin
      generate_on = 1'b1;
      cycles(500);
      fork
        core_reset(8);
        rx_reset(round == 0 ? 3 : 12);
      join
      wait_ready_after_reset(400);
      if (first_accept_after_reset != sweep_done_cycle)
        fail($sformatf("first work request after the sweep taken at cycle %0d, wr_ready rose at %0d", first_accept_after_reset, sweep_done_cycle));
      send_ack(qps[0], 24'd3, '0, 1, 1'b1, 500);
      cycles(100);
      generate_on = 1'b0;
      wait_idle(3000);
      audit(qps[0:1]);
      foreach (qps[i]) enable_qp(qps[i], random_first());
      wait_taken(200);
      cycles(60);
    end
    generate_on = 1'b1;
    cycles(600);
    generate_on = 1'b0;
    wait_idle(4000);
    audit(qps[0:3]);
    pass();
  endtask

  // The 256-message bound: full rate at the stated round trip, the stall beyond it, and a QP whose ACKs stop
  task automatic run_inflight();
    int qps[$];
    int permille;
    int round_trip;
    int delay;
    longint sum;
    longint count;
    longint blocked;
    longint accepted;
    max_cycles = 30000;
    start_block();
    write_reg(REG_CWND_INIT, 64);
    pick_qps(32, qps);
    enable_all(qps);
    delay = 220;
    receiver.set_delay(delay, 0);
    receiver.jitter = 8;
    receiver.coalesce = 4;
    wait_taken(200);
    cycles(20);
    generate_from(qps);
    single_permille = 1000;
    small_bytes = 160;
    generate_on = 1'b1;

    // Settle the network delay so that a message takes about 260 cycles from acceptance to completion
    cycles(900);
    for (int step = 0; step < 2; step++) begin
      sum = model.round_trip_sum;
      count = model.round_trip_count;
      cycles(500);
      round_trip = int'((model.round_trip_sum - sum) / (model.round_trip_count - count + 1));
      delay = delay + 260 - round_trip;
      receiver.set_delay(delay, 0);
      receiver.jitter = 8;
      cycles(400);
    end

    sum = model.round_trip_sum;
    count = model.round_trip_count;
    measure(3000, permille);
    round_trip = int'((model.round_trip_sum - sum) / (model.round_trip_count - count + 1));
    $display("inflight: %0d descriptors per 1000 cycles at a round trip of %0d cycles, peak %0d messages in flight",
             permille, round_trip, model.in_flight_peak);
    $display("FIGURE bound_round_trip_cycles %0d", round_trip);
    $display("FIGURE bound_rate_permille %0d", permille);
    if (round_trip > 284) fail($sformatf("round trip %0d cycles, above the stated 284", round_trip));
    if (permille < 900) fail($sformatf("rate %0d per 1000 cycles at a round trip of %0d cycles", permille, round_trip));

    // 200 cycles more: the completion buffer fills and work requests wait
    delay = delay + 200;
    receiver.set_delay(delay, 0);
    receiver.jitter = 8;
    cycles(800);
    sum = model.round_trip_sum;
    count = model.round_trip_count;
    blocked = wr_blocked_full;
    measure(3000, permille);
    round_trip = int'((model.round_trip_sum - sum) / (model.round_trip_count - count + 1));
    $display("inflight: %0d descriptors per 1000 cycles at a round trip of %0d cycles, %0d cycles held by the 256 bound",
             permille, round_trip, wr_blocked_full - blocked);
    $display("FIGURE beyond_round_trip_cycles %0d", round_trip);
    $display("FIGURE beyond_rate_permille %0d", permille);
    if (model.in_flight_peak < MAX_IN_FLIGHT || wr_blocked_full == blocked)
      fail("the completion bound was never reached beyond the stated round trip");
    if (permille > 256000 / round_trip + 20 || permille < 256000 / round_trip - 60)
      fail($sformatf("rate %0d per 1000 cycles at a round trip of %0d cycles, 256 messages allow %0d",
                     permille, round_trip, 256000 / round_trip));
    generate_on = 1'b0;
    wait_idle(4000);
    audit(qps[0:3]);

    // The oldest message waits for its ACK while 255 younger ones are taken and released around it, sixteen
    // times, each time after a different number of single-packet messages.
    receiver.set_delay(16, 0);
    receiver.jitter = 4;
    generate_from(qps[1:$]);
    for (int group = 0; group < 16; group++) begin
      int pad;
      pad = (16 * group + 15 - model.next_id) & 255;
      for (int i = 0; i < pad; i++) message(qps[1 + i % 8], 1);
      wait_idle(1000);
      receiver.stop_qp(qps[0]);
      message(qps[0], 100);
      wait_taken(100);
      accepted = wr_count;
      generate_on = 1'b1;
      while (wr_count - accepted < 255) begin
        @(posedge core_clk);
        if (cycle - last_activity > 300) fail($sformatf("only %0d messages taken behind the held one", wr_count - accepted));
      end
      generate_on = 1'b0;
      cycles(100);
      send_ack(qps[0], next_of(qps[0]));
      receiver.start_qp(qps[0], next_of(qps[0]));
      wait_idle(2000);
    end
    audit(qps[0:1]);

    disable_stalled_qp(qps[0], qps[1:19]);
    in_flight_limit_control();
    pass();
  endtask

  // QP_CONTROL write that disables a QP whose ACKs have stopped, while its one message holds the oldest ring entry
  // and the other QPs take the ring around behind it many times
  task automatic disable_stalled_qp(int stalled, int others[$]);
    // Once the traffic stops, the other QPs drain within their 25-cycle ACK delay and the block's own latency,
    // well under 100 cycles, so the write has ten times that to reach the front
    localparam int CONTROL_BOUND = 1000;
    localparam int BUSY_CYCLES = 3700;
    localparam int WEDGED_CYCLES = 1000;
    longint completed;
    longint behind;
    longint flushed;
    longint ready_seen;
    longint start;
    receiver.set_delay(5, 0);
    receiver.jitter = 20;
    receiver.coalesce = 0;
    receiver.ack_every = 1;

    // One packet of the stalled QP, sent and never acknowledged
    receiver.stop_qp(stalled);
    message(stalled, 100);
    wait_qp_sent(stalled, 100, $sformatf("the one packet of qp %0d was not sent", stalled));
    completed = model.round_trip_count;

    // Other QPs busy, messages of 1 to 6 packets
    generate_from(others);
    single_permille = 300;
    most_packets = 6;
    small_bytes = 0;
    generate_on = 1'b1;
    start = cycle;
    ready_seen = cycle;
    while (cycle - start < BUSY_CYCLES) begin
      @(posedge core_clk);
      if (wr_ready || !wr_valid) ready_seen = cycle;
      if (cycle - ready_seen >= WEDGED_CYCLES) break;
      foreach (others[i])
        if (model.cpl_list[others[i]].size() >= 32)
          fail($sformatf("qp %0d has %0d messages not yet completed, so the traffic breaks the host's limit of 31",
                         others[i], model.cpl_list[others[i]].size()));
    end
    if (cycle - start < BUSY_CYCLES)
      $display("inflight: a work request waited from cycle %0d with wr_ready low, busy phase ended at cycle %0d",
               ready_seen + 1, cycle);
    generate_on = 1'b0;
    behind = model.round_trip_count - completed;

    // A request already presented must stay until taken, so the write goes in behind it
    requests.delete();
    flushed = model.flushed_count;
    disable_qp(stalled, 24'd0);
    start = cycle;
    while (requests.size() != 0 || wr_valid) begin
      @(posedge core_clk);
      if (wr_ready) ready_seen = cycle;
      if (cycle - start > CONTROL_BOUND)
        fail($sformatf("QP_CONTROL write disabling qp %0d not taken within %0d cycles, wr_ready last high at cycle %0d (its msn 0 unacknowledged, %0d later messages completed)",
                       stalled, CONTROL_BOUND, ready_seen, behind));
    end
    wait_qp_completed(stalled, 300, $sformatf("qp %0d msn 0 not completed after the QP_CONTROL write that disabled it", stalled));
    if (model.flushed_count != flushed + 1)
      fail($sformatf("%0d messages flushed by the QP_CONTROL write of qp %0d, 1 intended", model.flushed_count - flushed, stalled));
    $display("inflight: qp %0d disabled and flushed with %0d later messages completed behind its own", stalled, behind);
    if (behind < 2 * MAX_IN_FLIGHT)
      fail($sformatf("only %0d messages completed behind qp %0d msn 0, fewer than twice the %0d ring entries",
                     behind, stalled, MAX_IN_FLIGHT));

    // Every other QP admitted again
    foreach (others[i]) message(others[i], rng.between(1, 6 * mtu_now()));
    wait_taken_or_fail(500, $sformatf("work requests of the other QPs not taken after qp %0d was disabled", stalled));
    wait_idle(2000);
    audit('{stalled, others[0]});
  endtask

  // Nine QPs whose ACKs never come hold all 256 messages in flight, so wr_ready is low when a QP_CONTROL write
  // disables the first of them. The write must still be taken, and the room that its flush frees takes new work.
  task automatic in_flight_limit_control();
    localparam int CONTROL_BOUND = 2000;
    int qps[$];
    int stalled;
    int count;
    longint flushed;
    longint start;
    restart_block();
    write_reg(REG_CWND_INIT, 64);
    pick_qps(9, qps);
    stalled = qps[0];
    enable_all(qps);
    foreach (qps[i]) receiver.stop_qp(qps[i]);
    receiver.set_delay(5, 0);
    receiver.jitter = 20;
    wait_taken(200);
    cycles(20);

    // 256 single-packet messages, round robin
    for (int i = 0; i < MAX_IN_FLIGHT; i++) message(qps[i % 9], rng.below(513));
    wait_taken_or_fail(2000, "in-flight limit: the 256 messages were not all taken");
    wait_all_sent(2000);
    cycles(20);
    if (model.in_flight != MAX_IN_FLIGHT || wr_ready)
      fail($sformatf("in-flight limit: %0d messages in flight and wr_ready %0b before the QP_CONTROL write, 256 and 0 intended",
                     model.in_flight, wr_ready));

    // Disable with wr_ready low
    count = model.cpl_list[stalled].size();
    flushed = model.flushed_count;
    disable_qp(stalled, 24'd0);
    start = cycle;
    while (requests.size() != 0 || wr_valid) begin
      @(posedge core_clk);
      if (cycle - start > CONTROL_BOUND)
        fail($sformatf("in-flight limit: QP_CONTROL write disabling qp %0d not taken within %0d cycles, with 256 messages in flight and no ACK due",
                       stalled, CONTROL_BOUND));
    end
    $display("inflight: QP_CONTROL write of qp %0d taken %0d cycles after it was presented with 256 messages in flight",
             stalled, cycle - start);
    wait_qp_completed(stalled, 1000, $sformatf("in-flight limit: the %0d messages of qp %0d not completed after the QP_CONTROL write that disabled it",
                                               count, stalled));
    if (model.flushed_count != flushed + count)
      fail($sformatf("in-flight limit: %0d messages flushed by the QP_CONTROL write of qp %0d, %0d intended",
                     model.flushed_count - flushed, stalled, count));

    // Two more messages per QP fit in the room freed, with the ACKs still held
    for (int i = 1; i < 9; i++) begin
      message(qps[i], rng.below(513));
      message(qps[i], rng.below(513));
    end
    wait_taken_or_fail(500, $sformatf("in-flight limit: messages not taken after the flush of qp %0d freed room", stalled));
    wait_all_sent(500);

    // ACKs released, then more traffic
    for (int i = 1; i < 9; i++) begin
      send_ack(qps[i], next_of(qps[i]));
      receiver.start_qp(qps[i], next_of(qps[i]));
    end
    for (int i = 0; i < 96; i++) message(qps[1 + i % 8], rng.below(3 * mtu_now()));
    wait_taken_or_fail(1000, "in-flight limit: messages not taken after the ACKs were released");
    wait_idle(3000);
    audit('{stalled, qps[1]});
  endtask

  // Two QPs whose ACKs never come fill the message table with messages behind their closed windows, while twelve
  // others keep busy. Three more messages then wait in the input buffer, and a QP_CONTROL write that disables the
  // first of the two must still be taken and pass them. With own_message set, the last of the three belongs to
  // the disabled QP, so it is decoded after the write and flushed as the QP's first message after it.
  // With replace_message set, an MTU write from 512 to 4096 bytes is taken behind the first two buffered messages
  // and decoded ahead of them, so they keep 512 and the third takes 4096. A fourth message then waits at the port
  // and is replaced there by the QP_CONTROL write. It is presented again after the flush.
  task automatic table_full_control(bit own_message, bit replace_message = 1'b0);
    localparam int CONTROL_BOUND = 2000;
    localparam int HOLD_CYCLES = 50;
    localparam int REPLACE_BOUND = 20;
    string phase;
    int qps[$];
    int others[$];
    int stalled;
    int partner;
    int count;
    int bound;
    longint flushed;
    longint start;
    longint taken;
    bit [255:0] held;
    txs_message buffered[$];
    phase = own_message ? "full table with a message of the disabled QP buffered"
                        : replace_message ? "full table with an MTU write and a replaced message" : "full table";
    restart_block();
    write_reg(REG_MTU, 0);
    pick_qps(14, qps);
    others = qps[0:11];
    stalled = qps[12];
    partner = qps[13];
    enable_all(others);
    enable_qp(stalled, random_first());
    enable_qp(partner, random_first());
    receiver.stop_qp(stalled);
    receiver.stop_qp(partner);
    receiver.auto_ack = 1'b1;
    receiver.set_delay(5, 0);
    receiver.jitter = 20;
    receiver.coalesce = 0;
    receiver.ack_every = 1;
    wait_taken(200);
    cycles(20);

    // Busy QPs, with 20 messages of 4 packets for each stalled QP in between
    generate_from(others);
    single_permille = 300;
    most_packets = 6;
    small_bytes = 0;
    generate_on = 1'b1;
    cycles(500);
    for (int i = 0; i < 40; i++) begin
      if (i > 0) repeat (60) begin
        @(posedge core_clk);
        foreach (others[k])
          if (model.cpl_list[others[k]].size() >= 32)
            fail($sformatf("%s: qp %0d has %0d messages not yet completed, so the traffic breaks the host's limit of 31",
                           phase, others[k], model.cpl_list[others[k]].size()));
      end
      message(i % 2 == 0 ? stalled : partner, 4 * 512);
    end
    // No generated message may follow the last one, or it would be left presented behind the full buffer
    generate_on = 1'b0;

    // Three messages wait in the input buffer behind the full table
    if (replace_message) begin
      message(others[0], 3 * 512 - 5);
      message(others[1], 2 * 512 + 7);
      wait_taken_or_fail(1000, $sformatf("%s: messages ahead of the full table not taken", phase));
      wait_in_flight(42, phase);
      cycles(20);
      for (int i = 0; i < 2; i++) buffered.push_back(model.cpl_list[others[i]][$]);
      if (buffered[0].sent != 0 || buffered[1].sent != 0)
        fail($sformatf("%s: the first two buffered messages sent %0d and %0d packets, so the table was not full",
                       phase, buffered[0].sent, buffered[1].sent));

      // MTU write and its read-back, both decoded ahead of the two
      write_reg(REG_MTU, 3);
      read_reg(REG_MTU);
    end else begin
      message(others[0], 512);
      message(others[1], 512);
    end
    message(own_message ? stalled : others[2], replace_message ? 4096 + 1000 : 4 * 512);
    wait_taken_or_fail(1000, $sformatf("%s: messages ahead of the full table not taken", phase));
    wait_in_flight(43, phase);
    cycles(20);
    if (model.unsent(stalled) != 64 + 4 * own_message || model.unsent(partner) != 64 || wr_ready)
      fail($sformatf("%s: qps %0d and %0d have %0d and %0d packets waiting and wr_ready is %0b before the QP_CONTROL write, %0d, 64 and 0 intended",
                     phase, stalled, partner, model.unsent(stalled), model.unsent(partner), wr_ready, 64 + 4 * own_message));

    // A fourth message held at the port
    if (replace_message) begin
      buffered.push_back(model.cpl_list[others[2]][$]);
      start = cycle;
      while (model.reads.size() != 0) begin
        @(posedge core_clk);
        if (cycle - start > 200) fail($sformatf("%s: no read-back of the MTU while three messages wait for the table", phase));
      end
      foreach (buffered[i])
        if (buffered[i].sent != 0)
          fail($sformatf("%s: buffered qp %0d msn %0d sent %0d packets before the QP_CONTROL write, with the table full",
                         phase, buffered[i].qp, buffered[i].msn, buffered[i].sent));
      $display("qp: %s, MTU read back at cycle %0d with the three buffered messages not yet sent", phase, cycle);
      held = message_request(others[3], rng.below(16), rng.below(64), 4096 + 3 * 512, rng.next(), rng.filler());
      push_request(held);
      start = cycle;
      while (!wr_valid || wr_data != held) begin
        @(posedge core_clk);
        if (cycle - start > 20) fail($sformatf("%s: the fourth message was not presented", phase));
      end
      taken = wr_count;
      repeat (HOLD_CYCLES) begin
        @(posedge core_clk);
        if (wr_count != taken || wr_ready)
          fail($sformatf("%s: a fourth message of qp %0d taken or wr_ready %0b with three messages in the input buffer",
                         phase, others[3], wr_ready));
      end
    end

    // Disable with the buffer full of messages
    count = model.cpl_list[stalled].size();
    flushed = model.flushed_count;
    disable_qp(stalled, 24'd0);
    bound = CONTROL_BOUND;
    if (replace_message) begin
      replace_presented = 1'b1;
      bound = REPLACE_BOUND;
    end
    start = cycle;
    while (requests.size() != 0 || wr_valid) begin
      @(posedge core_clk);
      if (cycle - start > bound)
        fail($sformatf("%s: QP_CONTROL write disabling qp %0d not taken within %0d cycles, with qps %0d and %0d holding the message table and three messages in the input buffer",
                       phase, stalled, bound, stalled, partner));
    end
    $display("qp: %s, QP_CONTROL write of qp %0d taken %0d cycles after it was presented", phase, stalled, cycle - start);

    // An operation that meets wr_ready low with an entry free raises it in the next cycle and transfers then
    if (replace_message) begin
      if (wr_count != taken + 1)
        fail($sformatf("%s: %0d work requests taken since the fourth message was presented, only the QP_CONTROL write intended",
                       phase, wr_count - taken));
      if (last_accept_cycle != replaced_cycle + 2)
        fail($sformatf("%s: QP_CONTROL write on the port from cycle %0d taken at cycle %0d, cycle %0d intended",
                       phase, replaced_cycle + 1, last_accept_cycle, replaced_cycle + 2));
      $display("qp: %s, message of qp %0d held %0d cycles with wr_ready low, then replaced by the write, which was taken at cycle %0d",
               phase, others[3], HOLD_CYCLES, last_accept_cycle);
    end
    if (own_message) model.decode_after_write(stalled);
    wait_qp_completed(stalled, 1000, $sformatf("%s: the %0d messages of qp %0d not completed after the QP_CONTROL write that disabled it",
                                               phase, count, stalled));
    if (model.flushed_count != flushed + count)
      fail($sformatf("%s: %0d messages flushed by the QP_CONTROL write of qp %0d, %0d intended",
                     phase, model.flushed_count - flushed, stalled, count));

    // The replaced message again, taken at the new MTU
    if (replace_message) begin
      push_request(held);
      wait_taken_or_fail(500, $sformatf("%s: the replaced message of qp %0d not taken when presented again", phase, others[3]));
      buffered.push_back(model.cpl_list[others[3]][$]);
    end

    // Every other busy QP admitted again while the partner still waits
    foreach (others[i]) message(others[i], rng.between(1, 6 * 512));
    wait_taken_or_fail(500, $sformatf("%s: work requests of the other QPs not taken after qp %0d was disabled", phase, stalled));
    foreach (others[i])
      wait_qp_completed(others[i], 1000, $sformatf("%s: messages of qp %0d not completed after qp %0d was disabled",
                                                   phase, others[i], stalled));

    // Two messages passed by the MTU write, then two accepted after it
    foreach (buffered[i]) begin
      int intended;
      int other;
      intended = (i < 2) ? 512 : 4096;
      other = (i < 2) ? 4096 : 512;
      if (buffered[i].mtu != intended || buffered[i].sent != buffered[i].packets || buffered[i].completed_at < 0)
        fail($sformatf("%s: qp %0d msn %0d at an MTU of %0d with %0d of %0d packets sent, %0d intended and every packet",
                       phase, buffered[i].qp, buffered[i].msn, buffered[i].mtu, buffered[i].sent, buffered[i].packets, intended));
      $display("qp: %s, qp %0d msn %0d of %0d bytes sent in %0d packets at an MTU of %0d, %0d at %0d",
               phase, buffered[i].qp, buffered[i].msn, buffered[i].length, buffered[i].sent, buffered[i].mtu,
               (buffered[i].length + other - 1) / other, other);
    end

    // Partner ACKed, and its 16 waiting messages go out
    send_ack(partner, next_of(partner));
    receiver.start_qp(partner, next_of(partner));
    wait_idle(3000);
    audit('{stalled, partner, others[0]});
  endtask

  task automatic wait_in_flight(int count, string phase);
    longint start;
    start = cycle;
    while (model.in_flight != count) begin
      @(posedge core_clk);
      if (cycle - start > 1000)
        fail($sformatf("%s: %0d messages in flight before the QP_CONTROL write, %0d intended", phase, model.in_flight, count));
    end
  endtask

  // QP enable and disable, flushes, error state, PSN wrap
  task automatic run_qp();
    int qps[$];
    int wrap;
    int parked;
    int again;
    int broken;
    int stuck;
    int never;
    max_cycles = 30000;
    start_block();
    write_reg(REG_MTU, 0);
    pick_qps(8, qps);
    wrap = qps[0];
    parked = qps[1];
    again = qps[2];
    broken = qps[3];
    stuck = qps[4];
    never = qps[5];
    receiver.set_delay(30, 20);
    receiver.jitter = 6;

    // Across the PSN wrap
    enable_qp(wrap, 24'hFFFFF0);
    for (int i = 0; i < 3; i++) message(wrap, 20 * 512);
    wait_idle(3000);
    audit('{wrap});

    // Disabled while parked with three messages
    write_reg(REG_WINDOW_LIMIT, 4);
    receiver.auto_ack = 1'b0;
    enable_qp(parked, 24'h00_1000);
    message(parked, 6 * 512);
    message(parked, 10);
    message(parked, 2 * 512);
    wait_stalled(500);
    disable_qp(parked, 24'h12_3456);
    message(parked, 512);
    message(parked, 0);
    send_ack(parked, 24'h00_1002);
    wait_idle(1000);
    audit('{parked});
    receiver.auto_ack = 1'b1;
    enable_qp(parked, 24'h00_0100);
    message(parked, 3 * 512);
    wait_idle(1000);
    audit('{parked});

    // Enabled again with packets sent and not acknowledged
    receiver.auto_ack = 1'b0;
    enable_qp(again, 24'h77_0000);
    message(again, 3 * 512);
    message(again, 1);
    wait_stalled(500);
    receiver.auto_ack = 1'b1;
    enable_qp(again, 24'h00_0040);
    message(again, 2 * 512);
    wait_idle(1000);
    audit('{again});

    // Enabled again while it streams: its ACKs stop first, so none meets the write
    write_reg(REG_WINDOW_LIMIT, 64);
    write_reg(REG_CWND_INIT, 64);
    receiver.auto_ack = 1'b1;
    receiver.set_delay(20, 0);
    enable_qp(again, 24'h00_8000);
    wait_taken(100);
    cycles(10);
    message(again, 40 * 512);
    message(again, 300 * 512);
    message(again, 1);
    cycles(150);
    receiver.stop_qp(again);
    cycles(40);
    write_reg(REG_QP + 16'(again * 8), {7'd0, 24'h45_6789, 1'b1});
    wait_taken(100);
    cycles(40);
    receiver.start_qp(again, 24'h45_6789);
    message(again, 5 * 512);
    message(again, 3);
    wait_idle(2000);
    write_reg(REG_CWND_INIT, 16);
    audit('{again});

    // An ACK past the next PSN, with the QP idle
    receiver.auto_ack = 1'b0;
    enable_qp(broken, 24'h20_0000);
    message(broken, 3 * 512);
    wait_stalled(500);
    send_ack(broken, next_of(broken) + 2);
    wait_stalled(500);
    message(broken, 512);
    message(broken, 3 * 512);
    wait_idle(1000);
    audit('{broken});
    receiver.auto_ack = 1'b1;
    enable_qp(broken, 24'h30_0000);
    message(broken, 2 * 512);
    wait_idle(1000);
    audit('{broken});

    // An ACK past the next PSN, with the QP parked
    receiver.auto_ack = 1'b0;
    enable_qp(stuck, 24'hFFFFFE);
    message(stuck, 10 * 512);
    message(stuck, 512);
    wait_stalled(500);
    send_ack(stuck, next_of(stuck) + 1);
    wait_idle(1000);
    audit('{stuck});

    // Messages for a QP never enabled
    message(never, 100);
    message(never, 5000);
    receiver.auto_ack = 1'b1;
    wait_idle(1000);
    audit('{never, stuck, broken});

    // QP 7 disabled with 64 single-packet messages outstanding and 31 more parked in the message table. All 95
    // and those that follow the write complete flushed in MSN order, and the table takes messages again.
    write_reg(REG_WINDOW_LIMIT, 64);
    write_reg(REG_CWND_INIT, 64);
    receiver.auto_ack = 1'b0;
    enable_qp(7, 24'hFFFFE0);
    for (int i = 0; i < 95; i++) message(7, rng.below(513));
    wait_stalled(1000);
    if (model.next_abs[7] - model.base_abs[7] != 64 || model.send_list[7].size() != 31)
      fail($sformatf("qp 7 has %0d packets outstanding and %0d messages waiting before its disable, 64 and 31 intended",
                     model.next_abs[7] - model.base_abs[7], model.send_list[7].size()));
    audit('{7});
    disable_qp(7, 24'h00_0500);
    for (int i = 0; i < 40; i++) message(7, rng.below(2000));
    wait_taken_or_fail(300, "work requests for disabled qp 7 not taken");
    wait_idle(2000);
    audit('{7});
    receiver.auto_ack = 1'b1;
    enable_qp(7, 24'h00_0100);
    for (int i = 0; i < 40; i++) message(i % 2 == 0 ? 7 : never, rng.below(1500));
    wait_taken_or_fail(500, "work requests after qp 7 was enabled again not taken");
    wait_idle(2000);
    audit('{7, never});

    // A flushed message completes only after its descriptors already in the output queue have transferred, or
    // with those never sent. Both flush paths are taken with desc_ready low: a QP_CONTROL write, with enable 0
    // and with enable 1, and the error state after an ACK past the next PSN.
    pick_qps(3, qps);
    receiver.auto_ack = 1'b0;
    control_with_queue(qps[8], 1'b0);
    control_with_queue(qps[9], 1'b1);
    error_with_queue(qps[10]);
    read_reg(REG_QP_ERROR, 1'b1);
    read_reg(REG_FLUSHED, 1'b1);
    wait_reads(500);

    table_full_control(1'b0, 1'b1);
    table_full_control(1'b0);
    table_full_control(1'b1);
    pass();
  endtask

  // The QP's first eight descriptors fill the output queue before the write
  task automatic control_with_queue(int qp, bit enable);
    bit [23:0] first;
    longint flushed;
    longint sent;
    string phase;
    phase = $sformatf("QP_CONTROL enable %0b", enable);
    first = random_first();
    enable_qp(qp, first);
    wait_taken(100);
    cycles(10);
    desc_ready_permille = 0;
    cycles(2);
    sent = desc_count;
    message(qp, 40 * 512);
    wait_taken(100);
    cycles(50);
    if (desc_count != sent) fail($sformatf("%s: descriptor transferred with desc_ready low", phase));
    if (!desc_valid || int'(desc_data[9:0]) != qp)
      fail($sformatf("%s: no descriptor of qp %0d waits in the output queue", phase, qp));

    // Write with the queue full
    flushed = model.flushed_count;
    if (enable) enable_qp(qp, first + 24'd1000);
    else disable_qp(qp, first);
    wait_taken_or_fail(100, $sformatf("%s: QP_CONTROL write of qp %0d not taken", phase, qp));
    cycles(300);
    desc_ready_permille = 1000;
    wait_qp_completed(qp, 500, $sformatf("%s: qp %0d msn 0 not completed after its flush", phase, qp));
    cycles(40);
    if (model.flushed_count != flushed + 1)
      fail($sformatf("%s: %0d messages of qp %0d flushed, 1 intended", phase, model.flushed_count - flushed, qp));
    $display("qp: %s, %0d descriptors of qp %0d msn 0 sent before its type 1 completion", phase,
             desc_count - sent, qp);

    // The new epoch starts at the first PSN of the write
    if (enable) begin
      message(qp, 3 * 512);
      drain_with_acks();
      audit('{qp});
    end
  endtask

  // A window of 4 puts four descriptors in the output queue and parks the QP, then an ACK past its next PSN
  // wakes it into the error state
  task automatic error_with_queue(int qp);
    bit [23:0] first;
    longint errors;
    longint flushed;
    longint sent;
    string phase;
    phase = "error state";
    first = random_first();
    write_reg(REG_CWND_INIT, 4);
    enable_qp(qp, first);
    write_reg(REG_CWND_INIT, 64);
    wait_taken(100);
    cycles(10);
    desc_ready_permille = 0;
    cycles(2);
    sent = desc_count;
    message(qp, 40 * 512);
    wait_taken(100);
    cycles(50);
    if (desc_count != sent) fail($sformatf("%s: descriptor transferred with desc_ready low", phase));
    if (!desc_valid || int'(desc_data[9:0]) != qp)
      fail($sformatf("%s: no descriptor of qp %0d waits in the output queue", phase, qp));

    // ACK past the next PSN
    errors = model.qp_errors;
    flushed = model.flushed_count;
    send_ack(qp, first + 24'd10);
    cycles(300);
    if (model.qp_errors != errors + 1) fail($sformatf("%s: the model did not put qp %0d in the error state", phase, qp));
    desc_ready_permille = 1000;
    wait_qp_completed(qp, 500, $sformatf("%s: qp %0d msn 0 not completed after its flush", phase, qp));
    cycles(40);
    if (model.flushed_count != flushed + 1)
      fail($sformatf("%s: %0d messages of qp %0d flushed, 1 intended", phase, model.flushed_count - flushed, qp));
    $display("qp: %s, %0d descriptors of qp %0d msn 0 sent before its type 1 completion", phase,
             desc_count - sent, qp);
  endtask

  // Setup and dispatch

  initial begin
    for (int p = 0; p < NUM_PATHS; p++) path_count[p] = 0;
    presented.data = '0;
    presented.idle = 1'b1;
    presented.settled = 1'b0;
    presented.adopt_path = -1;
    presented.note = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    trace = $test$plusargs("trace");
    // rx edges never meet core edges, whatever the seed
    rx_phase = 0.037 + 0.05 * (seed % 16);
    rng = new(seed);
    ack_probe_on = test_name inside {"pipeline", "window"};
    if (NUM_PATHS > IGNORED_PATH) fail($sformatf("NUM_PATHS %0d leaves no ACK path field that names no path", NUM_PATHS));
    model = new();
    receiver = new(rng);
    $display("test %s seed %0d core period %0.3f ns rx phase %0.3f ns", test_name, seed, core_period, rx_phase);

    fork
      forever #(core_period / 2.0) core_clk = !core_clk;
      begin
        #(rx_phase);
        forever #(0.8) rx_clk = !rx_clk;
      end
    join_none

    if (!(test_name inside {"workload", "pipeline", "window", "acks", "stream", "config", "paths", "backpressure",
                            "core_reset", "rx_reset", "inflight", "qp"}))
      fail($sformatf("no run named %s", test_name));
    started = 1'b1;
  end

  // One process per run. With every run in one process, Verilator emits a single coroutine that takes
  // the C++ compiler over ten minutes.
  initial begin
    wait (started);
    if (test_name == "workload") run_workload();
  end

  initial begin
    wait (started);
    if (test_name == "pipeline") run_pipeline();
  end

  initial begin
    wait (started);
    if (test_name == "window") run_window();
  end

  initial begin
    wait (started);
    if (test_name == "acks") run_acks();
  end

  initial begin
    wait (started);
    if (test_name == "stream") run_stream();
  end

  initial begin
    wait (started);
    if (test_name == "config") run_config();
  end

  initial begin
    wait (started);
    if (test_name == "paths") run_paths();
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") run_backpressure();
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") run_core_reset();
  end

  initial begin
    wait (started);
    if (test_name == "rx_reset") run_rx_reset();
  end

  initial begin
    wait (started);
    if (test_name == "inflight") run_inflight();
  end

  initial begin
    wait (started);
    if (test_name == "qp") run_qp();
  end

endmodule
