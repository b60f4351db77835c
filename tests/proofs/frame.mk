# PROOF OF THE CUT RULE'S RECORD LOAD

# On eis_frame with its clock gates written as enables: for every EST_MIN_INLIERS value, a take
# beat with blkx_cut high leaves 224 or more in the record in the next cycle, and one without it
# the value unchanged (tests/proofs/cut_frame_record.sv). The bad case sets bits 7 and 6 only and
# must end in a counterexample of the base case.
CUT_PROOF := $(PROOFS_DIR)/cut_frame
CUT_PROOF_BAD := tests/cases/proofs/cut_frame_two_bits.patch
CUT_PROOF_SHOW := -show cfg_est_min_inliers -show blkx_cut -show take_q -show rec_est_min_inliers

.PHONY: cut-frame-proof
rtl-proofs: cut-frame-proof

cut-frame-proof:
	@d=$(CUT_PROOF); rm -rf $$d; mkdir -p $$d/bad/rtl; fail=0; \
	for t in yosys python3 patch timeout; do command -v $$t > /dev/null || { echo "cut-frame-proof: $$t not found"; exit 1; }; done; \
	for f in tests/proofs/cut_frame_record.sv $(CUT_PROOF_BAD) rtl/eis_frame.v; do \
	  [ -f $$f ] || { echo "cut-frame-proof: $$f missing"; exit 1; }; done; \
	cp rtl/eis_frame.v $$d/bad/rtl/; \
	patch -s -p1 -d $$d/bad --fuzz=0 --no-backup-if-mismatch < $(CUT_PROOF_BAD) \
	  || { echo "cut-frame-proof: $(CUT_PROOF_BAD) does not apply"; exit 1; }; \
	python3 tests/proofs/gates_as_enables.py $$d/fixed.v _new rtl/eis_frame.v > $$d/copies.log \
	  && python3 tests/proofs/gates_as_enables.py $$d/bad.v _new $$d/bad/rtl/eis_frame.v >> $$d/copies.log \
	  || { echo "cut-frame-proof: the copies cannot be made ($$(tail -1 $$d/copies.log))"; exit 1; }; \
	for v in fixed bad; do \
	  sed -E -i '/^\s*always @\(posedge clk\) assert \(.*;\s*$$/d' $$d/$$v.v; \
	  ! grep -v '^\s*//' $$d/$$v.v | grep -q -w assert || { echo "cut-frame-proof: $$d/$$v.v: an assertion that is not a one-line statement"; exit 1; }; \
	  timeout $(PROOFS_TIMEOUT) yosys -q -l $$d/$$v.log -p "read_verilog -sv $$d/$$v.v; \
	    read_verilog -formal tests/proofs/cut_frame_record.sv; hierarchy -check -top cut_frame_record; proc; flatten; chformal -lower; \
	    opt_clean; $(PROOFS_SAT) $(CUT_PROOF_SHOW) cut_frame_record" > /dev/null 2>&1; \
	  echo $$? > $$d/$$v.rc; \
	done; \
	if [ "$$(cat $$d/fixed.rc)" = 0 ] && grep -q 'Induction step proven: SUCCESS!' $$d/fixed.log; then \
	  echo "cut-frame-proof: proved, induction length $$(grep -o '^\[induction step [0-9]*\]' $$d/fixed.log | tail -1 | tr -dc 0-9) ($$d/fixed.log)"; \
	elif [ "$$(cat $$d/fixed.rc)" = 124 ]; then echo "cut-frame-proof: undecided: no answer in $(PROOFS_TIMEOUT) s ($$d/fixed.log)"; fail=1; \
	else echo "cut-frame-proof: not proved (exit $$(cat $$d/fixed.rc), $$d/fixed.log)"; fail=1; fi; \
	if [ "$$(cat $$d/bad.rc)" != 0 ] && [ "$$(cat $$d/bad.rc)" != 124 ] && grep -q 'model found for base case' $$d/bad.log; then \
	  echo "cut-frame-proof: bad case $(CUT_PROOF_BAD): the proof fails, as it must, with a model of base case $$(grep -o '^\[base case [0-9]*\]' $$d/bad.log | tail -1 | tr -dc 0-9):"; \
	  grep -E '^ +[0-9]+ +\\(cfg_est_min_inliers|blkx_cut|take_q|rec_est_min_inliers)' $$d/bad.log | sed 's/^ */    /'; \
	else echo "cut-frame-proof: bad case $(CUT_PROOF_BAD): the proof does not fail with a model of the base case (exit $$(cat $$d/bad.rc), $$d/bad.log)"; fail=1; fi; \
	if [ $$fail = 1 ]; then echo "cut-frame-proof: fails"; exit 1; else echo "cut-frame-proof: passes"; fi
