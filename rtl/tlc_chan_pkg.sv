// Entry states, tag word fields and response sources of the channel partition.
package tlc_chan_pkg;

  // ENTRY INDEX
  localparam int ENTRY_W = 5;

  // ENTRY STATES
  localparam logic [2:0] ST_EMPTY    = 3'd0;
  localparam logic [2:0] ST_FILL     = 3'd1;   // beat 0 in, beat 1 not yet accepted
  localparam logic [2:0] ST_LINE     = 3'd2;   // both beats accepted, macro writes pending
  localparam logic [2:0] ST_COMPLETE = 3'd3;
  localparam logic [2:0] ST_DRAIN    = 3'd4;   // picked, channel write not yet accepted
  localparam logic [2:0] ST_DONE     = 3'd5;   // accepted by the channel, waiting to be freed
  localparam logic [2:0] ST_RMW      = 3'd6;   // tag update waiting for its channel read
  localparam logic [2:0] ST_REFILL   = 3'd7;   // refill slot writing the line

  // TAG WORD
  localparam int TW_W        = 46;
  localparam int TW_TAGS_LSB = 34;
  localparam int TW_CODE_LSB = 38;
  localparam int TW_POISON   = 40;

  // RESPONSE SOURCES
  localparam logic [2:0] SRC_NONE = 3'd0;
  localparam logic [2:0] SRC_HIT0 = 3'd1;
  localparam logic [2:0] SRC_HIT1 = 3'd2;
  localparam logic [2:0] SRC_DEC  = 3'd3;
  localparam logic [2:0] SRC_DLY1 = 3'd4;
  localparam logic [2:0] SRC_DLY2 = 3'd5;

  function automatic logic [TW_W-1:0] tag_word(input logic [33:0] addr, input logic [3:0] tags,
                                               input logic [1:0] code, input logic poison);
    return {5'd0, poison, code, tags, addr};
  endfunction

  function automatic logic visible(input logic [2:0] state);
    return state == ST_LINE || state == ST_COMPLETE || state == ST_DRAIN || state == ST_RMW || state == ST_REFILL;
  endfunction

  function automatic logic waits(input logic [2:0] state);
    return state == ST_RMW || state == ST_REFILL;
  endfunction

endpackage
