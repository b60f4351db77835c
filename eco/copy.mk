# PATCHED COPY

# The fix of release 1.4 changes RTL, model, bench, cases and documents only in a copy under
# build/, so that the frozen tree still rebuilds release 1.3.1's layout byte for byte.
ECO_DIR := $(BUILD)/eco
ECO_COPY := $(ECO_DIR)/copy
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
	@patch -d $(ECO_COPY) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] || grep -q -i -E 'offset|fuzz|failed|reject|ignor|malformed|garbage' $(ECO_DIR)/patch.log; then \
	    cat $(ECO_DIR)/patch.log; echo "eco-copy: $(ECO_PATCH) does not apply cleanly to this tree"; exit 1; fi
	@sed 's/^/    /' $(ECO_DIR)/patch.log
	python3 eco/copy_design.py $(ECO_COPY)/design.json $(ECO_COPY) $(ECO_COPY)/design.json
	python3 eco/copy_design.py $(ECO_COPY)/design_1250.json $(ECO_COPY) $(ECO_COPY)/design_1250.json
	@echo "eco-copy: $(ECO_COPY) holds the patched copy"

# SYNTHESIS OF THE COPY

# The base synthesis on the copy's RTL, redone only when the copy's content changes.
eco-synth: eco-copy
	@$(MAKE) --no-print-directory $(ECO_DIR)/synth/eis_top.v

$(ECO_DIR)/synth.stamp: FORCE
	@test -n "$(ECO_RTL)" || { echo "eco-synth: no RTL in $(ECO_COPY); make eco-copy first"; exit 1; }
	@$(STAMP) $@ "SAD_COLS=$(SAD_COLS) $(ECO_RTL)" $(ECO_RTL) $(SYNTH_SCRIPT) flow/setup.tcl $(FLOW_SDC)

$(ECO_DIR)/synth/eis_top.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(@D)
	@rm -rf $(@D)/$(SYNTH_HINTS)
	$(SYNTH) $(@D) $(SAD_COLS) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "$(SYNTH_NOTES)" $(@D)/synth.log | tail -3 || true
	python3 flow/count_cells.py $@ > $(@D)/cell_count.txt
	@cat $(@D)/cell_count.txt

# BENCH OF THE COPY

# Built as the project's bench is, from the copy's RTL and bench, and run from the project's root
# with the plusargs of the copy's design.json, since the copy's bench reads its cases there.
ECO_BENCH := $(ECO_DIR)/bench

eco-bench: eco-copy $(BENCH_MODELS)
	@rm -rf $(ECO_BENCH) && mkdir -p $(ECO_BENCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(ECO_BENCH)/obj --top-module eis_tb -I$(ECO_COPY)/tb \
	  $$(ls $(ECO_COPY)/rtl/*.v | LC_ALL=C sort) $(BENCH_MODELS) $(ECO_COPY)/tb/eis_tb.sv -o bench > $(ECO_BENCH)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(ECO_BENCH)/build.log; exit 1; }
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
