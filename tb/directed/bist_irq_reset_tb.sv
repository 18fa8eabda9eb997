`timescale 1ps/1ps

module bist_irq_reset_tb;

  // REGISTERS
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_CMD         = 12'h008;
  localparam logic [11:0] A_STATUS      = 12'h00C;
  localparam logic [11:0] A_BIST_RESULT = 12'h010;
  localparam logic [11:0] A_IRQ         = 12'h014;

  localparam int ST_CMD_BUSY   = 0;
  localparam int ST_BIST_BUSY  = 1;
  localparam int ST_BIST_DONE  = 2;
  localparam int ST_BIST_PASS  = 3;
  localparam int ST_CORE_RESET = 5;

  localparam int SESSION_LIMIT_NS = 6000;  // 2,578 clk cycles are 2.43 us at 941 ps

  // SETTINGS
  real clk_ns;
  real pclk_ns;
  real phase_ns;
  int  reset_cycles;                       // length of both core resets
  int  reset_delay;                        // clk cycles from the IRQ clear to the exit reset
  int  watch_cycles;                       // pclk cycles watched after STATUS.core_reset falls
  bit  skip_reset;

  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns))
      clk_ns = 0.941;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.0;
    if (!$value$plusargs("phase_ns=%f", phase_ns))
      phase_ns = 3.217;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 40;
    if (!$value$plusargs("reset_delay=%d", reset_delay))
      reset_delay = 0;
    if (!$value$plusargs("watch_cycles=%d", watch_cycles))
      watch_cycles = 200;
    skip_reset = $test$plusargs("skip_reset");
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
  int misses;

  function automatic string ns(realtime value);
    return $sformatf("%0.3f ns", value / 1ns);
  endfunction

  function automatic void miss(string text);
    misses++;
    $error("bist_irq_reset: %s", text);
  endfunction

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!apb_pready)
      miss($sformatf("apb_pready low in the access phase to %h", address));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1, address, data, rdata, error);
    if (error)
      miss($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(0, address, '0, data, error);
    if (error)
      miss($sformatf("read of %h refused", address));
  endtask

  // CORE RESET
  realtime release_time;

  // After a short pulse STATUS can still read core_reset 0 for two pclk cycles, so the bench
  // waits four before it polls.
  task automatic core_reset(bit mode);
    @(negedge clk);
    rst_n = 0;
    repeat (reset_cycles / 2) @(negedge clk);
    mbist_mode = mode;
    repeat (reset_cycles - reset_cycles / 2) @(negedge clk);
    rst_n = 1;
    release_time = $realtime;
    repeat (4) @(negedge pclk);
  endtask

  task automatic wait_core_ready(string step);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      apb_read(A_STATUS, status);
      if (!status[ST_CORE_RESET] && !status[ST_CMD_BUSY])
        return;
    end
    miss($sformatf("%s: STATUS %h, core_reset or cmd_busy stuck", step, status));
  endtask

  // INTERRUPT WATCH
  bit      watching;
  int      rises;
  realtime first_rise;

  always @(posedge apb_irq) begin
    if (watching) begin
      if (rises == 0)
        first_rise = $realtime;
      rises++;
    end
  end

  // SESSION
  initial begin : session
    logic [31:0] status, result, result_after, irq;
    realtime ready_time;
    string setting;

    misses = 0;
    watching = 0;
    rises = 0;
    rst_n = 0;
    presetn = 0;
    mbist_mode = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    #1;
    setting = $sformatf("clk %0.3f ns, pclk %0.3f ns, phase %0.3f ns, reset %0d cycles, delay %0d%s", clk_ns,
                        pclk_ns, phase_ns, reset_cycles, reset_delay, skip_reset ? ", no exit reset" : "");

    // power-on, functional mode
    repeat (20) @(negedge clk);
    @(negedge pclk);
    presetn = 1;
    repeat (3) @(negedge pclk);
    @(negedge clk);
    rst_n = 1;
    wait_core_ready("power-on");

    // BIST mode and start
    core_reset(1);
    wait_core_ready("BIST mode entry");
    apb_write(A_CTRL, 32'h3);
    apb_write(A_CMD, 32'h1);

    // session end
    fork
      @(posedge apb_irq);
      #(SESSION_LIMIT_NS * 1ns);
    join_any
    disable fork;
    if (apb_irq !== 1'b1) begin
      miss($sformatf("no apb_irq within %0d ns of bist_start", SESSION_LIMIT_NS));
      $display("bist_irq_reset: FAIL, session did not end (%s)", setting);
      $display("BENCH FAIL");
      $finish;
    end
    $display("bist_irq_reset: session apb_irq at %s", ns($realtime));
    apb_read(A_STATUS, status);
    if (status[ST_BIST_BUSY] || !status[ST_BIST_DONE] || !status[ST_BIST_PASS])
      miss($sformatf("STATUS %h after apb_irq, expected a passing session", status));
    apb_read(A_BIST_RESULT, result);

    // interrupt clear
    apb_write(A_IRQ, 32'h1);
    apb_read(A_IRQ, irq);
    if (irq[0] || apb_irq)
      miss($sformatf("IRQ %h and apb_irq %b after the clear", irq, apb_irq));
    watching = 1;

    // functional mode again
    repeat (reset_delay) @(negedge clk);
    if (skip_reset)
      release_time = $realtime;
    else
      core_reset(0);
    wait_core_ready("return to functional mode");
    ready_time = $realtime;
    repeat (watch_cycles) @(negedge pclk);
    watching = 0;
    if (!skip_reset)
      $display("bist_irq_reset: rst_n released at %s, STATUS.core_reset 0 by %s", ns(release_time), ns(ready_time));

    // CHECKS
    apb_read(A_IRQ, irq);
    apb_read(A_BIST_RESULT, result_after);
    if (rises > 0)
      miss($sformatf("apb_irq rose %0d time(s) after IRQ.bist_done was cleared, first at %s (%s after the rst_n release)",
                     rises, ns(first_rise), ns(first_rise - release_time)));
    if (irq[0])
      miss($sformatf("IRQ reads %h after the core reset, expected bist_done 0", irq));
    if (result_after != result)
      miss($sformatf("BIST_RESULT %h after the core reset, %h before", result_after, result));

    if (misses == 0)
      $display("bist_irq_reset: PASS, apb_irq stayed low and IRQ reads %h after %0d pclk cycles (%s)",
               irq, watch_cycles, setting);
    else if (rises > 0)
      $display("bist_irq_reset: FAIL, second apb_irq at %s, %s after the rst_n release, IRQ %h (%s)",
               ns(first_rise), ns(first_rise - release_time), irq, setting);
    else
      $display("bist_irq_reset: FAIL, %0d misses, IRQ %h (%s)", misses, irq, setting);
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
