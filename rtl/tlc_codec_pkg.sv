// Line formats, channel beat fields and the SEC-DED codes of the line codec.
package tlc_codec_pkg;

  // FORMATS
  localparam logic [2:0] FMT_FULL   = 3'd0;
  localparam logic [2:0] FMT_ZERO   = 3'd1;
  localparam logic [2:0] FMT_REPEAT = 3'd2;
  localparam logic [2:0] FMT_DELTA  = 3'd3;
  localparam logic [2:0] FMT_POISON = 3'd4;

  // REDUCTION CODES
  localparam logic [1:0] CODE_NONE   = 2'd0;
  localparam logic [1:0] CODE_ZERO   = 2'd1;
  localparam logic [1:0] CODE_REPEAT = 2'd2;
  localparam logic [1:0] CODE_DELTA  = 2'd3;

  // WIDTHS
  localparam int BEAT_W   = 288;
  localparam int HALF_W   = 256;
  localparam int DATA_W   = 128;
  localparam int CHECK_W  = 9;
  localparam int WORD_W   = DATA_W + CHECK_W;
  localparam int HDR_W    = 12;
  localparam int HDR_D_W  = 7;
  localparam int HDR_C_W  = 5;
  localparam int DELTA_W  = 24;

  // BEAT FIELDS
  localparam int HDR_LSB     = 0;
  localparam int TAGS_LSB    = 0;
  localparam int FMT_LSB     = 4;
  localparam int HCHK_LSB    = 7;
  localparam int B0_WORD_LSB = HDR_W;
  localparam int B0_W1_LSB   = HDR_W + WORD_W;
  localparam int B1_WORD_LSB = 0;
  localparam int B1_W1_LSB   = WORD_W;
  localparam int B0_USED     = HDR_W + 2 * WORD_W;
  localparam int B1_USED     = 2 * WORD_W;

  // HAMMING POSITIONS
  // Data bit i sits at the (i+1)-th position from 3 up that is not a power of two.
  function automatic logic [7:0] data_pos(input int index);
    logic [7:0] offset;
    if (index < 1)
      offset = 8'd3;
    else if (index < 4)
      offset = 8'd4;
    else if (index < 11)
      offset = 8'd5;
    else if (index < 26)
      offset = 8'd6;
    else if (index < 57)
      offset = 8'd7;
    else if (index < 120)
      offset = 8'd8;
    else
      offset = 8'd9;
    return 8'(index) + offset;
  endfunction

  // One data mask per check bit, and one for the overall parity.
  // The parity bit covers the data bits whose position has an even number of ones,
  // because each odd one already reaches it through the Hamming bits.
  function automatic logic [DATA_W-1:0] word_mask(input int check);
    logic [DATA_W-1:0] mask;
    logic [7:0] position;
    mask = '0;
    for (int i = 0; i < DATA_W; i++) begin
      position = data_pos(i);
      if (check < 8)
        mask[i] = position[check];
      else
        mask[i] = ~^position;
    end
    return mask;
  endfunction

  function automatic logic [HDR_D_W-1:0] header_mask(input int check);
    logic [HDR_D_W-1:0] mask;
    logic [7:0] position;
    mask = '0;
    for (int i = 0; i < HDR_D_W; i++) begin
      position = data_pos(i);
      if (check < 4)
        mask[i] = position[check];
      else
        mask[i] = ~^position;
    end
    return mask;
  endfunction

  // CHECK BITS
  function automatic logic [CHECK_W-1:0] word_check(input logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] check;
    for (int j = 0; j < CHECK_W; j++)
      check[j] = ^(data & word_mask(j));
    return check;
  endfunction

  function automatic logic [HDR_C_W-1:0] header_check(input logic [HDR_D_W-1:0] data);
    logic [HDR_C_W-1:0] check;
    for (int j = 0; j < HDR_C_W; j++)
      check[j] = ^(data & header_mask(j));
    return check;
  endfunction

  // CODEWORDS
  function automatic logic [WORD_W-1:0] word_encode(input logic [DATA_W-1:0] data);
    return {word_check(data), data};
  endfunction

  function automatic logic [HDR_W-1:0] header_encode(input logic [2:0] format, input logic [3:0] tags);
    return {header_check({format, tags}), format, tags};
  endfunction

  // SYNDROMES
  // Result is {overall parity, Hamming syndrome}.
  function automatic logic [8:0] word_syndrome(input logic [WORD_W-1:0] word);
    logic [7:0] hamming;
    for (int j = 0; j < 8; j++)
      hamming[j] = ^(word[DATA_W-1:0] & word_mask(j)) ^ word[DATA_W+j];
    return {^word, hamming};
  endfunction

  function automatic logic [4:0] header_syndrome(input logic [HDR_W-1:0] header);
    logic [3:0] hamming;
    for (int j = 0; j < 4; j++)
      hamming[j] = ^(header[HDR_D_W-1:0] & header_mask(j)) ^ header[HDR_D_W+j];
    return {^header, hamming};
  endfunction

  // SYNDROME DECODE
  // Data bits to flip for a syndrome; zero unless it names a data position.
  function automatic logic [DATA_W-1:0] word_flips(input logic [8:0] syndrome);
    logic [DATA_W-1:0] flips;
    for (int i = 0; i < DATA_W; i++)
      flips[i] = syndrome[8] & (syndrome[7:0] == data_pos(i));
    return flips;
  endfunction

  function automatic logic [HDR_D_W-1:0] header_flips(input logic [4:0] syndrome);
    logic [HDR_D_W-1:0] flips;
    for (int i = 0; i < HDR_D_W; i++)
      flips[i] = syndrome[4] & ({4'd0, syndrome[3:0]} == data_pos(i));
    return flips;
  endfunction

  // Status is {uncorrectable, corrected}. A single error is always at a real position
  // except for Hamming syndromes above 136, which only multiple errors reach.
  function automatic logic [1:0] word_status(input logic [8:0] syndrome);
    logic nonzero;
    logic beyond;
    nonzero = |syndrome[7:0];
    beyond = syndrome[7] & ((|syndrome[6:4]) | (syndrome[3] & (|syndrome[2:0])));
    return {(~syndrome[8] & nonzero) | (syndrome[8] & beyond), syndrome[8] & ~beyond};
  endfunction

  // Header syndromes above 11 are uncorrectable for the same reason.
  function automatic logic [1:0] header_status(input logic [4:0] syndrome);
    logic nonzero;
    logic beyond;
    nonzero = |syndrome[3:0];
    beyond = syndrome[3] & syndrome[2];
    return {(~syndrome[4] & nonzero) | (syndrome[4] & beyond), syndrome[4] & ~beyond};
  endfunction

endpackage
