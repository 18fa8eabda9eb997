`timescale 1ps/1ps

module reset_handshake_cluster_tb;

  localparam string BENCH = "reset_handshake_cluster";

  localparam int PARTS      = 8;
  localparam int PERIOD_PS  = 941;
  localparam int STEP_PS    = 50;          // the bench acts this long after a rising edge
  localparam int DRIVE_PS   = 100;         // and the home agents drive their ports after that
  localparam int ROUND_TRIP = 20;          // channel read command to beat 0
  localparam int RELAY      = 2;           // edges from the port reset to the partitions' rst_n
  localparam int WAIT_LIMIT = 500;
  localparam logic [7:0] RECOVERY_ID = 8'hff;

  // SETTINGS
  int reset_cycles;                        // rising edges with the rst_n port low
  int lead;                                // cycles from the hit read to edge e, 3 or 4

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("lead=%d", lead))
      lead = 3;
  end

  // CLOCKS
  logic clk, pclk;

  initial begin
    clk = 0;
    forever begin
      #(PERIOD_PS / 2) clk = 1;
      #(PERIOD_PS - PERIOD_PS / 2) clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #3217;
    forever begin
      #5000 pclk = 1;
      #5000 pclk = 0;
    end
  end

  // PARTITION PORTS
  logic         fab_wr_valid   [PARTS];
  logic         fab_wr_ready   [PARTS];
  logic [33:0]  fab_wr_addr    [PARTS];
  logic [255:0] fab_wr_data    [PARTS];
  logic [1:0]   fab_wr_tag     [PARTS];
  logic         fab_wr_last    [PARTS];
  logic         fab_rd_valid   [PARTS];
  logic         fab_rd_ready   [PARTS];
  logic [33:0]  fab_rd_addr    [PARTS];
  logic [7:0]   fab_rd_id      [PARTS];
  logic         fab_tu_valid   [PARTS];
  logic         fab_tu_ready   [PARTS];
  logic [33:0]  fab_tu_addr    [PARTS];
  logic [3:0]   fab_tu_tag     [PARTS];
  logic         fab_rsp_valid  [PARTS];
  logic [7:0]   fab_rsp_id     [PARTS];
  logic         fab_rsp_last   [PARTS];
  logic         ch_wr_valid    [PARTS];
  logic         ch_wr_ready    [PARTS];
  logic         ch_wr_last     [PARTS];
  logic         ch_rd_valid    [PARTS];
  logic         ch_rd_ready    [PARTS];
  logic [8:0]   ch_rd_id       [PARTS];
  logic         ch_rx_valid    [PARTS];
  logic [8:0]   ch_rx_id       [PARTS];
  logic         ch_rx_last     [PARTS];

  // DUT
  logic        rst_n, presetn;
  logic [31:0] apb_prdata;
  logic        apb_pready, apb_pslverr, apb_irq;

  `define PARTITION(k) \
    .fab``k``_wr_valid (fab_wr_valid[k]), .fab``k``_wr_ready (fab_wr_ready[k]), .fab``k``_wr_addr (fab_wr_addr[k]), \
    .fab``k``_wr_data (fab_wr_data[k]), .fab``k``_wr_tag (fab_wr_tag[k]), .fab``k``_wr_poison (1'b0), \
    .fab``k``_wr_last (fab_wr_last[k]), \
    .fab``k``_rd_valid (fab_rd_valid[k]), .fab``k``_rd_ready (fab_rd_ready[k]), .fab``k``_rd_addr (fab_rd_addr[k]), \
    .fab``k``_rd_id (fab_rd_id[k]), \
    .fab``k``_tu_valid (fab_tu_valid[k]), .fab``k``_tu_ready (fab_tu_ready[k]), .fab``k``_tu_addr (fab_tu_addr[k]), \
    .fab``k``_tu_tag (fab_tu_tag[k]), \
    .fab``k``_rsp_valid (fab_rsp_valid[k]), .fab``k``_rsp_id (fab_rsp_id[k]), .fab``k``_rsp_data (), \
    .fab``k``_rsp_tag (), .fab``k``_rsp_poison (), .fab``k``_rsp_last (fab_rsp_last[k]), \
    .ch``k``_wr_valid (ch_wr_valid[k]), .ch``k``_wr_ready (ch_wr_ready[k]), .ch``k``_wr_addr (), \
    .ch``k``_wr_chop (), .ch``k``_wr_last (ch_wr_last[k]), .ch``k``_wr_data (), \
    .ch``k``_rd_valid (ch_rd_valid[k]), .ch``k``_rd_ready (ch_rd_ready[k]), .ch``k``_rd_addr (), \
    .ch``k``_rd_id (ch_rd_id[k]), \
    .ch``k``_rx_valid (ch_rx_valid[k]), .ch``k``_rx_id (ch_rx_id[k]), .ch``k``_rx_last (ch_rx_last[k]), \
    .ch``k``_rx_data ('0)

  tlc_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (12'h000),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (1'b0),
    .mbist_mode  (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    `PARTITION(0),
    `PARTITION(1),
    `PARTITION(2),
    `PARTITION(3),
    `PARTITION(4),
    `PARTITION(5),
    `PARTITION(6),
    `PARTITION(7)
  );

  `undef PARTITION

  // PARTITION RESETS AND PORT REGISTERS
  // Port order of every vector below: fab_wr_ready, fab_rd_ready, fab_tu_ready, fab_rsp_valid,
  // ch_wr_valid, ch_rd_valid. The registers behind the ports show which transfers reached the
  // gate, and a fabric ready counts there only while its valid is high.
  localparam int PORTS = 6;
  localparam int WR = 0, RD = 1, TU = 2, RSP = 3, CH_WR = 4, CH_RD = 5;
  localparam string PORT_NAMES [PORTS] = '{"wr_ready", "rd_ready", "tu_ready", "rsp_valid", "wr_valid", "rd_valid"};

  logic             part_rst_n [PARTS];
  logic [PORTS-1:0] behind     [PARTS];

  `define WATCH(k) \
    assign part_rst_n[k] = dut.u_chan``k``.rst_n; \
    assign behind[k] = {dut.u_chan``k``.u_read_path.ch_rd_valid, dut.u_chan``k``.u_encoder.ch_wr_valid, \
                        dut.u_chan``k``.u_read_path.fab_rsp_valid, dut.u_chan``k``.u_fab_in.fab_tu_ready, \
                        dut.u_chan``k``.u_fab_in.fab_rd_ready, dut.u_chan``k``.u_fab_in.fab_wr_ready};

  `WATCH(0)
  `WATCH(1)
  `WATCH(2)
  `WATCH(3)
  `WATCH(4)
  `WATCH(5)
  `WATCH(6)
  `WATCH(7)

  `undef WATCH

  // REPORTING
  int     misses;
  longint cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void miss(string text);
    misses++;
    $error("%s: %s", BENCH, text);
  endfunction

  function automatic string port_name(input int k, input int index);
    return $sformatf("%s%0d_%s", index < CH_WR ? "fab" : "ch", k, PORT_NAMES[index]);
  endfunction

  // RESET CHECK
  bit reset_before [PARTS];                // partition's rst_n low at the edge before
  bit     checking;                        // off through the power-on reset
  longint edge_e;
  int checked_edges;
  logic [PORTS-1:0] reached [PARTS];       // register behind a port high at a checked edge
  longint           first_reach [PARTS];

  always @(posedge clk) begin
    for (int k = 0; k < PARTS; k++) begin
      logic [PORTS-1:0] port, held;
      port = {ch_rd_valid[k], ch_wr_valid[k], fab_rsp_valid[k], fab_tu_ready[k], fab_rd_ready[k], fab_wr_ready[k]};
      held = behind[k];
      held[TU] = behind[k][TU] && fab_tu_valid[k];
      held[RD] = behind[k][RD] && fab_rd_valid[k];
      held[WR] = behind[k][WR] && fab_wr_valid[k];
      if (checking && (!part_rst_n[k] || reset_before[k])) begin
        checked_edges++;
        for (int i = 0; i < PORTS; i++) begin
          if (port[i] !== 1'b0)
            miss($sformatf("%s %b at edge e+%0d, %s", port_name(k, i), port[i], cycle - edge_e,
                           part_rst_n[k] ? "first edge after the partition's release" : "partition's rst_n low"));
          if (held[i] === 1'b1) begin
            if (reached[k] == '0)
              first_reach[k] = cycle;
            reached[k][i] = 1;
          end
        end
      end
      reset_before[k] <= !part_rst_n[k];
    end
  end

  // HOME AGENTS AND CHANNELS
  // An agent works through a queue for each port and holds valid until the transfer. The queues
  // are dropped at the first edge after its partition's release. Every read sent to a channel
  // is answered with two zero beats, a line never written.
  typedef struct {
    logic [33:0] address;
    logic [7:0]  id;
    logic [3:0]  tags;
  } request_t;

  typedef struct {
    logic [8:0] id;
    longint     due;
  } channel_read_t;

  request_t writes  [PARTS][$];
  request_t reads   [PARTS][$];
  request_t updates [PARTS][$];
  bit       stall     [PARTS];
  bit       recovered [PARTS];

  for (genvar k = 0; k < PARTS; k++) begin : g_partition
    int            write_beat;
    channel_read_t channel_reads [$];
    bit            rx_second;

    // requests
    always @(posedge clk) begin
      if (fab_wr_valid[k] && fab_wr_ready[k]) begin
        if (write_beat == 1)
          void'(writes[k].pop_front());
        write_beat = 1 - write_beat;
      end
      if (fab_rd_valid[k] && fab_rd_ready[k])
        void'(reads[k].pop_front());
      if (fab_tu_valid[k] && fab_tu_ready[k])
        void'(updates[k].pop_front());
      if (part_rst_n[k] && reset_before[k]) begin
        writes[k].delete();
        reads[k].delete();
        updates[k].delete();
        write_beat = 0;
      end
      if (fab_rsp_valid[k] && fab_rsp_last[k] && fab_rsp_id[k] == RECOVERY_ID && part_rst_n[k])
        recovered[k] = 1;

      #DRIVE_PS;
      fab_wr_valid[k] = writes[k].size() != 0;
      if (fab_wr_valid[k]) begin
        fab_wr_addr[k] = writes[k][0].address;
        fab_wr_data[k] = {8{writes[k][0].address[31:0] ^ 32'(write_beat)}};
        fab_wr_tag[k] = writes[k][0].tags[2*write_beat +: 2];
        fab_wr_last[k] = write_beat == 1;
      end
      fab_rd_valid[k] = reads[k].size() != 0;
      if (fab_rd_valid[k]) begin
        fab_rd_addr[k] = reads[k][0].address;
        fab_rd_id[k] = reads[k][0].id;
      end
      fab_tu_valid[k] = updates[k].size() != 0;
      if (fab_tu_valid[k]) begin
        fab_tu_addr[k] = updates[k][0].address;
        fab_tu_tag[k] = updates[k][0].tags;
      end
    end

    // channel
    assign ch_wr_ready[k] = !stall[k];
    assign ch_rd_ready[k] = !stall[k];

    always @(posedge clk) begin
      if (!part_rst_n[k]) begin
        channel_reads.delete();
        rx_second = 0;
        ch_rx_valid[k] <= 0;
        ch_rx_last[k] <= 0;
      end else begin
        if (ch_rd_valid[k] && ch_rd_ready[k])
          channel_reads.push_back('{ch_rd_id[k], cycle + ROUND_TRIP});
        if (rx_second) begin
          rx_second = 0;
          ch_rx_valid[k] <= 1;
          ch_rx_last[k] <= 1;
        end else if (channel_reads.size() != 0 && channel_reads[0].due <= cycle) begin
          channel_read_t command;
          command = channel_reads.pop_front();
          rx_second = 1;
          ch_rx_valid[k] <= 1;
          ch_rx_last[k] <= 0;
          ch_rx_id[k] <= command.id;
        end else begin
          ch_rx_valid[k] <= 0;
          ch_rx_last[k] <= 0;
        end
      end
    end
  end

  function automatic logic [33:0] line_of(input int k, input int n);
    return {4'(k), 30'(n * 6)};
  endfunction

  // STEPS
  task automatic next_cycle();
    @(posedge clk);
    #STEP_PS;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  function automatic bit all_released();
    for (int k = 0; k < PARTS; k++)
      if (part_rst_n[k] !== 1'b1 || reset_before[k])
        return 0;
    return 1;
  endfunction

  // ROLES
  // The even partitions take two lines and two reads presented together with the reset, so
  // that beat 0 of the second line and the second read are due at edge e+3. Partitions 1 and 5
  // get a tag update one cycle later, due at the same edge. The channels of 3 and 7 stall well
  // before, with a line and a read miss waiting at their ports, and a read that hits the line
  // is presented `lead` cycles before edge e. Its response has beat 0 at the port in the cycle
  // after e+2 for a lead of 3, and beat 1 for a lead of 4.
  localparam int REQUESTS = 0, UPDATE = 1, CHANNEL = 2;
  localparam int ROLES [PARTS] = '{REQUESTS, UPDATE, REQUESTS, CHANNEL, REQUESTS, UPDATE, REQUESTS, CHANNEL};
  localparam logic [PORTS-1:0] ROLE_REACH [3] = '{6'b000011, 6'b000100, 6'b111000};

  // SESSION
  initial begin : session
    int waited;
    bit all_done;
    string setting;

    misses = 0;
    cycle = 0;
    checking = 0;
    rst_n = 0;
    presetn = 0;
    for (int k = 0; k < PARTS; k++) begin
      stall[k] = 0;
      recovered[k] = 0;
      reached[k] = '0;
      fab_wr_valid[k] = 0;
      fab_rd_valid[k] = 0;
      fab_tu_valid[k] = 0;
      fab_wr_addr[k] = '0;
      fab_wr_data[k] = '0;
      fab_wr_tag[k] = '0;
      fab_wr_last[k] = 0;
      fab_rd_addr[k] = '0;
      fab_rd_id[k] = '0;
      fab_tu_addr[k] = '0;
      fab_tu_tag[k] = '0;
      ch_rx_id[k] = '0;
    end
    #1;
    setting = $sformatf("reset %0d cycles, lead %0d", reset_cycles, lead);

    // power-on
    idle(20);
    presetn = 1;
    idle(4);
    rst_n = 1;
    idle(40);
    if (!all_released())
      miss("a partition's rst_n is not high 40 cycles after the power-on release");
    checking = 1;

    // stalled channels
    for (int k = 0; k < PARTS; k++)
      if (ROLES[k] == CHANNEL) begin
        stall[k] = 1;
        writes[k].push_back('{line_of(k, 1), 8'd0, 4'b0110});
        reads[k].push_back('{line_of(k, 100), 8'd1, 4'd0});
      end
    idle(40 - lead);
    for (int k = 0; k < PARTS; k++)
      if (ROLES[k] == CHANNEL)
        reads[k].push_back('{line_of(k, 1), 8'd2, 4'd0});
    idle(lead - 1);

    // edge e, the port reset and the requests
    @(posedge clk);
    edge_e = cycle;
    #STEP_PS;
    rst_n = 0;
    for (int k = 0; k < PARTS; k++)
      if (ROLES[k] == REQUESTS) begin
        writes[k].push_back('{line_of(k, 1), 8'd0, 4'b0110});
        writes[k].push_back('{line_of(k, 2), 8'd0, 4'b1001});
        reads[k].push_back('{line_of(k, 101), 8'd3, 4'd0});
        reads[k].push_back('{line_of(k, 102), 8'd4, 4'd0});
      end

    // the partitions' rst_n must fall just after edge e+2
    fork
      begin
        next_cycle();
        for (int k = 0; k < PARTS; k++)
          if (ROLES[k] == UPDATE)
            updates[k].push_back('{line_of(k, 3), 8'd0, 4'b1010});
        repeat (RELAY - 1) @(posedge clk);
        #STEP_PS;
        for (int k = 0; k < PARTS; k++)
          if (part_rst_n[k] !== 1'b0 || reset_before[k])
            miss($sformatf("partition %0d: rst_n %b after edge e+%0d, expected a fall just after it", k,
                           part_rst_n[k], RELAY));
      end
    join_none
    idle(reset_cycles);
    rst_n = 1;

    // release, then one read on every partition
    waited = 0;
    while ((cycle <= edge_e + RELAY + 1 || !all_released()) && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    for (int k = 0; k < PARTS; k++) begin
      stall[k] = 0;
      reads[k].push_back('{line_of(k, 200), RECOVERY_ID, 4'd0});
    end
    waited = 0;
    while (waited < WAIT_LIMIT) begin
      all_done = 1;
      foreach (recovered[k])
        all_done &= recovered[k];
      if (all_done)
        break;
      next_cycle();
      waited++;
    end

    // CHECKS
    for (int k = 0; k < PARTS; k++) begin
      automatic string list = "";
      for (int i = 0; i < PORTS; i++) begin
        if (reached[k][i])
          list = {list, " ", port_name(k, i)};
        if (ROLE_REACH[ROLES[k]][i] && !reached[k][i])
          miss($sformatf("%s was not high behind the gate at any checked edge", port_name(k, i)));
      end
      if (!recovered[k])
        miss($sformatf("partition %0d: no response to a read after the reset", k));
      if (reached[k] == '0)
        $display("%s: partition %0d, behind the gate: none", BENCH, k);
      else
        $display("%s: partition %0d, behind the gate from edge e+%0d:%s", BENCH, k, first_reach[k] - edge_e, list);
    end

    if (misses == 0) begin
      $display("%s: PASS, %0d checked partition edges from edge e = %0d (%s)", BENCH, checked_edges, edge_e,
               setting);
      $display("BENCH PASS");
    end else begin
      $display("%s: FAIL, %0d misses (%s)", BENCH, misses, setting);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(longint'(PERIOD_PS) * 20000);
    miss("time limit of 20,000 cycles");
    $display("%s: FAIL, time limit", BENCH);
    $finish;
  end

endmodule
