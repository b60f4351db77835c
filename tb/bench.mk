BENCH_DIR := $(BUILD)/bench
BENCH_RTL = $(sort $(wildcard rtl/*.v))
BENCH_TB := tb/eis_tb.sv $(wildcard tb/eis_*.svh)
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split()[0][6:] + ('' if len(a.split()) == 1 else ':' + ':'.join(a.split()[1:])) for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_KIT := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_MODELS := $(BENCH_DIR)/models/fakeram_256x64.v $(BENCH_DIR)/models/fakeram_256x128.v \
                $(BENCH_DIR)/models/fakeram7_256x32.v $(BENCH_DIR)/models/ICGx1_ASAP7_75t_L.v
BENCH_PERIOD ?= 0.888
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   --x-initial unique --x-assign unique -O1 -j 4

.PHONY: bench bench-4state cases scene-check index-check test

# The kit's models, copied for the bench's run: the fakeram models with the write corrected (the
# kit's model ORs a write into the old word, as sign-off also corrects it), and the clock gate cell
# from the kit's RVT model without its timing checks.
$(BENCH_DIR)/models/fakeram%.v: $(BENCH_KIT)/fakeram%.v
	@mkdir -p $(@D)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@

$(BENCH_DIR)/models/ICGx1_ASAP7_75t_L.v: $(BENCH_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/kit_icg.py
	@mkdir -p $(@D)
	python3 tb/kit_icg.py $< $@

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj --top-module eis_tb -Itb \
	  $(BENCH_RTL) $(BENCH_MODELS) tb/eis_tb.sv -o bench > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Each run's plusargs are the words of its entry in design.json, with +period_ns added last; a
# failing run that tb/pending lists (eis:bench:run/NAME) is reported as open.
bench: $(BENCH_DIR)/obj/bench
	@fail=0; open=0; for r in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$r | tr ':' ' ')"; name=$$(echo $$r | tr ':' '_'); \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/run.$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/run.$$name.log | grep -v '^FIGURE' | grep -v '^ *$$' | tail -1); \
	  secs=$$(grep -o 'cpu [0-9.]* s' $(BENCH_DIR)/run.$$name.log | head -1); \
	  printf '%-28s %-40.40s %s\n' "$$args" "$$last" "$$secs"; \
	  grep '^FIGURE' $(BENCH_DIR)/run.$$name.log | sed 's/^/    /'; \
	  key="eis:bench:run/$$(echo $$args | sed 's/+//g; s/ /,/g')"; \
	  if [ "$$last" != "BENCH PASS" ]; then \
	    if grep -q "^$$key " tb/pending 2>/dev/null; then open=1; echo "    open in tb/pending: $$key"; else fail=1; fi; \
	  fi; \
	done; \
	if [ $$fail = 1 ]; then echo "bench: some runs fail"; exit 1; \
	elif [ $$open = 1 ]; then echo "bench: every run passes but those open in tb/pending"; \
	else echo "bench: all runs pass"; fi

bench-4state: $(BENCH_MODELS)
	@fail=0; open=0; for r in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$r | tr ':' ' ')"; name=$$(echo $$r | tr ':' '_'); \
	  $(SIM_BENCH) $(BENCH_RTL) $(BENCH_MODELS) tb/eis_tb.sv $$args +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/4state.$$name.log 2>&1; \
	  last=$$(grep -v '^FIGURE' $(BENCH_DIR)/4state.$$name.log | grep -v '^ *$$' | tail -1); \
	  printf '%-28s %s\n' "$$args" "$$last"; \
	  key="eis:bench:run/$$(echo $$args | sed 's/+//g; s/ /,/g')"; \
	  if [ "$$last" != "BENCH PASS" ]; then \
	    if grep -q "^$$key " tb/pending 2>/dev/null; then open=1; echo "    open in tb/pending: $$key"; else fail=1; fi; \
	  fi; \
	done; \
	if [ $$fail = 1 ]; then echo "bench-4state: some runs fail"; exit 1; \
	elif [ $$open = 1 ]; then echo "bench-4state: every run passes but those open in tb/pending"; \
	else echo "bench-4state: all runs pass"; fi

cases:
	python3 model/gen_top_cases.py

# The full-frame run (not one of design.json's runs, not in make test): the register defaults,
# 3840 x 2160 output, two whole output frames at 60 frames a second with the next frame's search
# running, every beat compared with the model's. model/gen_fullframe.py writes the case
# (tests/cases/top/fullframe/) and the expected beats (FULLFRAME_DIR/tiles.hex, about 53 MB, never
# committed) with FULLFRAME_JOBS worker processes; the run's log is FULLFRAME_DIR/run.log.
# FULLFRAME_ARGS adds plusargs (+max_cycles=N for a slice, which ends in the watchdog's BENCH FAIL).
FULLFRAME_DIR := $(BUILD)/fullframe
FULLFRAME_JOBS ?= 4
FULLFRAME_ARGS ?=
FULLFRAME_MODEL := model/gen_fullframe.py model/gen_top_cases.py model/eis.py model/est.py \
                   model/rsmp.py model/sad.py model/scene.py

.PHONY: fullframe
$(FULLFRAME_DIR)/tiles.hex: $(FULLFRAME_MODEL)
	@mkdir -p $(@D)
	python3 model/gen_fullframe.py --tiles $@ --jobs $(FULLFRAME_JOBS) > $(FULLFRAME_DIR)/gen.log 2>&1 \
	  || { tail -20 $(FULLFRAME_DIR)/gen.log; exit 1; }

fullframe: $(BENCH_DIR)/obj/bench $(FULLFRAME_DIR)/tiles.hex
	@$(BENCH_DIR)/obj/bench +test=fullframe +tiles=$(FULLFRAME_DIR)/tiles.hex +period_ns=$(BENCH_PERIOD) \
	  $(FULLFRAME_ARGS) > $(FULLFRAME_DIR)/run.log 2>&1; \
	grep -E '^(FIGURE|output frame|frame_cycles|estimate|ERROR)' $(FULLFRAME_DIR)/run.log; \
	grep -o 'walltime [0-9.]* s' $(FULLFRAME_DIR)/run.log; \
	last=$$(grep -v '^- ' $(FULLFRAME_DIR)/run.log | grep -v '^FIGURE' | grep -v '^ *$$' | tail -1); \
	echo "fullframe: $$last ($(FULLFRAME_DIR)/run.log)"; [ "$$last" = "BENCH PASS" ]

# The full-frame run's checks seen to fail, each must end in BENCH FAIL with its check's message:
# on bad copies of the start of FULLFRAME_DIR/tiles.hex, in a slice of 1,500,000 cycles (output
# frame 0, one tile, ends near cycle 1,240,000), beat 100 with its last digit changed (the
# comparison) and the file cut after 150 beats (its end); and the whole run with reads answered
# after 2,500 cycles instead of 400 (the 4K60 bar; about 12 minutes).
.PHONY: fullframe-faults
fullframe-faults: $(BENCH_DIR)/obj/bench $(FULLFRAME_DIR)/tiles.hex
	@d=$(FULLFRAME_DIR); fail=0; \
	run() { n=$$1; f=$$2; exp=$$3; shift 3; \
	  $(BENCH_DIR)/obj/bench +test=fullframe +tiles=$$f +period_ns=$(BENCH_PERIOD) "$$@" > $$d/fault.$$n.log 2>&1; \
	  last=$$(grep '^BENCH' $$d/fault.$$n.log | tail -1); \
	  case "$$last" in "BENCH FAIL"*"$$exp"*) echo "fullframe-faults: $$n: caught: $$last";; \
	    *) echo "fullframe-faults: $$n: not caught ('$$exp' expected): $$last ($$d/fault.$$n.log)"; fail=1;; esac; }; \
	head -n 193 $$d/tiles.hex | awk 'NR == 102 { c = substr($$0, 16, 1); $$0 = substr($$0, 1, 15) (c == "0" ? "1" : "0") } { print }' > $$d/fault.beat.hex; \
	head -n 151 $$d/tiles.hex > $$d/fault.cut.hex; \
	run beat $$d/fault.beat.hex "differs from the model" +max_cycles=1500000; \
	run cut $$d/fault.cut.hex "ends after 150 beats" +max_cycles=1500000; \
	run slow $$d/tiles.hex "below the 664 of 4K60" +mem_latency=2500 +max_cycles=100000000; \
	if [ $$fail = 1 ]; then echo "fullframe-faults: fails"; exit 1; else echo "fullframe-faults: passes"; fi

INDEX_DIR := $(BUILD)/index
INDEX_CASES := $(sort $(wildcard tests/cases/index/*.case))

$(INDEX_DIR)/obj/index: tb/unit/index_tb.sv rtl/eis_rsmp_out.v rtl/eis_rfetch_req.v
	@mkdir -p $(INDEX_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(INDEX_DIR)/obj --top-module index_tb -f tb/unit/index_tb.f -o index \
	  > $(INDEX_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(INDEX_DIR)/build.log; exit 1; }

# The array-index assertions of eis_rsmp_out and eis_rfetch_req: passes only if the bench passes with no case and every case stops it with its assertion.
index-check: $(INDEX_DIR)/obj/index
	@fail=0; \
	$(INDEX_DIR)/obj/index > $(INDEX_DIR)/none.log 2>&1; \
	last=$$(grep -v '^- ' $(INDEX_DIR)/none.log | tail -1); \
	echo "index-check: no case: $$last"; \
	[ "$$last" = "BENCH PASS" ] || fail=1; \
	[ -n "$(INDEX_CASES)" ] || { echo "index-check: no case in tests/cases/index"; fail=1; }; \
	for c in $(INDEX_CASES); do \
	  n=$$(basename $$c .case); exp=$$(cat tests/cases/index/$$n.expect); rc=0; \
	  $(INDEX_DIR)/obj/index +case=$$c > $(INDEX_DIR)/$$n.log 2>&1 || rc=$$?; \
	  if [ $$rc -ne 0 ] && grep 'Assertion failed' $(INDEX_DIR)/$$n.log | grep -q -F "$$exp"; then \
	    echo "index-check: $$n: stopped by the assertion: $$(grep -m 1 'Assertion failed' $(INDEX_DIR)/$$n.log)"; \
	  else echo "index-check: $$n: not stopped by the assertion '$$exp' (exit $$rc, $(INDEX_DIR)/$$n.log)"; fail=1; fi; \
	done; \
	if [ $$fail = 1 ]; then echo "index-check: fails"; exit 1; else echo "index-check: passes"; fi

test: bench index-check
	signoff run signoff/eis.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function
