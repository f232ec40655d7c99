// Network paths and receiver that answer descriptors with coalesced ACKs
package txs_network_pkg;

  import txs_model_pkg::*;

  class txs_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    // xorshift64*
    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int bound);
      if (bound <= 1) return 0;
      return int'(next() % 32'(bound));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function bit [177:0] filler();
      bit [191:0] bits;
      for (int i = 0; i < 6; i++) bits[i*32 +: 32] = next();
      return bits[177:0];
    endfunction
  endclass

  localparam int WHEEL = 2048;

  typedef struct {
    int qp;
    int epoch;
    bit [23:0] psn;
    int path;
    int delay;
  } arrival_t;

  class txs_receiver;
    txs_random rng;

    // Behaviour, set by the test
    int base_delay[NUM_PATHS];
    int jitter;
    int coalesce;
    int ack_every;
    int skew_path;
    int ecn_permille[NUM_PATHS];
    bit auto_ack;

    // Receive state per QP
    int epoch[QPS];
    bit started[QPS];
    bit [23:0] cumulative[QPS];
    bit [63:0] received[QPS];
    int unacked[QPS];
    longint due[QPS];
    bit queued[QPS];
    int last_path[QPS];
    int last_delay[QPS];
    int ack_queue[$];

    arrival_t wheel[WHEEL][$];
    int in_network;
    string trouble;

    function new(txs_random source);
      rng = source;
      for (int q = 0; q < QPS; q++) epoch[q] = 0;
      reset_all();
      set_delay(40, 0);
      coalesce = 8;
      ack_every = 1;
      skew_path = -1;
      auto_ack = 1;
      trouble = "";
    endfunction

    function void reset_all();
      for (int q = 0; q < QPS; q++) begin
        epoch[q]++;
        started[q] = 0;
        cumulative[q] = 0;
        received[q] = '0;
        unacked[q] = 0;
        due[q] = 0;
        queued[q] = 0;
        last_path[q] = 0;
        last_delay[q] = 0;
      end
      for (int slot = 0; slot < WHEEL; slot++) wheel[slot].delete();
      ack_queue.delete();
      in_network = 0;
      for (int p = 0; p < NUM_PATHS; p++) ecn_permille[p] = 0;
    endfunction

    function void set_delay(int delay, int spread);
      for (int p = 0; p < NUM_PATHS; p++) base_delay[p] = delay + (spread * p) / NUM_PATHS;
      jitter = 0;
    endfunction

    function void start_qp(int q, bit [23:0] first);
      epoch[q]++;
      started[q] = 1;
      cumulative[q] = first;
      received[q] = '0;
      unacked[q] = 0;
      queued[q] = 0;
    endfunction

    function void stop_qp(int q);
      epoch[q]++;
      started[q] = 0;
      queued[q] = 0;
    endfunction

    function void send(longint now, int q, bit [23:0] psn, int path);
      arrival_t a;
      int delay;
      if (!started[q]) return;
      delay = base_delay[path] + rng.below(jitter + 1);
      if (delay < 1) delay = 1;
      if (delay >= WHEEL) delay = WHEEL - 1;
      a.qp = q;
      a.epoch = epoch[q];
      a.psn = psn;
      a.path = path;
      a.delay = delay;
      wheel[(now + delay) % WHEEL].push_back(a);
      in_network++;
    endfunction

    function void tick(longint now);
      int slot;
      slot = int'(now % WHEEL);
      foreach (wheel[slot][i]) begin
        arrival_t a;
        int offset;
        int q;
        a = wheel[slot][i];
        q = a.qp;
        in_network--;
        if (a.epoch != epoch[q]) continue;
        offset = int'(24'(a.psn - cumulative[q]));
        if (offset >= 64 || received[q][offset]) begin
          trouble = $sformatf("qp %0d psn %06h arrived twice or beyond the window (cumulative %06h)", q, a.psn, cumulative[q]);
          continue;
        end
        received[q][offset] = 1'b1;
        while (received[q][0]) begin
          received[q] = received[q] >> 1;
          cumulative[q]++;
        end
        unacked[q]++;
        last_path[q] = a.path;
        last_delay[q] = a.delay;
        if (auto_ack) request_ack(q, now + coalesce);
        if (auto_ack && unacked[q] >= ack_every) request_ack(q, now);
      end
      wheel[slot].delete();
    endfunction

    function void request_ack(int q, longint when);
      if (!queued[q]) begin
        queued[q] = 1;
        due[q] = when;
        ack_queue.push_back(q);
      end else if (when < due[q]) begin
        due[q] = when;
      end
    endfunction

    // Ask again for the cumulative ACK of every QP
    function void recover(longint now);
      for (int q = 0; q < QPS; q++) if (started[q]) request_ack(q, now);
    endfunction

    function bit [127:0] build_ack(int q);
      bit [177:0] filler;
      bit [31:0] selective;
      int path;
      bit ecn;
      path = last_path[q];
      if (skew_path >= 0) path = skew_path;
      ecn = (path < NUM_PATHS) ? rng.chance(ecn_permille[path]) : 1'b0;
      selective = received[q][32:1];
      filler = rng.filler();
      return ack_word(q, cumulative[q], selective, path, ecn, 16'(last_delay[q] * 4 + rng.below(8)), filler[39:0]);
    endfunction

    function bit next_ack(longint now, output bit [127:0] word);
      int looked;
      looked = 0;
      word = '0;
      for (int i = 0; i < ack_queue.size() && looked < 8; i++) begin
        int q;
        q = ack_queue[i];
        if (!queued[q] || !started[q]) begin
          ack_queue.delete(i);
          i--;
          continue;
        end
        looked++;
        if (due[q] <= now) begin
          ack_queue.delete(i);
          queued[q] = 0;
          unacked[q] = 0;
          word = build_ack(q);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit idle();
      for (int i = 0; i < ack_queue.size(); i++) if (queued[ack_queue[i]] && started[ack_queue[i]]) return 0;
      return in_network == 0;
    endfunction

  endclass

endpackage
