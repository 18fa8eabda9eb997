`timescale 1ps/1ps

module copy_source_tb;

  localparam string BENCH = "copy_source";

  // Address bit 0 picks the bank, so every line here goes to bank 0.
  localparam logic [33:0] SOURCE_LINE = 34'h0_0abc_def0;
  localparam logic [33:0] FIRST_LINE  = 34'h0_0123_0000;
  localparam logic [33:0] LINE_STEP   = 34'h0_0000_0042;

  localparam logic [3:0] WRITE_TAGS  = 4'b0101;
  localparam logic [3:0] UPDATE_TAGS = 4'b1010;
  localparam logic [3:0] FILL_TAGS   = 4'b0011;

  // SETTINGS
  int release_delay;                       // cycles from the update to the channel's ready

  `include "chan_harness.svh"

  function automatic logic [33:0] line_of(input int n);
    return FIRST_LINE + LINE_STEP * n;
  endfunction

  initial begin : session
    if (!$value$plusargs("release_delay=%d", release_delay))
      release_delay = 4;
    hold_channel_writes = 1;
    reset_dut();

    // source line picked by the drain, its channel write held off
    write_line(SOURCE_LINE, data_of(DEPTH), WRITE_TAGS);
    repeat (40) @(posedge clk);

    // update copies the line while writes fill the bank
    channel_read_count = 0;
    fork
      update_tags(SOURCE_LINE, UPDATE_TAGS);
      for (int n = 0; n < DEPTH; n++)
        write_line(line_of(n), data_of(n), FILL_TAGS);
      begin
        repeat (release_delay) @(posedge clk);
        hold_channel_writes = 0;
      end
    join
    if (channel_read_count != 0)
      miss("the update read the line from the channel instead of copying it");
    if (!dram_beat0.exists(SOURCE_LINE))
      miss("the channel had not taken the source line");

    read_line(SOURCE_LINE, 8'd1);
    check_response(8'd1, "read of the copied line", data_of(DEPTH), UPDATE_TAGS);
    read_line(line_of(DEPTH - 1), 8'd2);
    check_response(8'd2, "read of the last line written", data_of(DEPTH - 1), FILL_TAGS);

    end_session($sformatf("channel ready %0d cycles after the update", release_delay));
  end

endmodule
