# The hold-buffer table: every hold buffer of a layout traced to the end pin it serves, with the end's
# class, launch and capture clock branches and hold slack before and after repair, and the scan
# chains' links across branches (runs/hold/README.rst).
#   make hold-table BUILD=/path/to/build HOLD_OUT=folder [HOLD_ODB=layout.odb] [HOLD_CHAINS=chains.txt] [HOLD_RC=placement]
# reads the build's final layout and scan chains (nothing is written there) and writes the dump
# (hold_trace.txt), the session's log and the table (hold_table.rst) into HOLD_OUT. HOLD_RUN names
# the run in the table's first line.
HOLD_ODB ?= $(BUILD)/backend/final/eis_top.odb
HOLD_CHAINS ?= $(BUILD)/flow/place/scan_chains.txt
# extract for a routed layout; placement for one without routes (HOLD_ODB=<build>/backend/clock/clock.odb).
HOLD_RC ?= extract
HOLD_OUT ?= $(BUILD)/hold
ifndef HOLD_RUN
HOLD_RUN := $(shell date -u +%Y%m%d-%H%M)-hold-table
endif

.PHONY: hold-table hold-table-bad
# The layout and chains are read as they stand, with no rule that could rebuild them (a build may be
# another's, read only); a missing one fails.
hold-table:
	@for f in $(HOLD_ODB) $(HOLD_CHAINS); do test -f $$f || { echo "hold-table: FAIL: no file $$f"; exit 1; }; done
	@mkdir -p $(HOLD_OUT)
	EIS_IN=$(HOLD_ODB) EIS_CHAINS=$(HOLD_CHAINS) EIS_FILE=$(HOLD_OUT)/hold_trace.txt EIS_RC=$(HOLD_RC) EIS_BUILD=$(abspath $(BUILD)) \
	  $(PNR_REPORT) flow/hold_trace.tcl > $(HOLD_OUT)/hold_trace.log 2>&1 || { tail -20 $(HOLD_OUT)/hold_trace.log; exit 1; }
	@grep "^eis: hold trace" $(HOLD_OUT)/hold_trace.log
	python3 runs/hold/hold_table.py $(HOLD_OUT)/hold_trace.txt --run $(HOLD_RUN) --out $(HOLD_OUT)/hold_table.rst

# The table's generator on its cases (tests/cases/hold_table/cases.tsv), which need no layout: the
# reference must pass, each bad input (an unparsed line, a buffer that cannot be traced, ...) must
# fail with its message.
hold-table-bad:
	python3 runs/hold/hold_table.py --cases tests/cases/hold_table/cases.tsv
