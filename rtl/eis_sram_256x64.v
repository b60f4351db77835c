// Single-port 256 x 64 SRAM wrapper around the kit macro fakeram_256x64.
module eis_sram_256x64 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wd,
  output wire [63:0] rd
);

  fakeram_256x64 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
