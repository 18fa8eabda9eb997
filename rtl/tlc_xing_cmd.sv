// Toggle handshake that carries register commands from pclk to clk through a reset of either side.
module tlc_xing_cmd #(
  parameter int WIDTH = 3
) (
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             apb_send,
  input  logic [WIDTH-1:0] apb_data,
  output logic             apb_ready,
  output logic             apb_done,
  output logic [WIDTH-1:0] apb_last,
  output logic             apb_block,
  output logic             apb_core_reset,

  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             core_others_idle,
  output logic             core_go,
  output logic [WIDTH-1:0] core_data,
  output logic             core_block,
  output logic             core_clear
);

  // PCLK SIDE
  logic apb_pend_q;                        // own reset not yet answered by the core
  logic apb_req_q;
  logic apb_armed_q;
  logic apb_busy_q;
  logic apb_core_saw_q;                    // core reset seen and request cleared
  logic apb_ack_sync;
  logic apb_core_pend_sync;
  logic apb_core_armed_sync;
  logic apb_back_sync;

  // CLK SIDE
  logic core_pend_q;                       // own reset not yet answered by the apb side
  logic core_ack_q;
  logic core_armed_q;
  logic core_go_q;
  logic core_apb_saw_q;                    // apb reset seen and core flags cleared
  logic core_req_sync;
  logic core_apb_pend_sync;
  logic core_back_sync;
  logic core_take;

  // SYNCHRONIZERS INTO PCLK
  tlc_sync #(.WIDTH(1), .STAGES(2)) u_sync_ack (
    .clk (pclk),
    .d   (core_ack_q),
    .q   (apb_ack_sync)
  );

  tlc_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_pend (
    .clk (pclk),
    .d   (core_pend_q),
    .q   (apb_core_pend_sync)
  );

  tlc_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_armed (
    .clk (pclk),
    .d   (core_armed_q),
    .q   (apb_core_armed_sync)
  );

  tlc_sync #(.WIDTH(1), .STAGES(2)) u_sync_apb_back (
    .clk (pclk),
    .d   (core_apb_saw_q),
    .q   (apb_back_sync)
  );

  // SYNCHRONIZERS INTO CLK
  tlc_sync #(.WIDTH(1), .STAGES(2)) u_sync_req (
    .clk (clk),
    .d   (apb_req_q),
    .q   (core_req_sync)
  );

  tlc_sync #(.WIDTH(1), .STAGES(2)) u_sync_apb_pend (
    .clk (clk),
    .d   (apb_pend_q),
    .q   (core_apb_pend_sync)
  );

  tlc_sync #(.WIDTH(1), .STAGES(2)) u_sync_core_back (
    .clk (clk),
    .d   (apb_core_saw_q),
    .q   (core_back_sync)
  );

  // APB RESET TRACKING
  // The request flag is cleared only after the core has answered that it is blocked, and the
  // pending flag falls a cycle after that clear. Clearing it at once would let the core take
  // the clear for a new command.
  assign apb_block = !apb_rst_n || apb_pend_q || apb_core_pend_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      apb_pend_q <= 1'b1;
    else if (apb_back_sync && !apb_req_q)
      apb_pend_q <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    apb_core_saw_q <= apb_core_pend_sync && !apb_req_q;
  end

  // REQUEST FLAG
  always_ff @(posedge pclk) begin
    if ((apb_pend_q && apb_back_sync) || apb_core_pend_sync)
      apb_req_q <= 1'b0;
    else if (apb_send)
      apb_req_q <= !apb_req_q;
  end

  always_ff @(posedge pclk) begin
    if (apb_send)
      apb_last <= apb_data;
  end

  // Commands are taken again only once both flags read zero here and the core has rearmed.
  always_ff @(posedge pclk) begin
    if (apb_block || !apb_core_armed_sync)
      apb_armed_q <= 1'b0;
    else if (!apb_req_q && !apb_ack_sync && !apb_back_sync)
      apb_armed_q <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    apb_busy_q <= apb_armed_q && (apb_req_q != apb_ack_sync);
  end

  assign apb_ready = apb_armed_q && (apb_req_q == apb_ack_sync);
  assign apb_done = apb_busy_q && apb_ready;
  assign apb_core_reset = apb_core_pend_sync;

  // CORE RESET TRACKING
  assign core_block = !core_rst_n || core_pend_q || core_apb_pend_sync;
  assign core_clear = (core_pend_q && core_back_sync) || core_apb_pend_sync;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_pend_q <= 1'b1;
    else if (core_back_sync && !core_ack_q && core_others_idle)
      core_pend_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    core_apb_saw_q <= core_apb_pend_sync && !core_ack_q && core_others_idle;
  end

  // ACKNOWLEDGE FLAG
  always_ff @(posedge clk) begin
    if (core_clear)
      core_ack_q <= 1'b0;
    else if (core_go)
      core_ack_q <= !core_ack_q;
  end

  always_ff @(posedge clk) begin
    if (core_block)
      core_armed_q <= 1'b0;
    else if (!core_req_sync && !core_ack_q && !core_back_sync && !core_apb_saw_q)
      core_armed_q <= 1'b1;
  end

  // COMMAND CAPTURE
  assign core_take = core_armed_q && !core_block && (core_req_sync != core_ack_q) && !core_go_q;

  always_ff @(posedge clk) begin
    core_go_q <= core_take;
  end

  always_ff @(posedge clk) begin
    if (core_take)
      core_data <= apb_last;
  end

  assign core_go = core_go_q && !core_block;

endmodule
