// Decoder outputs with the data word seen only while it is valid, as its readers see it.
module tlc_dec_valid_data (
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

  logic [255:0] data;

  tlc_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ch_rx_valid    (ch_rx_valid),
    .ch_rx_id       (ch_rx_id),
    .ch_rx_last     (ch_rx_last),
    .ch_rx_data     (ch_rx_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_id         (out_id),
    .out_data       (data),
    .out_tags       (out_tags),
    .out_poison     (out_poison),
    .out_corr       (out_corr),
    .out_uncorr     (out_uncorr),
    .out_fmt_poison (out_fmt_poison)
  );

  assign out_data = out_valid ? data : '0;

endmodule
