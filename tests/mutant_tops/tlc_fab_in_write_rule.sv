// Fabric input and both pending banks, as the partition wires them, under the fabric write rule.
module tlc_fab_in_write_rule
  import tlc_chan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist,

  // FABRIC PORTS
  input  logic               fab_wr_valid,
  output logic               fab_wr_ready,
  input  logic [33:0]        fab_wr_addr,
  input  logic [255:0]       fab_wr_data,
  input  logic [1:0]         fab_wr_tag,
  input  logic               fab_wr_poison,
  input  logic               fab_wr_last,
  input  logic               fab_rd_valid,
  output logic               fab_rd_ready,
  input  logic [33:0]        fab_rd_addr,
  input  logic [7:0]         fab_rd_id,
  input  logic               fab_tu_valid,
  output logic               fab_tu_ready,
  input  logic [33:0]        fab_tu_addr,
  input  logic [3:0]         fab_tu_tag,

  // LINE INFO
  output logic               li_req,
  output logic               li_bank,
  output logic [ENTRY_W-1:0] li_entry,
  output logic               line_done,

  // READ PATH AND TAG UPDATE
  input  logic               read_path_ok,
  input  logic               read_parked,
  input  logic               tu_idle_next,
  input  logic               tu_prealloc_next,
  input  logic [1:0]         hit_tag_req,
  input  logic [1:0]         hit_data_req,
  input  logic [1:0]         tu_alloc,
  input  logic               tu_alloc_copy,
  input  logic [1:0]         tu_tag_req,
  input  logic               tu_bank,
  input  logic [ENTRY_W-1:0] tu_target,
  input  logic               tu_lock,
  input  logic               tu_source_hold,
  input  logic               park_valid,
  input  logic               park_bank,
  input  logic [ENTRY_W-1:0] park_entry,

  // REFILL SLOTS AND DRAIN
  input  logic [1:0]         sl_data_req,
  input  logic [1:0]         sl_tag_req,
  input  logic [1:0]         sl_fill,
  input  logic [1:0]         sl_done,
  input  logic [ENTRY_W-1:0] sl_fill_entry,
  input  logic [ENTRY_W-1:0] sl_done_entry,
  input  logic [1:0]         sl_hold,
  input  logic [ENTRY_W-1:0] sl_hold_entry,
  input  logic [1:0]         pick_req,
  input  logic [1:0]         dr_data_req,
  input  logic [1:0]         accept,

  // BANK ROOM
  input  logic [1:0]         room1,
  input  logic [1:0]         room2
);

  localparam int PEND_DEPTH = 16;

  logic               rule_valid;
  logic [33:0]        rule_addr;
  logic               rule_poison;
  logic               line_open;       // beat 0 accepted, beat 1 not yet
  logic [33:0]        line_addr;
  logic               line_poison;

  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [33:0]        in_addr;
  logic [255:0]       in_data;
  logic [TW_W-1:0]    li_word;
  logic               look_valid;
  logic               look_tu;
  logic [33:0]        look_addr;
  logic [7:0]         look_id;
  logic [3:0]         look_tags;

  logic               in_bank;
  logic [1:0]         in_taken;
  logic [ENTRY_W-1:0] tail [2];
  logic [1:0]         beat1_written;
  logic [ENTRY_W-1:0] beat1_entry [2];
  logic [1:0]         wpend_busy_next;
  logic [1:0]         li_grant;

  // WRITE RULE
  // A write beat of the wrong kind is dropped, and beat 1 takes the address and poison of
  // its beat 0, so the banks see only writes that the Interface document allows. A reset
  // closes an open line, as it clears the fabric input's own half-line flag.
  assign rule_valid = fab_wr_valid && fab_wr_last == line_open;
  assign rule_addr = line_open ? line_addr : fab_wr_addr;
  assign rule_poison = line_open ? line_poison : fab_wr_poison;

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_open <= 1'b0;
    else if (rule_valid && fab_wr_ready)
      line_open <= !line_open;
  end

  always_ff @(posedge clk) begin
    if (rule_valid && fab_wr_ready && !line_open) begin
      line_addr <= fab_wr_addr;
      line_poison <= fab_wr_poison;
    end
  end

  // FABRIC INPUT
  // The write beat, the tag word and the lookup stage are left out of the outputs. They see a
  // change in line completion only through the readies, which are compared, and with them
  // the proof ran far slower. Scan shift is held off, as in the partition's equivalence proof.
  // With scan_en high the line info gates load on every cycle, li_entry stops naming the open
  // line, and the mutant differs.
  assign in_bank = in_addr[0];

  tlc_fab_in u_fab_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bist             (bist),
    .fab_wr_valid     (rule_valid),
    .fab_wr_ready     (fab_wr_ready),
    .fab_wr_addr      (rule_addr),
    .fab_wr_data      (fab_wr_data),
    .fab_wr_tag       (fab_wr_tag),
    .fab_wr_poison    (rule_poison),
    .fab_wr_last      (fab_wr_last),
    .fab_rd_valid     (fab_rd_valid),
    .fab_rd_ready     (fab_rd_ready),
    .fab_rd_addr      (fab_rd_addr),
    .fab_rd_id        (fab_rd_id),
    .fab_tu_valid     (fab_tu_valid),
    .fab_tu_ready     (fab_tu_ready),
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
  // Only the outputs that return to the fabric input are used. The other blocks' requests
  // are free inputs, and what reaches only the macro pins is tied off. The room flags are
  // free inputs too, not the banks' own. They follow the entry states, which only line
  // completion changes, and with the 16-entry state tables in the loop the proof did not
  // finish.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    tlc_pend_bank #(
      .DEPTH (PEND_DEPTH)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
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
      .room1           (),
      .room2           (),
      .empty           (),
      .not_full        (),
      .li_req          (li_req && li_bank == 1'(b)),
      .li_entry        (li_entry),
      .li_word         (li_word),
      .li_grant        (li_grant[b]),
      .line_done       (line_done && li_bank == 1'(b)),
      .line_done_entry (li_entry),
      .look_valid      (look_valid && look_addr[0] == 1'(b)),
      .look_addr       (look_addr[33:1]),
      .match_any       (),
      .match_entry     (),
      .query_a         (tu_target),
      .query_b         ('0),
      .query_a_state   (),
      .query_b_state   (),
      .hit_tag_req     (hit_tag_req[b]),
      .hit_data_req    (hit_data_req[b]),
      .hit_entry       ('0),
      .hit_word        (1'b0),
      .tu_alloc        (tu_alloc[b]),
      .tu_alloc_copy   (tu_alloc_copy),
      .tu_alloc_addr   ('0),
      .tu_tag_req      (tu_tag_req[b]),
      .tu_tag_we       (1'b0),
      .tu_tag_entry    (tu_target),
      .tu_tag_wd       ('0),
      .tu_tag_grant    (),
      .tu_lock         (tu_lock && tu_bank == 1'(b)),
      .tu_hold         (tu_source_hold && tu_bank == 1'(b)),
      .tu_lock_entry   (tu_target),
      .sl_data_req     (sl_data_req[b]),
      .sl_data_we      (1'b0),
      .sl_data_addr    ('0),
      .sl_data_wd      ('0),
      .sl_data_grant   (),
      .sl_tag_req      (sl_tag_req[b]),
      .sl_tag_we       (1'b0),
      .sl_tag_entry    ('0),
      .sl_tag_wd       ('0),
      .sl_tag_grant    (),
      .sl_fill         (sl_fill[b]),
      .sl_fill_entry   (sl_fill_entry),
      .sl_done         (sl_done[b]),
      .sl_done_entry   (sl_done_entry),
      .hold_valid      (sl_hold[b]),
      .hold_entry      (sl_hold_entry),
      .park_valid      (park_valid && park_bank == 1'(b)),
      .park_entry      (park_entry),
      .cand_valid      (),
      .cand_entry      (),
      .dr_pick_req     (pick_req[b]),
      .dr_pick_grant   (),
      .dr_data_req     (dr_data_req[b]),
      .dr_data_entry   ('0),
      .dr_data_word    (1'b0),
      .dr_data_grant   (),
      .ch_accept       (accept[b]),
      .starving        (),
      .d_ce            (),
      .d_we            (),
      .d_addr          (),
      .d_wd            (),
      .t_ce            (),
      .t_we            (),
      .t_addr          (),
      .t_wd            ()
    );
  end

endmodule
