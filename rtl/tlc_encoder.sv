// Packs drained lines into SEC-DED coded channel write beats.
module tlc_encoder
  import tlc_codec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_half,
  input  logic [255:0] in_data,
  input  logic [33:0]  in_addr,
  input  logic [3:0]   in_tags,
  input  logic         in_poison,
  input  logic [1:0]   in_code,
  input  logic         in_compress_en,
  output logic         in_ready,
  output logic         ch_wr_valid,
  output logic [33:0]  ch_wr_addr,
  output logic         ch_wr_chop,
  output logic         ch_wr_last,
  output logic [287:0] ch_wr_data,
  input  logic         ch_wr_ready
);

  // LINE STATE
  logic         waiting;             // half 0 taken, half 1 not yet
  logic         compress_q;
  logic [2:0]   format_q;
  logic [3:0]   tags_q;
  logic [33:0]  addr_q;
  logic [63:0]  base_q;              // w0 of a compressed line
  logic [71:0]  low_delta_q;         // deltas of w1..w3

  // SPARE HALF 1
  logic         spare_valid;
  logic [255:0] spare_data;

  // BEAT STAGE
  logic         beat_valid;
  logic         beat_header;
  logic         beat_last;
  logic         beat_chop;
  logic [33:0]  beat_addr;
  logic [2:0]   beat_format;
  logic [3:0]   beat_tags;
  logic [255:0] beat_data;

  // OUTPUT STAGE
  logic [285:0] out_data;

  logic         out_free;
  logic         spare_load;
  logic         line_clk;
  logic         spare_clk;
  logic         beat_free;
  logic         take_first;
  logic         take_second;
  logic         second_to_beat;
  logic         spare_to_beat;
  logic         compress;
  logic [255:0] second_data;
  logic [255:0] payload;
  logic [71:0]  low_delta;
  logic [95:0]  high_delta;

  // HANDSHAKES
  // Half 1 is always taken once half 0 is in, so in_ready stays high while it is awaited.
  assign out_free = !ch_wr_valid || ch_wr_ready;
  assign beat_free = !beat_valid || out_free;
  assign in_ready = waiting || (!spare_valid && beat_free);
  assign take_first = in_valid && !in_half && !waiting && !spare_valid && beat_free;
  assign take_second = in_valid && in_half && waiting;
  assign second_to_beat = take_second && beat_free;
  assign spare_to_beat = spare_valid && beat_free;

  assign compress = in_compress_en && (in_code != CODE_NONE) && !(|in_tags) && !in_poison;

  // LINE STATE
  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 1'b0;
    else if (take_first)
      waiting <= 1'b1;
    else if (take_second)
      waiting <= 1'b0;
  end

  always_comb begin
    for (int i = 1; i < 4; i++)
      low_delta[DELTA_W*(i-1) +: DELTA_W] = in_data[64*i +: DELTA_W] - in_data[DELTA_W-1:0];
  end

  tlc_icg u_line_gate (
    .clk     (clk),
    .en      (take_first),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    compress_q <= compress;
    format_q <= in_poison ? FMT_POISON : compress ? {1'b0, in_code} : FMT_FULL;
    tags_q <= in_poison ? 4'd0 : in_tags;
    addr_q <= in_addr;
    base_q <= in_data[63:0];
    low_delta_q <= low_delta;
  end

  // SPARE HALF 1
  always_ff @(posedge clk) begin
    if (!rst_n)
      spare_valid <= 1'b0;
    else if (take_second && !beat_free)
      spare_valid <= 1'b1;
    else if (beat_free)
      spare_valid <= 1'b0;
  end

  assign spare_load = take_second && !beat_free;

  tlc_icg u_spare_gate (
    .clk     (clk),
    .en      (spare_load),
    .test_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // COMPRESSED PAYLOAD
  // ZERO and REPEAT lines have zero deltas and ZERO a zero w0, so one packing serves all three codes.
  assign second_data = spare_valid ? spare_data : in_data;

  always_comb begin
    for (int i = 0; i < 4; i++)
      high_delta[DELTA_W*i +: DELTA_W] = second_data[64*i +: DELTA_W] - base_q[DELTA_W-1:0];
  end

  assign payload = {24'd0, high_delta, low_delta_q, base_q};

  // BEAT STAGE
  // The beat and output stages load on nearly every cycle of a stream, so they keep their
  // enables. The output stage's enable also follows ch_wr_ready, late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (beat_free)
      beat_valid <= (take_first && !compress) || second_to_beat || spare_valid;
  end

  always_ff @(posedge clk) begin
    if (take_first && !compress) begin
      beat_header <= 1'b1;
      beat_last <= 1'b0;
      beat_chop <= 1'b0;
      beat_addr <= in_addr;
      beat_format <= in_poison ? FMT_POISON : FMT_FULL;
      beat_tags <= in_poison ? 4'd0 : in_tags;
      beat_data <= in_data;
    end else if (second_to_beat || spare_to_beat) begin
      beat_header <= compress_q;
      beat_last <= 1'b1;
      beat_chop <= compress_q;
      beat_addr <= addr_q;
      beat_format <= format_q;
      beat_tags <= tags_q;
      beat_data <= compress_q ? payload : second_data;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      ch_wr_valid <= 1'b0;
    else if (out_free)
      ch_wr_valid <= beat_valid;
  end

  // Chop and last qualify the beat on the channel, so they leave reset at 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_wr_chop <= 1'b0;
      ch_wr_last <= 1'b0;
    end else if (out_free && beat_valid) begin
      ch_wr_chop <= beat_chop;
      ch_wr_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && beat_valid) begin
      ch_wr_addr <= beat_addr;
      if (beat_header)
        out_data <= {word_encode(beat_data[255:128]), word_encode(beat_data[127:0]), header_encode(beat_format, beat_tags)};
      else
        out_data <= {12'd0, word_encode(beat_data[255:128]), word_encode(beat_data[127:0])};
    end
  end

  assign ch_wr_data = {2'd0, out_data};

endmodule
