# ESTIMATOR CLOCK GATES
GATES_EST_BAD ?= tests/cases/proofs/gates_est_rf_no_reset.patch tests/cases/proofs/gates_est_sum_no_flush.patch

.PHONY: gates-est-proof
gates-est-proof:
	@fail=0; \
	tests/proofs/gates_est_proof.sh $(PROOFS_DIR)/gates_est; rc=$$?; \
	[ $$rc = 0 ] || { echo "gates-est-proof: not proved on rtl/ (exit $$rc)"; fail=1; }; \
	for b in $(GATES_EST_BAD); do \
	  n=$$(basename $$b .patch); \
	  tests/proofs/gates_est_proof.sh $(PROOFS_DIR)/$$n $$b; rc=$$?; \
	  if [ $$rc = 1 ]; then echo "gates-est-proof: bad case $$b: the proof fails, as it must"; \
	  else echo "gates-est-proof: bad case $$b: the proof does not fail (exit $$rc)"; fail=1; fi; \
	done; \
	if [ $$fail = 1 ]; then echo "gates-est-proof: fails"; exit 1; else echo "gates-est-proof: passes"; fi

GATE_PROOFS += gates-est-proof
