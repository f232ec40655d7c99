// Read-back top: the block as a macro, with a top-level flop on each port under test, inputs driven
// through the BUFx4 that the port budgets assume
module views_top (
  core_clk,
  rx_clk,
  wr_data_in,
  desc_ready_in,
  ack_data_in,
  cpl_ready_in,
  wr_ready_out,
  desc_data_out,
  ack_ready_out,
  cpl_data_out
);
  input core_clk;
  input rx_clk;
  input wr_data_in;
  input desc_ready_in;
  input ack_data_in;
  input cpl_ready_in;
  output wr_ready_out;
  output desc_data_out;
  output ack_ready_out;
  output cpl_data_out;

  wire wr_data_64;
  wire desc_ready;
  wire ack_data_40;
  wire cpl_ready;
  wire wr_data_q;
  wire desc_ready_q;
  wire ack_data_q;
  wire cpl_ready_q;
  wire wr_ready;
  wire desc_data_64;
  wire ack_ready;
  wire cpl_data_32;
  wire [190:0] wr_data_high;
  wire [63:0] wr_data_low;
  wire [86:0] ack_data_high;
  wire [39:0] ack_data_low;
  wire [62:0] desc_data_high;
  wire [63:0] desc_data_low;
  wire [30:0] cpl_data_high;
  wire [31:0] cpl_data_low;

  // Launching flops
  DFFHQNx1_ASAP7_75t_L wr_data_launch (.CLK(core_clk), .D(wr_data_in), .QN(wr_data_q));
  DFFHQNx1_ASAP7_75t_L desc_ready_launch (.CLK(core_clk), .D(desc_ready_in), .QN(desc_ready_q));
  DFFHQNx1_ASAP7_75t_L ack_data_launch (.CLK(rx_clk), .D(ack_data_in), .QN(ack_data_q));
  DFFHQNx1_ASAP7_75t_L cpl_ready_launch (.CLK(core_clk), .D(cpl_ready_in), .QN(cpl_ready_q));
  BUFx4_ASAP7_75t_R wr_data_driver (.A(wr_data_q), .Y(wr_data_64));
  BUFx4_ASAP7_75t_R desc_ready_driver (.A(desc_ready_q), .Y(desc_ready));
  BUFx4_ASAP7_75t_R ack_data_driver (.A(ack_data_q), .Y(ack_data_40));
  BUFx4_ASAP7_75t_R cpl_ready_driver (.A(cpl_ready_q), .Y(cpl_ready));

  // Capturing flops
  DFFHQNx1_ASAP7_75t_L wr_ready_capture (.CLK(core_clk), .D(wr_ready), .QN(wr_ready_out));
  DFFHQNx1_ASAP7_75t_L desc_data_capture (.CLK(core_clk), .D(desc_data_64), .QN(desc_data_out));
  DFFHQNx1_ASAP7_75t_L ack_ready_capture (.CLK(rx_clk), .D(ack_ready), .QN(ack_ready_out));
  DFFHQNx1_ASAP7_75t_L cpl_data_capture (.CLK(core_clk), .D(cpl_data_32), .QN(cpl_data_out));

  wakarusa_txs block (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .wr_data({wr_data_high, wr_data_64, wr_data_low}),
    .wr_ready(wr_ready),
    .desc_ready(desc_ready),
    .desc_data({desc_data_high, desc_data_64, desc_data_low}),
    .ack_data({ack_data_high, ack_data_40, ack_data_low}),
    .ack_ready(ack_ready),
    .cpl_ready(cpl_ready),
    .cpl_data({cpl_data_high, cpl_data_32, cpl_data_low})
  );
endmodule
