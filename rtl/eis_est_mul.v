// Pipelined multiplier and accumulator of the path estimator.
module eis_est_mul (
    input  wire               clk,
    input  wire               rst,
    input  wire               run,        // estimate running, opens the clock gate
    input  wire               scan_en = 1'b0, // scan shift: the clock gate's test enable
    input  wire               in_v,       // issue one product
    input  wire [1:0]         in_op,      // 0: acc = p, 1: acc = acc + p, 2: acc = acc - p
    input  wire [31:0]        in_x,       // held in the issue cycle and the next
    input  wire [17:0]        in_y,       // held in the issue cycle and the next
    input  wire [4:0]         in_sh,
    output wire               busy,       // a product is in the pipeline
    output reg  signed [43:0] acc
);

    // stage 1: partial products
    reg        hi1;       // the low partial product is in pl; the high one is taken now
    reg        v1;
    reg        v2;        // the product is in prod (stage 2)
    reg [1:0]  op1;
    reg [1:0]  sh1;       // 0: 0 bits, 1: 1 bit, 2: 5 bits, 3: 16 bits
    reg signed [41:0] pl;
    reg signed [40:0] ph;

    wire [1:0]         shc  = {in_sh[2] | in_sh[4], (in_sh[0] & ~in_sh[2]) | in_sh[4]};
    wire signed [9:0]  ysel = hi1 ? {in_y[17], in_y[17:9]} : {1'b0, in_y[8:0]};
    wire signed [41:0] pp   = $signed(in_x) * ysel;

    // data registers gated, valid bits hi1, v1, v2 not
    wire cg_mul_en = rst | run | hi1 | v1 | v2;
    wire gclk_mul;

    eis_clk_gate u_cg_mul (
        .clk     (clk),
        .en      (cg_mul_en),
        .test_en (scan_en),
        .gclk    (gclk_mul)
    );

    // valid bits, ungated
    always @(posedge clk) begin
        if (rst) begin
            hi1 <= 1'b0;
            v1  <= 1'b0;
            v2  <= 1'b0;
        end else begin
            hi1 <= in_v;
            v1  <= hi1;
            v2  <= v1;
        end
    end

    always @(posedge gclk_mul) begin
        if (rst) begin
            op1 <= 2'd0;
            sh1 <= 2'd0;
            pl  <= 42'sd0;
            ph  <= 41'sd0;
        end else begin
            if (in_v) begin
                op1 <= in_op;
                sh1 <= shc;
                pl  <= pp;
            end
            if (hi1) begin
                ph  <= pp[40:0];
            end
        end
    end

    // stage 2: the product
    wire signed [49:0] el = {{8{pl[41]}}, pl};
    wire signed [49:0] eh = {ph, 9'd0};

    // stage 3 controls, decoded here
    reg        ld2;       // acc = p
    reg        sub2;      // acc = acc - p
    reg [3:0]  sh2;       // bit 0: 0 bits, 1: 1 bit, 2: 5 bits, 3: 16 bits
    reg signed [49:0] prod;

    always @(posedge gclk_mul) begin
        if (rst) begin
            ld2  <= 1'b0;
            sub2 <= 1'b0;
            sh2  <= 4'd0;
            prod <= 50'sd0;
        end else begin
            if (v1) begin
                ld2  <= (op1 == 2'd0);
                sub2 <= (op1 == 2'd2);
                sh2  <= 4'd1 << sh1;
                prod <= el + eh;
            end
        end
    end

    // stage 3: shift and accumulate
    // The program only shifts products right by 0, 1, 5 or 16 bits.
    wire signed [43:0] term = ({44{sh2[0]}} & prod[43:0]) |
                              ({44{sh2[1]}} & prod[44:1]) |
                              ({44{sh2[2]}} & prod[48:5]) |
                              ({44{sh2[3]}} & {{10{prod[49]}}, prod[49:16]});
    wire signed [43:0] base = ld2 ? 44'sd0 : acc;

    always @(posedge gclk_mul) begin
        if (rst) begin
            acc <= 44'sd0;
        end else if (v2) begin
            if (sub2) begin
                acc <= base - term;
            end else begin
                acc <= base + term;
            end
        end
    end

    assign busy = hi1 | v1 | v2;

endmodule
