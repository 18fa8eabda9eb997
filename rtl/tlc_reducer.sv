// Classifies a fabric write line as ZERO, REPEAT, DELTA or none while its beats arrive.
module tlc_reducer
  import tlc_codec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_tag,
  input  logic         beat_poison,
  output logic         code_valid,
  output logic [1:0]   code
);

  logic [63:0] word [4];
  logic [63:0] base_q;          // w0 of the line
  logic [63:0] offset_q;        // 2^23 - w0
  logic        zero_q;          // beat 0 partial results
  logic        repeat_q;
  logic        delta_q;
  logic        plain_q;         // no tag and no poison on beat 0
  logic        first_clk;
  logic [63:0] first_difference [4];
  logic [3:0]  first_equal;
  logic [3:0]  first_near;
  logic [3:0]  second_equal;
  logic [3:0]  second_near;
  logic        zero;
  logic [1:0]  code_d;

  // WORD COMPARES
  // Beat 0 is compared with its own w0 and beat 1 with the held one, by separate logic, so that
  // beat_last only selects results.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word[i] = beat_data[64*i +: 64];
      first_difference[i] = word[i] - word[0];
      first_equal[i] = word[i] == word[0];
      second_equal[i] = word[i] == base_q;
      first_near[i] = (&first_difference[i][63:DELTA_W-1]) | ~(|first_difference[i][63:DELTA_W-1]);
      second_near[i] = sum_fits(word[i], offset_q);
    end
  end

  // Beat 1 decides the code in the same cycle, so its range check avoids a 64-bit carry.
  // wi - w0 fits a delta exactly when bits 63:24 of wi + (2^23 - w0) are zero. With the low
  // carry known, each upper sum bit is zero when a ^ b equals the carry a[i-1] | b[i-1].
  function automatic logic sum_fits(input logic [63:0] a, input logic [63:0] b);
    logic [DELTA_W:0] low;
    logic [63:DELTA_W] zero_bit;
    low = {1'b0, a[DELTA_W-1:0]} + {1'b0, b[DELTA_W-1:0]};
    zero_bit[DELTA_W] = ~(a[DELTA_W] ^ b[DELTA_W] ^ low[DELTA_W]);
    for (int i = DELTA_W + 1; i < 64; i++)
      zero_bit[i] = ~(a[i] ^ b[i] ^ (a[i-1] | b[i-1]));
    return &zero_bit;
  endfunction

  assign zero = ~(|beat_data);

  // BEAT 0 RESULTS
  tlc_icg u_first_gate (
    .clk     (clk),
    .en      (beat_valid && !beat_last),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    base_q <= word[0];
    offset_q <= 64'(1 << (DELTA_W - 1)) - word[0];
    zero_q <= zero;
    repeat_q <= &first_equal;
    delta_q <= &first_near;
    plain_q <= ~(|beat_tag) & ~beat_poison;
  end

  // LINE CODE
  always_comb begin
    if (!plain_q || (|beat_tag))
      code_d = CODE_NONE;
    else if (zero_q && zero)
      code_d = CODE_ZERO;
    else if (repeat_q && (&second_equal))
      code_d = CODE_REPEAT;
    else if (delta_q && (&second_near))
      code_d = CODE_DELTA;
    else
      code_d = CODE_NONE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      code_valid <= 1'b0;
    else
      code_valid <= beat_valid && beat_last;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last)
      code <= code_d;
  end

endmodule
