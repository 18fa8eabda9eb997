  // REGISTERS
  localparam logic [11:0] A_CMD    = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_IRQ    = 12'h014;
  localparam logic [11:0] A_CORR0  = 12'h100;

  localparam int ST_CMD_BUSY     = 0;
  localparam int ST_BIST_REFUSED = 4;
  localparam int ST_CORE_RESET   = 5;

  // SETTINGS
  real clk_ns;
  real pclk_ns;
  real phase_ns;
  int  reset_cycles;

  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns))
      clk_ns = 0.941;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.0;
    if (!$value$plusargs("phase_ns=%f", phase_ns))
      phase_ns = 3.217;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
  end

  // CLOCKS
  logic clk, pclk;

  initial begin
    int unsigned high_ps, low_ps;
    #0;
    high_ps = int'(clk_ns * 1000.0) / 2;
    low_ps = int'(clk_ns * 1000.0) - high_ps;
    clk = 0;
    forever begin
      #(low_ps * 1ps) clk = 1;
      #(high_ps * 1ps) clk = 0;
    end
  end

  initial begin
    int unsigned high_ps, low_ps, phase_ps;
    #0;
    high_ps = int'(pclk_ns * 1000.0) / 2;
    low_ps = int'(pclk_ns * 1000.0) - high_ps;
    phase_ps = int'(phase_ns * 1000.0);
    pclk = 0;
    #(phase_ps * 1ps);
    forever begin
      #(low_ps * 1ps) pclk = 1;
      #(high_ps * 1ps) pclk = 0;
    end
  end

  // DUT
  logic        rst_n, presetn, mbist_mode;
  logic [11:0] apb_paddr;
  logic        apb_psel, apb_penable, apb_pwrite;
  logic [31:0] apb_pwdata, apb_prdata;
  logic        apb_pready, apb_pslverr, apb_irq;

  `define IDLE_PARTITION(k) \
    .fab``k``_wr_valid (1'b0), .fab``k``_wr_addr ('0), .fab``k``_wr_data ('0), .fab``k``_wr_tag ('0), \
    .fab``k``_wr_poison (1'b0), .fab``k``_wr_last (1'b0), \
    .fab``k``_rd_valid (1'b0), .fab``k``_rd_addr ('0), .fab``k``_rd_id ('0), \
    .fab``k``_tu_valid (1'b0), .fab``k``_tu_addr ('0), .fab``k``_tu_tag ('0), \
    .ch``k``_wr_ready (1'b1), .ch``k``_rd_ready (1'b1), \
    .ch``k``_rx_valid (1'b0), .ch``k``_rx_id ('0), .ch``k``_rx_last (1'b0), .ch``k``_rx_data ('0)

  tlc_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (1'b0),
    .mbist_mode  (mbist_mode),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    `IDLE_PARTITION(0),
    `IDLE_PARTITION(1),
    `IDLE_PARTITION(2),
    `IDLE_PARTITION(3),
    `IDLE_PARTITION(4),
    `IDLE_PARTITION(5),
    `IDLE_PARTITION(6),
    `IDLE_PARTITION(7)
  );

  `undef IDLE_PARTITION

  // REPORTING
  int misses = 0;

  function automatic void miss(string text);
    misses++;
    $error("%s: %s", BENCH, text);
  endfunction

  function automatic string settings();
    return $sformatf("clk %0.3f ns, pclk %0.3f ns, phase %0.3f ns", clk_ns, pclk_ns, phase_ns);
  endfunction

  task automatic finish_run(string detail);
    if (misses == 0)
      $display("%s: PASS, %s (%s)", BENCH, detail, settings());
    else
      $display("%s: FAIL, %0d misses, %s (%s)", BENCH, misses, detail, settings());
    $finish;
  endtask

  // APB
  // apb_transfer leaves the access phase open, so that the next transfer can follow it
  // back to back. apb_close ends it with an idle cycle. With now set, the setup phase is
  // driven at once instead of at the next falling edge of pclk.
  bit setup_in_done;                       // the last setup phase fell in a completing cycle

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, input bit now = 0);
    if (!now)
      @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    setup_in_done = dut.apb_cmd_done;
    @(negedge pclk);
    apb_penable = 1;
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1)
      miss($sformatf("apb_pready %b in the access phase to %h", apb_pready, address));
  endtask

  task automatic apb_close();
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1, address, data, rdata, error);
    apb_close();
    if (error !== 1'b0)
      miss($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(0, address, '0, data, error);
    apb_close();
    if (error !== 1'b0)
      miss($sformatf("read of %h refused", address));
  endtask

  // RESETS
  task automatic wait_core_ready(string step);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      apb_read(A_STATUS, status);
      if (!status[ST_CORE_RESET] && !status[ST_CMD_BUSY])
        return;
    end
    miss($sformatf("%s: STATUS %h, core_reset or cmd_busy stuck", step, status));
  endtask

  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    mbist_mode = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    repeat (20) @(negedge clk);
    @(negedge pclk);
    presetn = 1;
    repeat (3) @(negedge pclk);
    @(negedge clk);
    rst_n = 1;
    wait_core_ready("power-on");
  endtask

  // The mode may change only while rst_n is asserted. STATUS can read core_reset 0 for two
  // pclk cycles after a short pulse, so polling starts four cycles after the release.
  task automatic core_reset(bit mode);
    @(negedge clk);
    rst_n = 0;
    repeat (reset_cycles / 2) @(negedge clk);
    mbist_mode = mode;
    repeat (reset_cycles - reset_cycles / 2) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge pclk);
    wait_core_ready(mode ? "BIST mode entry" : "functional mode entry");
  endtask
