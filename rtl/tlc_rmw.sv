// Two-line refill buffer for tag update reads and in-bank line copies.
module tlc_rmw
  import tlc_chan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // RESERVATION
  output logic               slot_free,
  output logic               free_slot,
  input  logic               reserve,
  input  logic               reserve_bank,
  input  logic               reserve_copy,
  input  logic [ENTRY_W-1:0] reserve_dst,
  input  logic [ENTRY_W-1:0] reserve_src,
  input  logic [33:0]        reserve_addr,
  input  logic [3:0]         reserve_tags,
  output logic               copy_done,

  // TAG UPDATE WRITE IN PROGRESS
  input  logic               tu_writing,
  input  logic               tu_bank,
  input  logic [ENTRY_W-1:0] tu_target,

  // DECODER
  input  logic               dec_valid,
  input  logic               dec_last,
  input  logic [8:0]         dec_id,
  input  logic [255:0]       dec_data,
  input  logic               dec_poison,

  // BANK ACCESS
  output logic [1:0]         data_req,
  output logic               data_we,
  output logic [5:0]         data_addr,
  output logic [255:0]       data_wd,
  input  logic [1:0]         data_grant,
  output logic [1:0]         tag_req,
  output logic               tag_we,
  output logic [ENTRY_W-1:0] tag_entry,
  output logic [TW_W-1:0]    tag_wd,
  input  logic [1:0]         tag_grant,
  input  logic [255:0]       d_rd [2],
  input  logic [TW_W-1:0]    t_rd [2],
  output logic [1:0]         fill,
  output logic [1:0]         done,
  output logic [ENTRY_W-1:0] fill_entry,
  output logic [ENTRY_W-1:0] done_entry,
  output logic [1:0]         hold,
  output logic [ENTRY_W-1:0] hold_entry
);

  localparam logic [1:0] FREE  = 2'd0;
  localparam logic [1:0] WAIT  = 2'd1;   // channel read outstanding
  localparam logic [1:0] COPY  = 2'd2;   // reading the source entry
  localparam logic [1:0] WRITE = 2'd3;   // writing the target entry

  // SLOTS
  logic [1:0]         phase [2];
  logic               copy [2];
  logic               bank [2];
  logic [ENTRY_W-1:0] dst [2];
  logic [ENTRY_W-1:0] src [2];
  logic [33:0]        addr [2];
  logic [3:0]         tags [2];
  logic [1:0]         code [2];
  logic               poison [2];
  logic               got0 [2];
  logic [1:0]         read_done [2];    // source words read
  logic               tag_read [2];
  logic [1:0]         write_done [2];   // target words written
  logic               tag_written [2];
  logic [255:0]       word [2][2];
  logic [1:0]         word_clk [2];

  // SOURCE CAPTURE
  logic               cap_data;
  logic               cap_word;
  logic               cap_tag;
  logic               cap_slot;
  logic               cap_bank;

  logic               active;
  logic               busy;
  logic               need_tag;
  logic               blocked;
  logic               rx_hit [2];
  logic               data_go;
  logic               tag_go;
  logic               finish;
  logic               copier;
  logic [1:0]         word_load [2];
  logic [255:0]       word_in [2][2];

  // RESERVATION
  assign slot_free = phase[0] == FREE || phase[1] == FREE;
  assign free_slot = phase[0] != FREE;

  // ACTIVE SLOT
  // One slot at a time works on the banks, slot 0 first when both have work.
  assign busy = phase[0] == COPY || phase[0] == WRITE;
  assign active = busy ? 1'b0 : 1'b1;
  assign need_tag = copy[active] || poison[active];
  assign blocked = tu_writing && tu_bank == bank[active] && tu_target == dst[active];

  always_comb begin
    data_req = '0;
    tag_req = '0;
    data_we = 1'b0;
    tag_we = 1'b0;
    data_addr = {src[active], 1'b0};
    tag_entry = src[active];
    if (phase[active] == COPY) begin
      data_req[bank[active]] = read_done[active] != 2'b11;
      data_addr = {src[active], read_done[active][0]};
      tag_req[bank[active]] = !tag_read[active];
    end else if (phase[active] == WRITE && !blocked) begin
      data_req[bank[active]] = write_done[active] != 2'b11;
      data_we = 1'b1;
      data_addr = {dst[active], write_done[active][0]};
      tag_req[bank[active]] = need_tag && !tag_written[active];
      tag_we = 1'b1;
      tag_entry = dst[active];
    end
  end

  assign data_wd = word[active][write_done[active][0]];
  assign tag_wd = copy[active] ? tag_word(addr[active], tags[active], code[active], poison[active]) :
                                 tag_word(addr[active], 4'd0, 2'd0, 1'b1);
  assign data_go = data_grant[bank[active]];
  assign tag_go = tag_grant[bank[active]];

  // The target is complete when its last access is granted.
  assign finish = phase[active] == WRITE && !blocked &&
                  (write_done[active] == 2'b11 || (write_done[active] == 2'b01 && data_go)) &&
                  (!need_tag || tag_written[active] || tag_go);

  // The bank learns of a finished slot one cycle later, off the arbitration path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      copy_done <= 1'b0;
    end else begin
      done <= {finish && bank[active], finish && !bank[active]};
      copy_done <= finish && copy[active];
    end
  end

  always_ff @(posedge clk) begin
    done_entry <= dst[active];
  end

  // The source of a copy stays allocated until its words and tag word are captured.
  assign copier = phase[1] == COPY;
  assign hold = {phase[copier] == COPY && bank[copier], phase[copier] == COPY && !bank[copier]};
  assign hold_entry = src[copier];

  // CHANNEL DATA
  // Refill data is taken only by a slot waiting for exactly that entry. Anything else is dropped.
  always_comb begin
    for (int s = 0; s < 2; s++)
      rx_hit[s] = dec_valid && dec_id[8] && dec_id[7] == 1'(s) && phase[s] == WAIT &&
                  dec_id[6:5] == {bank[s], 1'b0} && dec_id[4:0] == dst[s];
  end

  assign fill = {rx_hit[0] && !dec_last && bank[0] || rx_hit[1] && !dec_last && bank[1],
                 rx_hit[0] && !dec_last && !bank[0] || rx_hit[1] && !dec_last && !bank[1]};
  assign fill_entry = rx_hit[1] ? dst[1] : dst[0];

  // SOURCE CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_data <= 1'b0;
      cap_tag <= 1'b0;
    end else begin
      cap_data <= phase[active] == COPY && data_go;
      cap_tag <= phase[active] == COPY && tag_go;
    end
  end

  always_ff @(posedge clk) begin
    cap_word <= read_done[active][0];
    cap_slot <= active;
    cap_bank <= bank[active];
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        phase[s] <= FREE;
      end else if (reserve && free_slot == 1'(s)) begin
        phase[s] <= reserve_copy ? COPY : WAIT;
        poison[s] <= 1'b0;
        got0[s] <= 1'b0;
        read_done[s] <= '0;
        tag_read[s] <= 1'b0;
        write_done[s] <= '0;
        tag_written[s] <= 1'b0;
      end else begin
        if (rx_hit[s] && !dec_last) begin
          got0[s] <= 1'b1;
          poison[s] <= dec_poison;
        end
        if (rx_hit[s] && dec_last && got0[s])
          phase[s] <= WRITE;
        if (active == 1'(s) && phase[s] == COPY) begin
          if (data_go)
            read_done[s] <= {read_done[s][0], 1'b1};
          if (tag_go)
            tag_read[s] <= 1'b1;
        end
        if (cap_tag && cap_slot == 1'(s)) begin
          code[s] <= t_rd[cap_bank][TW_CODE_LSB +: 2];
          poison[s] <= t_rd[cap_bank][TW_POISON];
        end
        if (phase[s] == COPY && read_done[s] == 2'b11 && tag_read[s] && !cap_data && !cap_tag)
          phase[s] <= WRITE;
        if (active == 1'(s) && phase[s] == WRITE && !blocked) begin
          if (data_go)
            write_done[s] <= {write_done[s][0], 1'b1};
          if (tag_go)
            tag_written[s] <= 1'b1;
          if (finish)
            phase[s] <= FREE;
        end
      end
    end
  end

  // SLOT FIELDS
  for (genvar s = 0; s < 2; s++) begin : g_fields
    logic               fields_clk;
    logic               copy_q;
    logic               bank_q;
    logic [ENTRY_W-1:0] dst_q;
    logic [ENTRY_W-1:0] src_q;
    logic [33:0]        addr_q;
    logic [3:0]         tags_q;

    tlc_icg u_gate (
      .clk     (clk),
      .en      (reserve && free_slot == 1'(s)),
      .test_en (scan_en),
      .gclk    (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      copy_q <= reserve_copy;
      bank_q <= reserve_bank;
      dst_q <= reserve_dst;
      src_q <= reserve_src;
      addr_q <= reserve_addr;
      tags_q <= reserve_tags;
    end

    assign copy[s] = copy_q;
    assign bank[s] = bank_q;
    assign dst[s] = dst_q;
    assign src[s] = src_q;
    assign addr[s] = addr_q;
    assign tags[s] = tags_q;
  end

  // LINE STORE
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      word_load[s][0] = (rx_hit[s] && !dec_last) || (cap_data && cap_slot == 1'(s) && !cap_word);
      word_load[s][1] = (rx_hit[s] && dec_last) || (cap_data && cap_slot == 1'(s) && cap_word);
      word_in[s][0] = rx_hit[s] ? dec_data : d_rd[cap_bank];
      word_in[s][1] = rx_hit[s] ? dec_data : d_rd[cap_bank];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar w = 0; w < 2; w++) begin : g_word
      tlc_icg u_gate (
        .clk     (clk),
        .en      (word_load[s][w]),
        .test_en (scan_en),
        .gclk    (word_clk[s][w])
      );

      logic [255:0] store;

      always_ff @(posedge word_clk[s][w]) begin
        store <= word_in[s][w];
      end

      assign word[s][w] = store;
    end
  end

endmodule
