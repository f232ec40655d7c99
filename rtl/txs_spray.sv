// Spray selector with weighted credit per path, congestion feedback and counters.
// Each packet goes to the eligible path with the largest credit, and when no
// eligible credit is above zero every eligible path is first refilled with
// max(1, weight >> level). Two balanced trees of four-way nodes find the winner
// among the credits and among the registered refill amounts, so take only
// steers the final credit update. Weights and levels therefore reach the
// choice one cycle after they change.
module txs_spray #(
    parameter int NUM_PATHS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [NUM_PATHS*8-1:0]  weights,
    input  logic                    take,
    output logic [4:0]              path,
    input  logic                    feedback_valid,
    input  logic [4:0]              feedback_path,
    input  logic                    feedback_ecn,
    input  logic [15:0]             feedback_delay,
    output logic [NUM_PATHS*3-1:0]  level,
    output logic [NUM_PATHS*8-1:0]  credit,
    output logic [NUM_PATHS*16-1:0] delay_estimate,
    output logic [NUM_PATHS*32-1:0] packets
);

  localparam int LEAF_BITS = $clog2(NUM_PATHS);
  localparam int LEAVES = 1 << LEAF_BITS;
  localparam int QUAD_LEVELS = LEAF_BITS / 2;
  localparam bit PAIR_LEVEL = (LEAF_BITS % 2) == 1;

  // Winner of a set of nine-bit keys, lowest leaf on a tie, as {one-hot, index}
  function automatic logic [LEAVES+4:0] choose(input logic [LEAVES*9-1:0] keys);
    logic [LEAVES*9-1:0] node_key;
    logic [LEAVES*5-1:0] node_index;
    logic [LEAVES-1:0]   one_hot;
    int span;
    node_key = keys;
    one_hot = '1;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_index[leaf*5 +: 5] = 5'(leaf);
    end
    span = 1;
    for (int stage = 0; stage < QUAD_LEVELS; stage++) begin
      for (int node = 0; node < LEAVES / (4 * span); node++) begin
        logic [3:0] wins;
        logic [8:0] winner_key;
        logic [4:0] winner_index;
        for (int child = 0; child < 4; child++) begin
          wins[child] = 1'b1;
          for (int other = 0; other < 4; other++) begin
            if (other < child) begin
              wins[child] &= (node_key[(4*node+child)*9 +: 9] > node_key[(4*node+other)*9 +: 9]);
            end
            if (other > child) begin
              wins[child] &= (node_key[(4*node+child)*9 +: 9] >= node_key[(4*node+other)*9 +: 9]);
            end
          end
        end
        winner_key = '0;
        winner_index = '0;
        for (int child = 0; child < 4; child++) begin
          winner_key |= wins[child] ? node_key[(4*node+child)*9 +: 9] : 9'd0;
          winner_index |= wins[child] ? node_index[(4*node+child)*5 +: 5] : 5'd0;
          for (int leaf = 0; leaf < LEAVES; leaf++) begin
            if (leaf / span == 4 * node + child) begin
              one_hot[leaf] &= wins[child];
            end
          end
        end
        node_key[node*9 +: 9] = winner_key;
        node_index[node*5 +: 5] = winner_index;
      end
      span = span * 4;
    end
    if (PAIR_LEVEL) begin
      logic right;
      right = (node_key[9 +: 9] > node_key[0 +: 9]);
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        if (leaf / span == 1) begin
          one_hot[leaf] &= right;
        end else begin
          one_hot[leaf] &= !right;
        end
      end
      node_index[0 +: 5] = right ? node_index[5 +: 5] : node_index[0 +: 5];
    end
    return {one_hot, node_index[0 +: 5]};
  endfunction

  logic [7:0]  credit_q [NUM_PATHS];
  logic [2:0]  level_q [NUM_PATHS];
  logic [15:0] delay_q [NUM_PATHS];
  logic [31:0] packets_q [NUM_PATHS];

  // Refill amounts, eligibility and the refill winner, registered. The refill
  // amount of a path that is not eligible is zero so that it never wins.
  logic [7:0]           refill_next [LEAVES];
  logic [LEAVES*9-1:0]  refill_keys;
  logic [4:0]           refill_index;
  logic [LEAVES-1:0]    refill_one_hot;
  logic [7:0]           refill_q [NUM_PATHS];
  logic [NUM_PATHS-1:0] eligible_q;
  logic [4:0]           refill_index_q;
  logic [LEAVES-1:0]    refill_one_hot_q;

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      refill_next[leaf] = 8'd0;
      if (leaf < NUM_PATHS) begin
        logic [7:0] shifted;
        shifted = weights[leaf*8 +: 8] >> level_q[leaf];
        if (weights[leaf*8 +: 8] != 8'd0) begin
          refill_next[leaf] = (shifted == 8'd0) ? 8'd1 : shifted;
        end
      end
      refill_keys[leaf*9 +: 9] = {1'b0, refill_next[leaf]};
    end
  end

  assign {refill_one_hot, refill_index} = choose(refill_keys);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        refill_q[p] <= 8'd0;
      end
      eligible_q <= '0;
      refill_index_q <= '0;
      refill_one_hot_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        refill_q[p] <= refill_next[p];
        eligible_q[p] <= (weights[p*8 +: 8] != 8'd0);
      end
      refill_index_q <= refill_index;
      refill_one_hot_q <= refill_one_hot;
    end
  end

  // Choice. Eligibility is the top bit of the credit key, which keeps the
  // masking off the loop through the credit tree.
  logic [LEAVES*9-1:0] credit_keys;
  logic [4:0]        credit_index;
  logic [LEAVES-1:0] credit_one_hot;
  logic [LEAVES-1:0] chosen;
  logic              any_eligible;
  logic              any_positive;

  always_comb begin
    any_positive = 1'b0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      credit_keys[leaf*9 +: 9] = 9'd0;
      if (leaf < NUM_PATHS) begin
        credit_keys[leaf*9 +: 9] = {eligible_q[leaf], credit_q[leaf]};
        any_positive |= eligible_q[leaf] && (credit_q[leaf] != 8'd0);
      end
    end
  end

  assign {credit_one_hot, credit_index} = choose(credit_keys);

  assign any_eligible = |eligible_q;

  // With no eligible path the refill tree sees only zero keys and gives path 0.
  assign path = any_positive ? credit_index : refill_index_q;
  assign chosen = any_positive ? credit_one_hot : refill_one_hot_q;

  // Credit update
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      logic [7:0] start;
      start = (!any_positive && eligible_q[p]) ? refill_q[p] : credit_q[p];
      if (!rst_n) begin
        credit_q[p] <= 8'd0;
      end else if (take) begin
        if (any_eligible && chosen[p]) begin
          credit_q[p] <= start - 8'd1;
        end else begin
          credit_q[p] <= start;
        end
      end
    end
  end

  // Descriptor counters. The choice is registered, the counter of its path
  // is read into one register and written back incremented in the next
  // cycle, with the value in flight forwarded to a take on the same path.
  logic        count_valid_q;
  logic [4:0]  count_path_q;
  logic        write_valid_q;
  logic [4:0]  write_path_q;
  logic [31:0] write_value_q;
  logic [31:0] count_read;
  logic [31:0] count_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      count_valid_q <= take;
      write_valid_q <= count_valid_q;
    end
  end

  assign count_sum = write_value_q + 32'd1;
  assign count_read = (write_valid_q && (write_path_q == count_path_q)) ? count_sum : packets_q[count_path_q[LEAF_BITS-1:0]];

  always_ff @(posedge clk) begin
    count_path_q <= path;
    write_path_q <= count_path_q;
    write_value_q <= count_read;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (!rst_n) begin
        packets_q[p] <= 32'd0;
      end else if (write_valid_q && (write_path_q == 5'(p))) begin
        packets_q[p] <= count_sum;
      end
    end
  end

  // Congestion feedback, registered first
  logic        feedback_valid_q;
  logic [4:0]  feedback_path_q;
  logic        feedback_ecn_q;
  logic [15:0] feedback_delay_q;
  logic [15:0] estimate;
  logic [16:0] difference;
  logic [15:0] step;
  logic        feedback_in_range;
  logic [15:0] estimate_next;

  // Path fields of NUM_PATHS and above are ignored
  if (NUM_PATHS < 32) begin : g_path_check
    assign feedback_in_range = (feedback_path < 5'(NUM_PATHS));
  end else begin : g_all_paths
    assign feedback_in_range = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feedback_valid_q <= 1'b0;
    end else begin
      feedback_valid_q <= feedback_valid && feedback_in_range;
    end
  end

  always_ff @(posedge clk) begin
    feedback_path_q <= feedback_path;
    feedback_ecn_q <= feedback_ecn;
    feedback_delay_q <= feedback_delay;
  end

  // e + (delay - e) / 8, rounded towards minus infinity
  assign estimate = delay_q[feedback_path_q[LEAF_BITS-1:0]];
  assign difference = {1'b0, feedback_delay_q} - {1'b0, estimate};
  assign step = 16'($signed(difference) >>> 3);
  assign estimate_next = estimate + step;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (!rst_n) begin
        level_q[p] <= 3'd0;
        delay_q[p] <= 16'd0;
      end else if (feedback_valid_q && (feedback_path_q == 5'(p))) begin
        delay_q[p] <= estimate_next;
        if (feedback_ecn_q) begin
          if (level_q[p] != 3'd7) begin
            level_q[p] <= level_q[p] + 3'd1;
          end
        end else begin
          if (level_q[p] != 3'd0) begin
            level_q[p] <= level_q[p] - 3'd1;
          end
        end
      end
    end
  end

  // Read-back
  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      level[p*3 +: 3] = level_q[p];
      credit[p*8 +: 8] = credit_q[p];
      delay_estimate[p*16 +: 16] = delay_q[p];
      packets[p*32 +: 32] = packets_q[p];
    end
  end

endmodule
