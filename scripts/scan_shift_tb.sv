// Scan shift through all 16 chains of the final netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;

  logic core_clk = 0;
  logic rx_clk = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire wr_ready, desc_valid, ack_ready, cpl_valid;
  wire [127:0] desc_data;
  wire [63:0] cpl_data;

  wakarusa_txs dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .rx_clk(rx_clk),
    .rx_rst_n(1'b1),
    .wr_valid(1'b0),
    .wr_ready(wr_ready),
    .wr_data(256'b0),
    .desc_valid(desc_valid),
    .desc_ready(1'b1),
    .desc_data(desc_data),
    .ack_valid(1'b0),
    .ack_ready(ack_ready),
    .ack_data(128'b0),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b1),
    .cpl_data(cpl_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tester clock, both ports in phase
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    rx_clk = ~rx_clk;
  end

  integer chain_length [CHAINS];
  logic chain_invert [CHAINS];
  logic sent [CHAINS * MAX_LENGTH * 2];
  integer errors [CHAINS];
  integer first_error [CHAINS];
  integer compared [CHAINS];
  integer longest;
  integer cycles;
  integer failed;
  integer seed;
  logic expected;

  initial begin
    `include "chains.vh"

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("FAIL scan_shift: longest chain %0d flops, expected 1 to %0d", longest, MAX_LENGTH);
      $finish;
    end

    // Once the longest chain has filled, 128 random bits pass through every flop.
    cycles = longest + 128;
    seed = 1;

    // Sample each output before the next bit goes in. A bit driven in cycle n reaches
    // scan_out after chain_length rising edges, so it is seen in cycle n + chain_length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] > 0 && cycle >= chain_length[chain]) begin
          expected = sent[chain * MAX_LENGTH * 2 + cycle - chain_length[chain]] ^ chain_invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $random(seed);
        sent[chain * MAX_LENGTH * 2 + cycle] = scan_in[chain];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $display("FAIL chain %0d: not traced", chain);
        failed++;
      end else if (errors[chain] > 0) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first in shift cycle %0d", chain,
                 chain_length[chain], errors[chain], compared[chain], first_error[chain]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, chain_length[chain], compared[chain]);
      end
    end
    if (failed > 0) $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
    else $display("PASS scan_shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD);
    $finish;
  end

endmodule
