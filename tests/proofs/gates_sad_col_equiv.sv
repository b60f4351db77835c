// Miter of one SAD column with its clock gate written as an enable and the ungated column.
// The stage valid bits are modelled as in eis_sad: b_v is free, and i_v, d_v and q_v follow it
// one, two and three cycles later. Each column gets its own data inputs, because in the array
// the gated copy's cur_q and q_first are gated too. They are assumed equal only where the column
// reads them (ref_row with b_v, cur_row with i_v, acc_first with q_v).
module gates_sad_col_equiv (
    input wire         clk,
    input wire         rst,
    input wire         b_v,
    input wire [127:0] ref_row_new,
    input wire [127:0] ref_row_old,
    input wire [127:0] cur_row_new,
    input wire [127:0] cur_row_old,
    input wire         acc_first_new,
    input wire         acc_first_old
);

    reg i_v;
    reg d_v;
    reg q_v;

    always @(posedge clk) begin
        if (rst) begin
            i_v <= 1'b0;
            d_v <= 1'b0;
            q_v <= 1'b0;
        end else begin
            i_v <= b_v;
            d_v <= i_v;
            q_v <= d_v;
        end
    end

    // each copy's registers (gates_sad_cut.py's pstate): ref_q 329:202, x_q 201:74, s_q 73:58,
    // rs_q 57:46, rc_q 45:34, rsg_q 33:32, acc_s 31:16, acc_c 15:0
    wire [329:0] st_new;
    wire [329:0] st_old;
    wire [15:0] s_new;
    wire [15:0] c_new;
    wire [15:0] s_old;
    wire [15:0] c_old;

    eis_sad_col_new u_new (
        .clk       (clk),
        .scan_en   (1'b0),
        .busy      (b_v | i_v | d_v | q_v),
        .ref_row   (ref_row_new),
        .cur_row   (cur_row_new),
        .acc_en    (q_v),
        .acc_first (acc_first_new),
        .sad_s     (s_new),
        .sad_c     (c_new),
        .pstate    (st_new)
    );

    eis_sad_col_old u_old (
        .clk       (clk),
        .ref_row   (ref_row_old),
        .cur_row   (cur_row_old),
        .acc_en    (q_v),
        .acc_first (acc_first_old),
        .sad_s     (s_old),
        .sad_c     (c_old),
        .pstate    (st_old)
    );

    always @* begin
        if (b_v) assume (ref_row_new == ref_row_old);
        if (i_v) assume (cur_row_new == cur_row_old);
        if (q_v) assume (acc_first_new == acc_first_old);
        // the claim: the column sums equal in every cycle
        assert (s_new == s_old);
        assert (c_new == c_old);
        // the invariant: each stage register equal in the cycles in which it holds a valid row
        // (and is read), the accumulators in every cycle
        assert (st_new[31:0] == st_old[31:0]);
        if (i_v) assert (st_new[329:202] == st_old[329:202]);
        if (d_v) assert (st_new[201:58] == st_old[201:58]);
        if (q_v) assert (st_new[57:32] == st_old[57:32]);
    end

endmodule
