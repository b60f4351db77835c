rtl/eis_rsmp_box.v
rtl/eis_clk_gate.v
tests/survivors/rsmp_box_icg.sv
tests/survivors/rsmp_box_tb.sv
