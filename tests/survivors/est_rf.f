rtl/eis_est_rf.v
tests/survivors/est_rf_tb.sv
