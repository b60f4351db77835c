tb/unit/blkx_tb.sv
rtl/eis_blkx.v
