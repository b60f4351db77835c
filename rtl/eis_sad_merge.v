// Best-match merge and vector output of the SAD array.
module eis_sad_merge #(
    parameter SAD_COLS = 8
) (
    input  wire                    clk,
    // scan shift, low when unconnected
    input  wire                    scan_en = 1'b0,
    input  wire                    rst,
    input  wire                    frm_start,
    input  wire [3:0]              last_col,
    input  wire [3:0]              last_row,
    input  wire [15:0]             contrast_min,
    input  wire                    load,
    input  wire [SAD_COLS*16-1:0]  sads_s,
    input  wire [SAD_COLS*16-1:0]  sads_c,
    input  wire                    est_busy,
    output wire                    vec_we,
    output wire [7:0]              vec_addr,
    output wire [31:0]             vec_wd,
    output reg                     frame_done
);

    localparam integer LAST_DX0 = (64 / SAD_COLS) * SAD_COLS;
    localparam integer STEP_DX0 = SAD_COLS;
    localparam integer LAST_K = SAD_COLS - 1;

    // group position of the next load
    reg [6:0]  m_dx0;
    reg [6:0]  m_dy;
    // scan of one group
    reg [SAD_COLS*16-1:0] res_s;
    reg [SAD_COLS*16-1:0] res_c;
    reg        sc_act;
    reg [3:0]  sc_k;
    reg [6:0]  sc_dx;
    reg [6:0]  sc_dy;
    reg        sc_blk0;
    reg        sc_lastgrp;
    // candidate register
    reg [15:0] cq_sad;
    reg        cq_ok;
    reg        cq_init;
    reg [6:0]  cq_dx;
    reg [6:0]  cq_dy;
    reg        cq_fin;
    reg        blk_fin;
    // block result
    reg [15:0] best;
    reg [15:0] largest;
    reg [6:0]  best_dx;
    reg [6:0]  best_dy;
    // block position of the next result
    reg [3:0]  m_col;
    reg [3:0]  m_row;
    // final register
    reg        f_v;
    reg [15:0] f_min;
    reg [15:0] f_diff;
    reg [6:0]  f_dx;
    reg [6:0]  f_dy;
    reg [7:0]  f_addr;
    reg        f_lastfrm;
    // output register
    reg        o_v;
    reg [31:0] o_word;
    reg [7:0]  o_addr;
    reg        o_lastfrm;

    wire        grp_last_dx;
    wire        grp_last_dy;
    wire [15:0] cand_sum;
    wire        cand_lt;
    wire        cand_gt;
    wire        scan_end;
    wire        blk_last_col;
    wire        blk_last_row;
    wire        o_free;
    wire        f_valid;
    wire        f_edge;
    wire [6:0]  f_vx;
    wire [6:0]  f_vy;

    assign grp_last_dx = (m_dx0 == LAST_DX0[6:0]);
    assign grp_last_dy = (m_dy == 7'd64);
    assign cand_sum = res_s[15:0] + res_c[15:0];
    assign cand_lt = (cq_sad < best);
    assign cand_gt = (cq_sad > largest);
    assign scan_end = sc_act & (sc_k == LAST_K[3:0]);
    assign blk_last_col = (m_col == last_col);
    assign blk_last_row = (m_row == last_row);

    // CLOCK GATES
    // Each bank keeps its own load condition, and sc_act, cq_ok, cq_fin, blk_fin, f_v and o_v stay
    // ungated. The scan gate is open from the load to the last compare (cq_ok). The smaller-SAD
    // test stays a load condition, because a compare result comes too late for a gate's enable.
    wire cg_scan_en;
    wire gclk_scan;
    // The result gate is open while a result enters (blk_fin) or waits in the final register (f_v).
    wire cg_res_en;
    wire gclk_res;

    assign cg_scan_en = load | sc_act | cq_ok;
    assign cg_res_en = blk_fin | f_v;

    eis_clk_gate u_cg_scan (
        .clk     (clk),
        .en      (cg_scan_en),
        .test_en (scan_en),
        .gclk    (gclk_scan)
    );

    eis_clk_gate u_cg_res (
        .clk     (clk),
        .en      (cg_res_en),
        .test_en (scan_en),
        .gclk    (gclk_res)
    );

    // group position
    always @(posedge clk) begin
        if (rst | frm_start) begin
            m_dx0 <= 7'd0;
            m_dy <= 7'd0;
        end else if (load) begin
            if (!grp_last_dx) begin
                m_dx0 <= m_dx0 + STEP_DX0[6:0];
            end else if (!grp_last_dy) begin
                m_dx0 <= 7'd0;
                m_dy <= m_dy + 7'd1;
            end else begin
                m_dx0 <= 7'd0;
                m_dy <= 7'd0;
            end
        end
    end

    // scan control
    always @(posedge clk) begin
        if (rst) begin
            sc_act <= 1'b0;
            cq_ok <= 1'b0;
            cq_fin <= 1'b0;
            blk_fin <= 1'b0;
        end else begin
            cq_ok <= sc_act & (sc_dx <= 7'd64);
            cq_fin <= scan_end & sc_lastgrp;
            blk_fin <= cq_fin;
            if (load) begin
                sc_act <= 1'b1;
            end else if (scan_end) begin
                sc_act <= 1'b0;
            end
        end
    end

    always @(posedge gclk_scan) begin
        if (load) begin
            sc_k <= 4'd0;
            sc_dx <= m_dx0;
            sc_dy <= m_dy;
            sc_blk0 <= (m_dx0 == 7'd0) & (m_dy == 7'd0);
            sc_lastgrp <= grp_last_dx & grp_last_dy;
        end else if (sc_act) begin
            sc_k <= sc_k + 4'd1;
            sc_dx <= sc_dx + 7'd1;
        end
    end

    // column sums, shifted toward column 0
    always @(posedge gclk_scan) begin
        if (load) begin
            res_s <= sads_s;
            res_c <= sads_c;
        end else if (sc_act) begin
            res_s <= {16'd0, res_s[SAD_COLS*16-1:16]};
            res_c <= {16'd0, res_c[SAD_COLS*16-1:16]};
        end
    end

    // scan stage: one candidate's SAD
    always @(posedge clk) begin
        cq_sad <= cand_sum;
        cq_init <= sc_blk0 & (sc_k == 4'd0);
        cq_dx <= sc_dx;
        cq_dy <= sc_dy;
    end

    // compare stage: best and largest SAD
    always @(posedge gclk_scan) begin
        if (cq_ok) begin
            if (cq_init | cand_lt) begin
                best <= cq_sad;
                best_dx <= cq_dx;
                best_dy <= cq_dy;
            end
            if (cq_init | cand_gt) begin
                largest <= cq_sad;
            end
        end
    end

    // block position of the result
    always @(posedge clk) begin
        if (rst | frm_start) begin
            m_col <= 4'd0;
            m_row <= 4'd0;
        end else if (blk_fin) begin
            if (!blk_last_col) begin
                m_col <= m_col + 4'd1;
            end else if (!blk_last_row) begin
                m_col <= 4'd0;
                m_row <= m_row + 4'd1;
            end else begin
                m_col <= 4'd0;
                m_row <= 4'd0;
            end
        end
    end

    // final register
    assign o_free = ~o_v | vec_we;

    always @(posedge clk) begin
        if (rst) begin
            f_v <= 1'b0;
        end else if (blk_fin) begin
            f_v <= 1'b1;
        end else if (o_free) begin
            f_v <= 1'b0;
        end
    end

    always @(posedge gclk_res) begin
        if (blk_fin) begin
            f_min <= best;
            f_diff <= largest - best;
            f_dx <= best_dx;
            f_dy <= best_dy;
            f_addr <= {m_row, m_col};
            f_lastfrm <= blk_last_col & blk_last_row;
        end
    end

    // vector word fields
    assign f_valid = (f_diff >= contrast_min);
    assign f_edge = (f_dx == 7'd0) | (f_dx == 7'd64) | (f_dy == 7'd0) | (f_dy == 7'd64);
    assign f_vx = f_dx - 7'd32;
    assign f_vy = f_dy - 7'd32;

    // output register
    always @(posedge clk) begin
        if (rst) begin
            o_v <= 1'b0;
        end else if (f_v & o_free) begin
            o_v <= 1'b1;
        end else if (vec_we) begin
            o_v <= 1'b0;
        end
    end

    always @(posedge gclk_res) begin
        if (f_v & o_free) begin
            o_word <= {f_valid, f_vx, f_vy, f_min, f_edge};
            o_addr <= f_addr;
            o_lastfrm <= f_lastfrm;
        end
    end

    assign vec_we = o_v & ~est_busy;
    assign vec_addr = o_addr;
    assign vec_wd = o_word;

    always @(posedge clk) begin
        if (rst) begin
            frame_done <= 1'b0;
        end else begin
            frame_done <= vec_we & o_lastfrm;
        end
    end

    // assertion
    always @(posedge clk) assert (!(!rst && blk_fin && f_v && !o_free)) else $error("eis_sad_merge: block result while the final register is full");
    // assertion
    always @(posedge clk) assert (!(!rst && load && sc_act && !scan_end)) else $error("eis_sad_merge: group load during a scan");

endmodule
