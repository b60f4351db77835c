rtl/eis_rsmp_slot.v
rtl/eis_clk_gate.v
tests/survivors/rsmp_box_icg.sv
tests/survivors/rsmp_slot_tb.sv
