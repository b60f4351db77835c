// Written by tests/proofs/release_copies.sh: rtl/eis_sad_align.v of commit dfd152c (release 1.1), unchanged below.
// Set select and byte aligner of the SAD array.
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
