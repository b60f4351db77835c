// Window fetch: reads each block's 80 x 80 reference window into the idle window set.
module eis_wfetch (
    input  wire         clk,
    input  wire         rst,
    // scan shift, low when unconnected
    input  wire         scan_en = 1'b0,
    // frame start and record
    input  wire         frm_start,
    input  wire [39:0]  rec_ref_base,
    input  wire [15:0]  rec_ref_stride,
    input  wire [12:0]  rec_grid_x0,
    input  wire [12:0]  rec_grid_y0,
    input  wire [7:0]   rec_grid_px,
    input  wire [7:0]   rec_grid_py,
    input  wire [4:0]   rec_grid_cols,
    input  wire [3:0]   rec_grid_rows,
    // stopped search of a cut frame
    input  wire         frm_abort,
    input  wire         frm_flush,
    output wire         wf_idle,
    // requests to the AXI master
    output wire         wf_req_valid,
    input  wire         wf_req_ready,
    output wire [39:0]  wf_req_addr,
    output wire [7:0]   wf_req_len,
    output wire [15:0]  wf_req_tag,
    // responses from the AXI master
    input  wire         wf_rsp_valid,
    output wire         wf_rsp_ready,
    input  wire [255:0] wf_rsp_data,
    input  wire [15:0]  wf_rsp_tag,
    input  wire [7:0]   wf_rsp_beat,
    input  wire         wf_rsp_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         wf_rsp_err,     // the data are written all the same; u_axi reports the error
    /* verilator lint_on UNUSEDSIGNAL */
    // window bank writes, applied by u_sad in the same cycle
    output wire         wf_wr_en,
    output wire         wf_wr_set,
    output wire [3:0]   wf_wr_bank,
    output wire [7:0]   wf_wr_addr0,
    output wire [7:0]   wf_wr_addr1,
    output wire [7:0]   wf_wr_addr2,
    output wire [7:0]   wf_wr_addr3,
    output wire [63:0]  wf_wr_data0,
    output wire [63:0]  wf_wr_data1,
    output wire [63:0]  wf_wr_data2,
    output wire [63:0]  wf_wr_data3,
    // window hand-over to and from the SAD array
    output wire         wf_win_ready,
    output wire         wf_win_set,
    input  wire         sad_win_free,
    input  wire         sad_win_set
);

    localparam [2:0] S_IDLE  = 3'd0;   // wait for frm_start
    localparam [2:0] S_INITX = 3'd1;   // raddr += grid_x0 - 32
    localparam [2:0] S_INITY = 3'd2;   // raddr += ref_stride, (grid_y0 - 32) times
    localparam [2:0] S_WAIT  = 3'd3;   // wait for a free set
    localparam [2:0] S_ROW   = 3'd4;   // issue the 80 rows of a window
    localparam [2:0] S_NEXTB = 3'd5;   // step to the next block
    localparam [2:0] S_BACK  = 3'd6;   // raddr -= grid_px, (grid_cols - 1) times
    localparam [2:0] S_DOWN  = 3'd7;   // raddr += ref_stride, grid_py times

    localparam [4:0] MAX_OUT = 5'd16;  // requests outstanding at most

    // FRAME FIELDS AND ISSUE STATE
    reg [2:0]  st;
    reg [15:0] stride_q;
    reg [7:0]  px_q;
    reg [7:0]  py_q;
    reg [4:0]  cols_q;
    reg [3:0]  rows_q;
    reg [12:0] xoff_q;
    reg [39:0] raddr;      // start byte of the current window row
    reg        dir;        // 0: rows 0 to 79 (raddr steps down the image), 1: rows 79 to 0
    reg [12:0] lc;         // loop count of S_INITY, S_BACK and S_DOWN
    reg [4:0]  col;
    reg [3:0]  grow;
    reg [6:0]  nrow;       // rows of the window issued
    reg [8:0]  irow5;      // 5 r: half the first window word (10 r) of the current row r
    reg        phase;      // 1: second request of a split row
    reg        fset;       // set being filled
    reg        nset;       // next set to fill
    reg [1:0]  set_busy;   // set filled or being searched
    reg [4:0]  out_cnt;
    reg [8:0]  cnt_a;      // beats still to come for set A
    reg [8:0]  cnt_b;
    reg [1:0]  q_a;        // q of the window in set A (the same for all its rows)
    reg [1:0]  q_b;

    // One adder serves every address step. Windows are fetched in alternating row order, so the
    // last row of a window is one column step (grid_px) from the first row of the next.
    // A step is at most 16 bits, added or subtracted. The low 16 bits take the step, and bits
    // 39:16 become raddr's, one more or one less, chosen by the carry out of the low part and
    // the sign (raddr + step, or raddr - step as raddr + ~step + 1, both modulo 2^40).
    wire        add_row = (st == S_ROW) | (st == S_INITY) | (st == S_DOWN);
    wire        add_neg = (st == S_BACK) | ((st == S_ROW) & dir);
    wire [15:0] add_bp  = add_row ? stride_q : ((st == S_INITX) ? {3'd0, xoff_q} : {8'd0, px_q});
    wire [15:0] add_b   = add_neg ? ~add_bp : add_bp;
    wire [16:0] sum_lo  = {1'b0, raddr[15:0]} + {1'b0, add_b} + {16'd0, add_neg};
    wire [23:0] hi_inc  = raddr[39:16] + 24'd1;
    wire [23:0] hi_dec  = raddr[39:16] - 24'd1;
    wire        hi_step = sum_lo[16] ^ add_neg;
    wire [23:0] sum_hi  = hi_step ? (add_neg ? hi_dec : hi_inc) : raddr[39:16];
    wire [39:0] sum     = {sum_hi, sum_lo[15:0]};

    // row request: 3 beats, or 4 when the row starts in the last 8 bytes of a beat
    wire [1:0] rq    = raddr[4:3];
    wire       n4    = &rq;
    wire [6:0] alo   = raddr[11:5];
    wire       pcross = n4 ? (alo >= 7'd125) : (alo >= 7'd126);
    wire [1:0] n1    = 2'd0 - alo[1:0];          // beats before the 4 KB boundary when crossing
    wire [1:0] nm1   = n4 ? 2'd3 : 2'd2;         // beats of the row - 1
    wire [1:0] boff  = phase ? n1 : 2'd0;
    wire [1:0] rlen  = phase ? (nm1 - n1) : (pcross ? (n1 - 2'd1) : nm1);
    wire [27:0] page_next = raddr[39:12] + 28'd1;

    assign wf_req_valid = (st == S_ROW) & (out_cnt < MAX_OUT);
    assign wf_req_addr  = phase ? {page_next, 12'd0} : {raddr[39:5], 5'd0};
    assign wf_req_len   = {6'd0, rlen};
    assign wf_req_tag   = {3'd0, fset, irow5, 1'b0, boff};

    wire req_acc  = wf_req_valid & wf_req_ready;
    wire row_done = req_acc & (phase | ~pcross);
    wire start    = (st == S_WAIT) & ~set_busy[nset];
    wire rsp_end  = wf_rsp_valid & wf_rsp_last;
    wire [8:0] beats_win = n4 ? 9'd320 : 9'd240;

    // WFETCH CLOCK GATE
    // Open at a frame start, in the address steps, at each accepted row request, at a window's
    // start, with each written beat and in reset. cg_wfetch_en is assigned after a_valid.
    wire cg_wfetch_en;
    wire gclk_wfetch;

    eis_clk_gate u_cg_wfetch (
        .clk     (clk),
        .en      (cg_wfetch_en),
        .test_en (scan_en),
        .gclk    (gclk_wfetch)
    );

    always @(posedge clk) begin
        if (rst) begin
            st <= S_IDLE;
            col <= 5'd0;
            grow <= 4'd0;
            phase <= 1'b0;
            nset <= 1'b0;
            fset <= 1'b0;
            set_busy <= 2'b00;
            out_cnt <= 5'd0;
        end else begin
            case (st)
                S_IDLE: begin
                    if (frm_start) begin
                        st <= S_INITX;
                        col <= 5'd0;
                        grow <= 4'd0;
                    end
                end
                S_INITX: begin
                    st <= S_INITY;
                end
                S_INITY: begin
                    if (lc == 13'd0) begin
                        st <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    if (start) begin
                        st <= S_ROW;
                        phase <= 1'b0;
                        fset <= nset;
                        nset <= ~nset;
                    end
                end
                S_ROW: begin
                    if (req_acc) begin
                        phase <= ~phase & pcross;
                    end
                    if (row_done && nrow == 7'd79) begin
                        st <= S_NEXTB;
                    end
                end
                S_NEXTB: begin
                    if (col == cols_q - 5'd1) begin
                        col <= 5'd0;
                        if (grow == rows_q - 4'd1) begin
                            st <= S_IDLE;
                        end else begin
                            grow <= grow + 4'd1;
                            st <= S_BACK;
                        end
                    end else begin
                        col <= col + 5'd1;
                        st <= S_WAIT;
                    end
                end
                S_BACK: begin
                    if (lc == 13'd0) begin
                        st <= S_DOWN;
                    end
                end
                default: begin
                    if (lc == 13'd0) begin
                        st <= S_WAIT;
                    end
                end
            endcase
            // A stopped search issues no more requests; the outstanding ones complete.
            if (frm_abort) begin
                st <= S_IDLE;
            end
            // Its end frees both sets (the SAD array has finished every block).
            if (frm_flush) begin
                set_busy <= 2'b00;
            end else begin
                if (start && !nset) begin
                    set_busy[0] <= 1'b1;
                end else if (sad_win_free && !sad_win_set) begin
                    set_busy[0] <= 1'b0;
                end
                if (start && nset) begin
                    set_busy[1] <= 1'b1;
                end else if (sad_win_free && sad_win_set) begin
                    set_busy[1] <= 1'b0;
                end
            end
            if (req_acc && !rsp_end) begin
                out_cnt <= out_cnt + 5'd1;
            end else if (!req_acc && rsp_end) begin
                out_cnt <= out_cnt - 5'd1;
            end
        end
    end

    // address register, loop count, frame fields
    // No reset, because each is loaded before use.
    always @(posedge gclk_wfetch) begin
        case (st)
            S_IDLE: begin
                if (frm_start) begin
                    stride_q <= rec_ref_stride;
                    px_q <= rec_grid_px;
                    py_q <= rec_grid_py;
                    cols_q <= rec_grid_cols;
                    rows_q <= rec_grid_rows;
                    xoff_q <= rec_grid_x0 - 13'd32;
                    lc <= rec_grid_y0 - 13'd32;
                    raddr <= rec_ref_base;
                    dir <= 1'b0;
                end
            end
            S_INITX: begin
                raddr <= sum;
            end
            S_WAIT: begin
                if (start && !nset) begin
                    q_a <= rq;
                end
                if (start && nset) begin
                    q_b <= rq;
                end
            end
            S_ROW: begin
                if (row_done && nrow != 7'd79) begin
                    raddr <= sum;
                end
            end
            S_NEXTB: begin
                dir <= ~dir;
                lc <= {8'd0, cols_q - 5'd1};
                if (col != cols_q - 5'd1) begin
                    raddr <= sum;
                end
            end
            S_BACK: begin
                if (lc == 13'd0) begin
                    lc <= {5'd0, py_q};
                end else begin
                    raddr <= sum;
                    lc <= lc - 13'd1;
                end
            end
            default: begin
                // S_INITY and S_DOWN
                if (lc != 13'd0) begin
                    raddr <= sum;
                    lc <= lc - 13'd1;
                end
            end
        endcase
    end

    // row counters, on the free clock because they load in every cycle of S_WAIT
    always @(posedge clk) begin
        case (st)
            S_WAIT: begin
                nrow <= 7'd0;
                irow5 <= dir ? 9'd395 : 9'd0;
            end
            S_ROW: begin
                if (row_done && nrow != 7'd79) begin
                    nrow <= nrow + 7'd1;
                    irow5 <= dir ? (irow5 - 9'd5) : (irow5 + 9'd5);
                end
            end
            default: begin
            end
        endcase
    end

    // RESPONSE PATH
    assign wf_rsp_ready = 1'b1;

    // Lane k of a beat is window word w = 4 bb + k - q of row r (bb = the beat within the row), or
    // word i = t + k with t = 10 r + 4 bb - q, written when 0 <= w <= 9. Bank j takes lane
    // k_j = (j - t) mod 4 at address t div 4, plus 1 when j < t mod 4. All of it is registered at
    // the hand-shake, and the data follow a cycle later.
    wire [1:0] r_q    = wf_rsp_tag[12] ? q_b : q_a;
    wire [1:0] r_bb   = wf_rsp_tag[1:0] + wf_rsp_beat[1:0];
    wire [9:0] r_irow = wf_rsp_tag[11:2];
    wire [2:0] r_lo   = {1'b0, r_irow[1:0]} - {1'b0, r_q};   // t mod 4, and a borrow in bit 2
    wire [7:0] r_t0   = r_irow[9:2] + {6'd0, r_bb} - {7'd0, r_lo[2]};
    wire [7:0] r_t1   = r_irow[9:2] + {6'd0, r_bb} + {7'd0, ~r_lo[2]};
    wire [3:0] r_qlo  = {2'b00, r_q};
    wire [3:0] r_qhi  = {2'b00, r_q} + 4'd9;
    wire [3:0] r_p0   = {r_bb, 2'd0 - r_lo[1:0]};
    wire [3:0] r_p1   = {r_bb, 2'd1 - r_lo[1:0]};
    wire [3:0] r_p2   = {r_bb, 2'd2 - r_lo[1:0]};
    wire [3:0] r_p3   = {r_bb, 2'd3 - r_lo[1:0]};
    wire [3:0] r_en;
    assign r_en[0] = (r_p0 >= r_qlo) & (r_p0 <= r_qhi);
    assign r_en[1] = (r_p1 >= r_qlo) & (r_p1 <= r_qhi);
    assign r_en[2] = (r_p2 >= r_qlo) & (r_p2 <= r_qhi);
    assign r_en[3] = (r_p3 >= r_qlo) & (r_p3 <= r_qhi);

    reg         a_valid;
    reg         a_set;
    reg [7:0]   a_t0;       // t div 4
    reg [7:0]   a_t1;       // t div 4 + 1
    reg [1:0]   a_tlo;      // t mod 4
    reg [3:0]   a_en;       // banks written

    // u_axi holds a delivered beat through the cycle after its hand-shake, so it is taken from
    // wf_rsp_data then, beside its registered fields.
    wire [255:0] a_data = wf_rsp_data;

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= wf_rsp_valid;
        end
    end

    always @(posedge clk) begin
        a_set <= wf_rsp_tag[12];
        a_t0 <= r_t0;
        a_t1 <= r_t1;
        a_tlo <= r_lo[1:0];
        a_en <= r_en;
    end

    assign cg_wfetch_en = rst | frm_start | a_valid | start | req_acc | ((st != S_IDLE) & (st != S_WAIT) & (st != S_ROW));

    assign wf_wr_en    = a_valid;
    assign wf_wr_set   = a_set;
    assign wf_wr_bank  = a_en & {4{a_valid}};
    assign wf_wr_addr0 = (a_tlo != 2'd0) ? a_t1 : a_t0;
    assign wf_wr_addr1 = a_tlo[1] ? a_t1 : a_t0;
    assign wf_wr_addr2 = (a_tlo == 2'd3) ? a_t1 : a_t0;
    assign wf_wr_addr3 = a_t0;

    // lane rotation by two, then by one
    wire [255:0] rot2 = a_tlo[1] ? {a_data[127:0], a_data[255:128]} : a_data;
    wire [255:0] rot1 = a_tlo[0] ? {rot2[191:0], rot2[255:192]} : rot2;

    assign wf_wr_data0 = rot1[63:0];
    assign wf_wr_data1 = rot1[127:64];
    assign wf_wr_data2 = rot1[191:128];
    assign wf_wr_data3 = rot1[255:192];

    // WINDOW COMPLETION
    wire [8:0] cnt_cur = a_set ? cnt_b : cnt_a;
    reg        win_ready_q;
    reg        win_set_q;

    always @(posedge gclk_wfetch) begin
        if (rst) begin
            cnt_a <= 9'd0;
            cnt_b <= 9'd0;
        end else begin
            if (start && !nset) begin
                cnt_a <= beats_win;
            end else if (a_valid && !a_set) begin
                cnt_a <= cnt_a - 9'd1;
            end
            if (start && nset) begin
                cnt_b <= beats_win;
            end else if (a_valid && a_set) begin
                cnt_b <= cnt_b - 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            win_ready_q <= 1'b0;
            win_set_q <= 1'b0;
        end else begin
            win_ready_q <= a_valid & (cnt_cur == 9'd1);
            win_set_q <= a_set;
        end
    end

    assign wf_win_ready = win_ready_q;
    assign wf_win_set   = win_set_q;

    // idle: nothing to issue, outstanding or written
    assign wf_idle = (st == S_IDLE) & (out_cnt == 5'd0) & ~a_valid & ~win_ready_q;

    // assertion
    always @(posedge clk) assert (!(!rst && frm_start && st != S_IDLE)) else $error("eis_wfetch: frm_start while a frame is being fetched");
    always @(posedge clk) assert (!(!rst && frm_start && (rec_grid_cols == 5'd0 || rec_grid_cols > 5'd16 || rec_grid_rows == 4'd0 || rec_grid_rows > 4'd12))) else $error("eis_wfetch: grid size out of range");
    always @(posedge clk) assert (!(!rst && frm_start && (rec_ref_base[2:0] != 3'd0 || rec_ref_stride[4:0] != 5'd0 || rec_grid_x0 < 13'd32 || rec_grid_y0 < 13'd32))) else $error("eis_wfetch: reference base, stride or grid origin not as required");
    always @(posedge clk) assert (!(!rst && a_valid && cnt_cur == 9'd0)) else $error("eis_wfetch: beat for a set that expects none");
    always @(posedge clk) assert (!(!rst && sad_win_free && !set_busy[sad_win_set])) else $error("eis_wfetch: sad_win_free for a free set");
    always @(posedge clk) assert (!(!rst && wf_rsp_valid && (wf_rsp_tag[15:13] != 3'd0 || wf_rsp_beat[7:2] != 6'd0))) else $error("eis_wfetch: response tag or beat out of range");
    always @(posedge clk) assert (!(!rst && frm_flush && !wf_idle)) else $error("eis_wfetch: search ended with reads outstanding");

endmodule
