rtl/eis_rsmp_box.v
tests/survivors/rsmp_box_tb.sv
