`timescale 1ps/1ps

// Scan shift through every chain of a final netlist, from an all-X start.
module scan_shift_tb;

  `include "level.svh"

  // Shifted bits beyond the longest chain, each compared at scan_out
  localparam int TAIL = 256;

  int chain_length[];
  string chain_domain[];
  bit pattern[][];
  logic observed[][];
  int cycles;

  // CHAIN TABLE
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    string domain;
    int count;
    int fields;
    path = "chains.txt";
    void'($value$plusargs("chains=%s", path));
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    chain_length = new[$bits(scan_in)];
    chain_domain = new[$bits(scan_in)];
    foreach (chain_length[i])
      chain_length[i] = -1;
    count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %s\n", chain, length, domain);
      if (fields <= 0 && $feof(file))
        break;
      if (fields != 3 || chain < 0 || chain >= $bits(scan_in) || length < 1 || chain_length[chain] != -1)
        $fatal(1, "scan: line %0d of %s not understood", count + 1, path);
      chain_length[chain] = length;
      chain_domain[chain] = domain;
      count++;
    end
    $fclose(file);
    if (count != $bits(scan_in))
      $fatal(1, "scan: %s lists %0d chains for %0d scan ports", path, count, $bits(scan_in));
  endtask

  // PATTERN
  // One maximal 16-bit LFSR, started at a different state for each chain.
  task automatic make_patterns();
    bit [15:0] state;
    pattern = new[$bits(scan_in)];
    observed = new[$bits(scan_in)];
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles + 1];
      state = 16'hACE1 ^ (16'(chain) * 16'h9E37);
      if (state == 0)
        state = 16'h1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // LENGTH AND INVERSION
  // The shortest lag at which every bit from then on is known and matches the pattern,
  // inverted or not, is the measured chain length.
  function automatic bit measure(int chain, output int length, output bit inverted);
    for (int lag = 1; lag + TAIL / 2 <= cycles; lag++) begin
      bit flip;
      bit match;
      if ($isunknown(observed[chain][lag]))
        continue;
      flip = observed[chain][lag] ^ pattern[chain][0];
      match = 1;
      for (int cycle = lag; cycle <= cycles && match; cycle++)
        match = observed[chain][cycle] === (pattern[chain][cycle - lag] ^ flip);
      if (match) begin
        length = lag;
        inverted = flip;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int first_unknown(int chain, int from);
    for (int cycle = from; cycle <= cycles; cycle++)
      if ($isunknown(observed[chain][cycle]))
        return cycle;
    return -1;
  endfunction

  initial begin : watchdog
    #(64'd4000 * SLOW_PERIOD);
    $fatal(1, "scan: FAIL, time limit reached");
  end

  initial begin : shift
    int longest;
    int failures;
    int length;
    bit inverted;
    bit expected_inversion;
    string verdict;

    read_chains();
    longest = 0;
    foreach (chain_length[chain])
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    cycles = longest + TAIL;
    make_patterns();

    drive_idle();
    set_mode();
    set_resets(0);
    foreach (pattern[chain])
      scan_in[chain] = pattern[chain][0];

    // Bits go in at the falling edge and come out after each rising edge.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      foreach (pattern[chain]) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle < cycles)
          scan_in[chain] = pattern[chain][cycle];
      end
    end

    // REPORT
    failures = 0;
    $display("scan: %0d chains, %0d shift cycles, chain lengths up to %0d", $bits(scan_in), cycles, longest);
    $display("scan: chain  domain  length listed/seen  inverted listed/seen  result");
    foreach (chain_length[chain]) begin
      expected_inversion = chain_length[chain] % 2;
      if (!measure(chain, length, inverted)) begin
        int unknown;
        unknown = first_unknown(chain, chain_length[chain]);
        verdict = unknown >= 0 ? $sformatf("FAIL, unknown at scan_out in cycle %0d", unknown)
                               : "FAIL, pattern not found at scan_out";
        $display("scan: %5d  %6s  %6d/-      %3s/-    %s", chain, chain_domain[chain], chain_length[chain],
                 expected_inversion ? "yes" : "no", verdict);
        failures++;
      end else begin
        verdict = (length == chain_length[chain] && inverted == expected_inversion) ? "pass" : "FAIL";
        $display("scan: %5d  %6s  %6d/%0d  %3s/%0s  %s", chain, chain_domain[chain], chain_length[chain], length,
                 expected_inversion ? "yes" : "no", inverted ? "yes" : "no", verdict);
        if (verdict != "pass")
          failures++;
      end
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains of %0d shifted intact", $bits(scan_in), $bits(scan_in));
      $finish;
    end
    $error("scan: FAIL, %0d of %0d chains missed", failures, $bits(scan_in));
    $finish;
  end

endmodule
