# WINDOW FETCH CLOCK GATE

.PHONY: gates-wfetch-proof

gates-wfetch-proof:
	@bash tests/proofs/gates_rsmp_proof.sh $@ $(PROOFS_DIR)/gates_wfetch eis_wfetch.v eis_wfetch gates_wfetch_rst.patch match

GATE_PROOFS += gates-wfetch-proof
