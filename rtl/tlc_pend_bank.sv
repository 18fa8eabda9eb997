// One pending bank: entry queue, address CAM and the arbiters of its two macros.
module tlc_pend_bank
  import tlc_chan_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // FABRIC WRITE BEAT
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [33:1]        in_addr,
  input  logic [255:0]       in_data,
  output logic               in_taken,
  output logic [ENTRY_W-1:0] alloc_entry,
  output logic               beat1_written,
  output logic [ENTRY_W-1:0] beat1_entry,
  output logic               wpend_busy_next,
  output logic               room1,
  output logic               room2,
  output logic               empty,
  output logic               not_full,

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
  output logic               match_any,
  output logic [ENTRY_W-1:0] match_entry,

  // STATE QUERIES
  input  logic [ENTRY_W-1:0] query_a,
  input  logic [ENTRY_W-1:0] query_b,
  output logic [2:0]         query_a_state,
  output logic [2:0]         query_b_state,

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
  output logic               sl_data_grant,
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
  output logic               dr_data_grant,
  input  logic               ch_accept,
  output logic               starving,

  // MACRO PINS
  output logic               d_ce,
  output logic               d_we,
  output logic [5:0]         d_addr,
  output logic [255:0]       d_wd,
  output logic               t_ce,
  output logic               t_we,
  output logic [4:0]         t_addr,
  output logic [TW_W-1:0]    t_wd
);

  // ENTRY TABLE
  logic [2:0]         state [DEPTH];
  logic [32:0]        cam [DEPTH];     // line address bits 33:1

  // QUEUE POINTERS
  logic [ENTRY_W-1:0] tail;
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] pick;            // oldest entry not yet drained
  logic [ENTRY_W-1:0] accept;          // oldest entry whose channel write is open
  logic [ENTRY_W-1:0] fill_entry;      // entry of the line being received
  logic [5:0]         used;

  // HELD WRITE BEAT
  logic               wp_valid;
  logic               wp_last;
  logic [ENTRY_W-1:0] wp_entry;
  logic [255:0]       wp_data;
  logic               wp_clk;

  logic [4:0]         lost_count;

  logic [2:0]         head_state;
  logic [2:0]         pick_state;

  logic               alloc_write;
  logic               alloc;
  logic               free;
  logic [6:0]         used_next;
  logic [ENTRY_W-1:0] in_entry;
  logic               write_req;
  logic               wp_load;
  logic               wp_valid_d;
  logic [ENTRY_W-1:0] wr_entry;
  logic               wr_last;
  logic [255:0]       wr_data;
  logic               g_hit;
  logic               g_write;
  logic               g_slot;
  logic               g_drain;
  logic               g_tag_hit;
  logic               g_li;
  logic               g_tu;
  logic               g_tag_slot;
  logic               g_pick;
  logic [DEPTH-1:0]   match;
  logic [DEPTH-1:0]   match_young;
  logic [DEPTH-1:0]   match_old;
  logic [DEPTH-1:0]   hot_young;
  logic [DEPTH-1:0]   hot_old;
  logic [DEPTH-1:0]   hot;

  function automatic logic [ENTRY_W-1:0] next_index(input logic [ENTRY_W-1:0] index);
    return (index == ENTRY_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // ALLOCATION
  assign alloc_write = in_valid && in_first && !in_last;
  assign alloc = alloc_write || tu_alloc;
  assign alloc_entry = tail;
  assign free = head_state == ST_DONE && !(hold_valid && hold_entry == head) &&
                !(tu_hold && tu_lock_entry == head);
  assign used_next = 7'(used) + 7'(alloc) - 7'(free);
  assign room1 = used_next <= 7'(DEPTH - 1);
  assign room2 = used_next <= 7'(DEPTH - 2);
  assign empty = used == 6'd0;
  assign not_full = used != 6'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      pick <= '0;
      accept <= '0;
      used <= '0;
    end else begin
      if (alloc)
        tail <= next_index(tail);
      if (free)
        head <= next_index(head);
      if (g_pick)
        pick <= next_index(pick);
      if (ch_accept)
        accept <= next_index(accept);
      used <= used_next[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_write)
      fill_entry <= tail;
  end

  // ENTRY STATES AND ADDRESSES
  // Each entry's state and its address have a clock gate of their own. A state gate also
  // opens under reset, so that a core reset alone clears every entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        set_alloc;
    logic        set_line;
    logic        set_complete;
    logic        set_refill;
    logic        set_filled;
    logic        set_drain;
    logic        set_done;
    logic        set_empty;
    logic        state_load;
    logic        state_clk;
    logic        cam_clk;
    logic [2:0]  state_q;
    logic [32:0] cam_q;

    assign set_alloc = alloc && tail == ENTRY_W'(i);
    assign set_line = in_valid && in_first && in_last && fill_entry == ENTRY_W'(i);
    assign set_complete = line_done && line_done_entry == ENTRY_W'(i);
    assign set_refill = sl_fill && sl_fill_entry == ENTRY_W'(i);
    assign set_filled = sl_done && sl_done_entry == ENTRY_W'(i);
    assign set_drain = g_pick && pick == ENTRY_W'(i);
    assign set_done = ch_accept && accept == ENTRY_W'(i);
    assign set_empty = free && head == ENTRY_W'(i);
    assign state_load = set_alloc || set_line || set_complete || set_refill || set_filled ||
                        set_drain || set_done || set_empty || !rst_n;

    tlc_icg u_state_gate (
      .clk     (clk),
      .en      (state_load),
      .test_en (scan_en),
      .gclk    (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n)
        state_q <= ST_EMPTY;
      else if (set_alloc)
        state_q <= alloc_write ? ST_FILL : tu_alloc_copy ? ST_REFILL : ST_RMW;
      else if (set_line)
        state_q <= ST_LINE;
      else if (set_complete)
        state_q <= ST_COMPLETE;
      else if (set_refill)
        state_q <= ST_REFILL;
      else if (set_filled)
        state_q <= ST_COMPLETE;
      else if (set_drain)
        state_q <= ST_DRAIN;
      else if (set_done)
        state_q <= ST_DONE;
      else
        state_q <= ST_EMPTY;
    end

    assign state[i] = state_q;

    tlc_icg u_cam_gate (
      .clk     (clk),
      .en      (set_alloc),
      .test_en (scan_en),
      .gclk    (cam_clk)
    );

    always_ff @(posedge cam_clk) begin
      cam_q <= alloc_write ? in_addr[33:1] : tu_alloc_addr[33:1];
    end

    assign cam[i] = cam_q;
  end

  // ADDRESS MATCH
  // Entries below the tail are younger than those from the tail up, so the youngest hit is
  // the highest match below the tail, else the highest match at or above it.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = look_valid && visible(state[i]) && cam[i] == look_addr;
      match_young[i] = match[i] && ENTRY_W'(i) < tail;
      match_old[i] = match[i] && ENTRY_W'(i) >= tail;
    end
    for (int i = 0; i < DEPTH; i++) begin
      hot_young[i] = match_young[i] && !(|(match_young >> (i + 1)));
      hot_old[i] = match_old[i] && !(|(match_old >> (i + 1)));
    end
    hot = (|match_young) ? hot_young : hot_old;
    match_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      match_entry = match_entry | (hot[i] ? ENTRY_W'(i) : '0);
  end

  assign match_any = |match;

  // ENTRY SELECTS
  always_comb begin
    head_state = '0;
    pick_state = '0;
    query_a_state = '0;
    query_b_state = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == ENTRY_W'(i))
        head_state = state[i];
      if (pick == ENTRY_W'(i))
        pick_state = state[i];
      if (query_a == ENTRY_W'(i))
        query_a_state = state[i];
      if (query_b == ENTRY_W'(i))
        query_b_state = state[i];
    end
  end

  // HELD WRITE BEAT
  // A beat that loses the data port waits here, and the one behind it in the input register.
  assign in_entry = alloc_write ? tail : fill_entry;
  assign write_req = wp_valid || in_valid;
  assign wr_entry = wp_valid ? wp_entry : in_entry;
  assign wr_last = wp_valid ? wp_last : in_last;
  assign wr_data = wp_valid ? wp_data : in_data;
  assign in_taken = in_valid && (!wp_valid || g_write);
  assign wp_load = in_valid && (wp_valid ? g_write : !g_write);
  assign wp_valid_d = wp_valid ? (!g_write || in_valid) : (in_valid && !g_write);
  assign wpend_busy_next = wp_valid_d;
  assign beat1_written = g_write && wr_last;
  assign beat1_entry = wr_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wp_valid <= 1'b0;
    else
      wp_valid <= wp_valid_d;
  end

  tlc_icg u_wp_gate (
    .clk     (clk),
    .en      (wp_load),
    .test_en (scan_en),
    .gclk    (wp_clk)
  );

  always_ff @(posedge wp_clk) begin
    wp_last <= in_last;
    wp_entry <= in_entry;
    wp_data <= in_data;
  end

  // DATA PORT
  // Order: read hits, fabric write beats, refill slots, drain.
  assign g_hit = hit_data_req;
  assign g_write = write_req && !hit_data_req;
  assign g_slot = sl_data_req && !hit_data_req && !write_req;
  assign g_drain = dr_data_req && !hit_data_req && !write_req && !sl_data_req;
  assign sl_data_grant = g_slot;
  assign dr_data_grant = g_drain;

  // Write data is picked by request, not by grant, to keep the hit decision off the wide mux.
  assign d_ce = g_hit || g_write || g_slot || g_drain;
  assign d_we = g_write || (g_slot && sl_data_we);
  assign d_wd = write_req ? wr_data : sl_data_wd;

  always_comb begin
    if (g_hit)
      d_addr = {hit_entry, hit_word};
    else if (g_write)
      d_addr = {wr_entry, wr_last};
    else if (g_slot)
      d_addr = sl_data_addr;
    else
      d_addr = {dr_data_entry, dr_data_word};
  end

  // TAG PORT
  // Order: read hits, line info, tag updates, refill slots, drain pick.
  assign g_tag_hit = hit_tag_req;
  assign g_li = li_req && !hit_tag_req;
  assign g_tu = tu_tag_req && !hit_tag_req && !li_req;
  assign g_tag_slot = sl_tag_req && !hit_tag_req && !li_req && !tu_tag_req;
  assign g_pick = dr_pick_req && cand_valid && !hit_tag_req && !li_req && !tu_tag_req && !sl_tag_req;
  assign li_grant = g_li;
  assign tu_tag_grant = g_tu;
  assign sl_tag_grant = g_tag_slot;
  assign dr_pick_grant = g_pick;

  assign t_ce = g_tag_hit || g_li || g_tu || g_tag_slot || g_pick;
  assign t_we = g_li || (g_tu && tu_tag_we) || (g_tag_slot && sl_tag_we);

  always_comb begin
    if (g_tag_hit)
      t_addr = hit_entry;
    else if (g_li)
      t_addr = li_entry;
    else if (g_tu)
      t_addr = tu_tag_entry;
    else if (g_tag_slot)
      t_addr = sl_tag_entry;
    else
      t_addr = pick;
  end

  always_comb begin
    if (li_req)
      t_wd = li_word;
    else if (tu_tag_req)
      t_wd = tu_tag_wd;
    else
      t_wd = sl_tag_wd;
  end

  // DRAIN CANDIDATE
  assign cand_valid = pick_state == ST_COMPLETE && !(tu_lock && tu_lock_entry == pick) &&
                      !(park_valid && park_entry == pick);
  assign cand_entry = pick;

  // STARVATION WATCH
  always_ff @(posedge clk) begin
    if (!rst_n)
      lost_count <= '0;
    else if ((sl_data_req || dr_data_req) && !g_slot && !g_drain)
      lost_count <= lost_count[4] ? lost_count : lost_count + 1'b1;
    else
      lost_count <= '0;
  end

  assign starving = lost_count[4];

endmodule
