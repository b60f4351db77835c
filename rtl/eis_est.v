// Path estimator: fits the affine motion, filters the camera path and clamps the correction.
module eis_est (
    input  wire        clk,
    input  wire        rst,
    // scan shift, low when unconnected
    input  wire        scan_en = 1'b0,
    // frame start and record
    input  wire        frm_start,
    input  wire [7:0]  frm_tag,
    input  wire [39:0] rec_src_y_base,
    input  wire [39:0] rec_src_c_base,
    input  wire [15:0] rec_src_y_stride,
    input  wire [15:0] rec_src_c_stride,
    input  wire [12:0] rec_src_w,
    input  wire [12:0] rec_src_h,
    input  wire [7:0]  rec_grid_px,
    input  wire [7:0]  rec_grid_py,
    input  wire [4:0]  rec_grid_cols,
    input  wire [3:0]  rec_grid_rows,
    input  wire [5:0]  rec_out_tx,
    input  wire [7:0]  rec_out_ty,
    input  wire [15:0] rec_est_sad_max,
    input  wire [15:0] rec_est_resid_max,
    input  wire [7:0]  rec_est_min_inliers,
    input  wire [15:0] rec_kf_q_t,
    input  wire [15:0] rec_kf_r_t,
    input  wire [15:0] rec_kf_q_l,
    input  wire [15:0] rec_kf_r_l,
    input  wire [15:0] rec_clamp_lin,
    // vector writes of the SAD array
    input  wire        sad_vec_we,
    input  wire [7:0]  sad_vec_addr,
    input  wire [31:0] sad_vec_wd,
    input  wire        sad_frame_done,
    // stopped search
    input  wire        frm_flush,
    // vector table reads
    output wire        est_busy,
    output wire        est_vec_re,
    output wire [7:0]  est_vec_addr,
    input  wire [31:0] vec_rd,
    // results, valid with est_done
    output wire        est_done,
    output wire [7:0]  est_tag,
    output wire        est_ident,
    output wire [24:0] est_a,
    output wire [24:0] est_b,
    output wire [36:0] est_c,
    output wire [24:0] est_d,
    output wire [24:0] est_e,
    output wire [36:0] est_f,
    output wire [39:0] est_rec_src_y_base,
    output wire [39:0] est_rec_src_c_base,
    output wire [15:0] est_rec_src_y_stride,
    output wire [15:0] est_rec_src_c_stride,
    output wire [12:0] est_rec_src_w,
    output wire [12:0] est_rec_src_h,
    output wire [5:0]  est_rec_out_tx,
    output wire [7:0]  est_rec_out_ty,
    output wire [7:0]  est_inliers,
    output wire [7:0]  est_valid_cnt
);

    reg        busy;

    // Record copies gated together
    // Open when either copy loads (frm_start, sad_frame_done) and at reset.
    wire cg_rec_en = rst | frm_start | sad_frame_done;
    wire gclk_rec;

    eis_clk_gate u_cg_rec (
        .clk     (clk),
        .en      (cg_rec_en),
        .test_en (scan_en),
        .gclk    (gclk_rec)
    );

    // record of the frame being searched
    reg [7:0]  cur_tag;
    reg [39:0] cur_y_base;
    reg [39:0] cur_c_base;
    reg [15:0] cur_y_stride;
    reg [15:0] cur_c_stride;
    reg [12:0] cur_w;
    reg [12:0] cur_h;
    reg [7:0]  cur_gpx;
    reg [7:0]  cur_gpy;
    reg [3:0]  cur_cols1;
    reg [3:0]  cur_rows1;
    reg [5:0]  cur_otx;
    reg [7:0]  cur_oty;
    reg [15:0] cur_sad_max;
    reg [15:0] cur_resid_max;
    reg [7:0]  cur_mininl;
    reg [15:0] cur_qt;
    reg [15:0] cur_rt;
    reg [15:0] cur_ql;
    reg [15:0] cur_rl;
    reg [15:0] cur_clamp;

    always @(posedge gclk_rec) begin
        if (rst) begin
            cur_tag       <= 8'd0;
            cur_y_base    <= 40'd0;
            cur_c_base    <= 40'd0;
            cur_y_stride  <= 16'd0;
            cur_c_stride  <= 16'd0;
            cur_w         <= 13'd0;
            cur_h         <= 13'd0;
            cur_gpx       <= 8'd0;
            cur_gpy       <= 8'd0;
            cur_cols1     <= 4'd0;
            cur_rows1     <= 4'd0;
            cur_otx       <= 6'd0;
            cur_oty       <= 8'd0;
            cur_sad_max   <= 16'd0;
            cur_resid_max <= 16'd0;
            cur_mininl    <= 8'd0;
            cur_qt        <= 16'd0;
            cur_rt        <= 16'd0;
            cur_ql        <= 16'd0;
            cur_rl        <= 16'd0;
            cur_clamp     <= 16'd0;
        end else if (frm_start) begin
            cur_tag       <= frm_tag;
            cur_y_base    <= rec_src_y_base;
            cur_c_base    <= rec_src_c_base;
            cur_y_stride  <= rec_src_y_stride;
            cur_c_stride  <= rec_src_c_stride;
            cur_w         <= rec_src_w;
            cur_h         <= rec_src_h;
            cur_gpx       <= rec_grid_px;
            cur_gpy       <= rec_grid_py;
            cur_cols1     <= rec_grid_cols[3:0] - 4'd1;
            cur_rows1     <= rec_grid_rows - 4'd1;
            cur_otx       <= rec_out_tx;
            cur_oty       <= rec_out_ty;
            cur_sad_max   <= rec_est_sad_max;
            cur_resid_max <= rec_est_resid_max;
            cur_mininl    <= rec_est_min_inliers;
            cur_qt        <= rec_kf_q_t;
            cur_rt        <= rec_kf_r_t;
            cur_ql        <= rec_kf_q_l;
            cur_rl        <= rec_kf_r_l;
            cur_clamp     <= rec_clamp_lin;
        end
    end

    // record of the frame being estimated
    reg [7:0]  run_tag;
    reg [39:0] run_y_base;
    reg [39:0] run_c_base;
    reg [15:0] run_y_stride;
    reg [15:0] run_c_stride;
    reg [12:0] run_w;
    reg [12:0] run_h;
    reg [7:0]  run_gpx;
    reg [7:0]  run_gpy;
    reg [3:0]  run_cols1;
    reg [3:0]  run_rows1;
    reg [5:0]  run_otx;
    reg [7:0]  run_oty;
    reg [15:0] run_sad_max;
    reg [15:0] run_resid_max;
    reg [7:0]  run_mininl;
    reg [15:0] run_qt;
    reg [15:0] run_rt;
    reg [15:0] run_ql;
    reg [15:0] run_rl;
    reg [15:0] run_clamp;

    always @(posedge gclk_rec) begin
        if (rst) begin
            run_tag       <= 8'd0;
            run_y_base    <= 40'd0;
            run_c_base    <= 40'd0;
            run_y_stride  <= 16'd0;
            run_c_stride  <= 16'd0;
            run_w         <= 13'd0;
            run_h         <= 13'd0;
            run_gpx       <= 8'd0;
            run_gpy       <= 8'd0;
            run_cols1     <= 4'd0;
            run_rows1     <= 4'd0;
            run_otx       <= 6'd0;
            run_oty       <= 8'd0;
            run_sad_max   <= 16'd0;
            run_resid_max <= 16'd0;
            run_mininl    <= 8'd0;
            run_qt        <= 16'd0;
            run_rt        <= 16'd0;
            run_ql        <= 16'd0;
            run_rl        <= 16'd0;
            run_clamp     <= 16'd0;
        end else if (sad_frame_done && !busy) begin
            run_tag       <= cur_tag;
            run_y_base    <= cur_y_base;
            run_c_base    <= cur_c_base;
            run_y_stride  <= cur_y_stride;
            run_c_stride  <= cur_c_stride;
            run_w         <= cur_w;
            run_h         <= cur_h;
            run_gpx       <= cur_gpx;
            run_gpy       <= cur_gpy;
            run_cols1     <= cur_cols1;
            run_rows1     <= cur_rows1;
            run_otx       <= cur_otx;
            run_oty       <= cur_oty;
            run_sad_max   <= cur_sad_max;
            run_resid_max <= cur_resid_max;
            run_mininl    <= cur_mininl;
            run_qt        <= cur_qt;
            run_rt        <= cur_rt;
            run_ql        <= cur_ql;
            run_rl        <= cur_rl;
            run_clamp     <= cur_clamp;
        end
    end

    // busy: from sad_frame_done to est_done; go: the sums are complete
    reg  started;
    wire seq_done;
    wire acc_busy;

    wire go = busy & ~started & ~acc_busy;

    always @(posedge clk) begin
        if (rst) begin
            busy    <= 1'b0;
            started <= 1'b0;
        end else begin
            if (sad_frame_done) begin
                busy <= 1'b1;
            end else if (seq_done) begin
                busy <= 1'b0;
            end
            if (go) begin
                started <= 1'b1;
            end else if (seq_done) begin
                started <= 1'b0;
            end
        end
    end

    assign est_busy = busy;

    // normal-equation sums
    wire       wr_used = sad_vec_we & sad_vec_wd[31] & ~sad_vec_wd[0] &
                         (sad_vec_addr[3:0] <= cur_cols1) & (sad_vec_addr[7:4] <= cur_rows1);
    wire       drop_v;
    wire [3:0] drop_col;
    wire [3:0] drop_row;
    wire [6:0] drop_dx;
    wire [6:0] drop_dy;

    wire [8:0]         s_n;
    wire signed [11:0] s_x;
    wire signed [11:0] s_y;
    wire signed [15:0] s_xx;
    wire signed [15:0] s_xy;
    wire signed [15:0] s_yy;
    wire signed [13:0] s_u;
    wire signed [17:0] s_xu;
    wire signed [17:0] s_yu;
    wire signed [13:0] s_v;
    wire signed [17:0] s_xv;
    wire signed [17:0] s_yv;

    eis_est_acc u_acc (
        .clk      (clk),
        .rst      (rst),
        .run      (busy),
        .scan_en  (scan_en),
        .flush    (frm_flush),
        .clr      (seq_done | (frm_flush & ~busy)),
        .in_v     (wr_used | drop_v),
        .in_sub   (drop_v),
        .in_col   (drop_v ? drop_col : sad_vec_addr[3:0]),
        .in_row   (drop_v ? drop_row : sad_vec_addr[7:4]),
        .in_cols1 (drop_v ? run_cols1 : cur_cols1),
        .in_rows1 (drop_v ? run_rows1 : cur_rows1),
        .in_dx    (drop_v ? drop_dx : sad_vec_wd[30:24]),
        .in_dy    (drop_v ? drop_dy : sad_vec_wd[23:17]),
        .busy     (acc_busy),
        .s_n      (s_n),
        .s_x      (s_x),
        .s_y      (s_y),
        .s_xx     (s_xx),
        .s_xy     (s_xy),
        .s_yy     (s_yy),
        .s_u      (s_u),
        .s_xu     (s_xu),
        .s_yu     (s_yu),
        .s_v      (s_v),
        .s_xv     (s_xv),
        .s_yv     (s_yv)
    );

    // register file
    wire        rf_we;
    wire [19:0] rf_wsel;
    wire [31:0] rf_wd;
    wire [4:0]  rf_ra;
    wire [31:0] rf_rd;
    wire [24:0] w3;
    wire [24:0] w4;
    wire [24:0] w8;
    wire [24:0] w11;
    wire [30:0] w15;
    wire [30:0] w16;
    wire [30:0] w18;
    wire [30:0] w19;

    eis_est_rf u_rf (
        .clk  (clk),
        .rst  (rst),
        .run  (busy),
        .scan_en (scan_en),
        .we   (rf_we),
        .wsel (rf_wsel),
        .wd   (rf_wd),
        .ra   (rf_ra),
        .rd   (rf_rd),
        .w3   (w3),
        .w4   (w4),
        .w8   (w8),
        .w11  (w11),
        .w15  (w15),
        .w16  (w16),
        .w18  (w18),
        .w19  (w19)
    );

    // multiplier
    wire               mul_v;
    wire [1:0]         mul_op;
    wire [31:0]        mul_x;
    wire [17:0]        mul_y;
    wire [4:0]         mul_sh;
    wire               mul_busy;
    wire signed [43:0] acc;

    eis_est_mul u_mul (
        .clk   (clk),
        .rst   (rst),
        .run   (busy),
        .scan_en (scan_en),
        .in_v  (mul_v),
        .in_op (mul_op),
        .in_x  (mul_x),
        .in_y  (mul_y),
        .in_sh (mul_sh),
        .busy  (mul_busy),
        .acc   (acc)
    );

    // divider
    wire               div_ld;
    wire [39:0]        div_den;
    wire               div_start;
    wire [43:0]        div_num;
    wire [4:0]         div_sh;
    wire               div_busy;
    wire signed [31:0] div_q;
    wire               div_ovf;

    eis_est_div u_div (
        .clk    (clk),
        .rst    (rst),
        .run    (busy),
        .scan_en (scan_en),
        .ld_den (div_ld),
        .den_in (div_den),
        .start  (div_start),
        .num_in (div_num),
        .sh_in  (div_sh),
        .busy   (div_busy),
        .q      (div_q),
        .ovf    (div_ovf)
    );

    // residual pass
    wire pass_ld_x;
    wire pass_ld_y;
    wire pass_start;
    wire pass_busy;

    eis_est_pass u_pass (
        .clk       (clk),
        .rst       (rst),
        .run       (busy),
        .scan_en   (scan_en),
        .ld_x      (pass_ld_x),
        .ld_y      (pass_ld_y),
        .ld_d      (rf_wd),
        .start     (pass_start),
        .cols1     (run_cols1),
        .rows1     (run_rows1),
        .resid_max (run_resid_max),
        .sad_max   (run_sad_max),
        .step_cx   (w15),
        .step_rx   (w16),
        .step_cy   (w18),
        .step_ry   (w19),
        .vec_re    (est_vec_re),
        .vec_addr  (est_vec_addr),
        .vec_rd    (vec_rd),
        .busy      (pass_busy),
        .drop_v    (drop_v),
        .drop_col  (drop_col),
        .drop_row  (drop_row),
        .drop_dx   (drop_dx),
        .drop_dy   (drop_dy)
    );

    // sequencer
    wire        seq_ident;
    wire [36:0] out_f;

    eis_est_seq u_seq (
        .clk        (clk),
        .rst        (rst),
        .run        (busy),
        .scan_en    (scan_en),
        .go         (go),
        .done       (seq_done),
        .ident      (seq_ident),
        .s_n        (s_n),
        .s_x        (s_x),
        .s_y        (s_y),
        .s_xx       (s_xx),
        .s_xy       (s_xy),
        .s_yy       (s_yy),
        .s_u        (s_u),
        .s_xu       (s_xu),
        .s_yu       (s_yu),
        .s_v        (s_v),
        .s_xv       (s_xv),
        .s_yv       (s_yv),
        .f_cols1    (run_cols1),
        .f_rows1    (run_rows1),
        .f_gpx      (run_gpx),
        .f_gpy      (run_gpy),
        .f_mininl   (run_mininl),
        .f_qt       (run_qt),
        .f_rt       (run_rt),
        .f_ql       (run_ql),
        .f_rl       (run_rl),
        .f_clamp    (run_clamp),
        .f_ws       (run_w),
        .f_hs       (run_h),
        .f_otx      (run_otx),
        .f_oty      (run_oty),
        .rf_we      (rf_we),
        .rf_wsel    (rf_wsel),
        .rf_wd      (rf_wd),
        .rf_ra      (rf_ra),
        .rf_rd      (rf_rd),
        .mul_v      (mul_v),
        .mul_op     (mul_op),
        .mul_x      (mul_x),
        .mul_y      (mul_y),
        .mul_sh     (mul_sh),
        .mul_busy   (mul_busy),
        .acc        (acc),
        .div_ld     (div_ld),
        .div_den    (div_den),
        .div_start  (div_start),
        .div_num    (div_num),
        .div_sh     (div_sh),
        .div_busy   (div_busy),
        .div_q      (div_q),
        .div_ovf    (div_ovf),
        .pass_ld_x  (pass_ld_x),
        .pass_ld_y  (pass_ld_y),
        .pass_start (pass_start),
        .pass_busy  (pass_busy | acc_busy),
        .out_f      (out_f)
    );

    // used vectors at program start
    reg [7:0] valid_cnt;

    always @(posedge clk) begin
        if (rst) begin
            valid_cnt <= 8'd0;
        end else if (go) begin
            valid_cnt <= s_n[7:0];
        end
    end

    // outputs
    // Every result is a register that holds in the est_done cycle.
    assign est_done             = seq_done;
    assign est_tag              = run_tag;
    assign est_ident            = seq_ident;
    assign est_a                = w8;
    assign est_b                = w3;
    assign est_c                = acc[36:0];
    assign est_d                = w4;
    assign est_e                = w11;
    assign est_f                = out_f;
    assign est_rec_src_y_base   = run_y_base;
    assign est_rec_src_c_base   = run_c_base;
    assign est_rec_src_y_stride = run_y_stride;
    assign est_rec_src_c_stride = run_c_stride;
    assign est_rec_src_w        = run_w;
    assign est_rec_src_h        = run_h;
    assign est_rec_out_tx       = run_otx;
    assign est_rec_out_ty       = run_oty;
    assign est_inliers          = s_n[7:0];
    assign est_valid_cnt        = valid_cnt;

    // assertion
    always @(posedge clk) assert (!(!rst && sad_frame_done && busy)) else $error("eis_est: sad_frame_done while an estimate runs");

    // assertion
    always @(posedge clk) assert (!(!rst && sad_vec_we && busy)) else $error("eis_est: vector write while est_busy");

endmodule
