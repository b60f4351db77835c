// Two-flop synchroniser: each of the W bits is synchronised on its own to the clock clk.
// Only a level that holds for at least two cycles of clk, such as the request or acknowledge
// of a four-phase handshake, may pass through it; a bus whose bits must arrive together
// crosses as qualified data instead. The flops carry no reset: q follows d two edges later.
module eis_sync #(
  parameter W = 1
) (
  input  wire         clk,
  input  wire [W-1:0] d,
  output wire [W-1:0] q
);

  reg [W-1:0] meta;
  reg [W-1:0] stable;

  always @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
