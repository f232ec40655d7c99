// Transaction model and scoreboard of wakarusa_txs, as seen at its ports
package txs_model_pkg;

  // Equal to the design's NUM_PATHS, which the first reads of every run check
  localparam int NUM_PATHS = 8;
  localparam int QPS = 1024;
  localparam int MAX_IN_FLIGHT = 256;
  localparam int TABLE_ENTRIES = 32;
  // Ring entries plus the completion output queue
  localparam int MAX_HELD = 260;
  localparam int WINDOW_MAX = 64;
  localparam int DESC_LATENCY = 9;
  localparam int WAKE_LATENCY = 17;
  // A path field that every ACK processing step ignores, which needs NUM_PATHS below 32
  localparam int IGNORED_PATH = 31;

  // Work request kinds
  localparam bit [1:0] KIND_MESSAGE = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_READ = 2'd2;
  localparam bit [1:0] KIND_BAD = 2'd3;

  // Register map
  localparam bit [15:0] REG_PATH_WEIGHT = 16'h0000;
  localparam bit [15:0] REG_PATH_STATE = 16'h0040;
  localparam bit [15:0] REG_PATH_PACKETS = 16'h0080;
  localparam bit [15:0] REG_WINDOW_LIMIT = 16'h0100;
  localparam bit [15:0] REG_MTU = 16'h0101;
  localparam bit [15:0] REG_CWND_INIT = 16'h0102;
  localparam bit [15:0] REG_BAD_REQUEST = 16'h0110;
  localparam bit [15:0] REG_ACK_DROP_DISABLED = 16'h0111;
  localparam bit [15:0] REG_ACK_DROP_RANGE = 16'h0112;
  localparam bit [15:0] REG_QP_ERROR = 16'h0113;
  localparam bit [15:0] REG_FLUSHED = 16'h0114;
  localparam bit [15:0] REG_DESCRIPTORS = 16'h0115;
  localparam bit [15:0] REG_QP = 16'h2000;

  // Completion types
  localparam bit [1:0] CPL_DONE = 2'd0;
  localparam bit [1:0] CPL_FLUSHED = 2'd1;
  localparam bit [1:0] CPL_READ = 2'd2;

  // Descriptors of an old QP epoch may still leave for this many ready cycles after a QP_CONTROL write
  localparam int EPOCH_GRACE = 24;
  // A window that shrinks keeps its old edge for this many ready cycles, covering the ACK's own latency
  localparam int EDGE_HOLD = 32;

  function automatic bit [255:0] message_request(int qp, int opcode, int flags, int length, bit [31:0] handle,
                                                 bit [177:0] filler);
    bit [255:0] word;
    word = '0;
    word[1:0] = KIND_MESSAGE;
    word[11:2] = qp[9:0];
    word[15:12] = opcode[3:0];
    word[21:16] = flags[5:0];
    word[45:22] = length[23:0];
    word[77:46] = handle;
    word[255:78] = filler;
    return word;
  endfunction

  function automatic bit [255:0] config_request(bit [1:0] kind, bit [15:0] address, bit [31:0] data,
                                                bit [205:0] filler);
    bit [255:0] word;
    word = '0;
    word[255:50] = filler;
    word[1:0] = kind;
    word[17:2] = address;
    word[49:18] = data;
    return word;
  endfunction

  function automatic bit [127:0] ack_word(int qp, bit [23:0] cumulative, bit [31:0] selective, int path, bit ecn,
                                          bit [15:0] delay, bit [39:0] filler);
    bit [127:0] word;
    word = '0;
    word[9:0] = qp[9:0];
    word[33:10] = cumulative;
    word[65:34] = selective;
    word[70:66] = path[4:0];
    word[71] = ecn;
    word[87:72] = delay;
    word[127:88] = filler;
    return word;
  endfunction

  function automatic int clamp_window(int value);
    if (value < 1) return 1;
    if (value > WINDOW_MAX) return WINDOW_MAX;
    return value;
  endfunction

  function automatic int order_of(int cwnd);
    int k;
    k = 0;
    while ((1 << k) < cwnd) k++;
    return k;
  endfunction

  class txs_message;
    int id;
    int qp;
    int msn;
    int opcode;
    int flags;
    bit [31:0] handle;
    int length;
    int mtu;
    int packets;
    int sent;
    int epoch;
    longint accepted;
    longint last_abs;
    bit done;
    bit flushed;
    bit closed;
    bit open_at_accept;
    longint deadline;
    // Transfer cycles of the last descriptor and of the completion, -1 before them
    longint last_sent_at;
    longint last_sent_psn;
    longint completed_at;
  endclass

  typedef struct {
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] mask;
    int adopt_path;
    string note;
  } read_t;

  class txs_model;

    // Configuration registers
    int weight[NUM_PATHS];
    int window_limit;
    int mtu_code;
    int cwnd_init;

    // Counters
    longint bad_requests;
    longint drops_disabled;
    longint drops_range;
    longint qp_errors;
    longint flushed_count;
    longint descriptors;
    longint path_packets[NUM_PATHS];

    // Spray state
    int credit[NUM_PATHS];
    int level[NUM_PATHS];
    int delay_estimate[NUM_PATHS];
    bit spray_exact;

    // Per-QP state, PSNs kept unwrapped
    bit enabled[QPS];
    bit error[QPS];
    int epoch[QPS];
    longint next_abs[QPS];
    longint base_abs[QPS];
    int cwnd[QPS];
    int msn[QPS];
    bit [63:0] outstanding[QPS];
    longint edge_now[QPS];
    longint edge_hold[QPS];
    longint hold_until[QPS];
    longint wake_deadline[QPS];
    longint opened_at[QPS];
    bit held[QPS];
    longint old_next_abs[QPS];
    longint old_grace[QPS];
    txs_message send_list[QPS][$];
    txs_message cpl_list[QPS][$];
    int pending_qps[$];
    bit pending_flag[QPS];

    read_t reads[$];
    int open_messages;
    int in_flight;
    int in_flight_peak;
    int next_id;

    // Whether the last descriptor taken belonged to a flushed message
    bit last_was_old;

    // Checks switched on by the test in phases that meet their conditions
    bit latency_checks;
    bit wake_checks;
    bit strict_rate;
    longint round_trip_sum;
    longint round_trip_count;
    longint paths_predicted;
    longint latency_checked;
    longint latency_worst;
    longint wakes_checked;
    longint wake_worst;
    // Cycles from acceptance to the first descriptor, of the last message that sent one
    longint first_latency;

    function new();
      for (int q = 0; q < QPS; q++) epoch[q] = 0;
      next_id = 0;
      in_flight_peak = 0;
      last_was_old = 0;
      latency_checks = 0;
      wake_checks = 0;
      strict_rate = 0;
      round_trip_sum = 0;
      round_trip_count = 0;
      paths_predicted = 0;
      latency_checked = 0;
      latency_worst = 0;
      wakes_checked = 0;
      wake_worst = 0;
      first_latency = -1;
      reset_core();
    endfunction

    function void reset_core();
      for (int p = 0; p < NUM_PATHS; p++) begin
        weight[p] = 1;
        credit[p] = 0;
        level[p] = 0;
        delay_estimate[p] = 0;
        path_packets[p] = 0;
      end
      window_limit = WINDOW_MAX;
      mtu_code = 3;
      cwnd_init = 16;
      bad_requests = 0;
      drops_disabled = 0;
      drops_range = 0;
      qp_errors = 0;
      flushed_count = 0;
      descriptors = 0;
      spray_exact = 1;
      for (int q = 0; q < QPS; q++) begin
        enabled[q] = 0;
        error[q] = 0;
        epoch[q] = epoch[q] + 1;
        next_abs[q] = 0;
        base_abs[q] = 0;
        cwnd[q] = 0;
        msn[q] = 0;
        outstanding[q] = '0;
        edge_now[q] = 0;
        edge_hold[q] = 0;
        hold_until[q] = -1;
        wake_deadline[q] = -1;
        opened_at[q] = -1000;
        held[q] = 0;
        old_next_abs[q] = 0;
        old_grace[q] = -1;
        send_list[q].delete();
        cpl_list[q].delete();
        pending_flag[q] = 0;
      end
      pending_qps.delete();
      reads.delete();
      open_messages = 0;
      in_flight = 0;
    endfunction

    function int mtu_bytes();
      return 512 << mtu_code;
    endfunction

    function int window_of(int q);
      return (cwnd[q] < window_limit) ? cwnd[q] : window_limit;
    endfunction

    // A message still to be sent, neither flushed nor left over from before a QP_CONTROL write
    function bit is_current(txs_message m);
      return m.epoch == epoch[m.qp] && !m.flushed;
    endfunction

    function bit has_current(int q);
      return send_list[q].size() != 0 && is_current(send_list[q][send_list[q].size() - 1]);
    endfunction

    function bit window_open(int q);
      return next_abs[q] - base_abs[q] < window_of(q);
    endfunction

    // A parked QP waits for an ACK, even when a WINDOW_LIMIT write has opened its window
    function bit can_issue(int q);
      return has_current(q) && window_open(q) && !held[q];
    endfunction

    // Window edge, a PSN that no descriptor of the QP may reach
    function void update_edge(int q, longint ready_now);
      longint window_edge;
      longint effective;
      window_edge = base_abs[q] + window_of(q);
      effective = (ready_now <= hold_until[q] && edge_hold[q] > edge_now[q]) ? edge_hold[q] : edge_now[q];
      if (window_edge < effective) begin
        edge_hold[q] = effective;
        hold_until[q] = ready_now + EDGE_HOLD;
      end
      edge_now[q] = window_edge;
    endfunction

    function longint edge_of(int q, longint ready_now);
      if (ready_now <= hold_until[q] && edge_hold[q] > edge_now[q]) return edge_hold[q];
      return edge_now[q];
    endfunction

    function void note_pending(int q);
      if (!pending_flag[q]) begin
        pending_flag[q] = 1;
        pending_qps.push_back(q);
      end
    endfunction

    // A message stops counting against the 256 once it completes, is flushed, or its completion leaves
    function void close(txs_message m);
      if (!m.closed) begin
        m.closed = 1;
        open_messages--;
      end
    endfunction

    // Packets that passed their window check before the error may still wait in the output queue, so the
    // flushed messages stay listed for those descriptors, like the leftovers of a QP_CONTROL write
    function void enter_error(int q, longint ready_now);
      error[q] = 1;
      qp_errors++;
      foreach (send_list[q][i]) begin
        if (is_current(send_list[q][i])) begin
          send_list[q][i].flushed = 1;
          close(send_list[q][i]);
        end
      end
      old_next_abs[q] = next_abs[q];
      old_grace[q] = ready_now + EPOCH_GRACE;
    endfunction

    // A work request accepted on the west port, in stream order
    function string accept(bit [255:0] word, longint now, longint ready_now, bit settled, int adopt_path);
      case (word[1:0])
        KIND_MESSAGE: return accept_message(word, now, ready_now);
        KIND_WRITE: config_write(word[17:2], word[49:18], now, ready_now);
        KIND_READ: queue_read(word[17:2], settled, adopt_path);
        default: bad_requests++;
      endcase
      return "";
    endfunction

    function string accept_message(bit [255:0] word, longint now, longint ready_now);
      txs_message m;
      int q;
      q = int'(word[11:2]);
      m = new;
      m.id = next_id++;
      m.qp = q;
      m.opcode = int'(word[15:12]);
      m.flags = int'(word[21:16]);
      m.length = int'(word[45:22]);
      m.handle = word[77:46];
      m.mtu = mtu_bytes();
      m.packets = (m.length == 0) ? 1 : (m.length + m.mtu - 1) / m.mtu;
      m.sent = 0;
      m.epoch = epoch[q];
      m.accepted = now;
      m.msn = msn[q];
      m.last_abs = -1;
      m.last_sent_at = -1;
      m.last_sent_psn = -1;
      m.completed_at = -1;
      msn[q] = (msn[q] + 1) & 16'hFFFF;
      cpl_list[q].push_back(m);
      in_flight++;
      open_messages++;
      if (in_flight > in_flight_peak) in_flight_peak = in_flight;
      if (open_messages > MAX_IN_FLIGHT)
        return $sformatf("work request accepted with %0d messages in flight (qp %0d msn %0d)", open_messages, q, m.msn);
      if (in_flight > MAX_HELD)
        return $sformatf("work request accepted with %0d messages whose completions have not left (qp %0d msn %0d)",
                         in_flight, q, m.msn);
      if (!enabled[q] || error[q]) begin
        m.flushed = 1;
        close(m);
      end else if (base_abs[q] > next_abs[q] && !has_current(q)) begin
        enter_error(q, ready_now);
        m.flushed = 1;
        close(m);
      end else begin
        // The 9-cycle bound holds for a message that finds its QP idle and inside its window, once the
        // ACK that opened the window has had its own 17 cycles
        m.open_at_accept = next_abs[q] + unsent(q) - base_abs[q] < window_of(q);
        m.deadline = now + DESC_LATENCY;
        if (opened_at[q] + WAKE_LATENCY > m.deadline) m.deadline = opened_at[q] + WAKE_LATENCY;
        send_list[q].push_back(m);
        note_pending(q);
      end
      return "";
    endfunction

    function void config_write(bit [15:0] address, bit [31:0] data, longint now, longint ready_now);
      int q;
      if (address < REG_PATH_STATE) begin
        if (address < NUM_PATHS) begin
          int p;
          p = int'(address);
          // A weight change while packets wait may land at any refill, and a path whose weight drops to 0
          // with credit left may or may not spend it, so the exact path prediction stops until the next audit.
          if (pending_sends()) spray_exact = 0;
          if (data[7:0] == 0 && credit[p] > 0 && weight[p] != 0) spray_exact = 0;
          weight[p] = int'(data[7:0]);
        end
      end else if (address == REG_WINDOW_LIMIT) begin
        for (int i = 0; i < QPS; i++) if (has_current(i) && !window_open(i)) held[i] = 1;
        window_limit = clamp_window(int'(data[6:0]));
        for (int i = 0; i < QPS; i++) if (enabled[i]) update_edge(i, ready_now);
      end else if (address == REG_MTU) begin
        mtu_code = int'(data[1:0]);
      end else if (address == REG_CWND_INIT) begin
        cwnd_init = clamp_window(int'(data[6:0]));
      end else if (address >= REG_QP && address < REG_QP + 16'h2000 && address[2:0] == 3'd0) begin
        q = int'((address - REG_QP) >> 3);
        qp_control(q, data[0], data[24:1], now, ready_now);
      end
    endfunction

    // A message that a QP_CONTROL write disabling its QP passed in the input buffer is decoded after the write,
    // which has already flushed it, so it takes the QP's first MSN after the write
    function void decode_after_write(int q);
      txs_message m;
      m = cpl_list[q][cpl_list[q].size() - 1];
      m.msn = msn[q];
      msn[q] = (msn[q] + 1) & 16'hFFFF;
    endfunction

    function void qp_control(int q, bit enable, bit [23:0] first, longint now, longint ready_now);
      foreach (cpl_list[q][i]) begin
        cpl_list[q][i].flushed = 1;
        close(cpl_list[q][i]);
      end
      old_next_abs[q] = next_abs[q];
      old_grace[q] = ready_now + EPOCH_GRACE;
      epoch[q]++;
      enabled[q] = enable;
      error[q] = 0;
      next_abs[q] = longint'(first);
      base_abs[q] = longint'(first);
      msn[q] = 0;
      cwnd[q] = cwnd_init;
      outstanding[q] = '0;
      edge_now[q] = base_abs[q] + window_of(q);
      edge_hold[q] = 0;
      hold_until[q] = -1;
      wake_deadline[q] = -1;
      held[q] = 0;
    endfunction

    // Flushed messages stay listed for their last descriptors but are not pending
    function bit pending_sends();
      for (int i = pending_qps.size() - 1; i >= 0; i--) begin
        if (has_current(pending_qps[i])) return 1;
      end
      return 0;
    endfunction

    function longint unsent(int q);
      longint count;
      count = 0;
      foreach (send_list[q][i]) if (is_current(send_list[q][i])) count += send_list[q][i].packets - send_list[q][i].sent;
      return count;
    endfunction

    function txs_message first_current(int q);
      foreach (send_list[q][i]) if (is_current(send_list[q][i])) return send_list[q][i];
      return null;
    endfunction

    // Expected read-back, exact where the value cannot depend on timing or where the test says the block is quiet
    function void queue_read(bit [15:0] address, bit settled, int adopt_path);
      read_t r;
      r.address = address;
      r.value = '0;
      r.mask = '1;
      r.adopt_path = -1;
      r.note = "";
      if (address < REG_PATH_STATE) begin
        if (address < NUM_PATHS) r.value = weight[address];
      end else if (address < REG_PATH_PACKETS) begin
        int p;
        p = int'(address - REG_PATH_STATE);
        if (p < NUM_PATHS) begin
          r.value = {delay_estimate[p][15:0], credit[p][7:0], 5'd0, level[p][2:0]};
          if (!settled) r.mask = 32'h0000_00F8;
          else if (!spray_exact) r.mask = 32'hFFFF_00FF;
          if (settled && adopt_path == p) r.adopt_path = p;
        end
      end else if (address < REG_PATH_PACKETS + 16'h0040) begin
        int p;
        p = int'(address - REG_PATH_PACKETS);
        if (p < NUM_PATHS) begin
          r.value = path_packets[p][31:0];
          if (!settled) r.mask = '0;
        end
      end else if (address == REG_WINDOW_LIMIT) begin
        r.value = window_limit;
      end else if (address == REG_MTU) begin
        r.value = mtu_code;
      end else if (address == REG_CWND_INIT) begin
        r.value = cwnd_init;
      end else if (address == REG_BAD_REQUEST) begin
        r.value = bad_requests[31:0];
      end else if (address >= REG_ACK_DROP_DISABLED && address <= REG_DESCRIPTORS) begin
        case (address)
          REG_ACK_DROP_DISABLED: r.value = drops_disabled[31:0];
          REG_ACK_DROP_RANGE: r.value = drops_range[31:0];
          REG_QP_ERROR: r.value = qp_errors[31:0];
          REG_FLUSHED: r.value = flushed_count[31:0];
          default: r.value = descriptors[31:0];
        endcase
        if (!settled) r.mask = '0;
      end else if (address >= REG_QP && address < REG_QP + 16'h2000) begin
        qp_read(int'((address - REG_QP) >> 3), int'(address[2:0]), settled, r);
      end
      reads.push_back(r);
    endfunction

    function void qp_read(int q, int offset, bit settled, ref read_t r);
      case (offset)
        0: begin
          r.value = {6'd0, error[q], enabled[q], next_abs[q][23:0]};
          if (!settled) r.mask = 32'h0100_0000;
        end
        1: begin
          txs_message head;
          head = first_current(q);
          if (head != null) begin
            // While a message is parked only its packets left are defined, and only once it has started
            r.value = {16'(head.packets - head.sent), 16'd0};
            r.mask = (head.sent > 0) ? 32'hFFFF_0000 : 32'h0;
          end else begin
            r.value = {16'd0, msn[q][15:0]};
          end
          // After an error flush the packets left of the flushed message are not defined
          if (error[q]) r.mask = r.mask & 32'h0000_FFFF;
          if (!settled) r.mask = '0;
        end
        2: begin
          r.value = {enabled[q], cwnd[q][6:0], base_abs[q][23:0]};
          if (!settled) r.mask = 32'h8000_0000;
        end
        3: begin
          r.value = outstanding[q][31:0];
          if (!settled) r.mask = '0;
        end
        4: begin
          r.value = outstanding[q][63:32];
          if (!settled) r.mask = '0;
        end
        default: r.value = '0;
      endcase
    endfunction

    // Next path by congestion-weighted credit
    function int spray_next();
      bit eligible;
      bit any_credit;
      int best;
      eligible = 0;
      any_credit = 0;
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (weight[p] != 0) begin
          eligible = 1;
          if (credit[p] > 0) any_credit = 1;
        end
      end
      if (!eligible) return 0;
      if (!any_credit) begin
        for (int p = 0; p < NUM_PATHS; p++) begin
          if (weight[p] != 0) begin
            int share;
            share = weight[p] >> level[p];
            if (share < 1) share = 1;
            credit[p] = credit[p] + share;
            if (credit[p] > 255) credit[p] = 255;
          end
        end
      end
      best = -1;
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (weight[p] != 0 && (best < 0 || credit[p] > credit[best])) best = p;
      end
      credit[best]--;
      return best;
    endfunction

    function int share_of(int p);
      int share;
      if (weight[p] == 0) return 0;
      share = weight[p] >> level[p];
      return (share < 1) ? 1 : share;
    endfunction

    function bit [127:0] expected_descriptor(txs_message m, longint abs_psn);
      bit [127:0] d;
      int index;
      int length;
      index = m.sent;
      length = (index < m.packets - 1) ? m.mtu : m.length - (m.packets - 1) * m.mtu;
      d = '0;
      d[9:0] = m.qp[9:0];
      d[33:10] = abs_psn[23:0];
      d[54:39] = m.msn[15:0];
      d[58:55] = m.opcode[3:0];
      d[59] = (index == 0);
      d[60] = (index == m.packets - 1);
      d[73:61] = length[12:0];
      d[89:74] = index[15:0];
      d[95:90] = m.flags[5:0];
      d[127:96] = m.handle;
      return d;
    endfunction

    // A descriptor taken on the east port
    function string take_descriptor(bit [127:0] d, longint now, longint ready_now);
      localparam bit [127:0] PATH_MASK = ~(128'h1F << 34);
      int q;
      int path;
      txs_message m;
      bit old;
      longint abs_psn;
      string problem;
      q = int'(d[9:0]);
      path = int'(d[38:34]);

      // Leftover descriptors of flushed messages
      while (send_list[q].size() != 0 && !is_current(send_list[q][0])) begin
        m = send_list[q][0];
        if (ready_now <= old_grace[q] && (expected_descriptor(m, old_next_abs[q]) & PATH_MASK) == (d & PATH_MASK)) break;
        void'(send_list[q].pop_front());
      end
      if (send_list[q].size() == 0)
        return $sformatf("descriptor qp %0d psn %06h msn %0d index %0d with no packet of that QP due", q, d[33:10], d[54:39], d[89:74]);
      m = send_list[q][0];
      old = !is_current(m);
      last_was_old = old;
      abs_psn = old ? old_next_abs[q] : next_abs[q];
      if ((expected_descriptor(m, abs_psn) & PATH_MASK) != (d & PATH_MASK))
        return $sformatf("descriptor %032h, expected %032h (path aside)", d, expected_descriptor(m, abs_psn));

      // A host reuses a message's buffers once its completion has transferred
      if (m.completed_at >= 0)
        return $sformatf("descriptor qp %0d msn %0d psn %06h transferred at cycle %0d, after the completion of its message at cycle %0d",
                         q, m.msn, d[33:10], now, m.completed_at);
      m.last_sent_at = now;
      m.last_sent_psn = abs_psn;
      if (path >= NUM_PATHS) return $sformatf("descriptor qp %0d psn %06h on path %0d", q, d[33:10], path);

      problem = "";
      if (spray_exact) begin
        int expected_path;
        expected_path = spray_next();
        paths_predicted++;
        if (path != expected_path)
          problem = $sformatf("descriptor qp %0d psn %06h on path %0d, spray rule gives path %0d", q, d[33:10], path, expected_path);
      end
      if (!old) begin
        if (abs_psn >= edge_of(q, ready_now))
          problem = $sformatf("descriptor qp %0d psn %06h outside the window (base %06h, cwnd %0d, limit %0d)",
                              q, d[33:10], base_abs[q][23:0], cwnd[q], window_limit);
        if (m.sent == 0) first_latency = now - m.accepted;
        if (latency_checks && m.sent == 0 && m.open_at_accept) begin
          latency_checked++;
          if (now - m.accepted > latency_worst) latency_worst = now - m.accepted;
          if (now > m.deadline)
            problem = $sformatf("first descriptor of qp %0d msn %0d %0d cycles after its work request", q, m.msn, now - m.accepted);
        end
        if (wake_deadline[q] >= 0) begin
          wakes_checked++;
          if (now - wake_deadline[q] + WAKE_LATENCY > wake_worst) wake_worst = now - wake_deadline[q] + WAKE_LATENCY;
          if (now > wake_deadline[q])
            problem = $sformatf("qp %0d psn %06h sent %0d cycles after the ACK that opened its window",
                                q, d[33:10], now - wake_deadline[q] + WAKE_LATENCY);
        end
        wake_deadline[q] = -1;
        outstanding[q][abs_psn % 64] = 1'b1;
        next_abs[q]++;
      end else begin
        old_next_abs[q]++;
      end
      m.sent++;
      if (m.sent == m.packets) begin
        m.last_abs = abs_psn;
        void'(send_list[q].pop_front());
      end
      descriptors++;
      path_packets[path]++;
      return problem;
    endfunction

    // A completion or read-back taken on the north port
    function string take_completion(bit [63:0] c, longint now, output int adopt_path, output int adopt_credit);
      int q;
      int number;
      txs_message m;
      adopt_path = -1;
      adopt_credit = 0;
      if (c[1:0] == CPL_READ) begin
        read_t r;
        bit [15:0] address;
        if (reads.size() == 0) return $sformatf("read-back %016h with no read outstanding", c);
        r = reads.pop_front();
        address = {c[17:12], c[11:2]};
        if (address != r.address || c[31:18] != 0)
          return $sformatf("read-back %016h, expected address %04h", c, r.address);
        if ((c[63:32] & r.mask) != (r.value & r.mask))
          return $sformatf("read-back of %04h gave %08h, expected %08h (compared bits %08h)%s", r.address, c[63:32], r.value,
                           r.mask, r.note);
        if (r.adopt_path >= 0) begin
          adopt_path = r.adopt_path;
          adopt_credit = int'(c[47:40]);
        end
        return "";
      end
      if (c[1:0] == 2'd3) return $sformatf("completion %016h of type 3", c);
      q = int'(c[11:2]);
      number = int'({c[27:18], c[17:12]});
      if (c[63:32] != 0) return $sformatf("completion %016h with upper bits set", c);
      if (cpl_list[q].size() == 0) return $sformatf("completion %016h for qp %0d with no message in flight", c, q);
      m = cpl_list[q][0];
      if (number != m.msn || int'(c[31:28]) != m.opcode)
        return $sformatf("completion %016h (qp %0d msn %0d), expected msn %0d opcode %0d", c, q, number, m.msn, m.opcode);
      if (c[1:0] == CPL_DONE && !m.done)
        return $sformatf("completion of qp %0d msn %0d before its last PSN was acknowledged", q, m.msn);
      if (c[1:0] == CPL_FLUSHED && !m.flushed)
        return $sformatf("completion of qp %0d msn %0d flushed with the QP enabled", q, m.msn);
      if (m.last_sent_at == now)
        return $sformatf("completion of qp %0d msn %0d transferred at cycle %0d, on the edge of its descriptor psn %06h",
                         q, m.msn, now, m.last_sent_psn[23:0]);
      m.completed_at = now;
      void'(cpl_list[q].pop_front());
      if (c[1:0] == CPL_FLUSHED) flushed_count++;
      close(m);
      round_trip_sum += now - m.accepted;
      round_trip_count++;
      in_flight--;
      return "";
    endfunction

    // An ACK in the order accepted on the north port. An rx reset alone discards no accepted ACK, so every one
    // taken outside a core reset comes here.
    function void take_ack(bit [127:0] a, longint now, longint ready_now);
      int q;
      int path;
      int delta;
      bit [23:0] cumulative;
      bit [31:0] selective;
      bit was_open;
      longint old_base;
      int old_window;
      longint cumulative_abs;
      q = int'(a[9:0]);
      cumulative = a[33:10];
      selective = a[65:34];
      path = int'(a[70:66]);

      if (path < NUM_PATHS) begin
        int share;
        int difference;
        share = share_of(path);
        if (a[71]) begin
          if (level[path] < 7) level[path]++;
        end else begin
          if (level[path] > 0) level[path]--;
        end
        if (share_of(path) != share) spray_exact = 0;
        difference = int'(a[87:72]) - delay_estimate[path];
        delay_estimate[path] = delay_estimate[path] + (difference >>> 3);
      end

      if (!enabled[q]) begin
        drops_disabled++;
        return;
      end
      delta = int'(signed'(24'(cumulative - base_abs[q][23:0])));
      if (delta < 0 || delta > WINDOW_MAX) begin
        drops_range++;
        return;
      end

      was_open = has_current(q) && window_open(q);
      old_base = base_abs[q];
      old_window = window_of(q);
      cumulative_abs = base_abs[q] + delta;
      for (longint psn = base_abs[q]; psn < cumulative_abs; psn++) outstanding[q][psn % 64] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (selective[i] && cumulative_abs + 1 + i < base_abs[q] + WINDOW_MAX)
          outstanding[q][(cumulative_abs + 1 + i) % 64] = 1'b0;
      end
      if (delta != 0) begin
        int k;
        k = order_of(cwnd[q]);
        if ((base_abs[q][23:0] >> k) != (cumulative >> k)) begin
          if (a[71]) cwnd[q] = (cwnd[q] / 2 < 1) ? 1 : cwnd[q] / 2;
          else if (cwnd[q] < WINDOW_MAX) cwnd[q]++;
        end
      end
      base_abs[q] = cumulative_abs;
      if (delta != 0) held[q] = 0;
      update_edge(q, ready_now);

      foreach (cpl_list[q][i]) begin
        txs_message m;
        m = cpl_list[q][i];
        if (m.epoch == epoch[q] && !m.flushed) begin
          if (m.sent == m.packets && m.last_abs < base_abs[q]) begin
            m.done = 1;
            close(m);
          end else begin
            break;
          end
        end
      end

      if (base_abs[q] > next_abs[q] && has_current(q) && !error[q]) enter_error(q, ready_now);
      if (!(next_abs[q] - old_base < old_window) && window_open(q)) opened_at[q] = now;
      if (wake_checks && !was_open && has_current(q) && window_open(q) && wake_deadline[q] < 0)
        wake_deadline[q] = now + WAKE_LATENCY;
    endfunction

    // A QP with a packet the block must be sending, or -1
    function int due_qp(longint now);
      for (int i = 0; i < pending_qps.size(); i++) begin
        int q;
        q = pending_qps[i];
        if (send_list[q].size() == 0) begin
          pending_flag[q] = 0;
          pending_qps.delete(i);
          i--;
        end else if (can_issue(q) && now - first_current(q).accepted >= DESC_LATENCY && !outside_table(first_current(q))) begin
          return q;
        end
      end
      return -1;
    endfunction

    // Messages enter the message table in the order accepted and hold their entry until sent or flushed, so a
    // message with 32 older ones still there waits in the input buffer. A flushed message counts until its
    // completion transfers, since its entry is freed at a time that the ports do not show.
    function bit outside_table(txs_message m);
      int older;
      older = 0;
      foreach (pending_qps[i]) begin
        int q;
        q = pending_qps[i];
        foreach (send_list[q][j]) begin
          txs_message other;
          other = send_list[q][j];
          if (other.id < m.id && (is_current(other) || other.completed_at < 0)) older++;
        end
      end
      return older >= TABLE_ENTRIES;
    endfunction

    function bit idle();
      return in_flight == 0 && reads.size() == 0 && !pending_sends();
    endfunction

    // Every current packet has gone out or waits for its window
    function bit stalled();
      for (int i = 0; i < pending_qps.size(); i++) begin
        int q;
        q = pending_qps[i];
        if (can_issue(q)) return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
