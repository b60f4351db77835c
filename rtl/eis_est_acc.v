// Normal-equation sums of the path estimator.
module eis_est_acc (
    input  wire               clk,
    input  wire               rst,
    input  wire               run,        // estimate running, opens the clock gate
    input  wire               scan_en = 1'b0, // scan shift: the clock gate's test enable
    input  wire               flush,      // stopped search, subtract its vectors
    input  wire               clr,        // clear every sum (end of an estimate)
    input  wire               in_v,       // a vector to add or subtract
    input  wire               in_sub,
    input  wire [3:0]         in_col,
    input  wire [3:0]         in_row,
    input  wire [3:0]         in_cols1,   // grid columns - 1
    input  wire [3:0]         in_rows1,   // grid rows - 1
    input  wire [6:0]         in_dx,
    input  wire [6:0]         in_dy,
    output wire               busy,       // a vector is in the pipeline
    output reg  [8:0]         s_n,
    output reg  signed [11:0] s_x,
    output reg  signed [11:0] s_y,
    output reg  signed [15:0] s_xx,
    output reg  signed [15:0] s_xy,
    output reg  signed [15:0] s_yy,
    output reg  signed [13:0] s_u,
    output reg  signed [17:0] s_xu,
    output reg  signed [17:0] s_yu,
    output reg  signed [13:0] s_v,
    output reg  signed [17:0] s_xv,
    output reg  signed [17:0] s_yv
);

    // stage 1: grid coordinates and negated factors
    // gx = 2c - (cols - 1) and gy = 2r - (rows - 1). The negated copies carry each term's sign.
    wire signed [5:0] gx = $signed({1'b0, in_col, 1'b0}) - $signed({2'b00, in_cols1});
    wire signed [5:0] gy = $signed({1'b0, in_row, 1'b0}) - $signed({2'b00, in_rows1});

    reg               v1;
    reg               sub1;
    reg signed [5:0]  gx1;
    reg signed [5:0]  gy1;
    reg signed [5:0]  gxn1;
    reg signed [5:0]  gyn1;
    reg signed [6:0]  dxn1;
    reg signed [6:0]  dyn1;

    always @(posedge clk) begin
        if (rst) begin
            v1   <= 1'b0;
            sub1 <= 1'b0;
            gx1  <= 6'sd0;
            gy1  <= 6'sd0;
            gxn1 <= 6'sd0;
            gyn1 <= 6'sd0;
            dxn1 <= 7'sd0;
            dyn1 <= 7'sd0;
        end else begin
            v1   <= in_v;
            sub1 <= in_sub;
            gx1  <= gx;
            gy1  <= gy;
            gxn1 <= in_sub ? -gx : gx;
            gyn1 <= in_sub ? -gy : gy;
            dxn1 <= in_sub ? -$signed(in_dx) : $signed(in_dx);
            dyn1 <= in_sub ? -$signed(in_dy) : $signed(in_dy);
        end
    end

    // Clock gate of the sums (181 bits): open while an estimate runs (the clear at its end
    // included), at a flush, in the cycle after a vector enters, and at reset.
    wire cg_sum_en = rst | run | flush | v1;
    wire gclk_sum;

    eis_clk_gate u_cg_sum (
        .clk     (clk),
        .en      (cg_sum_en),
        .test_en (scan_en),
        .gclk    (gclk_sum)
    );

    // stage 2: products and accumulation
    wire signed [9:0]  txx = gxn1 * gx1;
    wire signed [9:0]  txy = gxn1 * gy1;
    wire signed [9:0]  tyy = gyn1 * gy1;
    wire signed [11:0] txu = gx1 * dxn1;
    wire signed [11:0] tyu = gy1 * dxn1;
    wire signed [11:0] txv = gx1 * dyn1;
    wire signed [11:0] tyv = gy1 * dyn1;

    always @(posedge gclk_sum) begin
        if (rst || clr) begin
            s_n  <= 9'd0;
            s_x  <= 12'sd0;
            s_y  <= 12'sd0;
            s_xx <= 16'sd0;
            s_xy <= 16'sd0;
            s_yy <= 16'sd0;
            s_u  <= 14'sd0;
            s_xu <= 18'sd0;
            s_yu <= 18'sd0;
            s_v  <= 14'sd0;
            s_xv <= 18'sd0;
            s_yv <= 18'sd0;
        end else if (v1) begin
            s_n  <= sub1 ? (s_n - 9'd1) : (s_n + 9'd1);
            s_x  <= s_x + {{6{gxn1[5]}}, gxn1};
            s_y  <= s_y + {{6{gyn1[5]}}, gyn1};
            s_xx <= s_xx + {{6{txx[9]}}, txx};
            s_xy <= s_xy + {{6{txy[9]}}, txy};
            s_yy <= s_yy + {{6{tyy[9]}}, tyy};
            s_u  <= s_u + {{7{dxn1[6]}}, dxn1};
            s_xu <= s_xu + {{6{txu[11]}}, txu};
            s_yu <= s_yu + {{6{tyu[11]}}, tyu};
            s_v  <= s_v + {{7{dyn1[6]}}, dyn1};
            s_xv <= s_xv + {{6{txv[11]}}, txv};
            s_yv <= s_yv + {{6{tyv[11]}}, tyv};
        end
    end

    assign busy = v1;

endmodule
