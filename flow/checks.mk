CHECKS_DIR := $(FLOW_DIR)/place_checks
CHECKS_ODB := $(FLOW_DIR)/place/place.odb
EARLY_DIR := $(BUILD)/signoff-early

.PHONY: place-checks place-checks-bad targets-check targets-check-bad power-sources-check \
        power-sources-check-bad pin-table pin-table-check pin-table-check-bad checks-bad ci ci-early

# PLACEMENT CHECKS

# Placed design checks
place-checks: $(CHECKS_ODB)
	@mkdir -p $(CHECKS_DIR)
	@rc=0; for run in func:sdc,endpoints func_1250:sdc,endpoints shift:sdc,endpoints shift_ff:shift_hold,hold_share layout:macros,supply; do \
	  name=$${run%%:*}; checks=$$(echo $${run#*:} | tr , ' '); mode=$$name; [ $$name = layout ] && mode=func; [ $$name = shift_ff ] && mode=shift; \
	  EIS_IN=$(CHECKS_ODB) EIS_OUT=$(CHECKS_DIR)/$$name.rpt EIS_MODE=$$mode EIS_CHECKS="$$checks" \
	    $(PNR) flow/place_checks.tcl > $(CHECKS_DIR)/$$name.log 2>&1 || rc=1; \
	  grep '^place-checks:' $(CHECKS_DIR)/$$name.log || { tail -20 $(CHECKS_DIR)/$$name.log; rc=1; }; \
	done; \
	if [ $$rc -ne 0 ]; then echo "place-checks: FAIL (logs in $(CHECKS_DIR))"; exit 1; fi

# Shift hold after clock trees
CLOCK_CHECKS_ODB ?= $(BUILD)/backend/clock/clock.odb
.PHONY: clock-checks
clock-checks: $(CLOCK_CHECKS_ODB)
	@mkdir -p $(CHECKS_DIR)
	@EIS_IN=$(CLOCK_CHECKS_ODB) EIS_OUT=$(CHECKS_DIR)/clock_shift_ff.rpt EIS_MODE=shift EIS_CHECKS="shift_hold hold_share" \
	  EIS_PROPAGATED=1 EIS_HOLD_MIN=0 $(PNR) flow/place_checks.tcl > $(CHECKS_DIR)/clock_shift_ff.log 2>&1; rc=$$?; \
	  grep '^place-checks:' $(CHECKS_DIR)/clock_shift_ff.log || tail -20 $(CHECKS_DIR)/clock_shift_ff.log; \
	  if [ $$rc -ne 0 ]; then echo "clock-checks: FAIL (log in $(CHECKS_DIR)/clock_shift_ff.log)"; exit 1; fi

place-checks-bad: $(CHECKS_ODB)
	python3 flow/place_checks_bad.py --pnr "$(PNR_ONE)" --jobs $(THREADS) --odb $(CHECKS_ODB) --out $(CHECKS_DIR)/bad

# Floorplan and scan targets
targets-check: $(CHECKS_ODB)
	@mkdir -p $(CHECKS_DIR)
	python3 flow/targets_check.py --def $(FLOW_DIR)/place/place.def --start-def $(FLOW_DIR)/scan/scan.def \
	  --chains $(FLOW_DIR)/place/scan_chains.txt --out $(CHECKS_DIR)/targets.rpt

targets-check-bad: $(CHECKS_ODB)
	python3 flow/targets_check.py --def $(FLOW_DIR)/place/place.def --start-def $(FLOW_DIR)/scan/scan.def \
	  --chains $(FLOW_DIR)/place/scan_chains.txt --cases tests/cases/targets/cases.tsv

# BUMP MAP AND PIN TABLE
power-sources-check: $(FLOW_DIR)/pdn/pdn.odb
	python3 flow/power_sources_check.py $(FLOW_DIR)/pdn/power_sources.toml signoff/eis.power.toml
	python3 flow/bump_table.py --check $(FLOW_DIR)/pdn/bumps.tsv doc/integration.rst

# Stale copies must fail
power-sources-check-bad: $(FLOW_DIR)/pdn/pdn.odb
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	if python3 flow/power_sources_check.py $(FLOW_DIR)/pdn/power_sources.toml \
	    tests/cases/power_sources/eis.power.stale.toml > $(CHECKS_DIR)/power_sources_bad.txt; then \
	  cat $(CHECKS_DIR)/power_sources_bad.txt; echo "power-sources-check-bad: the check passed on a stale copy of the feed points"; failed=$$((failed + 1)); \
	else cat $(CHECKS_DIR)/power_sources_bad.txt; \
	  grep -qE 'FAIL VDD: [0-9]+ feed points only in tests/cases/power_sources/eis.power.stale.toml' $(CHECKS_DIR)/power_sources_bad.txt || \
	  { echo "power-sources-check-bad: the feed points check failed without the expected message"; failed=$$((failed + 1)); }; fi; \
	if python3 flow/bump_table.py --check $(FLOW_DIR)/pdn/bumps.tsv \
	    tests/cases/power_sources/integration.stale.rst > $(CHECKS_DIR)/bump_table_bad.txt; then \
	  cat $(CHECKS_DIR)/bump_table_bad.txt; echo "power-sources-check-bad: the check passed on a stale bump table"; failed=$$((failed + 1)); \
	else cat $(CHECKS_DIR)/bump_table_bad.txt; \
	  grep -q 'FAIL bump table of tests/cases/power_sources/integration.stale.rst (70 pads) differs from the map' $(CHECKS_DIR)/bump_table_bad.txt || \
	  { echo "power-sources-check-bad: the bump table check failed without the expected message"; failed=$$((failed + 1)); }; fi; \
	echo "power-sources-check-bad: $$((2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Pin table
pin-table: $(CHECKS_ODB)
	python3 flow/pin_table.py $(FLOW_DIR)/place/place.def doc/integration.rst

pin-table-check: $(CHECKS_ODB)
	python3 flow/pin_table.py --check $(FLOW_DIR)/place/place.def doc/integration.rst

pin-table-check-bad: $(CHECKS_ODB)
	@mkdir -p $(CHECKS_DIR)
	@if python3 flow/pin_table.py --check $(FLOW_DIR)/place/place.def tests/cases/pin_table/stale.rst \
	    > $(CHECKS_DIR)/pin_table_bad.txt; then \
	  cat $(CHECKS_DIR)/pin_table_bad.txt; echo "pin-table-check-bad: the check passed on a stale pin table"; exit 1; fi; \
	cat $(CHECKS_DIR)/pin_table_bad.txt; \
	grep -q 'FAIL: the pin table of tests/cases/pin_table/stale.rst differs' $(CHECKS_DIR)/pin_table_bad.txt || \
	  { echo "pin-table-check-bad: the check failed without the expected message"; exit 1; }; \
	echo "pin-table-check-bad: the check fails on the stale table, as it must"

# NETLIST CHECKS

# Mixed clock gate must fail
.PHONY: count-cells-bad
count-cells-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 flow/count_cells.py tests/cases/count_cells/gate_mixed.v > $(CHECKS_DIR)/count_cells_bad.txt 2>&1; then \
	  cat $(CHECKS_DIR)/count_cells_bad.txt; echo "count-cells-bad: the count passed a gate of neither class"; exit 1; fi; \
	grep -q 'FAIL: 1 clock gates reach neither SRAMs alone nor registers alone: .u_cg_mixed.u_icg' $(CHECKS_DIR)/count_cells_bad.txt || \
	  { cat $(CHECKS_DIR)/count_cells_bad.txt; echo "count-cells-bad: the count failed without the expected message"; exit 1; }; \
	echo "count-cells-bad: the count fails on the mixed gate, as it must"

# Revision tie cells
REVISION_NETLIST ?= $(FLOW_DIR)/synth/eis_top.v
REVISION_VERSION ?= 0x03
REVISION_CASES := $(sort $(wildcard tests/cases/revision/*.expect))
.PHONY: revision-netlist revision-netlist-bad
revision-netlist: $(REVISION_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/revision_netlist.py $(REVISION_NETLIST) --version $(REVISION_VERSION) > $(CHECKS_DIR)/revision_netlist.txt 2>&1; \
	rc=$$?; cat $(CHECKS_DIR)/revision_netlist.txt; exit $$rc

# Revision cases
revision-netlist-bad:
	@mkdir -p $(CHECKS_DIR)
	@fail=0; \
	if python3 flow/revision_netlist.py tests/cases/revision/good.v > $(CHECKS_DIR)/revision_good.txt 2>&1; then \
	  echo "revision-netlist-bad: good: $$(tail -1 $(CHECKS_DIR)/revision_good.txt)"; \
	else cat $(CHECKS_DIR)/revision_good.txt; echo "revision-netlist-bad: good: the check failed on the good netlist"; fail=1; fi; \
	[ -n "$(REVISION_CASES)" ] || { echo "revision-netlist-bad: no case in tests/cases/revision"; fail=1; }; \
	for e in $(REVISION_CASES); do \
	  n=$$(basename $$e .expect); exp=$$(cat $$e); \
	  if python3 flow/revision_netlist.py tests/cases/revision/$$n.v > $(CHECKS_DIR)/revision_$$n.txt 2>&1; then \
	    cat $(CHECKS_DIR)/revision_$$n.txt; echo "revision-netlist-bad: $$n: the check passed a bad netlist"; fail=1; \
	  elif grep -q -F "$$exp" $(CHECKS_DIR)/revision_$$n.txt; then \
	    echo "revision-netlist-bad: $$n: fails as it must: $$exp"; \
	  else cat $(CHECKS_DIR)/revision_$$n.txt; echo "revision-netlist-bad: $$n: failed without the message '$$exp'"; fail=1; fi; \
	done; \
	if [ $$fail = 1 ]; then echo "revision-netlist-bad: FAIL"; exit 1; else echo "revision-netlist-bad: passes"; fi

# ALL BAD INPUTS
checks-bad: place-checks-bad targets-check-bad power-sources-check-bad pin-table-check-bad clock-report-bad count-cells-bad \
            revision-netlist-bad spare-report-bad revision-check-bad metal-eco-check-bad

# CI

# Early sign-off, one level a job
ci-early: ci-early-eis ci-early-eis_1250
ci-early-%: $(CHECKS_ODB)
	signoff run signoff/$*.toml --early $(FLOW_DIR)/place/place.def -j 4 --out $(EARLY_DIR)/$*

# CI sequence

# make test and the placement's parts run as two make processes side by side, so that the flow to
# placement never waits for a job behind the many short benches and proofs. Each takes CI_JOBS
# jobs, each job with its own thread count, and the longest parts of make test are named first.
CI_JOBS ?= 6
CI_TEST_PARTS := rfetch-req-rules bench rtl-proofs gate-proofs test
CI_LAYOUT_PARTS := ci-early equiv-place equiv-fault place-checks targets-check power-sources-check \
                   pin-table-check checks-bad revision-netlist

ci:
	@$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_LAYOUT_PARTS) & layout=$$!; \
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_TEST_PARTS); test=$$?; \
	wait $$layout; layout=$$?; \
	echo "ci: make test exit $$test, placement parts exit $$layout"; \
	[ $$test -eq 0 ] && [ $$layout -eq 0 ]
