`timescale 1ps/1ps

module cmd_decode_tb;

  localparam string BENCH = "cmd_decode";
  localparam int SETTLE_CYCLES = 40;       // pclk cycles, several handshake round trips

  `include "cluster_apb.svh"

  // CORRECTED LINES
  // Partition 0's err_corr net is forced high for single clk cycles. The decode is all that
  // is under test here, and the force counts exactly one line a cycle without a channel model
  // and a write and read through the partition.
  int lines = 0;                           // counted since the last clear

  task automatic count_lines(int count);
    repeat (count) begin
      @(negedge clk);
      force dut.u_chan0.err_corr = 1'b1;
      @(negedge clk);
      release dut.u_chan0.err_corr;
      @(negedge clk);
      lines++;
    end
    repeat (8) @(negedge clk);
  endtask

  // LEGAL SNAPSHOT
  task automatic snapshot(string step);
    logic [31:0] status, corr, irq;
    apb_write(A_CMD, 32'h4);
    for (int i = 0; i < 100; i++) begin
      apb_read(A_STATUS, status);
      if (!status[ST_CMD_BUSY])
        break;
    end
    apb_read(A_CORR0, corr);
    apb_read(A_IRQ, irq);
    if (status[ST_CMD_BUSY])
      miss($sformatf("%s: STATUS %h, cmd_busy stuck after a snapshot", step, status));
    if (corr !== lines)
      miss($sformatf("%s: CORR_0 reads %0d at the next snapshot, expected %0d", step, corr, lines));
    lines = corr;
    if (irq !== 32'h2)
      miss($sformatf("%s: IRQ reads %h after the snapshot, expected 00000002", step, irq));
    apb_write(A_IRQ, 32'h2);
  endtask

  // CMD WRITES
  // After every check the expected count and bist_refused are taken from what was read, so
  // that a write with the wrong effect is reported once, not again by every write after it.
  typedef enum {NONE, START, CLEAR, SNAPSHOT} effect_t;

  typedef struct {
    logic [31:0] data;
    bit          refused;
    effect_t     effect;
  } cmd_case_t;

  localparam int CASES = 11;
  cmd_case_t cases [CASES] = '{
    '{32'h8000_0004, 1, NONE},
    '{32'h0000_0012, 1, NONE},
    '{32'h0000_0009, 1, NONE},
    '{32'h0000_0003, 1, NONE},
    '{32'h8000_0100, 1, NONE},
    '{32'hFFFF_FFFF, 1, NONE},
    '{32'h0000_0100, 0, NONE},
    '{32'h0000_0000, 0, NONE},
    '{32'h0000_0004, 0, SNAPSHOT},
    '{32'h0000_0002, 0, CLEAR},
    '{32'h0000_0001, 0, START}
  };

  bit start_refused = 0;                   // STATUS.bist_refused expected

  task automatic check_write(cmd_case_t entry);
    logic [31:0] rdata, status, status_after, irq;
    logic error;
    string step;
    step = $sformatf("CMD %h", entry.data);

    count_lines(2);
    apb_transfer(1, A_CMD, entry.data, rdata, error);
    apb_close();
    apb_read(A_STATUS, status);
    repeat (SETTLE_CYCLES) @(negedge pclk);
    apb_read(A_STATUS, status_after);
    apb_read(A_IRQ, irq);

    case (entry.effect)
      START:
        start_refused = 1;
      CLEAR:
        lines = 0;
      default: ;
    endcase

    if (error !== entry.refused)
      miss($sformatf("%s: apb_pslverr %b, expected %b", step, error, entry.refused));
    if ((entry.effect == NONE) && status[ST_CMD_BUSY])
      miss($sformatf("%s: STATUS reads %h right after the write, a command is on its way", step, status));
    if (status_after !== {27'd0, start_refused, 4'd0})
      miss($sformatf("%s: STATUS reads %h, expected %h", step, status_after, {27'd0, start_refused, 4'd0}));
    start_refused = status_after[ST_BIST_REFUSED];
    if (irq !== ((entry.effect == SNAPSHOT) ? 32'h2 : 32'h0))
      miss($sformatf("%s: IRQ reads %h before the next snapshot", step, irq));
    if (irq[1])
      apb_write(A_IRQ, 32'h2);
    snapshot(step);
    $display("%s: %s, pslverr %b, STATUS %h then %h, IRQ %h", BENCH, step, error, status, status_after, irq);
  endtask

  // SESSION
  initial begin : session
    logic [31:0] status;
    #1;
    power_on();
    apb_read(A_STATUS, status);
    if (status !== 32'h0)
      miss($sformatf("STATUS reads %h after power-on, expected 00000000", status));

    count_lines(2);
    snapshot("first snapshot");
    foreach (cases[i])
      check_write(cases[i]);

    finish_run($sformatf("%0d CMD writes", CASES));
  end

endmodule
