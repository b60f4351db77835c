// Written by tests/proofs/release_copies.sh: rtl/eis_reset_sync.v of commit dfd152c (release 1.1), unchanged below.
// Reset synchroniser: two flops in series on the domain clock.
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
