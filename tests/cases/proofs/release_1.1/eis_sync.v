// Written by tests/proofs/release_copies.sh: rtl/eis_sync.v of commit dfd152c (release 1.1), unchanged below.
// Two-flop synchroniser: each bit synchronised on its own to clk.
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
