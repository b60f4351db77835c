# ESTIMATOR PROOFS
EST_MUL_BAD ?= tests/cases/proofs/est_mul_sub.patch
EST_BAD ?= tests/cases/proofs/est_blt.patch

# Proof and its bad case
define est_proof
	@fail=0; \
	tests/proofs/est_proof.sh $(1) $(PROOFS_DIR)/$(1); rc=$$?; \
	[ $$rc = 0 ] || { echo "$(2): not proved on rtl/ (exit $$rc)"; fail=1; }; \
	tests/proofs/est_proof.sh $(1) $(PROOFS_DIR)/$(1)_bad $(3); rc=$$?; \
	if [ $$rc = 1 ]; then echo "$(2): bad case $(3): the proof fails, as it must"; \
	else echo "$(2): bad case $(3): the proof does not fail (exit $$rc)"; fail=1; fi; \
	if [ $$fail = 1 ]; then echo "$(2): fails"; exit 1; else echo "$(2): passes"; fi
endef

.PHONY: proof-est-mul proof-est
proof-est-mul:
	$(call est_proof,est_mul,proof-est-mul,$(EST_MUL_BAD))

proof-est:
	$(call est_proof,est,proof-est,$(EST_BAD))

rtl-proofs: proof-est-mul proof-est
