# Proof of the clock gate of release 1.2 in u_axi (gates_ctl_proof, tests/proofs/gates_regs.mk).
GATES_AXI_FILES := eis_axi
# step 2 for the input register (u_cg_rdata): its data registers are free, equal while h_valid
# is high (the invariant that makes the induction close), each requester's
# response fields compared under its p_rsp_valid and in the cycle after its hand-shake (the
# interface holds a delivered beat one cycle more)
GATES_AXI_RSP := data tag beat last err
GATES_AXI_MITER := --free h_id:h_valid h_data:h_valid h_resp:h_valid h_last:h_valid --clock clk \
  --qualify $(foreach p,wf rf,$(foreach f,$(GATES_AXI_RSP),$(p)_rsp_$(f):$(p)_rsp_valid:$(p)_rsp_ready))

.PHONY: gates-axi-proof gates-axi-miter

# u_axi: the AR fields and the outstanding table (u_cg_table, step 1)
# and the R input register (u_cg_rdata, loaded at the R hand-shake only): every output equal in
# every cycle, the response fields where the interface fixes them (above); every register but the
# input register's data equal.
gates-axi-proof:
	$(call gates_ctl_proof,axi,$(GATES_AXI_FILES),gates_axi_table_reset.patch gates_axi_table_beat.patch gates_axi_rdata_late.patch,$(GATES_AXI_MITER),)

gates-axi-miter:
	$(call gates_ctl_miter,axi,$(GATES_AXI_FILES),$(GATES_AXI_MITER))

GATE_PROOFS += gates-axi-proof
