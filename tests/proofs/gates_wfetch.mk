# Proof of the window fetch's clock gate u_wfetch.u_cg_wfetch against release 1.1's module
# (tests/proofs/gates_rsmp.rst): register-matched (step 1), with gates_rsmp_proof.sh; bad case
# tests/cases/proofs/gates_wfetch_rst.patch, the gate without the reset (the beat counts miss it).

.PHONY: gates-wfetch-proof

gates-wfetch-proof:
	@bash tests/proofs/gates_rsmp_proof.sh $@ $(PROOFS_DIR)/gates_wfetch eis_wfetch.v eis_wfetch gates_wfetch_rst.patch match

GATE_PROOFS += gates-wfetch-proof
