// Saturating error and poison counters of every partition, with a held snapshot.
module tlc_err_count #(
  parameter int PARTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PARTS-1:0]      corr,
  input  logic [PARTS-1:0]      uncorr,
  input  logic [PARTS-1:0]      poison,
  input  logic                  clear,
  input  logic                  snapshot,
  output logic [PARTS*48-1:0]   snap
);

  // Counter p*3+k counts kind k (corrected, uncorrectable, poisoned) of partition p.
  localparam int COUNTERS = PARTS * 3;

  logic [COUNTERS-1:0] event_in;
  logic [15:0]         count_q [COUNTERS];

  for (genvar p = 0; p < PARTS; p++) begin : g_event
    assign event_in[p*3]   = corr[p];
    assign event_in[p*3+1] = uncorr[p];
    assign event_in[p*3+2] = poison[p];
  end

  // COUNTERS
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || clear)
        count_q[i] <= '0;
      else if (event_in[i] && !(&count_q[i]))
        count_q[i] <= count_q[i] + 16'd1;
    end

    // Snapshot is held data for the pclk side, so it is never reset.
    always_ff @(posedge clk) begin
      if (snapshot)
        snap[i*16 +: 16] <= count_q[i];
    end
  end

endmodule
