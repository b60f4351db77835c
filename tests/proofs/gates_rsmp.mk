# RESAMPLER CLOCK GATES
GATES_PROOF_SH := tests/proofs/gates_rsmp_proof.sh
GATES_INTERP_REGS := q_v e_v m_v g_v h_v i_v q_set q_byte0 q_byte1 q_rx0 q_ry0 q_wx q_wy q_flags \
  e_p00 e_p10 e_p01 e_p11 e_wx e_wy e_flags m_a0 m_d0 m_c m_ee m_wx m_wy m_flags g_h0 g_dv g_wy \
  g_flags h_h0 h_pl h_ph h_flags i_h0 i_pv i_flags

.PHONY: gates-rsmp-proof gates-rsmp-proof-slot gates-rsmp-proof-box gates-rsmp-proof-step \
  gates-rsmp-proof-out gates-rsmp-proof-interp gates-rsmp-proof-addr

# Slot gate
gates-rsmp-proof-slot:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_slot eis_rsmp_slot.v eis_rsmp_slot gates_rsmp_slot_take.patch match

# Box gate
gates-rsmp-proof-box:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_box eis_rsmp_box.v eis_rsmp_box gates_rsmp_box_take.patch match

# Stepper gate
gates-rsmp-proof-step:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_step eis_rsmp_step.v eis_rsmp_step gates_rsmp_step_take.patch match

# Output buffer gate
gates-rsmp-proof-out:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_out eis_rsmp_out.v eis_rsmp_out gates_rsmp_out_rst.patch \
	  miter tests/proofs/gates_rsmp_out.sv expose expose

# Interpolator gate
gates-rsmp-proof-interp:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_interp eis_rsmp_interp.v eis_rsmp_interp gates_rsmp_interp_late.patch \
	  miter tests/proofs/gates_rsmp_interp.sv "$(GATES_INTERP_REGS)" "$(GATES_INTERP_REGS)"

# Address pipeline gate
# Registers are read from expose -dff's ports, because the box geometry is a memory.
gates-rsmp-proof-addr:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_addr eis_rsmp_addr.v eis_rsmp_addr gates_rsmp_addr_late.patch \
	  miter tests/proofs/gates_rsmp_addr.sv expose expose

gates-rsmp-proof: gates-rsmp-proof-slot gates-rsmp-proof-box gates-rsmp-proof-step gates-rsmp-proof-out \
  gates-rsmp-proof-interp gates-rsmp-proof-addr

GATE_PROOFS += gates-rsmp-proof-slot gates-rsmp-proof-box gates-rsmp-proof-step gates-rsmp-proof-out \
  gates-rsmp-proof-interp gates-rsmp-proof-addr
