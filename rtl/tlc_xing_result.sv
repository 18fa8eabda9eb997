// Toggle crossing that carries a held result word from clk to pclk.
module tlc_xing_result #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             core_block,
  input  logic             core_clear,
  input  logic             core_send,
  input  logic [WIDTH-1:0] core_data,
  output logic             core_idle,

  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             apb_block,
  output logic             apb_valid,
  output logic [WIDTH-1:0] apb_data
);

  logic core_toggle_q;
  logic apb_toggle_sync;
  logic apb_seen_q;
  logic apb_block_q;

  // CORE SIDE
  // core_data must hold until the next core_send. A send while blocked is dropped.
  always_ff @(posedge clk) begin
    if (core_clear)
      core_toggle_q <= 1'b0;
    else if (core_send && !core_block)
      core_toggle_q <= !core_toggle_q;
  end

  assign core_idle = !core_toggle_q;

  // APB SIDE
  tlc_sync #(.WIDTH(1), .STAGES(2)) u_sync_toggle (
    .clk (pclk),
    .d   (core_toggle_q),
    .q   (apb_toggle_sync)
  );

  // Edges seen while blocked, and in the first cycle after, are dropped. The clear after a core
  // reset leaves the core one clk cycle before the core's side of the handshake, so both can
  // reach this side at the same pclk edge, and the clear must not be taken for a result.
  always_ff @(posedge pclk) begin
    apb_seen_q <= apb_toggle_sync;
    apb_block_q <= apb_block;
  end

  assign apb_valid = !apb_block && !apb_block_q && (apb_toggle_sync != apb_seen_q);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      apb_data <= '0;
    else if (apb_valid)
      apb_data <= core_data;
  end

endmodule
