// One candidate column of the SAD array.
module eis_sad_col (
    input  wire         clk,
    // scan shift, low when unconnected
    input  wire         scan_en = 1'b0,
    // a column stage takes or holds valid data
    input  wire         busy,
    input  wire [127:0] ref_row,
    input  wire [127:0] cur_row,
    input  wire         acc_en,
    input  wire         acc_first,
    output wire [15:0]  sad_s,
    output wire [15:0]  sad_c
);

    // full-adder row on three 12-bit words: {majority[10:0], sum}
    // Majority bit 11 is always 0, since the carry word is at most 4,080.
    function [22:0] fa12;
        input [11:0] a;
        input [11:0] b;
        input [11:0] c;
        begin
            fa12 = {(a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]), a ^ b ^ c};
        end
    endfunction

    // the same on 16-bit words
    // Majority bit 15 is dropped because the sums are modulo 2^16.
    function [30:0] fa16;
        input [15:0] a;
        input [15:0] b;
        input [15:0] c;
        begin
            fa16 = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), a ^ b ^ c};
        end
    endfunction

    reg  [127:0] ref_q;
    reg  [127:0] x_q;
    reg  [15:0]  s_q;
    reg  [11:0]  rs_q;
    reg  [11:0]  rc_q;
    reg  [1:0]   rsg_q;
    reg  [15:0]  acc_s;
    reg  [15:0]  acc_c;

    wire [127:0] x_d;
    wire [15:0]  s_d;

    genvar i;

    // stage 1: differences, negatives in ones' complement
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_diff
            wire [8:0] diff;
            assign diff = {1'b0, ref_q[8*i+7:8*i]} - {1'b0, cur_row[8*i+7:8*i]};
            assign s_d[i] = diff[8];
            assign x_d[8*i+7:8*i] = diff[7:0] ^ {8{diff[8]}};
        end
    endgenerate

    // stage 2: carry-save tree, 16 values -> 2 words, signs 0..13
    wire [11:0] o [0:15];
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_opnd
            assign o[i] = {4'd0, x_q[8*i+7:8*i]};
        end
    endgenerate

    // level A: 15 values -> 10 words (o[15] waits for level D)
    wire [22:0] fa_a0;
    wire [22:0] fa_a1;
    wire [22:0] fa_a2;
    wire [22:0] fa_a3;
    wire [22:0] fa_a4;
    wire [11:0] sa0;
    wire [11:0] sa1;
    wire [11:0] sa2;
    wire [11:0] sa3;
    wire [11:0] sa4;
    wire [11:0] ca0;
    wire [11:0] ca1;
    wire [11:0] ca2;
    wire [11:0] ca3;
    wire [11:0] ca4;
    assign fa_a0 = fa12(o[0], o[1], o[2]);
    assign fa_a1 = fa12(o[3], o[4], o[5]);
    assign fa_a2 = fa12(o[6], o[7], o[8]);
    assign fa_a3 = fa12(o[9], o[10], o[11]);
    assign fa_a4 = fa12(o[12], o[13], o[14]);
    assign sa0 = fa_a0[11:0];
    assign sa1 = fa_a1[11:0];
    assign sa2 = fa_a2[11:0];
    assign sa3 = fa_a3[11:0];
    assign sa4 = fa_a4[11:0];
    assign ca0 = {fa_a0[22:12], s_q[0]};
    assign ca1 = {fa_a1[22:12], s_q[1]};
    assign ca2 = {fa_a2[22:12], s_q[2]};
    assign ca3 = {fa_a3[22:12], s_q[3]};
    assign ca4 = {fa_a4[22:12], s_q[4]};

    // level B: 9 words -> 6 (ca4 and o[15] wait)
    wire [22:0] fa_b0;
    wire [22:0] fa_b1;
    wire [22:0] fa_b2;
    wire [11:0] sb0;
    wire [11:0] sb1;
    wire [11:0] sb2;
    wire [11:0] cb0;
    wire [11:0] cb1;
    wire [11:0] cb2;
    assign fa_b0 = fa12(sa0, ca0, sa1);
    assign fa_b1 = fa12(ca1, sa2, ca2);
    assign fa_b2 = fa12(sa3, ca3, sa4);
    assign sb0 = fa_b0[11:0];
    assign sb1 = fa_b1[11:0];
    assign sb2 = fa_b2[11:0];
    assign cb0 = {fa_b0[22:12], s_q[5]};
    assign cb1 = {fa_b1[22:12], s_q[6]};
    assign cb2 = {fa_b2[22:12], s_q[7]};

    // level C: 6 words -> 4
    wire [22:0] fa_c0;
    wire [22:0] fa_c1;
    wire [11:0] sc0;
    wire [11:0] sc1;
    wire [11:0] cc0;
    wire [11:0] cc1;
    assign fa_c0 = fa12(sb0, cb0, sb1);
    assign fa_c1 = fa12(cb1, sb2, cb2);
    assign sc0 = fa_c0[11:0];
    assign sc1 = fa_c1[11:0];
    assign cc0 = {fa_c0[22:12], s_q[8]};
    assign cc1 = {fa_c1[22:12], s_q[9]};

    // level D: 6 words (with ca4 and o[15]) -> 4
    wire [22:0] fa_d0;
    wire [22:0] fa_d1;
    wire [11:0] sd0;
    wire [11:0] sd1;
    wire [11:0] cd0;
    wire [11:0] cd1;
    assign fa_d0 = fa12(sc0, cc0, sc1);
    assign fa_d1 = fa12(cc1, ca4, o[15]);
    assign sd0 = fa_d0[11:0];
    assign sd1 = fa_d1[11:0];
    assign cd0 = {fa_d0[22:12], s_q[10]};
    assign cd1 = {fa_d1[22:12], s_q[11]};

    // level E: 3 words -> 2 (cd1 waits)
    wire [22:0] fa_e0;
    wire [11:0] se0;
    wire [11:0] ce0;
    assign fa_e0 = fa12(sd0, cd0, sd1);
    assign se0 = fa_e0[11:0];
    assign ce0 = {fa_e0[22:12], s_q[12]};

    // level F: 3 words -> 2
    wire [22:0] fa_f0;
    wire [11:0] sf0;
    wire [11:0] cf0;
    assign fa_f0 = fa12(se0, ce0, cd1);
    assign sf0 = fa_f0[11:0];
    assign cf0 = {fa_f0[22:12], s_q[13]};

    // stage 3: accumulate with signs 14 and 15
    wire [15:0] acc_s_in;
    wire [15:0] acc_c_in;
    wire [30:0] fa_g0;
    wire [15:0] sg0;
    wire [15:0] cg0;
    wire [30:0] fa_h0;

    assign acc_s_in = acc_first ? 16'd0 : acc_s;
    assign acc_c_in = acc_first ? 16'd0 : acc_c;
    assign fa_g0 = fa16(acc_s_in, acc_c_in, {4'd0, rs_q});
    assign sg0 = fa_g0[15:0];
    assign cg0 = {fa_g0[30:16], rsg_q[0]};
    assign fa_h0 = fa16(sg0, cg0, {4'd0, rc_q});

    // clock gate of the whole column
    // The stages' valid bits belong to the array and are not gated.
    wire cg_col_en;
    wire gclk_col;

    assign cg_col_en = busy;

    eis_clk_gate u_cg_col (
        .clk     (clk),
        .en      (cg_col_en),
        .test_en (scan_en),
        .gclk    (gclk_col)
    );

    always @(posedge gclk_col) begin
        ref_q <= ref_row;
        x_q <= x_d;
        s_q <= s_d;
        rs_q <= sf0;
        rc_q <= cf0;
        rsg_q <= s_q[15:14];
    end

    always @(posedge gclk_col) begin
        if (acc_en) begin
            acc_s <= fa_h0[15:0];
            acc_c <= {fa_h0[30:16], rsg_q[1]};
        end
    end

    assign sad_s = acc_s;
    assign sad_c = acc_c;

endmodule
