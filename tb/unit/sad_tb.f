tb/unit/sad_tb.sv
tb/unit/sad_tb_sram.sv
rtl/eis_sad_seq.v
rtl/eis_sad_align.v
rtl/eis_sad_col.v
rtl/eis_sad_merge.v
rtl/eis_sad.v
