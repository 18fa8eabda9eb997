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

  // Scan takes reset straight from the port. The bypass is built from kit cells, so that
  // test_mode at 0 blocks the port at one gate. Synthesis had merged the written mux into the
  // logic behind it, where the port reached the BIST state registers in every mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (stage_q[1]),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

endmodule
