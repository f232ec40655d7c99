// Simulation model of the fakeregfile_128x64 two-port macro, with the pins of its LEF.
module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic        wclk,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the row that is written on the same edge returns all 64 bits of
  // the old word inverted, whatever the write mask. The real macro gives no
  // defined data there, and an inverted word is caught by a two-state
  // simulation where an unknown value would not be.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
