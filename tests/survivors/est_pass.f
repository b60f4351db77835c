rtl/eis_est_pass.v
tests/survivors/est_pass_tb.sv
