// Unit testbench of the SAD array's read sequencer (eis_sad_seq).
`timescale 1ns/1ps

// The sequencer is driven as the array's top drives it: a decision only while can_start is high
// and no launch is pending, the launch one cycle later, blocks back to back or after gaps of 1 to
// 40 cycles, and a reset in mid-block. Every output is compared with a reference walk of the
// candidates in every cycle, the addresses, rotation and tags only with a_v.
// 
// Bit 7 of dy_base's next value inverted shows at no port under any inputs, because dy_base is read
// only in the last row of a group, where the bit is right again. The testbench therefore also
// checks dut.dy_base, which must hold 10 dy while a block runs. +ports_only leaves that
// white-box check out.
module sad_seq_tb;

    parameter int N = 12;
    localparam int LAST_DX0 = (64 / N) * N;
    localparam int BLOCK_CYCLES = 65 * ((65 + N - 1) / N) * 16;
    localparam int BLOCKS = 9;
    localparam int WATCHDOG = BLOCKS * BLOCK_CYCLES + 20000;

    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic       start = 1'b0;
    logic       start_set = 1'b0;
    logic [3:0] start_col = 4'd0;
    logic       start_rowend = 1'b0;
    wire        can_start;
    wire        a_v;
    wire        a_set;
    wire  [7:0] a_addr0;
    wire  [7:0] a_addr1;
    wire  [7:0] a_addr2;
    wire  [7:0] a_addr3;
    wire  [4:0] a_rot;
    wire  [7:0] a_bq_addr;
    wire        a_first;
    wire        a_last;
    wire        a_blkend;
    wire        a_rowend;

    always #0.5 clk = ~clk;

    eis_sad_seq #(
        .SAD_COLS (N)
    ) dut (
        .clk          (clk),
        .rst          (rst),
        .start        (start),
        .start_set    (start_set),
        .start_col    (start_col),
        .start_rowend (start_rowend),
        .can_start    (can_start),
        .a_v          (a_v),
        .a_set        (a_set),
        .a_addr0      (a_addr0),
        .a_addr1      (a_addr1),
        .a_addr2      (a_addr2),
        .a_addr3      (a_addr3),
        .a_rot        (a_rot),
        .a_bq_addr    (a_bq_addr),
        .a_first      (a_first),
        .a_last       (a_last),
        .a_blkend     (a_blkend),
        .a_rowend     (a_rowend)
    );

    // reference sequencer state
    bit r_act = 0;
    int r_j = 0;
    int r_dx0 = 0;
    int r_dy = 0;
    bit r_set = 0;
    int r_col = 0;
    bit r_rowend = 0;

    // expected access stage, from the reference state before the edge
    bit e_v = 0;
    bit e_blkend = 0;
    bit e_rowend = 0;
    int e_base = 0;
    int e_dx0 = 0;
    int e_j = 0;
    bit e_set = 0;
    int e_col = 0;

    int  fails = 0;
    int  cyc = 0;
    int  reads = 0;
    int  blocks_started = 0;
    int  blocks_done = 0;
    int  back_to_back = 0;
    int  resets = 0;
    bit  ports_only = 0;
    string note = "";
    bit  decide = 0;
    bit  want = 1;
    int  gap = 0;

    task automatic fail(input string msg);
        if (fails == 0) begin
            $display("BENCH FAIL %s (cycle %0d)", msg, cyc);
        end
        fails++;
    endtask

    function automatic int bank_addr(input int base, input int b);
        return base / 4 + ((b < base % 4) ? 1 : 0);
    endfunction

    // the reference's step at a clock edge, with the inputs held before it
    task automatic ref_edge();
        e_v = !rst && r_act;
        e_blkend = !rst && r_act && r_j == 15 && r_dx0 == LAST_DX0 && r_dy == 64;
        e_rowend = e_blkend && r_rowend;
        e_base = 10 * (r_dy + r_j) + r_dx0 / 8;
        e_dx0 = r_dx0;
        e_j = r_j;
        e_set = r_set;
        e_col = r_col;
        if (rst) begin
            r_act = 0;
            r_j = 0;
            r_dx0 = 0;
            r_dy = 0;
        end else if (start) begin
            if (r_act) back_to_back++;
            r_act = 1;
            r_j = 0;
            r_dx0 = 0;
            r_dy = 0;
            r_set = start_set;
            r_col = start_col;
            r_rowend = start_rowend;
            blocks_started++;
        end else if (r_act) begin
            if (r_j != 15) begin
                r_j++;
            end else if (r_dx0 != LAST_DX0) begin
                r_j = 0;
                r_dx0 += N;
            end else if (r_dy != 64) begin
                r_j = 0;
                r_dx0 = 0;
                r_dy++;
            end else begin
                r_act = 0;
            end
        end
        if (e_blkend) blocks_done++;
    endtask

    task automatic check_ports();
        bit exp_can;
        exp_can = !r_act || (r_j == 14 && r_dx0 == LAST_DX0 && r_dy == 64);
        if (can_start !== exp_can) fail($sformatf("can_start is %b, expected %b", can_start, exp_can));
        if (a_v !== e_v) fail($sformatf("a_v is %b, expected %b", a_v, e_v));
        if (a_blkend !== e_blkend) fail($sformatf("a_blkend is %b, expected %b", a_blkend, e_blkend));
        if (a_rowend !== e_rowend) fail($sformatf("a_rowend is %b, expected %b", a_rowend, e_rowend));
        // the other outputs have a meaning only with a_v
        if (e_v) begin
            reads++;
            if (a_set !== e_set) fail($sformatf("a_set is %b, expected %b", a_set, e_set));
            if (a_addr0 !== 8'(bank_addr(e_base, 0))) fail($sformatf("a_addr0 is %0d, expected %0d (base %0d)", a_addr0, bank_addr(e_base, 0), e_base));
            if (a_addr1 !== 8'(bank_addr(e_base, 1))) fail($sformatf("a_addr1 is %0d, expected %0d (base %0d)", a_addr1, bank_addr(e_base, 1), e_base));
            if (a_addr2 !== 8'(bank_addr(e_base, 2))) fail($sformatf("a_addr2 is %0d, expected %0d (base %0d)", a_addr2, bank_addr(e_base, 2), e_base));
            if (a_addr3 !== 8'(bank_addr(e_base, 3))) fail($sformatf("a_addr3 is %0d, expected %0d (base %0d)", a_addr3, bank_addr(e_base, 3), e_base));
            if (a_rot !== 5'(8 * (e_base % 4) + e_dx0 % 8)) fail($sformatf("a_rot is %0d, expected %0d", a_rot, 8 * (e_base % 4) + e_dx0 % 8));
            if (a_bq_addr !== 8'(16 * e_col + e_j)) fail($sformatf("a_bq_addr is %0d, expected %0d", a_bq_addr, 16 * e_col + e_j));
            if (a_first !== (e_j == 0)) fail($sformatf("a_first is %b, expected %b", a_first, e_j == 0));
            if (a_last !== (e_j == 15)) fail($sformatf("a_last is %b, expected %b", a_last, e_j == 15));
        end
    endtask

    // white-box check: dy_base holds 10 dy
    task automatic check_dy_base();
        if (r_act && dut.dy_base !== 10'(10 * r_dy)) begin
            fail($sformatf("dy_base is %0d, expected %0d = 10 dy (dy %0d, j %0d, dx0 %0d)", dut.dy_base, 10 * r_dy, r_dy, r_j, r_dx0));
        end
    endtask

    initial begin
        ports_only = $test$plusargs("ports_only");
        if (ports_only) note = ", ports only";
        repeat (2) begin
            @(posedge clk);
            ref_edge();
        end
        #0.1;
        rst = 1'b0;
        while (blocks_done < BLOCKS && cyc < WATCHDOG && fails == 0) begin
            // The decision as the array's top takes it: can_start high, no launch pending, and
            // the block's row and window ready (want), which the gaps hold low for a while.
            decide = can_start && !start && want;
            @(posedge clk);
            cyc++;
            ref_edge();
            #0.1;
            // the launch, one cycle after the decision
            start = decide;
            if (decide) begin
                start_set = $urandom_range(0, 1);
                start_col = $urandom_range(0, 15);
                start_rowend = $urandom_range(0, 1);
            end
            // gaps between blocks of 0 to 40 cycles, odd and even, in about half the blocks
            if (decide) begin
                gap = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 40);
            end
            // a gap counts only while the sequencer can take a block
            if (gap > 0 && can_start) begin
                gap--;
            end
            want = (gap == 0);
            // a reset in mid-block, once, in the fifth block
            if (blocks_started == 5 && r_act && r_dy == 30 && r_j == 7 && resets == 0) begin
                rst = 1'b1;
                resets++;
            end else begin
                rst = 1'b0;
            end
            check_ports();
            if (!ports_only) check_dy_base();
        end
        if (fails == 0 && blocks_done < BLOCKS) begin
            fail($sformatf("watchdog: %0d of %0d blocks ended", blocks_done, BLOCKS));
        end
        $display("- N = %0d, %0d cycles: %0d blocks started (%0d back to back), %0d ended, %0d reads, %0d reset in mid-block%s",
                 N, cyc, blocks_started, back_to_back, blocks_done, reads, resets, note);
        if (fails == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
