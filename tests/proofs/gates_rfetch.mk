# SOURCE FETCH CLOCK GATE

# u_rfetch.u_wr loads almost every cycle, so it keeps the free clock and has no proof.
GATES_REQ_REGS := y_base c_base y_stride c_stride state plane k row_addr row wb second outstanding \
  nb nrows ybits xbyte nbase nstride

.PHONY: gates-rfetch-proof gates-rfetch-proof-req

gates-rfetch-proof-req:
	@bash tests/proofs/gates_rsmp_proof.sh $@ $(PROOFS_DIR)/gates_rfetch_req eis_rfetch_req.v eis_rfetch_req gates_rfetch_req_box.patch \
	  miter tests/proofs/gates_rfetch_req.sv "$(GATES_REQ_REGS)" "$(GATES_REQ_REGS)"

gates-rfetch-proof: gates-rfetch-proof-req

GATE_PROOFS += gates-rfetch-proof-req
