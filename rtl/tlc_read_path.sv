// Read hits, channel read commands and the response port schedule.
module tlc_read_path
  import tlc_chan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bist,

  // LOOKUP STAGE
  input  logic               look_valid,
  input  logic               look_tu,
  input  logic [33:0]        look_addr,
  input  logic [7:0]         look_id,
  input  logic [1:0]         match_any,
  input  logic [ENTRY_W-1:0] match_entry [2],

  // PARKED READ
  output logic               park_valid,
  output logic               park_bank,
  output logic [ENTRY_W-1:0] park_entry,
  output logic               query_bank,
  output logic [ENTRY_W-1:0] query_entry,
  input  logic [2:0]         query_state,
  output logic               read_parked,

  // BANK ACCESS
  output logic [1:0]         hit_tag_req,
  output logic [1:0]         hit_data_req,
  output logic [ENTRY_W-1:0] hit_entry,
  output logic               hit_word,
  input  logic [255:0]       d_rd [2],
  input  logic [TW_W-1:0]    t_rd [2],

  // DECODER
  input  logic               ch_rx_valid,
  input  logic               ch_rx_last,
  input  logic               ch_rx_rmw,
  input  logic               dec_valid,
  input  logic               dec_last,
  input  logic [8:0]         dec_id,
  input  logic [255:0]       dec_data,
  input  logic [1:0]         dec_tags,
  input  logic               dec_poison,
  input  logic               dec_corr,
  input  logic               dec_uncorr,

  // RMW READS
  input  logic               rmw_push,
  input  logic [33:0]        rmw_addr,
  input  logic [8:0]         rmw_id,
  output logic               fifo_free,

  // DRAIN HOLD
  input  logic [33:0]        hold_addr,
  output logic               hold,

  // STATUS
  input  logic               starving,
  output logic               read_path_ok,
  output logic               read_idle,

  // FABRIC RESPONSE
  output logic               fab_rsp_valid,
  output logic [7:0]         fab_rsp_id,
  output logic [255:0]       fab_rsp_data,
  output logic [1:0]         fab_rsp_tag,
  output logic               fab_rsp_poison,
  output logic               fab_rsp_last,
  output logic               err_corr,
  output logic               err_uncorr,
  output logic               err_poison,

  // CHANNEL READ COMMAND
  output logic               ch_rd_valid,
  input  logic               ch_rd_ready,
  output logic [33:0]        ch_rd_addr,
  output logic [8:0]         ch_rd_id
);

  localparam int FIFO_DEPTH = 4;

  // LOOKUP RESULT
  logic               res_read;
  logic               res_any;
  logic               res_bank;
  logic [ENTRY_W-1:0] res_entry;
  logic [7:0]         res_id;

  // PORT SCHEDULE
  logic [2:0]         slot_src [1:6];  // source of the response beat at the port k cycles ahead
  logic [6:1]         slot_late;       // hit or delayed channel beat

  // HIT SEQUENCE
  logic               hit_bank_q;
  logic [ENTRY_W-1:0] hit_entry_q;
  logic               hit_delay;
  logic [7:0]         hit_id;
  logic [1:0]         seq;             // hit at T+3, T+4
  logic               cap;
  logic               cap_bank;
  logic [255:0]       hit_data;
  logic [3:0]         meta_tags;
  logic               meta_poison;
  logic [7:0]         meta_id;
  logic               hit_clk;

  // PARKED READ
  logic [7:0]         park_id;
  logic               inject_ok;
  logic               inject_q;

  // DELAYED CHANNEL BEATS
  logic               rx_valid_q;
  logic               rx_last_q;
  logic               rx_rmw_q;
  logic               line_q;          // beat 0 of a fabric line arrived two cycles ago
  logic               dly1_valid;
  logic [255:0]       dly1_data;
  logic [7:0]         dly1_id;
  logic [1:0]         dly1_tags;
  logic               dly1_poison;
  logic               dly1_last;
  logic               dly1_corr;
  logic               dly1_uncorr;
  logic [255:0]       dly2_data;
  logic [7:0]         dly2_id;
  logic [1:0]         dly2_tags;
  logic               dly2_poison;
  logic               dly2_last;
  logic               dly2_corr;
  logic               dly2_uncorr;
  logic               dly1_clk;
  logic               dly2_clk;
  logic               rsp_clk;

  // ERROR PULSES
  logic               rmw_corr;
  logic               rmw_uncorr;

  // READ FIFO
  logic [33:0]        fifo_addr [FIFO_DEPTH];
  logic [8:0]         fifo_id [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_valid;
  logic [1:0]         fifo_wr;
  logic [1:0]         fifo_rd;
  logic [2:0]         fifo_count;
  logic [9:0]         outstanding;

  logic               look_bank;
  logic               read_now;
  logic               hit_new;
  logic               park_new;
  logic               miss_new;
  logic               inject;
  logic               hit_delay_new;
  logic               hit_bank;
  logic               hit_first;
  logic [2:0]         line_start;
  logic               line_next;
  logic [2:0]         line_src;
  logic [5:3]         busy;
  logic [2:0]         next_src [1:6];
  logic [6:1]         next_late;
  logic               schedule_ok;
  logic               w0_now;
  logic               w1_now;
  logic [2:0]         src;
  logic [255:0]       sel_data;
  logic [7:0]         sel_id;
  logic [1:0]         sel_tags;
  logic               sel_poison;
  logic               sel_last;
  logic               sel_corr;
  logic               sel_uncorr;
  logic               line_beat0;
  logic               push;
  logic               pop;
  logic [2:0]         fifo_count_next;
  logic               issue;

  // LOOKUP OUTCOME
  // The youngest match is registered first and judged by its entry state a cycle later, to
  // keep the CAM path short. By then a drained entry may be closed, but its words stay put
  // until a new line is written there, and that write loses the port to this hit. A miss
  // takes its address from the lookup registers, which hold it because no fabric ready is
  // high in the cycle after a read is accepted.
  assign look_bank = look_addr[0];
  assign read_now = look_valid && !look_tu;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_read <= 1'b0;
    else
      res_read <= read_now || inject_q;
  end

  always_ff @(posedge clk) begin
    res_any <= inject_q || match_any[look_bank];
    res_bank <= inject_q ? park_bank : look_bank;
    res_entry <= inject_q ? park_entry : match_entry[look_bank];
    res_id <= inject_q ? park_id : look_id;
  end

  assign query_bank = res_read ? res_bank : park_bank;
  assign query_entry = res_read ? res_entry : park_entry;
  assign hit_new = res_read && res_any && !waits(query_state);
  assign park_new = res_read && res_any && waits(query_state);
  assign miss_new = res_read && !res_any;

  // PARKED READ
  // A read that meets a pending tag update waits here for the refill and then takes the
  // hit pipeline like a new read.
  assign inject = park_valid && !res_read && query_state == ST_COMPLETE && inject_ok;
  assign read_parked = park_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      inject_q <= 1'b0;
      inject_ok <= 1'b0;
    end else begin
      park_valid <= park_new || (park_valid && !inject);
      inject_q <= inject;
      inject_ok <= schedule_ok && !inject;
    end
  end

  always_ff @(posedge clk) begin
    if (park_new) begin
      park_bank <= res_bank;
      park_entry <= res_entry;
      park_id <= res_id;
    end
  end

  // PORT SCHEDULE
  // Hits and channel lines are placed two cycles after acceptance or arrival. A hit takes the
  // port at T+5 or T+6, a channel line at R+5, R+6 or R+7, and the hit goes first because its
  // bound is tighter.
  always_comb begin
    for (int k = 3; k <= 5; k++)
      busy[k] = slot_src[k] != SRC_NONE;
    hit_delay_new = busy[3];
    if (hit_new) begin
      busy[3] = 1'b1;
      busy[4] = 1'b1;
      busy[5] = busy[5] || hit_delay_new;
    end
    if (!busy[3] && !busy[4]) begin
      line_start = 3'd3;
      line_src = SRC_DEC;
    end else if (!busy[4] && !busy[5]) begin
      line_start = 3'd4;
      line_src = SRC_DLY1;
    end else begin
      line_start = 3'd5;
      line_src = SRC_DLY2;
    end
  end

  always_comb begin
    for (int k = 1; k < 6; k++) begin
      next_src[k] = slot_src[k + 1];
      next_late[k] = slot_late[k + 1];
    end
    next_src[6] = SRC_NONE;
    next_late[6] = 1'b0;
    if (hit_new) begin
      next_src[hit_delay_new ? 3 : 2] = SRC_HIT0;
      next_src[hit_delay_new ? 4 : 3] = SRC_HIT1;
      next_late[hit_delay_new ? 3 : 2] = 1'b1;
      next_late[hit_delay_new ? 4 : 3] = 1'b1;
    end
    if (line_q) begin
      next_src[line_start - 3'd1] = line_src;
      next_src[line_start] = line_src;
      next_late[line_start - 3'd1] = line_start != 3'd3;
      next_late[line_start] = line_start != 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 6; k++)
        slot_src[k] <= SRC_NONE;
      slot_late <= '0;
    end else begin
      for (int k = 1; k <= 6; k++)
        slot_src[k] <= next_src[k];
      slot_late <= next_late;
    end
  end

  // A read accepted next cycle is safe when nothing late holds the port from its T+4 on, the
  // read in the lookup stage is no hit, and the line that arrived last cycle will be on time.
  assign line_next = rx_valid_q && !rx_last_q && !rx_rmw_q;
  assign schedule_ok = !(|next_late[6:4]) && !inject_q && !(read_now && match_any[look_bank]) &&
                       !(line_next && (next_src[3] != SRC_NONE || next_src[4] != SRC_NONE));
  assign read_path_ok = schedule_ok && !inject && !park_valid && !park_new && !starving &&
                        fifo_count_next + 3'(read_now) < 3'(FIFO_DEPTH);

  // HIT SEQUENCE
  // Tag word and word 0 are read at T+2 unless the hit goes out at T+6, which moves the data
  // reads one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n)
      seq <= '0;
    else
      seq <= {seq[0], hit_new};
  end

  always_ff @(posedge clk) begin
    if (hit_new) begin
      hit_bank_q <= res_bank;
      hit_entry_q <= res_entry;
      hit_delay <= hit_delay_new;
      hit_id <= res_id;
    end
  end

  // The first reads go out on any match, before the entry state is known, so that the state
  // is kept off the macro pins. A read that parks wastes them.
  assign hit_first = res_read && res_any;
  assign hit_bank = hit_first ? res_bank : hit_bank_q;
  assign hit_entry = hit_first ? res_entry : hit_entry_q;
  assign w0_now = (hit_first && !hit_delay_new) || (seq[0] && hit_delay);
  assign w1_now = (seq[0] && !hit_delay) || (seq[1] && hit_delay);
  assign hit_word = w1_now;
  assign hit_tag_req = {hit_first && res_bank, hit_first && !res_bank};
  assign hit_data_req = {(w0_now || w1_now) && hit_bank, (w0_now || w1_now) && !hit_bank};

  always_ff @(posedge clk) begin
    if (!rst_n)
      cap <= 1'b0;
    else
      cap <= w0_now || w1_now;
  end

  always_ff @(posedge clk) begin
    cap_bank <= hit_bank;
  end

  tlc_icg u_hit_gate (
    .clk     (clk),
    .en      (cap),
    .test_en (scan_en),
    .gclk    (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_data <= d_rd[cap_bank];
  end

  always_ff @(posedge clk) begin
    if (seq[0]) begin
      meta_tags <= t_rd[hit_bank_q][TW_TAGS_LSB +: 4];
      meta_poison <= t_rd[hit_bank_q][TW_POISON];
      meta_id <= hit_id;
    end
  end

  // DELAYED CHANNEL BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      dly1_valid <= 1'b0;
    end else begin
      rx_valid_q <= ch_rx_valid;
      dly1_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_last_q <= ch_rx_last;
    rx_rmw_q <= ch_rx_rmw;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_q <= 1'b0;
    else
      line_q <= line_next;
  end

  tlc_icg u_dly1_gate (
    .clk     (clk),
    .en      (dec_valid),
    .test_en (scan_en),
    .gclk    (dly1_clk)
  );

  tlc_icg u_dly2_gate (
    .clk     (clk),
    .en      (dly1_valid),
    .test_en (scan_en),
    .gclk    (dly2_clk)
  );

  always_ff @(posedge dly1_clk) begin
    dly1_data <= dec_data;
    dly1_id <= dec_id[7:0];
    dly1_tags <= dec_tags;
    dly1_poison <= dec_poison;
    dly1_last <= dec_last;
    dly1_corr <= dec_corr;
    dly1_uncorr <= dec_uncorr;
  end

  always_ff @(posedge dly2_clk) begin
    dly2_data <= dly1_data;
    dly2_id <= dly1_id;
    dly2_tags <= dly1_tags;
    dly2_poison <= dly1_poison;
    dly2_last <= dly1_last;
    dly2_corr <= dly1_corr;
    dly2_uncorr <= dly1_uncorr;
  end

  // RESPONSE SELECT
  assign src = slot_src[1];

  always_comb begin
    case (src)
      SRC_HIT0, SRC_HIT1: begin
        sel_data = hit_data;
        sel_id = meta_id;
        sel_poison = meta_poison;
        sel_last = src == SRC_HIT1;
        sel_tags = meta_poison ? 2'd0 : (src == SRC_HIT1 ? meta_tags[3:2] : meta_tags[1:0]);
        sel_corr = 1'b0;
        sel_uncorr = 1'b0;
      end
      SRC_DLY1: begin
        sel_data = dly1_data;
        sel_id = dly1_id;
        sel_poison = dly1_poison;
        sel_last = dly1_last;
        sel_tags = dly1_tags;
        sel_corr = dly1_corr;
        sel_uncorr = dly1_uncorr;
      end
      SRC_DLY2: begin
        sel_data = dly2_data;
        sel_id = dly2_id;
        sel_poison = dly2_poison;
        sel_last = dly2_last;
        sel_tags = dly2_tags;
        sel_corr = dly2_corr;
        sel_uncorr = dly2_uncorr;
      end
      default: begin
        sel_data = dec_data;
        sel_id = dec_id[7:0];
        sel_poison = dec_poison;
        sel_last = dec_last;
        sel_tags = dec_tags;
        sel_corr = dec_corr;
        sel_uncorr = dec_uncorr;
      end
    endcase
  end

  assign line_beat0 = src != SRC_NONE && !sel_last;

  // RESPONSE REGISTER
  tlc_icg u_rsp_gate (
    .clk     (clk),
    .en      (src != SRC_NONE),
    .test_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    fab_rsp_data <= sel_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_valid <= 1'b0;
      err_corr <= 1'b0;
      err_uncorr <= 1'b0;
      err_poison <= 1'b0;
      rmw_corr <= 1'b0;
      rmw_uncorr <= 1'b0;
    end else begin
      fab_rsp_valid <= src != SRC_NONE;
      err_poison <= line_beat0 && sel_poison;
      err_corr <= (line_beat0 && sel_corr) || rmw_corr;
      err_uncorr <= (line_beat0 && sel_uncorr) || rmw_uncorr;
      rmw_corr <= (rmw_corr && line_beat0 && sel_corr) || (dec_valid && !dec_last && dec_id[8] && dec_corr);
      rmw_uncorr <= (rmw_uncorr && line_beat0 && sel_uncorr) || (dec_valid && !dec_last && dec_id[8] && dec_uncorr);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_id <= '0;
      fab_rsp_tag <= '0;
      fab_rsp_poison <= 1'b0;
      fab_rsp_last <= 1'b0;
    end else if (src != SRC_NONE) begin
      fab_rsp_id <= sel_id;
      fab_rsp_tag <= sel_tags;
      fab_rsp_poison <= sel_poison;
      fab_rsp_last <= sel_last;
    end
  end

  // READ FIFO
  assign push = miss_new || rmw_push;
  assign issue = !bist && (!ch_rd_valid || ch_rd_ready);
  assign pop = issue && fifo_count != 3'd0;
  assign fifo_count_next = fifo_count + 3'(push) - 3'(pop);
  assign fifo_free = fifo_count != 3'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
      fifo_valid <= '0;
    end else begin
      if (push)
        fifo_wr <= fifo_wr + 1'b1;
      if (pop)
        fifo_rd <= fifo_rd + 1'b1;
      fifo_count <= fifo_count_next;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (push && fifo_wr == 2'(i))
          fifo_valid[i] <= 1'b1;
        else if (pop && fifo_rd == 2'(i))
          fifo_valid[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic        entry_clk;
    logic [33:0] addr_q;
    logic [8:0]  id_q;

    tlc_icg u_gate (
      .clk     (clk),
      .en      (push && fifo_wr == 2'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= rmw_push ? rmw_addr : look_addr;
      id_q <= rmw_push ? rmw_id : {1'b0, look_id};
    end

    assign fifo_addr[i] = addr_q;
    assign fifo_id[i] = id_q;
  end

  // CHANNEL READ COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n)
      ch_rd_valid <= 1'b0;
    else if (issue)
      ch_rd_valid <= fifo_count != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ch_rd_addr <= fifo_addr[fifo_rd];
      ch_rd_id <= fifo_id[fifo_rd];
    end
  end

  // A return nobody asked for (a stale refill after a reset) must not wrap the count.
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 10'(ch_rd_valid && ch_rd_ready) -
                     10'(rx_valid_q && !rx_last_q && outstanding != 10'd0);
  end

  assign read_idle = fifo_count == 3'd0 && !ch_rd_valid && outstanding == 10'd0;

  // DRAIN HOLD
  // A write to a line whose read miss the channel has not taken yet waits, so the older read
  // returns the older data.
  always_comb begin
    hold = ch_rd_valid && ch_rd_addr == hold_addr;
    for (int i = 0; i < FIFO_DEPTH; i++)
      hold = hold || (fifo_valid[i] && fifo_addr[i] == hold_addr);
  end

endmodule
