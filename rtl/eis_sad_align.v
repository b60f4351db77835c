// eis_sad_align: set select and byte aligner of the SAD array (combinational).
//
// The four banks of the searched set deliver 32 contiguous window bytes from an
// 8-byte boundary; bank b's word is bytes 8b..8b+7 of the 32-byte concatenation
// {rd3, rd2, rd1, rd0}.  Output byte p is concatenation byte (rot + p) mod 32,
// p = 0 .. 16 + SAD_COLS - 2, where rot = 8 (base mod 4) + dx0 mod 8 puts window
// byte dx0 at p = 0.  This lies on the one-cycle path from the macro clock to the
// column input registers: a two-input set select and a five-level rotator.
module eis_sad_align #(
    parameter SAD_COLS = 8
) (
    input  wire                           set,
    input  wire [4:0]                     rot,
    input  wire [63:0]                    rd_a0,
    input  wire [63:0]                    rd_a1,
    input  wire [63:0]                    rd_a2,
    input  wire [63:0]                    rd_a3,
    input  wire [63:0]                    rd_b0,
    input  wire [63:0]                    rd_b1,
    input  wire [63:0]                    rd_b2,
    input  wire [63:0]                    rd_b3,
    output wire [(16+SAD_COLS-1)*8-1:0]   row
);

    localparam OW = (16 + SAD_COLS - 1) * 8;

    wire [255:0] line_a;
    wire [255:0] line_b;
    wire [255:0] line;
    wire [511:0] line2;

    assign line_a = {rd_a3, rd_a2, rd_a1, rd_a0};
    assign line_b = {rd_b3, rd_b2, rd_b1, rd_b0};
    assign line = set ? line_b : line_a;
    assign line2 = {line, line};
    assign row = line2[{1'b0, rot, 3'b000} +: OW];

endmodule
