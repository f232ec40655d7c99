// Control outputs after reset from an all-unknown start, four-state
`timescale 1ns / 1ps

module reset_state_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real RX_PERIOD = 1.6;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic core_clk = 0;
  logic rx_clk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  wire wr_ready, desc_valid, ack_ready, cpl_valid;
  wire [127:0] desc_data;
  wire [63:0] cpl_data;
  wire [15:0] scan_out;

  wakarusa_txs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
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
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  // Outputs 0 to 3 are the stream controls, 4 to 19 the chain outputs.
  localparam int OUTPUTS = 20;
  wire [OUTPUTS-1:0] observed = {scan_out, ack_ready, cpl_valid, desc_valid, wr_ready};
  integer unknown [OUTPUTS];
  integer first_unknown [OUTPUTS];
  integer first_high [OUTPUTS];
  logic core_done = 0;
  logic rx_done = 0;
  integer failed;

  function automatic string output_name(int index);
    case (index)
      0: return "wr_ready";
      1: return "desc_valid";
      2: return "cpl_valid";
      3: return "ack_ready";
      default: return $sformatf("scan_out[%0d]", index - 4);
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
      first_high[index] = -1;
    end
  end

  // Core side: reset, release on a falling edge, then one sample a cycle
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (index == 3) continue;
        if ($isunknown(observed[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end else if (observed[index] && first_high[index] < 0) begin
          first_high[index] = cycle;
        end
      end
    end
    core_done = 1;
  end

  // ACK side on its own clock
  initial begin
    repeat (RESET_CYCLES) @(negedge rx_clk);
    rx_rst_n = 1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge rx_clk);
      if ($isunknown(ack_ready)) begin
        unknown[3]++;
        if (first_unknown[3] < 0) first_unknown[3] = cycle;
      end else if (ack_ready && first_high[3] < 0) begin
        first_high[3] = cycle;
      end
    end
    rx_done = 1;
  end

  initial begin
    wait (core_done && rx_done);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, first in cycle %0d", output_name(index),
                 unknown[index], CHECK_CYCLES, first_unknown[index]);
        failed++;
      end else if (first_high[index] > 0) begin
        $display("PASS %s: known in all %0d cycles after reset, first high in cycle %0d", output_name(index),
                 CHECK_CYCLES, first_high[index]);
      end else begin
        $display("PASS %s: known in all %0d cycles after reset, low throughout", output_name(index), CHECK_CYCLES);
      end
    end
    if (failed > 0) $display("FAIL reset_state: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    else $display("PASS reset_state: %0d control outputs known after reset", OUTPUTS);
    $finish;
  end

endmodule
