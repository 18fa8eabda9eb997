// Simulation model of the kit's 32x46 single-port SRAM.
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]   addr_in,
  input  logic         we_in,
  input  logic [45:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  tlc_sram_model #(
    .WORDS  (32),
    .BITS   (46),
    .ADDR_W (5)
  ) u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
