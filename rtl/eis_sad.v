// SAD array: searches each block's reference window and writes its vector to the vector table.
module eis_sad #(
    parameter SAD_COLS = 8
) (
    input  wire          clk,
    input  wire          rst,
    // scan shift, low when unconnected
    input  wire          scan_en = 1'b0,
    // frame sequencer
    input  wire          frm_start,
    input  wire [4:0]    rec_grid_cols,
    input  wire [3:0]    rec_grid_rows,
    input  wire [15:0]   rec_est_contrast_min,
    output wire          sad_frame_done,
    // stopped search of a cut frame
    input  wire          frm_abort,
    input  wire          frm_flush,
    output wire          sad_idle,
    // block extractor and block queue
    input  wire          blkx_row_ready,
    input  wire [3:0]    blkx_row_idx,
    output wire          sad_row_done,
    output wire          sad_bq_re,
    output wire [7:0]    sad_bq_addr,
    input  wire [127:0]  bq_rd,
    // window fetch
    input  wire          wf_wr_en,
    input  wire          wf_wr_set,
    input  wire [3:0]    wf_wr_bank,
    input  wire [7:0]    wf_wr_addr0,
    input  wire [7:0]    wf_wr_addr1,
    input  wire [7:0]    wf_wr_addr2,
    input  wire [7:0]    wf_wr_addr3,
    input  wire [63:0]   wf_wr_data0,
    input  wire [63:0]   wf_wr_data1,
    input  wire [63:0]   wf_wr_data2,
    input  wire [63:0]   wf_wr_data3,
    input  wire          wf_win_ready,
    input  wire          wf_win_set,
    output wire          sad_win_free,
    output wire          sad_win_set,
    // window set A, banks 0..3
    output wire          win_a0_ce,
    output wire          win_a0_we,
    output wire [7:0]    win_a0_addr,
    output wire [63:0]   win_a0_wd,
    input  wire [63:0]   win_a0_rd,
    output wire          win_a1_ce,
    output wire          win_a1_we,
    output wire [7:0]    win_a1_addr,
    output wire [63:0]   win_a1_wd,
    input  wire [63:0]   win_a1_rd,
    output wire          win_a2_ce,
    output wire          win_a2_we,
    output wire [7:0]    win_a2_addr,
    output wire [63:0]   win_a2_wd,
    input  wire [63:0]   win_a2_rd,
    output wire          win_a3_ce,
    output wire          win_a3_we,
    output wire [7:0]    win_a3_addr,
    output wire [63:0]   win_a3_wd,
    input  wire [63:0]   win_a3_rd,
    // window set B, banks 0..3
    output wire          win_b0_ce,
    output wire          win_b0_we,
    output wire [7:0]    win_b0_addr,
    output wire [63:0]   win_b0_wd,
    input  wire [63:0]   win_b0_rd,
    output wire          win_b1_ce,
    output wire          win_b1_we,
    output wire [7:0]    win_b1_addr,
    output wire [63:0]   win_b1_wd,
    input  wire [63:0]   win_b1_rd,
    output wire          win_b2_ce,
    output wire          win_b2_we,
    output wire [7:0]    win_b2_addr,
    output wire [63:0]   win_b2_wd,
    input  wire [63:0]   win_b2_rd,
    output wire          win_b3_ce,
    output wire          win_b3_we,
    output wire [7:0]    win_b3_addr,
    output wire [63:0]   win_b3_wd,
    input  wire [63:0]   win_b3_rd,
    // vector table and estimator
    output wire          sad_vec_we,
    output wire [7:0]    sad_vec_addr,
    output wire [31:0]   sad_vec_wd,
    input  wire          est_busy
);

    localparam OW = (16 + SAD_COLS - 1) * 8;

    // FRAME RECORD AND BLOCK POSITION
    reg  [3:0]  last_col;
    reg  [3:0]  last_row;
    reg  [15:0] contrast_min;
    reg         frm_open;
    reg  [3:0]  nb_col;
    reg  [3:0]  nb_row;
    reg  [3:0]  run_row;
    reg         row_armed;
    reg         row_ok;
    reg  [3:0]  done_row;
    reg  [1:0]  vec_owed;
    // block launch, one cycle after the decision
    reg         launch;
    reg         launch_set;
    reg  [3:0]  launch_col;
    reg         launch_rowend;
    // window queue: sets whose windows are complete, in search order
    reg  [1:0]  wq_n;
    reg         wq_s0;
    reg         wq_s1;

    wire        nb_last_col;
    wire        nb_last_row;
    wire        start;
    wire        can_start;
    wire        wq_push;
    wire        wq_pop;

    assign nb_last_col = (nb_col == last_col);
    assign nb_last_row = (nb_row == last_row);
    assign start = frm_open & ~frm_abort & row_ok & (wq_n != 2'd0) & (vec_owed != 2'd2) & can_start & ~launch;
    assign wq_push = wf_win_ready;
    assign wq_pop = start;

    always @(posedge clk) begin
        if (frm_start) begin
            last_col <= rec_grid_cols[3:0] - 4'd1;
            last_row <= rec_grid_rows - 4'd1;
            contrast_min <= rec_est_contrast_min;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            frm_open <= 1'b0;
            nb_col <= 4'd0;
            nb_row <= 4'd0;
            run_row <= 4'd0;
        end else if (frm_start) begin
            frm_open <= 1'b1;
            nb_col <= 4'd0;
            nb_row <= 4'd0;
        end else if (frm_abort) begin
            // a stopped search starts no more blocks; the blocks under way complete
            frm_open <= 1'b0;
        end else if (start) begin
            run_row <= nb_row;
            if (!nb_last_col) begin
                nb_col <= nb_col + 4'd1;
            end else if (!nb_last_row) begin
                nb_col <= 4'd0;
                nb_row <= nb_row + 4'd1;
            end else begin
                frm_open <= 1'b0;
                nb_col <= 4'd0;
                nb_row <= 4'd0;
            end
        end
    end

    // A done row's ready is taken again only once it has fallen or names another row, because the
    // queue may still show the old row. row_ok lags one cycle, which is safe since it is read only
    // with launch low and nb_row changes only at a start.
    always @(posedge clk) begin
        if (rst) begin
            row_ok <= 1'b0;
        end else begin
            row_ok <= blkx_row_ready & (blkx_row_idx == nb_row) & row_armed & ~sad_row_done;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            row_armed <= 1'b1;
            done_row <= 4'd0;
        end else if (sad_row_done) begin
            row_armed <= 1'b0;
            done_row <= run_row;
        end else if (!blkx_row_ready | (blkx_row_idx != done_row)) begin
            row_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wq_n <= 2'd0;
        end else if (frm_flush) begin
            // the end of a stopped search drops the windows not searched
            wq_n <= 2'd0;
        end else if (wq_push & ~wq_pop) begin
            wq_n <= wq_n + 2'd1;
        end else if (wq_pop & ~wq_push) begin
            wq_n <= wq_n - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (wq_pop) begin
            wq_s0 <= (wq_n == 2'd2) ? wq_s1 : wf_win_set;
            wq_s1 <= wf_win_set;
        end else if (wq_push) begin
            if (wq_n == 2'd0) begin
                wq_s0 <= wf_win_set;
            end
            wq_s1 <= wf_win_set;
        end
    end

    // The read sequencer starts one cycle after the decision (launch), from registers only.
    always @(posedge clk) begin
        if (rst) begin
            launch <= 1'b0;
        end else begin
            launch <= start;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            launch_set <= wq_s0;
            launch_col <= nb_col;
            launch_rowend <= nb_last_col;
        end
    end

    // idle: no block to start, every vector written
    assign sad_idle = ~frm_open & (vec_owed == 2'd0);

    // blocks in flight, at most two
    always @(posedge clk) begin
        if (rst) begin
            vec_owed <= 2'd0;
        end else if (start & ~sad_vec_we) begin
            vec_owed <= vec_owed + 2'd1;
        end else if (sad_vec_we & ~start) begin
            vec_owed <= vec_owed - 2'd1;
        end
    end

    // READ SEQUENCER AND ACCESS STAGE
    wire        a_v;
    wire        a_set;
    wire [7:0]  a_addr0;
    wire [7:0]  a_addr1;
    wire [7:0]  a_addr2;
    wire [7:0]  a_addr3;
    wire [4:0]  a_rot;
    wire [7:0]  a_bq_addr;
    wire        a_first;
    wire        a_last;
    wire        a_blkend;
    wire        a_rowend;

    eis_sad_seq #(
        .SAD_COLS(SAD_COLS)
    ) u_seq (
        .clk(clk),
        .rst(rst),
        .start(launch),
        .start_set(launch_set),
        .start_col(launch_col),
        .start_rowend(launch_rowend),
        .can_start(can_start),
        .a_v(a_v),
        .a_set(a_set),
        .a_addr0(a_addr0),
        .a_addr1(a_addr1),
        .a_addr2(a_addr2),
        .a_addr3(a_addr3),
        .a_rot(a_rot),
        .a_bq_addr(a_bq_addr),
        .a_first(a_first),
        .a_last(a_last),
        .a_blkend(a_blkend),
        .a_rowend(a_rowend)
    );

    // window bank ports
    // Writes go to the set being filled, reads to the set being searched.
    wire rd_a;
    wire rd_b;
    wire wr_a;
    wire wr_b;

    assign rd_a = a_v & ~a_set;
    assign rd_b = a_v & a_set;
    assign wr_a = wf_wr_en & ~wf_wr_set;
    assign wr_b = wf_wr_en & wf_wr_set;

    assign win_a0_ce = rd_a | (wr_a & wf_wr_bank[0]);
    assign win_a0_we = wr_a & wf_wr_bank[0];
    assign win_a0_addr = wr_a ? wf_wr_addr0 : a_addr0;
    assign win_a0_wd = wf_wr_data0;
    assign win_a1_ce = rd_a | (wr_a & wf_wr_bank[1]);
    assign win_a1_we = wr_a & wf_wr_bank[1];
    assign win_a1_addr = wr_a ? wf_wr_addr1 : a_addr1;
    assign win_a1_wd = wf_wr_data1;
    assign win_a2_ce = rd_a | (wr_a & wf_wr_bank[2]);
    assign win_a2_we = wr_a & wf_wr_bank[2];
    assign win_a2_addr = wr_a ? wf_wr_addr2 : a_addr2;
    assign win_a2_wd = wf_wr_data2;
    assign win_a3_ce = rd_a | (wr_a & wf_wr_bank[3]);
    assign win_a3_we = wr_a & wf_wr_bank[3];
    assign win_a3_addr = wr_a ? wf_wr_addr3 : a_addr3;
    assign win_a3_wd = wf_wr_data3;

    assign win_b0_ce = rd_b | (wr_b & wf_wr_bank[0]);
    assign win_b0_we = wr_b & wf_wr_bank[0];
    assign win_b0_addr = wr_b ? wf_wr_addr0 : a_addr0;
    assign win_b0_wd = wf_wr_data0;
    assign win_b1_ce = rd_b | (wr_b & wf_wr_bank[1]);
    assign win_b1_we = wr_b & wf_wr_bank[1];
    assign win_b1_addr = wr_b ? wf_wr_addr1 : a_addr1;
    assign win_b1_wd = wf_wr_data1;
    assign win_b2_ce = rd_b | (wr_b & wf_wr_bank[2]);
    assign win_b2_we = wr_b & wf_wr_bank[2];
    assign win_b2_addr = wr_b ? wf_wr_addr2 : a_addr2;
    assign win_b2_wd = wf_wr_data2;
    assign win_b3_ce = rd_b | (wr_b & wf_wr_bank[3]);
    assign win_b3_we = wr_b & wf_wr_bank[3];
    assign win_b3_addr = wr_b ? wf_wr_addr3 : a_addr3;
    assign win_b3_wd = wf_wr_data3;

    assign sad_bq_re = a_v;
    assign sad_bq_addr = a_bq_addr;

    // READ DATA STAGE
    reg          b_v;
    reg          b_set;
    reg  [4:0]   b_rot;
    reg          b_first;
    reg          b_last;
    reg          b_blkend;
    reg          b_rowend;
    reg  [127:0] cur_q;
    // column stages: tags of the column input, difference and tree registers
    reg          i_v;
    reg          i_first;
    reg          i_last;
    reg          d_v;
    reg          d_first;
    reg          d_last;
    reg          q_v;
    reg          q_first;
    reg          q_last;
    reg          acc_done;

    // PIPELINE CLOCK GATES
    // The stages load only while valid data may enter or leave them. The valid bits a_v, b_v, i_v,
    // d_v and q_v stay ungated. A column stage loads in the cycle of its valid bit (ref_q with
    // b_v, x_q and s_q with i_v, rs_q to rsg_q with d_v, the accumulators with q_v).
    wire cols_busy;
    // The array's own stages load with the valid bit of the stage before and are read a cycle
    // later.
    wire cg_pipe_en;
    wire gclk_pipe;

    assign cols_busy = b_v | i_v | d_v | q_v;
    assign cg_pipe_en = a_v | cols_busy;

    eis_clk_gate u_cg_pipe (
        .clk     (clk),
        .en      (cg_pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_pipe)
    );

    always @(posedge clk) begin
        if (rst) begin
            b_v <= 1'b0;
            b_blkend <= 1'b0;
            b_rowend <= 1'b0;
        end else begin
            b_v <= a_v;
            b_blkend <= a_blkend;
            b_rowend <= a_rowend;
        end
    end

    always @(posedge clk) begin
        b_set <= a_set;
    end

    always @(posedge gclk_pipe) begin
        b_rot <= a_rot;
        b_first <= a_first;
        b_last <= a_last;
    end

    // last read frees its set, and the queue at a row end
    assign sad_win_free = b_blkend;
    assign sad_win_set = b_set;
    assign sad_row_done = b_rowend;

    wire [OW-1:0] ref_row;

    eis_sad_align #(
        .SAD_COLS(SAD_COLS)
    ) u_align (
        .set(b_set),
        .rot(b_rot),
        .rd_a0(win_a0_rd),
        .rd_a1(win_a1_rd),
        .rd_a2(win_a2_rd),
        .rd_a3(win_a3_rd),
        .rd_b0(win_b0_rd),
        .rd_b1(win_b1_rd),
        .rd_b2(win_b2_rd),
        .rd_b3(win_b3_rd),
        .row(ref_row)
    );

    always @(posedge gclk_pipe) begin
        cur_q <= bq_rd;
    end

    // COLUMN STAGES
    always @(posedge clk) begin
        if (rst) begin
            i_v <= 1'b0;
            d_v <= 1'b0;
            q_v <= 1'b0;
            acc_done <= 1'b0;
        end else begin
            i_v <= b_v;
            d_v <= i_v;
            q_v <= d_v;
            acc_done <= q_v & q_last;
        end
    end

    always @(posedge gclk_pipe) begin
        i_first <= b_first;
        i_last <= b_last;
        d_first <= i_first;
        d_last <= i_last;
        q_first <= d_first;
        q_last <= d_last;
    end

    wire [SAD_COLS*16-1:0] sads_s;
    wire [SAD_COLS*16-1:0] sads_c;

    genvar c;
    generate
        for (c = 0; c < SAD_COLS; c = c + 1) begin : g_col
            eis_sad_col u_col (
                .clk(clk),
                .scan_en(scan_en),
                .busy(cols_busy),
                .ref_row(ref_row[8*c+127:8*c]),
                .cur_row(cur_q),
                .acc_en(q_v),
                .acc_first(q_first),
                .sad_s(sads_s[16*c+15:16*c]),
                .sad_c(sads_c[16*c+15:16*c])
            );
        end
    endgenerate

    // MERGE AND VECTOR WRITE
    eis_sad_merge #(
        .SAD_COLS(SAD_COLS)
    ) u_merge (
        .clk(clk),
        .scan_en(scan_en),
        .rst(rst),
        .frm_start(frm_start),
        .last_col(last_col),
        .last_row(last_row),
        .contrast_min(contrast_min),
        .load(acc_done),
        .sads_s(sads_s),
        .sads_c(sads_c),
        .est_busy(est_busy),
        .vec_we(sad_vec_we),
        .vec_addr(sad_vec_addr),
        .vec_wd(sad_vec_wd),
        .frame_done(sad_frame_done)
    );

    // ASSERTIONS
    always @(posedge clk) assert (!(!rst && (SAD_COLS < 6 || SAD_COLS > 12 || SAD_COLS == 11))) else $error("eis_sad: SAD_COLS must be 6 to 10 or 12");
    // assertion
    always @(posedge clk) assert (!(!rst && ((rd_a && wr_a) || (rd_b && wr_b)))) else $error("eis_sad: window set read and written in one cycle");
    // assertion
    always @(posedge clk) assert (!(!rst && wq_push && !wq_pop && wq_n == 2'd2)) else $error("eis_sad: window ready with both sets waiting");
    // assertion
    always @(posedge clk) assert (!(!rst && frm_start && (rec_grid_cols == 5'd0 || rec_grid_cols > 5'd16 || rec_grid_rows == 4'd0 || rec_grid_rows > 4'd12))) else $error("eis_sad: grid outside 1..16 columns, 1..12 rows");
    // assertion
    always @(posedge clk) assert (!(!rst && frm_start && (frm_open || vec_owed != 2'd0))) else $error("eis_sad: frame start before the last frame's vectors are written");
    // assertion
    always @(posedge clk) assert (!(!rst && frm_abort && !frm_open)) else $error("eis_sad: search stopped with no frame open");
    // assertion
    always @(posedge clk) assert (!(!rst && frm_flush && !sad_idle)) else $error("eis_sad: search ended with a block under way");

endmodule
