// Flop chain that brings a signal in from another clock domain.
module txs_sync #(
    parameter int               WIDTH       = 1,
    parameter int               STAGES      = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_q[stage] <= RESET_VALUE;
      end
    end else begin
      stage_q[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage - 1];
      end
    end
  end

  assign q = stage_q[STAGES - 1];

endmodule
