// Fabric input with the read id seen only in the two cycles in which the read path takes it.
module tlc_fab_in_read_id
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

  // WRITE BEAT TO THE BANKS
  output logic               in_valid,
  output logic               in_first,
  output logic               in_last,
  output logic [33:0]        in_addr,
  output logic [255:0]       in_data,
  input  logic               in_taken,
  input  logic [ENTRY_W-1:0] alloc_entry,
  input  logic [1:0]         beat1_written,
  input  logic [ENTRY_W-1:0] beat1_entry [2],
  input  logic [1:0]         wpend_busy_next,
  input  logic [1:0]         room1,
  input  logic [1:0]         room2,

  // LINE INFO
  output logic               li_req,
  output logic               li_bank,
  output logic [ENTRY_W-1:0] li_entry,
  output logic [TW_W-1:0]    li_word,
  input  logic               li_grant,
  output logic               line_done,

  // LOOKUP STAGE
  output logic               look_valid,
  output logic               look_tu,
  output logic [33:0]        look_addr,
  output logic [7:0]         read_id,
  output logic [3:0]         look_tags,

  // READY CONDITIONS
  input  logic               read_path_ok,
  input  logic               read_parked,
  input  logic               tu_idle_next,
  input  logic               tu_prealloc_next
);

  logic       read_look;
  logic       read_result;
  logic [7:0] look_id;

  // FABRIC INPUT
  // Scan shift is held off, as in the partition's equivalence proof.
  tlc_fab_in u_fab_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bist             (bist),
    .fab_wr_valid     (fab_wr_valid),
    .fab_wr_ready     (fab_wr_ready),
    .fab_wr_addr      (fab_wr_addr),
    .fab_wr_data      (fab_wr_data),
    .fab_wr_tag       (fab_wr_tag),
    .fab_wr_poison    (fab_wr_poison),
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
    .in_taken         (in_taken),
    .alloc_entry      (alloc_entry),
    .beat1_written    (beat1_written),
    .beat1_entry      (beat1_entry),
    .wpend_busy_next  (wpend_busy_next),
    .room1            (room1),
    .room2            (room2),
    .li_req           (li_req),
    .li_bank          (li_bank),
    .li_entry         (li_entry),
    .li_word          (li_word),
    .li_grant         (li_grant),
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

  // READ ID
  // The read path loads res_id from look_id in the lookup cycle of a read, and a miss pushes
  // look_id into the miss queue in the cycle after, while res_read is high. Neither register
  // reads it at any other time, and res_read is reset like look_valid.
  assign read_look = look_valid && !look_tu;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_result <= 1'b0;
    else
      read_result <= read_look;
  end

  assign read_id = (read_look || read_result) ? look_id : '0;

endmodule
