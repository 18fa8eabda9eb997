`timescale 1ps/1ps

module reset_handshake_chan_tb #(
  parameter int DEPTH = 32                 // PEND_DEPTH of the partition
);

  localparam string BENCH = "reset_handshake_chan";

  localparam int PERIOD_PS  = 941;
  localparam int STEP_PS    = 50;          // the bench acts this long after a rising edge
  localparam int DRIVE_PS   = 100;         // and the home agent drives its ports after that
  localparam int ROUND_TRIP = 20;          // channel read command to beat 0
  localparam int WAIT_LIMIT = 500;

  localparam logic [33:0] LINE_A = 34'h0_0abc_def0;
  localparam logic [33:0] LINE_B = 34'h0_1234_5671;
  localparam logic [33:0] LINE_C = 34'h0_2468_ace2;
  localparam logic [33:0] LINE_D = 34'h0_1357_9bd3;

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

  logic bist_idle;

  tlc_chan #(.PEND_DEPTH(DEPTH)) dut (
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(),
    .bist_mode(1'b0), .bist_cmd_valid(1'b0), .bist_cmd_write(1'b0), .bist_cmd_read(1'b0),
    .bist_cmd_addr(6'd0), .bist_cmd_bg(2'd0), .bist_cmd_inv(1'b0),
    .bist_fail(), .bist_rec_macro(), .bist_rec_addr(), .bist_rec_bit(),
    .err_corr(), .err_uncorr(), .err_poison(), .cfg_compress_en(1'b1), .ch_wr_chop(),
    .*
  );

  // CLOCK
  initial begin
    clk = 0;
    forever begin
      #(PERIOD_PS / 2) clk = 1;
      #(PERIOD_PS - PERIOD_PS / 2) clk = 0;
    end
  end

  // REPORTING
  int     misses;
  longint cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void miss(string text);
    misses++;
    $error("%s: %s", BENCH, text);
  endfunction

  // RESET CHECK
  // Port order of every vector below: fab_wr_ready, fab_rd_ready, fab_tu_ready, fab_rsp_valid,
  // ch_wr_valid, ch_rd_valid. The registers behind the ports are read as well, to show which
  // transfers a case put at the gate. A fabric ready counts there only while its valid is high.
  localparam int PORTS = 6;
  localparam int WR = 0, RD = 1, TU = 2, RSP = 3, CH_WR = 4, CH_RD = 5;
  localparam string PORT_NAMES [PORTS] = '{"fab_wr_ready", "fab_rd_ready", "fab_tu_ready", "fab_rsp_valid",
                                           "ch_wr_valid", "ch_rd_valid"};

  string            case_name;
  bit               reset_before;          // rst_n low at the edge before
  int               low_edges;             // of the current reset
  int               checked_edges;
  logic [PORTS-1:0] reached;               // since the last fall of rst_n
  int               reached_total [PORTS];

  always @(posedge clk) begin
    logic [PORTS-1:0] port, behind;
    port = {ch_rd_valid, ch_wr_valid, fab_rsp_valid, fab_tu_ready, fab_rd_ready, fab_wr_ready};
    behind = {dut.u_read_path.ch_rd_valid, dut.u_encoder.ch_wr_valid, dut.u_read_path.fab_rsp_valid,
              dut.u_fab_in.fab_tu_ready && fab_tu_valid, dut.u_fab_in.fab_rd_ready && fab_rd_valid,
              dut.u_fab_in.fab_wr_ready && fab_wr_valid};
    low_edges = rst_n ? 0 : low_edges + 1;
    if (!rst_n || reset_before) begin
      checked_edges++;
      for (int i = 0; i < PORTS; i++) begin
        if (port[i] !== 1'b0)
          miss($sformatf("%s: %s %b at %s", case_name, PORT_NAMES[i], port[i],
                         rst_n ? "the first edge after the release" : $sformatf("low edge %0d", low_edges)));
        if (behind[i] === 1'b1) begin
          reached[i] = 1;
          reached_total[i]++;
        end
      end
    end
    reset_before <= !rst_n;
  end

  // HOME AGENT
  // Each port works through its own queue and holds valid until the transfer. The queues are
  // dropped at the first edge after a reset, because the partition has forgotten every request.
  typedef struct {
    logic [33:0] address;
    logic [7:0]  id;
    logic [3:0]  tags;
  } request_t;

  request_t writes [$];
  request_t reads [$];
  request_t updates [$];
  int       write_beat;

  function automatic logic [255:0] beat_data(input logic [33:0] address, input int beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = address[31:0] * 32'h9e37_79b9 + 32'h7f4a_7c15 * (i + 8 * beat + 1);
    return data;
  endfunction

  always @(posedge clk) begin
    if (fab_wr_valid && fab_wr_ready) begin
      if (write_beat == 1)
        void'(writes.pop_front());
      write_beat = 1 - write_beat;
    end
    if (fab_rd_valid && fab_rd_ready)
      void'(reads.pop_front());
    if (fab_tu_valid && fab_tu_ready)
      void'(updates.pop_front());
    if (rst_n && reset_before) begin
      writes.delete();
      reads.delete();
      updates.delete();
      write_beat = 0;
    end

    #DRIVE_PS;
    fab_wr_valid = writes.size() != 0;
    if (fab_wr_valid) begin
      fab_wr_addr = writes[0].address;
      fab_wr_data = beat_data(writes[0].address, write_beat);
      fab_wr_tag = writes[0].tags[2*write_beat +: 2];
      fab_wr_last = write_beat == 1;
    end
    fab_rd_valid = reads.size() != 0;
    if (fab_rd_valid) begin
      fab_rd_addr = reads[0].address;
      fab_rd_id = reads[0].id;
    end
    fab_tu_valid = updates.size() != 0;
    if (fab_tu_valid) begin
      fab_tu_addr = updates[0].address;
      fab_tu_tag = updates[0].tags;
    end
  end

  // CHANNEL MODEL
  // Writes are taken and forgotten, and every read returns two zero beats, a line never written.
  typedef struct {
    logic [8:0] id;
    longint     due;
  } channel_read_t;

  bit            hold_writes;
  bit            hold_reads;
  channel_read_t channel_reads [$];
  bit            rx_second;

  assign ch_wr_ready = !hold_writes;
  assign ch_rd_ready = !hold_reads;

  always @(posedge clk) begin
    if (!rst_n) begin
      channel_reads.delete();
      rx_second = 0;
      ch_rx_valid <= 0;
      ch_rx_last <= 0;
    end else begin
      if (ch_rd_valid && ch_rd_ready)
        channel_reads.push_back('{ch_rd_id, cycle + ROUND_TRIP});
      if (rx_second) begin
        rx_second = 0;
        ch_rx_valid <= 1;
        ch_rx_last <= 1;
      end else if (channel_reads.size() != 0 && channel_reads[0].due <= cycle) begin
        channel_read_t command;
        command = channel_reads.pop_front();
        rx_second = 1;
        ch_rx_valid <= 1;
        ch_rx_last <= 0;
        ch_rx_id <= command.id;
      end else begin
        ch_rx_valid <= 0;
        ch_rx_last <= 0;
      end
    end
  end

  // RESPONSES
  int responses [int];                     // beat 1 seen, by id

  always @(posedge clk)
    if (rst_n && fab_rsp_valid && fab_rsp_last)
      responses[fab_rsp_id] = responses.exists(fab_rsp_id) ? responses[fab_rsp_id] + 1 : 1;

  // STEPS
  task automatic next_cycle();
    @(posedge clk);
    #STEP_PS;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  function automatic logic port_of(input int index);
    case (index)
      RSP:     return fab_rsp_valid;
      CH_WR:   return ch_wr_valid;
      default: return ch_rd_valid;
    endcase
  endfunction

  task automatic wait_for(input int index, input string name);
    int waited = 0;
    while (port_of(index) !== 1'b1 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (port_of(index) !== 1'b1)
      miss($sformatf("%s: %s not high within %0d cycles", name, PORT_NAMES[index], WAIT_LIMIT));
  endtask

  // rst_n falls in the current cycle and stays low for the given number of rising edges.
  task automatic pulse_reset(input int length);
    rst_n = 0;
    reached = '0;
    idle(length);
    rst_n = 1;
    hold_writes = 0;
    hold_reads = 0;
  endtask

  // A case passes its reset only if every port in want had its transfer at the gate.
  task automatic expect_reached(input string name, input logic [PORTS-1:0] want);
    string list = "";
    for (int i = 0; i < PORTS; i++) begin
      if (reached[i])
        list = {list, " ", PORT_NAMES[i]};
      if (want[i] && !reached[i])
        miss($sformatf("%s: %s was not high behind the gate at any checked edge", name, PORT_NAMES[i]));
    end
    $display("%s: %s, behind the gate:%s", BENCH, name, list == "" ? " none" : list);
  endtask

  // The partition must answer a read after each reset.
  byte unsigned next_id;

  task automatic check_recovery(input string name);
    byte unsigned id = next_id++;
    int waited = 0;
    idle(4);
    reads.push_back('{LINE_C, id, 4'b0});
    while (!responses.exists(id) && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (!responses.exists(id))
      miss($sformatf("%s: no response to a read after the reset", name));
    idle(20);
  endtask

  // CASES
  // Two lines and two reads reach the ports in the cycle in which rst_n falls, or `fall` cycles
  // before. A fall in the cycle of a beat 0 finds a read ready as well, and one in the cycle of
  // a beat 1 finds the write port alone, because no read is taken while a line is half accepted.
  localparam logic [PORTS-1:0] REQUEST_REACH [4] = '{6'b000011, 6'b000001, 6'b000011, 6'b000001};

  task automatic case_requests(input int fall, input int length);
    string name = $sformatf("requests, fall %0d, reset %0d", fall, length);
    case_name = name;
    writes.push_back('{LINE_A, 8'd0, 4'b0110});
    writes.push_back('{LINE_D, 8'd0, 4'b1001});
    reads.push_back('{LINE_B, next_id++, 4'b0});
    reads.push_back('{LINE_C, next_id++, 4'b0});
    idle(fall);
    pulse_reset(length);
    expect_reached(name, REQUEST_REACH[fall]);
    check_recovery(name);
  endtask

  // fab_tu_ready rises in the cycle after the update is presented.
  task automatic case_update(input int length);
    string name = $sformatf("tag update, reset %0d", length);
    case_name = name;
    updates.push_back('{LINE_A, 8'd0, 4'b1100});
    idle(1);
    pulse_reset(length);
    expect_reached(name, 6'b000100);
    check_recovery(name);
  endtask

  // The channel holds both readies low, so the write beat and the read command wait at the port.
  task automatic case_channel(input int extra, input int length);
    string name = $sformatf("channel valids, %0d cycles held, reset %0d", extra, length);
    case_name = name;
    hold_writes = 1;
    hold_reads = 1;
    writes.push_back('{LINE_A, 8'd0, 4'b0011});
    reads.push_back('{LINE_B, next_id++, 4'b0});
    wait_for(CH_WR, name);
    wait_for(CH_RD, name);
    idle(extra);
    pulse_reset(length);
    expect_reached(name, 6'b110000);
    check_recovery(name);
  endtask

  // A response beat is on the port in the cycle in which rst_n falls. A hit answers from the
  // buffer, a miss from the channel.
  task automatic case_response(input bit hit, input int beat, input int length);
    string name = $sformatf("response beat %0d of a %s, reset %0d", beat, hit ? "hit" : "miss", length);
    case_name = name;
    if (hit) begin
      hold_writes = 1;
      writes.push_back('{LINE_A, 8'd0, 4'b0101});
      reads.push_back('{LINE_A, next_id++, 4'b0});
    end else begin
      reads.push_back('{LINE_D, next_id++, 4'b0});
    end
    wait_for(RSP, name);
    idle(beat);
    if (fab_rsp_valid !== 1'b1 || fab_rsp_last !== 1'(beat))
      miss($sformatf("%s: port shows valid %b, last %b", name, fab_rsp_valid, fab_rsp_last));
    pulse_reset(length);
    expect_reached(name, 6'b001000);
    check_recovery(name);
  endtask

  // SESSION
  localparam int LENGTHS [3] = '{1, 2, 5};

  initial begin : session
    case_name = "power-on";
    misses = 0;
    cycle = 0;
    next_id = 8'd1;
    rst_n = 0;
    hold_writes = 0;
    hold_reads = 0;
    write_beat = 0;
    {fab_wr_valid, fab_wr_addr, fab_wr_data, fab_wr_tag, fab_wr_poison, fab_wr_last} = '0;
    {fab_rd_valid, fab_rd_addr, fab_rd_id} = '0;
    {fab_tu_valid, fab_tu_addr, fab_tu_tag} = '0;
    {ch_rx_id, ch_rx_data} = '0;
    idle(8);
    rst_n = 1;
    idle(40);

    foreach (LENGTHS[i]) begin
      for (int fall = 0; fall < 4; fall++)
        case_requests(fall, LENGTHS[i]);
      case_update(LENGTHS[i]);
      case_channel(0, LENGTHS[i]);
      case_channel(3, LENGTHS[i]);
      for (int beat = 0; beat < 2; beat++) begin
        case_response(1, beat, LENGTHS[i]);
        case_response(0, beat, LENGTHS[i]);
      end
    end

    if (misses == 0) begin
      $display("%s: PASS, %0d checked edges, behind the gate wr %0d rd %0d tu %0d rsp %0d ch_wr %0d ch_rd %0d (PEND_DEPTH %0d)",
               BENCH, checked_edges, reached_total[WR], reached_total[RD], reached_total[TU],
               reached_total[RSP], reached_total[CH_WR], reached_total[CH_RD], dut.PEND_DEPTH);
      $display("BENCH PASS");
    end else begin
      $display("%s: FAIL, %0d misses (PEND_DEPTH %0d)", BENCH, misses, dut.PEND_DEPTH);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(longint'(PERIOD_PS) * 50000);
    miss("time limit of 50,000 cycles");
    $display("%s: FAIL, time limit", BENCH);
    $finish;
  end

endmodule
