# FRAME CONTROL CLOCK GATES
GATES_FRAME_FILES := eis_frame

.PHONY: gates-frame-proof gates-frame-miter

# Record and status gates
gates-frame-proof:
	$(call gates_ctl_proof,frame,$(GATES_FRAME_FILES),gates_frame_stat_reset.patch,,,,reference_cut_rule.patch)

gates-frame-miter:
	$(call gates_ctl_miter,frame,$(GATES_FRAME_FILES),)

GATE_PROOFS += gates-frame-proof
