# SOURCE FETCH PORT RULE
RULES_DIR := $(PROOFS_DIR)/rfetch_req_rules
RULES_BAD := tests/cases/proofs/rfetch_req_rules_late_load.patch

.PHONY: rfetch-req-rules
rfetch-req-rules: $(BENCH_MODELS)
	@d=$(RULES_DIR); rm -rf $$d; mkdir -p $$d/bad; fail=0; \
	cp -r rtl $$d/bad/rtl; \
	patch -s -p1 -d $$d/bad < $(RULES_BAD) || { echo "rfetch-req-rules: $(RULES_BAD) does not apply"; exit 1; }; \
	for v in rtl bad; do \
	  if [ $$v = rtl ]; then src="$(BENCH_RTL)"; else src=$$(ls $$d/bad/rtl/*.v); fi; \
	  verilator $(VERILATOR_FLAGS) --Mdir $$d/obj_$$v --top-module eis_tb -Itb $$src $(BENCH_MODELS) tb/eis_tb.sv \
	    tests/proofs/rfetch_req_rules.sv -o bench > $$d/build_$$v.log 2>&1 \
	    || { echo "rfetch-req-rules: build on $$v fails ($$d/build_$$v.log)"; exit 1; }; \
	done; \
	for r in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$r | tr ':' ' ')"; name=$$(echo $$r | tr ':' '_'); log=$$d/run.$$name.log; \
	  $$d/obj_rtl/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep '^BENCH' $$log | tail -1); rule=$$(grep '^rfetch_req_rules: [0-9]' $$log | tail -1); \
	  echo "rfetch-req-rules: $$args: $$last; $$rule"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	  case "$$rule" in *", 0 with changed box fields") ;; *) fail=1;; esac; \
	  if grep -q 'rfetch_req_rules: box fields changed' $$log; then fail=1; fi; \
	done; \
	$$d/obj_bad/bench +test=workload +period_ns=$(BENCH_PERIOD) > $$d/bad.log 2>&1; \
	if grep -q 'rfetch_req_rules: box fields changed' $$d/bad.log; then \
	  echo "rfetch-req-rules: bad case: the rule is broken, as it must be: $$(grep -m 1 -o 'box fields changed.*' $$d/bad.log)"; \
	else echo "rfetch-req-rules: bad case: no violation reported ($$d/bad.log)"; fail=1; fi; \
	if [ $$fail = 1 ]; then echo "rfetch-req-rules: fails"; exit 1; else echo "rfetch-req-rules: passes"; fi
