// Corrects, decodes and expands channel read lines with a fixed latency.
module tlc_decoder
  import tlc_codec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ch_rx_valid,
  input  logic [8:0]   ch_rx_id,
  input  logic         ch_rx_last,
  input  logic [287:0] ch_rx_data,
  output logic         out_valid,
  output logic         out_last,
  output logic [8:0]   out_id,
  output logic [255:0] out_data,
  output logic [1:0]   out_tags,
  output logic         out_poison,
  output logic         out_corr,
  output logic         out_uncorr,
  output logic         out_fmt_poison
);

  // PORT STAGE
  logic         port_valid;
  logic         port_last;
  logic [8:0]   port_id;
  logic [285:0] port_data;

  // SYNDROME STAGE
  logic         syn_valid;
  logic         syn_last;
  logic [8:0]   syn_id;
  logic [255:0] syn_data;
  logic [6:0]   syn_header;
  logic [4:0]   syn_header_syndrome;
  logic [8:0]   syn_syndrome [2];

  // CORRECTION STAGE
  logic         fix_valid;
  logic         fix_last;
  logic [8:0]   fix_id;
  logic [255:0] fix_data;
  logic [2:0]   fix_format;
  logic [3:0]   fix_tags;
  logic         fix_header_corr;
  logic         fix_header_uncorr;
  logic         fix_word_corr;
  logic         fix_word_uncorr;

  // HELD PAYLOAD
  logic         hold_compressed;
  logic [1:0]   hold_tags;           // tags 2 and 3 of the line
  logic [63:0]  hold_base;
  logic [95:0]  hold_delta;          // deltas of w4..w7

  logic [WORD_W-1:0] word [2];
  logic [1:0]   word_state [2];
  logic [HDR_D_W-1:0] header;
  logic [1:0]   header_state;
  logic         reserved;
  logic         compressed;
  logic         header_poison;
  logic         syn_corr;
  logic         syn_uncorr;
  logic         line_uncorr;
  logic [63:0]  base;
  logic [167:0] delta;               // deltas of w1..w7
  logic [255:0] low_words;
  logic [255:0] high_words;
  logic         hold_load;
  logic         hold_clk;

  // PORT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= ch_rx_valid;
  end

  // The beat is taken every cycle and read only under port_valid. As an enable, ch_rx_valid
  // fanned out to about 300 flops right behind the pin and missed the cluster's channel budget.
  always_ff @(posedge clk) begin
    port_last <= ch_rx_last;
    port_id <= ch_rx_id;
    port_data <= ch_rx_data[285:0];
  end

  // SYNDROME STAGE
  // The stages load on nearly every cycle of a stream, so they keep their enables.
  assign word[0] = port_last ? port_data[B1_WORD_LSB +: WORD_W] : port_data[B0_WORD_LSB +: WORD_W];
  assign word[1] = port_last ? port_data[B1_W1_LSB +: WORD_W] : port_data[B0_W1_LSB +: WORD_W];

  always_ff @(posedge clk) begin
    if (!rst_n)
      syn_valid <= 1'b0;
    else
      syn_valid <= port_valid;
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      syn_last <= port_last;
      syn_id <= port_id;
      syn_data <= {word[1][DATA_W-1:0], word[0][DATA_W-1:0]};
      syn_header <= port_data[HDR_D_W-1:0];
      syn_header_syndrome <= header_syndrome(port_data[HDR_W-1:0]);
      syn_syndrome[0] <= word_syndrome(word[0]);
      syn_syndrome[1] <= word_syndrome(word[1]);
    end
  end

  // CORRECTION STAGE
  assign word_state[0] = word_status(syn_syndrome[0]);
  assign word_state[1] = word_status(syn_syndrome[1]);
  assign header = syn_header ^ header_flips(syn_header_syndrome);
  assign header_state = header_status(syn_header_syndrome);
  assign reserved = header[6] & (|header[5:4]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fix_valid <= 1'b0;
    else
      fix_valid <= syn_valid;
  end

  always_ff @(posedge clk) begin
    if (syn_valid) begin
      fix_last <= syn_last;
      fix_id <= syn_id;
      fix_data <= syn_data ^ {word_flips(syn_syndrome[1]), word_flips(syn_syndrome[0])};
      fix_format <= header[6:4];
      fix_tags <= header[3:0];
      fix_header_corr <= header_state[0] & ~reserved;
      fix_header_uncorr <= header_state[1] | reserved;
      fix_word_corr <= syn_corr;
      fix_word_uncorr <= syn_uncorr;
    end
  end

  // LINE OUTCOME
  // Beat 0 is in the correction stage while beat 1 is in the syndrome stage, so beat 1's
  // errors join the line's flags before beat 0 leaves.
  assign syn_corr = word_state[0][0] | word_state[1][0];
  assign syn_uncorr = word_state[0][1] | word_state[1][1];

  assign compressed = !fix_header_uncorr && (fix_format == FMT_ZERO || fix_format == FMT_REPEAT || fix_format == FMT_DELTA);
  assign header_poison = fix_header_uncorr || fix_format == FMT_POISON;
  assign line_uncorr = fix_header_uncorr || fix_word_uncorr || (!compressed && syn_uncorr);

  // EXPANSION
  // ZERO keeps no base and REPEAT no deltas, whatever the payload holds.
  assign base = fix_format == FMT_ZERO ? 64'd0 : fix_data[63:0];
  assign delta = fix_format == FMT_DELTA ? fix_data[64 +: 7*DELTA_W] : '0;

  always_comb begin
    low_words[63:0] = base;
    for (int i = 1; i < 4; i++)
      low_words[64*i +: 64] = base + {{(64-DELTA_W){delta[DELTA_W*(i-1)+DELTA_W-1]}}, delta[DELTA_W*(i-1) +: DELTA_W]};
    for (int i = 0; i < 4; i++)
      high_words[64*i +: 64] = hold_base + {{(64-DELTA_W){hold_delta[DELTA_W*i+DELTA_W-1]}}, hold_delta[DELTA_W*i +: DELTA_W]};
  end

  assign hold_load = fix_valid && !fix_last;

  tlc_icg u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_compressed <= compressed;
    hold_tags <= header_poison ? 2'd0 : fix_tags[3:2];
    hold_base <= base;
    hold_delta <= delta[3*DELTA_W +: 4*DELTA_W];
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= fix_valid;
  end

  always_ff @(posedge clk) begin
    if (fix_valid) begin
      out_last <= fix_last;
      out_id <= fix_id;
      if (!fix_last) begin
        out_data <= compressed ? low_words : fix_data;
        out_tags <= header_poison ? 2'd0 : fix_tags[1:0];
        out_poison <= header_poison || line_uncorr;
        // Word corrections of a line with a lost header are not counted, because its
        // layout is unknown and beat 1 may be the scheduler's junk.
        out_corr <= fix_header_corr || (!fix_header_uncorr && (fix_word_corr || (!compressed && syn_corr)));
        out_uncorr <= line_uncorr;
        out_fmt_poison <= !fix_header_uncorr && fix_format == FMT_POISON;
      end else begin
        out_data <= hold_compressed ? high_words : fix_data;
        out_tags <= hold_tags;
      end
    end
  end

endmodule
