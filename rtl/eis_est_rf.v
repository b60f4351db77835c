// Register file of the path estimator: 20 words of 32 bits.
module eis_est_rf (
    input  wire        clk,
    input  wire        rst,
    input  wire        run,        // the estimate runs (eis_est's busy): opens the clock gate
    input  wire        scan_en = 1'b0, // scan shift: the clock gate's test enable
    input  wire        we,
    input  wire [19:0] wsel,   // one-hot: the word that we writes
    input  wire [31:0] wd,
    input  wire [4:0]  ra,     // 20 to 31 read 0
    output wire [31:0] rd,
    output wire [24:0] w3,     // taps: words read by the outputs (25 bits)
    output wire [24:0] w4,
    output wire [24:0] w8,
    output wire [24:0] w11,
    output wire [30:0] w15,    // and by the residual pass (31 bits)
    output wire [30:0] w16,
    output wire [30:0] w18,
    output wire [30:0] w19
);

    reg [31:0] mem [0:19];

    // Clock gate of the 20 words (640 bits): open while an estimate runs (every write is in an
    // execute cycle of the sequencer, within busy) and at reset; each word keeps its write enable.
    wire cg_rf_en = rst | run;
    wire gclk_rf;

    eis_clk_gate u_cg_rf (
        .clk     (clk),
        .en      (cg_rf_en),
        .test_en (scan_en),
        .gclk    (gclk_rf)
    );

    genvar i;
    generate
        for (i = 0; i < 20; i = i + 1) begin : g_word
            always @(posedge gclk_rf) begin
                if (rst) begin
                    mem[i] <= 32'd0;
                end else if (we && wsel[i]) begin
                    mem[i] <= wd;
                end
            end
        end
    endgenerate

    assign rd = (ra < 5'd20) ? mem[ra] : 32'd0;
    assign w3  = mem[3][24:0];
    assign w4  = mem[4][24:0];
    assign w8  = mem[8][24:0];
    assign w11 = mem[11][24:0];
    assign w15 = mem[15][30:0];
    assign w16 = mem[16][30:0];
    assign w18 = mem[18][30:0];
    assign w19 = mem[19][30:0];

endmodule
