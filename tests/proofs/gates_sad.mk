# The proofs of the SAD array's clock gates against release 1.1 (tests/proofs/README.rst, section
# 'The SAD array's clock gates'). Each target runs gates_sad_proof.sh on rtl/ and on its bad case
# tests/cases/proofs/gates_sad_*.patch, and passes only when the proof on rtl/ ends in 'proved'
# and the one on the bad case in 'not proved' with a model of the base case (a difference reached
# from the start of zeros). A proof that cannot run or is undecided in its time-out fails.
GATES_SAD_DIR := $(PROOFS_DIR)/gates_sad

# $(call gates_sad_run,PART,BAD PATCH)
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

# One column (eis_sad_col, gate u_cg_col, step 2): the column sums equal in every cycle, given the
# array's valid bits and the column's inputs equal where it reads them (what the top's proof shows).
gates-sad-col-proof:
	$(call gates_sad_run,col,gates_sad_col_late.patch)

# The array's top (eis_sad, gate u_cg_pipe, step 2), with the sequencer, the merge and the columns
# cut: every output equal in every cycle, and the cut parts' inputs as their proofs need them.
gates-sad-top-proof:
	$(call gates_sad_run,top,gates_sad_top_late.patch)

# The merge (eis_sad_merge, gates u_cg_scan and u_cg_res, step 1): every register and output equal
# in every cycle.
gates-sad-merge-proof:
	$(call gates_sad_run,merge,gates_sad_merge_no_load.patch)

gates-sad-proof: gates-sad-col-proof gates-sad-top-proof gates-sad-merge-proof

GATE_PROOFS += gates-sad-col-proof gates-sad-top-proof gates-sad-merge-proof
