// Channel partition: pending buffer, line codec and their control for one DRAM channel.
module tlc_chan
  import tlc_chan_pkg::*;
#(
  parameter int PEND_DEPTH = 16,
  parameter int CHAINS     = 32
) (
  input  logic              clk,
  input  logic              rst_n,

  // FABRIC WRITE
  input  logic              fab_wr_valid,
  output logic              fab_wr_ready,
  input  logic [33:0]       fab_wr_addr,
  input  logic [255:0]      fab_wr_data,
  input  logic [1:0]        fab_wr_tag,
  input  logic              fab_wr_poison,
  input  logic              fab_wr_last,

  // FABRIC READ
  input  logic              fab_rd_valid,
  output logic              fab_rd_ready,
  input  logic [33:0]       fab_rd_addr,
  input  logic [7:0]        fab_rd_id,

  // FABRIC TAG UPDATE
  input  logic              fab_tu_valid,
  output logic              fab_tu_ready,
  input  logic [33:0]       fab_tu_addr,
  input  logic [3:0]        fab_tu_tag,

  // FABRIC RESPONSE
  output logic              fab_rsp_valid,
  output logic [7:0]        fab_rsp_id,
  output logic [255:0]      fab_rsp_data,
  output logic [1:0]        fab_rsp_tag,
  output logic              fab_rsp_poison,
  output logic              fab_rsp_last,

  // CHANNEL WRITE
  output logic              ch_wr_valid,
  input  logic              ch_wr_ready,
  output logic [33:0]       ch_wr_addr,
  output logic              ch_wr_chop,
  output logic              ch_wr_last,
  output logic [287:0]      ch_wr_data,

  // CHANNEL READ
  output logic              ch_rd_valid,
  input  logic              ch_rd_ready,
  output logic [33:0]       ch_rd_addr,
  output logic [8:0]        ch_rd_id,
  input  logic              ch_rx_valid,
  input  logic [8:0]        ch_rx_id,
  input  logic              ch_rx_last,
  input  logic [287:0]      ch_rx_data,

  // TEST
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,

  // MEMORY BIST
  input  logic              bist_mode,
  input  logic              bist_cmd_valid,
  input  logic              bist_cmd_write,
  input  logic              bist_cmd_read,
  input  logic [5:0]        bist_cmd_addr,
  input  logic [1:0]        bist_cmd_bg,
  input  logic              bist_cmd_inv,
  output logic              bist_idle,
  output logic              bist_fail,
  output logic [1:0]        bist_rec_macro,
  output logic [5:0]        bist_rec_addr,
  output logic [7:0]        bist_rec_bit,

  // ERRORS AND CONFIGURATION
  output logic              err_corr,
  output logic              err_uncorr,
  output logic              err_poison,
  input  logic              cfg_compress_en
);

  // MODE REGISTERS
  logic               bist;
  logic               compress_en;

  // HANDSHAKE REGISTERS
  // The registers behind the three readies and the three valids of the ports (PORT GATES).
  logic               wr_ready_q;
  logic               rd_ready_q;
  logic               tu_ready_q;
  logic               rsp_valid_q;
  logic               ch_wr_valid_q;
  logic               ch_rd_valid_q;

  // FABRIC INPUT
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [33:0]        in_addr;
  logic [255:0]       in_data;
  logic               in_bank;
  logic               li_req;
  logic               li_bank;
  logic [ENTRY_W-1:0] li_entry;
  logic [TW_W-1:0]    li_word;
  logic               line_done;
  logic               look_valid;
  logic               look_tu;
  logic [33:0]        look_addr;
  logic [7:0]         look_id;
  logic [3:0]         look_tags;

  // BANK RESULTS
  logic [1:0]         in_taken;
  logic [ENTRY_W-1:0] tail [2];
  logic [1:0]         beat1_written;
  logic [ENTRY_W-1:0] beat1_entry [2];
  logic [1:0]         wpend_busy_next;
  logic [1:0]         room1;
  logic [1:0]         room2;
  logic [1:0]         bank_empty;
  logic [1:0]         not_full;
  logic [1:0]         li_grant;
  logic [1:0]         match_any;
  logic [ENTRY_W-1:0] match_entry [2];
  logic [2:0]         query_a_state [2];
  logic [2:0]         query_b_state [2];
  logic [1:0]         tu_tag_grant;
  logic [1:0]         sl_data_grant;
  logic [1:0]         sl_tag_grant;
  logic [1:0]         cand_valid;
  logic [ENTRY_W-1:0] cand_entry [2];
  logic [1:0]         pick_grant;
  logic [1:0]         dr_data_grant;
  logic [1:0]         starving;

  // MACRO PINS
  logic [1:0]         d_ce;
  logic [1:0]         d_we;
  logic [5:0]         d_addr [2];
  logic [255:0]       d_wd [2];
  logic [1:0]         t_ce;
  logic [1:0]         t_we;
  logic [4:0]         t_addr [2];
  logic [TW_W-1:0]    t_wd [2];
  logic [255:0]       d_rd [2];
  logic [TW_W-1:0]    t_rd [2];

  // READ PATH
  logic               park_valid;
  logic               park_bank;
  logic               query_bank;
  logic [ENTRY_W-1:0] query_entry;
  logic [ENTRY_W-1:0] park_entry;
  logic               read_parked;
  logic [1:0]         hit_tag_req;
  logic [1:0]         hit_data_req;
  logic [ENTRY_W-1:0] hit_entry;
  logic               hit_word;
  logic               fifo_free;
  logic [33:0]        hold_addr;
  logic               hold;
  logic               read_path_ok;
  logic               read_idle;

  // TAG UPDATE
  logic               tu_bank;
  logic [ENTRY_W-1:0] tu_target;
  logic [1:0]         tu_alloc;
  logic               tu_alloc_copy;
  logic [1:0]         tu_tag_req;
  logic               tu_tag_we;
  logic [TW_W-1:0]    tu_tag_wd;
  logic               tu_lock;
  logic               tu_source_hold;
  logic               tu_writing;
  logic               reserve;
  logic               reserve_copy;
  logic [ENTRY_W-1:0] reserve_dst;
  logic [ENTRY_W-1:0] reserve_src;
  logic [33:0]        reserve_addr;
  logic [3:0]         reserve_tags;
  logic               rmw_push;
  logic [8:0]         rmw_id;
  logic               tu_idle_next;
  logic               tu_prealloc_next;

  // REFILL SLOTS
  logic               slot_free;
  logic               free_slot;
  logic               copy_done;
  logic [1:0]         sl_data_req;
  logic               sl_data_we;
  logic [5:0]         sl_data_addr;
  logic [255:0]       sl_data_wd;
  logic [1:0]         sl_tag_req;
  logic               sl_tag_we;
  logic [ENTRY_W-1:0] sl_tag_entry;
  logic [TW_W-1:0]    sl_tag_wd;
  logic [1:0]         sl_fill;
  logic [1:0]         sl_done;
  logic [ENTRY_W-1:0] sl_fill_entry;
  logic [ENTRY_W-1:0] sl_done_entry;
  logic [1:0]         sl_hold;
  logic [ENTRY_W-1:0] sl_hold_entry;

  // DRAIN
  logic [1:0]         pick_req;
  logic [1:0]         dr_data_req;
  logic [ENTRY_W-1:0] dr_data_entry [2];
  logic [1:0]         dr_data_word;
  logic [1:0]         accept;
  logic               enc_valid;
  logic               enc_half;
  logic [255:0]       enc_data;
  logic [33:0]        enc_addr;
  logic [3:0]         enc_tags;
  logic               enc_poison;
  logic [1:0]         enc_code;
  logic               enc_compress_en;
  logic               enc_ready;

  // DECODER
  logic               dec_valid;
  logic               dec_last;
  logic [8:0]         dec_id;
  logic [255:0]       dec_data;
  logic [1:0]         dec_tags;
  logic               dec_poison;
  logic               dec_corr;
  logic               dec_uncorr;
  logic               dec_fmt_poison;

  // MODE REGISTERS
  // The mode and configuration inputs are static while traffic runs, so they have no reset.
  always_ff @(posedge clk) begin
    bist <= bist_mode;
    compress_en <= cfg_compress_en;
  end

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // PORT GATES
  // rst_n takes the readies and valids low in every cycle in which it is low, so that no
  // transfer is made with logic that is being reset. The registers behind them are reset by
  // the same edge and keep them low in the cycle after. Inside, the registers are used, since
  // all that reads them is reset too.
  assign fab_wr_ready = wr_ready_q && rst_n;
  assign fab_rd_ready = rd_ready_q && rst_n;
  assign fab_tu_ready = tu_ready_q && rst_n;
  assign fab_rsp_valid = rsp_valid_q && rst_n;
  assign ch_wr_valid = ch_wr_valid_q && rst_n;
  assign ch_rd_valid = ch_rd_valid_q && rst_n;

  // FABRIC INPUT
  assign in_bank = in_addr[0];

  tlc_fab_in u_fab_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bist             (bist),
    .fab_wr_valid     (fab_wr_valid),
    .fab_wr_ready     (wr_ready_q),
    .fab_wr_addr      (fab_wr_addr),
    .fab_wr_data      (fab_wr_data),
    .fab_wr_tag       (fab_wr_tag),
    .fab_wr_poison    (fab_wr_poison),
    .fab_wr_last      (fab_wr_last),
    .fab_rd_valid     (fab_rd_valid),
    .fab_rd_ready     (rd_ready_q),
    .fab_rd_addr      (fab_rd_addr),
    .fab_rd_id        (fab_rd_id),
    .fab_tu_valid     (fab_tu_valid),
    .fab_tu_ready     (tu_ready_q),
    .fab_tu_addr      (fab_tu_addr),
    .fab_tu_tag       (fab_tu_tag),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_addr          (in_addr),
    .in_data          (in_data),
    .in_taken         (in_taken[in_bank]),
    .alloc_entry      (tail[in_bank]),
    .beat1_written    (beat1_written),
    .beat1_entry      (beat1_entry),
    .wpend_busy_next  (wpend_busy_next),
    .room1            (room1),
    .room2            (room2),
    .li_req           (li_req),
    .li_bank          (li_bank),
    .li_entry         (li_entry),
    .li_word          (li_word),
    .li_grant         (li_grant[li_bank]),
    .line_done        (line_done),
    .look_valid       (look_valid),
    .look_tu          (look_tu),
    .look_addr        (look_addr),
    .look_id          (look_id),
    .look_tags        (look_tags),
    .read_path_ok     (read_path_ok),
    .read_parked      (read_parked),
    .tu_idle_next     (tu_idle_next),
    .tu_prealloc_next (tu_prealloc_next)
  );

  // PENDING BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    tlc_pend_bank #(
      .DEPTH (PEND_DEPTH)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .in_valid        (in_valid && in_bank == 1'(b)),
      .in_first        (in_first),
      .in_last         (in_last),
      .in_addr         (in_addr[33:1]),
      .in_data         (in_data),
      .in_taken        (in_taken[b]),
      .alloc_entry     (tail[b]),
      .beat1_written   (beat1_written[b]),
      .beat1_entry     (beat1_entry[b]),
      .wpend_busy_next (wpend_busy_next[b]),
      .room1           (room1[b]),
      .room2           (room2[b]),
      .empty           (bank_empty[b]),
      .not_full        (not_full[b]),
      .li_req          (li_req && li_bank == 1'(b)),
      .li_entry        (li_entry),
      .li_word         (li_word),
      .li_grant        (li_grant[b]),
      .line_done       (line_done && li_bank == 1'(b)),
      .line_done_entry (li_entry),
      .look_valid      (look_valid && look_addr[0] == 1'(b)),
      .look_addr       (look_addr[33:1]),
      .match_any       (match_any[b]),
      .match_entry     (match_entry[b]),
      .query_a         (tu_target),
      .query_b         (query_entry),
      .query_a_state   (query_a_state[b]),
      .query_b_state   (query_b_state[b]),
      .hit_tag_req     (hit_tag_req[b]),
      .hit_data_req    (hit_data_req[b]),
      .hit_entry       (hit_entry),
      .hit_word        (hit_word),
      .tu_alloc        (tu_alloc[b]),
      .tu_alloc_copy   (tu_alloc_copy),
      .tu_alloc_addr   (reserve_addr[33:1]),
      .tu_tag_req      (tu_tag_req[b]),
      .tu_tag_we       (tu_tag_we),
      .tu_tag_entry    (tu_target),
      .tu_tag_wd       (tu_tag_wd),
      .tu_tag_grant    (tu_tag_grant[b]),
      .tu_lock         (tu_lock && tu_bank == 1'(b)),
      .tu_hold         (tu_source_hold && tu_bank == 1'(b)),
      .tu_lock_entry   (tu_target),
      .sl_data_req     (sl_data_req[b]),
      .sl_data_we      (sl_data_we),
      .sl_data_addr    (sl_data_addr),
      .sl_data_wd      (sl_data_wd),
      .sl_data_grant   (sl_data_grant[b]),
      .sl_tag_req      (sl_tag_req[b]),
      .sl_tag_we       (sl_tag_we),
      .sl_tag_entry    (sl_tag_entry),
      .sl_tag_wd       (sl_tag_wd),
      .sl_tag_grant    (sl_tag_grant[b]),
      .sl_fill         (sl_fill[b]),
      .sl_fill_entry   (sl_fill_entry),
      .sl_done         (sl_done[b]),
      .sl_done_entry   (sl_done_entry),
      .hold_valid      (sl_hold[b]),
      .hold_entry      (sl_hold_entry),
      .park_valid      (park_valid && park_bank == 1'(b)),
      .park_entry      (park_entry),
      .cand_valid      (cand_valid[b]),
      .cand_entry      (cand_entry[b]),
      .dr_pick_req     (pick_req[b]),
      .dr_pick_grant   (pick_grant[b]),
      .dr_data_req     (dr_data_req[b]),
      .dr_data_entry   (dr_data_entry[b]),
      .dr_data_word    (dr_data_word[b]),
      .dr_data_grant   (dr_data_grant[b]),
      .ch_accept       (accept[b]),
      .starving        (starving[b]),
      .d_ce            (d_ce[b]),
      .d_we            (d_we[b]),
      .d_addr          (d_addr[b]),
      .d_wd            (d_wd[b]),
      .t_ce            (t_ce[b]),
      .t_we            (t_we[b]),
      .t_addr          (t_addr[b]),
      .t_wd            (t_wd[b])
    );
  end

  // READ PATH
  tlc_read_path u_read_path (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist          (bist),
    .look_valid    (look_valid),
    .look_tu       (look_tu),
    .look_addr     (look_addr),
    .look_id       (look_id),
    .match_any     (match_any),
    .match_entry   (match_entry),
    .park_valid    (park_valid),
    .park_bank     (park_bank),
    .park_entry    (park_entry),
    .query_bank    (query_bank),
    .query_entry   (query_entry),
    .query_state   (query_b_state[query_bank]),
    .read_parked   (read_parked),
    .hit_tag_req   (hit_tag_req),
    .hit_data_req  (hit_data_req),
    .hit_entry     (hit_entry),
    .hit_word      (hit_word),
    .d_rd          (d_rd),
    .t_rd          (t_rd),
    .ch_rx_valid   (ch_rx_valid),
    .ch_rx_last    (ch_rx_last),
    .ch_rx_rmw     (ch_rx_id[8]),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_id        (dec_id),
    .dec_data      (dec_data),
    .dec_tags      (dec_tags),
    .dec_poison    (dec_poison),
    .dec_corr      (dec_corr),
    .dec_uncorr    (dec_uncorr),
    .rmw_push      (rmw_push),
    .rmw_addr      (reserve_addr),
    .rmw_id        (rmw_id),
    .fifo_free     (fifo_free),
    .hold_addr     (hold_addr),
    .hold          (hold),
    .starving      (|starving),
    .read_path_ok  (read_path_ok),
    .read_idle     (read_idle),
    .fab_rsp_valid (rsp_valid_q),
    .fab_rsp_id    (fab_rsp_id),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_tag   (fab_rsp_tag),
    .fab_rsp_poison(fab_rsp_poison),
    .fab_rsp_last  (fab_rsp_last),
    .err_corr      (err_corr),
    .err_uncorr    (err_uncorr),
    .err_poison    (err_poison),
    .ch_rd_valid   (ch_rd_valid_q),
    .ch_rd_ready   (ch_rd_ready),
    .ch_rd_addr    (ch_rd_addr),
    .ch_rd_id      (ch_rd_id)
  );

  // TAG UPDATES
  tlc_tag_update u_tag_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .look_valid    (look_valid),
    .look_tu       (look_tu),
    .look_addr     (look_addr),
    .look_tags     (look_tags),
    .match_any     (match_any),
    .match_entry   (match_entry),
    .bank          (tu_bank),
    .target        (tu_target),
    .target_state  (query_a_state[tu_bank]),
    .not_full      (not_full),
    .tail          (tail),
    .alloc         (tu_alloc),
    .alloc_copy    (tu_alloc_copy),
    .tag_req       (tu_tag_req),
    .tag_we        (tu_tag_we),
    .tag_wd        (tu_tag_wd),
    .tag_grant     (tu_tag_grant),
    .t_rd          (t_rd),
    .lock          (tu_lock),
    .source_hold   (tu_source_hold),
    .writing       (tu_writing),
    .slot_free     (slot_free),
    .free_slot     (free_slot),
    .reserve       (reserve),
    .reserve_copy  (reserve_copy),
    .reserve_dst   (reserve_dst),
    .reserve_src   (reserve_src),
    .reserve_addr  (reserve_addr),
    .reserve_tags  (reserve_tags),
    .copy_done     (copy_done),
    .fifo_free     (fifo_free),
    .rmw_push      (rmw_push),
    .rmw_id        (rmw_id),
    .idle_next     (tu_idle_next),
    .prealloc_next (tu_prealloc_next)
  );

  // REFILL SLOTS
  tlc_rmw u_rmw (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_free    (slot_free),
    .free_slot    (free_slot),
    .reserve      (reserve),
    .reserve_bank (tu_bank),
    .reserve_copy (reserve_copy),
    .reserve_dst  (reserve_dst),
    .reserve_src  (reserve_src),
    .reserve_addr (reserve_addr),
    .reserve_tags (reserve_tags),
    .copy_done    (copy_done),
    .tu_writing   (tu_writing),
    .tu_bank      (tu_bank),
    .tu_target    (tu_target),
    .dec_valid    (dec_valid),
    .dec_last     (dec_last),
    .dec_id       (dec_id),
    .dec_data     (dec_data),
    .dec_poison   (dec_poison),
    .data_req     (sl_data_req),
    .data_we      (sl_data_we),
    .data_addr    (sl_data_addr),
    .data_wd      (sl_data_wd),
    .data_grant   (sl_data_grant),
    .tag_req      (sl_tag_req),
    .tag_we       (sl_tag_we),
    .tag_entry    (sl_tag_entry),
    .tag_wd       (sl_tag_wd),
    .tag_grant    (sl_tag_grant),
    .d_rd         (d_rd),
    .t_rd         (t_rd),
    .fill         (sl_fill),
    .done         (sl_done),
    .fill_entry   (sl_fill_entry),
    .done_entry   (sl_done_entry),
    .hold         (sl_hold),
    .hold_entry   (sl_hold_entry)
  );

  // DRAIN
  tlc_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bist            (bist),
    .compress_en     (compress_en),
    .cand_valid      (cand_valid),
    .cand_entry      (cand_entry),
    .pick_req        (pick_req),
    .pick_grant      (pick_grant),
    .data_req        (dr_data_req),
    .data_entry      (dr_data_entry),
    .data_word       (dr_data_word),
    .data_grant      (dr_data_grant),
    .d_rd            (d_rd),
    .t_rd            (t_rd),
    .hold_addr       (hold_addr),
    .hold            (hold),
    .enc_valid       (enc_valid),
    .enc_half        (enc_half),
    .enc_data        (enc_data),
    .enc_addr        (enc_addr),
    .enc_tags        (enc_tags),
    .enc_poison      (enc_poison),
    .enc_code        (enc_code),
    .enc_compress_en (enc_compress_en),
    .enc_ready       (enc_ready),
    .ch_wr_valid     (ch_wr_valid_q),
    .ch_wr_ready     (ch_wr_ready),
    .ch_wr_last      (ch_wr_last),
    .accept          (accept)
  );

  // CODEC
  tlc_encoder u_encoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (enc_valid),
    .in_half        (enc_half),
    .in_data        (enc_data),
    .in_addr        (enc_addr),
    .in_tags        (enc_tags),
    .in_poison      (enc_poison),
    .in_code        (enc_code),
    .in_compress_en (enc_compress_en),
    .in_ready       (enc_ready),
    .ch_wr_valid    (ch_wr_valid_q),
    .ch_wr_addr     (ch_wr_addr),
    .ch_wr_chop     (ch_wr_chop),
    .ch_wr_last     (ch_wr_last),
    .ch_wr_data     (ch_wr_data),
    .ch_wr_ready    (ch_wr_ready)
  );

  tlc_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ch_rx_valid    (ch_rx_valid),
    .ch_rx_id       (ch_rx_id),
    .ch_rx_last     (ch_rx_last),
    .ch_rx_data     (ch_rx_data),
    .out_valid      (dec_valid),
    .out_last       (dec_last),
    .out_id         (dec_id),
    .out_data       (dec_data),
    .out_tags       (dec_tags),
    .out_poison     (dec_poison),
    .out_corr       (dec_corr),
    .out_uncorr     (dec_uncorr),
    .out_fmt_poison (dec_fmt_poison)
  );

  // BIST COLLAR
  tlc_bist_collar u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_mode (bist_mode),
    .cmd_valid (bist_cmd_valid),
    .cmd_write (bist_cmd_write),
    .cmd_read  (bist_cmd_read),
    .cmd_addr  (bist_cmd_addr),
    .cmd_bg    (bist_cmd_bg),
    .cmd_inv   (bist_cmd_inv),
    .d0_ce     (d_ce[0]),
    .d0_we     (d_we[0]),
    .d0_addr   (d_addr[0]),
    .d0_wd     (d_wd[0]),
    .t0_ce     (t_ce[0]),
    .t0_we     (t_we[0]),
    .t0_addr   (t_addr[0]),
    .t0_wd     (t_wd[0]),
    .d1_ce     (d_ce[1]),
    .d1_we     (d_we[1]),
    .d1_addr   (d_addr[1]),
    .d1_wd     (d_wd[1]),
    .t1_ce     (t_ce[1]),
    .t1_we     (t_we[1]),
    .t1_addr   (t_addr[1]),
    .t1_wd     (t_wd[1]),
    .d0_rd     (d_rd[0]),
    .t0_rd     (t_rd[0]),
    .d1_rd     (d_rd[1]),
    .t1_rd     (t_rd[1]),
    .fail      (bist_fail),
    .rec_macro (bist_rec_macro),
    .rec_addr  (bist_rec_addr),
    .rec_bit   (bist_rec_bit)
  );

  // BIST IDLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_idle <= 1'b0;
    else
      bist_idle <= &bank_empty && read_idle;
  end

endmodule
