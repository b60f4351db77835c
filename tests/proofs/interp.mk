# INTERPOLATOR RANDOM COMPARISON

# The byte and flags are compared only where o_v is high, because the gated RTL leaves them free
# while it is low.
RSMP_INTERP_CYCLES ?= 20000000
RSMP_INTERP_DIR := $(PROOFS_DIR)/rsmp_interp_compare
RSMP_INTERP_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O3 -j 4

.PHONY: rsmp-interp-compare
rsmp-interp-compare:
	@d=$(RSMP_INTERP_DIR); rm -rf $$d; mkdir -p $$d/bad; fail=0; \
	for f in tests/proofs/rsmp_interp_compare_tb.sv tests/cases/proofs/release_1.0/eis_rsmp_interp.v tests/cases/proofs/rsmp_interp_high_shift.patch; do \
	  [ -f $$f ] || { echo "rsmp-interp-compare: $$f missing"; exit 1; }; done; \
	sed 's/^module eis_rsmp_interp\b/module eis_rsmp_interp_r10/' tests/cases/proofs/release_1.0/eis_rsmp_interp.v > $$d/r10.v; \
	grep -q '^module eis_rsmp_interp_r10' $$d/r10.v || { echo "rsmp-interp-compare: release 1.0's module not renamed"; exit 1; }; \
	cp -r rtl $$d/bad/rtl; \
	patch -s -p1 -d $$d/bad < tests/cases/proofs/rsmp_interp_high_shift.patch || { echo "rsmp-interp-compare: the bad case does not apply"; exit 1; }; \
	for v in rtl bad; do \
	  if [ $$v = rtl ]; then src=rtl/eis_rsmp_interp.v; else src=$$d/bad/rtl/eis_rsmp_interp.v; fi; \
	  python3 tests/proofs/gates_as_enables.py $$d/interp_$$v.v "" $$src > /dev/null \
	    || { echo "rsmp-interp-compare: gates_as_enables.py fails on $$src"; exit 1; }; src=$$d/interp_$$v.v; \
	  $(RSMP_INTERP_VERILATOR) --Mdir $$d/obj_$$v --top-module rsmp_interp_compare_tb $$src $$d/r10.v tests/proofs/rsmp_interp_compare_tb.sv \
	    -o bench > $$d/build_$$v.log 2>&1 || { echo "rsmp-interp-compare: build on $$v fails ($$d/build_$$v.log)"; exit 1; }; \
	  t0=$$(date +%s); $$d/obj_$$v/bench +cycles=$(RSMP_INTERP_CYCLES) > $$d/run_$$v.log 2>&1; \
	  echo "rsmp-interp-compare: $$v: $$(grep '^- [0-9]' $$d/run_$$v.log) $$(grep '^BENCH' $$d/run_$$v.log | tail -1) ($$(( $$(date +%s) - t0 )) s)"; \
	done; \
	[ "$$(grep '^BENCH' $$d/run_rtl.log | tail -1)" = "BENCH PASS" ] || { echo "rsmp-interp-compare: rtl/ differs from release 1.0 ($$d/run_rtl.log)"; fail=1; }; \
	grep '^BENCH' $$d/run_bad.log | tail -1 | grep -q '^BENCH FAIL outputs differ' || { echo "rsmp-interp-compare: the bad case is not caught ($$d/run_bad.log)"; fail=1; }; \
	if [ $$fail = 1 ]; then echo "rsmp-interp-compare: fails"; exit 1; else echo "rsmp-interp-compare: passes"; fi
