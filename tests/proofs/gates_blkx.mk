# Proof of the clock gate of release 1.2 in u_blkx (gates_ctl_proof, tests/proofs/gates_regs.mk).
GATES_BLKX_FILES := eis_blkx
# step 2: the pipeline's data registers are free (not asserted equal), the block queue's address
# and data compared only under blkx_bq_we; the induction starts at the pipeline's depth (2: the
# port register, the write register) plus one
GATES_BLKX_MITER := --free d1 u1 l1 addr2 wd2 --qualify blkx_bq_addr:blkx_bq_we blkx_bq_wd:blkx_bq_we
GATES_BLKX_SAT := -initsteps 3

.PHONY: gates-blkx-proof gates-blkx-miter

# u_blkx, step 2: the pipeline (u_cg_pipe): every output equal in every cycle, blkx_bq_addr and
# blkx_bq_wd where blkx_bq_we is high; every register but the pipeline's data registers equal.
gates-blkx-proof:
	$(call gates_ctl_proof,blkx,$(GATES_BLKX_FILES),gates_blkx_pipe_late.patch,$(GATES_BLKX_MITER),$(GATES_BLKX_SAT))

gates-blkx-miter:
	$(call gates_ctl_miter,blkx,$(GATES_BLKX_FILES),$(GATES_BLKX_MITER))

GATE_PROOFS += gates-blkx-proof
