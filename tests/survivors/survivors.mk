# MUTANT SURVIVOR BENCHES
SURVIVORS_DIR := $(BUILD)/survivors
SURVIVORS := $(sort $(basename $(notdir $(wildcard tests/survivors/*.patch))))
SURVIVORS_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: survivors-check
survivors-check:
	@fail=0; \
	[ -n "$(SURVIVORS)" ] || { echo "survivors-check: no patch in tests/survivors"; fail=1; }; \
	for n in $(SURVIVORS); do \
	  d=$(SURVIVORS_DIR)/$$n; rm -rf $$d; mkdir -p $$d/mut; \
	  for f in tests/survivors/$${n}_tb.sv tests/survivors/$$n.f tests/survivors/$$n.expect; do \
	    [ -f $$f ] || { echo "survivors-check: $$n: $$f missing"; fail=1; continue 2; }; done; \
	  cp -r rtl $$d/mut/rtl; \
	  patch -s -p1 -d $$d/mut < tests/survivors/$$n.patch || { echo "survivors-check: $$n: patch does not apply"; fail=1; continue; }; \
	  if cmp -s rtl/$$(sed -n 's|^+++ [^/]*/rtl/||p' tests/survivors/$$n.patch | head -1) \
	            $$d/mut/rtl/$$(sed -n 's|^+++ [^/]*/rtl/||p' tests/survivors/$$n.patch | head -1); then \
	    echo "survivors-check: $$n: the patch changes nothing"; fail=1; continue; fi; \
	  sed 's|^rtl/|'$$d'/mut/rtl/|' tests/survivors/$$n.f > $$d/mut.f; \
	  for v in rtl mut; do \
	    if [ $$v = rtl ]; then fl=tests/survivors/$$n.f; else fl=$$d/mut.f; fi; \
	    $(SURVIVORS_VERILATOR) --Mdir $$d/obj_$$v --top-module $${n}_tb -f $$fl -o bench > $$d/build_$$v.log 2>&1 \
	      || { echo "survivors-check: $$n: build on $$v fails ($$d/build_$$v.log)"; fail=1; continue 2; }; \
	    $$d/obj_$$v/bench > $$d/run_$$v.log 2>&1; \
	  done; \
	  last=$$(grep '^BENCH' $$d/run_rtl.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "survivors-check: $$n: rtl/: $$last"; \
	  else echo "survivors-check: $$n: rtl/: not BENCH PASS: '$$last' ($$d/run_rtl.log)"; fail=1; fi; \
	  exp=$$(cat tests/survivors/$$n.expect); last=$$(grep '^BENCH' $$d/run_mut.log | tail -1); \
	  case "$$last" in "BENCH FAIL $$exp"*) echo "survivors-check: $$n: mutant caught: $$last";; \
	    *) echo "survivors-check: $$n: mutant not caught ('BENCH FAIL $$exp' expected): '$$last' ($$d/run_mut.log)"; fail=1;; esac; \
	done; \
	if [ $$fail = 1 ]; then echo "survivors-check: fails"; exit 1; else echo "survivors-check: passes"; fi

# SAD SEQUENCER SURVIVOR PROOF
SURVIVORS_PROOF_DIR := $(SURVIVORS_DIR)/proof_sad_seq
SURVIVORS_SAD_REGS := act j dx0 dy rd_base dy_base set col rowend
SURVIVORS_SAT := sat -verify -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 20 sad_seq_equiv

.PHONY: survivors-proof
survivors-proof:
	@d=$(SURVIVORS_PROOF_DIR); rm -rf $$d; mkdir -p $$d/mut $$d/bad; fail=0; \
	cp -r rtl $$d/mut/rtl; cp -r rtl $$d/bad/rtl; \
	patch -s -p1 -d $$d/mut < tests/survivors/sad_seq.patch \
	  && patch -s -p1 -d $$d/bad < tests/survivors/sad_seq.patch \
	  && patch -s -p1 -d $$d/bad < tests/cases/survivors/sad_seq_start.patch \
	  || { echo "survivors-proof: a patch does not apply"; exit 1; }; \
	python3 tests/survivors/state_port.py rtl/eis_sad_seq.v $$d/rtl.v sad_seq_rtl $(SURVIVORS_SAD_REGS) > /dev/null \
	  && python3 tests/survivors/state_port.py $$d/mut/rtl/eis_sad_seq.v $$d/mut.v sad_seq_mut $(SURVIVORS_SAD_REGS) > /dev/null \
	  && python3 tests/survivors/state_port.py $$d/bad/rtl/eis_sad_seq.v $$d/bad.v sad_seq_mut $(SURVIVORS_SAD_REGS) > /dev/null \
	  || { echo "survivors-proof: the copies with the state port cannot be made"; exit 1; }; \
	for v in mut bad; do \
	  yosys -q -l $$d/$$v.log -p "read_verilog $$d/rtl.v $$d/$$v.v; read_verilog -formal tests/survivors/sad_seq_equiv.sv; \
	    hierarchy -top sad_seq_equiv; proc; flatten; chformal -lower; opt_clean; $(SURVIVORS_SAT)" > /dev/null 2>&1; \
	  echo $$? > $$d/$$v.rc; \
	done; \
	if [ "$$(cat $$d/mut.rc)" = 0 ] && grep -q 'Induction step proven: SUCCESS!' $$d/mut.log; then \
	  echo "survivors-proof: sad_seq: proved: the survivor changes no output of eis_sad_seq ($$d/mut.log)"; \
	else echo "survivors-proof: sad_seq: not proved (exit $$(cat $$d/mut.rc), $$d/mut.log)"; fail=1; fi; \
	if [ "$$(cat $$d/bad.rc)" != 0 ] && grep -q 'proof did fail' $$d/bad.log; then \
	  echo "survivors-proof: sad_seq_start (bad case): the proof fails, as it must: $$(grep -m 1 'model found' $$d/bad.log)"; \
	else echo "survivors-proof: sad_seq_start (bad case): the proof does not fail (exit $$(cat $$d/bad.rc), $$d/bad.log)"; fail=1; fi; \
	if [ $$fail = 1 ]; then echo "survivors-proof: fails"; exit 1; else echo "survivors-proof: passes"; fi
