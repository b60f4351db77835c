# Proof of the clock gate of release 1.2 in u_axi (gates_ctl_proof, tests/proofs/gates_regs.mk).
GATES_AXI_FILES := eis_axi

.PHONY: gates-axi-proof gates-axi-miter

# u_axi, step 1: the AR fields and the outstanding table's owner, tag and beat fields
# (u_cg_table): every output and every register equal in every cycle.
gates-axi-proof:
	$(call gates_ctl_proof,axi,$(GATES_AXI_FILES),gates_axi_table_beat.patch,,)

gates-axi-miter:
	$(call gates_ctl_miter,axi,$(GATES_AXI_FILES),)

GATE_PROOFS += gates-axi-proof
