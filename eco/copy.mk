# PATCHED COPY

# The fix of release 1.4 changes RTL, model, bench, cases and documents only in a copy under
# build/, so that the frozen tree still rebuilds release 1.3.1's layout byte for byte.
ECO_BUILD := $(BUILD)/eco
ECO_COPY := $(ECO_BUILD)/copy
ECO_PATCH := eco/cut_frame.patch
ECO_TREE := rtl tb model doc design.json design_1250.json tests/cases/top
ECO_RTL = $(sort $(wildcard $(ECO_COPY)/rtl/*.v))

.PHONY: eco-copy eco-synth eco-bench eco-stall-check eco-proof

# The copy is remade on every call. Its design files name the copy's own sources, bench, cases,
# spec and model.
eco-copy:
	@test -f $(ECO_PATCH) || { echo "eco-copy: missing $(ECO_PATCH)"; exit 1; }
	@rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	@for f in $(ECO_TREE); do mkdir -p $(ECO_COPY)/$$(dirname $$f) && cp -r $$f $(ECO_COPY)/$$f || exit 1; done
	@patch -d $(ECO_COPY) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] || grep -q -i -E 'offset|fuzz|failed|reject|ignor|malformed|garbage' $(ECO_BUILD)/patch.log; then \
	    cat $(ECO_BUILD)/patch.log; echo "eco-copy: $(ECO_PATCH) does not apply cleanly to this tree"; exit 1; fi
	python3 eco/copy_design.py $(ECO_COPY)/design.json $(ECO_COPY) $(ECO_COPY)/design.json
	python3 eco/copy_design.py $(ECO_COPY)/design_1250.json $(ECO_COPY) $(ECO_COPY)/design_1250.json
	@echo "eco-copy: $(ECO_COPY) holds the patched copy ($$(grep -c '^patching file' $(ECO_BUILD)/patch.log) files patched)"

# SYNTHESIS OF THE COPY

# The base synthesis on the copy's RTL, redone only when the copy's content changes.
eco-synth: eco-copy
	@$(MAKE) --no-print-directory $(ECO_BUILD)/synth/eis_top.v

$(ECO_BUILD)/synth.stamp: FORCE
	@test -n "$(ECO_RTL)" || { echo "eco-synth: no RTL in $(ECO_COPY); make eco-copy first"; exit 1; }
	@$(STAMP) $@ "SAD_COLS=$(SAD_COLS) $(ECO_RTL)" $(ECO_RTL) $(SYNTH_SCRIPT) flow/setup.tcl $(FLOW_SDC)

$(ECO_BUILD)/synth/eis_top.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(@D)
	@rm -rf $(@D)/$(SYNTH_HINTS)
	$(SYNTH) $(@D) $(SAD_COLS) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "$(SYNTH_NOTES)" $(@D)/synth.log | tail -3 || true
	python3 flow/count_cells.py $@ > $(@D)/cell_count.txt
	@cat $(@D)/cell_count.txt

# BENCH OF THE COPY

# Built as the project's bench is, from the copy's RTL and bench, and run from the project's root
# with the plusargs of the copy's design.json, since the copy's bench reads its cases there.
ECO_BENCH := $(ECO_BUILD)/bench
ECO_BENCH_SOURCES = $(ECO_RTL) $(sort $(wildcard $(ECO_COPY)/tb/eis_*.sv $(ECO_COPY)/tb/eis_*.svh))

# The copy's bench names its case folder in full, so a copy elsewhere would read another's cases.
$(ECO_BUILD)/bench.stamp: FORCE
	@test -n "$(ECO_RTL)" || { echo "eco-bench: no RTL in $(ECO_COPY); make eco-copy first"; exit 1; }
	@grep -q -F '"$(ECO_COPY)/tests/cases/top/"' $(ECO_COPY)/tb/eis_tb.sv \
	  || { echo "eco-bench: the bench in $(ECO_COPY) does not read its cases from $(ECO_COPY)/tests/cases/top/"; exit 1; }
	@$(STAMP) $@ "$(ECO_BENCH_SOURCES) $(VERILATOR_FLAGS)" $(ECO_BENCH_SOURCES) $(BENCH_MODELS)

$(ECO_BENCH)/obj/bench: $(ECO_BUILD)/bench.stamp $(BENCH_MODELS)
	@rm -rf $(ECO_BENCH)/obj && mkdir -p $(ECO_BENCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(ECO_BENCH)/obj --top-module eis_tb -I$(ECO_COPY)/tb \
	  $(ECO_RTL) $(BENCH_MODELS) $(ECO_COPY)/tb/eis_tb.sv -o bench > $(ECO_BENCH)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(ECO_BENCH)/build.log; exit 1; }

eco-bench: eco-copy $(BENCH_MODELS)
	@$(MAKE) --no-print-directory $(ECO_BENCH)/obj/bench
	@runs=$$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
	  $(ECO_COPY)/design.json | tr ' ' ':'); \
	[ -n "$$runs" ] || { echo "eco-bench: no run in $(ECO_COPY)/design.json"; exit 1; }; \
	fail=0; for r in $$runs; do \
	  args=$$(echo $$r | tr ':' ' '); name=$$(echo $$r | tr -d '+' | tr ':=' '_-'); \
	  $(ECO_BENCH)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $(ECO_BENCH)/run.$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(ECO_BENCH)/run.$$name.log | grep -v '^FIGURE' | grep -v '^ *$$' | tail -1); \
	  printf '%-28s %s\n' "$$args" "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; \
	if [ $$fail = 1 ]; then echo "eco-bench: some runs fail"; exit 1; else echo "eco-bench: all runs pass"; fi

# STALL RUN BEFORE AND AFTER THE FIX

# Frame 7 of the stall run is captured at the beat that cuts frame 6. Release 1.3.1's RTL and bench
# must fail the patched case on frame 7's estimate and tiles, and the patched copy must pass it.
# The bench reads its case from a path relative to where it runs, so the run before the fix runs
# in a folder that holds only the patched case.
ECO_STALL := $(ECO_BUILD)/stall
ECO_STALL_FRAME := estimate 4 (ISP frame 7)

eco-stall-check: eco-copy $(BENCH_DIR)/obj/bench
	@$(MAKE) --no-print-directory $(ECO_BENCH)/obj/bench
	@rm -rf $(ECO_STALL) && mkdir -p $(ECO_STALL)/before/tests/cases/top
	@cp -r $(ECO_COPY)/tests/cases/top/stall $(ECO_STALL)/before/tests/cases/top/
	@cmp -s $(ECO_COPY)/tests/cases/top/stall/est.hex tests/cases/top/stall/est.hex \
	  && { echo "eco-stall-check: the patch leaves the stall run's estimates as they were"; exit 1; } || true
	@cd $(ECO_STALL)/before && $(abspath $(BENCH_DIR))/obj/bench +test=stall +period_ns=$(BENCH_PERIOD) \
	  > ../before.log 2>&1 || true
	@$(ECO_BENCH)/obj/bench +test=stall +period_ns=$(BENCH_PERIOD) > $(ECO_STALL)/after.log 2>&1 || true
	@fail=0; \
	last=$$(grep '^BENCH' $(ECO_STALL)/before.log | tail -1); echo "eco-stall-check: before: $$last"; \
	grep '^ERROR' $(ECO_STALL)/before.log | sed 's/^/    /'; \
	grep -q "case tests/cases/top/stall$$" $(ECO_STALL)/before.log \
	  || { echo "eco-stall-check: before: the run did not read the patched case"; fail=1; }; \
	case "$$last" in "BENCH FAIL $(ECO_STALL_FRAME) differs from the model"*) ;; \
	  *) echo "eco-stall-check: before: not the failure on $(ECO_STALL_FRAME)"; fail=1;; esac; \
	grep -q '^ERROR.*(ISP frame 7) tile [0-9]* beat [0-9]* differs from the model' $(ECO_STALL)/before.log \
	  || { echo "eco-stall-check: before: no tile of ISP frame 7 differs"; fail=1; }; \
	others=$$(grep '^ERROR' $(ECO_STALL)/before.log | grep -v -e '(ISP frame 7)' -e ': estimate 4: ' | wc -l); \
	[ $$others = 0 ] || { echo "eco-stall-check: before: $$others errors name no part of frame 7"; fail=1; }; \
	last=$$(grep '^BENCH' $(ECO_STALL)/after.log | tail -1); echo "eco-stall-check: after: $$last"; \
	grep '^estimate 4 ' $(ECO_STALL)/after.log | sed 's/^/    /'; \
	[ "$$(grep -v '^- ' $(ECO_STALL)/after.log | grep -v '^FIGURE' | grep -v '^ *$$' | tail -1)" = "BENCH PASS" ] \
	  || { echo "eco-stall-check: after: the patched copy fails the stall run"; fail=1; }; \
	grep -q '^estimate 4 .* ident 1,' $(ECO_STALL)/after.log \
	  || { echo "eco-stall-check: after: frame 7's estimate is not identity motion"; fail=1; }; \
	if [ $$fail = 1 ]; then echo "eco-stall-check: fails ($(ECO_STALL)/before.log, after.log)"; exit 1; \
	else echo "eco-stall-check: passes ($(ECO_STALL)/before.log, after.log)"; fi

# PROOF OF THE RECORD LOAD

# On the copy's eis_frame with its clock gates written as enables: for every EST_MIN_INLIERS
# value, a take beat with blkx_cut high leaves 224 or more in the record in the next cycle, and
# one without it the value unchanged. The bad case sets bits 7 and 6 only and must end in a
# counterexample of the base case.
ECO_PROOF := $(ECO_BUILD)/proof
ECO_PROOF_BAD := tests/cases/proofs/cut_frame_two_bits.patch
ECO_PROOF_SHOW := -show cfg_est_min_inliers -show blkx_cut -show take_q -show rec_est_min_inliers

eco-proof: eco-copy
	@d=$(ECO_PROOF); rm -rf $$d; mkdir -p $$d/bad/rtl; fail=0; \
	for t in yosys python3 patch timeout; do command -v $$t > /dev/null || { echo "eco-proof: $$t not found"; exit 1; }; done; \
	for f in tests/proofs/cut_frame_record.sv $(ECO_PROOF_BAD) $(ECO_COPY)/rtl/eis_frame.v; do \
	  [ -f $$f ] || { echo "eco-proof: $$f missing"; exit 1; }; done; \
	cp $(ECO_COPY)/rtl/eis_frame.v $$d/bad/rtl/; \
	patch -s -p1 -d $$d/bad --fuzz=0 --no-backup-if-mismatch < $(ECO_PROOF_BAD) \
	  || { echo "eco-proof: $(ECO_PROOF_BAD) does not apply"; exit 1; }; \
	python3 tests/proofs/gates_as_enables.py $$d/fixed.v _new $(ECO_COPY)/rtl/eis_frame.v > $$d/copies.log \
	  && python3 tests/proofs/gates_as_enables.py $$d/bad.v _new $$d/bad/rtl/eis_frame.v >> $$d/copies.log \
	  || { echo "eco-proof: the copies cannot be made ($$(tail -1 $$d/copies.log))"; exit 1; }; \
	for v in fixed bad; do \
	  sed -E -i '/^\s*always @\(posedge clk\) assert \(.*;\s*$$/d' $$d/$$v.v; \
	  ! grep -v '^\s*//' $$d/$$v.v | grep -q -w assert || { echo "eco-proof: $$d/$$v.v: an assertion that is not a one-line statement"; exit 1; }; \
	  timeout $(PROOFS_TIMEOUT) yosys -q -l $$d/$$v.log -p "read_verilog -sv $$d/$$v.v; \
	    read_verilog -formal tests/proofs/cut_frame_record.sv; hierarchy -check -top cut_frame_record; proc; flatten; chformal -lower; \
	    opt_clean; $(PROOFS_SAT) $(ECO_PROOF_SHOW) cut_frame_record" > /dev/null 2>&1; \
	  echo $$? > $$d/$$v.rc; \
	done; \
	if [ "$$(cat $$d/fixed.rc)" = 0 ] && grep -q 'Induction step proven: SUCCESS!' $$d/fixed.log; then \
	  echo "eco-proof: proved, induction length $$(grep -o '^\[induction step [0-9]*\]' $$d/fixed.log | tail -1 | tr -dc 0-9) ($$d/fixed.log)"; \
	elif [ "$$(cat $$d/fixed.rc)" = 124 ]; then echo "eco-proof: undecided: no answer in $(PROOFS_TIMEOUT) s ($$d/fixed.log)"; fail=1; \
	else echo "eco-proof: not proved (exit $$(cat $$d/fixed.rc), $$d/fixed.log)"; fail=1; fi; \
	if [ "$$(cat $$d/bad.rc)" != 0 ] && [ "$$(cat $$d/bad.rc)" != 124 ] && grep -q 'model found for base case' $$d/bad.log; then \
	  echo "eco-proof: bad case $(ECO_PROOF_BAD): the proof fails, as it must, with a model of base case $$(grep -o '^\[base case [0-9]*\]' $$d/bad.log | tail -1 | tr -dc 0-9):"; \
	  grep -E '^ +[0-9]+ +\\(cfg_est_min_inliers|blkx_cut|take_q|rec_est_min_inliers)' $$d/bad.log | sed 's/^ */    /'; \
	else echo "eco-proof: bad case $(ECO_PROOF_BAD): the proof does not fail with a model of the base case (exit $$(cat $$d/bad.rc), $$d/bad.log)"; fail=1; fi; \
	if [ $$fail = 1 ]; then echo "eco-proof: fails"; exit 1; else echo "eco-proof: passes"; fi
