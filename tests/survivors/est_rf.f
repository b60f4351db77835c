rtl/eis_est_rf.v
rtl/eis_clk_gate.v
tests/survivors/est_rf_tb.sv
