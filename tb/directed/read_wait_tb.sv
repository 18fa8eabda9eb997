`timescale 1ps/1ps

`ifndef CHAN_DEPTH
  `define CHAN_DEPTH 32
`endif
`ifndef CHAN_ROUND_TRIP
  `define CHAN_ROUND_TRIP 64
`endif
`ifndef CHAN_CYCLE_LIMIT
  `define CHAN_CYCLE_LIMIT 60000
`endif

module read_wait_tb;

  localparam string BENCH = "read_wait";

  // LINES
  // Pool lines take the updates that miss, read lines the timed reads of the miss stream, and
  // held lines stay in the buffer behind a held channel. Consecutive lines alternate banks.
  localparam logic [33:0] POOL_BASE = 34'h0_0200_0000;
  localparam logic [33:0] READ_BASE = 34'h0_0300_0000;
  localparam logic [33:0] HELD_BASE = 34'h0_0400_0000;
  localparam int POOL_LINES = 64;
  localparam int READ_LINES = 16;
  localparam int HELD_UPDATED = 8;         // held lines 0 to 7 take updates, 8 to 11 reads
  localparam int HELD_LINES = 12;

  // WAIT BOUND
  // A read that has waited 16 cycles lets in no new update, so it waits at most 17 cycles
  // more than the update then in progress. An RMW waits for the older of the two refill slots,
  // which was reserved at least 7 cycles before that update was accepted and is free 10
  // cycles after its DRAM read returns, giving L + 22 for a stream of misses. A copy takes 6
  // cycles more after its slot, and 2 more when the other slot writes its refill meanwhile.
  localparam int MISS_MARGIN = 22;
  localparam int COPY_MARGIN = 30;
  localparam int READ_LIMIT = 3000;        // a read held this long ends the sweep
  localparam int BURST_GAP = 12;           // an update this long after the last starts a burst

  // SETTINGS
  string stream;                           // miss, hit, same or park
  int    reads;                            // timed reads after the first

  `include "chan_harness.svh"

  // CYCLE COUNT
  // Read just after an edge, now is the number of the cycle that ended at that edge.
  longint now;

  always @(posedge clk)
    now <= now + 1;

  // LINE MODEL
  logic [511:0] line_data [logic [33:0]];
  logic [3:0]   line_tags [logic [33:0]];
  bit           line_updated [logic [33:0]];
  longint       line_update_cycle [logic [33:0]];

  function automatic logic [33:0] pool_line(input int n);
    return POOL_BASE + 34'(n);
  endfunction

  function automatic logic [33:0] read_line_of(input int n);
    return READ_BASE + 34'(n);
  endfunction

  function automatic logic [33:0] held_line(input int n);
    return HELD_BASE + 34'(n);
  endfunction

  // Update tags are never 0000, the tags the pool lines are written with.
  function automatic logic [3:0] update_tags_of(input int u);
    return 4'(1 + (7 * u) % 15);
  endfunction

  function automatic logic [33:0] update_line(input int u);
    case (stream)
      "hit":   return held_line(u % HELD_UPDATED);
      "same":  return u % 2 == 0 ? pool_line(0) : pool_line(1 + (u / 2) % (POOL_LINES - 1));
      default: return pool_line(u % POOL_LINES);
    endcase
  endfunction

  function automatic logic [33:0] timed_line(input int i);
    case (stream)
      "hit":   return held_line(HELD_UPDATED + i % (HELD_LINES - HELD_UPDATED));
      "same":  return pool_line(0);
      default: return read_line_of(i % READ_LINES);
    endcase
  endfunction

  task automatic write_model_line(input logic [33:0] line, input logic [511:0] data,
                                  input logic [3:0] tags);
    write_line(line, data, tags);
    line_data[line] = data;
    line_tags[line] = tags;
  endtask

  task automatic wait_idle(input string step);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (bist_idle !== 1'b1 && waited < WAIT_LIMIT);
    if (bist_idle !== 1'b1)
      miss($sformatf("%s: buffer not empty within %0d cycles", step, WAIT_LIMIT));
  endtask

  function automatic int max_of(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // CHANNEL LATENCY
  // Command handshake to beat 0 at ch_rx, the L of the bound. The model answers in order.
  longint channel_issue [$];
  int     channel_latency;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ch_rd_valid && ch_rd_ready)
        channel_issue.push_back(now);
      if (ch_rx_valid && !ch_rx_last) begin
        if (channel_issue.size() == 0)
          miss("read data without a command");
        else
          channel_latency = max_of(channel_latency, int'(now - channel_issue.pop_front()));
      end
    end
  end

  // UPDATE IN PROGRESS
  // From acceptance to the cycle in which the engine's next phase is idle again.
  bit     update_busy;
  longint update_busy_start;
  int     update_busy_longest;

  always @(posedge clk) begin
    if (!rst_n) begin
      update_busy = 0;
    end else if (fab_tu_valid && fab_tu_ready) begin
      update_busy = 1;
      update_busy_start = now;
    end else if (update_busy && dut.u_tag_update.idle_next) begin
      update_busy = 0;
      update_busy_longest = max_of(update_busy_longest, int'(now - update_busy_start));
    end
  end

  // UPDATE STREAM
  // The next update is on the port in the cycle after the last one is taken, so one is
  // always waiting until the stream is stopped.
  bit       streaming;
  int       updates_taken;
  longint   last_update;
  longint   burst_starts [$];
  semaphore stream_done = new(0);

  int       stream_next;

  task automatic update_stream();
    while (streaming) begin
      logic [33:0] line;
      logic [3:0]  tags;
      line = update_line(stream_next);
      tags = update_tags_of(stream_next);
      fab_tu_valid <= 1;
      fab_tu_addr <= line;
      fab_tu_tag <= tags;
      do
        @(posedge clk);
      while (fab_tu_ready !== 1'b1);
      line_tags[line] = tags;
      line_updated[line] = 1;
      line_update_cycle[line] = now;
      if (now - last_update >= BURST_GAP)
        burst_starts.push_back(now);
      last_update = now;
      updates_taken++;
      stream_next++;
    end
    fab_tu_valid <= 0;
    fab_tu_addr <= '0;
    fab_tu_tag <= '0;
    stream_done.put();
  endtask

  // TIMED READ
  int  read_waits [$];
  int  younger_updates;                    // reads answered after a younger update to their line
  bit  read_held;

  task automatic timed_read(input int i, input logic [33:0] line);
    longint     start;
    longint     accepted;
    logic [3:0] tags;
    int         taken_before;
    fab_rd_valid <= 1;
    fab_rd_addr <= line;
    fab_rd_id <= 8'(i + 1);
    start = now + 1;
    taken_before = updates_taken;
    do begin
      @(posedge clk);
      if (now - start == READ_LIMIT) begin
        miss($sformatf("read %0d not accepted in %0d cycles, %0d updates taken meanwhile", i,
                       READ_LIMIT, updates_taken - taken_before));
        read_held = 1;
        streaming = 0;
      end
    end while (fab_rd_ready !== 1'b1);
    fab_rd_valid <= 0;
    accepted = now;

    // order against the updates
    if ((fab_tu_valid && fab_tu_ready) || last_update == now - 1)
      miss($sformatf("read %0d accepted in cycle %0d, next to an update", i, now));
    if (dut.u_tag_update.phase !== 3'd0)
      miss($sformatf("read %0d accepted with an update in progress", i));
    tags = line_tags[line];
    read_waits.push_back(int'(now - start));
    $display("%s: read %0d of %h waited %0d cycles, %0d updates taken meanwhile", BENCH, i,
             line, now - start, updates_taken - taken_before);
    check_response(8'(i + 1), $sformatf("read %0d", i), line_data[line], tags);
    if (line_update_cycle.exists(line) && line_update_cycle[line] > accepted)
      younger_updates++;
  endtask

  // READ START
  // The worst wait comes from a read that rises 16 cycles before the acceptance of an update
  // that must wait for a refill slot. In a stream of misses the updates come in pairs, once
  // each refill, so the reads rise from 17 to 1 cycles before the next pair is due, and three
  // rise elsewhere in the period.
  task automatic wait_read_start(input int i);
    int     seen;
    int     waited;
    longint period;
    longint target;
    seen = burst_starts.size();
    waited = 0;
    while (burst_starts.size() < seen + 2 && waited < 4 * (ROUND_TRIP + 40)) begin
      @(posedge clk);
      waited++;
    end
    if (burst_starts.size() >= seen + 2) begin
      period = burst_starts[$] - burst_starts[$ - 1];
      if (i <= 17)
        target = burst_starts[$] + period - 18 + i;
      else
        target = burst_starts[$] + period * (i - 17) / 4;
    end else begin
      target = now + 1 + i;
    end
    while (now + 1 < target)
      @(posedge clk);
  endtask

  task automatic stream_sweep();
    streaming = 1;
    fork
      update_stream();
    join_none
    repeat (40) @(posedge clk);
    timed_read(0, timed_line(0));
    for (int i = 1; i <= reads && !read_held; i++) begin
      wait_read_start(i);
      timed_read(i, timed_line(i));
    end
    streaming = 0;
    stream_done.get();
  endtask

  // PARKED READ
  // A read parked behind an RMW entry holds off both ports until the refill, so that both
  // refill slots are free when it leaves. The stream then takes two slots at once, and its
  // third update waits for the first refill. The timed read rises at a range of offsets after
  // the parked read, so that its 16 cycles run out just as that third update is taken.
  task automatic park_sweep();
    for (int i = 0; i <= reads && !read_held; i++) begin
      logic [33:0] parked;
      logic [3:0]  tags;
      longint      parked_at;
      parked = read_line_of(i % READ_LINES);
      tags = update_tags_of(i + 3);
      wait_idle($sformatf("before parked read %0d", i));
      update_tags(parked, tags);
      line_tags[parked] = tags;
      line_updated[parked] = 1;
      line_update_cycle[parked] = now;
      updates_taken++;
      read_line(parked, 8'(128 + i));
      parked_at = now;

      streaming = 1;
      fork
        update_stream();
      join_none
      while (now + 1 < parked_at + ROUND_TRIP - 2 + i)
        @(posedge clk);
      timed_read(i, read_line_of((i + READ_LINES / 2) % READ_LINES));
      check_response(8'(128 + i), $sformatf("parked read %0d", i), line_data[parked], tags);
      streaming = 0;
      stream_done.get();
    end
  endtask

  // READ BACK
  task automatic read_back();
    logic [33:0] lines [$];
    foreach (line_updated[line])
      lines.push_back(line);
    for (int first = 0; first < lines.size(); first += 32) begin
      int last = first + 32 < lines.size() ? first + 32 : lines.size();
      for (int n = first; n < last; n++)
        read_line(lines[n], 8'(64 + n - first));
      for (int n = first; n < last; n++) begin
        check_response(8'(64 + n - first), $sformatf("read back of %h", lines[n]),
                       line_data[lines[n]], line_tags[lines[n]]);
        rsp_done.delete(8'(64 + n - first));
        rsp_data.delete(8'(64 + n - first));
      end
    end
  endtask

  // SESSION
  initial begin : session
    int     worst;
    int     worst_read;
    int     bound;
    if (!$value$plusargs("stream=%s", stream))
      stream = "miss";
    if (!$value$plusargs("reads=%d", reads))
      reads = 20;
    if (!(stream inside {"miss", "hit", "same", "park"}) || reads > 40) begin
      miss($sformatf("stream %s with %0d reads", stream, reads));
      end_session("settings refused");
    end
    hold_channel_writes = 0;
    reset_dut();

    // lines in DRAM
    for (int n = 0; n < POOL_LINES; n++)
      write_model_line(pool_line(n), data_of(n), 4'b0000);
    for (int n = 0; n < READ_LINES; n++)
      write_model_line(read_line_of(n), data_of(100 + n), 4'(n));
    wait_idle("after the DRAM lines");

    // lines held in the buffer
    if (stream == "hit") begin
      hold_channel_writes = 1;
      for (int n = 0; n < HELD_LINES; n++)
        write_model_line(held_line(n), data_of(200 + n), 4'(15 - n));
      repeat (20) @(posedge clk);
    end

    // reads against a stream of updates
    if (stream == "park")
      park_sweep();
    else
      stream_sweep();

    // every update took effect
    hold_channel_writes = 0;
    wait_idle("after the stream");
    read_back();

    // wait bound
    worst = 0;
    worst_read = 0;
    foreach (read_waits[i])
      if (read_waits[i] > worst) begin
        worst = read_waits[i];
        worst_read = i;
      end
    bound = channel_latency + (stream inside {"miss", "park"} ? MISS_MARGIN : COPY_MARGIN);
    if (worst > bound)
      miss($sformatf("read %0d waited %0d cycles, bound %0d", worst_read, worst, bound));
    end_session($sformatf({"depth %0d, DRAM read %0d cycles, %s stream, %0d updates, ",
                           "%0d reads (%0d answered after a younger update to their line), ",
                           "worst wait %0d cycles (read %0d), bound %0d, ",
                           "longest update in progress %0d cycles"},
                          DEPTH, channel_latency, stream, updates_taken, read_waits.size(),
                          younger_updates, worst, worst_read, bound, update_busy_longest));
  end

endmodule
