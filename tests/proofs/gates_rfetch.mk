# Proof of the source fetch's clock gate u_rfetch.u_req.u_cg_req against release 1.1's module
# (tests/proofs/gates_rsmp.rst), with the miter gates_rfetch_req.sv and gates_rsmp_proof.sh: req_valid, busy, box_done and box_done_set
# equal in every cycle, the request's address, length and tag where req_valid is high; bad case
# tests/cases/proofs/gates_rfetch_req_box.patch, the gate without the box's hand-over.
# u_rfetch.u_wr loads almost every cycle and keeps the free clock.
GATES_REQ_REGS := y_base c_base y_stride c_stride state plane k row_addr row wb second outstanding \
  nb nrows ybits xbyte nbase nstride

.PHONY: gates-rfetch-proof gates-rfetch-proof-req

gates-rfetch-proof-req:
	@bash tests/proofs/gates_rsmp_proof.sh $@ $(PROOFS_DIR)/gates_rfetch_req eis_rfetch_req.v eis_rfetch_req gates_rfetch_req_box.patch \
	  miter tests/proofs/gates_rfetch_req.sv "$(GATES_REQ_REGS)" "$(GATES_REQ_REGS)"

gates-rfetch-proof: gates-rfetch-proof-req

GATE_PROOFS += gates-rfetch-proof-req
