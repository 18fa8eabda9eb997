`timescale 1ps/1ps

// Counts, in every cycle, the entries of each register group of a partition whose load enable is high.
module tlc_chan_rates (
  input logic clk
);

  localparam int GROUPS = 44;
  localparam int DEPTH = 16;            // entries of a pending bank
  localparam int FIFO_DEPTH = 4;
  localparam int LINES = 4;             // lines of the drain

  // Counts of one bank: cam, state, wp_last and wp_entry, wp_data. Names here and below are
  // found upward, in the partition that the probe is bound into.
  `define BANK_COUNTS(b, first) \
    for (int i = 0; i < DEPTH; i++) begin \
      count[first] += g_bank[b].u_bank.alloc && g_bank[b].u_bank.tail == i; \
      count[first + 1] += !g_bank[b].u_bank.rst_n || \
        (g_bank[b].u_bank.alloc && g_bank[b].u_bank.tail == i) || \
        (g_bank[b].u_bank.in_valid && g_bank[b].u_bank.in_first && \
         g_bank[b].u_bank.in_last && g_bank[b].u_bank.fill_entry == i) || \
        (g_bank[b].u_bank.line_done && g_bank[b].u_bank.line_done_entry == i) || \
        (g_bank[b].u_bank.sl_fill && g_bank[b].u_bank.sl_fill_entry == i) || \
        (g_bank[b].u_bank.sl_done && g_bank[b].u_bank.sl_done_entry == i) || \
        (g_bank[b].u_bank.g_pick && g_bank[b].u_bank.pick == i) || \
        (g_bank[b].u_bank.ch_accept && g_bank[b].u_bank.accept == i) || \
        (g_bank[b].u_bank.free && g_bank[b].u_bank.head == i); \
    end \
    count[first + 2] = g_bank[b].u_bank.wp_load; \
    count[first + 3] = g_bank[b].u_bank.u_wp_gate.en;

  int count [GROUPS];

  // GROUPS
  // One line each: number, unit, scope in the partition, kind (enable flops or a clock gate),
  // entries, registers of the scope, enable as the RTL writes it. The numbers are the places of
  // the counts in each cycle's line.
  initial begin
    $display("RATES GROUP\t0\tu_decoder\tu_decoder\tenable\t1\tsyn_last syn_id syn_data syn_header syn_header_syndrome syn_syndrome\tport_valid");
    $display("RATES GROUP\t1\tu_decoder\tu_decoder\tenable\t1\tfix_last fix_id fix_data fix_format fix_tags fix_header_corr fix_header_uncorr fix_word_corr fix_word_uncorr\tsyn_valid");
    $display("RATES GROUP\t2\tu_decoder\tu_decoder\tenable\t1\tout_last out_id out_data out_tags\tfix_valid");
    $display("RATES GROUP\t3\tu_decoder\tu_decoder\tenable\t1\thold_compressed hold_tags hold_base hold_delta out_poison out_corr out_uncorr\tfix_valid && !fix_last");

    $display("RATES GROUP\t4\tu_encoder\tu_encoder\tenable\t1\tcompress_q format_q tags_q addr_q base_q low_delta_q\ttake_first");
    $display("RATES GROUP\t5\tu_encoder\tu_encoder\tenable\t1\tspare_data\ttake_second && !beat_free");
    $display("RATES GROUP\t6\tu_encoder\tu_encoder\tenable\t1\tbeat_header beat_last beat_chop beat_addr beat_format beat_tags beat_data\t(take_first && !compress) || second_to_beat || spare_to_beat");
    $display("RATES GROUP\t7\tu_encoder\tu_encoder\tenable\t1\tch_wr_addr out_data ch_wr_chop ch_wr_last\tout_free && beat_valid");

    for (int b = 0; b < 2; b++) begin
      $display("RATES GROUP\t%0d\tg_bank[%0d]\tg_bank[%0d].u_bank\tenable\t%0d\tcam\talloc && tail == i", 8 + 4 * b, b, b, DEPTH);
      $display("RATES GROUP\t%0d\tg_bank[%0d]\tg_bank[%0d].u_bank\tenable\t%0d\tstate\t!rst_n or any set condition of entry i (alloc && tail == i, ..., free && head == i)", 9 + 4 * b, b, b, DEPTH);
      $display("RATES GROUP\t%0d\tg_bank[%0d]\tg_bank[%0d].u_bank\tenable\t1\twp_last wp_entry\twp_load", 10 + 4 * b, b, b);
      $display("RATES GROUP\t%0d\tg_bank[%0d]\tg_bank[%0d].u_bank\tclock gate\t1\twp_data\twp_load", 11 + 4 * b, b, b);
    end

    $display("RATES GROUP\t16\tu_fab_in\tu_fab_in\tenable\t1\tin_addr in_tag in_poison in_last\tfab_wr_ready");
    $display("RATES GROUP\t17\tu_fab_in\tu_fab_in\tclock gate\t1\tin_data\tfab_wr_ready");
    $display("RATES GROUP\t18\tu_fab_in\tu_fab_in\tenable\t1\tlook_addr\tfab_rd_ready || fab_tu_ready");
    $display("RATES GROUP\t19\tu_fab_in\tu_fab_in\tenable\t1\tlook_id\tfab_rd_ready");
    $display("RATES GROUP\t20\tu_fab_in\tu_fab_in\tenable\t1\tasm_entry asm_addr asm_poison asm_tags u_reducer.base_q u_reducer.offset_q u_reducer.zero_q u_reducer.repeat_q u_reducer.delta_q u_reducer.plain_q\tin_valid && in_first && !in_last");
    $display("RATES GROUP\t21\tu_fab_in\tu_fab_in\tenable\t1\tli_bank li_entry li_addr li_poison li_tags\tin_valid && in_first && in_last");

    $display("RATES GROUP\t22\tu_read_path\tu_read_path\tenable\t%0d\tfifo_addr fifo_id\tpush && fifo_wr == i", FIFO_DEPTH);
    $display("RATES GROUP\t23\tu_read_path\tu_read_path\tenable\t1\tch_rd_addr ch_rd_id\tpop");
    $display("RATES GROUP\t24\tu_read_path\tu_read_path\tenable\t1\tpark_bank park_entry park_id\tpark_new");
    $display("RATES GROUP\t25\tu_read_path\tu_read_path\tenable\t1\thit_bank_q hit_entry_q hit_delay hit_id\thit_new");
    $display("RATES GROUP\t26\tu_read_path\tu_read_path\tenable\t1\tmeta_tags meta_poison meta_id\tseq[0]");
    $display("RATES GROUP\t27\tu_read_path\tu_read_path\tenable\t1\tfab_rsp_id fab_rsp_tag fab_rsp_poison fab_rsp_last\tsrc != SRC_NONE");
    $display("RATES GROUP\t28\tu_read_path\tu_read_path\tclock gate\t1\tfab_rsp_data\tsrc != SRC_NONE");
    $display("RATES GROUP\t29\tu_read_path\tu_read_path\tclock gate\t1\thit_data\tcap");
    $display("RATES GROUP\t30\tu_read_path\tu_read_path\tclock gate\t1\tdly1_data dly1_id dly1_tags dly1_poison dly1_last dly1_corr dly1_uncorr\tdec_valid");
    $display("RATES GROUP\t31\tu_read_path\tu_read_path\tclock gate\t1\tdly2_data dly2_id dly2_tags dly2_poison dly2_last dly2_corr dly2_uncorr\tdly1_valid");

    $display("RATES GROUP\t32\tu_drain\tu_drain\tenable\t%0d\tline_info\tinfo_cap && info_cap_line == k", LINES);
    $display("RATES GROUP\t33\tu_drain\tu_drain\tenable\t%0d\tline_bank line_entry\tpicked && tail == k", LINES);
    $display("RATES GROUP\t34\tu_drain\tu_drain\tclock gate\t2\tg_w0[*].store\tw0_cap && w0_wp == i");
    $display("RATES GROUP\t35\tu_drain\tu_drain\tclock gate\t1\tw1_data\tw1_cap");

    $display("RATES GROUP\t36\tu_rmw\tu_rmw\tenable\t2\tcopy bank dst src addr tags\treserve && free_slot == s");
    $display("RATES GROUP\t37\tu_rmw\tu_rmw\tclock gate\t4\tg_slot[*].g_word[*].store\tword_load[s][w]");

    $display("RATES GROUP\t38\tu_tag_update\tu_tag_update\tenable\t1\tbank hit addr tags\tmatch");
    $display("RATES GROUP\t39\tu_tag_update\tu_tag_update\tenable\t1\tword\tphase == ACT || phase == MWAIT");

    $display("RATES GROUP\t40\tu_collar\tu_collar\tenable\t1\tcmd_write_q cmd_read_q cmd_addr_q cmd_bg_q cmd_inv_q\tcmd_valid");
    $display("RATES GROUP\t41\tu_collar\tu_collar\tenable\t1\tread_addr_q read_bg_q read_inv_q\tcmd_valid_q");
    $display("RATES GROUP\t42\tu_collar\tu_collar\tenable\t1\tcheck_addr_q miss_q miss_bit_q\tread_q");
    $display("RATES GROUP\t43\tu_collar\tu_collar\tenable\t1\tfail rec_macro rec_addr rec_bit\t!rst_n || clear_late_q || (check_q && !fail && |miss_q)");
  end

  // COUNTS
  // Sampled on the rising edge, before the registers take their new values. A group of several
  // entries counts those whose enable is high.
  always @(posedge clk) begin
    string line;

    count = '{default: 0};
    count[0] = u_decoder.port_valid;
    count[1] = u_decoder.syn_valid;
    count[2] = u_decoder.fix_valid;
    count[3] = u_decoder.fix_valid && !u_decoder.fix_last;

    count[4] = u_encoder.take_first;
    count[5] = u_encoder.take_second && !u_encoder.beat_free;
    count[6] = (u_encoder.take_first && !u_encoder.compress) || u_encoder.second_to_beat || u_encoder.spare_to_beat;
    count[7] = u_encoder.out_free && u_encoder.beat_valid;

    `BANK_COUNTS(0, 8)
    `BANK_COUNTS(1, 12)

    count[16] = u_fab_in.fab_wr_ready;
    count[17] = u_fab_in.u_in_gate.en;
    count[18] = u_fab_in.fab_rd_ready || u_fab_in.fab_tu_ready;
    count[19] = u_fab_in.fab_rd_ready;
    count[20] = u_fab_in.in_valid && u_fab_in.in_first && !u_fab_in.in_last;
    count[21] = u_fab_in.in_valid && u_fab_in.in_first && u_fab_in.in_last;

    for (int i = 0; i < FIFO_DEPTH; i++)
      count[22] += u_read_path.push && u_read_path.fifo_wr == i;
    count[23] = u_read_path.pop;
    count[24] = u_read_path.park_new;
    count[25] = u_read_path.hit_new;
    count[26] = u_read_path.seq[0];
    count[27] = u_read_path.u_rsp_gate.en;
    count[28] = u_read_path.u_rsp_gate.en;
    count[29] = u_read_path.u_hit_gate.en;
    count[30] = u_read_path.u_dly1_gate.en;
    count[31] = u_read_path.u_dly2_gate.en;

    for (int k = 0; k < LINES; k++) begin
      count[32] += u_drain.info_cap && u_drain.info_cap_line == k;
      count[33] += u_drain.picked && u_drain.tail == k;
    end
    count[34] = u_drain.g_w0[0].u_w0_gate.en + u_drain.g_w0[1].u_w0_gate.en;
    count[35] = u_drain.u_w1_gate.en;

    for (int s = 0; s < 2; s++)
      count[36] += u_rmw.reserve && u_rmw.free_slot == s;
    count[37] = u_rmw.g_slot[0].g_word[0].u_gate.en + u_rmw.g_slot[0].g_word[1].u_gate.en +
                u_rmw.g_slot[1].g_word[0].u_gate.en + u_rmw.g_slot[1].g_word[1].u_gate.en;

    // ACT and MWAIT are phases 1 and 3 of the tag update
    count[38] = u_tag_update.match;
    count[39] = u_tag_update.phase == 3'd1 || u_tag_update.phase == 3'd3;

    count[40] = u_collar.cmd_valid;
    count[41] = u_collar.cmd_valid_q;
    count[42] = u_collar.read_q;
    count[43] = !u_collar.rst_n || u_collar.clear_late_q || (u_collar.check_q && !u_collar.fail && |u_collar.miss_q);

    line = "";
    foreach (count[g])
      line = {line, $sformatf(" %0d", count[g])};
    $display("RATES CYCLE %m %0t%s", $time, line);
  end

  `undef BANK_COUNTS

endmodule

bind tlc_chan tlc_chan_rates rates (.clk(clk));
