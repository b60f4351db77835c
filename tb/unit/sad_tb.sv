// Unit bench of the SAD array (eis_sad).
`timescale 1ns/1ps
// The stimulus tasks run from the initial block and drive the design with
// non-blocking assignments after a clock edge, as the design's own registers do.
/* verilator lint_off INITIALDLY */
module sad_tb;
    parameter SAD_COLS = 8;

    localparam integer GROUPS = (65 + SAD_COLS - 1) / SAD_COLS;
    localparam integer BLOCK_CYCLES = 65 * GROUPS * 16;
    localparam integer MAXB = 16;
    localparam integer MAXF = 4;
    localparam integer WATCHDOG = 400000;
    localparam integer LONG_BUSY = 3 * BLOCK_CYCLES + 1000;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.444 clk = ~clk;

    // cases
    logic [15:0]  cfg  [0:3*MAXF];
    logic [127:0] curm [0:MAXB*16-1];
    logic [63:0]  winm [0:MAXB*800-1];
    logic [31:0]  vecm [0:MAXB-1];

    integer nframes;
    integer nblocks;
    integer f_cols [0:MAXF-1];
    integer f_rows [0:MAXF-1];
    integer f_cmin [0:MAXF-1];
    integer f_blk0 [0:MAXF-1];

    // DUT ports
    logic         frm_start;
    logic [4:0]   rec_grid_cols;
    logic [3:0]   rec_grid_rows;
    logic [15:0]  rec_est_contrast_min;
    logic         sad_frame_done;
    logic         blkx_row_ready;
    logic [3:0]   blkx_row_idx;
    logic         sad_row_done;
    logic         sad_bq_re;
    logic [7:0]   sad_bq_addr;
    logic [127:0] bq_rd;
    logic         wf_wr_en;
    logic         wf_wr_set;
    logic [3:0]   wf_wr_bank;
    logic [7:0]   wf_wr_addr [0:3];
    logic [63:0]  wf_wr_data [0:3];
    logic         wf_win_ready;
    logic         wf_win_set;
    logic         sad_win_free;
    logic         sad_win_set;
    logic         wa_ce [0:3];
    logic         wa_we [0:3];
    logic [7:0]   wa_addr [0:3];
    logic [63:0]  wa_wd [0:3];
    logic [63:0]  wa_rd [0:3];
    logic         wb_ce [0:3];
    logic         wb_we [0:3];
    logic [7:0]   wb_addr [0:3];
    logic [63:0]  wb_wd [0:3];
    logic [63:0]  wb_rd [0:3];
    logic         sad_vec_we;
    logic [7:0]   sad_vec_addr;
    logic [31:0]  sad_vec_wd;
    logic         est_busy;

    // block queue: the bench writes it as the extractor would
    logic         tb_bq_we;
    logic [7:0]   tb_bq_addr;
    logic [127:0] tb_bq_wd;
    logic         bq_ce;
    logic [7:0]   bq_addr;

    assign bq_ce = sad_bq_re | tb_bq_we;
    assign bq_addr = tb_bq_we ? tb_bq_addr : sad_bq_addr;

    sad_tb_sram #(.W(128)) u_blkq (
        .clk(clk), .ce(bq_ce), .we(tb_bq_we), .addr(bq_addr), .wd(tb_bq_wd), .rd(bq_rd)
    );

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bank
            sad_tb_sram #(.W(64)) u_win_a (
                .clk(clk), .ce(wa_ce[g]), .we(wa_we[g]), .addr(wa_addr[g]), .wd(wa_wd[g]), .rd(wa_rd[g])
            );
            sad_tb_sram #(.W(64)) u_win_b (
                .clk(clk), .ce(wb_ce[g]), .we(wb_we[g]), .addr(wb_addr[g]), .wd(wb_wd[g]), .rd(wb_rd[g])
            );
        end
    endgenerate

    eis_sad #(.SAD_COLS(SAD_COLS)) dut (
        .clk(clk),
        .rst(rst),
        .frm_start(frm_start),
        .rec_grid_cols(rec_grid_cols),
        .rec_grid_rows(rec_grid_rows),
        .rec_est_contrast_min(rec_est_contrast_min),
        .sad_frame_done(sad_frame_done),
        .frm_abort(1'b0), .frm_flush(1'b0), .sad_idle(),
        .blkx_row_ready(blkx_row_ready),
        .blkx_row_idx(blkx_row_idx),
        .sad_row_done(sad_row_done),
        .sad_bq_re(sad_bq_re),
        .sad_bq_addr(sad_bq_addr),
        .bq_rd(bq_rd),
        .wf_wr_en(wf_wr_en),
        .wf_wr_set(wf_wr_set),
        .wf_wr_bank(wf_wr_bank),
        .wf_wr_addr0(wf_wr_addr[0]),
        .wf_wr_addr1(wf_wr_addr[1]),
        .wf_wr_addr2(wf_wr_addr[2]),
        .wf_wr_addr3(wf_wr_addr[3]),
        .wf_wr_data0(wf_wr_data[0]),
        .wf_wr_data1(wf_wr_data[1]),
        .wf_wr_data2(wf_wr_data[2]),
        .wf_wr_data3(wf_wr_data[3]),
        .wf_win_ready(wf_win_ready),
        .wf_win_set(wf_win_set),
        .sad_win_free(sad_win_free),
        .sad_win_set(sad_win_set),
        .win_a0_ce(wa_ce[0]), .win_a0_we(wa_we[0]), .win_a0_addr(wa_addr[0]), .win_a0_wd(wa_wd[0]), .win_a0_rd(wa_rd[0]),
        .win_a1_ce(wa_ce[1]), .win_a1_we(wa_we[1]), .win_a1_addr(wa_addr[1]), .win_a1_wd(wa_wd[1]), .win_a1_rd(wa_rd[1]),
        .win_a2_ce(wa_ce[2]), .win_a2_we(wa_we[2]), .win_a2_addr(wa_addr[2]), .win_a2_wd(wa_wd[2]), .win_a2_rd(wa_rd[2]),
        .win_a3_ce(wa_ce[3]), .win_a3_we(wa_we[3]), .win_a3_addr(wa_addr[3]), .win_a3_wd(wa_wd[3]), .win_a3_rd(wa_rd[3]),
        .win_b0_ce(wb_ce[0]), .win_b0_we(wb_we[0]), .win_b0_addr(wb_addr[0]), .win_b0_wd(wb_wd[0]), .win_b0_rd(wb_rd[0]),
        .win_b1_ce(wb_ce[1]), .win_b1_we(wb_we[1]), .win_b1_addr(wb_addr[1]), .win_b1_wd(wb_wd[1]), .win_b1_rd(wb_rd[1]),
        .win_b2_ce(wb_ce[2]), .win_b2_we(wb_we[2]), .win_b2_addr(wb_addr[2]), .win_b2_wd(wb_wd[2]), .win_b2_rd(wb_rd[2]),
        .win_b3_ce(wb_ce[3]), .win_b3_we(wb_we[3]), .win_b3_addr(wb_addr[3]), .win_b3_wd(wb_wd[3]), .win_b3_rd(wb_rd[3]),
        .sad_vec_we(sad_vec_we),
        .sad_vec_addr(sad_vec_addr),
        .sad_vec_wd(sad_vec_wd),
        .est_busy(est_busy)
    );

    // bench state
    integer cycle = 0;
    integer errors = 0;
    integer vec_count = 0;
    integer frames_done = 0;
    integer rows_done = 0;
    integer min_spacing = 0;
    integer last_free = -1;
    integer free_count = 0;
    integer free_cycle [0:MAXB-1];
    integer min_tail = 0;
    integer win_done = 0;
    logic   set_ready [0:1];
    logic   set_free [0:1];
    logic   row_valid;
    logic   prev_frame_end;

    task automatic fail(input string msg);
        begin
            errors = errors + 1;
            $display("BENCH MISMATCH at cycle %0d: %s", cycle, msg);
        end
    endtask

    // ------------------------------------------------------------------
    // monitor and checker, sampled at each rising edge
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        integer k;
        integer f;
        integer b;
        integer exp_addr;
        cycle <= cycle + 1;
        if (rst) begin
            prev_frame_end <= 1'b0;
        end else begin
            // reads only from ready windows and a ready queue row
            for (k = 0; k < 4; k = k + 1) begin
                if (wa_ce[k] && !wa_we[k] && !set_ready[0]) fail("read of window set A without a ready window");
                if (wb_ce[k] && !wb_we[k] && !set_ready[1]) fail("read of window set B without a ready window");
            end
            if (sad_bq_re && !row_valid) fail("block-queue read without a ready row");
            if (sad_bq_re && tb_bq_we) fail("block-queue read and write in one cycle");
            // vector writes
            if (sad_vec_we) begin
                if (vec_count >= nblocks) begin
                    fail("vector write beyond the last block");
                end else begin
                    f = 0;
                    while (f + 1 < nframes && vec_count >= f_blk0[f + 1]) f = f + 1;
                    b = vec_count - f_blk0[f];
                    exp_addr = 16 * (b / f_cols[f]) + (b % f_cols[f]);
                    if (sad_vec_addr !== exp_addr[7:0] || sad_vec_wd !== vecm[vec_count]) begin
                        fail($sformatf("block %0d: addr %h word %h, expected addr %h word %h",
                                       vec_count, sad_vec_addr, sad_vec_wd, exp_addr[7:0], vecm[vec_count]));
                    end else begin
                        $display("cycle %0d: block %0d vector %h at %h", cycle, vec_count, sad_vec_wd, sad_vec_addr);
                    end
                    if (vec_count < free_count && (min_tail == 0 || cycle - free_cycle[vec_count] < min_tail)) begin
                        min_tail <= cycle - free_cycle[vec_count];
                    end
                    prev_frame_end <= (b == f_cols[f] * f_rows[f] - 1);
                end
                vec_count <= vec_count + 1;
            end else begin
                prev_frame_end <= 1'b0;
            end
            if (sad_frame_done) begin
                if (!prev_frame_end) fail("sad_frame_done not after the frame's last vector write");
                frames_done <= frames_done + 1;
            end else if (prev_frame_end) begin
                fail("no sad_frame_done after the frame's last vector write");
            end
            if (sad_row_done) begin
                rows_done <= rows_done + 1;
            end
            if (sad_win_free) begin
                if (!set_ready[sad_win_set]) fail("sad_win_free for a set without a window");
                if (last_free >= 0 && (min_spacing == 0 || cycle - last_free < min_spacing)) begin
                    min_spacing <= cycle - last_free;
                end
                last_free <= cycle;
                if (free_count < MAXB) free_cycle[free_count] <= cycle;
                free_count <= free_count + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // frame sequencer
    // ------------------------------------------------------------------
    task automatic run_frames;
        integer f;
        begin
            for (f = 0; f < nframes; f = f + 1) begin
                while (frames_done < f) @(posedge clk);
                // frame 0 starts in the first cycle after the reset ends
                if (f > 0) repeat ($urandom_range(0, 5)) @(posedge clk);
                frm_start <= 1'b1;
                rec_grid_cols <= f_cols[f][4:0];
                rec_grid_rows <= f_rows[f][3:0];
                rec_est_contrast_min <= f_cmin[f][15:0];
                @(posedge clk);
                frm_start <= 1'b0;
                rec_grid_cols <= 5'($urandom);
                rec_grid_rows <= 4'($urandom);
                rec_est_contrast_min <= 16'($urandom);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // block extractor: one grid row at a time into the queue
    // ------------------------------------------------------------------
    task automatic run_rows;
        integer f;
        integer r;
        integer c;
        integer j;
        integer n;
        begin
            n = 0;
            for (f = 0; f < nframes; f = f + 1) begin
                for (r = 0; r < f_rows[f]; r = r + 1) begin
                    while (rows_done < n) @(posedge clk);
                    // the old row stays shown for a while after sad_row_done
                    repeat ($urandom_range(100, 150)) @(posedge clk);
                    blkx_row_ready <= 1'b0;
                    row_valid <= 1'b0;
                    for (c = 0; c < f_cols[f]; c = c + 1) begin
                        for (j = 0; j < 16; j = j + 1) begin
                            @(posedge clk);
                            tb_bq_we <= 1'b1;
                            tb_bq_addr <= 8'(16 * c + j);
                            tb_bq_wd <= curm[(f_blk0[f] + r * f_cols[f] + c) * 16 + j];
                            if ($urandom_range(0, 3) == 0) begin
                                @(posedge clk);
                                tb_bq_we <= 1'b0;
                            end
                        end
                    end
                    @(posedge clk);
                    tb_bq_we <= 1'b0;
                    // the row's second window is written before the row is shown,
                    // and is announced in the cycle the row is first seen (below)
                    if (f_cols[f] >= 2) begin
                        while (win_done < f_blk0[f] + r * f_cols[f] + 2) @(posedge clk);
                    end
                    @(posedge clk);
                    blkx_row_ready <= 1'b1;
                    blkx_row_idx <= 4'(r);
                    row_valid <= 1'b1;
                    n = n + 1;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst | sad_row_done) begin
            row_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // window fetch: fills the free set, two windows ahead at most
    // ------------------------------------------------------------------
    task automatic run_windows;
        integer f;
        integer b;
        integer s;
        integer i;
        integer n;
        integer k;
        integer w;
        begin
            for (b = 0; b < nblocks; b = b + 1) begin
                s = b % 2;
                while (!set_free[s]) @(posedge clk);
                set_free[s] <= 1'b0;
                i = 0;
                while (i < 800) begin
                    n = $urandom_range(1, 4);
                    if (n > 800 - i) n = 800 - i;
                    @(posedge clk);
                    if ($urandom_range(0, 4) == 0) begin
                        wf_wr_en <= 1'b0;
                        wf_wr_bank <= 4'd0;
                    end else begin
                        wf_wr_en <= 1'b1;
                        wf_wr_set <= s[0];
                        wf_wr_bank <= 4'd0;
                        for (k = 0; k < n; k = k + 1) begin
                            w = i + k;
                            wf_wr_bank[w % 4] <= 1'b1;
                            wf_wr_addr[w % 4] <= 8'(w / 4);
                            wf_wr_data[w % 4] <= winm[b * 800 + w];
                        end
                        i = i + n;
                    end
                end
                @(posedge clk);
                wf_wr_en <= 1'b0;
                wf_wr_bank <= 4'd0;
                win_done = b + 1;
                // The window of a row's second block is announced in the cycle in
                // which the array first sees the row ready: the array takes the
                // row's first window (queue of one) in the same cycle.
                f = 0;
                while (f + 1 < nframes && b >= f_blk0[f + 1]) f = f + 1;
                if ((b - f_blk0[f]) % f_cols[f] == 1) begin
                    while (!(blkx_row_ready && row_valid && blkx_row_idx == 4'((b - f_blk0[f]) / f_cols[f]))) @(posedge clk);
                end
                wf_win_ready <= 1'b1;
                wf_win_set <= s[0];
                set_ready[s] <= 1'b1;
                @(posedge clk);
                wf_win_ready <= 1'b0;
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            set_ready[0] <= 1'b0;
            set_ready[1] <= 1'b0;
            set_free[0] <= 1'b1;
            set_free[1] <= 1'b1;
        end else if (sad_win_free) begin
            set_ready[sad_win_set] <= 1'b0;
            set_free[sad_win_set] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // estimator: est_busy in bursts, once for LONG_BUSY cycles
    // ------------------------------------------------------------------
    task automatic run_busy;
        logic long_done;
        begin
            long_done = 1'b0;
            forever begin
                repeat ($urandom_range(0, 300)) @(posedge clk);
                if (!long_done && vec_count >= 1) begin
                    long_done = 1'b1;
                    est_busy <= 1'b1;
                    repeat (LONG_BUSY) @(posedge clk);
                end else begin
                    est_busy <= 1'b1;
                    repeat ($urandom_range(1, 40)) @(posedge clk);
                end
                est_busy <= 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // traffic cut off by a reset: a 2 x 1 frame with the first two blocks
    // of the cases, both windows waiting, stopped in the middle of block 0
    // ------------------------------------------------------------------
    task automatic run_cut;
        integer b;
        integer c;
        integer j;
        integer i;
        integer k;
        begin
            frm_start <= 1'b1;
            rec_grid_cols <= 5'd2;
            rec_grid_rows <= 4'd1;
            rec_est_contrast_min <= 16'd256;
            @(posedge clk);
            frm_start <= 1'b0;
            for (c = 0; c < 2; c = c + 1) begin
                for (j = 0; j < 16; j = j + 1) begin
                    tb_bq_we <= 1'b1;
                    tb_bq_addr <= 8'(16 * c + j);
                    tb_bq_wd <= curm[c * 16 + j];
                    @(posedge clk);
                end
            end
            tb_bq_we <= 1'b0;
            for (b = 0; b < 2; b = b + 1) begin
                for (i = 0; i < 800; i = i + 4) begin
                    wf_wr_en <= 1'b1;
                    wf_wr_set <= b[0];
                    wf_wr_bank <= 4'hf;
                    for (k = 0; k < 4; k = k + 1) begin
                        wf_wr_addr[k] <= 8'(i / 4);
                        wf_wr_data[k] <= winm[b * 800 + i + k];
                    end
                    @(posedge clk);
                end
                wf_wr_en <= 1'b0;
                wf_wr_bank <= 4'd0;
                wf_win_ready <= 1'b1;
                wf_win_set <= b[0];
                set_ready[b] <= 1'b1;
                set_free[b] <= 1'b0;
                @(posedge clk);
                wf_win_ready <= 1'b0;
            end
            blkx_row_ready <= 1'b1;
            blkx_row_idx <= 4'd0;
            row_valid <= 1'b1;
            repeat (BLOCK_CYCLES / 2) @(posedge clk);
            if (!(wa_ce[0] === 1'b1)) fail("block 0 not searched before the reset");
        end
    endtask

    // ------------------------------------------------------------------
    // main
    // ------------------------------------------------------------------
    initial begin
        integer f;
        integer k;
        frm_start = 1'b0;
        rec_grid_cols = 5'd0;
        rec_grid_rows = 4'd0;
        rec_est_contrast_min = 16'd0;
        blkx_row_ready = 1'b0;
        blkx_row_idx = 4'd0;
        wf_wr_en = 1'b0;
        wf_wr_set = 1'b0;
        wf_wr_bank = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            wf_wr_addr[k] = 8'd0;
            wf_wr_data[k] = 64'd0;
        end
        wf_win_ready = 1'b0;
        wf_win_set = 1'b0;
        est_busy = 1'b0;
        tb_bq_we = 1'b0;
        tb_bq_addr = 8'd0;
        tb_bq_wd = 128'd0;

        $readmemh("tests/cases/sad/cfg.hex", cfg);
        $readmemh("tests/cases/sad/cur.hex", curm);
        $readmemh("tests/cases/sad/win.hex", winm);
        $readmemh("tests/cases/sad/vec.hex", vecm);
        nframes = 32'(cfg[0]);
        nblocks = 0;
        for (f = 0; f < nframes; f = f + 1) begin
            f_cols[f] = 32'(cfg[1 + 3 * f]);
            f_rows[f] = 32'(cfg[2 + 3 * f]);
            f_cmin[f] = 32'(cfg[3 + 3 * f]);
            f_blk0[f] = nblocks;
            nblocks = nblocks + f_cols[f] * f_rows[f];
        end
        $display("sad_tb: SAD_COLS %0d, %0d frames, %0d blocks, %0d cycles a block", SAD_COLS, nframes, nblocks, BLOCK_CYCLES);

        repeat (10) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        run_cut();
        // reset in the middle of the block: the unit forgets the cut frame
        rst <= 1'b1;
        blkx_row_ready <= 1'b0;
        row_valid <= 1'b0;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        fork
            run_frames();
            run_rows();
            run_windows();
            run_busy();
        join_none
        while (frames_done < nframes && cycle < WATCHDOG) @(posedge clk);
        repeat (50) @(posedge clk);

        if (frames_done < nframes) fail($sformatf("watchdog: %0d of %0d frames done", frames_done, nframes));
        if (vec_count != nblocks) fail($sformatf("%0d vector writes, expected %0d", vec_count, nblocks));
        if (min_spacing != BLOCK_CYCLES) fail($sformatf("closest sad_win_free spacing %0d, expected %0d", min_spacing, BLOCK_CYCLES));
        if (min_tail != SAD_COLS + 8) fail($sformatf("shortest time from sad_win_free to the vector write %0d, expected %0d", min_tail, SAD_COLS + 8));
        $display("FIGURE sad_block_cycles %0d", min_spacing);
        $display("FIGURE sad_tail_cycles %0d", min_tail);
        $display("FIGURE sad_bench_cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches", errors);
            $error("sad_tb: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
