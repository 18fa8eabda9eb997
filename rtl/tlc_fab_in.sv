// Fabric request registers, readies and the line info of incoming writes.
module tlc_fab_in
  import tlc_chan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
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
  output logic [7:0]         look_id,
  output logic [3:0]         look_tags,

  // READY CONDITIONS
  input  logic               read_path_ok,
  input  logic               read_parked,
  input  logic               tu_idle_next,
  input  logic               tu_prealloc_next
);

  // INPUT REGISTER
  logic [1:0]         in_tag;
  logic               in_poison;
  logic               in_clk;
  logic               look_clk;
  logic               asm_load;
  logic               asm_clk;
  logic               li_load;
  logic               li_clk;

  // HALF LINE STATE
  logic               half;            // beat 0 accepted, beat 1 not yet
  logic [1:0]         read_last;       // reads accepted in the two previous cycles

  // LINE ASSEMBLY
  logic [ENTRY_W-1:0] asm_entry;
  logic [33:0]        asm_addr;
  logic               asm_poison;
  logic [1:0]         asm_tags;

  // LINE INFO
  logic               li_valid;
  logic [33:0]        li_addr;
  logic [3:0]         li_tags;
  logic               li_poison;
  logic [1:0]         li_code;
  logic               li_has_code;
  logic               li_tag_done;
  logic               li_data_done;

  logic               code_valid;
  logic [1:0]         code;
  logic [1:0]         code_now;
  logic               data_written;
  logic               tag_written;

  logic               wr_accept;
  logic               rd_accept;
  logic               tu_accept;
  logic               half_next;
  logic               stall_next;
  logic               tu_want;
  logic               space;
  logic               wr_ready_d;
  logic               rd_ready_d;
  logic               tu_ready_d;

  // ACCEPTS
  assign wr_accept = fab_wr_valid && fab_wr_ready;
  assign rd_accept = fab_rd_valid && fab_rd_ready;
  assign tu_accept = fab_tu_valid && fab_tu_ready;

  // INPUT REGISTER
  // The data register loads whenever the port is ready, so it keeps a beat that could not move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= wr_accept || (in_valid && !in_taken);
      in_first <= wr_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (fab_wr_ready) begin
      in_addr <= fab_wr_addr;
      in_tag <= fab_wr_tag;
      in_poison <= fab_wr_poison;
      in_last <= fab_wr_last;
    end
  end

  tlc_icg u_in_gate (
    .clk     (clk),
    .en      (fab_wr_ready),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= fab_wr_data;
  end

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_tu <= 1'b0;
    end else begin
      look_valid <= rd_accept || tu_accept;
      look_tu <= tu_accept;
    end
  end

  tlc_icg u_look_gate (
    .clk     (clk),
    .en      (fab_rd_ready || fab_tu_ready),
    .test_en (scan_en),
    .gclk    (look_clk)
  );

  always_ff @(posedge look_clk) begin
    if (fab_rd_ready) begin
      look_addr <= fab_rd_addr;
      look_id <= fab_rd_id;
    end else begin
      look_addr <= fab_tu_addr;
      look_tags <= fab_tu_tag;
    end
  end

  // REDUCER
  tlc_reducer u_reducer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (in_valid && in_first),
    .beat_last   (in_last),
    .beat_data   (in_data),
    .beat_tag    (in_tag),
    .beat_poison (in_poison),
    .code_valid  (code_valid),
    .code        (code)
  );

  // LINE ASSEMBLY
  assign asm_load = in_valid && in_first && !in_last;

  tlc_icg u_asm_gate (
    .clk     (clk),
    .en      (asm_load),
    .test_en (scan_en),
    .gclk    (asm_clk)
  );

  always_ff @(posedge asm_clk) begin
    asm_entry <= alloc_entry;
    asm_addr <= in_addr;
    asm_poison <= in_poison;
    asm_tags <= in_tag;
  end

  // LINE INFO
  // The tag word is written once the reducer's code is known. The entry is complete when both
  // the tag word and beat 1 are in the macros.
  assign code_now = li_has_code ? li_code : code;
  assign li_req = li_valid && !li_tag_done && (li_has_code || code_valid);
  assign li_word = tag_word(li_addr, li_tags, code_now, li_poison);
  assign data_written = beat1_written[li_bank] && beat1_entry[li_bank] == li_entry;
  assign tag_written = li_tag_done || li_grant;
  assign line_done = li_valid && tag_written && (li_data_done || data_written);

  always_ff @(posedge clk) begin
    if (!rst_n)
      li_valid <= 1'b0;
    else if (in_valid && in_first && in_last)
      li_valid <= 1'b1;
    else if (line_done)
      li_valid <= 1'b0;
  end

  assign li_load = in_valid && in_first && in_last;

  tlc_icg u_li_gate (
    .clk     (clk),
    .en      (li_load),
    .test_en (scan_en),
    .gclk    (li_clk)
  );

  always_ff @(posedge li_clk) begin
    li_bank <= asm_addr[0];
    li_entry <= asm_entry;
    li_addr <= asm_addr;
    li_poison <= asm_poison;
    li_tags <= {in_tag, asm_tags};
  end

  always_ff @(posedge clk) begin
    if (li_load) begin
      li_has_code <= 1'b0;
      li_tag_done <= 1'b0;
      li_data_done <= beat1_written[asm_addr[0]] && beat1_entry[asm_addr[0]] == asm_entry;
    end else begin
      if (code_valid) begin
        li_code <= code;
        li_has_code <= 1'b1;
      end
      if (li_grant)
        li_tag_done <= 1'b1;
      if (data_written)
        li_data_done <= 1'b1;
    end
  end

  // READ WAIT
  // A read that has waited RD_WAIT_MAX cycles stops the port from taking new tag updates, and a
  // waiting update no longer holds it off, so a stream of updates holds off a read for at most
  // that long and the update then in progress.
  localparam logic [4:0] RD_WAIT_MAX = 5'd16;

  logic [4:0]         rd_wait;         // cycles the presented read has waited
  logic               rd_due;

  assign rd_due = rd_wait == RD_WAIT_MAX;

  always_ff @(posedge clk) begin
    if (!rst_n || !fab_rd_valid || rd_accept)
      rd_wait <= '0;
    else if (!rd_due)
      rd_wait <= rd_wait + 5'd1;
  end

  // READIES
  // The port valids are used here so that the readies fall in the cycle after a first beat,
  // a read or a tag update is accepted. Everything else comes from registers.
  assign half_next = wr_accept ? !fab_wr_last : half;
  assign stall_next = in_valid && !in_taken;
  assign tu_want = fab_tu_valid && !tu_accept;
  assign space = (wr_accept && !fab_wr_last) ? &room2 : &room1;

  assign tu_ready_d = !bist && tu_want && !rd_due && !half_next && tu_idle_next && !rd_accept &&
                      !(|read_last) && !read_parked;
  assign rd_ready_d = !bist && (!tu_want || rd_due) && !tu_accept && !half_next && !rd_accept &&
                      tu_idle_next && read_path_ok && !(|wpend_busy_next) && !stall_next;
  assign wr_ready_d = !bist && !tu_ready_d && !tu_accept && !tu_prealloc_next &&
                      !(|wpend_busy_next) && !stall_next && (half_next || space);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      read_last <= '0;
      fab_wr_ready <= 1'b0;
      fab_rd_ready <= 1'b0;
      fab_tu_ready <= 1'b0;
    end else begin
      half <= half_next;
      read_last <= {read_last[0], rd_accept};
      fab_wr_ready <= wr_ready_d;
      fab_rd_ready <= rd_ready_d;
      fab_tu_ready <= tu_ready_d;
    end
  end

endmodule
