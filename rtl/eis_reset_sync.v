// Reset synchroniser: two flops in series on the domain clock. rst_out is high while the
// second flop holds 0. Assertion and release both take two edges of clk, so every register
// reset by rst_out, and every output gated by it, changes only at an edge of clk.
module eis_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out
);

  reg first;
  reg second;

  always @(posedge clk) begin
    first <= rst_in_n;
    second <= first;
  end

  assign rst_out = ~second;

endmodule
