# Unit benches that catch the survivors of sign-off's mutants check (tests/survivors/README.rst).
# Each bench NAME has tests/survivors/NAME_tb.sv, its file list NAME.f (paths from the repository
# root), the survivor as a patch of rtl/ (NAME.patch) and the start of the message that the bench
# must print on that mutant (NAME.expect). survivors-check builds each bench on rtl/, where it
# must end in BENCH PASS, and on a copy of rtl/ with the patch applied, where it must end in
# BENCH FAIL with its message.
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
