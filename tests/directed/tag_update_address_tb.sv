`timescale 1ps/1ps

module tag_update_address_tb;

  localparam string BENCH = "tag_update_address";

  // The read bus keeps the address of the last read while fab_rd_valid is low, as a home
  // agent may leave it, so the lookup stage sees a different address on each port.
  localparam logic [33:0] OTHER_LINE = 34'h0_1234_5672;
  localparam logic [33:0] LINE       = 34'h0_0abc_def0;

  localparam logic [3:0] WRITE_TAGS  = 4'b0101;
  localparam logic [3:0] UPDATE_TAGS = 4'b1010;
  localparam logic [3:0] SECOND_TAGS = 4'b0110;

  // SETTINGS
  bit drain_first;                         // let the line reach DRAM before the update

  `include "chan_harness.svh"

  initial begin : session
    drain_first = $test$plusargs("drain_first");
    hold_channel_writes = !drain_first;
    reset_dut();

    // read that leaves its address on the bus
    read_line(OTHER_LINE, 8'd1);
    check_response(8'd1, "read of a line never written", '0, 4'b0000);

    // write, then update with the read bus on the other line
    write_line(LINE, data_of(0), WRITE_TAGS);
    repeat (drain_first ? 60 : 8) @(posedge clk);
    if (drain_first && !dram_beat0.exists(LINE))
      miss("the line had not reached DRAM before the update");
    update_tags(LINE, UPDATE_TAGS);
    read_line(LINE, 8'd2);
    check_response(8'd2, "read after the update", data_of(0), UPDATE_TAGS);

    // second update with the read bus on the same line
    update_tags(LINE, SECOND_TAGS);
    read_line(LINE, 8'd3);
    check_response(8'd3, "read after the second update", data_of(0), SECOND_TAGS);

    end_session(drain_first ? "line drained before the updates" : "line held in the buffer");
  end

endmodule
