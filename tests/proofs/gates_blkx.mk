# BLOCK EXTRACTOR CLOCK GATE
GATES_BLKX_FILES := eis_blkx
GATES_BLKX_MITER := --free d1 u1 l1 addr2 wd2 --qualify blkx_bq_addr:blkx_bq_we blkx_bq_wd:blkx_bq_we
# The induction starts at the pipeline depth of two plus one.
GATES_BLKX_SAT := -initsteps 3

.PHONY: gates-blkx-proof gates-blkx-miter

# Pipeline gate
gates-blkx-proof:
	$(call gates_ctl_proof,blkx,$(GATES_BLKX_FILES),gates_blkx_pipe_late.patch,$(GATES_BLKX_MITER),$(GATES_BLKX_SAT))

gates-blkx-miter:
	$(call gates_ctl_miter,blkx,$(GATES_BLKX_FILES),$(GATES_BLKX_MITER))

GATE_PROOFS += gates-blkx-proof
