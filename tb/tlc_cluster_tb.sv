module tlc_cluster_tb;

  localparam int PARTS = 8;
  localparam int RESET_LAG = 12;          // cycles for rst_n to reach every partition

  // STATUS FIELDS
  localparam int ST_CMD_BUSY   = 0;
  localparam int ST_BIST_BUSY  = 1;
  localparam int ST_BIST_DONE  = 2;
  localparam int ST_BIST_PASS  = 3;
  localparam int ST_REFUSED    = 4;
  localparam int ST_CORE_RESET = 5;

  // REGISTER ADDRESSES
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_CMD         = 12'h008;
  localparam logic [11:0] A_STATUS      = 12'h00C;
  localparam logic [11:0] A_BIST_RESULT = 12'h010;
  localparam logic [11:0] A_IRQ         = 12'h014;
  localparam logic [31:0] ID_VALUE      = 32'h544C_4301;

  localparam logic [2:0] CMD_BIST     = 3'b001;
  localparam logic [2:0] CMD_CLEAR    = 3'b010;
  localparam logic [2:0] CMD_SNAPSHOT = 3'b100;

  // error kinds planted in the channel memory
  localparam logic [1:0] E_NONE   = 2'd0;
  localparam logic [1:0] E_SINGLE = 2'd1;
  localparam logic [1:0] E_DATA2  = 2'd2;
  localparam logic [1:0] E_HEAD2  = 2'd3;

  typedef struct packed {
    logic         poison;
    logic [3:0]   tags;
    logic [511:0] data;
  } line_t;

  typedef struct packed {
    logic [33:0] addr;
    line_t       line;
    logic [3:0]  gap;                     // idle cycles between the two beats
    logic [3:0]  idle;                    // idle cycles after the line
  } write_t;

  typedef struct packed {
    logic [33:0] addr;
    logic [3:0]  tags;
  } update_t;

  typedef struct {
    bit          active;
    bit          timed;                   // read-hit bound applies
    bit          miss;
    bit          planted;                 // channel copy has a planted error
    bit          rx_seen;
    logic [33:0] addr;
    int          accepted;
    int          rx_cycle;
    tlc_ref_pkg::line_state_t   wanted;
    tlc_ref_pkg::decoded_line_t decoded;
  } read_t;

  typedef struct packed {
    logic [8:0]   id;
    logic [575:0] beats;
    int           due;
  } return_t;

  // CLOCKS AND RESETS
  logic clk, pclk, rst_n, presetn;
  int unsigned clk_high_ps, clk_low_ps;
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 0;
    forever begin
      #(clk_low_ps * 1ps) clk = 1;
      #(clk_high_ps * 1ps) clk = 0;
    end
  end

  // pclk starts at an odd phase so the two clocks keep drifting
  initial begin
    pclk = 0;
    #(3217ps);
    forever begin
      #(5ns) pclk = 1;
      #(5ns) pclk = 0;
    end
  end

  // DUT PORTS
  logic [11:0]  apb_paddr;
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr, apb_irq;
  logic         test_mode, mbist_mode, scan_en;

  logic [7:0]   fab_wr_valid, fab_wr_ready, fab_wr_poison, fab_wr_last;
  logic [33:0]  fab_wr_addr [PARTS];
  logic [255:0] fab_wr_data [PARTS];
  logic [1:0]   fab_wr_tag [PARTS];
  logic [7:0]   fab_rd_valid, fab_rd_ready;
  logic [33:0]  fab_rd_addr [PARTS];
  logic [7:0]   fab_rd_id [PARTS];
  logic [7:0]   fab_tu_valid, fab_tu_ready;
  logic [33:0]  fab_tu_addr [PARTS];
  logic [3:0]   fab_tu_tag [PARTS];
  logic [7:0]   fab_rsp_valid, fab_rsp_poison, fab_rsp_last;
  logic [7:0]   fab_rsp_id [PARTS];
  logic [255:0] fab_rsp_data [PARTS];
  logic [1:0]   fab_rsp_tag [PARTS];
  logic [7:0]   ch_wr_valid, ch_wr_ready, ch_wr_chop, ch_wr_last;
  logic [33:0]  ch_wr_addr [PARTS];
  logic [287:0] ch_wr_data [PARTS];
  logic [7:0]   ch_rd_valid, ch_rd_ready;
  logic [33:0]  ch_rd_addr [PARTS];
  logic [8:0]   ch_rd_id [PARTS];
  logic [7:0]   ch_rx_valid, ch_rx_last;
  logic [8:0]   ch_rx_id [PARTS];
  logic [287:0] ch_rx_data [PARTS];

  tlc_cluster dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .test_mode         (test_mode),
    .mbist_mode        (mbist_mode),
    .scan_en           (scan_en),
    .scan_in           ('0),
    .scan_out          (),
    // partition 0
    .fab0_wr_valid     (fab_wr_valid[0]),
    .fab0_wr_ready     (fab_wr_ready[0]),
    .fab0_wr_addr      (fab_wr_addr[0]),
    .fab0_wr_data      (fab_wr_data[0]),
    .fab0_wr_tag       (fab_wr_tag[0]),
    .fab0_wr_poison    (fab_wr_poison[0]),
    .fab0_wr_last      (fab_wr_last[0]),
    .fab0_rd_valid     (fab_rd_valid[0]),
    .fab0_rd_ready     (fab_rd_ready[0]),
    .fab0_rd_addr      (fab_rd_addr[0]),
    .fab0_rd_id        (fab_rd_id[0]),
    .fab0_tu_valid     (fab_tu_valid[0]),
    .fab0_tu_ready     (fab_tu_ready[0]),
    .fab0_tu_addr      (fab_tu_addr[0]),
    .fab0_tu_tag       (fab_tu_tag[0]),
    .fab0_rsp_valid    (fab_rsp_valid[0]),
    .fab0_rsp_id       (fab_rsp_id[0]),
    .fab0_rsp_data     (fab_rsp_data[0]),
    .fab0_rsp_tag      (fab_rsp_tag[0]),
    .fab0_rsp_poison   (fab_rsp_poison[0]),
    .fab0_rsp_last     (fab_rsp_last[0]),
    .ch0_wr_valid      (ch_wr_valid[0]),
    .ch0_wr_ready      (ch_wr_ready[0]),
    .ch0_wr_addr       (ch_wr_addr[0]),
    .ch0_wr_chop       (ch_wr_chop[0]),
    .ch0_wr_last       (ch_wr_last[0]),
    .ch0_wr_data       (ch_wr_data[0]),
    .ch0_rd_valid      (ch_rd_valid[0]),
    .ch0_rd_ready      (ch_rd_ready[0]),
    .ch0_rd_addr       (ch_rd_addr[0]),
    .ch0_rd_id         (ch_rd_id[0]),
    .ch0_rx_valid      (ch_rx_valid[0]),
    .ch0_rx_id         (ch_rx_id[0]),
    .ch0_rx_last       (ch_rx_last[0]),
    .ch0_rx_data       (ch_rx_data[0]),
    // partition 1
    .fab1_wr_valid     (fab_wr_valid[1]),
    .fab1_wr_ready     (fab_wr_ready[1]),
    .fab1_wr_addr      (fab_wr_addr[1]),
    .fab1_wr_data      (fab_wr_data[1]),
    .fab1_wr_tag       (fab_wr_tag[1]),
    .fab1_wr_poison    (fab_wr_poison[1]),
    .fab1_wr_last      (fab_wr_last[1]),
    .fab1_rd_valid     (fab_rd_valid[1]),
    .fab1_rd_ready     (fab_rd_ready[1]),
    .fab1_rd_addr      (fab_rd_addr[1]),
    .fab1_rd_id        (fab_rd_id[1]),
    .fab1_tu_valid     (fab_tu_valid[1]),
    .fab1_tu_ready     (fab_tu_ready[1]),
    .fab1_tu_addr      (fab_tu_addr[1]),
    .fab1_tu_tag       (fab_tu_tag[1]),
    .fab1_rsp_valid    (fab_rsp_valid[1]),
    .fab1_rsp_id       (fab_rsp_id[1]),
    .fab1_rsp_data     (fab_rsp_data[1]),
    .fab1_rsp_tag      (fab_rsp_tag[1]),
    .fab1_rsp_poison   (fab_rsp_poison[1]),
    .fab1_rsp_last     (fab_rsp_last[1]),
    .ch1_wr_valid      (ch_wr_valid[1]),
    .ch1_wr_ready      (ch_wr_ready[1]),
    .ch1_wr_addr       (ch_wr_addr[1]),
    .ch1_wr_chop       (ch_wr_chop[1]),
    .ch1_wr_last       (ch_wr_last[1]),
    .ch1_wr_data       (ch_wr_data[1]),
    .ch1_rd_valid      (ch_rd_valid[1]),
    .ch1_rd_ready      (ch_rd_ready[1]),
    .ch1_rd_addr       (ch_rd_addr[1]),
    .ch1_rd_id         (ch_rd_id[1]),
    .ch1_rx_valid      (ch_rx_valid[1]),
    .ch1_rx_id         (ch_rx_id[1]),
    .ch1_rx_last       (ch_rx_last[1]),
    .ch1_rx_data       (ch_rx_data[1]),
    // partition 2
    .fab2_wr_valid     (fab_wr_valid[2]),
    .fab2_wr_ready     (fab_wr_ready[2]),
    .fab2_wr_addr      (fab_wr_addr[2]),
    .fab2_wr_data      (fab_wr_data[2]),
    .fab2_wr_tag       (fab_wr_tag[2]),
    .fab2_wr_poison    (fab_wr_poison[2]),
    .fab2_wr_last      (fab_wr_last[2]),
    .fab2_rd_valid     (fab_rd_valid[2]),
    .fab2_rd_ready     (fab_rd_ready[2]),
    .fab2_rd_addr      (fab_rd_addr[2]),
    .fab2_rd_id        (fab_rd_id[2]),
    .fab2_tu_valid     (fab_tu_valid[2]),
    .fab2_tu_ready     (fab_tu_ready[2]),
    .fab2_tu_addr      (fab_tu_addr[2]),
    .fab2_tu_tag       (fab_tu_tag[2]),
    .fab2_rsp_valid    (fab_rsp_valid[2]),
    .fab2_rsp_id       (fab_rsp_id[2]),
    .fab2_rsp_data     (fab_rsp_data[2]),
    .fab2_rsp_tag      (fab_rsp_tag[2]),
    .fab2_rsp_poison   (fab_rsp_poison[2]),
    .fab2_rsp_last     (fab_rsp_last[2]),
    .ch2_wr_valid      (ch_wr_valid[2]),
    .ch2_wr_ready      (ch_wr_ready[2]),
    .ch2_wr_addr       (ch_wr_addr[2]),
    .ch2_wr_chop       (ch_wr_chop[2]),
    .ch2_wr_last       (ch_wr_last[2]),
    .ch2_wr_data       (ch_wr_data[2]),
    .ch2_rd_valid      (ch_rd_valid[2]),
    .ch2_rd_ready      (ch_rd_ready[2]),
    .ch2_rd_addr       (ch_rd_addr[2]),
    .ch2_rd_id         (ch_rd_id[2]),
    .ch2_rx_valid      (ch_rx_valid[2]),
    .ch2_rx_id         (ch_rx_id[2]),
    .ch2_rx_last       (ch_rx_last[2]),
    .ch2_rx_data       (ch_rx_data[2]),
    // partition 3
    .fab3_wr_valid     (fab_wr_valid[3]),
    .fab3_wr_ready     (fab_wr_ready[3]),
    .fab3_wr_addr      (fab_wr_addr[3]),
    .fab3_wr_data      (fab_wr_data[3]),
    .fab3_wr_tag       (fab_wr_tag[3]),
    .fab3_wr_poison    (fab_wr_poison[3]),
    .fab3_wr_last      (fab_wr_last[3]),
    .fab3_rd_valid     (fab_rd_valid[3]),
    .fab3_rd_ready     (fab_rd_ready[3]),
    .fab3_rd_addr      (fab_rd_addr[3]),
    .fab3_rd_id        (fab_rd_id[3]),
    .fab3_tu_valid     (fab_tu_valid[3]),
    .fab3_tu_ready     (fab_tu_ready[3]),
    .fab3_tu_addr      (fab_tu_addr[3]),
    .fab3_tu_tag       (fab_tu_tag[3]),
    .fab3_rsp_valid    (fab_rsp_valid[3]),
    .fab3_rsp_id       (fab_rsp_id[3]),
    .fab3_rsp_data     (fab_rsp_data[3]),
    .fab3_rsp_tag      (fab_rsp_tag[3]),
    .fab3_rsp_poison   (fab_rsp_poison[3]),
    .fab3_rsp_last     (fab_rsp_last[3]),
    .ch3_wr_valid      (ch_wr_valid[3]),
    .ch3_wr_ready      (ch_wr_ready[3]),
    .ch3_wr_addr       (ch_wr_addr[3]),
    .ch3_wr_chop       (ch_wr_chop[3]),
    .ch3_wr_last       (ch_wr_last[3]),
    .ch3_wr_data       (ch_wr_data[3]),
    .ch3_rd_valid      (ch_rd_valid[3]),
    .ch3_rd_ready      (ch_rd_ready[3]),
    .ch3_rd_addr       (ch_rd_addr[3]),
    .ch3_rd_id         (ch_rd_id[3]),
    .ch3_rx_valid      (ch_rx_valid[3]),
    .ch3_rx_id         (ch_rx_id[3]),
    .ch3_rx_last       (ch_rx_last[3]),
    .ch3_rx_data       (ch_rx_data[3]),
    // partition 4
    .fab4_wr_valid     (fab_wr_valid[4]),
    .fab4_wr_ready     (fab_wr_ready[4]),
    .fab4_wr_addr      (fab_wr_addr[4]),
    .fab4_wr_data      (fab_wr_data[4]),
    .fab4_wr_tag       (fab_wr_tag[4]),
    .fab4_wr_poison    (fab_wr_poison[4]),
    .fab4_wr_last      (fab_wr_last[4]),
    .fab4_rd_valid     (fab_rd_valid[4]),
    .fab4_rd_ready     (fab_rd_ready[4]),
    .fab4_rd_addr      (fab_rd_addr[4]),
    .fab4_rd_id        (fab_rd_id[4]),
    .fab4_tu_valid     (fab_tu_valid[4]),
    .fab4_tu_ready     (fab_tu_ready[4]),
    .fab4_tu_addr      (fab_tu_addr[4]),
    .fab4_tu_tag       (fab_tu_tag[4]),
    .fab4_rsp_valid    (fab_rsp_valid[4]),
    .fab4_rsp_id       (fab_rsp_id[4]),
    .fab4_rsp_data     (fab_rsp_data[4]),
    .fab4_rsp_tag      (fab_rsp_tag[4]),
    .fab4_rsp_poison   (fab_rsp_poison[4]),
    .fab4_rsp_last     (fab_rsp_last[4]),
    .ch4_wr_valid      (ch_wr_valid[4]),
    .ch4_wr_ready      (ch_wr_ready[4]),
    .ch4_wr_addr       (ch_wr_addr[4]),
    .ch4_wr_chop       (ch_wr_chop[4]),
    .ch4_wr_last       (ch_wr_last[4]),
    .ch4_wr_data       (ch_wr_data[4]),
    .ch4_rd_valid      (ch_rd_valid[4]),
    .ch4_rd_ready      (ch_rd_ready[4]),
    .ch4_rd_addr       (ch_rd_addr[4]),
    .ch4_rd_id         (ch_rd_id[4]),
    .ch4_rx_valid      (ch_rx_valid[4]),
    .ch4_rx_id         (ch_rx_id[4]),
    .ch4_rx_last       (ch_rx_last[4]),
    .ch4_rx_data       (ch_rx_data[4]),
    // partition 5
    .fab5_wr_valid     (fab_wr_valid[5]),
    .fab5_wr_ready     (fab_wr_ready[5]),
    .fab5_wr_addr      (fab_wr_addr[5]),
    .fab5_wr_data      (fab_wr_data[5]),
    .fab5_wr_tag       (fab_wr_tag[5]),
    .fab5_wr_poison    (fab_wr_poison[5]),
    .fab5_wr_last      (fab_wr_last[5]),
    .fab5_rd_valid     (fab_rd_valid[5]),
    .fab5_rd_ready     (fab_rd_ready[5]),
    .fab5_rd_addr      (fab_rd_addr[5]),
    .fab5_rd_id        (fab_rd_id[5]),
    .fab5_tu_valid     (fab_tu_valid[5]),
    .fab5_tu_ready     (fab_tu_ready[5]),
    .fab5_tu_addr      (fab_tu_addr[5]),
    .fab5_tu_tag       (fab_tu_tag[5]),
    .fab5_rsp_valid    (fab_rsp_valid[5]),
    .fab5_rsp_id       (fab_rsp_id[5]),
    .fab5_rsp_data     (fab_rsp_data[5]),
    .fab5_rsp_tag      (fab_rsp_tag[5]),
    .fab5_rsp_poison   (fab_rsp_poison[5]),
    .fab5_rsp_last     (fab_rsp_last[5]),
    .ch5_wr_valid      (ch_wr_valid[5]),
    .ch5_wr_ready      (ch_wr_ready[5]),
    .ch5_wr_addr       (ch_wr_addr[5]),
    .ch5_wr_chop       (ch_wr_chop[5]),
    .ch5_wr_last       (ch_wr_last[5]),
    .ch5_wr_data       (ch_wr_data[5]),
    .ch5_rd_valid      (ch_rd_valid[5]),
    .ch5_rd_ready      (ch_rd_ready[5]),
    .ch5_rd_addr       (ch_rd_addr[5]),
    .ch5_rd_id         (ch_rd_id[5]),
    .ch5_rx_valid      (ch_rx_valid[5]),
    .ch5_rx_id         (ch_rx_id[5]),
    .ch5_rx_last       (ch_rx_last[5]),
    .ch5_rx_data       (ch_rx_data[5]),
    // partition 6
    .fab6_wr_valid     (fab_wr_valid[6]),
    .fab6_wr_ready     (fab_wr_ready[6]),
    .fab6_wr_addr      (fab_wr_addr[6]),
    .fab6_wr_data      (fab_wr_data[6]),
    .fab6_wr_tag       (fab_wr_tag[6]),
    .fab6_wr_poison    (fab_wr_poison[6]),
    .fab6_wr_last      (fab_wr_last[6]),
    .fab6_rd_valid     (fab_rd_valid[6]),
    .fab6_rd_ready     (fab_rd_ready[6]),
    .fab6_rd_addr      (fab_rd_addr[6]),
    .fab6_rd_id        (fab_rd_id[6]),
    .fab6_tu_valid     (fab_tu_valid[6]),
    .fab6_tu_ready     (fab_tu_ready[6]),
    .fab6_tu_addr      (fab_tu_addr[6]),
    .fab6_tu_tag       (fab_tu_tag[6]),
    .fab6_rsp_valid    (fab_rsp_valid[6]),
    .fab6_rsp_id       (fab_rsp_id[6]),
    .fab6_rsp_data     (fab_rsp_data[6]),
    .fab6_rsp_tag      (fab_rsp_tag[6]),
    .fab6_rsp_poison   (fab_rsp_poison[6]),
    .fab6_rsp_last     (fab_rsp_last[6]),
    .ch6_wr_valid      (ch_wr_valid[6]),
    .ch6_wr_ready      (ch_wr_ready[6]),
    .ch6_wr_addr       (ch_wr_addr[6]),
    .ch6_wr_chop       (ch_wr_chop[6]),
    .ch6_wr_last       (ch_wr_last[6]),
    .ch6_wr_data       (ch_wr_data[6]),
    .ch6_rd_valid      (ch_rd_valid[6]),
    .ch6_rd_ready      (ch_rd_ready[6]),
    .ch6_rd_addr       (ch_rd_addr[6]),
    .ch6_rd_id         (ch_rd_id[6]),
    .ch6_rx_valid      (ch_rx_valid[6]),
    .ch6_rx_id         (ch_rx_id[6]),
    .ch6_rx_last       (ch_rx_last[6]),
    .ch6_rx_data       (ch_rx_data[6]),
    // partition 7
    .fab7_wr_valid     (fab_wr_valid[7]),
    .fab7_wr_ready     (fab_wr_ready[7]),
    .fab7_wr_addr      (fab_wr_addr[7]),
    .fab7_wr_data      (fab_wr_data[7]),
    .fab7_wr_tag       (fab_wr_tag[7]),
    .fab7_wr_poison    (fab_wr_poison[7]),
    .fab7_wr_last      (fab_wr_last[7]),
    .fab7_rd_valid     (fab_rd_valid[7]),
    .fab7_rd_ready     (fab_rd_ready[7]),
    .fab7_rd_addr      (fab_rd_addr[7]),
    .fab7_rd_id        (fab_rd_id[7]),
    .fab7_tu_valid     (fab_tu_valid[7]),
    .fab7_tu_ready     (fab_tu_ready[7]),
    .fab7_tu_addr      (fab_tu_addr[7]),
    .fab7_tu_tag       (fab_tu_tag[7]),
    .fab7_rsp_valid    (fab_rsp_valid[7]),
    .fab7_rsp_id       (fab_rsp_id[7]),
    .fab7_rsp_data     (fab_rsp_data[7]),
    .fab7_rsp_tag      (fab_rsp_tag[7]),
    .fab7_rsp_poison   (fab_rsp_poison[7]),
    .fab7_rsp_last     (fab_rsp_last[7]),
    .ch7_wr_valid      (ch_wr_valid[7]),
    .ch7_wr_ready      (ch_wr_ready[7]),
    .ch7_wr_addr       (ch_wr_addr[7]),
    .ch7_wr_chop       (ch_wr_chop[7]),
    .ch7_wr_last       (ch_wr_last[7]),
    .ch7_wr_data       (ch_wr_data[7]),
    .ch7_rd_valid      (ch_rd_valid[7]),
    .ch7_rd_ready      (ch_rd_ready[7]),
    .ch7_rd_addr       (ch_rd_addr[7]),
    .ch7_rd_id         (ch_rd_id[7]),
    .ch7_rx_valid      (ch_rx_valid[7]),
    .ch7_rx_id         (ch_rx_id[7]),
    .ch7_rx_last       (ch_rx_last[7]),
    .ch7_rx_data       (ch_rx_data[7])
  );

  // BENCH STATE
  int      cycle;
  int      cycle_limit;
  int      errors;
  bit      checks_on;
  int      reset_age;                     // cycles since rst_n fell
  string   test_name;
  bit      verbose;
  realtime apb_free_at;                   // end of the last APB access, for back-to-back accesses

  write_t  write_queue  [PARTS][$];
  update_t update_queue [PARTS][$];
  logic [33:0] read_queue [PARTS][$];
  return_t return_queue [PARTS][$];
  read_t   reads [PARTS][256];

  tlc_ref_pkg::line_history history [PARTS];
  bit           touched [logic [36:0]];
  logic [575:0] channel_mem [logic [36:0]];
  logic [1:0]   channel_error [logic [36:0]];

  logic [7:0]   write_beat;
  int           write_wait [PARTS];
  logic [7:0]   next_id [PARTS];
  logic [7:0]   rx_second;
  return_t      rx_line [PARTS];
  logic [7:0]   ch_half;
  logic [287:0] ch_first [PARTS];
  logic [33:0]  ch_first_addr [PARTS];
  logic [7:0]   rsp_second;
  logic [7:0]   rsp_first_id [PARTS];
  logic [7:0]   rsp_first_poison;

  int           wr_ready_pct, rd_ready_pct;
  int           latency [PARTS];
  bit           compress_en, compress_known;

  int write_beats [PARTS];
  int write_stall [PARTS];                // cycles the current write beat has waited
  int longest_stall [PARTS];
  int response_beats [PARTS];
  int misses [PARTS];
  int expect_corr [PARTS];
  int expect_uncorr [PARTS];
  int expect_poison [PARTS];

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0t, cycle %0d: %s", $time, cycle, text);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("test %s done after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // LINES
  function automatic logic [36:0] key_of(int p, logic [33:0] addr);
    return {p[2:0], addr};
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic line_t random_line(int kind);
    line_t line;
    logic [63:0] base, delta;
    line = '0;
    case (kind)
      0: begin
        for (int i = 0; i < 8; i++)
          line.data[64*i +: 64] = random64();
        line.tags = 4'($urandom());
      end
      1: ;
      2: begin
        base = random64();
        for (int i = 0; i < 8; i++)
          line.data[64*i +: 64] = base;
      end
      3: begin
        base = random64();
        line.data[63:0] = base;
        for (int i = 1; i < 8; i++) begin
          delta = {{40{$urandom_range(1, 0) == 1}}, 24'($urandom())};
          line.data[64*i +: 64] = base + delta;
        end
      end
      4: begin
        for (int i = 0; i < 8; i++)
          line.data[64*i +: 64] = random64();
        line.poison = 1;
      end
      default: begin
        for (int i = 0; i < 8; i++)
          line.data[64*i +: 64] = random64();
      end
    endcase
    return line;
  endfunction

  // mix used by the traffic phases: mostly full lines, a quarter compressible
  function automatic line_t mixed_line(bit with_poison);
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 50) return random_line(0);
    if (pick < 58) return random_line(5);
    if (pick < 66) return random_line(1);
    if (pick < 74) return random_line(2);
    if (pick < 92 || !with_poison) return random_line(3);
    return random_line(4);
  endfunction

  function automatic tlc_ref_pkg::line_state_t channel_state(int p, logic [33:0] addr);
    logic [36:0] key;
    key = key_of(p, addr);
    if (!channel_mem.exists(key))
      return history[p].initial_state();
    return tlc_ref_pkg::state_from_decode(tlc_ref_pkg::decode_line(channel_mem[key][287:0], channel_mem[key][575:288]));
  endfunction

  // CHANNEL MODEL
  function automatic void take_channel_write(int p);
    logic [36:0] key;
    logic [287:0] beat0, beat1;
    logic [33:0] addr;
    bit complete;
    logic chop;
    tlc_ref_pkg::channel_line_t line;
    string reason;
    complete = 0;
    chop = 0;
    if (!ch_half[p]) begin
      if (ch_wr_chop[p]) begin
        if (!ch_wr_last[p])
          fail($sformatf("partition %0d: chopped channel write without ch_wr_last", p));
        beat0 = ch_wr_data[p];
        beat1 = {random64(), random64(), random64(), random64(), 32'($urandom())};
        addr = ch_wr_addr[p];
        chop = 1;
        complete = 1;
      end else begin
        if (ch_wr_last[p])
          fail($sformatf("partition %0d: full channel write with ch_wr_last on beat 0", p));
        ch_first[p] = ch_wr_data[p];
        ch_first_addr[p] = ch_wr_addr[p];
        ch_half[p] = 1;
      end
    end else begin
      if (ch_wr_addr[p] != ch_first_addr[p] || ch_wr_chop[p])
        fail($sformatf("partition %0d: channel write beat 1 changed addr or chop", p));
      if (!ch_wr_last[p])
        fail($sformatf("partition %0d: channel write beat 1 without ch_wr_last", p));
      beat0 = ch_first[p];
      beat1 = ch_wr_data[p];
      addr = ch_first_addr[p];
      ch_half[p] = 0;
      complete = 1;
    end
    if (!complete)
      return;
    key = key_of(p, addr);
    line.beat0 = beat0;
    line.beat1 = chop ? '0 : beat1;
    line.chop = chop;
    reason = history[p].channel_write(addr, line, compress_en);
    if (reason != "" && !compress_known)
      reason = history[p].channel_write(addr, line, !compress_en);
    if (reason != "")
      fail($sformatf("partition %0d: channel write of %h: %s", p, addr, reason));
    channel_mem[key] = {beat1, beat0};
    channel_error[key] = E_NONE;
  endfunction

  function automatic void take_channel_read(int p);
    logic [36:0] key;
    logic [8:0] id;
    return_t item;
    id = ch_rd_id[p];
    key = key_of(p, ch_rd_addr[p]);
    item.id = id;
    // Looked up only once the key is known to exist: Verilator may evaluate both arms of a
    // conditional, and reading a missing key creates it with the start value of the run.
    item.beats = '0;
    if (channel_mem.exists(key))
      item.beats = channel_mem[key];
    item.due = cycle + latency[p];
    if (!id[8]) begin
      if (!reads[p][id[7:0]].active)
        fail($sformatf("partition %0d: channel read id %h for no outstanding fabric read", p, id));
      else if (reads[p][id[7:0]].addr != ch_rd_addr[p])
        fail($sformatf("partition %0d: channel read id %h addr %h, fabric read was to %h",
                       p, id, ch_rd_addr[p], reads[p][id[7:0]].addr));
      else if (reads[p][id[7:0]].miss)
        fail($sformatf("partition %0d: second channel read for fabric id %h", p, id));
      else begin
        reads[p][id[7:0]].miss = 1;
        reads[p][id[7:0]].planted = 0;
        if (channel_error.exists(key))
          reads[p][id[7:0]].planted = channel_error[key] != E_NONE;
        reads[p][id[7:0]].decoded = tlc_ref_pkg::decode_line(item.beats[287:0], item.beats[575:288]);
        misses[p]++;
      end
    end else if (!touched.exists(key)) begin
      fail($sformatf("partition %0d: RMW channel read of %h with no tag update since reset", p, ch_rd_addr[p]));
    end
    return_queue[p].push_back(item);
  endfunction

  function automatic void drive_return(int p);
    ch_rx_valid[p] = 0;
    ch_rx_last[p] = 0;
    if (rx_second[p]) begin
      ch_rx_valid[p] = 1;
      ch_rx_last[p] = 1;
      ch_rx_id[p] = rx_line[p].id;
      ch_rx_data[p] = rx_line[p].beats[575:288];
      rx_second[p] = 0;
    end else if (return_queue[p].size() > 0 && return_queue[p][0].due <= cycle) begin
      rx_line[p] = return_queue[p].pop_front();
      ch_rx_valid[p] = 1;
      ch_rx_id[p] = rx_line[p].id;
      ch_rx_data[p] = rx_line[p].beats[287:0];
      rx_second[p] = 1;
      if (!rx_line[p].id[8] && reads[p][rx_line[p].id[7:0]].active) begin
        reads[p][rx_line[p].id[7:0]].rx_seen = 1;
        reads[p][rx_line[p].id[7:0]].rx_cycle = cycle;
      end
    end
  endfunction

  // FABRIC RESPONSES
  function automatic tlc_ref_pkg::line_state_t response_state(read_t read);
    if (read.miss && read.planted)
      return tlc_ref_pkg::state_from_decode(read.decoded);
    return read.wanted;
  endfunction

  function automatic void check_beat(int p, read_t read, int beat);
    tlc_ref_pkg::line_state_t state;
    state = response_state(read);
    if (fab_rsp_poison[p] != state.poison)
      fail($sformatf("partition %0d id %h addr %h beat %0d: poison %0d, expected %0d (miss %0d planted %0d)",
                     p, fab_rsp_id[p], read.addr, beat, fab_rsp_poison[p], state.poison, read.miss, read.planted));
    if (fab_rsp_tag[p] != state.tags[2*beat +: 2])
      fail($sformatf("partition %0d id %h addr %h beat %0d: tags %b, expected %b (miss %0d)",
                     p, fab_rsp_id[p], read.addr, beat, fab_rsp_tag[p], state.tags[2*beat +: 2], read.miss));
    if (state.data_known && fab_rsp_data[p] != state.data[256*beat +: 256])
      fail($sformatf("partition %0d id %h addr %h beat %0d: data differs (miss %0d)\n  seen     %h\n  expected %h",
                     p, fab_rsp_id[p], read.addr, beat, read.miss, fab_rsp_data[p], state.data[256*beat +: 256]));
  endfunction

  function automatic void check_response(int p);
    logic [7:0] id;
    read_t read;
    id = fab_rsp_id[p];
    if (rsp_second[p]) begin
      rsp_second[p] = 0;
      if (!fab_rsp_valid[p]) begin
        if (rst_n)
          fail($sformatf("partition %0d: response beat 1 missing after beat 0 of id %h", p, rsp_first_id[p]));
        reads[p][rsp_first_id[p]].active = 0;
        return;
      end
      response_beats[p]++;
      if (id != rsp_first_id[p] || !fab_rsp_last[p] || fab_rsp_poison[p] != rsp_first_poison[p])
        fail($sformatf("partition %0d: response beat 1 id %h last %0d poison %0d after beat 0 id %h poison %0d",
                       p, id, fab_rsp_last[p], fab_rsp_poison[p], rsp_first_id[p], rsp_first_poison[p]));
      check_beat(p, reads[p][rsp_first_id[p]], 1);
      reads[p][rsp_first_id[p]].active = 0;
      return;
    end
    if (!fab_rsp_valid[p])
      return;
    response_beats[p]++;
    read = reads[p][id];
    if (fab_rsp_last[p])
      fail($sformatf("partition %0d: response beat 0 of id %h with fab_rsp_last", p, id));
    if (!read.active) begin
      fail($sformatf("partition %0d: response for id %h with no outstanding read", p, id));
      return;
    end
    if (read.miss) begin
      if (!read.rx_seen)
        fail($sformatf("partition %0d: response id %h before its channel data", p, id));
      else if (cycle > read.rx_cycle + 7)
        fail($sformatf("partition %0d: response id %h beat 0 at R+%0d, limit R+7", p, id, cycle - read.rx_cycle));
    end else if (read.timed && cycle > read.accepted + 6) begin
      fail($sformatf("partition %0d: read hit id %h addr %h beat 0 at T+%0d, limit T+6", p, id, read.addr, cycle - read.accepted));
    end
    check_beat(p, read, 0);
    if (verbose)
      $display("partition %0d response id %h addr %h miss %0d planted %0d corrected %0d uncorrectable %0d poison %0d",
               p, id, read.addr, read.miss, read.planted, read.decoded.corrected, read.decoded.uncorrectable,
               fab_rsp_poison[p]);
    if (read.miss && read.decoded.corrected)
      expect_corr[p]++;
    if (read.miss && read.decoded.uncorrectable)
      expect_uncorr[p]++;
    if (response_state(read).poison)
      expect_poison[p]++;
    rsp_second[p] = 1;
    rsp_first_id[p] = id;
    rsp_first_poison[p] = fab_rsp_poison[p];
  endfunction

  // FABRIC REQUESTS
  function automatic read_t empty_read();
    read_t read;
    read.active = 0;
    read.timed = 0;
    read.miss = 0;
    read.planted = 0;
    read.rx_seen = 0;
    read.addr = '0;
    read.accepted = 0;
    read.rx_cycle = 0;
    read.wanted = history[0].initial_state();
    read.decoded = tlc_ref_pkg::decode_line('0, '0);
    return read;
  endfunction

  function automatic void drive_write(int p);
    write_t item;
    fab_wr_valid[p] = 0;
    if (write_wait[p] > 0) begin
      write_wait[p]--;
      return;
    end
    if (write_queue[p].size() == 0)
      return;
    item = write_queue[p][0];
    fab_wr_valid[p] = 1;
    fab_wr_addr[p] = item.addr;
    fab_wr_last[p] = write_beat[p];
    fab_wr_data[p] = write_beat[p] ? item.line.data[511:256] : item.line.data[255:0];
    fab_wr_tag[p] = write_beat[p] ? item.line.tags[3:2] : item.line.tags[1:0];
    fab_wr_poison[p] = item.line.poison;
    if (!fab_wr_ready[p]) begin
      write_stall[p]++;
      if (write_stall[p] > longest_stall[p])
        longest_stall[p] = write_stall[p];
      return;
    end
    write_stall[p] = 0;
    write_beats[p]++;
    if (!write_beat[p]) begin
      write_beat[p] = 1;
      write_wait[p] = int'(item.gap);
      return;
    end
    void'(write_queue[p].pop_front());
    write_beat[p] = 0;
    write_wait[p] = int'(item.idle);
    history[p].write(item.addr, item.line.data, item.line.tags, item.line.poison);
  endfunction

  function automatic void drive_update(int p);
    update_t item;
    fab_tu_valid[p] = 0;
    if (update_queue[p].size() == 0)
      return;
    item = update_queue[p][0];
    fab_tu_valid[p] = 1;
    fab_tu_addr[p] = item.addr;
    fab_tu_tag[p] = item.tags;
    if (!fab_tu_ready[p])
      return;
    void'(update_queue[p].pop_front());
    history[p].tag_update(item.addr, item.tags);
    touched[key_of(p, item.addr)] = 1;
  endfunction

  function automatic void drive_read(int p);
    logic [7:0] id;
    logic [36:0] key;
    read_t read;
    fab_rd_valid[p] = 0;
    id = next_id[p];
    if (read_queue[p].size() == 0 || reads[p][id].active)
      return;
    fab_rd_valid[p] = 1;
    fab_rd_addr[p] = read_queue[p][0];
    fab_rd_id[p] = id;
    if (!fab_rd_ready[p])
      return;
    key = key_of(p, fab_rd_addr[p]);
    read = empty_read();
    read.active = 1;
    read.addr = fab_rd_addr[p];
    read.wanted = history[p].current(read.addr);
    read.timed = !touched.exists(key);
    read.accepted = cycle;
    reads[p][id] = read;
    void'(read_queue[p].pop_front());
    next_id[p] = id + 1;
  endfunction

  // PER CYCLE
  task automatic partition_cycle(int p);
    if (checks_on)
      check_response(p);
    ch_wr_ready[p] = rst_n && ($urandom_range(99, 0) < wr_ready_pct);
    ch_rd_ready[p] = rst_n && ($urandom_range(99, 0) < rd_ready_pct);
    if (checks_on && ch_rd_valid[p] && ch_rd_ready[p])
      take_channel_read(p);
    if (checks_on && ch_wr_valid[p] && ch_wr_ready[p])
      take_channel_write(p);
    if (rst_n)
      drive_return(p);
    else
      ch_rx_valid[p] = 0;
    drive_write(p);
    drive_update(p);
    drive_read(p);
    if (checks_on && !rst_n && reset_age > RESET_LAG) begin
      if (fab_wr_ready[p] || fab_rd_ready[p] || fab_tu_ready[p])
        fail($sformatf("partition %0d: fabric ready high in core reset (wr %0d rd %0d tu %0d)",
                       p, fab_wr_ready[p], fab_rd_ready[p], fab_tu_ready[p]));
      if (ch_wr_valid[p] || ch_rd_valid[p])
        fail($sformatf("partition %0d: channel command in core reset", p));
    end
    if (checks_on && rst_n && mbist_mode) begin
      if (fab_wr_ready[p] || fab_rd_ready[p] || fab_tu_ready[p])
        fail($sformatf("partition %0d: fabric ready high in BIST mode", p));
      if (ch_wr_valid[p] || ch_rd_valid[p])
        fail($sformatf("partition %0d: channel command in BIST mode", p));
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (!rst_n)
      reset_age++;
    for (int p = 0; p < PARTS; p++)
      partition_cycle(p);
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // CORE RESET BOOKKEEPING
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    reset_age = 0;
    for (int p = 0; p < PARTS; p++) begin
      return_queue[p].delete();
      rx_second[p] = 0;
      ch_half[p] = 0;
      ch_rx_valid[p] = 0;
    end
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    touched.delete();
    for (int p = 0; p < PARTS; p++) begin
      foreach (history[p].versions[address])
        history[p].restart(address, channel_state(p, address));
      write_beat[p] = 0;
      rsp_second[p] = 0;
      for (int i = 0; i < 256; i++)
        reads[p][i].active = 0;
    end
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    if ($realtime != apb_free_at)
      @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    #(2ns);
    if (apb_pready)
      fail($sformatf("apb_pready high in the setup phase of %h", addr));
    @(negedge pclk);
    apb_penable = 1;
    #(2ns);
    if (!apb_pready) begin
      fail($sformatf("apb_pready low in the access phase of %h (%s)", addr, write ? "write" : "read"));
      for (int i = 0; i < 8 && !apb_pready; i++) begin
        @(negedge pclk);
        #(2ns);
      end
      if (!apb_pready)
        $display("APB access to %h abandoned after 8 wait states", addr);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_free_at = $realtime;
    if (verbose)
      $display("%0t APB %s %h %h pslverr %0d", $time, write ? "write" : "read", addr, write ? wdata : rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    logic error;
    apb_access(1, addr, data, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB write %h = %h: pslverr %0d, expected %0d", addr, data, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(0, addr, '0, data, error);
    if (error)
      fail($sformatf("APB read %h: pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("APB read %h = %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  task automatic apb_idle(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
  endtask

  task automatic wait_cmd_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_status(status);
      if (!status[ST_CMD_BUSY])
        return;
    end
    fail("STATUS.cmd_busy stuck at 1");
  endtask

  task automatic command(input logic [2:0] bits);
    apb_write(A_CMD, {29'd0, bits});
    wait_cmd_idle();
  endtask

  task automatic check_irq_pin(input bit value);
    if (apb_irq !== value)
      fail($sformatf("apb_irq %0d, expected %0d", apb_irq, value));
  endtask

  // COUNTERS OVER APB
  task automatic check_counter_values(string when, input int corr [PARTS], input int uncorr [PARTS],
                                      input int poison [PARTS]);
    logic [31:0] data;
    for (int p = 0; p < PARTS; p++) begin
      apb_read(12'h100 + 12'(16 * p), data);
      if (data != 32'(corr[p]))
        fail($sformatf("%s: CORR_%0d = %0d, expected %0d", when, p, data, corr[p]));
      apb_read(12'h104 + 12'(16 * p), data);
      if (data != 32'(uncorr[p]))
        fail($sformatf("%s: UNCORR_%0d = %0d, expected %0d", when, p, data, uncorr[p]));
      apb_read(12'h108 + 12'(16 * p), data);
      if (data != 32'(poison[p]))
        fail($sformatf("%s: POISON_%0d = %0d, expected %0d", when, p, data, poison[p]));
    end
  endtask

  task automatic check_counters(string when);
    check_counter_values(when, expect_corr, expect_uncorr, expect_poison);
  endtask

  task automatic clear_expected_counts();
    for (int p = 0; p < PARTS; p++) begin
      expect_corr[p] = 0;
      expect_uncorr[p] = 0;
      expect_poison[p] = 0;
    end
  endtask

  // WAITING
  function automatic bit traffic_idle();
    for (int p = 0; p < PARTS; p++) begin
      if (write_queue[p].size() != 0 || read_queue[p].size() != 0 || update_queue[p].size() != 0)
        return 0;
      if (write_beat[p] || rsp_second[p])
        return 0;
      for (int i = 0; i < 256; i++)
        if (reads[p][i].active)
          return 0;
    end
    return 1;
  endfunction

  function automatic bit drained();
    for (int p = 0; p < PARTS; p++)
      if (history[p].undrained != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_traffic(int limit, bit need_drain = 1);
    int start;
    start = cycle;
    while (!(traffic_idle() && (!need_drain || drained()))) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic not finished after %0d cycles", limit));
        for (int p = 0; p < PARTS; p++)
          if (history[p].undrained != 0)
            $display("  partition %0d: %0d lines not drained, first %s", p, history[p].undrained,
                     history[p].first_undrained());
        for (int p = 0; p < PARTS; p++)
          for (int i = 0; i < 256; i++)
            if (reads[p][i].active)
              $display("  partition %0d read id %h addr %h outstanding (miss %0d)", p, i, reads[p][i].addr, reads[p][i].miss);
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // ERROR PLANTING
  function automatic void plant(int p, logic [33:0] addr, logic [1:0] kind, int variant);
    logic [36:0] key;
    logic [575:0] beats;
    key = key_of(p, addr);
    if (!channel_mem.exists(key)) begin
      fail($sformatf("partition %0d line %h: nothing stored to plant an error in", p, addr));
      return;
    end
    beats = channel_mem[key];
    case (kind)
      E_SINGLE:
        case (variant % 4)
          0: beats[12 + 17] ^= 1'b1;               // word 0 data bit
          1: beats[5] ^= 1'b1;                     // header bit
          2: beats[12 + 136] ^= 1'b1;              // word 0 overall parity
          default: beats[12 + 128 + 3] ^= 1'b1;    // word 0 check bit
        endcase
      E_DATA2: begin
        beats[12 + 40] ^= 1'b1;
        beats[12 + 99] ^= 1'b1;
      end
      E_HEAD2: begin
        beats[0] ^= 1'b1;
        beats[2] ^= 1'b1;
      end
      default: ;
    endcase
    channel_mem[key] = beats;
    channel_error[key] = kind;
  endfunction

  // A FULL line straight into the channel memory, with one bit of one codeword flipped
  // (codeword 0 is the header, 1 to 4 are words 0 to 3).
  function automatic void store_with_error(int p, logic [33:0] addr, int codeword, int position);
    line_t data;
    tlc_ref_pkg::channel_line_t line;
    logic [36:0] key;
    data = random_line(0);
    line = tlc_ref_pkg::encode_line(data.data, data.tags, tlc_ref_pkg::FMT_FULL);
    line = tlc_ref_pkg::flip_bit(line, codeword, position);
    key = key_of(p, addr);
    channel_mem[key] = {line.beat1, line.beat0};
    channel_error[key] = E_SINGLE;
  endfunction

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      read_status(status);
      if (!status[ST_CORE_RESET])
        return;
    end
    fail("STATUS.core_reset stuck at 1 after rst_n release");
  endtask

  // START
  task automatic start_up(bit bist);
    rst_n = 0;
    presetn = 0;
    mbist_mode = bist;
    repeat (20) @(negedge clk);
    @(negedge pclk);
    presetn = 1;
    repeat (3) @(negedge pclk);
    checks_on = 1;
    core_reset_release();
    repeat (RESET_LAG + 20) @(negedge clk);
    wait_core_out_of_reset();
    wait_cmd_idle();
  endtask

  task automatic core_reset_pulse(bit bist, int length);
    core_reset_assert();
    repeat (length / 2) @(negedge clk);
    mbist_mode = bist;
    repeat (length - length / 2) @(negedge clk);
    core_reset_release();
    repeat (RESET_LAG + 20) @(negedge clk);
    wait_core_out_of_reset();
    wait_cmd_idle();
  endtask


  // TRAFFIC HELPERS
  function automatic logic [33:0] region(int number, int index);
    return {4'(number), 30'(index)};
  endfunction

  task automatic write_lines(int p, int number, int count, int kind);
    for (int i = 0; i < count; i++)
      write_queue[p].push_back('{addr: region(number, i), line: kind < 0 ? mixed_line(0) : random_line(kind),
                                 gap: 4'd0, idle: 4'd0});
  endtask

  task automatic read_lines(int p, int number, int first, int count);
    for (int i = first; i < first + count; i++)
      read_queue[p].push_back(region(number, i));
  endtask

  // random traffic over a small pool of lines so that reads and updates hit pending writes
  task automatic random_traffic(int p, int number, int pool, int count, bit with_updates, bit with_poison);
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(99, 0);
      if (pick < 45)
        write_queue[p].push_back('{addr: region(number, $urandom_range(pool - 1, 0)), line: mixed_line(with_poison),
                                   gap: $urandom_range(3, 0) == 0 ? 4'($urandom_range(3, 1)) : 4'd0,
                                   idle: 4'($urandom_range(2, 0))});
      else if (pick < 85 || !with_updates)
        read_queue[p].push_back(region(number, $urandom_range(pool - 1, 0)));
      else
        update_queue[p].push_back('{addr: region(number, $urandom_range(pool - 1, 0)), tags: 4'($urandom())});
    end
  endtask

  task automatic set_compress(bit value);
    compress_known = 0;
    compress_en = value;
    apb_write(A_CTRL, {30'd0, 1'b0, value});
    repeat (100) @(negedge clk);
    compress_known = 1;
    @(negedge pclk);
  endtask

  // WORKLOAD
  task automatic test_workload();
    localparam int LINES = 760;
    localparam int LAG = 150;
    localparam int WINDOW = 1000;
    int write_start [PARTS], response_start [PARTS];
    int min_write, min_read, start;
    real window_start_ns, window_end_ns;
    cycle_limit = 12000;
    for (int p = 0; p < PARTS; p++)
      latency[p] = 24 + p;
    start_up(0);
    start = cycle;
    for (int p = 0; p < PARTS; p++) begin
      write_lines(p, 1, LINES, -1);
      for (int n = 0; n < LINES; n++)
        read_queue[p].push_back(n < LAG ? region(2, n) : region(1, n - LAG));
    end

    repeat (400) @(negedge clk);
    window_start_ns = $realtime / 1ns;
    for (int p = 0; p < PARTS; p++) begin
      write_start[p] = write_beats[p];
      response_start[p] = response_beats[p];
    end
    repeat (WINDOW) @(negedge clk);
    window_end_ns = $realtime / 1ns;
    min_write = WINDOW;
    min_read = WINDOW;
    for (int p = 0; p < PARTS; p++) begin
      if (write_queue[p].size() == 0 || read_queue[p].size() == 0)
        fail($sformatf("partition %0d ran out of requests inside the window", p));
      $display("partition %0d: %0d write beats and %0d response beats in %0d cycles", p,
               write_beats[p] - write_start[p], response_beats[p] - response_start[p], WINDOW);
      if (write_beats[p] - write_start[p] < min_write) min_write = write_beats[p] - write_start[p];
      if (response_beats[p] - response_start[p] < min_read) min_read = response_beats[p] - response_start[p];
    end
    $display("FIGURE write_beats_per_cycle %0.3f", real'(min_write) / WINDOW);
    $display("FIGURE read_beats_per_cycle %0.3f", real'(min_read) / WINDOW);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    if (min_write < WINDOW)
      fail($sformatf("write throughput %0d beats in %0d cycles, expected one a cycle", min_write, WINDOW));
    if (min_read < WINDOW)
      fail($sformatf("read throughput %0d beats in %0d cycles, expected one a cycle", min_read, WINDOW));

    wait_traffic(3000);
    for (int p = 0; p < PARTS; p++)
      if (misses[p] < LINES)
        fail($sformatf("partition %0d: %0d of %0d reads went to the channel", p, misses[p], LINES));
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // APB
  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [7] = '{12'h018, 12'h0F0, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'hFFC};
    cycle_limit = 60000;
    start_up(0);

    // reset values
    apb_expect(A_ID, ID_VALUE);
    apb_expect(A_CTRL, 32'h1, 32'h3);
    apb_expect(A_STATUS, 32'h0, 32'h3F);
    apb_expect(A_BIST_RESULT, 32'h0, 32'h8007_FFFF);
    apb_expect(A_IRQ, 32'h0, 32'h3);
    check_counters("after reset");
    check_irq_pin(0);

    // unmapped and read-only
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'h0);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_expect(unmapped[i], 32'h0);
    end
    apb_write(A_ID, 32'h0);
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    apb_write(A_BIST_RESULT, 32'hFFFF_FFFF);
    apb_write(12'h124, 32'h1234);
    apb_expect(A_ID, ID_VALUE);
    apb_expect(A_STATUS, 32'h0, 32'h3F);
    apb_expect(A_BIST_RESULT, 32'h0, 32'h8007_FFFF);
    apb_expect(12'h124, 32'h0);

    // CTRL read and write
    apb_write(A_CTRL, 32'h2);
    apb_expect(A_CTRL, 32'h2, 32'h3);
    apb_write(A_CTRL, 32'hFFFF_FFFC);
    apb_expect(A_CTRL, 32'h0, 32'h3);
    apb_write(A_CTRL, 32'h3);
    apb_expect(A_CTRL, 32'h3, 32'h3);

    // snapshot, busy flag and interrupt
    apb_write(A_CMD, {29'd0, CMD_SNAPSHOT});
    read_status(data);
    if (!data[ST_CMD_BUSY])
      fail("STATUS.cmd_busy not set right after a CMD write");
    wait_cmd_idle();
    apb_idle(2);
    apb_expect(A_IRQ, 32'h2, 32'h3);
    check_irq_pin(1);
    apb_write(A_IRQ, 32'h1);
    apb_idle(2);
    apb_expect(A_IRQ, 32'h2, 32'h3);
    check_irq_pin(1);
    apb_write(A_CTRL, 32'h1);
    apb_idle(2);
    check_irq_pin(0);
    apb_write(A_CTRL, 32'h3);
    apb_idle(2);
    check_irq_pin(1);
    apb_write(A_IRQ, 32'h2);
    apb_idle(2);
    apb_expect(A_IRQ, 32'h0, 32'h3);
    check_irq_pin(0);

    // more than one command bit
    apb_write(A_CMD, 32'h3, 1);
    apb_write(A_CMD, 32'h5, 1);
    apb_write(A_CMD, 32'h6, 1);
    apb_write(A_CMD, 32'h7, 1);
    apb_idle(40);
    apb_expect(A_STATUS, 32'h0, 32'h3F);
    apb_expect(A_IRQ, 32'h0, 32'h3);
    check_irq_pin(0);

    // counts for the dropped clear below
    for (int p = 0; p < PARTS; p++)
      write_lines(p, 3, 2, 0);
    wait_traffic(2000);
    for (int p = 0; p < PARTS; p++) begin
      plant(p, region(3, 0), E_SINGLE, p);
      plant(p, region(3, 1), E_SINGLE, p + 1);
      read_lines(p, 3, 0, 2);
    end
    wait_traffic(2000);
    command(CMD_SNAPSHOT);
    check_counters("two corrected lines");

    // a command while busy is dropped
    apb_write(A_CMD, {29'd0, CMD_SNAPSHOT});
    apb_write(A_CMD, {29'd0, CMD_CLEAR}, 1);
    wait_cmd_idle();
    command(CMD_SNAPSHOT);
    check_counters("clear sent while busy");
    apb_write(A_IRQ, 32'h3);

    // BIST start without mbist_mode
    apb_write(A_CMD, {29'd0, CMD_BIST});
    wait_cmd_idle();
    apb_idle(40);
    read_status(data);
    if (!data[ST_REFUSED] || data[ST_BIST_BUSY] || data[ST_BIST_DONE])
      fail($sformatf("BIST start without mbist_mode: STATUS %h, expected refused and no session", data));
    apb_expect(A_IRQ, 32'h0, 32'h3);

    // compression switch
    for (int kind = 0; kind < 2; kind++) begin
      set_compress(kind == 1);
      for (int p = 0; p < PARTS; p++) begin
        for (int i = 0; i < 12; i++)
          write_queue[p].push_back('{addr: region(4 + kind, i), line: random_line(i % 4 == 0 ? 0 : 1 + i % 3),
                                     gap: 4'd0, idle: 4'd0});
        read_lines(p, 4 + kind, 0, 12);
      end
      wait_traffic(3000);
    end
  endtask

  // BIST
  task automatic run_bist_session(output logic [31:0] status);
    bit seen_busy;
    int start;
    seen_busy = 0;
    start = cycle;
    apb_write(A_CMD, {29'd0, CMD_BIST});
    for (int i = 0; i < 600; i++) begin
      read_status(status);
      if (status[ST_BIST_BUSY])
        seen_busy = 1;
      if (seen_busy && !status[ST_BIST_BUSY])
        break;
      if (!seen_busy && i > 40)
        break;
    end
    if (!seen_busy)
      fail($sformatf("BIST session never started, STATUS %h", status));
    else if (status[ST_BIST_BUSY])
      fail("BIST session did not end");
    else
      $display("FIGURE bist_cycles %0d", cycle - start);
    if (!status[ST_BIST_DONE])
      fail($sformatf("STATUS.bist_done not set after the session, STATUS %h", status));
  endtask

  task automatic test_bist_pass();
    logic [31:0] status;
    cycle_limit = 40000;
    start_up(0);
    apb_write(A_CTRL, 32'h3);

    // refused without mbist_mode
    apb_write(A_CMD, {29'd0, CMD_BIST});
    wait_cmd_idle();
    apb_idle(40);
    read_status(status);
    if (!status[ST_REFUSED] || status[ST_BIST_BUSY] || status[ST_BIST_DONE])
      fail($sformatf("BIST start without mbist_mode: STATUS %h, expected refused and no session", status));
    apb_expect(A_IRQ, 32'h0, 32'h3);
    check_irq_pin(0);

    // full session
    core_reset_pulse(1, 40);
    wait_core_out_of_reset();
    run_bist_session(status);
    if (!status[ST_BIST_PASS])
      fail($sformatf("BIST on fault-free SRAMs failed, STATUS %h", status));
    apb_expect(A_BIST_RESULT, 32'h0, 32'h8000_0000);
    apb_expect(A_IRQ, 32'h1, 32'h1);
    check_irq_pin(1);
    apb_write(A_IRQ, 32'h1);
    apb_idle(2);
    check_irq_pin(0);

    // functional again
    core_reset_pulse(0, 40);
    wait_core_out_of_reset();
    for (int p = 0; p < PARTS; p++) begin
      write_lines(p, 1, 8, -1);
      read_lines(p, 1, 0, 8);
    end
    wait_traffic(2000);
  endtask

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  task automatic test_bist_fault();
    string spec;
    string fields [4];
    int count, partition, macro, address, bit_index;
    string names [4] = '{"u_data0", "u_tag0", "u_data1", "u_tag1"};
    logic [31:0] status, expected;
    cycle_limit = 40000;
    if (!$value$plusargs("sram_fault=%s", spec)) begin
      fail("bist_fault needs +sram_fault=TAG,ADDR,BIT,VALUE");
      return;
    end
    count = 0;
    foreach (fields[i]) fields[i] = "";
    for (int i = 0; i < spec.len(); i++) begin
      if (spec.getc(i) == ",") count++;
      else if (count < 4) fields[count] = {fields[count], spec.substr(i, i)};
    end
    partition = find_text(fields[0], "u_chan");
    if (partition >= 0)
      partition = int'(fields[0].getc(partition + 6)) - 48;
    macro = -1;
    foreach (names[m])
      if (find_text(fields[0], names[m]) >= 0)
        macro = m;
    void'($value$plusargs("fault_macro=%d", macro));
    address = fields[1].atoi();
    bit_index = fields[2].atoi();
    if (count != 3 || partition < 0 || partition > 7 || macro < 0) begin
      fail($sformatf("cannot tell partition and macro from +sram_fault=%s", spec));
      return;
    end
    expected = {1'b1, 12'd0, 8'(bit_index), 6'(address), 2'(macro), 3'(partition)};
    $display("planted fault: partition %0d macro %0d address %0d bit %0d", partition, macro, address, bit_index);

    start_up(0);
    apb_write(A_CTRL, 32'h3);
    core_reset_pulse(1, 40);
    wait_core_out_of_reset();
    run_bist_session(status);
    if (status[ST_BIST_PASS])
      fail($sformatf("BIST passed with a planted fault, STATUS %h", status));
    apb_expect(A_BIST_RESULT, expected, 32'h8007_FFFF);
    apb_expect(A_IRQ, 32'h1, 32'h1);
    check_irq_pin(1);
  endtask

  // TWO STUCK CELLS
  typedef struct {
    int partition;
    int macro;
    int address;
    int bit_index;
    bit value;
  } stuck_cell_t;

  function automatic bit parse_cell(string spec, output stuck_cell_t fault);
    string fields [4];
    string names [4] = '{"u_data0", "u_tag0", "u_data1", "u_tag1"};
    int count;
    count = 0;
    foreach (fields[i]) fields[i] = "";
    for (int i = 0; i < spec.len(); i++) begin
      if (spec.getc(i) == ",") count++;
      else if (count < 4) fields[count] = {fields[count], spec.substr(i, i)};
    end
    fault.partition = find_text(fields[0], "u_chan");
    if (fault.partition >= 0)
      fault.partition = int'(fields[0].getc(fault.partition + 6)) - 48;
    fault.macro = -1;
    foreach (names[m])
      if (find_text(fields[0], names[m]) >= 0)
        fault.macro = m;
    fault.address = fields[1].atoi();
    fault.bit_index = fields[2].atoi();
    fault.value = fields[3].atoi() != 0;
    return count == 3 && fault.partition >= 0 && fault.partition < PARTS && fault.macro >= 0;
  endfunction

  // The record a session should leave, found by walking March C- over the stuck cells.
  // Reads see the stuck value whatever was written, and the first failing read of the
  // lowest failing partition is recorded, lowest macro and lowest bit first.
  function automatic logic [31:0] march_record(stuck_cell_t faults [$]);
    int read_inv [6] = '{-1, 0, 1, 0, 1, 0};
    bit going_down [6] = '{0, 0, 0, 1, 1, 0};
    logic [255:0] pattern;
    int address, lowest, width;
    for (int p = 0; p < PARTS; p++)
      for (int background = 0; background < 4; background++)
        for (int element = 1; element < 6; element++)
          for (int step = 0; step < 64; step++) begin
            address = going_down[element] ? 63 - step : step;
            pattern = tlc_ref_pkg::bist_pattern(2'(background), read_inv[element] == 1);
            for (int m = 0; m < 4; m++) begin
              if (!tlc_ref_pkg::bist_compared(m, 6'(address)))
                continue;
              width = m % 2 == 0 ? 256 : 46;
              lowest = width;
              foreach (faults[c])
                if (faults[c].partition == p && faults[c].macro == m && faults[c].address == address &&
                    faults[c].bit_index < lowest && faults[c].value != pattern[faults[c].bit_index])
                  lowest = faults[c].bit_index;
              if (lowest < width)
                return {1'b1, 12'd0, 8'(lowest), 6'(address), 2'(m), 3'(p)};
            end
          end
    return '0;
  endfunction

  task automatic test_bist_cells();
    string spec;
    stuck_cell_t fault;
    stuck_cell_t faults [$];
    logic [31:0] status, expected;
    cycle_limit = 40000;
    if (!$value$plusargs("sram_fault=%s", spec) || !parse_cell(spec, fault)) begin
      fail("bist_cells needs +sram_fault=TAG,ADDR,BIT,VALUE naming a partition and macro");
      return;
    end
    faults.push_back(fault);
    if (!$value$plusargs("sram_fault2=%s", spec) || !parse_cell(spec, fault)) begin
      fail("bist_cells needs +sram_fault2=TAG,ADDR,BIT,VALUE naming a partition and macro");
      return;
    end
    faults.push_back(fault);
    expected = march_record(faults);
    $display("planted faults: expected BIST_RESULT %h", expected);

    start_up(0);
    apb_write(A_CTRL, 32'h3);
    core_reset_pulse(1, 40);
    wait_core_out_of_reset();
    run_bist_session(status);
    if (status[ST_BIST_PASS] == expected[31])
      fail($sformatf("STATUS.bist_pass %0d with two planted faults, STATUS %h", status[ST_BIST_PASS], status));
    apb_expect(A_BIST_RESULT, expected, 32'h8007_FFFF);
    apb_expect(A_IRQ, 32'h1, 32'h1);
    check_irq_pin(1);
  endtask

  // COUNTERS
  task automatic counter_reads(int p, bit errored_only);
    for (int i = 0; i < 24; i++)
      if (!errored_only || channel_error[key_of(p, region(6, i))] != E_NONE)
        read_queue[p].push_back(region(6, i));
  endtask

  task automatic test_counters();
    int saved_corr [PARTS], saved_uncorr [PARTS], saved_poison [PARTS];
    int singles, doubles, headers;
    int index;
    cycle_limit = 40000;
    start_up(0);
    apb_write(A_CTRL, 32'h3);

    // lines: 0-3 REPEAT, 4-19 full with tags, 20-21 poisoned, 22-23 zero
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 24; i++)
        write_queue[p].push_back('{addr: region(6, i),
                                   line: random_line(i < 4 ? 2 : i < 20 ? 0 : i < 22 ? 4 : 1),
                                   gap: 4'd0, idle: 4'd0});
    wait_traffic(3000);
    for (int p = 0; p < PARTS; p++) begin
      singles = 1 + p % 4;
      doubles = 1 + (p + 1) % 3;
      headers = 1 + p % 2;
      for (int i = 0; i < singles; i++)
        plant(p, region(6, 2 * i), E_SINGLE, i + p);
      for (int i = 0; i < doubles; i++)
        plant(p, region(6, 9 + i), E_DATA2, 0);
      for (int i = 0; i < headers; i++)
        plant(p, region(6, 1 + 2 * i), E_HEAD2, 0);
    end
    command(CMD_SNAPSHOT);
    check_counters("before any error");
    apb_write(A_IRQ, 32'h3);

    // every line once
    for (int p = 0; p < PARTS; p++)
      counter_reads(p, 0);
    wait_traffic(3000);
    for (int p = 0; p < PARTS; p++) begin
      $display("partition %0d: expecting corrected %0d uncorrectable %0d poisoned %0d", p,
               expect_corr[p], expect_uncorr[p], expect_poison[p]);
      if (misses[p] < 24)
        fail($sformatf("partition %0d: only %0d of 24 reads went to the channel", p, misses[p]));
    end
    apb_write(A_CMD, {29'd0, CMD_SNAPSHOT});
    wait_cmd_idle();
    apb_expect(A_IRQ, 32'h2, 32'h2);
    check_counters("first snapshot");

    // the copy holds until the next snapshot
    for (int p = 0; p < PARTS; p++) begin
      saved_corr[p] = expect_corr[p];
      saved_uncorr[p] = expect_uncorr[p];
      saved_poison[p] = expect_poison[p];
      counter_reads(p, 1);
    end
    wait_traffic(3000);
    check_counter_values("no new snapshot", saved_corr, saved_uncorr, saved_poison);
    command(CMD_SNAPSHOT);
    check_counters("second snapshot");

    // clear
    command(CMD_CLEAR);
    clear_expected_counts();
    command(CMD_SNAPSHOT);
    check_counters("after clear");
    for (int p = 0; p < PARTS; p++)
      read_queue[p].push_back(region(6, 0));
    wait_traffic(2000);
    command(CMD_SNAPSHOT);
    check_counters("one line after clear");

    // a single error at every bit of every codeword
    for (int p = 0; p < PARTS; p++) begin
      index = 0;
      for (int codeword = 0; codeword <= 4; codeword++)
        for (int position = 0; position < (codeword == 0 ? 12 : 137); position++) begin
          store_with_error(p, region(12, index), codeword, position);
          read_queue[p].push_back(region(12, index));
          index++;
        end
    end
    wait_traffic(4000);
    command(CMD_SNAPSHOT);
    check_counters("a single error at every bit");
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [31:0] data, status;
    logic error, first_error;
    int start;
    cycle_limit = 60000;
    wr_ready_pct = 80;
    rd_ready_pct = 80;
    for (int p = 0; p < PARTS; p++)
      latency[p] = 20 + p;
    start_up(0);
    apb_write(A_CTRL, 32'h3);

    // counts to be cleared by the reset
    for (int p = 0; p < PARTS; p++)
      write_lines(p, 3, 3, 0);
    wait_traffic(2000);
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 3; i++)
        plant(p, region(3, i), E_SINGLE, i);
      read_lines(p, 3, 0, 3);
    end
    wait_traffic(2000);
    command(CMD_SNAPSHOT);
    check_counters("before core reset");
    apb_write(A_IRQ, 32'h3);

    // traffic in flight, then a clear in flight
    for (int p = 0; p < PARTS; p++)
      random_traffic(p, 7, 24, 400, 1, 1);
    repeat (300) @(negedge clk);
    @(negedge pclk);
    apb_write(A_CMD, {29'd0, CMD_CLEAR});
    core_reset_assert();
    start = cycle;

    // commands refused while the core is in reset
    repeat (RESET_LAG + 4) @(negedge clk);
    @(negedge pclk);
    status = '0;
    for (int i = 0; i < 20 && !status[ST_CORE_RESET]; i++)
      read_status(status);
    if (!status[ST_CORE_RESET])
      fail("STATUS.core_reset not set during core reset");
    apb_write(A_CMD, {29'd0, CMD_SNAPSHOT}, 1);
    apb_write(A_CMD, {29'd0, CMD_BIST}, 1);
    apb_write(A_CMD, {29'd0, CMD_CLEAR}, 1);
    apb_idle(4);
    apb_access(0, A_IRQ, '0, data, error);
    if (!error && data[1])
      fail("a snapshot written during core reset set IRQ.snapshot_done");
    apb_access(0, A_STATUS, '0, data, error);
    if (!error && data[ST_REFUSED])
      fail("a BIST start written during core reset was handled");
    while (cycle - start < 150)
      @(negedge clk);
    clear_expected_counts();
    core_reset_release();

    // APB command in the first pclk cycle after release
    apb_access(1, A_CMD, {29'd0, CMD_SNAPSHOT}, data, first_error);
    $display("snapshot in the first pclk cycle after rst_n release: pslverr %0d", first_error);
    wait_core_out_of_reset();
    wait_cmd_idle();
    apb_idle(4);
    apb_access(0, A_IRQ, '0, data, error);
    if (data[1] != !first_error)
      fail($sformatf("snapshot after release: pslverr %0d but IRQ.snapshot_done %0d", first_error, data[1]));
    apb_write(A_IRQ, 32'h3);

    // The traffic queued before the reset runs on after the release, and a snapshot holds no
    // response that comes after the cycle in which it copies the counters, so they are
    // compared once that traffic is done.
    wait_traffic(6000);
    command(CMD_SNAPSHOT);
    check_counters("after core reset");
    apb_write(A_IRQ, 32'h3);

    // traffic resumes on lines written after the release
    for (int p = 0; p < PARTS; p++) begin
      write_lines(p, 8, 16, -1);
      read_lines(p, 8, 0, 16);
      read_lines(p, 7, 0, 24);
    end
    wait_traffic(3000);
    apb_idle(100);
    apb_expect(A_IRQ, 32'h0, 32'h3);

    // a BIST start must not run again after a core reset
    core_reset_pulse(1, 40);
    wait_core_out_of_reset();
    run_bist_session(status);
    apb_write(A_IRQ, 32'h3);
    apb_write(A_CMD, {29'd0, CMD_BIST});
    repeat (600) @(negedge clk);
    @(negedge pclk);
    read_status(status);
    if (!status[ST_BIST_BUSY])
      fail($sformatf("second BIST session not running, STATUS %h", status));
    core_reset_pulse(1, 60);
    wait_core_out_of_reset();
    start = cycle;
    while (cycle - start < 3500) begin
      read_status(status);
      if (status[ST_BIST_BUSY]) begin
        fail("BIST session running again after core reset");
        break;
      end
    end
    apb_expect(A_IRQ, 32'h0, 32'h1);

    // functional again
    core_reset_pulse(0, 40);
    wait_core_out_of_reset();
    for (int p = 0; p < PARTS; p++) begin
      write_lines(p, 9, 8, -1);
      read_lines(p, 9, 0, 8);
    end
    wait_traffic(2000);
  endtask

  // APB RESET
  task automatic apb_reset_window(int length_ns, int reads_from, int reads_count);
    realtime start;
    @(negedge pclk);
    presetn = 0;
    start = $realtime;
    #(100ns);
    for (int i = reads_from; i < reads_from + reads_count; i++) begin
      read_queue[0].push_back(region(3, i));
      read_queue[5].push_back(region(3, i));
    end
    while ($realtime - start < length_ns * 1ns)
      @(negedge pclk);
    presetn = 1;
    apb_free_at = $realtime;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data, status;
    logic error;
    int start;
    cycle_limit = 60000;
    start_up(0);
    apb_write(A_CTRL, 32'h3);
    for (int p = 0; p < PARTS; p++)
      write_lines(p, 3, 12, 0);
    wait_traffic(2000);
    for (int i = 0; i < 12; i++) begin
      plant(0, region(3, i), E_SINGLE, i);
      plant(5, region(3, i), E_SINGLE, i + 1);
    end
    command(CMD_CLEAR);
    apb_write(A_IRQ, 32'h3);
    clear_expected_counts();
    for (int p = 0; p < PARTS; p++)
      if (p != 0 && p != 5)
        random_traffic(p, 7, 24, 300, 1, 0);

    // clear in flight, corrected lines read while presetn is low
    apb_write(A_CMD, {29'd0, CMD_CLEAR});
    apb_reset_window(400, 0, 6);
    apb_access(1, A_CTRL, 32'h3, data, error);
    $display("CTRL write in the first pclk cycle after presetn release: pslverr %0d", error);
    apb_expect(A_CTRL, error ? 32'h1 : 32'h3, 32'h3);
    apb_write(A_CTRL, 32'h3);
    apb_expect(A_ID, ID_VALUE);
    wait_traffic(3000);
    apb_expect(A_IRQ, 32'h0, 32'h3);
    command(CMD_SNAPSHOT);
    check_counters("clear caught by presetn");
    apb_write(A_IRQ, 32'h3);

    // snapshot in flight
    apb_write(A_CMD, {29'd0, CMD_SNAPSHOT});
    apb_reset_window(400, 6, 6);
    apb_access(0, A_STATUS, '0, status, error);
    $display("STATUS read in the first pclk cycle after presetn release: %h pslverr %0d", status, error);
    apb_write(A_CTRL, 32'h3);
    wait_traffic(3000);
    wait_cmd_idle();
    for (int p = 0; p < PARTS; p += 5) begin
      apb_read(12'h100 + 12'(16 * p), data);
      if (data != 0 && data != 6)
        fail($sformatf("CORR_%0d = %0d after a snapshot caught by presetn, expected 0 or 6", p, data));
    end
    apb_write(A_IRQ, 32'h3);
    apb_idle(100);
    apb_expect(A_IRQ, 32'h0, 32'h3);
    command(CMD_SNAPSHOT);
    check_counters("after the second presetn");

    // BIST start in flight
    core_reset_pulse(1, 40);
    wait_core_out_of_reset();
    apb_write(A_IRQ, 32'h3);
    apb_write(A_CMD, {29'd0, CMD_BIST});
    apb_reset_window(4000, 0, 0);
    apb_access(0, A_STATUS, '0, status, error);
    $display("STATUS read in the first pclk cycle after presetn release: %h pslverr %0d", status, error);
    start = cycle;
    while (cycle - start < 3000) begin
      read_status(status);
      if (status[ST_BIST_BUSY]) begin
        fail("BIST session running after presetn release");
        break;
      end
    end
    apb_expect(A_IRQ, 32'h0, 32'h3);
    core_reset_pulse(0, 40);
  endtask

  // RANDOM TRAFFIC
  task automatic test_traffic();
    cycle_limit = 30000;
    wr_ready_pct = 60;
    rd_ready_pct = 70;
    for (int p = 0; p < PARTS; p++)
      latency[p] = 12 + 3 * p;
    start_up(0);
    for (int p = 0; p < PARTS; p++)
      random_traffic(p, 10, 6 + 2 * p, 500, 1, 1);
    wait_traffic(8000);
    for (int p = 0; p < PARTS; p++)
      read_lines(p, 10, 0, 6 + 2 * p);
    wait_traffic(2000);
  endtask

  // CHANNEL STALLS
  // Long channel write stalls fill both banks, so write backpressure and reads that poll
  // pending lines are exercised together.
  task automatic test_stalls();
    int start;
    cycle_limit = 30000;
    for (int p = 0; p < PARTS; p++)
      latency[p] = 30 + p;
    start_up(0);
    for (int p = 0; p < PARTS; p++)
      random_traffic(p, 11, 40 + 4 * p, 700, p % 2 == 1, 1);
    start = cycle;
    while (!traffic_idle() && cycle - start < 10000) begin
      wr_ready_pct = 0;
      rd_ready_pct = 30;
      repeat (300) @(negedge clk);
      wr_ready_pct = 100;
      rd_ready_pct = 100;
      repeat (120) @(negedge clk);
    end
    wait_traffic(4000);
    for (int p = 0; p < PARTS; p++) begin
      $display("partition %0d: longest write stall %0d cycles", p, longest_stall[p]);
      if (longest_stall[p] < 50)
        fail($sformatf("partition %0d: the buffer never filled (longest write stall %0d cycles)", p, longest_stall[p]));
    end
    for (int p = 0; p < PARTS; p++)
      read_lines(p, 11, 0, 40 + 4 * p);
    wait_traffic(3000);
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    cycle_limit = 50000;
    checks_on = 0;
    reset_age = 0;
    wr_ready_pct = 100;
    rd_ready_pct = 100;
    compress_en = 1;
    compress_known = 1;
    write_beat = '0;
    rx_second = '0;
    ch_half = '0;
    rsp_second = '0;
    rsp_first_poison = '0;
    for (int p = 0; p < PARTS; p++) begin
      write_wait[p] = 0;
      next_id[p] = '0;
      latency[p] = 20;
      write_beats[p] = 0;
      write_stall[p] = 0;
      longest_stall[p] = 0;
      response_beats[p] = 0;
      misses[p] = 0;
      expect_corr[p] = 0;
      expect_uncorr[p] = 0;
      expect_poison[p] = 0;
      history[p] = new();
      for (int i = 0; i < 256; i++)
        reads[p][i] = empty_read();
      fab_wr_addr[p] = '0;
      fab_wr_data[p] = '0;
      fab_wr_tag[p] = '0;
      fab_rd_addr[p] = '0;
      fab_rd_id[p] = '0;
      fab_tu_addr[p] = '0;
      fab_tu_tag[p] = '0;
      ch_rx_id[p] = '0;
      ch_rx_data[p] = '0;
    end
    fab_wr_valid = '0;
    fab_wr_poison = '0;
    fab_wr_last = '0;
    fab_rd_valid = '0;
    fab_tu_valid = '0;
    ch_wr_ready = '0;
    ch_rd_ready = '0;
    ch_rx_valid = '0;
    ch_rx_last = '0;
    apb_paddr = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
    test_mode = 0;
    mbist_mode = 0;
    scan_en = 0;
    rst_n = 0;
    presetn = 0;

    apb_free_at = -1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":   test_workload();
      "apb":        test_apb();
      "bist_pass":  test_bist_pass();
      "bist_fault": test_bist_fault();
      "bist_cells": test_bist_cells();
      "counters":   test_counters();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "traffic":    test_traffic();
      "stalls":     test_stalls();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
