// Unit testbench of the path estimator's records (eis_est).
`timescale 1ns/1ps

// The record fields and tag are latched at frm_start and copied into the estimate record at
// sad_frame_done, and they must leave with est_done although the next frm_start may come at any
// time after sad_frame_done. est_busy is high from the cycle after sad_frame_done through the
// est_done cycle, and the table belongs to the estimator while it is high. A stopped search ends
// with frm_flush instead, which gives no estimate.
// 
// The testbench drives frm_start with random record fields that hold for that cycle only, random
// vector writes while est_busy is low, and ends each search by sad_frame_done or, in about one
// search of three, by frm_flush at any time. A search starts 1 to 30 cycles after the last, so
// several searches often start and stop during one estimate. Core resets come in mid-run. Every
// estimate must end within 4,000 cycles. The warp is checked by est_tb.
// 
// The survivor loads run_tag from the search record whenever the records' clock gate is open,
// that is also at every frm_start. The second frm_start within one estimate then puts the tag of
// a stopped search into the estimate record, and est_done carries it ("est_tag is ...").
module est_record_tb;

    localparam int CYCLES = 200000;
    localparam int TIMEOUT = 4000;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.5 clk = ~clk;

    logic        frm_start = 1'b0;
    logic [7:0]  frm_tag = 8'd0;
    logic [39:0] rec_src_y_base = 40'd0;
    logic [39:0] rec_src_c_base = 40'd0;
    logic [15:0] rec_src_y_stride = 16'd0;
    logic [15:0] rec_src_c_stride = 16'd0;
    logic [12:0] rec_src_w = 13'd0;
    logic [12:0] rec_src_h = 13'd0;
    logic [7:0]  rec_grid_px = 8'd0;
    logic [7:0]  rec_grid_py = 8'd0;
    logic [4:0]  rec_grid_cols = 5'd0;
    logic [3:0]  rec_grid_rows = 4'd0;
    logic [5:0]  rec_out_tx = 6'd0;
    logic [7:0]  rec_out_ty = 8'd0;
    logic [15:0] rec_est_sad_max = 16'd0;
    logic [15:0] rec_est_resid_max = 16'd0;
    logic [7:0]  rec_est_min_inliers = 8'd0;
    logic [15:0] rec_kf_q_t = 16'd0;
    logic [15:0] rec_kf_r_t = 16'd0;
    logic [15:0] rec_kf_q_l = 16'd0;
    logic [15:0] rec_kf_r_l = 16'd0;
    logic [15:0] rec_clamp_lin = 16'd0;
    logic        sad_vec_we = 1'b0;
    logic [7:0]  sad_vec_addr = 8'd0;
    logic [31:0] sad_vec_wd = 32'd0;
    logic        sad_frame_done = 1'b0;
    logic        frm_flush = 1'b0;
    wire         est_busy;
    wire         est_vec_re;
    wire  [7:0]  est_vec_addr;
    logic [31:0] vec_rd;
    wire         est_done;
    wire  [7:0]  est_tag;
    wire         est_ident;
    wire  [24:0] est_a;
    wire  [24:0] est_b;
    wire  [36:0] est_c;
    wire  [24:0] est_d;
    wire  [24:0] est_e;
    wire  [36:0] est_f;
    wire  [39:0] est_rec_src_y_base;
    wire  [39:0] est_rec_src_c_base;
    wire  [15:0] est_rec_src_y_stride;
    wire  [15:0] est_rec_src_c_stride;
    wire  [12:0] est_rec_src_w;
    wire  [12:0] est_rec_src_h;
    wire  [5:0]  est_rec_out_tx;
    wire  [7:0]  est_rec_out_ty;
    wire  [7:0]  est_inliers;
    wire  [7:0]  est_valid_cnt;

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
        .frm_flush            (frm_flush),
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
        .est_valid_cnt        (est_valid_cnt)
    );

    // fields that leave with est_done, and the tag
    typedef struct {
        logic [7:0]  tag;
        logic [39:0] y_base;
        logic [39:0] c_base;
        logic [15:0] y_stride;
        logic [15:0] c_stride;
        logic [12:0] w;
        logic [12:0] h;
        logic [5:0]  tx;
        logic [7:0]  ty;
    } rec_t;

    // Behavioural 256 x 32 vector table. The estimator reads it while est_busy is high and gets the
    // word in the next cycle, and a fixed wrong word in other cycles.
    logic [31:0] table_mem [0:255];
    logic        rd_pending = 1'b0;
    logic [7:0]  rd_addr_q = 8'd0;

    always @(posedge clk) begin
        rd_pending <= !rst && est_busy && est_vec_re;
        rd_addr_q <= est_vec_addr;
        if (!rst && !est_busy && sad_vec_we) begin
            table_mem[sad_vec_addr] <= sad_vec_wd;
        end
    end

    assign vec_rd = rd_pending ? table_mem[rd_addr_q] : 32'hdead_beef;

    int   cyc = 0;
    int   fails = 0;
    int   n_frames = 0;
    int   n_done = 0;
    int   n_stopped = 0;
    int   n_stopped_busy = 0;
    int   n_starts_busy = 0;
    int   n_second_start = 0;
    int   n_writes = 0;
    int   n_resets = 0;
    int   max_est = 0;

    task automatic fail(input string msg);
        if (fails == 0) begin
            $display("BENCH FAIL %s (cycle %0d)", msg, cyc);
        end
        fails++;
    endtask

    task automatic chk(input string name, input logic [63:0] got, input logic [63:0] exp, input string where);
        if (got !== exp) begin
            fail($sformatf("%s is %0d, expected %0d, %s", name, got, exp, where));
        end
    endtask

    task automatic scramble_record();
        frm_tag = $urandom();
        rec_src_y_base = {$urandom(), $urandom()};
        rec_src_c_base = {$urandom(), $urandom()};
        rec_src_y_stride = $urandom();
        rec_src_c_stride = $urandom();
        rec_src_w = $urandom();
        rec_src_h = $urandom();
        rec_grid_px = $urandom();
        rec_grid_py = $urandom();
        rec_grid_cols = $urandom();
        rec_grid_rows = $urandom();
        rec_out_tx = $urandom();
        rec_out_ty = $urandom();
        rec_est_sad_max = $urandom();
        rec_est_resid_max = $urandom();
        rec_est_min_inliers = $urandom();
        rec_kf_q_t = $urandom();
        rec_kf_r_t = $urandom();
        rec_kf_q_l = $urandom();
        rec_kf_r_l = $urandom();
        rec_clamp_lin = $urandom();
    endtask

    function automatic rec_t record_now();
        rec_t r;
        r.tag = frm_tag;
        r.y_base = rec_src_y_base;
        r.c_base = rec_src_c_base;
        r.y_stride = rec_src_y_stride;
        r.c_stride = rec_src_c_stride;
        r.w = rec_src_w;
        r.h = rec_src_h;
        r.tx = rec_out_tx;
        r.ty = rec_out_ty;
        return r;
    endfunction

    initial begin
        // frame sequencer and SAD array
        logic [7:0] tag_count;
        logic       search;        // a search runs
        logic       stop;          // the running search is stopped (ends by frm_flush)
        int         search_end;    // cycle from which it may end
        int         next_start;    // first cycle in which the next search may start
        int         starts_in_est; // searches started while the current estimate runs
        rec_t       search_rec;
        logic [3:0] cols;
        logic [3:0] rows;
        // reference of the estimator
        logic       m_busy;
        rec_t       m_rec;
        int         est_start;
        int         rst_left;
        logic       done_q;
        tag_count = 8'd0;
        search = 1'b0;
        stop = 1'b0;
        search_end = 0;
        next_start = 0;
        starts_in_est = 0;
        cols = 4'd1;
        rows = 4'd1;
        m_busy = 1'b0;
        est_start = 0;
        rst_left = 0;
        done_q = 1'b0;
        scramble_record();
        repeat (3) @(posedge clk);
        #0.1;
        rst = 1'b0;
        for (cyc = 1; cyc <= CYCLES && fails == 0; cyc++) begin
            // inputs of this cycle
            frm_start = 1'b0;
            sad_frame_done = 1'b0;
            frm_flush = 1'b0;
            sad_vec_we = 1'b0;
            sad_vec_addr = $urandom();
            sad_vec_wd = $urandom();
            scramble_record();
            if (rst_left > 0) begin
                rst_left--;
                rst = (rst_left > 0);
            end else if (cyc % 25000 == 12345) begin
                // a core reset in mid-run, 1 to 3 cycles: the sequencer's state is reset too
                rst = 1'b1;
                rst_left = $urandom_range(1, 3);
                n_resets++;
            end
            if (rst) begin
                search = 1'b0;
                tag_count = 8'd0;
                next_start = cyc + 1;
            end else if (!search && cyc >= next_start) begin
                // frm_start: the record holds the started frame in this cycle only
                frm_start = 1'b1;
                frm_tag = tag_count;
                rec_grid_cols = 5'($urandom_range(2, 12));
                rec_grid_rows = 4'($urandom_range(2, 9));
                cols = rec_grid_cols[3:0];
                rows = rec_grid_rows;
                search_rec = record_now();
                tag_count = tag_count + 8'd1;
                search = 1'b1;
                stop = ($urandom_range(0, 2) == 0);
                search_end = cyc + (stop ? $urandom_range(3, 300) : $urandom_range(20, 600));
                n_frames++;
                if (m_busy) begin
                    n_starts_busy++;
                    starts_in_est++;
                    if (starts_in_est == 2) n_second_start++;
                end
            end else if (search && cyc >= search_end && stop) begin
                // a stopped search ends, also while an estimate runs
                frm_flush = 1'b1;
                search = 1'b0;
                next_start = cyc + $urandom_range(1, 30);
                n_stopped++;
                if (m_busy) n_stopped_busy++;
            end else if (search && cyc >= search_end && !m_busy) begin
                sad_frame_done = 1'b1;
                search = 1'b0;
                next_start = cyc + $urandom_range(1, 30);
            end else if (search && !m_busy && ($urandom_range(0, 2) == 0)) begin
                // a vector of the running search, mostly inside its grid
                sad_vec_we = 1'b1;
                sad_vec_addr = {4'($urandom_range(0, rows)), 4'($urandom_range(0, cols))};
                n_writes++;
            end
            #0.1;
            // checks before the edge
            if (!rst) begin
                chk("est_busy", 64'(est_busy), 64'(m_busy), "");
                if (est_vec_re && !est_busy) fail("estimator read while est_busy is low");
                if (est_done && done_q) fail("est_done longer than one cycle");
                if (est_done && m_busy) begin
                    string w;
                    w = $sformatf("at the est_done of the estimate of frame tag %0d (its sad_frame_done in cycle %0d; %0d searches started during the estimate)",
                                  m_rec.tag, est_start, starts_in_est);
                    chk("est_tag", 64'(est_tag), 64'(m_rec.tag), w);
                    chk("est_rec_src_y_base", 64'(est_rec_src_y_base), 64'(m_rec.y_base), w);
                    chk("est_rec_src_c_base", 64'(est_rec_src_c_base), 64'(m_rec.c_base), w);
                    chk("est_rec_src_y_stride", 64'(est_rec_src_y_stride), 64'(m_rec.y_stride), w);
                    chk("est_rec_src_c_stride", 64'(est_rec_src_c_stride), 64'(m_rec.c_stride), w);
                    chk("est_rec_src_w", 64'(est_rec_src_w), 64'(m_rec.w), w);
                    chk("est_rec_src_h", 64'(est_rec_src_h), 64'(m_rec.h), w);
                    chk("est_rec_out_tx", 64'(est_rec_out_tx), 64'(m_rec.tx), w);
                    chk("est_rec_out_ty", 64'(est_rec_out_ty), 64'(m_rec.ty), w);
                    if (cyc - est_start > max_est) max_est = cyc - est_start;
                    n_done++;
                end else if (est_done) begin
                    fail("est_done with no estimate running");
                end
                if (m_busy && cyc - est_start > TIMEOUT) begin
                    fail($sformatf("no est_done within %0d cycles of the sad_frame_done in cycle %0d", TIMEOUT, est_start));
                end
            end
            @(posedge clk);
            // reference at the edge
            done_q = est_done && !rst;
            if (rst) begin
                m_busy = 1'b0;
            end else if (sad_frame_done) begin
                m_busy = 1'b1;
                m_rec = search_rec;
                est_start = cyc;
                starts_in_est = 0;
            end else if (est_done) begin
                m_busy = 1'b0;
            end
            #0.1;
        end
        $display("- %0d cycles: %0d frames started, %0d estimates, %0d vector writes, %0d resets; longest estimate %0d cycles",
                 cyc - 1, n_frames, n_done, n_writes, n_resets, max_est);
        $display("- %0d searches stopped (%0d of them while an estimate ran), %0d starts while an estimate ran, %0d estimates with a second start",
                 n_stopped, n_stopped_busy, n_starts_busy, n_second_start);
        if (fails == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule

// Model of the kit's clock gate cell, whose own model is not in the repository: a latch open while
// CLK is low takes ENA | SE, and GCLK is CLK and the latch's output.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg en_l;

    always @(*) begin
        if (!CLK) begin
            en_l = ENA | SE;
        end
    end

    assign GCLK = CLK & en_l;

endmodule
