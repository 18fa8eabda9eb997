`timescale 1ps/1ps

// Control outputs of a final netlist after reset, from an all-X start.
module reset_x_tb;

  `include "level.svh"

  // Cycles of the slowest clock
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 16;

  function automatic void note_unknown(inout int unknown[string], input string name, input logic value,
                                       input int cycle);
    if (!unknown.exists(name)) begin
      $display("reset: %s is %b in clk cycle %0d after the release", name, value, cycle);
      unknown[name] = 0;
    end
    unknown[name]++;
  endfunction

  initial begin : watchdog
    #(64'd4 * (RESET_CYCLES + IDLE_CYCLES) * SLOW_PERIOD);
    $fatal(1, "reset: FAIL, time limit reached");
  end

  initial begin : run
    int unknown[string];
    int cycle;
    time release_time;

    drive_idle();
    set_mode();
    set_resets(1);
    #(RESET_CYCLES * SLOW_PERIOD + SLOW_PERIOD / 4);
    set_resets(0);
    release_time = $time;

    // Every control output is sampled at each falling edge of clk from the release on.
    cycle = 0;
    while ($time < release_time + IDLE_CYCLES * SLOW_PERIOD) begin
      @(negedge clk);
      cycle++;
      check_controls(cycle, unknown);
    end

    $display("reset: %0d control outputs sampled in %0d clk cycles after the release", CONTROL_COUNT, cycle);
    if (unknown.size() == 0) begin
      $display("reset: PASS, no control output unknown");
      $finish;
    end
    foreach (unknown[name])
      $display("reset: %s unknown in %0d of %0d samples", name, unknown[name], cycle);
    $error("reset: FAIL, %0d of %0d control outputs unknown", unknown.size(), CONTROL_COUNT);
    $finish;
  end

endmodule
