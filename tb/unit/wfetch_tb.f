tb/unit/wfetch_tb.sv
rtl/eis_wfetch.v
rtl/eis_axi.v
