rtl/eis_est_pass.v
rtl/eis_clk_gate.v
tests/survivors/est_pass_tb.sv
