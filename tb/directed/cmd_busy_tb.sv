`timescale 1ps/1ps

module cmd_busy_tb;

  localparam string BENCH = "cmd_busy";
  localparam int READ_LIMIT = 200;

  `include "cluster_apb.svh"

  int gap;                                 // idle pclk cycles between the CMD write and the first read

  initial begin
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
  end

  // START AND POLL
  // STATUS is read back to back, one read every two pclk cycles, from the CMD write on. The
  // first read with cmd_busy at 0 must show the outcome of the start. The bench notes which
  // read had its setup phase in the cycle where the handshake completed, since only there
  // can a read see cmd_busy at 0 before the outcome.
  task automatic start_and_poll(string step, logic [31:0] outcome, output string note);
    logic [31:0] rdata, status;
    logic error;
    int reads, met;
    string reads_seen;

    apb_transfer(1, A_CMD, 32'h1, rdata, error);
    if (error !== 1'b0)
      miss($sformatf("%s: bist_start refused with pslverr", step));
    if (gap > 0) begin
      apb_close();
      repeat (gap - 1) @(negedge pclk);
    end

    reads = 0;
    met = 0;
    reads_seen = "";
    do begin
      apb_transfer(0, A_STATUS, '0, status, error);
      reads++;
      if (setup_in_done)
        met = reads;
      reads_seen = {reads_seen, $sformatf(" %h", status[7:0])};
    end while (status[ST_CMD_BUSY] && (reads < READ_LIMIT));
    apb_close();

    $display("%s: %s, STATUS%s", BENCH, step, reads_seen);
    if (status[ST_CMD_BUSY])
      miss($sformatf("%s: cmd_busy still 1 after %0d reads", step, reads));
    else if (status !== outcome)
      miss($sformatf("%s: first STATUS with cmd_busy 0 is %h (read %0d), expected %h", step, status, reads, outcome));
    note = $sformatf("%s %h at read %0d%s", step, status[7:0], reads,
                     met ? $sformatf(", read %0d in the completing cycle", met) : "");
  endtask

  // WRITE IN THE COMPLETING CYCLE
  // cmd_busy covers the cycle in which the handshake completes, so a command written with
  // its setup phase in that cycle is refused and dropped. The bench finds that cycle from
  // the handshake's done output, which is steady at the falling edge of pclk.
  task automatic write_in_completion(string step, output string note);
    logic [31:0] rdata, status;
    logic error, read_error;
    int cycles;

    apb_write(A_CMD, 32'h1);
    cycles = 0;
    while (!dut.apb_cmd_done && (cycles < READ_LIMIT)) begin
      @(negedge pclk);
      cycles++;
    end
    if (!dut.apb_cmd_done) begin
      miss($sformatf("%s: handshake did not complete in %0d pclk cycles", step, READ_LIMIT));
      note = $sformatf("%s not made", step);
      return;
    end

    apb_transfer(1, A_CMD, 32'h1, rdata, error, 1);
    apb_transfer(0, A_STATUS, '0, status, read_error);
    apb_close();
    $display("%s: %s, pslverr %b, STATUS %h", BENCH, step, error, status);
    if (error !== 1'b1)
      miss($sformatf("%s: apb_pslverr %b, expected 1", step, error));
    if (status !== 32'h10)
      miss($sformatf("%s: STATUS reads %h after it, expected 00000010", step, status));
    if (read_error !== 1'b0)
      miss($sformatf("%s: STATUS read refused", step));
    note = $sformatf("%s pslverr %b, STATUS %h", step, error, status[7:0]);
  endtask

  // SESSION
  initial begin : session
    string refused_note, write_note, accepted_note;
    #1;
    power_on();

    // functional mode, refused start
    start_and_poll("refused start", 32'h10, refused_note);
    write_in_completion("write in the completing cycle", write_note);

    // BIST mode, accepted start
    core_reset(1);
    start_and_poll("accepted start", 32'h02, accepted_note);

    finish_run($sformatf("gap %0d, %s, %s, %s", gap, refused_note, write_note, accepted_note));
  end

endmodule
