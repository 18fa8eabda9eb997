// Reset synchronizer with asynchronous assertion and synchronous release.
module tlc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  // These two flops are the only ones in the design with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage_q <= 2'b00;
    else
      stage_q <= {stage_q[0], 1'b1};
  end

  // Scan takes reset straight from the port.
  assign rst_out_n = test_mode ? rst_in_n : stage_q[1];

endmodule
