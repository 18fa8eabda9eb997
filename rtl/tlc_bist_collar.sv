// Test access, compare and first-fail record for the four SRAMs of a partition.
module tlc_bist_collar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic         cmd_read,
  input  logic [5:0]   cmd_addr,
  input  logic [1:0]   cmd_bg,
  input  logic         cmd_inv,
  input  logic         d0_ce,
  input  logic         d0_we,
  input  logic [5:0]   d0_addr,
  input  logic [255:0] d0_wd,
  input  logic         t0_ce,
  input  logic         t0_we,
  input  logic [4:0]   t0_addr,
  input  logic [45:0]  t0_wd,
  input  logic         d1_ce,
  input  logic         d1_we,
  input  logic [5:0]   d1_addr,
  input  logic [255:0] d1_wd,
  input  logic         t1_ce,
  input  logic         t1_we,
  input  logic [4:0]   t1_addr,
  input  logic [45:0]  t1_wd,
  output logic [255:0] d0_rd,
  output logic [45:0]  t0_rd,
  output logic [255:0] d1_rd,
  output logic [45:0]  t1_rd,
  output logic         fail,
  output logic [1:0]   rec_macro,
  output logic [5:0]   rec_addr,
  output logic [7:0]   rec_bit
);

  // COMMAND STAGE
  logic         mode_q;
  logic         cmd_valid_q;
  logic         cmd_write_q;
  logic         cmd_read_q;
  logic [5:0]   cmd_addr_q;
  logic [1:0]   cmd_bg_q;
  logic         cmd_inv_q;

  // READ STAGE
  logic         read_q;              // macros deliver the read data this cycle
  logic         clear_q;
  logic [5:0]   read_addr_q;
  logic [1:0]   read_bg_q;
  logic         read_inv_q;

  // COMPARE STAGE
  logic         check_q;
  logic         clear_late_q;
  logic [5:0]   check_addr_q;
  logic [3:0]   miss_q;              // failing macros
  logic [7:0]   miss_bit_q [4];      // lowest failing bit of each

  logic         test_access;
  logic         test_upper;          // tag macros have no word here
  logic [255:0] test_data;
  logic [255:0] expected;
  logic [255:0] mismatch [4];
  logic [8:0]   lowest [4];
  logic [3:0]   any;

  // BIST PATTERN
  // Background 1, 2 and 3 take bit i from i[0], i[1] and i[2].
  function automatic logic [255:0] pattern(input logic [1:0] background, input logic invert);
    logic [255:0] bits;
    for (int i = 0; i < 256; i++) begin
      case (background)
        2'd0: bits[i] = invert;
        2'd1: bits[i] = invert ^ i[0];
        2'd2: bits[i] = invert ^ i[1];
        default: bits[i] = invert ^ i[2];
      endcase
    end
    return bits;
  endfunction

  // Lowest set bit as {found, index}, by a tree of pairs.
  function automatic logic [8:0] lowest_one(input logic [255:0] bits);
    logic [255:0] found;
    logic [7:0] index [256];
    found = bits;
    for (int i = 0; i < 256; i++)
      index[i] = 8'd0;
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (8'd1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // COMMAND STAGE
  // bist_mode only changes under reset, so its register needs none.
  always_ff @(posedge clk) begin
    mode_q <= bist_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_valid_q <= 1'b0;
    else
      cmd_valid_q <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cmd_write_q <= cmd_write;
      cmd_read_q <= cmd_read;
      cmd_addr_q <= cmd_addr;
      cmd_bg_q <= cmd_bg;
      cmd_inv_q <= cmd_inv;
    end
  end

  assign test_access = cmd_valid_q && (cmd_write_q || cmd_read_q);
  assign test_upper = cmd_addr_q[5];
  assign test_data = pattern(cmd_bg_q, cmd_inv_q);

  // TEST MULTIPLEXERS
  tlc_sram_64x256 u_data0 (
    .clk  (clk),
    .ce   (mode_q ? test_access : d0_ce),
    .we   (mode_q ? cmd_write_q : d0_we),
    .addr (mode_q ? cmd_addr_q : d0_addr),
    .wd   (mode_q ? test_data : d0_wd),
    .rd   (d0_rd)
  );

  tlc_sram_32x46 u_tag0 (
    .clk  (clk),
    .ce   (mode_q ? test_access && !test_upper : t0_ce),
    .we   (mode_q ? cmd_write_q : t0_we),
    .addr (mode_q ? cmd_addr_q[4:0] : t0_addr),
    .wd   (mode_q ? test_data[45:0] : t0_wd),
    .rd   (t0_rd)
  );

  tlc_sram_64x256 u_data1 (
    .clk  (clk),
    .ce   (mode_q ? test_access : d1_ce),
    .we   (mode_q ? cmd_write_q : d1_we),
    .addr (mode_q ? cmd_addr_q : d1_addr),
    .wd   (mode_q ? test_data : d1_wd),
    .rd   (d1_rd)
  );

  tlc_sram_32x46 u_tag1 (
    .clk  (clk),
    .ce   (mode_q ? test_access && !test_upper : t1_ce),
    .we   (mode_q ? cmd_write_q : t1_we),
    .addr (mode_q ? cmd_addr_q[4:0] : t1_addr),
    .wd   (mode_q ? test_data[45:0] : t1_wd),
    .rd   (t1_rd)
  );

  // READ STAGE
  // A command that neither writes nor reads clears the record, in order with the compares.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      read_q <= mode_q && cmd_valid_q && cmd_read_q && !cmd_write_q;
      clear_q <= cmd_valid_q && !cmd_read_q && !cmd_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid_q) begin
      read_addr_q <= cmd_addr_q;
      read_bg_q <= cmd_bg_q;
      read_inv_q <= cmd_inv_q;
    end
  end

  // COMPARE
  assign expected = pattern(read_bg_q, read_inv_q);
  assign mismatch[0] = d0_rd ^ expected;
  assign mismatch[1] = {210'd0, t0_rd ^ expected[45:0]};
  assign mismatch[2] = d1_rd ^ expected;
  assign mismatch[3] = {210'd0, t1_rd ^ expected[45:0]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lowest[m] = lowest_one(mismatch[m]);
      any[m] = lowest[m][8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      clear_late_q <= 1'b0;
    end else begin
      check_q <= read_q;
      clear_late_q <= clear_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      check_addr_q <= read_addr_q;
      miss_q <= {any[3] & ~read_addr_q[5], any[2], any[1] & ~read_addr_q[5], any[0]};
      for (int m = 0; m < 4; m++)
        miss_bit_q[m] <= lowest[m][7:0];
    end
  end

  // FIRST FAIL RECORD
  always_ff @(posedge clk) begin
    if (!rst_n || clear_late_q) begin
      fail <= 1'b0;
      rec_macro <= 2'd0;
      rec_addr <= 6'd0;
      rec_bit <= 8'd0;
    end else if (check_q && !fail && (|miss_q)) begin
      fail <= 1'b1;
      rec_addr <= check_addr_q;
      if (miss_q[0]) begin
        rec_macro <= 2'd0;
        rec_bit <= miss_bit_q[0];
      end else if (miss_q[1]) begin
        rec_macro <= 2'd1;
        rec_bit <= miss_bit_q[1];
      end else if (miss_q[2]) begin
        rec_macro <= 2'd2;
        rec_bit <= miss_bit_q[2];
      end else begin
        rec_macro <= 2'd3;
        rec_bit <= miss_bit_q[3];
      end
    end
  end

endmodule
