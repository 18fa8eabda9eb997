  // SIZES
  // A bench can set the depth, the round trip and its run time by defining these macros.
`ifndef CHAN_DEPTH
  `define CHAN_DEPTH 16
`endif
`ifndef CHAN_ROUND_TRIP
  `define CHAN_ROUND_TRIP 20
`endif
`ifndef CHAN_CYCLE_LIMIT
  `define CHAN_CYCLE_LIMIT 20000
`endif

  localparam int PERIOD_PS = 941;
  localparam int ROUND_TRIP = `CHAN_ROUND_TRIP;    // channel read command to beat 0
  localparam int WAIT_LIMIT = 2000;                // cycles for any handshake or response
  localparam int DEPTH = `CHAN_DEPTH;              // PEND_DEPTH of tlc_chan
  localparam int CYCLE_LIMIT = `CHAN_CYCLE_LIMIT;  // cycles of a whole session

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

  // Scan and BIST stay idle and compression stays on, so those ports are tied here.
  tlc_chan #(
    .PEND_DEPTH (DEPTH)
  ) dut (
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
    cycle++;

  function automatic void miss(string text);
    misses++;
    $error("%s: %s", BENCH, text);
  endfunction

  // CHANNEL MODEL
  // Written beats are kept per address as they arrive and returned unchanged, so the bench
  // needs no line format. A line never written reads as two zero beats.
  typedef struct {
    logic [8:0]  id;
    logic [33:0] address;
    longint      due;
  } channel_read_t;

  logic [287:0]  dram_beat0 [logic [33:0]];
  logic [287:0]  dram_beat1 [logic [33:0]];
  bit            channel_midline;
  channel_read_t channel_reads [$];
  bit            rx_second;
  logic [287:0]  rx_beat1;
  bit            hold_channel_writes;
  int            channel_read_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      channel_midline = 0;
      channel_reads.delete();
      rx_second = 0;
      ch_rx_valid <= 0;
      ch_rx_last <= 0;
    end else begin
      if (ch_wr_valid && ch_wr_ready) begin
        if (!channel_midline) begin
          dram_beat0[ch_wr_addr] = ch_wr_data;
          dram_beat1[ch_wr_addr] = '0;
        end else begin
          dram_beat1[ch_wr_addr] = ch_wr_data;
        end
        channel_midline = !ch_wr_last;
      end
      if (ch_rd_valid && ch_rd_ready) begin
        channel_reads.push_back('{ch_rd_id, ch_rd_addr, cycle + ROUND_TRIP});
        channel_read_count++;
      end

      if (rx_second) begin
        rx_second = 0;
        ch_rx_valid <= 1;
        ch_rx_last <= 1;
        ch_rx_data <= rx_beat1;
      end else if (channel_reads.size() != 0 && channel_reads[0].due <= cycle) begin
        channel_read_t command;
        command = channel_reads.pop_front();
        rx_second = 1;
        rx_beat1 = dram_beat1.exists(command.address) ? dram_beat1[command.address] : '0;
        ch_rx_valid <= 1;
        ch_rx_last <= 0;
        ch_rx_id <= command.id;
        ch_rx_data <= dram_beat0.exists(command.address) ? dram_beat0[command.address] : '0;
      end else begin
        ch_rx_valid <= 0;
        ch_rx_last <= 0;
      end
    end
    ch_wr_ready <= rst_n && !hold_channel_writes;
    ch_rd_ready <= rst_n;
  end

  // RESPONSES
  logic [511:0] rsp_data   [int];
  logic [3:0]   rsp_tags   [int];
  logic         rsp_poison [int];
  bit           rsp_done   [int];

  always @(posedge clk) begin
    if (rst_n && fab_rsp_valid) begin
      if (!fab_rsp_last) begin
        rsp_data[fab_rsp_id] = {256'b0, fab_rsp_data};
        rsp_tags[fab_rsp_id] = {2'b00, fab_rsp_tag};
        rsp_poison[fab_rsp_id] = fab_rsp_poison;
      end else if (!rsp_data.exists(fab_rsp_id)) begin
        miss($sformatf("response beat 1 of id %0d without beat 0", fab_rsp_id));
      end else begin
        rsp_data[fab_rsp_id][511:256] = fab_rsp_data;
        rsp_tags[fab_rsp_id][3:2] = fab_rsp_tag;
        if (fab_rsp_poison !== rsp_poison[fab_rsp_id])
          miss($sformatf("id %0d poison %b on beat 0 and %b on beat 1", fab_rsp_id,
                         rsp_poison[fab_rsp_id], fab_rsp_poison));
        rsp_done[fab_rsp_id] = 1;
      end
    end
  end

  // FABRIC REQUESTS
  typedef enum {WRITE_PORT, READ_PORT, UPDATE_PORT} port_t;

  function automatic logic ready_of(port_t port);
    case (port)
      WRITE_PORT: return fab_wr_ready;
      READ_PORT:  return fab_rd_ready;
      default:    return fab_tu_ready;
    endcase
  endfunction

  task automatic wait_ready(input port_t port, input string what);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ready_of(port) !== 1'b1 && waited < WAIT_LIMIT);
    if (ready_of(port) !== 1'b1)
      miss($sformatf("%s not accepted within %0d cycles", what, WAIT_LIMIT));
  endtask

  task automatic write_line(input logic [33:0] address, input logic [511:0] data,
                            input logic [3:0] tags);
    for (int beat = 0; beat < 2; beat++) begin
      fab_wr_valid <= 1;
      fab_wr_addr <= address;
      fab_wr_data <= data[256*beat +: 256];
      fab_wr_tag <= tags[2*beat +: 2];
      fab_wr_poison <= 0;
      fab_wr_last <= beat == 1;
      wait_ready(WRITE_PORT, $sformatf("write beat %0d of %h", beat, address));
      fab_wr_valid <= 0;
    end
  endtask

  task automatic read_line(input logic [33:0] address, input logic [7:0] id);
    fab_rd_valid <= 1;
    fab_rd_addr <= address;
    fab_rd_id <= id;
    wait_ready(READ_PORT, $sformatf("read of %h", address));
    fab_rd_valid <= 0;
  endtask

  task automatic update_tags(input logic [33:0] address, input logic [3:0] tags);
    fab_tu_valid <= 1;
    fab_tu_addr <= address;
    fab_tu_tag <= tags;
    wait_ready(UPDATE_PORT, $sformatf("tag update of %h", address));
    fab_tu_valid <= 0;
    fab_tu_addr <= '0;
    fab_tu_tag <= '0;
  endtask

  task automatic check_response(input logic [7:0] id, input string step, input logic [511:0] data,
                                input logic [3:0] tags);
    int waited = 0;
    while (!rsp_done.exists(id) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!rsp_done.exists(id)) begin
      miss($sformatf("%s: no response to id %0d", step, id));
      return;
    end
    if (rsp_data[id] !== data)
      miss($sformatf("%s: data differs from the line written", step));
    if (rsp_tags[id] !== tags)
      miss($sformatf("%s: tags %b, expected %b", step, rsp_tags[id], tags));
    if (rsp_poison[id] !== 1'b0)
      miss($sformatf("%s: poison %b, expected 0", step, rsp_poison[id]));
    if (rsp_data[id] === data && rsp_tags[id] === tags && rsp_poison[id] === 1'b0)
      $display("%s: %s, tags %b at cycle %0d", BENCH, step, rsp_tags[id], cycle);
  endtask

  // SESSION
  function automatic logic [511:0] data_of(input int n);
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = 32'h9e37_79b9 * (i + 1 + 16 * n) + 32'h7f4a_7c15;
    return data;
  endfunction

  // The bench sets hold_channel_writes before the reset.
  task automatic reset_dut();
    misses = 0;
    cycle = 0;
    rst_n = 0;
    {fab_wr_valid, fab_wr_addr, fab_wr_data, fab_wr_tag, fab_wr_poison, fab_wr_last} = '0;
    {fab_rd_valid, fab_rd_addr, fab_rd_id} = '0;
    {fab_tu_valid, fab_tu_addr, fab_tu_tag} = '0;
    {ch_rx_id, ch_rx_data} = '0;
    repeat (8) @(posedge clk);
    rst_n <= 1;
    repeat (4) @(posedge clk);
  endtask

  task automatic end_session(input string summary);
    repeat (20) @(posedge clk);
    if (misses == 0) begin
      $display("%s: PASS, %s", BENCH, summary);
      $display("BENCH PASS");
    end else begin
      $display("%s: FAIL, %0d misses", BENCH, misses);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(longint'(PERIOD_PS) * CYCLE_LIMIT);
    miss($sformatf("time limit of %0d cycles", CYCLE_LIMIT));
    $display("%s: FAIL, time limit", BENCH);
    $finish;
  end
