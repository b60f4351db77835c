// Unit testbench of the estimator's register file (eis_est_rf).
// A word must change only when we is high and its bit of wsel is set. run opens the clock gate
// and is high in every write, as in the estimator.
`timescale 1ns/1ps

module est_rf_tb;

    localparam int CYCLES = 20000;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        run = 1'b1;
    logic        we = 1'b0;
    logic [19:0] wsel = 20'd0;
    logic [31:0] wd = 32'd0;
    logic [4:0]  ra = 5'd0;
    wire  [31:0] rd;
    wire  [24:0] w3, w4, w8, w11;
    wire  [30:0] w15, w16, w18, w19;

    always #0.5 clk = ~clk;

    eis_est_rf dut (
        .clk  (clk),
        .rst  (rst),
        .run  (run),
        .we   (we),
        .wsel (wsel),
        .wd   (wd),
        .ra   (ra),
        .rd   (rd),
        .w3   (w3),
        .w4   (w4),
        .w8   (w8),
        .w11  (w11),
        .w15  (w15),
        .w16  (w16),
        .w18  (w18),
        .w19  (w19)
    );

    logic [31:0] ref_mem [0:19];
    int          writes = 0;
    int          held = 0;
    int          closed = 0;
    int          fails = 0;

    task automatic fail(input string what, input int word, input logic [31:0] got, input logic [31:0] exp, input int cyc);
        if (fails == 0) begin
            $display("BENCH FAIL word %0d %s is %h, expected %h (cycle %0d)", word, what, got, exp, cyc);
        end
        fails++;
    endtask

    // every word through the read port and the taps
    task automatic check_all(input int cyc);
        for (int i = 0; i < 32; i++) begin
            ra = i[4:0];
            #0.01;
            if (rd !== ((i < 20) ? ref_mem[i] : 32'd0)) begin
                fail("read", i, rd, (i < 20) ? ref_mem[i] : 32'd0, cyc);
            end
        end
        if (w3  !== ref_mem[3][24:0])  fail("tap", 3,  {7'd0, w3},  {7'd0, ref_mem[3][24:0]},  cyc);
        if (w4  !== ref_mem[4][24:0])  fail("tap", 4,  {7'd0, w4},  {7'd0, ref_mem[4][24:0]},  cyc);
        if (w8  !== ref_mem[8][24:0])  fail("tap", 8,  {7'd0, w8},  {7'd0, ref_mem[8][24:0]},  cyc);
        if (w11 !== ref_mem[11][24:0]) fail("tap", 11, {7'd0, w11}, {7'd0, ref_mem[11][24:0]}, cyc);
        if (w15 !== ref_mem[15][30:0]) fail("tap", 15, {1'd0, w15}, {1'd0, ref_mem[15][30:0]}, cyc);
        if (w16 !== ref_mem[16][30:0]) fail("tap", 16, {1'd0, w16}, {1'd0, ref_mem[16][30:0]}, cyc);
        if (w18 !== ref_mem[18][30:0]) fail("tap", 18, {1'd0, w18}, {1'd0, ref_mem[18][30:0]}, cyc);
        if (w19 !== ref_mem[19][30:0]) fail("tap", 19, {1'd0, w19}, {1'd0, ref_mem[19][30:0]}, cyc);
    endtask

    initial begin
        for (int i = 0; i < 20; i++) begin
            ref_mem[i] = 32'd0;
        end
        repeat (2) @(posedge clk);
        #0.1;
        rst = 1'b0;
        check_all(0);
        for (int c = 1; c <= CYCLES; c++) begin
            // One-hot destination select held over several cycles, with we high in one of them, as the
            // sequencer drives it.
            wsel = ($urandom_range(0, 7) == 0) ? 20'd0 : (20'd1 << $urandom_range(0, 19));
            we   = ($urandom_range(0, 2) == 0);
            wd   = $urandom();
            // run is high in every write and low in about one of four other cycles
            run  = we | ($urandom_range(0, 3) != 0);
            @(posedge clk);
            for (int i = 0; i < 20; i++) begin
                if (we && wsel[i]) begin
                    ref_mem[i] = wd;
                end
            end
            if (we && wsel != 20'd0) writes++;
            if (!we && wsel != 20'd0) held++;
            if (!run) closed++;
            #0.1;
            check_all(c);
            if (fails > 0) begin
                break;
            end
        end
        // a reset in mid-run clears every word
        if (fails == 0) begin
            rst = 1'b1;
            @(posedge clk);
            #0.1;
            rst = 1'b0;
            for (int i = 0; i < 20; i++) begin
                ref_mem[i] = 32'd0;
            end
            check_all(CYCLES + 1);
        end
        $display("- %0d cycles: %0d writes, %0d cycles with a word selected and we low, %0d with run low (the gate closed)",
                 CYCLES, writes, held, closed);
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
