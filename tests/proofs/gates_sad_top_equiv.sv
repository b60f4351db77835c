// Miter of the SAD array's top at SAD_COLS = 12, its clock gate u_cg_pipe written as an enable,
// and the ungated copy.
// gates_sad_cut.py cuts three parts out of both copies, and each gets one free value of their
// outputs in every cycle:
// - the read sequencer u_seq (seq_*), whose inputs are asserted equal (cin_u_seq)
// - the merge u_merge (merge_*), whose inputs are asserted equal (cin_u_merge), as the merge's
//   own proof assumes
// - the twelve columns (sads_s, sads_c), whose inputs are asserted as the column's proof assumes
//   them: equal valid bits, cols_busy = b_v | i_v | d_v | q_v, and ref_row, cur_q and q_first
//   equal with b_v, i_v and q_v
// The valid bits a_v, b_v, i_v, d_v, q_v and acc_done are ungated.
module gates_sad_top_equiv (
    input wire clk,
    input wire rst,
    input wire frm_start,
    input wire [4:0] rec_grid_cols,
    input wire [3:0] rec_grid_rows,
    input wire [15:0] rec_est_contrast_min,
    input wire frm_abort,
    input wire frm_flush,
    input wire blkx_row_ready,
    input wire [3:0] blkx_row_idx,
    input wire [127:0] bq_rd,
    input wire wf_wr_en,
    input wire wf_wr_set,
    input wire [3:0] wf_wr_bank,
    input wire [7:0] wf_wr_addr0,
    input wire [7:0] wf_wr_addr1,
    input wire [7:0] wf_wr_addr2,
    input wire [7:0] wf_wr_addr3,
    input wire [63:0] wf_wr_data0,
    input wire [63:0] wf_wr_data1,
    input wire [63:0] wf_wr_data2,
    input wire [63:0] wf_wr_data3,
    input wire wf_win_ready,
    input wire wf_win_set,
    input wire [63:0] win_a0_rd,
    input wire [63:0] win_a1_rd,
    input wire [63:0] win_a2_rd,
    input wire [63:0] win_a3_rd,
    input wire [63:0] win_b0_rd,
    input wire [63:0] win_b1_rd,
    input wire [63:0] win_b2_rd,
    input wire [63:0] win_b3_rd,
    input wire est_busy,
    input wire seq_can_start,
    input wire seq_a_v,
    input wire seq_a_set,
    input wire [7:0] seq_a_addr0,
    input wire [7:0] seq_a_addr1,
    input wire [7:0] seq_a_addr2,
    input wire [7:0] seq_a_addr3,
    input wire [4:0] seq_a_rot,
    input wire [7:0] seq_a_bq_addr,
    input wire seq_a_first,
    input wire seq_a_last,
    input wire seq_a_blkend,
    input wire seq_a_rowend,
    input wire merge_vec_we,
    input wire [7:0] merge_vec_addr,
    input wire [31:0] merge_vec_wd,
    input wire merge_frame_done,
    input wire [191:0] sads_s,
    input wire [191:0] sads_c
);

    // Each copy's outputs in one vector:
    // outputs: 647 bits: sad_frame_done 0, sad_idle 1, sad_row_done 2, sad_bq_re 3,
    // sad_bq_addr 11:4, sad_win_free 12, sad_win_set 13, win_a0_ce 14, win_a0_we 15, win_a0_addr
    // 23:16, win_a0_wd 87:24, win_a1_ce 88, win_a1_we 89, win_a1_addr 97:90, win_a1_wd 161:98,
    // win_a2_ce 162, win_a2_we 163, win_a2_addr 171:164, win_a2_wd 235:172, win_a3_ce 236, win_a3_we
    // 237, win_a3_addr 245:238, win_a3_wd 309:246, win_b0_ce 310, win_b0_we 311, win_b0_addr 319:312,
    // win_b0_wd 383:320, win_b1_ce 384, win_b1_we 385, win_b1_addr 393:386, win_b1_wd 457:394,
    // win_b2_ce 458, win_b2_we 459, win_b2_addr 467:460, win_b2_wd 531:468, win_b3_ce 532, win_b3_we
    // 533, win_b3_addr 541:534, win_b3_wd 605:542, sad_vec_we 606, sad_vec_addr 614:607, sad_vec_wd
    // 646:615
    wire [646:0] o_new;
    wire [646:0] o_old;
    // the inputs of the cut sequencer and merge (gates_sad_cut.py's cin_*, in their port order)
    wire [7:0]   seq_in_new;
    wire [7:0]   seq_in_old;
    wire [411:0] merge_in_new;
    wire [411:0] merge_in_old;
    // Each copy's registers and wires (gates_sad_cut.py's pstate), from the top bit down: 64 bits
    // of registers that no gate holds (last_col, last_row, contrast_min, frm_open, nb_col,
    // nb_row, run_row, row_armed, row_ok, done_row, vec_owed, launch, launch_set, launch_col,
    // launch_rowend, wq_n, wq_s0, wq_s1, b_v, b_set, b_blkend, b_rowend, i_v, d_v, q_v,
    // acc_done), the read data stage's b_rot, b_first, b_last (7), the column input stage's
    // cur_q, i_first, i_last (130), d_first, d_last (2), q_first, q_last (2), and the wire
    // ref_row (216); the new copy's has cols_busy besides, as its lowest bit.
    wire [421:0] st_new;
    wire [420:0] st_old;

    eis_sad_new #(
        .SAD_COLS (12)
    ) u_new (
        .clk (clk),
        .rst (rst),
        .frm_start (frm_start),
        .rec_grid_cols (rec_grid_cols),
        .rec_grid_rows (rec_grid_rows),
        .rec_est_contrast_min (rec_est_contrast_min),
        .frm_abort (frm_abort),
        .frm_flush (frm_flush),
        .blkx_row_ready (blkx_row_ready),
        .blkx_row_idx (blkx_row_idx),
        .bq_rd (bq_rd),
        .wf_wr_en (wf_wr_en),
        .wf_wr_set (wf_wr_set),
        .wf_wr_bank (wf_wr_bank),
        .wf_wr_addr0 (wf_wr_addr0),
        .wf_wr_addr1 (wf_wr_addr1),
        .wf_wr_addr2 (wf_wr_addr2),
        .wf_wr_addr3 (wf_wr_addr3),
        .wf_wr_data0 (wf_wr_data0),
        .wf_wr_data1 (wf_wr_data1),
        .wf_wr_data2 (wf_wr_data2),
        .wf_wr_data3 (wf_wr_data3),
        .wf_win_ready (wf_win_ready),
        .wf_win_set (wf_win_set),
        .win_a0_rd (win_a0_rd),
        .win_a1_rd (win_a1_rd),
        .win_a2_rd (win_a2_rd),
        .win_a3_rd (win_a3_rd),
        .win_b0_rd (win_b0_rd),
        .win_b1_rd (win_b1_rd),
        .win_b2_rd (win_b2_rd),
        .win_b3_rd (win_b3_rd),
        .est_busy (est_busy),
        .scan_en (1'b0),
        .sad_frame_done (o_new[0]),
        .sad_idle (o_new[1]),
        .sad_row_done (o_new[2]),
        .sad_bq_re (o_new[3]),
        .sad_bq_addr (o_new[11:4]),
        .sad_win_free (o_new[12]),
        .sad_win_set (o_new[13]),
        .win_a0_ce (o_new[14]),
        .win_a0_we (o_new[15]),
        .win_a0_addr (o_new[23:16]),
        .win_a0_wd (o_new[87:24]),
        .win_a1_ce (o_new[88]),
        .win_a1_we (o_new[89]),
        .win_a1_addr (o_new[97:90]),
        .win_a1_wd (o_new[161:98]),
        .win_a2_ce (o_new[162]),
        .win_a2_we (o_new[163]),
        .win_a2_addr (o_new[171:164]),
        .win_a2_wd (o_new[235:172]),
        .win_a3_ce (o_new[236]),
        .win_a3_we (o_new[237]),
        .win_a3_addr (o_new[245:238]),
        .win_a3_wd (o_new[309:246]),
        .win_b0_ce (o_new[310]),
        .win_b0_we (o_new[311]),
        .win_b0_addr (o_new[319:312]),
        .win_b0_wd (o_new[383:320]),
        .win_b1_ce (o_new[384]),
        .win_b1_we (o_new[385]),
        .win_b1_addr (o_new[393:386]),
        .win_b1_wd (o_new[457:394]),
        .win_b2_ce (o_new[458]),
        .win_b2_we (o_new[459]),
        .win_b2_addr (o_new[467:460]),
        .win_b2_wd (o_new[531:468]),
        .win_b3_ce (o_new[532]),
        .win_b3_we (o_new[533]),
        .win_b3_addr (o_new[541:534]),
        .win_b3_wd (o_new[605:542]),
        .sad_vec_we (o_new[606]),
        .sad_vec_addr (o_new[614:607]),
        .sad_vec_wd (o_new[646:615]),
        .cut_u_seq_can_start (seq_can_start),
        .cut_u_seq_a_v (seq_a_v),
        .cut_u_seq_a_set (seq_a_set),
        .cut_u_seq_a_addr0 (seq_a_addr0),
        .cut_u_seq_a_addr1 (seq_a_addr1),
        .cut_u_seq_a_addr2 (seq_a_addr2),
        .cut_u_seq_a_addr3 (seq_a_addr3),
        .cut_u_seq_a_rot (seq_a_rot),
        .cut_u_seq_a_bq_addr (seq_a_bq_addr),
        .cut_u_seq_a_first (seq_a_first),
        .cut_u_seq_a_last (seq_a_last),
        .cut_u_seq_a_blkend (seq_a_blkend),
        .cut_u_seq_a_rowend (seq_a_rowend),
        .cut_u_merge_vec_we (merge_vec_we),
        .cut_u_merge_vec_addr (merge_vec_addr),
        .cut_u_merge_vec_wd (merge_vec_wd),
        .cut_u_merge_frame_done (merge_frame_done),
        .cut_sads_s (sads_s),
        .cut_sads_c (sads_c),
        .cin_u_seq (seq_in_new),
        .cin_u_merge (merge_in_new),
        .pstate (st_new)
    );

    eis_sad_old #(
        .SAD_COLS (12)
    ) u_old (
        .clk (clk),
        .rst (rst),
        .frm_start (frm_start),
        .rec_grid_cols (rec_grid_cols),
        .rec_grid_rows (rec_grid_rows),
        .rec_est_contrast_min (rec_est_contrast_min),
        .frm_abort (frm_abort),
        .frm_flush (frm_flush),
        .blkx_row_ready (blkx_row_ready),
        .blkx_row_idx (blkx_row_idx),
        .bq_rd (bq_rd),
        .wf_wr_en (wf_wr_en),
        .wf_wr_set (wf_wr_set),
        .wf_wr_bank (wf_wr_bank),
        .wf_wr_addr0 (wf_wr_addr0),
        .wf_wr_addr1 (wf_wr_addr1),
        .wf_wr_addr2 (wf_wr_addr2),
        .wf_wr_addr3 (wf_wr_addr3),
        .wf_wr_data0 (wf_wr_data0),
        .wf_wr_data1 (wf_wr_data1),
        .wf_wr_data2 (wf_wr_data2),
        .wf_wr_data3 (wf_wr_data3),
        .wf_win_ready (wf_win_ready),
        .wf_win_set (wf_win_set),
        .win_a0_rd (win_a0_rd),
        .win_a1_rd (win_a1_rd),
        .win_a2_rd (win_a2_rd),
        .win_a3_rd (win_a3_rd),
        .win_b0_rd (win_b0_rd),
        .win_b1_rd (win_b1_rd),
        .win_b2_rd (win_b2_rd),
        .win_b3_rd (win_b3_rd),
        .est_busy (est_busy),
        .sad_frame_done (o_old[0]),
        .sad_idle (o_old[1]),
        .sad_row_done (o_old[2]),
        .sad_bq_re (o_old[3]),
        .sad_bq_addr (o_old[11:4]),
        .sad_win_free (o_old[12]),
        .sad_win_set (o_old[13]),
        .win_a0_ce (o_old[14]),
        .win_a0_we (o_old[15]),
        .win_a0_addr (o_old[23:16]),
        .win_a0_wd (o_old[87:24]),
        .win_a1_ce (o_old[88]),
        .win_a1_we (o_old[89]),
        .win_a1_addr (o_old[97:90]),
        .win_a1_wd (o_old[161:98]),
        .win_a2_ce (o_old[162]),
        .win_a2_we (o_old[163]),
        .win_a2_addr (o_old[171:164]),
        .win_a2_wd (o_old[235:172]),
        .win_a3_ce (o_old[236]),
        .win_a3_we (o_old[237]),
        .win_a3_addr (o_old[245:238]),
        .win_a3_wd (o_old[309:246]),
        .win_b0_ce (o_old[310]),
        .win_b0_we (o_old[311]),
        .win_b0_addr (o_old[319:312]),
        .win_b0_wd (o_old[383:320]),
        .win_b1_ce (o_old[384]),
        .win_b1_we (o_old[385]),
        .win_b1_addr (o_old[393:386]),
        .win_b1_wd (o_old[457:394]),
        .win_b2_ce (o_old[458]),
        .win_b2_we (o_old[459]),
        .win_b2_addr (o_old[467:460]),
        .win_b2_wd (o_old[531:468]),
        .win_b3_ce (o_old[532]),
        .win_b3_we (o_old[533]),
        .win_b3_addr (o_old[541:534]),
        .win_b3_wd (o_old[605:542]),
        .sad_vec_we (o_old[606]),
        .sad_vec_addr (o_old[614:607]),
        .sad_vec_wd (o_old[646:615]),
        .cut_u_seq_can_start (seq_can_start),
        .cut_u_seq_a_v (seq_a_v),
        .cut_u_seq_a_set (seq_a_set),
        .cut_u_seq_a_addr0 (seq_a_addr0),
        .cut_u_seq_a_addr1 (seq_a_addr1),
        .cut_u_seq_a_addr2 (seq_a_addr2),
        .cut_u_seq_a_addr3 (seq_a_addr3),
        .cut_u_seq_a_rot (seq_a_rot),
        .cut_u_seq_a_bq_addr (seq_a_bq_addr),
        .cut_u_seq_a_first (seq_a_first),
        .cut_u_seq_a_last (seq_a_last),
        .cut_u_seq_a_blkend (seq_a_blkend),
        .cut_u_seq_a_rowend (seq_a_rowend),
        .cut_u_merge_vec_we (merge_vec_we),
        .cut_u_merge_vec_addr (merge_vec_addr),
        .cut_u_merge_vec_wd (merge_vec_wd),
        .cut_u_merge_frame_done (merge_frame_done),
        .cut_sads_s (sads_s),
        .cut_sads_c (sads_c),
        .cin_u_seq (seq_in_old),
        .cin_u_merge (merge_in_old),
        .pstate (st_old)
    );

    wire [420:0] sn;
    wire [420:0] so;
    wire         cols_busy_new;

    assign sn = st_new[421:1];
    assign cols_busy_new = st_new[0];
    assign so = st_old;

    // valid bits (equal in both, asserted with the ungated registers)
    wire b_v;
    wire i_v;
    wire d_v;
    wire q_v;

    assign b_v = so[364];
    assign i_v = so[360];
    assign d_v = so[359];
    assign q_v = so[358];

    always @* begin
        // the claim at the ports: every output equal in every cycle
        assert (o_new == o_old);
        // what the cut sequencer and merge are given: the same in both
        assert (seq_in_new == seq_in_old);
        assert (merge_in_new == merge_in_old);
        // what the columns are given (the assumptions of gates_sad_col_equiv.sv)
        assert (cols_busy_new == (b_v | i_v | d_v | q_v));
        if (b_v) assert (sn[215:0] == so[215:0]);
        if (i_v) assert (sn[349:220] == so[349:220]);
        if (q_v) assert (sn[217:216] == so[217:216]);
        // the invariant: the registers that no gate holds equal in every cycle, the gated stage
        // registers in the cycles in which their stage holds a valid row
        assert (sn[420:357] == so[420:357]);
        if (b_v) assert (sn[356:350] == so[356:350]);
        if (d_v) assert (sn[219:218] == so[219:218]);
    end

endmodule
