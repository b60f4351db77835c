rtl/eis_sad_seq.v
tests/survivors/sad_seq_tb.sv
