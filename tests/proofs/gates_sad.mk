# SAD ARRAY CLOCK GATES
GATES_SAD_DIR := $(PROOFS_DIR)/gates_sad

# Proof and its bad case
define gates_sad_run
	@start=$$(date +%s); fail=0; \
	bash tests/proofs/gates_sad_proof.sh $(1) $(GATES_SAD_DIR)/$(1); rc=$$?; \
	[ $$rc = 0 ] || { echo "gates-sad-$(1)-proof: the proof on rtl/ does not pass (exit $$rc)"; fail=1; }; \
	bash tests/proofs/gates_sad_proof.sh $(1) $(GATES_SAD_DIR)/$(1)_bad tests/cases/proofs/$(2); rc=$$?; \
	if [ $$rc = 1 ] && grep -q 'model found for base case' $(GATES_SAD_DIR)/$(1)_bad/proof.log; then \
	  echo "gates-sad-$(1)-proof: bad case $(2): the proof fails, as it must: $$(grep -m 1 'model found' $(GATES_SAD_DIR)/$(1)_bad/proof.log)"; \
	else echo "gates-sad-$(1)-proof: bad case $(2): the proof does not fail with a model of the base case (exit $$rc)"; fail=1; fi; \
	echo "gates-sad-$(1)-proof: $$(( $$(date +%s) - start )) s"; \
	if [ $$fail = 1 ]; then echo "gates-sad-$(1)-proof: fails"; exit 1; else echo "gates-sad-$(1)-proof: passes"; fi
endef

.PHONY: gates-sad-proof gates-sad-col-proof gates-sad-top-proof gates-sad-merge-proof

# Column gate
# The column's inputs are taken as equal where it reads them, which the top proof shows.
gates-sad-col-proof:
	$(call gates_sad_run,col,gates_sad_col_late.patch)

# Array top gate
gates-sad-top-proof:
	$(call gates_sad_run,top,gates_sad_top_late.patch)

# Merge gates
gates-sad-merge-proof:
	$(call gates_sad_run,merge,gates_sad_merge_no_load.patch)

gates-sad-proof: gates-sad-col-proof gates-sad-top-proof gates-sad-merge-proof

GATE_PROOFS += gates-sad-col-proof gates-sad-top-proof gates-sad-merge-proof
