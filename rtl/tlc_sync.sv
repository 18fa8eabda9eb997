// Synchronizer chain of plain flops without reset.
module tlc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk) begin
    stage_q[0] <= d;
    for (int i = 1; i < STAGES; i++)
      stage_q[i] <= stage_q[i-1];
  end

  assign q = stage_q[STAGES-1];

endmodule
