// March C- controller that tests every SRAM of the cluster in one broadcast session.
module tlc_mbist #(
  parameter int PARTS = 8,
  parameter int DRAIN = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                mode,
  input  logic [PARTS-1:0]    part_idle,
  output logic                refused,

  output logic                cmd_valid,
  output logic                cmd_write,
  output logic                cmd_read,
  output logic [5:0]          cmd_addr,
  output logic [1:0]          cmd_bg,
  output logic                cmd_inv,

  input  logic [PARTS-1:0]    rec_fail,
  input  logic [PARTS*2-1:0]  rec_macro,
  input  logic [PARTS*6-1:0]  rec_addr,
  input  logic [PARTS*8-1:0]  rec_bit,
  output logic                done,
  output logic [19:0]         result
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN_WAIT,
    COLLECT
  } state_t;

  state_t     state_q;
  logic [1:0] bg_q;
  logic [2:0] element_q;                   // March element 0..5
  logic       phase_q;                     // second operation of an element
  logic [5:0] count_q;                     // address in RUN, cycles in DRAIN_WAIT

  logic single_op;
  logic down;
  logic step_addr;
  logic last_addr;
  logic last_element;
  logic accept;

  // START CHECK
  assign accept = start && mode && (&part_idle) && (state_q == IDLE);

  always_ff @(posedge clk) begin
    if (start)
      refused <= !accept;
  end

  // SEQUENCE
  assign single_op = (element_q == 3'd0) || (element_q == 3'd5);
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign step_addr = single_op || phase_q;
  assign last_addr = (count_q == 6'd63);
  assign last_element = (element_q == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE:
          if (accept)
            state_q <= CLEAR;
        CLEAR:
          state_q <= RUN;
        RUN:
          if (step_addr && last_addr && last_element && (bg_q == 2'd3))
            state_q <= DRAIN_WAIT;
        DRAIN_WAIT:
          if (count_q == 6'(DRAIN - 1))
            state_q <= COLLECT;
        default:
          state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RUN) begin
      phase_q <= !single_op && !phase_q;
      if (step_addr)
        count_q <= count_q + 6'd1;
      if (step_addr && last_addr) begin
        element_q <= last_element ? 3'd0 : element_q + 3'd1;
        if (last_element)
          bg_q <= bg_q + 2'd1;
      end
    end else if (state_q == DRAIN_WAIT) begin
      count_q <= count_q + 6'd1;
    end else begin
      phase_q <= 1'b0;
      count_q <= '0;
      element_q <= '0;
      bg_q <= '0;
    end
  end

  // COMMAND REGISTERS
  // A command with neither write nor read clears the first-fail records.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= (state_q == CLEAR) || (state_q == RUN);
    end
  end

  always_ff @(posedge clk) begin
    cmd_write <= (state_q == RUN) && ((element_q == 3'd0) || phase_q);
    cmd_read <= (state_q == RUN) && (element_q != 3'd0) && !phase_q;
    cmd_addr <= down ? ~count_q : count_q;
    cmd_bg <= bg_q;
    cmd_inv <= phase_q ? ((element_q == 3'd1) || (element_q == 3'd3)) : ((element_q == 3'd2) || (element_q == 3'd4));
  end

  // RECORD COLLECTION
  logic [19:0] first_fail;

  always_comb begin
    first_fail = '0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (rec_fail[p])
        first_fail = {1'b1, 3'(p), rec_macro[p*2 +: 2], rec_addr[p*6 +: 6], rec_bit[p*8 +: 8]};
    end
  end

  assign done = (state_q == COLLECT);

  // Result is held for the pclk side until the next session ends, so it is never reset.
  always_ff @(posedge clk) begin
    if (done)
      result <= first_fail;
  end

endmodule
