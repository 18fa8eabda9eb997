`timescale 1ps/1ps

module tlc_chan_tb;
  import tlc_ref_pkg::*;

  localparam int CHAINS = 32;

  localparam int TRIGGER_NONE        = 0;
  localparam int TRIGGER_AFTER_BEAT0 = 1;   // present in the cycle after a write beat 0 is accepted
  localparam int TRIGGER_AFTER_BEAT1 = 2;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // No bound is specified for a read that waits on an RMW refill. This one only catches a
  // read that is never woken.
  localparam int REFILL_WAIT_BOUND = 64;

  // A refill may wait behind read hits for up to 16 cycles after its decode before the
  // starvation hold lets it write the bank, so its entry can still be an RMW entry this
  // long after the refill's first beat.
  localparam int REFILL_SETTLE = 24;

  // PORTS

  logic clk;
  logic rst_n;

  logic         fab_wr_valid;
  logic         fab_wr_ready;
  logic [33:0]  fab_wr_addr;
  logic [255:0] fab_wr_data;
  logic [1:0]   fab_wr_tag;
  logic         fab_wr_poison;
  logic         fab_wr_last;

  logic         fab_rd_valid;
  logic         fab_rd_ready;
  logic [33:0]  fab_rd_addr;
  logic [7:0]   fab_rd_id;

  logic         fab_tu_valid;
  logic         fab_tu_ready;
  logic [33:0]  fab_tu_addr;
  logic [3:0]   fab_tu_tag;

  logic         fab_rsp_valid;
  logic [7:0]   fab_rsp_id;
  logic [255:0] fab_rsp_data;
  logic [1:0]   fab_rsp_tag;
  logic         fab_rsp_poison;
  logic         fab_rsp_last;

  logic         ch_wr_valid;
  logic         ch_wr_ready;
  logic [33:0]  ch_wr_addr;
  logic         ch_wr_chop;
  logic         ch_wr_last;
  logic [287:0] ch_wr_data;

  logic         ch_rd_valid;
  logic         ch_rd_ready;
  logic [33:0]  ch_rd_addr;
  logic [8:0]   ch_rd_id;

  logic         ch_rx_valid;
  logic [8:0]   ch_rx_id;
  logic         ch_rx_last;
  logic [287:0] ch_rx_data;

  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic       bist_mode;
  logic       bist_cmd_valid;
  logic       bist_cmd_write;
  logic       bist_cmd_read;
  logic [5:0] bist_cmd_addr;
  logic [1:0] bist_cmd_bg;
  logic       bist_cmd_inv;
  logic       bist_idle;
  logic       bist_fail;
  logic [1:0] bist_rec_macro;
  logic [5:0] bist_rec_addr;
  logic [7:0] bist_rec_bit;

  logic err_corr;
  logic err_uncorr;
  logic err_poison;
  logic cfg_compress_en;

  tlc_chan dut (.*);

  // CLOCK

  real    period_ns;
  longint half_low;
  longint half_high;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_low = longint'(period_ns * 500.0);
    half_high = longint'(period_ns * 1000.0) - half_low;
    clk = 0;
    forever begin
      #(half_low);
      clk = 1;
      #(half_high);
      clk = 0;
    end
  end

  // BENCH STATE

  longint now;                 // number of the cycle in progress
  int     errors;
  bit     checking;            // outputs are judged once reset has acted
  bit     reset_was_low;
  int     reset_cycles;
  longint max_cycles;
  string  test_name;

  line_history history;

  typedef struct {
    bit [33:0]  address;
    line_t      data;
    logic [3:0] tags;
    bit         poison;
    int         gap;
    longint     start;
  } write_item_t;

  typedef struct {
    bit [33:0] address;
    longint    start;
    int        trigger;
  } read_item_t;

  typedef struct {
    bit [33:0]  address;
    logic [3:0] tags;
    longint     start;
    int         trigger;
  } update_item_t;

  typedef struct {
    bit [33:0]   address;
    longint      accepted;
    line_state_t expected;
    bit          miss;
    longint      returned;      // cycle of channel beat 0, for a miss
    bit          corrected;     // the channel line had a corrected error
    bit          uncorrectable;
  } read_record_t;

  typedef struct {
    bit [8:0]      id;
    bit [33:0]     address;
    channel_beat_t beat0;
    channel_beat_t beat1;
    longint        ready;
  } channel_return_t;

  write_item_t  write_queue  [$];
  read_item_t   read_queue   [$];
  update_item_t update_queue [$];

  int          write_phase;    // 0 idle, 1 beat 0, 2 gap, 3 beat 1
  write_item_t write_current;
  int          write_gap_left;
  bit          half_accepted;
  bit          read_presenting;
  read_item_t  read_current;
  bit          update_presenting;
  update_item_t update_current;
  bit          read_accepted_last;
  bit          beat0_done;     // write beats accepted in this cycle
  bit          beat1_done;

  read_record_t outstanding [int];
  int           free_ids [$];
  bit           rsp_expect_beat1;
  int           rsp_id;
  bit           rsp_poison;

  bit           update_seen   [bit [33:0]];
  longint       refill_cycles [bit [33:0]][$];

  // channel scheduler
  channel_line_t   memory [bit [33:0]];
  channel_return_t returns [$];
  longint          last_ready_of [bit [33:0]];
  int              round_trip;
  int              rmw_round_trip;
  int              return_jitter;
  int              write_ready_percent;
  int              read_ready_percent;
  bit              write_block;
  bit              read_block;
  bit              hold_returns;
  bit              rx_second_beat;
  channel_return_t rx_current;
  bit              channel_midline;
  channel_beat_t   channel_first_beat;
  bit [33:0]       channel_first_address;
  bit              wr_stall_seen;
  logic [323:0]    wr_stall_value;
  bit              rd_stall_seen;
  logic [42:0]     rd_stall_value;

  // counters and statistics
  int     corr_expected;
  int     uncorr_expected;
  int     corr_seen;
  int     uncorr_seen;
  int     poison_seen;
  int     poison_responses;
  int     write_beats;
  int     write_stall_cycles;
  int     read_stall_cycles;
  int     update_stall_cycles;
  int     response_beats;
  int     write_lines;
  int     channel_lines;
  int     hit_latency_max;
  int     refill_wait_max;
  int     channel_latency_max;
  int     hit_responses;
  int     miss_responses;
  int     rmw_reads;
  int     late_rmw_hits;
  longint last_read_cycle;
  longint last_return_cycle;
  longint update_accept_cycle;   // last tag update accepted
  longint write_ready_cycle;     // first fab_wr_ready after it
  longint write_release_cycle;   // write_block drops from this cycle on
  bit     tracing;
  bit [33:0] trace_address;

  // REPORTING

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", now, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  // CHANNEL MEMORY

  function automatic channel_line_t memory_line(bit [33:0] address);
    channel_line_t line;
    if (memory.exists(address))
      return memory[address];
    line.beat0 = '0;
    line.beat1 = '0;
    line.chop = 0;
    return line;
  endfunction

  // Backdoor load of one line; the read model follows what the partition will decode.
  function automatic void preload(bit [33:0] address, channel_line_t line);
    decoded_line_t decoded;
    memory[address] = line;
    decoded = decode_line(line.beat0, line.beat1);
    history.restart(address, state_from_decode(decoded));
  endfunction

  // FABRIC SIDE CHECKS AND HANDSHAKES

  function automatic void check_reset_outputs();
    if (fab_wr_ready || fab_rd_ready || fab_tu_ready)
      fail("fabric ready high in the cycle after a reset cycle");
    if (ch_wr_valid || ch_rd_valid)
      fail("channel command valid in the cycle after a reset cycle");
    if (fab_rsp_valid)
      fail("response valid in the cycle after a reset cycle");
  endfunction

  function automatic void check_mode_outputs();
    if (fab_wr_ready || fab_rd_ready || fab_tu_ready)
      fail("fabric ready high while bist_mode is set");
    if (ch_wr_valid || ch_rd_valid)
      fail("channel command valid while bist_mode is set");
  endfunction

  function automatic void trace(bit [33:0] address, string text);
    if (tracing && address == trace_address)
      $display("trace cycle %0d %09h: %s", now, address, text);
  endfunction

  function automatic void accept_fabric();
    line_state_t expected;
    read_record_t record;
    beat0_done = 0;
    beat1_done = 0;

    if (half_accepted && (fab_rd_ready || fab_tu_ready))
      fail($sformatf("fab_rd_ready %0d fab_tu_ready %0d while a write line is half accepted",
                     fab_rd_ready, fab_tu_ready));

    if (fab_wr_valid && fab_wr_ready) begin
      write_beats++;
      if (write_phase == 1) begin
        beat0_done = 1;
        half_accepted = 1;
      end else begin
        beat1_done = 1;
        half_accepted = 0;
        write_lines++;
        history.write(write_current.address, write_current.data, write_current.tags, write_current.poison);
        trace(write_current.address, $sformatf("write accepted, %s", state_text(history.current(write_current.address))));
      end
    end

    if (fab_tu_valid && fab_tu_ready) begin
      history.tag_update(update_current.address, update_current.tags);
      trace(update_current.address, $sformatf("tag update %b accepted", update_current.tags));
      update_seen[update_current.address] = 1;
      update_accept_cycle = now;
      write_ready_cycle = -1;
    end

    if (fab_rd_valid && fab_rd_ready) begin
      if (read_accepted_last)
        fail("reads accepted in two consecutive cycles");
      record.address = read_current.address;
      record.accepted = now;
      record.expected = history.current(read_current.address);
      record.miss = 0;
      record.returned = -1;
      record.corrected = 0;
      record.uncorrectable = 0;
      outstanding[fab_rd_id] = record;
      last_read_cycle = now;
      trace(record.address, $sformatf("read id %0d accepted, expects %s", fab_rd_id, state_text(record.expected)));
      read_accepted_last = 1;
    end else begin
      read_accepted_last = 0;
    end
  endfunction

  function automatic bit refill_excuses(read_record_t record, longint beat0_cycle);
    longint refills [$];
    if (!update_seen.exists(record.address) || !refill_cycles.exists(record.address))
      return 0;
    refills = refill_cycles[record.address];
    foreach (refills[k])
      if (refills[k] >= record.accepted - REFILL_SETTLE && beat0_cycle <= refills[k] + REFILL_WAIT_BOUND) begin
        if (beat0_cycle - refills[k] > refill_wait_max)
          refill_wait_max = int'(beat0_cycle - refills[k]);
        return 1;
      end
    return 0;
  endfunction

  function automatic void check_response();
    read_record_t record;
    int latency;
    if (rsp_expect_beat1) begin
      rsp_expect_beat1 = 0;
      response_beats += fab_rsp_valid;
      if (!fab_rsp_valid || !fab_rsp_last || fab_rsp_id != rsp_id) begin
        fail($sformatf("response id %0d: beat 1 not in the cycle after beat 0 (valid %0d last %0d id %0d)",
                       rsp_id, fab_rsp_valid, fab_rsp_last, fab_rsp_id));
        outstanding.delete(rsp_id);
        free_ids.push_back(rsp_id);
        return;
      end
      record = outstanding[rsp_id];
      outstanding.delete(rsp_id);
      free_ids.push_back(rsp_id);
      if (fab_rsp_poison != rsp_poison)
        fail($sformatf("response id %0d: poison differs between beats", rsp_id));
      if (fab_rsp_tag != fabric_beat_tags(record.expected.tags, 1))
        fail($sformatf("response id %0d addr %09h beat 1: tags %b, expected %b", rsp_id, record.address,
                       fab_rsp_tag, fabric_beat_tags(record.expected.tags, 1)));
      if (record.expected.data_known && fab_rsp_data != fabric_beat_data(record.expected.data, 1))
        fail($sformatf("response id %0d addr %09h beat 1: data %0h, expected %0h", rsp_id, record.address,
                       fab_rsp_data, fabric_beat_data(record.expected.data, 1)));
      return;
    end

    if (!fab_rsp_valid)
      return;
    response_beats++;
    if (fab_rsp_last)
      fail($sformatf("response id %0d: last set on a first beat", fab_rsp_id));
    if (!outstanding.exists(fab_rsp_id)) begin
      fail($sformatf("response id %0d with no read outstanding", fab_rsp_id));
      return;
    end
    record = outstanding[fab_rsp_id];
    trace(record.address, $sformatf("response id %0d beat 0 poison %0d tags %b", fab_rsp_id, fab_rsp_poison, fab_rsp_tag));
    rsp_expect_beat1 = 1;
    rsp_id = fab_rsp_id;
    rsp_poison = fab_rsp_poison;
    poison_responses += fab_rsp_poison;

    if (record.miss) begin
      miss_responses++;
      if ((record.corrected && !err_corr) || (record.uncorrectable && !err_uncorr))
        fail($sformatf("response id %0d addr %09h: err_corr %0d err_uncorr %0d with beat 0, line had corrected %0d uncorrectable %0d",
                       fab_rsp_id, record.address, err_corr, err_uncorr, record.corrected, record.uncorrectable));
      latency = int'(now - record.returned);
      if (record.returned < 0)
        fail($sformatf("response id %0d addr %09h before its channel data", fab_rsp_id, record.address));
      else if (latency > CHANNEL_LATENCY_BOUND)
        fail($sformatf("response id %0d addr %09h: beat 0 at R+%0d, bound R+%0d", fab_rsp_id,
                       record.address, latency, CHANNEL_LATENCY_BOUND));
      if (record.returned >= 0 && latency > channel_latency_max)
        channel_latency_max = latency;
    end else begin
      latency = int'(now - record.accepted);
      if (latency > HIT_LATENCY_BOUND) begin
        if (refill_excuses(record, now))
          late_rmw_hits++;
        else
          fail($sformatf("read hit id %0d addr %09h: beat 0 at T+%0d, bound T+%0d", fab_rsp_id,
                         record.address, latency, HIT_LATENCY_BOUND));
      end else begin
        hit_responses++;
        if (latency > hit_latency_max)
          hit_latency_max = latency;
      end
    end

    if (fab_rsp_poison != record.expected.poison)
      fail($sformatf("response id %0d addr %09h: poison %0d, expected %0d", fab_rsp_id, record.address,
                     fab_rsp_poison, record.expected.poison));
    if (fab_rsp_tag != fabric_beat_tags(record.expected.tags, 0))
      fail($sformatf("response id %0d addr %09h beat 0: tags %b, expected %b", fab_rsp_id, record.address,
                     fab_rsp_tag, fabric_beat_tags(record.expected.tags, 0)));
    if (record.expected.data_known && fab_rsp_data != fabric_beat_data(record.expected.data, 0))
      fail($sformatf("response id %0d addr %09h beat 0: data %0h, expected %0h", fab_rsp_id, record.address,
                     fab_rsp_data, fabric_beat_data(record.expected.data, 0)));
  endfunction

  // CHANNEL SIDE

  function automatic void channel_line_done(bit [33:0] address, channel_line_t line);
    string reason;
    line_state_t newest;
    newest = history.current(address);
    trace(address, $sformatf("channel write %s header %03h", line.chop ? "chopped" : "full", line.beat0[11:0]));
    reason = history.channel_write(address, line, cfg_compress_en);
    if (reason != "")
      fail($sformatf("channel write %09h: %s; newest %s", address, reason, state_text(newest)));
    if (line.chop)
      line.beat1 = random_beat();
    memory[address] = line;
    channel_lines++;
  endfunction

  function automatic void accept_channel();
    channel_line_t line;
    channel_return_t entry;
    logic [323:0] write_value;
    logic [42:0] read_value;
    int trip;

    // held commands stay stable
    write_value = {ch_wr_addr, ch_wr_chop, ch_wr_last, ch_wr_data};
    if (wr_stall_seen && (!ch_wr_valid || write_value != wr_stall_value))
      fail("channel write beat changed or dropped before it was accepted");
    wr_stall_seen = ch_wr_valid && !ch_wr_ready;
    wr_stall_value = write_value;
    read_value = {ch_rd_addr, ch_rd_id};
    if (rd_stall_seen && (!ch_rd_valid || read_value != rd_stall_value))
      fail("channel read command changed or dropped before it was accepted");
    rd_stall_seen = ch_rd_valid && !ch_rd_ready;
    rd_stall_value = read_value;

    if (ch_wr_valid && ch_wr_ready) begin
      if (!channel_midline) begin
        if (ch_wr_chop) begin
          if (!ch_wr_last)
            fail("chopped channel write without ch_wr_last");
          line.beat0 = ch_wr_data;
          line.beat1 = '0;
          line.chop = 1;
          channel_line_done(ch_wr_addr, line);
        end else begin
          if (ch_wr_last)
            fail("full channel write with ch_wr_last on its first beat");
          channel_midline = 1;
          channel_first_beat = ch_wr_data;
          channel_first_address = ch_wr_addr;
        end
      end else begin
        channel_midline = 0;
        if (ch_wr_addr != channel_first_address || ch_wr_chop || !ch_wr_last)
          fail($sformatf("second channel beat: addr %09h chop %0d last %0d after first beat to %09h",
                         ch_wr_addr, ch_wr_chop, ch_wr_last, channel_first_address));
        line.beat0 = channel_first_beat;
        line.beat1 = ch_wr_data;
        line.chop = 0;
        channel_line_done(channel_first_address, line);
      end
    end

    if (ch_rd_valid && ch_rd_ready) begin
      line = memory_line(ch_rd_addr);
      entry.id = ch_rd_id;
      entry.address = ch_rd_addr;
      entry.beat0 = line.beat0;
      entry.beat1 = line.beat1;
      trip = ch_rd_id[8] ? rmw_round_trip : round_trip;
      entry.ready = hold_returns ? NEVER : now + trip + (return_jitter > 0 ? $urandom_range(0, return_jitter) : 0);
      // A missing key is never read: Verilator may evaluate both operands, and the read would
      // create the key with the start value of the run.
      if (last_ready_of.exists(ch_rd_addr)) begin
        if (last_ready_of[ch_rd_addr] > entry.ready)
          entry.ready = last_ready_of[ch_rd_addr];
      end
      last_ready_of[ch_rd_addr] = entry.ready;
      returns.push_back(entry);
      trace(ch_rd_addr, $sformatf("channel read id %03h accepted", ch_rd_id));
      if (ch_rd_id[8]) begin
        rmw_reads++;
        if (!update_seen.exists(ch_rd_addr))
          fail($sformatf("RMW channel read of %09h with no tag update of that line", ch_rd_addr));
      end else if (!outstanding.exists(ch_rd_id[7:0])) begin
        fail($sformatf("channel read id %03h with no fabric read outstanding", ch_rd_id));
      end else if (outstanding[ch_rd_id[7:0]].address != ch_rd_addr || outstanding[ch_rd_id[7:0]].miss) begin
        fail($sformatf("channel read id %03h addr %09h does not match fabric read of %09h", ch_rd_id,
                       ch_rd_addr, outstanding[ch_rd_id[7:0]].address));
      end else begin
        outstanding[ch_rd_id[7:0]].miss = 1;
      end
    end

    // beats driven in this cycle
    if (ch_rx_valid && !ch_rx_last) begin
      trace(rx_current.address, $sformatf("channel return id %03h beat 0", ch_rx_id));
      if (!ch_rx_id[8] && outstanding.exists(ch_rx_id[7:0]))
        outstanding[ch_rx_id[7:0]].returned = now;
      last_return_cycle = now;
      if (ch_rx_id[8])
        refill_cycles[rx_current.address].push_back(now);
    end
    if (ch_rx_valid && ch_rx_last) begin
      decoded_line_t decoded;
      decoded = decode_line(rx_current.beat0, rx_current.beat1);
      corr_expected += decoded.corrected;
      uncorr_expected += decoded.uncorrectable;
      if (!ch_rx_id[8] && outstanding.exists(ch_rx_id[7:0])) begin
        outstanding[ch_rx_id[7:0]].corrected = decoded.corrected;
        outstanding[ch_rx_id[7:0]].uncorrectable = decoded.uncorrectable;
      end
    end
  endfunction

  // NEXT-CYCLE DRIVES

  function automatic void drive_fabric(bit reset_next);
    bit read_done;
    bit update_done;
    read_done = fab_rd_valid && fab_rd_ready;
    update_done = fab_tu_valid && fab_tu_ready;

    if (reset_next) begin
      if (read_presenting && !read_done)
        free_ids.push_back(int'(fab_rd_id));
      write_phase = 0;
      half_accepted = 0;
      read_presenting = 0;
      update_presenting = 0;
      fab_wr_valid <= 0;
      fab_rd_valid <= 0;
      fab_tu_valid <= 0;
      return;
    end

    // write agent
    if (beat0_done) begin
      if (write_current.gap > 0) begin
        write_phase = 2;
        write_gap_left = write_current.gap;
      end else begin
        write_phase = 3;
      end
    end else if (write_phase == 2) begin
      write_gap_left--;
      if (write_gap_left == 0)
        write_phase = 3;
    end else if (beat1_done) begin
      write_phase = 0;
    end
    if (write_phase == 0 && write_queue.size() != 0 && write_queue[0].start <= now + 1) begin
      write_current = write_queue.pop_front();
      write_phase = 1;
    end
    fab_wr_valid <= write_phase == 1 || write_phase == 3;
    fab_wr_addr <= write_current.address;
    fab_wr_poison <= write_current.poison;
    fab_wr_last <= write_phase == 3;
    fab_wr_data <= fabric_beat_data(write_current.data, write_phase == 3);
    fab_wr_tag <= fabric_beat_tags(write_current.tags, write_phase == 3);

    // tag update agent
    if (update_done)
      update_presenting = 0;
    if (!update_presenting && update_queue.size() != 0 && update_queue[0].start <= now + 1 &&
        (update_queue[0].trigger == TRIGGER_NONE ||
         (update_queue[0].trigger == TRIGGER_AFTER_BEAT0 && beat0_done) ||
         (update_queue[0].trigger == TRIGGER_AFTER_BEAT1 && beat1_done))) begin
      update_current = update_queue.pop_front();
      update_presenting = 1;
    end
    fab_tu_valid <= update_presenting;
    fab_tu_addr <= update_current.address;
    fab_tu_tag <= update_current.tags;

    // read agent
    if (read_done)
      read_presenting = 0;
    if (!read_presenting && read_queue.size() != 0 && read_queue[0].start <= now + 1 && free_ids.size() != 0 &&
        (read_queue[0].trigger == TRIGGER_NONE ||
         (read_queue[0].trigger == TRIGGER_AFTER_BEAT0 && beat0_done) ||
         (read_queue[0].trigger == TRIGGER_AFTER_BEAT1 && beat1_done))) begin
      read_current = read_queue.pop_front();
      read_presenting = 1;
      fab_rd_id <= 8'(free_ids.pop_front());
    end
    fab_rd_valid <= read_presenting;
    fab_rd_addr <= read_current.address;
  endfunction

  function automatic void drive_channel(bit reset_next);
    int pick;
    if (reset_next) begin
      returns.delete();
      last_ready_of.delete();
      rx_second_beat = 0;
      channel_midline = 0;
      wr_stall_seen = 0;
      rd_stall_seen = 0;
      ch_wr_ready <= 0;
      ch_rd_ready <= 0;
      ch_rx_valid <= 0;
      ch_rx_last <= 0;
      return;
    end
    if (write_release_cycle >= 0 && now + 1 >= write_release_cycle) begin
      write_block = 0;
      write_release_cycle = -1;
    end
    ch_wr_ready <= !write_block && ($urandom_range(0, 99) < write_ready_percent);
    ch_rd_ready <= !read_block && ($urandom_range(0, 99) < read_ready_percent);

    if (rx_second_beat) begin
      rx_second_beat = 0;
      ch_rx_valid <= 1;
      ch_rx_last <= 1;
      ch_rx_id <= rx_current.id;
      ch_rx_data <= rx_current.beat1;
      return;
    end
    pick = -1;
    foreach (returns[k])
      if (returns[k].ready <= now + 1 && (pick < 0 || returns[k].ready < returns[pick].ready))
        pick = k;
    if (pick < 0) begin
      ch_rx_valid <= 0;
      ch_rx_last <= 0;
      ch_rx_data <= random_beat();
      return;
    end
    rx_current = returns[pick];
    returns.delete(pick);
    rx_second_beat = 1;
    ch_rx_valid <= 1;
    ch_rx_last <= 0;
    ch_rx_id <= rx_current.id;
    ch_rx_data <= rx_current.beat0;
  endfunction

  // CYCLE PROCESS

  always @(posedge clk) begin
    bit reset_next;
    beat0_done = 0;
    beat1_done = 0;

    if (checking && reset_was_low)
      check_reset_outputs();
    if (checking && rst_n && !reset_was_low && bist_mode)
      check_mode_outputs();

    if (!rst_n) begin
      if (!reset_was_low) begin
        foreach (outstanding[id])
          free_ids.push_back(id);
        restart_history();
        update_seen.delete();
        refill_cycles.delete();
      end
      checking = 1;
      outstanding.delete();
      rsp_expect_beat1 = 0;
      half_accepted = 0;
      read_accepted_last = 0;
    end else if (checking) begin
      accept_fabric();
      check_response();
      accept_channel();
      if (err_poison != (fab_rsp_valid && !fab_rsp_last && fab_rsp_poison))
        fail($sformatf("err_poison %0d with response valid %0d last %0d poison %0d", err_poison, fab_rsp_valid,
                       fab_rsp_last, fab_rsp_poison));
      if (write_ready_cycle < 0 && update_accept_cycle >= 0 && now > update_accept_cycle && fab_wr_ready)
        write_ready_cycle = now;
      write_stall_cycles += fab_wr_valid && !fab_wr_ready;
      read_stall_cycles += fab_rd_valid && !fab_rd_ready;
      update_stall_cycles += fab_tu_valid && !fab_tu_ready;
      corr_seen += err_corr;
      uncorr_seen += err_uncorr;
      poison_seen += err_poison;
    end
    reset_was_low = !rst_n;

    reset_next = reset_cycles > 0;
    if (reset_cycles > 0)
      reset_cycles--;
    rst_n <= !reset_next;
    drive_fabric(reset_next);
    drive_channel(reset_next);

    if (now > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL");
      $finish(0);
    end
    now++;
  end

  // TEST HELPERS

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic write_line(bit [33:0] address, line_t data, logic [3:0] tags = 4'b0000, bit poison = 0,
                            int gap = 0, longint start = 0);
    write_item_t item;
    item.address = address;
    item.data = data;
    item.tags = tags;
    item.poison = poison;
    item.gap = gap;
    item.start = start;
    write_queue.push_back(item);
  endtask

  task automatic read_line(bit [33:0] address, int trigger = TRIGGER_NONE, longint start = 0);
    read_item_t item;
    item.address = address;
    item.trigger = trigger;
    item.start = start;
    read_queue.push_back(item);
  endtask

  task automatic update_tags(bit [33:0] address, logic [3:0] tags, int trigger = TRIGGER_NONE, longint start = 0);
    update_item_t item;
    item.address = address;
    item.tags = tags;
    item.trigger = trigger;
    item.start = start;
    update_queue.push_back(item);
  endtask

  function automatic bit fabric_busy();
    return write_queue.size() != 0 || read_queue.size() != 0 || update_queue.size() != 0 ||
           write_phase != 0 || read_presenting || update_presenting || outstanding.size() != 0;
  endfunction

  function automatic bit channel_busy();
    return history.undrained != 0 || returns.size() != 0 || rx_second_beat || channel_midline ||
           ch_rx_valid;
  endfunction

  function automatic string oldest_read_text();
    foreach (outstanding[id])
      return $sformatf(", oldest id %0d addr %09h accepted in cycle %0d, %s", id, outstanding[id].address,
                       outstanding[id].accepted, outstanding[id].miss ? "miss" : "no channel read");
    return "";
  endfunction

  task automatic wait_fabric(int timeout = 4000);
    longint deadline;
    deadline = now + timeout;
    while (fabric_busy()) begin
      if (now > deadline) begin
        fail($sformatf("fabric requests not done after %0d cycles (%0d writes, %0d reads, %0d updates queued, %0d reads outstanding%s)",
                       timeout, write_queue.size(), read_queue.size(), update_queue.size(), outstanding.size(),
                       oldest_read_text()));
        return;
      end
      step();
    end
  endtask

  // Waits until every queued fabric request has been accepted.
  task automatic wait_presented(int timeout = 400);
    longint deadline;
    deadline = now + timeout;
    while ((write_queue.size() != 0 || read_queue.size() != 0 || update_queue.size() != 0 ||
            write_phase != 0 || read_presenting || update_presenting) && now < deadline)
      step();
    if (now >= deadline)
      fail("fabric requests not accepted in time");
  endtask

  task automatic wait_presented_updates(int timeout = 400);
    longint deadline;
    deadline = now + timeout;
    while ((update_queue.size() != 0 || update_presenting) && now < deadline)
      step();
    if (update_queue.size() != 0 || update_presenting)
      fail("tag update not accepted in time");
  endtask

  // Used only while nothing else holds writes. An update holds them through its lookup and
  // decision (A+1, A+2) and, when it takes a new entry, through the allocation at A+3.
  task automatic check_write_resume(string label, int bound);
    longint deadline;
    deadline = update_accept_cycle + 40;
    while (write_ready_cycle < 0 && now < deadline)
      step();
    if (write_ready_cycle < 0)
      fail($sformatf("%s: fab_wr_ready still low %0d cycles after the tag update", label,
                     now - update_accept_cycle));
    else if (write_ready_cycle - update_accept_cycle > bound)
      fail($sformatf("%s: fab_wr_ready back at A+%0d, bound A+%0d", label,
                     write_ready_cycle - update_accept_cycle, bound));
    else
      $display("%s: fab_wr_ready back at A+%0d", label, write_ready_cycle - update_accept_cycle);
  endtask

  // Lines one bank holds with the channel stalled.
  task automatic measure_capacity(bit [33:0] base, output int capacity);
    longint deadline;
    write_block = 1;
    capacity = 0;
    for (int k = 0; k < 40; k++) begin
      write_line(base + 2*k, random_full_line(), 4'(k));
      deadline = now + 40;
      while ((write_queue.size() != 0 || write_phase != 0) && now < deadline)
        step();
      if (write_phase != 0)
        break;
      capacity++;
    end
    settle("bank capacity");
  endtask

  task automatic release_returns(longint first, int spacing);
    longint next;
    next = first;
    foreach (returns[k])
      if (returns[k].ready == NEVER) begin
        returns[k].ready = next;
        next += spacing;
      end
    last_ready_of.delete();
  endtask

  // Runs everything out of the partition, then checks counters and idle status.
  task automatic settle(string label, int timeout = 6000);
    longint deadline;
    longint quiet_since;
    write_block = 0;
    read_block = 0;
    if (hold_returns) begin
      hold_returns = 0;
      release_returns(now + 2, 2);
    end
    deadline = now + timeout;
    quiet_since = now;
    forever begin
      if (fabric_busy() || channel_busy() || ch_wr_valid || ch_rd_valid)
        quiet_since = now;
      if (now - quiet_since >= 16 && bist_idle)
        break;
      if (now - quiet_since >= 100) begin
        fail($sformatf("%s: bist_idle low with the buffer drained and no read outstanding", label));
        break;
      end
      if (now > deadline) begin
        fail($sformatf("%s: not settled after %0d cycles: %0d reads outstanding, %0d returns, undrained %s, fabric %0d, channel line half written %0d, ch_wr_valid %0d ch_rd_valid %0d",
                       label, timeout, outstanding.size(), returns.size(), history.first_undrained(), fabric_busy(),
                       channel_midline, ch_wr_valid, ch_rd_valid));
        return;
      end
      step();
    end
    step(4);
    if (corr_seen != corr_expected || uncorr_seen != uncorr_expected || poison_seen != poison_responses)
      fail($sformatf("%s: counters corr %0d/%0d uncorr %0d/%0d poison %0d/%0d (seen/expected)", label,
                     corr_seen, corr_expected, uncorr_seen, uncorr_expected, poison_seen, poison_responses));
    check_memory(label);
    history.settle();
  endtask

  function automatic void check_memory(string label);
    decoded_line_t decoded;
    line_state_t state;
    channel_line_t line;
    foreach (history.versions[address]) begin
      state = history.current(address);
      line = memory_line(address);
      decoded = decode_line(line.beat0, line.beat1);
      if (decoded.poison != state.poison || decoded.tags != state.tags ||
          (state.data_known && decoded.data_known && decoded.data != state.data))
        fail($sformatf("%s: channel memory at %09h holds %s, expected %s", label, address,
                       state_text(state_from_decode(decoded)), state_text(state)));
    end
  endfunction

  task automatic core_reset(int cycles = 3);
    write_queue.delete();
    read_queue.delete();
    update_queue.delete();
    reset_cycles = cycles;
    step(cycles + 1);
  endtask

  // Lines are what the channel holds once a reset drops the buffer.
  function automatic void restart_history();
    decoded_line_t decoded;
    channel_line_t line;
    foreach (history.versions[address]) begin
      line = memory_line(address);
      decoded = decode_line(line.beat0, line.beat1);
      history.restart(address, state_from_decode(decoded));
    end
  endfunction

  task automatic set_compress(bit enable);
    settle("compress change");
    cfg_compress_en = enable;
    step(4);
  endtask

  task automatic wait_draining(bit [33:0] address, int timeout = 200);
    longint deadline;
    deadline = now + timeout;
    while (!(ch_wr_valid && ch_wr_addr == address) && now < deadline)
      step();
    if (!(ch_wr_valid && ch_wr_addr == address))
      fail($sformatf("line %09h never offered to the channel", address));
  endtask

  task automatic wait_miss_issued(bit [33:0] address, int timeout = 200);
    longint deadline;
    bit seen;
    deadline = now + timeout;
    seen = 0;
    while (!seen && now < deadline) begin
      foreach (returns[k])
        if (returns[k].address == address)
          seen = 1;
      if (!seen)
        step();
    end
    if (!seen)
      fail($sformatf("no channel read of %09h accepted", address));
  endtask

  // WORKLOAD

  task automatic preload_region(bit [33:0] base, int count);
    line_t data;
    logic [3:0] tags;
    bit poison;
    for (int k = 0; k < count; k++) begin
      data = random_kind_line();
      tags = ($urandom_range(0, 3) == 0) ? 4'($urandom()) : 4'b0000;
      poison = (k % 16) == 5;
      preload(base + k, encode_line(data, tags, expected_format(data, tags, poison, 1)));
    end
  endtask

  task automatic test_workload(int default_trip);
    int trip;
    int write_start;
    int response_start;
    real write_rate;
    real read_rate;
    localparam int WINDOW = 1000;
    trip = default_trip;
    void'($value$plusargs("round_trip=%d", trip));
    round_trip = trip;
    rmw_round_trip = trip;
    preload_region(34'h2_0000_0000, 128);

    for (int i = 0; i < 800; i++)
      write_line(34'h0_0010_0000 + i, ($urandom_range(0, 3) == 0) ? random_kind_line() : random_full_line(),
                 4'($urandom()));
    for (int i = 0; i < 800; i++)
      read_line(34'h2_0000_0000 + (i % 128));

    step(300);
    write_start = write_beats;
    response_start = response_beats;
    $display("FIGURE steady_start_ns %0.1f", $realtime / 1000.0);
    step(WINDOW);
    $display("FIGURE steady_end_ns %0.1f", $realtime / 1000.0);
    write_rate = real'(write_beats - write_start) / WINDOW;
    read_rate = real'(response_beats - response_start) / WINDOW;
    $display("FIGURE write_beats_per_cycle %0.3f", write_rate);
    $display("FIGURE read_beats_per_cycle %0.3f", read_rate);
    if (write_rate < 0.998 || read_rate < 0.998)
      fail($sformatf("workload with a %0d-cycle round trip: %0.3f write and %0.3f read beats per cycle, 1.0 required",
                     trip, write_rate, read_rate));
    wait_fabric(4000);
    settle("workload");
    $display("FIGURE cycles %0d", now);
  endtask

  // FORMATS AND ERRORS

  task automatic plant_and_read(bit [33:0] address, channel_line_t line);
    preload(address, line);
    read_line(address);
  endtask

  task automatic test_formats();
    bit [33:0] base;
    line_t data;
    line_t lines [$];
    logic [3:0] tags [$];
    bit poisons [$];
    channel_line_t line;
    logic [63:0] w0;
    int index;
    round_trip = 20;
    rmw_round_trip = 20;

    // one line of each class
    lines.push_back('0);                      tags.push_back(4'b0000); poisons.push_back(0);
    lines.push_back(random_line(1));          tags.push_back(4'b0000); poisons.push_back(0);
    data = random_line(2);
    w0 = data[63:0];
    data[127:64] = w0 + 64'(DELTA_LIMIT - 1);
    data[191:128] = w0 - 64'(DELTA_LIMIT);
    lines.push_back(data);                    tags.push_back(4'b0000); poisons.push_back(0);
    data[191:128] = w0 + 64'(DELTA_LIMIT);
    lines.push_back(data);                    tags.push_back(4'b0000); poisons.push_back(0);
    data[191:128] = w0 - 64'(DELTA_LIMIT + 1);
    lines.push_back(data);                    tags.push_back(4'b0000); poisons.push_back(0);
    data = '0;
    data[63:0] = 64'hffff_ffff_ffff_fff0;
    for (int i = 1; i < 8; i++) data[64*i +: 64] = 64'(i * 3);
    lines.push_back(data);                    tags.push_back(4'b0000); poisons.push_back(0);
    data = '1;
    lines.push_back(data);                    tags.push_back(4'b0000); poisons.push_back(0);
    lines.push_back(random_full_line());      tags.push_back(4'b0000); poisons.push_back(0);
    lines.push_back('0);                      tags.push_back(4'b0001); poisons.push_back(0);
    lines.push_back(random_line(1));          tags.push_back(4'b1000); poisons.push_back(0);
    lines.push_back(random_line(2));          tags.push_back(4'b0110); poisons.push_back(0);
    lines.push_back(random_full_line());      tags.push_back(4'b1111); poisons.push_back(0);
    lines.push_back('0);                      tags.push_back(4'b0000); poisons.push_back(1);
    lines.push_back(random_full_line());      tags.push_back(4'b1111); poisons.push_back(1);
    lines.push_back(random_line(1));          tags.push_back(4'b0000); poisons.push_back(1);

    for (int pass = 0; pass < 2; pass++) begin
      base = pass == 0 ? 34'h0_0002_0000 : 34'h0_0002_1000;
      if (pass == 1)
        set_compress(0);

      // from the buffer, then from the channel
      write_block = 1;
      foreach (lines[i])
        write_line(base + i, lines[i], tags[i], poisons[i], i % 3);
      wait_fabric();
      foreach (lines[i])
        read_line(base + i);
      wait_fabric();
      settle("formats from the buffer");
      foreach (lines[i])
        read_line(base + i);
      wait_fabric();
      settle("formats from the channel");
    end
    set_compress(1);

    // planted errors in a tagged FULL line
    base = 34'h0_0003_0000;
    index = 0;
    line = encode_line(random_full_line(), 4'b1011, FMT_FULL);
    for (int position = 0; position < 12; position++)
      plant_and_read(base + index++, flip_bit(line, 0, position));
    plant_and_read(base + index++, flip_bit(flip_bit(line, 0, 0), 0, 1));
    plant_and_read(base + index++, flip_bit(flip_bit(line, 0, 4), 0, 9));
    plant_and_read(base + index++, flip_bit(flip_bit(flip_bit(line, 0, 0), 0, 1), 0, 5));
    for (int word = 1; word <= 4; word++) begin
      plant_and_read(base + index++, flip_bit(line, word, $urandom_range(0, 127)));
      plant_and_read(base + index++, flip_bit(line, word, 128 + $urandom_range(0, 7)));
      plant_and_read(base + index++, flip_bit(line, word, 136));
      plant_and_read(base + index++, flip_bit(flip_bit(line, word, 3), word, 77));
      plant_and_read(base + index++, flip_bit(flip_bit(line, word, 130), word, 129));
      plant_and_read(base + index++, flip_bit(flip_bit(flip_bit(line, word, 125), word, 126), word, 127));
    end
    wait_fabric();
    settle("errors in FULL lines");

    // planted errors in compressed lines; beat 1 is junk with double errors
    for (int kind = 0; kind < 3; kind++) begin
      data = random_line(kind);
      line = encode_line(data, 4'b0000, classify_line(data));
      line.beat1 = random_beat();
      plant_and_read(base + index++, line);
      plant_and_read(base + index++, flip_bit(line, 0, $urandom_range(0, 11)));
      for (int word = 1; word <= 2; word++) begin
        plant_and_read(base + index++, flip_bit(line, word, $urandom_range(0, 136)));
        plant_and_read(base + index++, flip_bit(flip_bit(line, word, 0), word, 100));
      end
    end
    wait_fabric();
    settle("errors in compressed lines");

    // POISON lines, reserved formats and a line never written
    data = random_full_line();
    line = encode_line(data, 4'b0000, FMT_POISON);
    plant_and_read(base + index++, line);
    plant_and_read(base + index++, flip_bit(line, 3, 40));
    plant_and_read(base + index++, flip_bit(line, 0, 2));
    line.beat0[11:0] = header_encode(FMT_POISON, 4'b0110);
    plant_and_read(base + index++, line);
    for (int format = 5; format < 8; format++) begin
      line = encode_line(random_full_line(), 4'b0101, FMT_FULL);
      line.beat0[11:0] = header_encode(3'(format), 4'b0101);
      plant_and_read(base + index++, line);
      plant_and_read(base + index++, flip_bit(line, 0, 1));
    end
    read_line(base + 16'hfff);
    wait_fabric();
    settle("POISON and reserved formats");

    // refills of lines with errors
    line = encode_line(random_full_line(), 4'b0011, FMT_FULL);
    preload(base + index, flip_bit(line, 2, 50));
    update_tags(base + index, 4'b1100);
    read_line(base + index);
    index++;
    data = random_line(2);
    line = encode_line(data, 4'b0000, FMT_DELTA);
    preload(base + index, flip_bit(line, 1, 7));
    update_tags(base + index, 4'b0000);
    read_line(base + index);
    index++;
    line = encode_line(random_full_line(), 4'b0011, FMT_FULL);
    preload(base + index, flip_bit(flip_bit(line, 3, 5), 3, 6));
    update_tags(base + index, 4'b1111);
    read_line(base + index);
    index++;
    wait_fabric();
    settle("refills with errors");
    $display("formats: %0d corrected, %0d uncorrectable, %0d poisoned responses", corr_seen, uncorr_seen, poison_seen);
  endtask
  // ORDERING

  task automatic test_ordering();
    bit [33:0] base;
    bit [33:0] address;
    channel_line_t line;
    int capacity;
    longint start;
    round_trip = 20;
    rmw_round_trip = 20;
    base = 34'h0_0004_0000;

    // merges into complete entries; the first line of each bank is held by the drain
    write_block = 1;
    for (int k = 0; k < 6; k++)
      write_line(base + 8 + k, random_full_line(), 4'b0001);
    write_line(base + 0, '0);
    write_line(base + 2, random_full_line(), 4'b0011);
    write_line(base + 4, random_line(1));
    wait_fabric();
    step(6);
    update_tags(base + 0, 4'b1010);
    read_line(base + 0);
    update_tags(base + 2, 4'b1100);
    read_line(base + 2);
    update_tags(base + 4, 4'b0001);
    update_tags(base + 4, 4'b0000);
    read_line(base + 4);
    wait_fabric();
    settle("merge into complete entries");

    // second update of an RMW entry replaces its pending tags
    address = base + 16;
    preload(address, encode_line(random_full_line(), 4'b0011, FMT_FULL));
    hold_returns = 1;
    update_tags(address, 4'b0101);
    wait_miss_issued(address);
    update_tags(address, 4'b1110);
    read_line(address);
    step(20);
    hold_returns = 0;
    release_returns(now + 2, 2);
    wait_fabric();
    settle("update of an RMW entry");

    // poisoned lines keep zero tags through RMW and merges
    line = encode_line(random_full_line(), 4'b1011, FMT_FULL);
    preload(base + 32, flip_bit(flip_bit(line, 2, 10), 2, 11));
    preload(base + 34, flip_bit(flip_bit(line, 0, 3), 0, 8));
    preload(base + 36, encode_line(random_full_line(), 4'b0000, FMT_POISON));
    for (int k = 0; k < 3; k++) begin
      update_tags(base + 32 + 2*k, 4'b0110);
      read_line(base + 32 + 2*k);
    end
    wait_fabric();
    for (int k = 0; k < 3; k++) begin
      update_tags(base + 32 + 2*k, 4'b1111);
      read_line(base + 32 + 2*k);
    end
    wait_fabric();
    settle("RMW of poisoned lines");
    for (int k = 0; k < 3; k++)
      read_line(base + 32 + 2*k);
    write_block = 1;
    write_line(base + 40, random_full_line(), 4'b0100);
    write_line(base + 38, random_full_line(), 4'b0000, 1);
    wait_fabric();
    update_tags(base + 38, 4'b1010);
    read_line(base + 38);
    wait_fabric();
    settle("merge into a POISON entry");

    // update of a draining entry copies the line
    for (int k = 0; k < 4; k++) begin
      address = base + 48 + k;
      write_block = 1;
      write_line(address, k == 1 ? random_line(1) : random_full_line(), 4'(k + 1));
      wait_draining(address);
      step(k);
      update_tags(address, 4'b0110 ^ 4'(k));
      read_line(address);
      read_line(address);
      if (k == 3)
        update_tags(address, 4'b1001);
      step(4);
      read_line(address);
      step(20);
      read_line(address);
      wait_fabric();
      write_block = 0;
      settle("update of a draining entry");
    end

    // same-cycle requests and requests around a write's beats
    for (int k = 0; k < 8; k++) begin
      address = base + 64 + k;
      if (k < 4)
        preload(address, encode_line(random_full_line(), 4'b0011, FMT_FULL));
      else begin
        write_block = 1;
        write_line(address, random_full_line(), 4'b0011);
        wait_fabric();
      end
      case (k % 4)
        0: begin
          write_line(address, random_full_line(), 4'b1100, 0, 2);
          update_tags(address, 4'b0101);
          read_line(address);
        end
        1: begin
          write_line(address, random_line(1), 4'b0000, 0, 3);
          read_line(address, TRIGGER_AFTER_BEAT0);
        end
        2: begin
          write_line(address, random_full_line(), 4'b1000, 0, 3);
          update_tags(address, 4'b0111, TRIGGER_AFTER_BEAT0);
          read_line(address, TRIGGER_AFTER_BEAT1);
        end
        default: begin
          write_line(address, random_full_line(), 4'b0001, 0, 0);
          read_line(address);
          step(1);
          update_tags(address, 4'b1110);
          read_line(address);
        end
      endcase
      wait_fabric();
      write_block = 0;
      settle("requests around a write's beats");
    end

    // a read miss waiting for ch_rd_ready is not overtaken by a younger write
    for (int k = 0; k < 2; k++) begin
      address = base + 80 + k;
      preload(address, encode_line(random_full_line(), 4'b0010, FMT_FULL));
      read_block = 1;
      read_line(address);
      step(4);
      write_line(address, random_full_line(), 4'b0100);
      if (k == 1)
        update_tags(address, 4'b1111);
      step(60);
      read_block = 0;
      wait_fabric();
      settle("read miss ahead of a write");
    end

    // refills under a stream of read hits to the same bank
    write_block = 1;
    rmw_round_trip = 10;
    for (int k = 0; k < 4; k++)
      write_line(base + 96 + 2*k, random_full_line(), 4'(k));
    wait_fabric();
    for (int k = 0; k < 3; k++)
      preload(base + 112 + 2*k, encode_line(random_full_line(), 4'b0001, FMT_FULL));
    for (int k = 0; k < 3; k++)
      update_tags(base + 112 + 2*k, 4'b1000 | 4'(k));
    for (int k = 0; k < 40; k++)
      read_line(base + 96 + 2*(k % 4));
    wait_fabric();
    for (int k = 0; k < 3; k++)
      read_line(base + 112 + 2*k);
    wait_fabric();
    settle("refills under read hits");
    rmw_round_trip = 20;

    // an update racing the drain pick, with reads in the same and the next cycle
    for (int offset = 0; offset < 14; offset++) begin
      address = base + 128 + (offset % 2 ? 0 : offset);
      write_line(address, random_kind_line(), 4'b0000, 0, 0, now + 1);
      update_tags(address, 4'($urandom()), TRIGGER_NONE, now + 3 + offset);
      read_line(address, TRIGGER_NONE, now + 3 + offset);
      read_line(address, TRIGGER_NONE, now + 4 + offset);
      wait_fabric();
      step(1);
    end
    settle("update racing the drain");

    // repeated writes and updates of one line under channel stalls
    write_ready_percent = 30;
    for (int k = 0; k < 40; k++) begin
      address = base + 160 + (k % 3);
      case ($urandom_range(0, 2))
        0: write_line(address, random_kind_line(), ($urandom_range(0, 1) ? 4'($urandom()) : 4'b0000),
                      $urandom_range(0, 15) == 0, $urandom_range(0, 2));
        1: update_tags(address, 4'($urandom()));
        default: read_line(address);
      endcase
      step($urandom_range(0, 3));
    end
    wait_fabric();
    write_ready_percent = 100;
    settle("one line under stalls");

    // writes resume once an update has decided, or has allocated its entry
    address = base + 176;
    preload(address, encode_line(random_full_line(), 4'b0101, FMT_FULL));
    update_tags(address, 4'b1010);
    wait_presented_updates();
    check_write_resume("update that misses", 4);
    settle("write ready after an update that misses");

    hold_returns = 1;
    update_tags(address, 4'b0001);
    wait_presented_updates();
    step(10);
    update_tags(address, 4'b0111);
    wait_presented_updates();
    check_write_resume("update of an RMW entry", 3);
    settle("write ready after an update of an RMW entry");

    write_block = 1;
    for (int k = 1; k <= 6; k++)
      write_line(address + 2*k, random_full_line(), 4'(k));
    write_line(address, random_full_line(), 4'b0011);
    wait_fabric();
    step(6);
    update_tags(address, 4'b1100);
    wait_presented_updates();
    check_write_resume("update merged into a complete entry", 3);
    settle("write ready after a merge");

    // update of the draining head of a nearly full bank
    // The channel takes the line while the copy is decided and a write follows at once.
    // The source entry must stay allocated until the copy has read it.
    measure_capacity(base + 192, capacity);
    $display("ordering: bank 0 holds %0d lines", capacity);
    for (int offset = -1; offset <= 1; offset++) begin
      address = base + 192;
      write_block = 1;
      write_line(address, '0);
      for (int k = 1; k < capacity - 1; k++)
        write_line(address + 2*k, random_full_line(), 4'(k));
      wait_fabric();
      wait_draining(address);
      start = now + 4;
      update_tags(address, 4'b0110, TRIGGER_NONE, start);
      write_release_cycle = start + 2 + offset;
      write_line(base + 256 + 34'(2*offset + 2), random_full_line(), 4'b1001, 0, 0, start + 2);
      wait_fabric();
      read_line(address);
      wait_fabric();
      settle("update of the draining head of a full bank");
    end

    // an update that misses into a full bank waits for room, while the drain must go on
    // taking the bank's lines. The lookup gives entry 0 as the match index of a miss, so the
    // waiting update must not hold entry 0 from the drain. The bank's head is an RMW entry
    // whose channel read is held back, so that the drain has taken no line of the full bank
    // when the update arrives. Each round starts the bank one entry further on (an RMW entry,
    // capacity - 1 writes and the waiting update's own entry), so that in one of them the
    // head is entry 0.
    for (int round = 0; round < capacity; round++) begin
      address = base + 34'h1_0000 + 34'(32'h1000 * round);
      preload(address + 1024, encode_line(random_full_line(), 4'b0011, FMT_FULL));
      preload(address + 1026, encode_line(random_full_line(), 4'b1100, FMT_FULL));
      hold_returns = 1;
      update_tags(address + 1026, 4'b0101);
      wait_miss_issued(address + 1026);
      for (int k = 1; k < capacity; k++)
        write_line(address + 2*k, random_full_line(), 4'(k));
      wait_presented();
      update_tags(address + 1024, 4'b0110);
      wait_presented_updates();
      step(20);
      hold_returns = 0;
      release_returns(now + 2, 2);
      read_line(address + 1024);
      read_line(address + 1026);
      wait_fabric();
      settle("update that misses into a full bank");
    end
  endtask
  // LATENCY

  task automatic test_latency();
    bit [33:0] base;
    bit [33:0] address;
    bit [33:0] flag;
    longint release_cycle;
    longint deadline;
    int offsets [6] = '{2, 1, 0, -1, 3, -2};
    int pushed;
    int lines_before;
    int capacity;
    string achieved;
    longint resumed;
    bit posted;
    round_trip = 16;
    rmw_round_trip = 16;
    base = 34'h0_0005_0000;
    preload_region(34'h2_0001_0000, 64);

    // hits against channel lines that start at T-2, T-1 and T
    write_block = 1;
    write_line(base + 0, random_full_line(), 4'b0101);
    write_line(base + 1, random_line(2), 4'b0000);
    wait_fabric();
    hold_returns = 1;
    for (int repetition = 0; repetition < 3; repetition++)
      foreach (offsets[k]) begin
        address = 34'h2_0001_0000 + 6*repetition + k;
        read_line(address);
        wait_miss_issued(address);
        release_cycle = now + 6;
        release_returns(release_cycle, 2);
        read_line(base + (k % 2), TRIGGER_NONE, release_cycle + offsets[k]);
        wait_fabric();
        achieved = {achieved, $sformatf(" %0d", last_read_cycle - last_return_cycle)};
      end
    $display("latency: hits accepted at these cycles after a channel line's first beat:%s", achieved);

    // back-to-back channel lines with hits among them
    for (int repetition = 0; repetition < 4; repetition++) begin
      for (int k = 0; k < 5; k++) begin
        address = 34'h2_0001_0020 + 5*repetition + k;
        read_line(address);
        wait_miss_issued(address);
      end
      release_cycle = now + 4 + repetition;
      release_returns(release_cycle, 2);
      for (int k = 0; k < 6; k++)
        read_line(base + ((k + repetition) % 2), TRIGGER_NONE, release_cycle - 3);
      wait_fabric();
    end
    hold_returns = 0;
    settle("hits against channel lines");

    // a read in the cycle after each write beat
    for (int gap = 0; gap < 4; gap++) begin
      address = base + 16 + gap;
      write_line(address, random_full_line(), 4'(gap), 0, gap);
      read_line(address, TRIGGER_AFTER_BEAT0);
      wait_fabric();
      write_line(address, random_kind_line(), 4'b0000, 0, gap);
      read_line(address, TRIGGER_AFTER_BEAT1);
      wait_fabric();
      write_line(address, random_full_line(), 4'b1001, 0, gap);
      read_line(address);
      wait_fabric();
      write_block = gap % 2;
      write_line(address, random_full_line(), 4'b0110, 0, gap);
      update_tags(address, 4'b0011, TRIGGER_AFTER_BEAT1);
      read_line(address, TRIGGER_AFTER_BEAT1);
      wait_fabric();
      write_block = 0;
    end
    settle("reads after write beats");

    // polling a flag in a full bank while its next write waits for an entry
    flag = base + 64;
    write_block = 1;
    pushed = 0;
    for (int k = 0; k < 40; k++) begin
      write_line(k % 2 ? base + 66 + 2*k : flag, random_full_line(), 4'(k));
      pushed++;
      deadline = now + 40;
      while ((write_queue.size() != 0 || write_phase != 0) && now < deadline)
        step();
      if (write_phase != 0)
        break;
    end
    if (write_phase == 0)
      fail("bank 0 took 40 writes with the channel stalled");
    capacity = pushed - 1;
    $display("latency: bank 0 full after %0d writes", capacity);
    settle("bank 0 capacity");

    // Polls keep the bank's data macro busy while the drain and the waiting write need it.
    write_block = 1;
    for (int k = 0; k < capacity; k++)
      write_line(k % 2 ? base + 66 + 2*k : flag, random_full_line(), 4'(k));
    wait_fabric();
    lines_before = channel_lines;
    write_block = 0;
    resumed = now;
    deadline = now + 1500;
    posted = 0;
    while (now < deadline) begin
      if (read_queue.size() < 3)
        read_line(flag);
      if (!posted && now >= resumed + 20) begin
        write_line(flag, random_full_line(), 4'b1111);
        write_line(base + 1, random_full_line(), 4'b0001);
        posted = 1;
      end
      if (posted && write_queue.size() == 0 && write_phase == 0 && now >= resumed + 120)
        break;
      step();
    end
    if (channel_lines == lines_before)
      fail("no line drained from a full bank under polling reads");
    if (write_queue.size() != 0 || write_phase != 0)
      fail("a write to a polled flag never entered the buffer");
    else
      $display("latency: %0d lines drained and the waiting writes entered within %0d cycles of polling",
               channel_lines - lines_before, now - resumed);
    for (int k = 0; k < 8; k++)
      read_line(flag);
    wait_fabric();
    settle("polling a full bank");
  endtask

  // RESET

  task automatic test_reset();
    bit [33:0] pool [$];
    bit [33:0] address;
    bit [8:0] stale_id;
    channel_return_t stale;
    bit rmw_waiting;
    bit miss_waiting;
    longint start;
    int offset;
    bit bank;
    bit slot;
    round_trip = 30;
    rmw_round_trip = 60;
    write_ready_percent = 50;
    for (int k = 0; k < 12; k++)
      pool.push_back(34'h0_0006_0000 + k);
    foreach (pool[k])
      if (k % 3 == 0)
        preload(pool[k], encode_line(random_full_line(), 4'b0010, FMT_FULL));

    for (int iteration = 0; iteration < 10; iteration++) begin
      write_ready_percent = iteration < 4 ? 50 : $urandom_range(10, 100);
      for (int k = 0; k < 30; k++) begin
        address = pool[$urandom_range(0, pool.size() - 1)];
        case ($urandom_range(0, 3))
          0, 1: write_line(address, random_kind_line(), 4'($urandom()), 0, $urandom_range(0, 2));
          2: update_tags(pool[3*$urandom_range(0, 3)], 4'($urandom()));
          default: read_line(address);
        endcase
      end
      for (int k = 0; k < 4; k++)
        read_line(34'h0_0006_1000 + 16*iteration + k);

      // wait for an RMW read and a miss both outstanding
      stale_id = 9'h100;
      for (int wait_cycles = 0; wait_cycles < 300; wait_cycles++) begin
        rmw_waiting = 0;
        miss_waiting = 0;
        foreach (returns[k]) begin
          if (returns[k].id[8]) begin
            rmw_waiting = 1;
            stale_id = returns[k].id;
          end else
            miss_waiting = 1;
        end
        if (iteration < 4 && rmw_waiting && miss_waiting && wait_cycles > 10 + 7*iteration)
          break;
        if (iteration >= 4 && wait_cycles > 8*iteration)
          break;
        step();
      end
      $display("reset %0d at cycle %0d: %0d reads outstanding, %0d channel returns pending (RMW %0d)",
               iteration, now, outstanding.size(), returns.size(), rmw_waiting);

      core_reset(1 + iteration % 4);
      $display("reset %0d released, first cycle %0d", iteration, now);

      // the first cycle after reset carries requests on every channel
      address = pool[$urandom_range(0, pool.size() - 1)];
      write_line(address, random_full_line(), 4'b0110);
      read_line(pool[3]);
      if (iteration != 1)
        update_tags(pool[0], 4'b1001);

      // stale refill for an entry that is not waiting
      if (iteration == 1) begin
        stale.id = stale_id;
        stale.address = pool[0];
        stale.beat0 = memory_line(pool[0]).beat0;
        stale.beat1 = memory_line(pool[0]).beat1;
        stale.ready = now + 2;
        returns.push_back(stale);
      end
      wait_fabric();
      settle($sformatf("after reset %0d", iteration));
    end
    write_ready_percent = 100;

    // stale refill around the reservation of a new RMW slot
    // A stale line with the id of the new read is dropped unless the slot already waits for
    // its beat 0, so a second update either replaces the pending tags or copies the drained
    // stale line. Neither may wait for the held read. The stale beats repeat the channel's
    // line, so the data is right either way. Slot 1 is reached with slot 0 held in bank 0.
    for (int run = 0; run < 20; run++) begin
      bank = run % 2;
      slot = (run / 2) % 2;
      offset = run / 4 - 3;
      address = 34'h0_0006_2000 + 34'(2*run + bank);
      core_reset(3);
      hold_returns = 1;
      if (slot) begin
        preload(address + 64 - bank, encode_line(random_full_line(), 4'b0001, FMT_FULL));
        update_tags(address + 64 - bank, 4'b1000);
        wait_presented_updates();
        step(8);
      end
      preload(address, encode_line(random_full_line(), 4'b0110, FMT_FULL));
      start = now + 4;
      update_tags(address, 4'b1001, TRIGGER_NONE, start);
      stale.id = {1'b1, slot, bank, 1'b0, 5'(slot && !bank)};
      stale.address = address;
      stale.beat0 = memory_line(address).beat0;
      stale.beat1 = memory_line(address).beat1;
      stale.ready = start + 1 + offset;
      returns.push_back(stale);
      wait_presented_updates();
      step(12);
      update_tags(address, 4'b0011);
      wait_presented_updates();
      check_write_resume($sformatf("update after a stale refill, slot %0d bank %0d offset %0d", slot, bank,
                                   offset), 4);
      settle("stale refill around a reservation");
    end
  endtask

  // RANDOM TRAFFIC WITH CHANNEL STALLS

  // Single errors everywhere, and now and then a double error, in lines the channel holds.
  // Each line is encoded again first, so it never carries errors in two codewords.
  task automatic plant_random_errors(bit [33:0] pool [$]);
    bit [33:0] address;
    channel_line_t line;
    decoded_line_t decoded;
    int codeword;
    for (int k = 0; k < 4; k++) begin
      address = pool[$urandom_range(0, pool.size() - 1)];
      line = memory_line(address);
      decoded = decode_line(line.beat0, line.beat1);
      if (decoded.uncorrectable)
        continue;
      line = encode_line(decoded.data, decoded.tags, decoded.format);
      codeword = $urandom_range(0, line.chop ? 2 : 4);
      line = flip_bit(line, codeword, $urandom_range(0, codeword == 0 ? 11 : 136));
      if ($urandom_range(0, 5) == 0)
        line = flip_bit(line, codeword, $urandom_range(0, codeword == 0 ? 11 : 136));
      preload(address, line);
    end
  endtask

  task automatic test_stalls();
    bit [33:0] pool [$];
    bit [33:0] address;
    int phases;
    int percent [5] = '{100, 90, 70, 40, 10};
    int phase_reads;
    int phase_read_stalls;
    phases = 32;
    void'($value$plusargs("phases=%d", phases));
    for (int k = 0; k < 20; k++)
      pool.push_back(34'h0_0007_0000 + k);
    foreach (pool[k])
      if (k % 2 == 0)
        preload(pool[k], encode_line(random_kind_line(), 4'($urandom()), FMT_FULL));

    for (int phase = 0; phase < phases; phase++) begin
      write_ready_percent = percent[$urandom_range(0, 4)];
      read_ready_percent = percent[$urandom_range(0, 4)];
      round_trip = $urandom_range(6, 60);
      rmw_round_trip = $urandom_range(6, 90);
      return_jitter = $urandom_range(0, 12);
      $display("stalls phase %0d: ch_wr_ready %0d%%, ch_rd_ready %0d%%, round trip %0d, RMW %0d, jitter %0d",
               phase, write_ready_percent, read_ready_percent, round_trip, rmw_round_trip, return_jitter);
      phase_reads = hit_responses + miss_responses;
      phase_read_stalls = read_stall_cycles;
      for (int cycle = 0; cycle < 700; cycle++) begin
        address = ($urandom_range(0, 15) == 0) ? 34'h0_0007_1000 + $urandom_range(0, 4095)
                                               : pool[$urandom_range(0, pool.size() - 1)];
        case ($urandom_range(0, 9))
          0, 1, 2: if (write_queue.size() < 3)
            write_line(address, random_kind_line(), ($urandom_range(0, 1) ? 4'($urandom()) : 4'b0000),
                       $urandom_range(0, 30) == 0, $urandom_range(0, 5) == 0 ? $urandom_range(1, 4) : 0);
          3: if (update_queue.size() < 2 && $urandom_range(0, 1) == 0)
            update_tags(address, ($urandom_range(0, 2) == 0) ? 4'b0000 : 4'($urandom()));
          4, 5, 6, 7: if (read_queue.size() < 3)
            read_line(address);
          default: ;
        endcase
        step();
      end
      $display("stalls phase %0d: %0d responses, fab_rd_ready low against valid for %0d of 700 cycles",
               phase, hit_responses + miss_responses - phase_reads, read_stall_cycles - phase_read_stalls);
      if (phase % 4 == 3) begin
        wait_fabric(8000);
        settle($sformatf("stalls phase %0d", phase));
        if ($urandom_range(0, 2) == 0)
          set_compress(!cfg_compress_en);
        plant_random_errors(pool);
      end
    end
    wait_fabric(8000);
    return_jitter = 0;
    set_compress(1);
  endtask

  // RMW AT A BANK HEAD

  task automatic test_rmw_stall();
    bit [33:0] target;
    int stall_start;
    int stall_cycles;
    int beats_start;
    real recovered_rate;
    longint deadline;
    localparam int WINDOW = 400;
    round_trip = 40;
    rmw_round_trip = 150;
    void'($value$plusargs("rmw_round_trip=%d", rmw_round_trip));
    target = 34'h0_0008_8000;
    preload(target, encode_line(random_full_line(), 4'b0001, FMT_FULL));
    for (int i = 0; i < 900; i++)
      write_line(34'h0_0008_0000 + i, random_full_line(), 4'($urandom()));
    step(100);
    stall_start = write_stall_cycles;
    update_tags(target, 4'b1110);
    wait_presented_updates();

    // stall until the RMW line has drained
    deadline = now + rmw_round_trip + 400;
    while (!history.drained(target) && now < deadline)
      step();
    if (!history.drained(target))
      fail("the RMW line at the bank head never drained");
    stall_cycles = write_stall_cycles - stall_start;
    $display("FIGURE rmw_stall_cycles %0d", stall_cycles);

    // the write stream must return to one beat per cycle while it continues
    step(200);
    beats_start = write_beats;
    step(WINDOW);
    recovered_rate = real'(write_beats - beats_start) / WINDOW;
    $display("FIGURE write_beats_per_cycle_after_rmw %0.3f", recovered_rate);
    if (write_queue.size() == 0)
      fail("write stream ended before the recovery window closed");
    if (recovered_rate < 0.99)
      fail($sformatf("write stream at %0.3f beats per cycle from 200 cycles after the RMW drained, 1.0 required",
                     recovered_rate));
    read_line(target);
    wait_fabric(6000);
    settle("RMW at a bank head");
  endtask
  // BIST

  task automatic bist_command(bit write, bit read, int address, logic [1:0] background, bit invert);
    bist_cmd_valid = 1;
    bist_cmd_write = write;
    bist_cmd_read = read;
    bist_cmd_addr = 6'(address);
    bist_cmd_bg = background;
    bist_cmd_inv = invert;
    step();
    bist_cmd_valid = 0;
    bist_cmd_write = 0;
    bist_cmd_read = 0;
  endtask

  // One March element: for each address, an optional read then an optional write.
  task automatic march_element(bit up, int read_value, int write_value, logic [1:0] background);
    int address;
    for (int k = 0; k < 64; k++) begin
      address = up ? k : 63 - k;
      if (read_value >= 0)
        bist_command(0, 1, address, background, read_value != 0);
      if (write_value >= 0)
        bist_command(1, 0, address, background, write_value != 0);
    end
  endtask

  task automatic march_session(output bit failed_during);
    failed_during = 0;
    bist_command(0, 0, 0, 0, 0);
    step(4);
    for (int background = 0; background < 4; background++) begin
      march_element(1, -1, 0, 2'(background));
      march_element(1, 0, 1, 2'(background));
      march_element(1, 1, 0, 2'(background));
      march_element(0, 0, 1, 2'(background));
      march_element(0, 1, 0, 2'(background));
      march_element(1, 0, -1, 2'(background));
      failed_during |= bist_fail;
    end
    step(16);
  endtask

  task automatic test_bist();
    string fault;
    string expect_text;
    int expect_macro;
    int expect_address;
    int expect_bit;
    bit fault_planted;
    bit failed_during;
    bit [33:0] address;
    round_trip = 20;
    rmw_round_trip = 20;
    fault_planted = $value$plusargs("sram_fault=%s", fault);
    expect_macro = -1;
    if ($value$plusargs("bist_expect=%s", expect_text)) begin
      if ($sscanf(expect_text, "%d,%d,%d", expect_macro, expect_address, expect_bit) != 3)
        fail($sformatf("bad +bist_expect=%s", expect_text));
    end
    if (fault_planted && expect_macro < 0)
      fail("+sram_fault given without +bist_expect=MACRO,ADDRESS,BIT");
    if (expect_macro >= 0 && !bist_compared(expect_macro, 6'(expect_address)))
      fail($sformatf("+bist_expect=%s names a word that the March does not compare", expect_text));

    // bist_idle follows the buffer and outstanding reads
    if (!fault_planted) begin
      address = 34'h0_0009_0000;
      write_block = 1;
      write_line(address, random_full_line(), 4'b0011);
      wait_fabric();
      step(6);
      if (bist_idle)
        fail("bist_idle high with a write in the buffer");
      settle("bist_idle with a write");
      hold_returns = 1;
      preload(address + 1, encode_line(random_full_line(), 4'b0001, FMT_FULL));
      read_line(address + 1);
      wait_miss_issued(address + 1);
      step(4);
      if (bist_idle)
        fail("bist_idle high with a channel read outstanding");
      settle("bist_idle with a read");
    end

    // bist_mode holds the fabric and channel ports
    reset_cycles = 3;
    step(1);
    bist_mode = 1;
    step(4);
    write_line(34'h0_0009_0010, random_full_line());
    read_line(34'h0_0009_0011);
    update_tags(34'h0_0009_0012, 4'b0101);
    for (int k = 0; k < 40; k++) begin
      if (!bist_idle)
        fail("bist_idle low in bist_mode after reset");
      step();
    end

    march_session(failed_during);
    $display("bist: fail %0d macro %0d address %0d bit %0d", bist_fail, bist_rec_macro, bist_rec_addr, bist_rec_bit);
    if (!fault_planted) begin
      if (bist_fail || failed_during)
        fail($sformatf("March failed on fault-free memories: macro %0d address %0d bit %0d",
                       bist_rec_macro, bist_rec_addr, bist_rec_bit));
    end else begin
      if (!bist_fail)
        fail($sformatf("March passed with %s planted", fault));
      else if (bist_rec_macro != 2'(expect_macro) || bist_rec_addr != 6'(expect_address) ||
               bist_rec_bit != 8'(expect_bit))
        fail($sformatf("March record macro %0d address %0d bit %0d, expected %0d %0d %0d",
                       bist_rec_macro, bist_rec_addr, bist_rec_bit, expect_macro, expect_address, expect_bit));
      // sticky until cleared
      march_element(1, -1, 0, 2'd1);
      if (!bist_fail)
        fail("bist_fail not sticky");
    end
    bist_command(0, 0, 0, 0, 0);
    step(6);
    if (bist_fail)
      fail("bist_fail still set after a clear command");

    // back to functional mode
    write_queue.delete();
    read_queue.delete();
    update_queue.delete();
    reset_cycles = 3;
    step(1);
    bist_mode = 0;
    step(4);
    if (!fault_planted) begin
      for (int k = 0; k < 8; k++)
        write_line(34'h0_0009_0100 + k, random_kind_line(), 4'(k));
      for (int k = 0; k < 8; k++)
        read_line(34'h0_0009_0100 + k);
      wait_fabric();
      settle("functional after bist");
    end
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES

  task automatic test_protocol();
    bit [33:0] base;
    bit [33:0] address;
    channel_line_t line;
    round_trip = 20;
    rmw_round_trip = 20;
    base = 34'h0_000a_0000;

    // a read waiting on an RMW entry keeps the tags of the update before it
    for (int k = 0; k < 4; k++) begin
      address = base + k;
      preload(address, encode_line(random_kind_line(), 4'b0011, FMT_FULL));
      if (k % 2 == 0)
        read_block = 1;
      else
        hold_returns = 1;
      update_tags(address, 4'b0101);
      wait_presented();
      step(k);
      read_line(address);
      wait_presented();
      step(2);
      update_tags(address, 4'b1010);
      if (k >= 2) begin
        read_line(address);
        update_tags(address, 4'b1111);
      end
      step(30);
      read_block = 0;
      if (hold_returns) begin
        hold_returns = 0;
        release_returns(now + 3, 2);
      end
      wait_fabric();
      read_line(address);
      wait_fabric();
      settle("read waiting on an RMW entry");
    end

    // requests in the cycle after each write beat
    for (int k = 0; k < 6; k++) begin
      address = base + 16 + (k % 2);
      write_line(address, random_full_line(), 4'(k), 0, k % 3);
      update_tags(address, 4'b1001 ^ 4'(k), k < 3 ? TRIGGER_AFTER_BEAT0 : TRIGGER_AFTER_BEAT1);
      read_line(address, k < 3 ? TRIGGER_AFTER_BEAT0 : TRIGGER_AFTER_BEAT1);
      wait_fabric();
    end
    settle("requests after write beats");

    // a read miss held by ch_rd_ready is not overtaken by a write or an update of its line
    for (int k = 0; k < 3; k++) begin
      address = base + 32 + k;
      preload(address, encode_line(random_full_line(), 4'b0110, FMT_FULL));
      read_block = 1;
      read_line(address);
      step(3);
      case (k)
        0: update_tags(address, 4'b1001);
        1: write_line(address, random_full_line(), 4'b0001);
        default: begin
          update_tags(address, 4'b1001);
          write_line(address, random_kind_line(), 4'b0000);
        end
      endcase
      for (int cycle = 0; cycle < 40; cycle++) begin
        read_block = cycle % 9 != 8;
        step();
      end
      read_block = 0;
      wait_fabric();
      settle("read miss ahead of an update");
    end

    // poison survives an RMW for an uncorrectable word, header or POISON format
    for (int k = 0; k < 3; k++) begin
      address = base + 48 + k;
      line = encode_line(random_full_line(), 4'b1101, FMT_FULL);
      case (k)
        0: line = flip_bit(flip_bit(line, 4, 20), 4, 21);
        1: line = flip_bit(flip_bit(line, 0, 5), 0, 6);
        default: line = encode_line(random_full_line(), 4'b0000, FMT_POISON);
      endcase
      preload(address, line);
      read_line(address);
      wait_fabric();
      update_tags(address, 4'b1111);
      read_line(address);
      step(2);
      update_tags(address, 4'b0001);
      read_line(address);
      wait_fabric();
      settle("poison through an RMW");
      read_line(address);
      wait_fabric();
      settle("poison from the channel");
    end
  endtask

  // Check values worked out by hand from the SEC-DED definitions, so that a fault in the
  // model or in its compilation cannot pass as agreement with the partition.
  function automatic void check_reference_model();
    logic [127:0] words [5] = '{128'h1, 128'h8000_0000_0000_0000_0000_0000_0000_0000, '1,
                                128'h5bc8fbbcbde5c0994164d8399f767c45, 128'hd76d4330f1446beab0c11fdecb91ce37};
    logic [8:0] word_checks [5] = '{9'h103, 9'h188, 9'h077, 9'h0e3, 9'h000};
    logic [6:0] headers [4] = '{7'h01, 7'h7f, 7'h3c, 7'h45};
    logic [4:0] header_checks [4] = '{5'h13, 5'h1f, 5'h12, 5'h0e};
    codeword_t word;
    word_result_t result;
    foreach (words[k])
      if (word_check(words[k]) != word_checks[k])
        fail($sformatf("reference model: word check of %032h is %03h, expected %03h", words[k],
                       word_check(words[k]), word_checks[k]));
    foreach (headers[k])
      if (header_check(headers[k]) != header_checks[k])
        fail($sformatf("reference model: header check of %02h is %02h, expected %02h", headers[k],
                       header_check(headers[k]), header_checks[k]));
    word = word_encode(words[3]);
    word[77] = !word[77];
    result = word_decode(word);
    if (result.data != words[3] || !result.corrected || result.uncorrectable)
      fail("reference model: single error not corrected");
    word[78] = !word[78];
    result = word_decode(word);
    if (!result.uncorrectable)
      fail("reference model: double error not detected");
  endfunction

  // MAIN

  initial begin
    int seed;
    history = new();
    now = 0;
    errors = 0;
    checking = 0;
    reset_was_low = 0;
    reset_cycles = 8;
    rst_n = 0;
    max_cycles = 200000;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    bist_mode = 0;
    bist_cmd_valid = 0;
    bist_cmd_write = 0;
    bist_cmd_read = 0;
    bist_cmd_addr = '0;
    bist_cmd_bg = '0;
    bist_cmd_inv = 0;
    cfg_compress_en = 1;
    fab_wr_valid = 0;
    fab_wr_addr = '0;
    fab_wr_data = '0;
    fab_wr_tag = '0;
    fab_wr_poison = 0;
    fab_wr_last = 0;
    fab_rd_valid = 0;
    fab_rd_addr = '0;
    fab_rd_id = '0;
    fab_tu_valid = 0;
    fab_tu_addr = '0;
    fab_tu_tag = '0;
    ch_wr_ready = 0;
    ch_rd_ready = 0;
    ch_rx_valid = 0;
    ch_rx_id = '0;
    ch_rx_last = 0;
    ch_rx_data = '0;
    write_phase = 0;
    write_gap_left = 0;
    half_accepted = 0;
    read_presenting = 0;
    update_presenting = 0;
    read_accepted_last = 0;
    rsp_expect_beat1 = 0;
    rsp_id = 0;
    rsp_poison = 0;
    for (int i = 0; i < 256; i++)
      free_ids.push_back(i);
    round_trip = 24;
    rmw_round_trip = 24;
    return_jitter = 0;
    write_ready_percent = 100;
    read_ready_percent = 100;
    write_block = 0;
    read_block = 0;
    hold_returns = 0;
    rx_second_beat = 0;
    channel_midline = 0;
    wr_stall_seen = 0;
    rd_stall_seen = 0;
    corr_expected = 0;
    uncorr_expected = 0;
    corr_seen = 0;
    uncorr_seen = 0;
    poison_seen = 0;
    poison_responses = 0;
    write_beats = 0;
    write_stall_cycles = 0;
    read_stall_cycles = 0;
    update_stall_cycles = 0;
    response_beats = 0;
    write_lines = 0;
    channel_lines = 0;
    hit_latency_max = 0;
    last_read_cycle = 0;
    last_return_cycle = 0;
    refill_wait_max = 0;
    channel_latency_max = 0;
    hit_responses = 0;
    miss_responses = 0;
    rmw_reads = 0;
    late_rmw_hits = 0;
    update_accept_cycle = -1;
    write_ready_cycle = -1;
    write_release_cycle = -1;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    tracing = $value$plusargs("trace=%h", trace_address);

    check_reference_model();
    step(12);
    case (test_name)
      "workload":      test_workload(41);
      "workload_even": test_workload(40);
      "formats":       test_formats();
      "ordering":      test_ordering();
      "latency":       test_latency();
      "reset":         test_reset();
      "stalls":        test_stalls();
      "bist":          test_bist();
      "rmw_stall":     test_rmw_stall();
      "protocol":      test_protocol();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    settle("end of test");

    if (hit_responses != 0)
      $display("FIGURE read_hit_latency_cycles %0d", hit_latency_max);
    if (miss_responses != 0)
      $display("FIGURE channel_read_latency_cycles %0d", channel_latency_max);
    $display("FIGURE refill_wait_max %0d", refill_wait_max);
    $display("test %s: %0d cycles, %0d write lines, %0d channel lines, %0d hit and %0d miss responses, %0d RMW reads, %0d reads waiting on a refill",
             test_name, now, write_lines, channel_lines, hit_responses, miss_responses, rmw_reads, late_rmw_hits);
    $display("test %s: ready low against valid for %0d write, %0d read and %0d update cycles",
             test_name, write_stall_cycles, read_stall_cycles, update_stall_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
