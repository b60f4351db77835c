// Single-port 256 x 32 SRAM wrapper around the kit macro fakeram7_256x32.
module eis_sram_256x32 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [31:0] wd,
  output wire [31:0] rd
);

  fakeram7_256x32 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
