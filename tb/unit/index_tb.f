tb/unit/index_tb.sv
rtl/eis_rsmp_out.v
rtl/eis_rfetch_req.v
