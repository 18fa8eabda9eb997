// APB slave and register file of the cluster on pclk.
module tlc_apb_regs #(
  parameter int PARTS = 8
) (
  input  logic                 pclk,
  input  logic                 rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          paddr,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [31:0]          pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  output logic                 irq,

  output logic                 compress_en,

  output logic                 cmd_send,
  output logic [2:0]           cmd_code,
  input  logic                 cmd_ready,
  input  logic                 cmd_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]           cmd_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 core_reset,
  input  logic                 core_refused,
  input  logic [PARTS*48-1:0]  core_snap,

  input  logic                 result_valid,
  input  logic [19:0]          result
);

  localparam logic [31:0] ID_VALUE = 32'h544C_4301;

  logic        setup;
  logic        write;
  logic        cmd_setup;
  logic        cmd_error;
  logic        cmd_several;
  logic        cmd_busy;
  logic        irq_en_q;
  logic        bist_busy_q;
  logic        bist_done_q;
  logic        bist_refused_q;
  logic [1:0]  irq_q;
  logic [PARTS*48-1:0] snap_q;
  logic        start_done;
  logic        snap_done;

  // more than one bit set, as a tree of (any, several) pairs
  function automatic logic several_set(input logic [31:0] value);
    logic [31:0] any;
    logic [31:0] several;
    any = value;
    several = '0;
    for (int width = 16; width >= 1; width /= 2)
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] || several[2*i+1] || (any[2*i] && any[2*i+1]);
        any[i] = any[2*i] || any[2*i+1];
      end
    return several[0];
  endfunction

  // ACCESS DECODE
  // Read data, pready and pslverr are registered in the setup phase, because the APB input and
  // output budgets leave no time for a path from port to port. A command is taken in the setup
  // phase too, so that its pslverr and its send see the same handshake state.
  assign setup = psel && !penable;
  assign write = psel && penable && pwrite && pready && !pslverr;

  // A write to CMD is refused when more than one of its 32 bits is set, or when it carries a
  // command while the last one is busy. Bits 31 to 3 alone start nothing.
  assign cmd_setup = setup && pwrite && (paddr[11:2] == 10'h002);
  assign cmd_code = pwdata[2:0];
  assign cmd_several = several_set(pwdata);
  assign cmd_error = cmd_several || ((cmd_code != 3'b000) && cmd_busy);
  assign cmd_send = rst_n && cmd_setup && !cmd_error && (cmd_code != 3'b000);

  // cmd_busy also covers the cycle in which the handshake completes, since the command's outcome
  // (bist_refused, bist_busy, the snapshot) loads at the end of that cycle.
  assign cmd_busy = !cmd_ready || cmd_done;

  // The handshake flops have no reset, so an access during the reset or its release still
  // completes without wait states, refused with pslverr and without side effect.
  always_ff @(posedge pclk) begin
    pready <= setup;
    pslverr <= setup && (!rst_n || (cmd_setup && cmd_error));
  end

  // CONTROL
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      compress_en <= 1'b1;
      irq_en_q <= 1'b0;
    end else if (write && (paddr[11:2] == 10'h001)) begin
      compress_en <= pwdata[0];
      irq_en_q <= pwdata[1];
    end
  end

  // COMMAND COMPLETION
  assign start_done = cmd_done && cmd_last[0];
  assign snap_done = cmd_done && cmd_last[2];

  always_ff @(posedge pclk) begin
    if (!rst_n)
      bist_refused_q <= 1'b0;
    else if (start_done)
      bist_refused_q <= core_refused;
  end

  // A core reset aborts the session, and no result will follow.
  always_ff @(posedge pclk) begin
    if (!rst_n || core_reset)
      bist_busy_q <= 1'b0;
    else if (start_done && !core_refused)
      bist_busy_q <= 1'b1;
    else if (result_valid)
      bist_busy_q <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      bist_done_q <= 1'b0;
    else if (cmd_send && cmd_code[0])
      bist_done_q <= 1'b0;
    else if (result_valid)
      bist_done_q <= 1'b1;
  end

  // COUNTER SNAPSHOT
  always_ff @(posedge pclk) begin
    if (!rst_n)
      snap_q <= '0;
    else if (snap_done)
      snap_q <= core_snap;
  end

  // INTERRUPTS
  always_ff @(posedge pclk) begin
    if (!rst_n)
      irq_q <= '0;
    else if (write && (paddr[11:2] == 10'h005))
      irq_q <= (irq_q & ~pwdata[1:0]) | {snap_done, result_valid};
    else
      irq_q <= irq_q | {snap_done, result_valid};
  end

  assign irq = irq_en_q && (|irq_q);

  // READ MUX
  logic [47:0] part_words [PARTS];
  logic [47:0] part_snap;
  logic [15:0] counter;
  logic [31:0] read_data;

  for (genvar p = 0; p < PARTS; p++) begin : g_part_words
    assign part_words[p] = snap_q[p*48 +: 48];
  end

  assign part_snap = part_words[paddr[6:4]];

  always_comb begin
    case (paddr[3:2])
      2'd0:
        counter = part_snap[15:0];
      2'd1:
        counter = part_snap[31:16];
      default:
        counter = part_snap[47:32];
    endcase
  end

  always_comb begin
    read_data = '0;
    case (paddr[11:2])
      10'h000:
        read_data = ID_VALUE;
      10'h001:
        read_data[1:0] = {irq_en_q, compress_en};
      10'h003:
        read_data[5:0] = {core_reset, bist_refused_q, bist_done_q && !result[19], bist_done_q, bist_busy_q, cmd_busy};
      10'h004:
        read_data = {result[19], 12'd0, result[7:0], result[13:8], result[15:14], result[18:16]};
      10'h005:
        read_data[1:0] = irq_q;
      default:
        if ((paddr[11:7] == 5'b00010) && (paddr[3:2] != 2'b11))
          read_data[15:0] = counter;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (setup)
      prdata <= read_data;
  end

endmodule
