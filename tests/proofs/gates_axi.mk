# AXI MASTER CLOCK GATES
GATES_AXI_FILES := eis_axi
# The input register's data are free but equal while h_valid is high, so that the induction
# closes. The interface holds a delivered beat one cycle more, so responses are also compared then.
GATES_AXI_RSP := data tag beat last err
GATES_AXI_MITER := --free h_id:h_valid h_data:h_valid h_resp:h_valid h_last:h_valid --clock clk \
  --qualify $(foreach p,wf rf,$(foreach f,$(GATES_AXI_RSP),$(p)_rsp_$(f):$(p)_rsp_valid:$(p)_rsp_ready))

.PHONY: gates-axi-proof gates-axi-miter

# Table and input register gates
gates-axi-proof:
	$(call gates_ctl_proof,axi,$(GATES_AXI_FILES),gates_axi_table_reset.patch gates_axi_table_beat.patch gates_axi_rdata_late.patch,$(GATES_AXI_MITER),)

gates-axi-miter:
	$(call gates_ctl_miter,axi,$(GATES_AXI_FILES),$(GATES_AXI_MITER))

GATE_PROOFS += gates-axi-proof
