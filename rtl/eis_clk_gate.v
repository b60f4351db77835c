// Integrated clock gate: gclk follows clk in cycles where en (or test_en) was high before the
// rising edge. The enable is latched while clk is low inside the kit cell ICGx1_ASAP7_75t_L.
// test_en is tied to scan_en so that every gated register shifts in scan mode.
module eis_clk_gate (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
