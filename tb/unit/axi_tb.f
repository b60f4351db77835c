tb/unit/axi_tb.sv
rtl/eis_axi.v
