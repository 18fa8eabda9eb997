// Drain: takes complete entries of both banks, each bank in order, to the encoder.
module tlc_drain
  import tlc_chan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bist,
  input  logic               compress_en,

  // BANK CANDIDATES
  input  logic [1:0]         cand_valid,
  input  logic [ENTRY_W-1:0] cand_entry [2],
  output logic [1:0]         pick_req,
  input  logic [1:0]         pick_grant,
  output logic [1:0]         data_req,
  output logic [ENTRY_W-1:0] data_entry [2],
  output logic [1:0]         data_word,
  input  logic [1:0]         data_grant,
  input  logic [255:0]       d_rd [2],
  input  logic [TW_W-1:0]    t_rd [2],

  // READ MISS HOLD
  output logic [33:0]        hold_addr,
  input  logic               hold,

  // ENCODER
  output logic               enc_valid,
  output logic               enc_half,
  output logic [255:0]       enc_data,
  output logic [33:0]        enc_addr,
  output logic [3:0]         enc_tags,
  output logic               enc_poison,
  output logic [1:0]         enc_code,
  output logic               enc_compress_en,
  input  logic               enc_ready,

  // CHANNEL ACCEPT
  input  logic               ch_wr_valid,
  input  logic               ch_wr_ready,
  input  logic               ch_wr_last,
  output logic [1:0]         accept
);

  localparam int LINES = 4;

  // PICKED LINES
  logic               line_bank [LINES];
  logic [ENTRY_W-1:0] line_entry [LINES];
  logic [TW_W-1:0]    line_info [LINES];
  logic [LINES-1:0]   line_sent0;       // half 0 taken by the encoder
  logic [1:0]         head;
  logic [1:0]         tail;
  logic [2:0]         count;
  logic [1:0]         w0_line;          // next line whose word 0 is read
  logic [1:0]         w1_line;
  logic [2:0]         w0_pending;       // lines picked whose word 0 is not read yet
  logic [2:0]         w1_pending;       // lines whose word 0 is read and word 1 not

  // WORD REGISTERS
  // Word 0 has two places so that its reads never wait for the encoder's ready.
  logic [1:0]         w0_count;
  logic               w0_rp;
  logic               w0_wp;
  logic               w1_valid;
  logic               w0_cap;
  logic               w1_cap;
  logic               w0_cap_bank;
  logic               w1_cap_bank;
  logic [255:0]       w0_data [2];
  logic [255:0]       w1_data;
  logic [1:0]         w0_clk;
  logic               w1_clk;
  logic               info_cap;
  logic [1:0]         info_cap_line;
  logic               info_cap_bank;

  // ACCEPT ORDER
  logic [3:0]         order;            // bank of each line the encoder holds, oldest at bit 0
  logic [2:0]         order_count;
  logic               accepted;

  logic               pick_bank;
  logic               last_bank;        // bank of the last pick
  logic               pick_any;
  logic               picked;
  logic               w0_found;
  logic               w1_found;
  logic               w0_free;
  logic               w1_free;
  logic [1:0]         w0_go;
  logic [1:0]         w1_go;
  logic               send0;
  logic               send1;
  logic               take0;
  logic               pop;

  // PICK
  // Each bank offers its oldest undrained entry. When both do, the banks take turns, because
  // a bank's port gives the drain only every other cycle while writes stream in.
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_bank <= 1'b1;
    else if (picked)
      last_bank <= pick_bank;
  end

  assign pick_bank = cand_valid[1] && !(cand_valid[0] && last_bank);
  assign pick_any = |cand_valid && !bist && count != 3'(LINES);
  assign pick_req = {pick_any && pick_bank, pick_any && !pick_bank};
  assign picked = |pick_grant;

  always_ff @(posedge clk) begin
    if (picked) begin
      line_bank[tail] <= pick_bank;
      line_entry[tail] <= cand_entry[pick_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      info_cap <= 1'b0;
    else
      info_cap <= picked;
  end

  always_ff @(posedge clk) begin
    info_cap_line <= tail;
    info_cap_bank <= pick_bank;
  end

  for (genvar k = 0; k < LINES; k++) begin : g_info
    logic            info_clk;
    logic [TW_W-1:0] info_q;

    tlc_icg u_gate (
      .clk     (clk),
      .en      (info_cap && info_cap_line == 2'(k)),
      .test_en (scan_en),
      .gclk    (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_q <= t_rd[info_cap_bank];
    end

    assign line_info[k] = info_q;
  end

  // WORD READS
  // A word is read only when its register is free in the cycle the data arrives.
  // Words are read in line order, so two pointers follow the picks.
  assign w0_found = w0_pending != 3'd0;
  assign w1_found = w1_pending != 3'd0;

  assign w0_free = 2'(w0_cap) + w0_count < 2'd2;
  assign w1_free = !w1_cap && (!w1_valid || send1);

  always_comb begin
    w0_go = '0;
    w1_go = '0;
    data_req = '0;
    for (int b = 0; b < 2; b++) begin
      data_entry[b] = line_entry[w0_line];
      data_word[b] = 1'b0;
      if (w1_found && w1_free && line_bank[w1_line] == 1'(b)) begin
        data_req[b] = 1'b1;
        data_entry[b] = line_entry[w1_line];
        data_word[b] = 1'b1;
        w1_go[b] = data_grant[b];
      end else if (w0_found && w0_free && line_bank[w0_line] == 1'(b)) begin
        data_req[b] = 1'b1;
        w0_go[b] = data_grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_cap <= 1'b0;
      w1_cap <= 1'b0;
      w0_count <= '0;
      w0_rp <= 1'b0;
      w0_wp <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      w0_cap <= |w0_go;
      w1_cap <= |w1_go;
      w0_count <= w0_count + 2'(w0_cap) - 2'(take0);
      if (w0_cap)
        w0_wp <= !w0_wp;
      if (take0)
        w0_rp <= !w0_rp;
      w1_valid <= w1_cap || (w1_valid && !send1);
    end
  end

  always_ff @(posedge clk) begin
    w0_cap_bank <= w0_go[1];
    w1_cap_bank <= w1_go[1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_w0
    tlc_icg u_w0_gate (
      .clk     (clk),
      .en      (w0_cap && w0_wp == 1'(i)),
      .test_en (scan_en),
      .gclk    (w0_clk[i])
    );

    logic [255:0] store;

    always_ff @(posedge w0_clk[i]) begin
      store <= d_rd[w0_cap_bank];
    end

    assign w0_data[i] = store;
  end

  tlc_icg u_w1_gate (
    .clk     (clk),
    .en      (w1_cap),
    .test_en (scan_en),
    .gclk    (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_data <= d_rd[w1_cap_bank];
  end

  // ENCODER FEED
  // Only the oldest line talks to the encoder, so half 1 always follows its own half 0.
  assign hold_addr = line_info[head][33:0];
  assign send0 = count != 3'd0 && !line_sent0[head] && !(info_cap && info_cap_line == head) &&
                 w0_count != 2'd0 && !hold && order_count != 3'd4;
  assign send1 = count != 3'd0 && line_sent0[head] && w1_valid;
  assign take0 = send0 && enc_ready;
  assign pop = send1;

  assign enc_valid = send0 || send1;
  assign enc_half = send1;
  assign enc_data = send1 ? w1_data : w0_data[w0_rp];
  assign enc_addr = line_info[head][33:0];
  assign enc_tags = line_info[head][TW_TAGS_LSB +: 4];
  assign enc_code = line_info[head][TW_CODE_LSB +: 2];
  assign enc_poison = line_info[head][TW_POISON];
  assign enc_compress_en = compress_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      w0_line <= '0;
      w1_line <= '0;
      w0_pending <= '0;
      w1_pending <= '0;
      line_sent0 <= '0;
    end else begin
      if (picked)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      count <= count + 3'(picked) - 3'(pop);
      if (|w0_go)
        w0_line <= w0_line + 1'b1;
      if (|w1_go)
        w1_line <= w1_line + 1'b1;
      w0_pending <= w0_pending + 3'(picked) - 3'(|w0_go);
      w1_pending <= w1_pending + 3'(|w0_go) - 3'(|w1_go);
      for (int k = 0; k < LINES; k++) begin
        if (picked && tail == 2'(k))
          line_sent0[k] <= 1'b0;
        else if (take0 && head == 2'(k))
          line_sent0[k] <= 1'b1;
      end
    end
  end

  // ACCEPT ORDER
  // The channel takes lines in the order the encoder got them, which tells whose entry to close.
  always_ff @(posedge clk) begin
    if (!rst_n)
      accepted <= 1'b0;
    else
      accepted <= ch_wr_valid && ch_wr_ready && ch_wr_last;
  end

  assign accept = {accepted && order[0], accepted && !order[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      order_count <= '0;
    end else begin
      if (accepted)
        order <= {1'b0, order[3:1]};
      if (take0)
        order[2'(order_count - 3'(accepted))] <= line_bank[head];
      order_count <= order_count + 3'(take0) - 3'(accepted);
    end
  end

endmodule
