// Residual pass of the path estimator: drops the outlier blocks from the sums.
module eis_est_pass (
    input  wire               clk,
    input  wire               rst,
    input  wire               run,        // estimate running, opens the clock gate
    input  wire               scan_en = 1'b0, // scan shift: the clock gate's test enable
    input  wire               ld_x,       // load the start value of x
    input  wire               ld_y,       // load the start value of y
    input  wire [31:0]        ld_d,
    input  wire               start,
    input  wire [3:0]         cols1,      // grid columns - 1
    input  wire [3:0]         rows1,      // grid rows - 1
    input  wire [15:0]        resid_max,  // Q8.4 quarter-scale pixels
    input  wire [15:0]        sad_max,
    input  wire [30:0]        step_cx,    // the slopes, |step| < 2^30
    input  wire [30:0]        step_rx,
    input  wire [30:0]        step_cy,
    input  wire [30:0]        step_ry,
    output reg                vec_re,
    output reg  [7:0]         vec_addr,
    input  wire [31:0]        vec_rd,
    output wire               busy,
    output reg                drop_v,     // to the sums: subtract this block
    output reg  [3:0]         drop_col,
    output reg  [3:0]         drop_row,
    output reg  [6:0]         drop_dx,
    output reg  [6:0]         drop_dy
);

    // entry order
    // Even rows run left to right and odd rows right to left, so the prediction moves by one step
    // between any two entries.
    reg       arun;
    reg [3:0] acol;
    reg [3:0] arow;
    reg       va;
    reg       vr;
    reg       vb;

    wire      a_end = arow[0] ? (acol == 4'd0) : (acol == cols1);

    // data registers gated, valid bits va, vr, vb and stage c not
    wire cg_pass_en = rst | run | arun | va | vr | vb;
    wire gclk_pass;

    eis_clk_gate u_cg_pass (
        .clk     (clk),
        .en      (cg_pass_en),
        .test_en (scan_en),
        .gclk    (gclk_pass)
    );

    always @(posedge gclk_pass) begin
        if (rst) begin
            arun     <= 1'b0;
            acol     <= 4'd0;
            arow     <= 4'd0;
            vec_re   <= 1'b0;
            vec_addr <= 8'd0;
        end else if (start) begin
            arun     <= 1'b1;
            acol     <= 4'd0;
            arow     <= 4'd0;
            vec_re   <= 1'b0;
        end else if (arun) begin
            vec_re   <= 1'b1;
            vec_addr <= {arow, acol};
            if (a_end) begin
                arow <= arow + 4'd1;
                if (arow == rows1) begin
                    arun <= 1'b0;
                end
            end else if (arow[0]) begin
                acol <= acol - 4'd1;
            end else begin
                acol <= acol + 4'd1;
            end
        end else begin
            vec_re <= 1'b0;
        end
    end

    // table access (va) and read data (vr)

    always @(posedge clk) begin
        if (rst) begin
            va <= 1'b0;
            vr <= 1'b0;
        end else begin
            va <= arun;
            vr <= va;
        end
    end

    // prediction of the arriving entry
    reg [3:0]         pcol;
    reg [3:0]         prow;
    reg signed [31:0] cur_x;
    reg signed [31:0] cur_y;

    wire              p_end = prow[0] ? (pcol == 4'd0) : (pcol == cols1);
    wire              p_neg = ~p_end & prow[0];
    // one adder per axis
    wire [31:0]       ax    = p_end ? {step_rx, 1'b0} : ({step_cx, 1'b0} ^ {32{p_neg}});
    wire [31:0]       ay    = p_end ? {step_ry, 1'b0} : ({step_cy, 1'b0} ^ {32{p_neg}});
    wire [31:0]       nx    = cur_x + ax + {31'd0, p_neg};
    wire [31:0]       ny    = cur_y + ay + {31'd0, p_neg};

    always @(posedge gclk_pass) begin
        if (rst) begin
            pcol  <= 4'd0;
            prow  <= 4'd0;
            cur_x <= 32'sd0;
            cur_y <= 32'sd0;
        end else begin
            if (start) begin
                pcol <= 4'd0;
                prow <= 4'd0;
            end
            if (ld_x) begin
                cur_x <= ld_d;
            end
            if (ld_y) begin
                cur_y <= ld_d;
            end
            if (vr) begin
                cur_x <= nx;
                cur_y <= ny;
                if (p_end) begin
                    prow <= prow + 4'd1;
                end else if (prow[0]) begin
                    pcol <= pcol - 4'd1;
                end else begin
                    pcol <= pcol + 4'd1;
                end
            end
        end
    end

    // bounds in whole quarter-scale pixels
    // Far when d > floor((pred + thr) / 2^20) or d < ceil((pred - thr) / 2^20).
    wire signed [33:0] thr  = {2'b00, resid_max, 16'd0};
    wire signed [33:0] thr1 = thr - 34'sd1048575;
    wire signed [33:0] px   = {{2{cur_x[31]}}, cur_x};
    wire signed [33:0] py   = {{2{cur_y[31]}}, cur_y};
    wire signed [33:0] hx   = px + thr;
    wire signed [33:0] lx   = px - thr1;
    wire signed [33:0] hy   = py + thr;
    wire signed [33:0] ly   = py - thr1;

    // stage b: vector word and bounds
    reg [31:0]        wd_b;
    reg [3:0]         col_b;
    reg [3:0]         row_b;
    reg signed [13:0] hi_xb;
    reg signed [13:0] lo_xb;
    reg signed [13:0] hi_yb;
    reg signed [13:0] lo_yb;

    always @(posedge clk) begin
        if (rst) begin
            vb <= 1'b0;
        end else begin
            vb <= vr;
        end
    end

    always @(posedge gclk_pass) begin
        if (rst) begin
            wd_b  <= 32'd0;
            col_b <= 4'd0;
            row_b <= 4'd0;
            hi_xb <= 14'sd0;
            lo_xb <= 14'sd0;
            hi_yb <= 14'sd0;
            lo_yb <= 14'sd0;
        end else begin
            if (vr) begin
                wd_b  <= vec_rd;
                col_b <= pcol;
                row_b <= prow;
                hi_xb <= hx[33:20];
                lo_xb <= lx[33:20];
                hi_yb <= hy[33:20];
                lo_yb <= ly[33:20];
            end
        end
    end

    // stage c: decision
    wire signed [13:0] mx    = {{7{wd_b[30]}}, wd_b[30:24]};
    wire signed [13:0] my    = {{7{wd_b[23]}}, wd_b[23:17]};
    wire               used  = wd_b[31] & ~wd_b[0];
    wire               far   = (mx > hi_xb) | (mx < lo_xb) | (my > hi_yb) | (my < lo_yb);
    wire               worse = (wd_b[16:1] > sad_max);

    always @(posedge clk) begin
        if (rst) begin
            drop_v   <= 1'b0;
            drop_col <= 4'd0;
            drop_row <= 4'd0;
            drop_dx  <= 7'd0;
            drop_dy  <= 7'd0;
        end else begin
            drop_v   <= vb & used & (far | worse);
            drop_col <= col_b;
            drop_row <= row_b;
            drop_dx  <= wd_b[30:24];
            drop_dy  <= wd_b[23:17];
        end
    end

    assign busy = arun | va | vr | vb | drop_v;

endmodule
