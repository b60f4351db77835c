# Proofs of the resampler's clock gates against release 1.1's modules (tests/proofs/gates_rsmp.rst).
# Each target runs
# gates_rsmp_proof.sh on one unit of eis_rsmp: its copy of rtl/ by gates_as_enables.py (each
# gate written as its enable) against release 1.1's copy (tests/cases/proofs/release_1.1/), and
# the same proof on the unit's bad case tests/cases/proofs/gates_rsmp_*.patch, which it must reject
# with a model of its base case. Step 1 units are proved register-matched (match), the output
# buffer with the miter gates_rsmp_out.sv (its sample data free where o_v is low); the
# interpolator and the address pipeline (step 2) with the miters gates_rsmp_interp.sv and
# gates_rsmp_addr.sv, their data compared where qualified.
GATES_PROOF_SH := tests/proofs/gates_rsmp_proof.sh
GATES_INTERP_REGS := q_v e_v m_v g_v h_v i_v q_set q_byte0 q_byte1 q_rx0 q_ry0 q_wx q_wy q_flags \
  e_p00 e_p10 e_p01 e_p11 e_wx e_wy e_flags m_a0 m_d0 m_c m_ee m_wx m_wy m_flags g_h0 g_dv g_wy \
  g_flags h_h0 h_pl h_ph h_flags i_h0 i_pv i_flags

.PHONY: gates-rsmp-proof gates-rsmp-proof-slot gates-rsmp-proof-box gates-rsmp-proof-step \
  gates-rsmp-proof-out gates-rsmp-proof-interp gates-rsmp-proof-addr

# The slot's gate u_cg_slot (step 1): bad case, the gate without the take.
gates-rsmp-proof-slot:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_slot eis_rsmp_slot.v eis_rsmp_slot gates_rsmp_slot_take.patch match

# The box unit's gate u_cg_box (step 1): bad case, the gate without the frame's take.
gates-rsmp-proof-box:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_box eis_rsmp_box.v eis_rsmp_box gates_rsmp_box_take.patch match

# The stepper's gate u_cg_step (step 1): bad case, the gate without the offered tile (its take).
gates-rsmp-proof-step:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_step eis_rsmp_step.v eis_rsmp_step gates_rsmp_step_take.patch match

# The output buffer's gate u_cg_out (step 1), with the miter gates_rsmp_out.sv: every output
# (m_enc_tdata included) and register equal in every cycle, with the sample's byte and flags equal
# only where o_v is high; bad case, the gate without the reset (the beat flags miss it).
gates-rsmp-proof-out:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_out eis_rsmp_out.v eis_rsmp_out gates_rsmp_out_rst.patch \
	  miter tests/proofs/gates_rsmp_out.sv expose expose

# The interpolator's gate u_cg_interp (step 2): o_v equal in every cycle, the byte and flags where
# o_v is high; bad case, the pipeline opened one cycle late (the gate without c_v).
gates-rsmp-proof-interp:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_interp eis_rsmp_interp.v eis_rsmp_interp gates_rsmp_interp_late.patch \
	  miter tests/proofs/gates_rsmp_interp.sv "$(GATES_INTERP_REGS)" "$(GATES_INTERP_REGS)"

# The address pipeline's gate u_cg_addr (step 2): c_v and rd_done equal in every cycle, the access
# stage's fields where c_v is high; the registers read from expose -dff's ports (the box geometry
# is a memory); bad case, stage b opened one cycle late (the gate without s_v).
gates-rsmp-proof-addr:
	@bash $(GATES_PROOF_SH) $@ $(PROOFS_DIR)/gates_rsmp_addr eis_rsmp_addr.v eis_rsmp_addr gates_rsmp_addr_late.patch \
	  miter tests/proofs/gates_rsmp_addr.sv expose expose

gates-rsmp-proof: gates-rsmp-proof-slot gates-rsmp-proof-box gates-rsmp-proof-step gates-rsmp-proof-out \
  gates-rsmp-proof-interp gates-rsmp-proof-addr

GATE_PROOFS += gates-rsmp-proof-slot gates-rsmp-proof-box gates-rsmp-proof-step gates-rsmp-proof-out \
  gates-rsmp-proof-interp gates-rsmp-proof-addr
