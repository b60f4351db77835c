// Unit bench of the path estimator (eis_est).
`timescale 1ns/1ps

module est_tb;

    localparam int BLOCK = 320;
    localparam int MAXW  = BLOCK * 64;
    localparam int LIMIT = 1999;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.444 clk = ~clk;

    // record
    logic        frm_start;
    logic [7:0]  frm_tag;
    logic [39:0] rec_src_y_base;
    logic [39:0] rec_src_c_base;
    logic [15:0] rec_src_y_stride;
    logic [15:0] rec_src_c_stride;
    logic [12:0] rec_src_w;
    logic [12:0] rec_src_h;
    logic [7:0]  rec_grid_px;
    logic [7:0]  rec_grid_py;
    logic [4:0]  rec_grid_cols;
    logic [3:0]  rec_grid_rows;
    logic [5:0]  rec_out_tx;
    logic [7:0]  rec_out_ty;
    logic [15:0] rec_est_sad_max;
    logic [15:0] rec_est_resid_max;
    logic [7:0]  rec_est_min_inliers;
    logic [15:0] rec_kf_q_t;
    logic [15:0] rec_kf_r_t;
    logic [15:0] rec_kf_q_l;
    logic [15:0] rec_kf_r_l;
    logic [15:0] rec_clamp_lin;
    // vectors
    logic        sad_vec_we;
    logic [7:0]  sad_vec_addr;
    logic [31:0] sad_vec_wd;
    logic        sad_frame_done;
    logic        est_busy;
    logic        est_vec_re;
    logic [7:0]  est_vec_addr;
    logic [31:0] vec_rd;
    // results
    logic        est_done;
    logic [7:0]  est_tag;
    logic        est_ident;
    logic [24:0] est_a;
    logic [24:0] est_b;
    logic [36:0] est_c;
    logic [24:0] est_d;
    logic [24:0] est_e;
    logic [36:0] est_f;
    logic [39:0] est_rec_src_y_base;
    logic [39:0] est_rec_src_c_base;
    logic [15:0] est_rec_src_y_stride;
    logic [15:0] est_rec_src_c_stride;
    logic [12:0] est_rec_src_w;
    logic [12:0] est_rec_src_h;
    logic [5:0]  est_rec_out_tx;
    logic [7:0]  est_rec_out_ty;
    logic [7:0]  est_inliers;
    logic [7:0]  est_valid;

    eis_est dut (
        .clk                  (clk),
        .rst                  (rst),
        .frm_start            (frm_start),
        .frm_tag              (frm_tag),
        .rec_src_y_base       (rec_src_y_base),
        .rec_src_c_base       (rec_src_c_base),
        .rec_src_y_stride     (rec_src_y_stride),
        .rec_src_c_stride     (rec_src_c_stride),
        .rec_src_w            (rec_src_w),
        .rec_src_h            (rec_src_h),
        .rec_grid_px          (rec_grid_px),
        .rec_grid_py          (rec_grid_py),
        .rec_grid_cols        (rec_grid_cols),
        .rec_grid_rows        (rec_grid_rows),
        .rec_out_tx           (rec_out_tx),
        .rec_out_ty           (rec_out_ty),
        .rec_est_sad_max      (rec_est_sad_max),
        .rec_est_resid_max    (rec_est_resid_max),
        .rec_est_min_inliers  (rec_est_min_inliers),
        .rec_kf_q_t           (rec_kf_q_t),
        .rec_kf_r_t           (rec_kf_r_t),
        .rec_kf_q_l           (rec_kf_q_l),
        .rec_kf_r_l           (rec_kf_r_l),
        .rec_clamp_lin        (rec_clamp_lin),
        .sad_vec_we           (sad_vec_we),
        .sad_vec_addr         (sad_vec_addr),
        .sad_vec_wd           (sad_vec_wd),
        .sad_frame_done       (sad_frame_done),
        .frm_flush            (1'b0),
        .est_busy             (est_busy),
        .est_vec_re           (est_vec_re),
        .est_vec_addr         (est_vec_addr),
        .vec_rd               (vec_rd),
        .est_done             (est_done),
        .est_tag              (est_tag),
        .est_ident            (est_ident),
        .est_a                (est_a),
        .est_b                (est_b),
        .est_c                (est_c),
        .est_d                (est_d),
        .est_e                (est_e),
        .est_f                (est_f),
        .est_rec_src_y_base   (est_rec_src_y_base),
        .est_rec_src_c_base   (est_rec_src_c_base),
        .est_rec_src_y_stride (est_rec_src_y_stride),
        .est_rec_src_c_stride (est_rec_src_c_stride),
        .est_rec_src_w        (est_rec_src_w),
        .est_rec_src_h        (est_rec_src_h),
        .est_rec_out_tx       (est_rec_out_tx),
        .est_rec_out_ty       (est_rec_out_ty),
        .est_inliers          (est_inliers),
        .est_valid_cnt        (est_valid)
    );

    // behavioural 256 x 32 vector table; the port is the estimator's while est_busy is high
    logic [31:0] table_mem [0:255];
    logic        rd_pending;
    logic [7:0]  rd_addr_q;
    logic        rst_d = 1'b1;    // outputs are judged only from the cycle after a reset cycle
    int          errors = 0;

    always @(posedge clk) begin
        rst_d <= rst;
        rd_pending <= 1'b0;
        if (rst || rst_d) begin
            rd_pending <= 1'b0;
        end else if (est_busy) begin
            if (est_vec_re) begin
                rd_pending <= 1'b1;
                rd_addr_q  <= est_vec_addr;
            end
        end else begin
            if (est_vec_re) begin
                $display("BENCH FAIL: estimator read while est_busy is low");
                errors++;
            end
            if (sad_vec_we) begin
                table_mem[sad_vec_addr] <= sad_vec_wd;
            end
        end
    end

    always_comb begin
        if (rd_pending) begin
            vec_rd = table_mem[rd_addr_q];
        end else begin
            vec_rd = 32'hdead_beef;
        end
    end

    // the case file
    logic [31:0] words [0:MAXW-1];
    int          nframes;
    int          cycle = 0;
    int          last_wr_cycle;
    int          done_cycle;
    int          max_cycles = 0;
    int          done_count = 0;
    int          aborted = 0;
    logic        done_q = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        done_q <= est_done;
        if (est_done && !rst && !rst_d) begin
            done_count++;
        end
        if (est_done && done_q && !rst && !rst_d) begin
            $display("BENCH FAIL: est_done longer than one cycle");
            errors++;
        end
    end

    task automatic load_record(input int b);
        rec_grid_cols       = words[b + 1][4:0];
        rec_grid_rows       = words[b + 2][3:0];
        rec_grid_px         = words[b + 3][7:0];
        rec_grid_py         = words[b + 4][7:0];
        rec_est_sad_max     = words[b + 5][15:0];
        rec_est_resid_max   = words[b + 6][15:0];
        rec_est_min_inliers = words[b + 7][7:0];
        rec_kf_q_t          = words[b + 8][15:0];
        rec_kf_r_t          = words[b + 9][15:0];
        rec_kf_q_l          = words[b + 10][15:0];
        rec_kf_r_l          = words[b + 11][15:0];
        rec_clamp_lin       = words[b + 12][15:0];
        rec_src_w           = words[b + 13][12:0];
        rec_src_h           = words[b + 14][12:0];
        rec_out_tx          = words[b + 15][5:0];
        rec_out_ty          = words[b + 16][7:0];
        rec_src_y_base      = {words[b + 18][7:0], words[b + 17]};
        rec_src_c_base      = {words[b + 20][7:0], words[b + 19]};
        rec_src_y_stride    = words[b + 21][15:0];
        rec_src_c_stride    = words[b + 22][15:0];
        frm_tag             = words[b + 23][7:0];
    endtask

    // a record that must not reach the estimate in flight
    task automatic scramble_record();
        rec_grid_cols       = 5'd3;
        rec_grid_rows       = 4'd2;
        rec_grid_px         = 8'd200;
        rec_grid_py         = 8'd200;
        rec_est_sad_max     = 16'd1;
        rec_est_resid_max   = 16'd0;
        rec_est_min_inliers = 8'd250;
        rec_kf_q_t          = 16'hffff;
        rec_kf_r_t          = 16'd0;
        rec_kf_q_l          = 16'hffff;
        rec_kf_r_l          = 16'd0;
        rec_clamp_lin       = 16'd0;
        rec_src_w           = 13'd100;
        rec_src_h           = 13'd100;
        rec_out_tx          = 6'd1;
        rec_out_ty          = 8'd1;
        rec_src_y_base      = 40'hff_ffff_ffff;
        rec_src_c_base      = 40'hff_ffff_ffff;
        rec_src_y_stride    = 16'hffff;
        rec_src_c_stride    = 16'hffff;
        frm_tag             = 8'hee;
    endtask

    task automatic check(input string what, input logic [63:0] got, input logic [63:0] exp,
                         input int frame);
        if (got !== exp) begin
            $display("BENCH FAIL: frame %0d %s got %0h expected %0h", frame, what, got, exp);
            errors++;
        end
    endtask

    initial begin
        int b;
        int cols;
        int rows;
        int gap;
        int cyc;
        int seed;
        logic [36:0] exp_c;
        logic [36:0] exp_f;
        seed = 7;
        for (int i = 0; i < MAXW; i++) begin
            words[i] = 32'd0;
        end
        for (int i = 0; i < 256; i++) begin
            table_mem[i] = 32'd0;
        end
        $readmemh("tests/cases/est/frames.hex", words);
        nframes = 0;
        while (nframes < 64 && !words[nframes * BLOCK][1]) begin
            nframes++;
        end
        nframes++;
        frm_start = 1'b0;
        sad_vec_we = 1'b0;
        sad_vec_addr = 8'd0;
        sad_vec_wd = 32'd0;
        sad_frame_done = 1'b0;
        scramble_record();
        if (words[0] == 32'd0 && words[1] == 32'd0) begin
            $display("BENCH FAIL: tests/cases/est/frames.hex missing or empty");
            $finish;
        end
        for (int k = 0; k < nframes; k++) begin
            b = k * BLOCK;
            if (words[b][0]) begin
                rst = 1'b1;
                repeat (4) @(posedge clk);
                #0.1;
                rst = 1'b0;
            end
            // frame start with this frame's record, in the first cycle after a reset ends (the
            // previous estimate may still run)
            load_record(b);
            frm_start = 1'b1;
            @(posedge clk);
            #0.1;
            frm_start = 1'b0;
            scramble_record();
            cols = int'(words[b + 1]);
            rows = int'(words[b + 2]);
            for (int r = 0; r < rows; r++) begin
                for (int c = 0; c < cols; c++) begin
                    gap = $urandom(seed) % 4;
                    seed = seed + 1;
                    repeat (gap) @(posedge clk);
                    #0.1;
                    while (est_busy) begin
                        @(posedge clk);
                        #0.1;
                    end
                    sad_vec_we = 1'b1;
                    sad_vec_addr = 8'(16 * r + c);
                    sad_vec_wd = words[b + 64 + 16 * r + c];
                    @(posedge clk);
                    #0.1;
                    last_wr_cycle = cycle;
                    sad_vec_we = 1'b0;
                end
            end
            sad_frame_done = 1'b1;
            @(posedge clk);
            #0.1;
            sad_frame_done = 1'b0;
            // the next frame's start arrives while this estimate runs
            repeat (3) @(posedge clk);
            #0.1;
            if (k + 1 < nframes && !words[b + BLOCK][0]) begin
                load_record(b + BLOCK);
                frm_start = 1'b1;
                @(posedge clk);
                #0.1;
                frm_start = 1'b0;
                scramble_record();
            end
            if (words[b][2]) begin
                // core reset in the middle of the estimate: no est_done, est_busy low after it
                repeat (600) begin
                    @(posedge clk);
                    #0.1;
                    if (est_done) begin
                        $display("BENCH FAIL: frame %0d est_done before the reset", k);
                        errors++;
                    end
                end
                if (!est_busy) begin
                    $display("BENCH FAIL: frame %0d est_busy low in the estimate", k);
                    errors++;
                end
                rst = 1'b1;
                repeat (4) begin
                    @(posedge clk);
                    #0.1;
                end
                rst = 1'b0;
                if (est_busy || est_done) begin
                    $display("BENCH FAIL: frame %0d est_busy or est_done after the reset", k);
                    errors++;
                end
                aborted++;
                $display("frame %0d case %0d: core reset in the estimate", k, words[b + 35]);
                continue;
            end
            cyc = 0;
            while (!est_done && cyc < 5000) begin
                @(posedge clk);
                #0.1;
                cyc++;
            end
            if (!est_done) begin
                $display("BENCH FAIL: frame %0d no est_done", k);
                errors++;
                break;
            end
            done_cycle = cycle;
            cyc = done_cycle - last_wr_cycle;
            $display("frame %0d case %0d: %0d cycles from the last vector write to est_done, ident %0d inliers %0d valid %0d",
                     k, words[b + 35], cyc, est_ident, est_inliers, est_valid);
            if (cyc > max_cycles) begin
                max_cycles = cyc;
            end
            if (cyc > LIMIT) begin
                $display("BENCH FAIL: frame %0d takes %0d cycles, more than %0d", k, cyc, LIMIT);
                errors++;
            end
            exp_c = {words[b + 28][4:0], words[b + 27]};
            exp_f = {words[b + 32][4:0], words[b + 31]};
            check("ident", 64'(est_ident), 64'(words[b + 24][0]), k);
            check("A", 64'(est_a), 64'(words[b + 25][24:0]), k);
            check("B", 64'(est_b), 64'(words[b + 26][24:0]), k);
            check("C", 64'(est_c), 64'(exp_c), k);
            check("D", 64'(est_d), 64'(words[b + 29][24:0]), k);
            check("E", 64'(est_e), 64'(words[b + 30][24:0]), k);
            check("F", 64'(est_f), 64'(exp_f), k);
            check("inliers", 64'(est_inliers), 64'(words[b + 33][7:0]), k);
            check("valid", 64'(est_valid), 64'(words[b + 34][7:0]), k);
            check("tag", 64'(est_tag), 64'(words[b + 23][7:0]), k);
            check("src_y_base", 64'(est_rec_src_y_base), 64'({words[b + 18][7:0], words[b + 17]}), k);
            check("src_c_base", 64'(est_rec_src_c_base), 64'({words[b + 20][7:0], words[b + 19]}), k);
            check("src_y_stride", 64'(est_rec_src_y_stride), 64'(words[b + 21][15:0]), k);
            check("src_c_stride", 64'(est_rec_src_c_stride), 64'(words[b + 22][15:0]), k);
            check("src_w", 64'(est_rec_src_w), 64'(words[b + 13][12:0]), k);
            check("src_h", 64'(est_rec_src_h), 64'(words[b + 14][12:0]), k);
            check("out_tx", 64'(est_rec_out_tx), 64'(words[b + 15][5:0]), k);
            check("out_ty", 64'(est_rec_out_ty), 64'(words[b + 16][7:0]), k);
            @(posedge clk);
            #0.1;
        end
        repeat (10) @(posedge clk);
        if (done_count != nframes - aborted) begin
            $display("BENCH FAIL: %0d est_done pulses for %0d frames", done_count, nframes - aborted);
            errors++;
        end
        $display("FIGURE est_cycles_max %0d", max_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
