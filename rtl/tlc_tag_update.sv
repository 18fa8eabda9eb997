// Tag update engine: merges, replaces, copies or starts a read-modify-write.
module tlc_tag_update
  import tlc_chan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // LOOKUP STAGE
  input  logic               look_valid,
  input  logic               look_tu,
  input  logic [33:0]        look_addr,
  input  logic [3:0]         look_tags,
  input  logic [1:0]         match_any,
  input  logic [ENTRY_W-1:0] match_entry [2],

  // BANK STATE
  output logic               bank,
  output logic [ENTRY_W-1:0] target,
  input  logic [2:0]         target_state,
  input  logic [1:0]         not_full,
  input  logic [ENTRY_W-1:0] tail [2],

  // ALLOCATION
  output logic [1:0]         alloc,
  output logic               alloc_copy,

  // TAG PORT
  output logic [1:0]         tag_req,
  output logic               tag_we,
  output logic [TW_W-1:0]    tag_wd,
  input  logic [1:0]         tag_grant,
  input  logic [TW_W-1:0]    t_rd [2],
  output logic               lock,
  output logic               source_hold,
  output logic               writing,

  // REFILL SLOTS AND READS
  input  logic               slot_free,
  input  logic               free_slot,
  output logic               reserve,
  output logic               reserve_copy,
  output logic [ENTRY_W-1:0] reserve_dst,
  output logic [ENTRY_W-1:0] reserve_src,
  output logic [33:0]        reserve_addr,
  output logic [3:0]         reserve_tags,
  input  logic               copy_done,
  input  logic               fifo_free,
  output logic               rmw_push,
  output logic [8:0]         rmw_id,

  // STATUS
  output logic               idle_next,
  output logic               prealloc_next
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] ACT      = 3'd1;   // waits for a settled entry or free resources
  localparam logic [2:0] MREAD    = 3'd2;
  localparam logic [2:0] MWAIT    = 3'd3;
  localparam logic [2:0] MWRITE   = 3'd4;
  localparam logic [2:0] WRITE    = 3'd5;
  localparam logic [2:0] COPYWAIT = 3'd6;
  localparam logic [2:0] ALLOC    = 3'd7;   // takes the new entry decided in ACT

  logic [2:0]         phase;
  logic [2:0]         phase_next;
  logic               hit;
  logic               copy;
  logic [33:0]        addr;
  logic [3:0]         tags;
  logic [TW_W-1:0]    word;

  logic               match;
  logic               miss;
  logic               start_rmw;
  logic               start_copy;
  logic               alloc_now;
  logic               granted;
  logic               match_clk;
  logic               word_clk;

  // DECISION
  assign match = look_valid && look_tu;
  assign miss = !hit || target_state == ST_EMPTY || target_state == ST_DONE || target_state == ST_FILL;
  assign start_rmw = phase == ACT && miss && not_full[bank] && slot_free && fifo_free;
  assign start_copy = phase == ACT && !miss && target_state == ST_DRAIN && not_full[bank] && slot_free;
  assign granted = tag_grant[bank];

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:
        if (match)
          phase_next = ACT;
      ACT:
        if (start_rmw || start_copy)
          phase_next = ALLOC;
        else if (!miss && target_state == ST_COMPLETE)
          phase_next = MREAD;
        else if (!miss && target_state == ST_RMW)
          phase_next = WRITE;
      MREAD:
        if (granted)
          phase_next = MWAIT;
      MWAIT:
        phase_next = MWRITE;
      MWRITE, WRITE:
        if (granted)
          phase_next = IDLE;
      ALLOC:
        phase_next = copy ? COPYWAIT : WRITE;
      COPYWAIT:
        if (copy_done)
          phase_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= IDLE;
    else
      phase <= phase_next;
  end

  tlc_icg u_match_gate (
    .clk     (clk),
    .en      (match),
    .test_en (scan_en),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk) begin
    bank <= look_addr[0];
    hit <= match_any[look_addr[0]];
    addr <= look_addr;
    tags <= look_tags;
  end

  always_ff @(posedge clk) begin
    if (match)
      target <= match_entry[look_addr[0]];
    else if (alloc_now && !copy)
      target <= tail[bank];
  end

  always_ff @(posedge clk) begin
    if (phase == ACT)
      copy <= !miss;
  end

  // TAG WORD
  // A merge keeps address, code and poison and replaces the tags. A new or replaced RMW entry
  // holds only the address and its pending tags.
  tlc_icg u_word_gate (
    .clk     (clk),
    .en      (phase == ACT || phase == MWAIT),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (phase == ACT)
      word <= tag_word(addr, tags, 2'd0, 1'b0);
    else
      word <= {t_rd[bank][TW_W-1:TW_TAGS_LSB + 4], tags, t_rd[bank][TW_TAGS_LSB-1:0]};
  end

  assign tag_req = {bank && (phase == MREAD || phase == MWRITE || phase == WRITE),
                    !bank && (phase == MREAD || phase == MWRITE || phase == WRITE)};
  assign tag_we = phase != MREAD;
  assign tag_wd = word;
  // An update that misses holds no entry while it waits in ACT. Its target is then only the
  // match index, and a lock there kept a full bank from draining the entry at its pick, so
  // that the update waited for room forever.
  assign lock = (phase == ACT && !miss) || phase == ALLOC || phase == MREAD || phase == MWAIT ||
                phase == MWRITE || phase == WRITE;
  assign writing = phase == WRITE;

  // The copy source must not be freed between the decision and the slot taking it over.
  assign source_hold = phase == ALLOC && copy;

  // ALLOCATION
  // Writes stay blocked through ALLOC, so the tail seen here is the entry taken.
  assign alloc_now = phase == ALLOC;
  assign alloc = {bank && alloc_now, !bank && alloc_now};
  assign alloc_copy = copy;

  // REFILL SLOT AND READ
  assign reserve = alloc_now;
  assign reserve_copy = copy;
  assign reserve_dst = tail[bank];
  assign reserve_src = target;
  assign reserve_addr = addr;
  assign reserve_tags = tags;
  assign rmw_push = alloc_now && !copy;
  assign rmw_id = {1'b1, free_slot, bank, 1'b0, tail[bank]};

  // STATUS
  assign idle_next = phase_next == IDLE;
  assign prealloc_next = phase_next == ACT || phase_next == ALLOC;

endmodule
