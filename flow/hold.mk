# HOLD-BUFFER TABLE
HOLD_ODB ?= $(BUILD)/backend/final/eis_top.odb
HOLD_CHAINS ?= $(BUILD)/flow/place/scan_chains.txt
# Set HOLD_RC=placement for a layout without routes, such as the clock stage.
HOLD_RC ?= extract
HOLD_OUT ?= $(BUILD)/hold
ifndef HOLD_RUN
HOLD_RUN := $(shell date -u +%Y%m%d-%H%M)-hold-table
endif

.PHONY: hold-table hold-table-bad
# The layout and chains have no rule that could rebuild them, because the build read may be another
# user's and read only. A missing file fails.
hold-table:
	@for f in $(HOLD_ODB) $(HOLD_CHAINS); do test -f $$f || { echo "hold-table: FAIL: no file $$f"; exit 1; }; done
	@mkdir -p $(HOLD_OUT)
	EIS_IN=$(HOLD_ODB) EIS_CHAINS=$(HOLD_CHAINS) EIS_FILE=$(HOLD_OUT)/hold_trace.txt EIS_RC=$(HOLD_RC) EIS_BUILD=$(abspath $(BUILD)) \
	  $(PNR_REPORT) flow/hold_trace.tcl > $(HOLD_OUT)/hold_trace.log 2>&1 || { tail -20 $(HOLD_OUT)/hold_trace.log; exit 1; }
	@grep "^eis: hold trace" $(HOLD_OUT)/hold_trace.log
	python3 runs/hold/hold_table.py $(HOLD_OUT)/hold_trace.txt --run $(HOLD_RUN) --out $(HOLD_OUT)/hold_table.rst

# Table bad inputs
hold-table-bad:
	python3 runs/hold/hold_table.py --cases tests/cases/hold_table/cases.tsv
