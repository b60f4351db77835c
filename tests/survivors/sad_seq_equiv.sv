// Miter of the SAD array's read sequencer and its survivor (bit 7 of dy_base's next value inverted).
module sad_seq_equiv (
    input wire       clk,
    input wire       rst,
    input wire       start,
    input wire       start_set,
    input wire [3:0] start_col,
    input wire       start_rowend
);

    // Each copy's outputs in one vector, and its registers
    // {act, j, dx0, dy, rd_base, dy_base, set, col, rowend} (state_port.py): act is bit 44,
    // j bits 43:40, dy_base bits 15:6, so dy_base[7] is bit 13.
    wire [51:0] o_rtl;
    wire [51:0] o_mut;
    wire [44:0] s_rtl;
    wire [44:0] s_mut;

    sad_seq_rtl #(
        .SAD_COLS (12)
    ) u_rtl (
        .clk          (clk),
        .rst          (rst),
        .start        (start),
        .start_set    (start_set),
        .start_col    (start_col),
        .start_rowend (start_rowend),
        .can_start    (o_rtl[0]),
        .a_v          (o_rtl[1]),
        .a_set        (o_rtl[2]),
        .a_addr0      (o_rtl[10:3]),
        .a_addr1      (o_rtl[18:11]),
        .a_addr2      (o_rtl[26:19]),
        .a_addr3      (o_rtl[34:27]),
        .a_rot        (o_rtl[39:35]),
        .a_bq_addr    (o_rtl[47:40]),
        .a_first      (o_rtl[48]),
        .a_last       (o_rtl[49]),
        .a_blkend     (o_rtl[50]),
        .a_rowend     (o_rtl[51]),
        .st           (s_rtl)
    );

    sad_seq_mut #(
        .SAD_COLS (12)
    ) u_mut (
        .clk          (clk),
        .rst          (rst),
        .start        (start),
        .start_set    (start_set),
        .start_col    (start_col),
        .start_rowend (start_rowend),
        .can_start    (o_mut[0]),
        .a_v          (o_mut[1]),
        .a_set        (o_mut[2]),
        .a_addr0      (o_mut[10:3]),
        .a_addr1      (o_mut[18:11]),
        .a_addr2      (o_mut[26:19]),
        .a_addr3      (o_mut[34:27]),
        .a_rot        (o_mut[39:35]),
        .a_bq_addr    (o_mut[47:40]),
        .a_first      (o_mut[48]),
        .a_last       (o_mut[49]),
        .a_blkend     (o_mut[50]),
        .a_rowend     (o_mut[51]),
        .st           (s_mut)
    );

    wire [44:0] s_diff = s_rtl ^ s_mut;

    // CLAIM AND INVARIANT
    // Equal outputs in every cycle. Every register is equal but dy_base[7], which differs exactly in
    // the cycles of a block with j even.
    always @(*) begin
        assert (o_rtl == o_mut);
        assert ((s_diff & ~(45'd1 << 13)) == 45'd0);
        assert (!s_rtl[44] || (s_diff[13] == ~s_rtl[40]));
    end

endmodule
