// Model of the clock gate cell for the box unit and slot testbenches.
// The enable or test enable is taken by a latch open while the clock is low, and the gated clock
// is the clock while the latch holds 1.
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg en_q;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            en_q = ENA | SE;
        end
    end

    assign GCLK = CLK & en_q;

endmodule
