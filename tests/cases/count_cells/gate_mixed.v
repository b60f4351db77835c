// Bad input of flow/count_cells.py (make count-cells-bad): a clock gate whose output reaches both an
// SRAM clock pin and a register clock pin, through a buffer, so that it is of neither class; the
// count must fail on it. Written for the case; the other gate is a register gate.
module eis_top (
  input  wire clk,
  input  wire en,
  input  wire scan_en,
  input  wire d,
  output wire q
);
  wire g0;
  wire g0b;
  wire g1;
  ICGx1_ASAP7_75t_L \u_cg_mixed.u_icg  (
    .GCLK(g0),
    .CLK(clk),
    .ENA(en),
    .SE(scan_en)
  );
  BUFx4f_ASAP7_75t_L u_buf (
    .A(g0),
    .Y(g0b)
  );
  fakeram_256x128 \u_mem  (
    .clk(g0b)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg0  (
    .CLK(g0b),
    .D(d),
    .QN(q)
  );
  ICGx1_ASAP7_75t_L \u_cg_reg.u_icg  (
    .GCLK(g1),
    .CLK(clk),
    .ENA(en),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \u_reg1  (
    .CLK(g1),
    .D(d),
    .QN()
  );
endmodule
