# FETCH AND INTERPOLATOR PROOFS
PROOFS_R10_DIR := tests/cases/proofs/release_1.0
PROOFS_SAT := sat -verify -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 20
# Proof time-out in seconds
PROOFS_TIMEOUT := 120

# Proof and its bad case
define proofs_run
	@d=$(PROOFS_DIR)/$(1); rm -rf $$d; mkdir -p $$d/bad; fail=0; start=$$(date +%s); \
	for f in tests/proofs/$(1)_equiv.sv tests/cases/proofs/$(3) rtl/$(2) $(PROOFS_R10_DIR)/$(2); do \
	  [ -f $$f ] || { echo "$(1)-proof: $$f missing"; exit 1; }; done; \
	cp $(PROOFS_R10_DIR)/$(2) $$d/r10.v; \
	cp -r rtl $$d/bad/rtl; \
	patch -s -p1 -d $$d/bad < tests/cases/proofs/$(3) || { echo "$(1)-proof: $(3) does not apply"; exit 1; }; \
	if cmp -s rtl/$(2) $$d/bad/rtl/$(2); then echo "$(1)-proof: $(3) changes nothing in rtl/$(2)"; exit 1; fi; \
	python3 tests/proofs/gates_as_enables.py $$d/ge_new.v _ge rtl/$(2) > /dev/null \
	  && python3 tests/proofs/gates_as_enables.py $$d/ge_bad.v _ge $$d/bad/rtl/$(2) > /dev/null \
	  && python3 tests/proofs/rfetch_wfetch_state_port.py $$d/ge_new.v $$d/new.v $(1)_new pstate $(4) > /dev/null \
	  && python3 tests/proofs/rfetch_wfetch_state_port.py $$d/ge_bad.v $$d/bad.v $(1)_new pstate $(4) > /dev/null \
	  && python3 tests/proofs/rfetch_wfetch_state_port.py $$d/r10.v $$d/old.v $(1)_old pstate $(5) > /dev/null \
	  || { echo "$(1)-proof: the copies with the state port cannot be made"; exit 1; }; \
	for v in new bad; do \
	  timeout $(PROOFS_TIMEOUT) yosys -q -l $$d/$$v.log -p "read_verilog $$d/$$v.v $$d/old.v; read_verilog -formal tests/proofs/$(1)_equiv.sv; \
	    hierarchy -top $(1)_equiv; proc; flatten; chformal -lower; opt_clean; $(PROOFS_SAT) $(1)_equiv" > /dev/null 2>&1; \
	  echo $$? > $$d/$$v.rc; \
	done; \
	if [ "$$(cat $$d/new.rc)" = 0 ] && grep -q 'Induction step proven: SUCCESS!' $$d/new.log; then \
	  echo "$(1)-proof: proved: the miter $(1)_equiv holds, rtl/$(2) against release 1.0 ($$d/new.log)"; \
	elif [ "$$(cat $$d/new.rc)" = 124 ]; then echo "$(1)-proof: undecided: no answer in $(PROOFS_TIMEOUT) s ($$d/new.log)"; fail=1; \
	else echo "$(1)-proof: not proved (exit $$(cat $$d/new.rc), $$d/new.log)"; fail=1; fi; \
	if [ "$$(cat $$d/bad.rc)" != 0 ] && grep -q 'model found for base case' $$d/bad.log; then \
	  echo "$(1)-proof: bad case $(3): the proof fails, as it must: $$(grep -m 1 'model found' $$d/bad.log)"; \
	else echo "$(1)-proof: bad case $(3): the proof does not fail with a model of the base case (exit $$(cat $$d/bad.rc), $$d/bad.log)"; fail=1; fi; \
	echo "$(1)-proof: $$(( $$(date +%s) - start )) s"; \
	if [ $$fail = 1 ]; then echo "$(1)-proof: fails"; exit 1; else echo "$(1)-proof: passes"; fi
endef

PROOFS_WFETCH_REGS := st stride_q px_q py_q cols_q rows_q xoff_q raddr dir lc col grow nrow irow5 \
  phase fset nset set_busy out_cnt cnt_a cnt_b q_a q_b a_valid a_set a_t0 a_t1 a_tlo a_en \
  win_ready_q win_set_q
PROOFS_REQ_REGS := y_base c_base y_stride c_stride state plane k row_addr row wb second outstanding

.PHONY: wfetch-proof rfetch-req-proof rfetch-wr-proof rsmp-interp-proof

# Window fetch
wfetch-proof:
	$(call proofs_run,wfetch,eis_wfetch.v,wfetch_no_carry.patch,$(PROOFS_WFETCH_REGS),$(PROOFS_WFETCH_REGS))

# Source fetch requests
# The miter assumes the port protocol's rules.
rfetch-req-proof:
	$(call proofs_run,rfetch_req,eis_rfetch_req.v,rfetch_req_luma_x.patch,$(PROOFS_REQ_REGS) nb nrows ybits xbyte nbase nstride,$(PROOFS_REQ_REGS))

# Source fetch write side
# The cache write and beat_written are compared one cycle later.
rfetch-wr-proof:
	$(call proofs_run,rfetch_wr,eis_rfetch_wr.v,rfetch_wr_half.patch,ph,ph)

# Interpolator
# This proof is undecided within the time-out, so it fails and is left out of rtl-proofs.
rsmp-interp-proof:
	$(call proofs_run,rsmp_interp,eis_rsmp_interp.v,rsmp_interp_high_shift.patch,,)

rtl-proofs: wfetch-proof rfetch-req-proof rfetch-wr-proof
