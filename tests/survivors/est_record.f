rtl/eis_est_acc.v
rtl/eis_est_mul.v
rtl/eis_est_div.v
rtl/eis_est_rf.v
rtl/eis_est_rom.v
rtl/eis_est_seq.v
rtl/eis_est_pass.v
rtl/eis_est.v
rtl/eis_clk_gate.v
tests/survivors/est_record_tb.sv
