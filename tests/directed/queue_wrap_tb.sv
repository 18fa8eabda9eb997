`timescale 1ps/1ps

module queue_wrap_tb;

  localparam string BENCH = "queue_wrap";

  // Address bit 0 picks the bank, so every line here goes to bank 0.
  localparam logic [33:0] FIRST_LINE = 34'h0_0abc_0000;
  localparam logic [33:0] LINE_STEP  = 34'h0_0000_0042;

  localparam logic [3:0] WRITE_TAGS = 4'b1001;

  `include "chan_harness.svh"

  function automatic logic [33:0] line_of(input int n);
    return FIRST_LINE + LINE_STEP * n;
  endfunction

  task automatic wait_idle(input string step);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (bist_idle !== 1'b1 && waited < WAIT_LIMIT);
    if (bist_idle !== 1'b1)
      miss($sformatf("%s: banks not empty within %0d cycles", step, WAIT_LIMIT));
  endtask

  initial begin : session
    hold_channel_writes = 0;
    reset_dut();

    // one full turn of bank 0, drained and freed
    for (int n = 0; n < DEPTH; n++)
      write_line(line_of(n), data_of(n), WRITE_TAGS);
    wait_idle("after the first turn");
    for (int n = 0; n < DEPTH; n++)
      if (!dram_beat0.exists(line_of(n)))
        miss($sformatf("line %0d had not reached DRAM", n));

    // head and tail both back at entry 0
    repeat (8) @(posedge clk);
    if (bist_idle !== 1'b1)
      miss("banks no longer empty after the turn");
    write_line(line_of(DEPTH), data_of(DEPTH), WRITE_TAGS);
    read_line(line_of(DEPTH), 8'd1);
    check_response(8'd1, "read of the line after the turn", data_of(DEPTH), WRITE_TAGS);
    read_line(line_of(0), 8'd2);
    check_response(8'd2, "read of the first line from DRAM", data_of(0), WRITE_TAGS);
    wait_idle("after the second turn");

    end_session($sformatf("bank 0 took a line after %0d lines had passed", DEPTH));
  end

endmodule
