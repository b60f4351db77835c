# Proof of the clock gates of release 1.2 in u_frame (gates_ctl_proof, tests/proofs/gates_regs.mk).
GATES_FRAME_FILES := eis_frame

.PHONY: gates-frame-proof gates-frame-miter

# u_frame, step 1: the next-frame record (u_cg_rec) and the tags, latency, releases and counters
# (u_cg_stat): every output and every register equal in every cycle.
gates-frame-proof:
	$(call gates_ctl_proof,frame,$(GATES_FRAME_FILES),gates_frame_stat_reset.patch,,)

gates-frame-miter:
	$(call gates_ctl_miter,frame,$(GATES_FRAME_FILES),)

GATE_PROOFS += gates-frame-proof
