tb/unit/regs_tb.sv
rtl/eis_regs.v
rtl/eis_frame.v
rtl/eis_sync.v
rtl/eis_reset_sync.v
