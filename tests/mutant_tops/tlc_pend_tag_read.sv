// One pending bank's tag port, with the macro's read data seen only as its readers take it.
module tlc_pend_tag_read
  import tlc_chan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // FABRIC WRITE BEAT
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [33:1]        in_addr,
  input  logic [255:0]       in_data,

  // LINE INFO
  input  logic               li_req,
  input  logic [ENTRY_W-1:0] li_entry,
  input  logic [TW_W-1:0]    li_word,
  output logic               li_grant,
  input  logic               line_done,
  input  logic [ENTRY_W-1:0] line_done_entry,

  // LOOKUP
  input  logic               look_valid,
  input  logic [33:1]        look_addr,

  // STATE QUERIES
  input  logic [ENTRY_W-1:0] query_a,
  input  logic [ENTRY_W-1:0] query_b,

  // READ HITS
  input  logic               hit_tag_req,
  input  logic               hit_data_req,
  input  logic [ENTRY_W-1:0] hit_entry,
  input  logic               hit_word,

  // TAG UPDATES
  input  logic               tu_alloc,
  input  logic               tu_alloc_copy,
  input  logic [33:1]        tu_alloc_addr,
  input  logic               tu_tag_req,
  input  logic               tu_tag_we,
  input  logic [ENTRY_W-1:0] tu_tag_entry,
  input  logic [TW_W-1:0]    tu_tag_wd,
  output logic               tu_tag_grant,
  input  logic               tu_lock,
  input  logic               tu_hold,
  input  logic [ENTRY_W-1:0] tu_lock_entry,

  // REFILL SLOTS
  input  logic               sl_data_req,
  input  logic               sl_data_we,
  input  logic [5:0]         sl_data_addr,
  input  logic [255:0]       sl_data_wd,
  input  logic               sl_tag_req,
  input  logic               sl_tag_we,
  input  logic [ENTRY_W-1:0] sl_tag_entry,
  input  logic [TW_W-1:0]    sl_tag_wd,
  output logic               sl_tag_grant,
  input  logic               sl_fill,
  input  logic [ENTRY_W-1:0] sl_fill_entry,
  input  logic               sl_done,
  input  logic [ENTRY_W-1:0] sl_done_entry,
  input  logic               hold_valid,
  input  logic [ENTRY_W-1:0] hold_entry,

  // PARKED READ
  input  logic               park_valid,
  input  logic [ENTRY_W-1:0] park_entry,

  // DRAIN
  output logic               cand_valid,
  output logic [ENTRY_W-1:0] cand_entry,
  input  logic               dr_pick_req,
  output logic               dr_pick_grant,
  input  logic               dr_data_req,
  input  logic [ENTRY_W-1:0] dr_data_entry,
  input  logic               dr_data_word,
  input  logic               ch_accept,

  // MACRO PINS
  output logic               t_we,
  output logic [4:0]         t_addr,
  output logic [TW_W-1:0]    t_wd,

  // TAG READ DATA
  input  logic [TW_W-1:0]    t_word,
  output logic [TW_W-1:0]    t_rd_taken
);

  localparam int PEND_DEPTH = 16;

  logic            t_ce;
  logic [TW_W-1:0] t_rd;
  logic            tag_read;
  logic            tag_read_q;

  // PENDING BANK
  // The outputs that do not depend on the tag port are left open, since the chip enable
  // reaches nothing inside the bank. Scan shift is held off, as in the partition's
  // equivalence proof. With scan_en high the gates of the tag update's word and of the
  // drain's line info open on every cycle, so they load t_rd after an idle cycle and the
  // mutant differs.
  tlc_pend_bank #(
    .DEPTH (PEND_DEPTH)
  ) u_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_addr         (in_addr),
    .in_data         (in_data),
    .in_taken        (),
    .alloc_entry     (),
    .beat1_written   (),
    .beat1_entry     (),
    .wpend_busy_next (),
    .room1           (),
    .room2           (),
    .empty           (),
    .not_full        (),
    .li_req          (li_req),
    .li_entry        (li_entry),
    .li_word         (li_word),
    .li_grant        (li_grant),
    .line_done       (line_done),
    .line_done_entry (line_done_entry),
    .look_valid      (look_valid),
    .look_addr       (look_addr),
    .match_any       (),
    .match_entry     (),
    .query_a         (query_a),
    .query_b         (query_b),
    .query_a_state   (),
    .query_b_state   (),
    .hit_tag_req     (hit_tag_req),
    .hit_data_req    (hit_data_req),
    .hit_entry       (hit_entry),
    .hit_word        (hit_word),
    .tu_alloc        (tu_alloc),
    .tu_alloc_copy   (tu_alloc_copy),
    .tu_alloc_addr   (tu_alloc_addr),
    .tu_tag_req      (tu_tag_req),
    .tu_tag_we       (tu_tag_we),
    .tu_tag_entry    (tu_tag_entry),
    .tu_tag_wd       (tu_tag_wd),
    .tu_tag_grant    (tu_tag_grant),
    .tu_lock         (tu_lock),
    .tu_hold         (tu_hold),
    .tu_lock_entry   (tu_lock_entry),
    .sl_data_req     (sl_data_req),
    .sl_data_we      (sl_data_we),
    .sl_data_addr    (sl_data_addr),
    .sl_data_wd      (sl_data_wd),
    .sl_data_grant   (),
    .sl_tag_req      (sl_tag_req),
    .sl_tag_we       (sl_tag_we),
    .sl_tag_entry    (sl_tag_entry),
    .sl_tag_wd       (sl_tag_wd),
    .sl_tag_grant    (sl_tag_grant),
    .sl_fill         (sl_fill),
    .sl_fill_entry   (sl_fill_entry),
    .sl_done         (sl_done),
    .sl_done_entry   (sl_done_entry),
    .hold_valid      (hold_valid),
    .hold_entry      (hold_entry),
    .park_valid      (park_valid),
    .park_entry      (park_entry),
    .cand_valid      (cand_valid),
    .cand_entry      (cand_entry),
    .dr_pick_req     (dr_pick_req),
    .dr_pick_grant   (dr_pick_grant),
    .dr_data_req     (dr_data_req),
    .dr_data_entry   (dr_data_entry),
    .dr_data_word    (dr_data_word),
    .dr_data_grant   (),
    .ch_accept       (ch_accept),
    .starving        (),
    .d_ce            (),
    .d_we            (),
    .d_addr          (),
    .d_wd            (),
    .t_ce            (t_ce),
    .t_we            (t_we),
    .t_addr          (t_addr),
    .t_wd            (t_wd)
  );

  // TAG MACRO
  // The read data register is kept as the simulation model has it. It loads only on a read,
  // and a write leaves it alone. The array is left out, so a read returns t_word, one free
  // word for both designs. That covers any content, since both write the same word to the
  // same address in every cycle (t_we, t_addr and t_wd are compared).
  always_ff @(posedge clk) begin
    if (t_ce && !t_we)
      t_rd <= t_word;
  end

  // READERS' VIEW
  // Each reader of t_rd loads it only in the cycle after its own read of this bank is granted.
  // These are the read path's meta registers on seq[0], the tag update's word in MWAIT, a
  // refill slot's code and poison on cap_tag and the drain's line info on info_cap. The view
  // shows the read data after any read grant, which covers all four. Line info only writes.
  assign tag_read = hit_tag_req || (tu_tag_grant && !tu_tag_we) || (sl_tag_grant && !sl_tag_we) ||
                    dr_pick_grant;

  always_ff @(posedge clk) begin
    tag_read_q <= tag_read;
  end

  assign t_rd_taken = tag_read_q ? t_rd : '0;

endmodule
