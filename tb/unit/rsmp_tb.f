tb/unit/rsmp_tb.sv
rtl/eis_rsmp.v
rtl/eis_rsmp_slot.v
rtl/eis_rsmp_box.v
rtl/eis_rsmp_step.v
rtl/eis_rsmp_addr.v
rtl/eis_rsmp_bank.v
rtl/eis_rsmp_interp.v
rtl/eis_rsmp_out.v
rtl/eis_rfetch.v
rtl/eis_rfetch_req.v
rtl/eis_rfetch_wr.v
