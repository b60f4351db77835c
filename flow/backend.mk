BUILD ?= build
THREADS ?= 8
FLOW_DIR ?= $(BUILD)/flow
BACKEND_DIR := $(BUILD)/backend
BACKEND_LIB := flow/setup.tcl flow/lib/eis.tcl flow/lib/backend.tcl $(PNR_HOOKS)
BACKEND_SDC := constraints/eis_func.sdc constraints/eis_func_1250.sdc constraints/eis_shift.sdc
BACKEND_STAMP := sh flow/stamp.sh
PLACE_ODB ?= $(FLOW_DIR)/place/place.odb
SCAN_CHAINS ?= $(FLOW_DIR)/place/scan_chains.txt
CLOCK_DIR := $(BACKEND_DIR)/clock
ROUTE_DIR := $(BACKEND_DIR)/route
ECO_DIR := $(BACKEND_DIR)/eco
FINAL_DIR := $(BACKEND_DIR)/final
# Stage under report
REPORT_STAGE ?= $(CLOCK_DIR)/clock
REPORT_RC ?= placement

.PHONY: clock clock-report clock-report-bad util-report power-shift scan-flush backend-route eco final backend-checks backend-clean FORCE

clock: $(CLOCK_DIR)/clock.odb
backend-route: $(ROUTE_DIR)/route.odb
eco: $(ECO_DIR)/eco.odb

# CLOCK TREES
$(BACKEND_DIR)/clock.stamp: FORCE $(PLACE_ODB)
	@$(BACKEND_STAMP) $@ clock $(PLACE_ODB) $(dir $(PLACE_ODB))free_groups.txt flow/clock.tcl $(BACKEND_LIB) $(BACKEND_SDC)

$(CLOCK_DIR)/clock.odb: $(BACKEND_DIR)/clock.stamp
	@mkdir -p $(@D)
	EIS_IN=$(PLACE_ODB) EIS_OUT=$(@D) $(PNR) flow/clock.tcl > $(@D)/clock.log 2>&1 || { tail -30 $(@D)/clock.log; exit 1; }
	@grep "^eis: clock:" $(@D)/clock.log

# REPORTS

# Clock arrivals and macro paths
clock-report: $(REPORT_STAGE).odb
	@rm -f $(dir $(REPORT_STAGE))paths_*.txt
	@for c in SS TT FF; do \
	  EIS_IN=$(REPORT_STAGE).odb EIS_CORNER=$$c EIS_RC=$(REPORT_RC) EIS_FILE=$(dir $(REPORT_STAGE))arrivals_$$c.txt \
	    EIS_PATHS=$(dir $(REPORT_STAGE))paths_$$c.txt \
	    $(PNR_REPORT) flow/clock_arrivals.tcl > $(dir $(REPORT_STAGE))arrivals_$$c.log 2>&1 || { tail -20 $(dir $(REPORT_STAGE))arrivals_$$c.log; exit 1; }; \
	done
	python3 flow/clock_report.py --out $(dir $(REPORT_STAGE))clock_report.txt \
	  SS=$(dir $(REPORT_STAGE))arrivals_SS.txt TT=$(dir $(REPORT_STAGE))arrivals_TT.txt FF=$(dir $(REPORT_STAGE))arrivals_FF.txt \
	  --paths SS=$(dir $(REPORT_STAGE))paths_SS.txt --paths FF=$(dir $(REPORT_STAGE))paths_FF.txt

# Clock report bad inputs
clock-report-bad:
	python3 flow/clock_report.py --cases tests/cases/clock_report/cases.tsv

util-report: $(REPORT_STAGE).odb
	python3 flow/util_report.py --out $(dir $(REPORT_STAGE))util_report.txt $(REPORT_STAGE).def

# SCAN CHAIN FLUSH
scan-flush: $(REPORT_STAGE).odb
	EIS_PNR="$(PNR_REPORT)" EIS_SIM="$(SIM_NETLIST)" python3 tests/scan_flush/run_flush.py --odb $(REPORT_STAGE).odb --chains $(SCAN_CHAINS) \
	  --out $(dir $(REPORT_STAGE))scan_flush

# ROUTING AND ECO
$(BACKEND_DIR)/route.stamp: FORCE $(CLOCK_DIR)/clock.odb
	@$(BACKEND_STAMP) $@ route $(CLOCK_DIR)/clock.odb flow/route.tcl flow/gds.py flow/fill_asap7.json $(BACKEND_LIB) $(BACKEND_SDC)

$(ROUTE_DIR)/route.odb: $(BACKEND_DIR)/route.stamp
	@mkdir -p $(@D)
	EIS_IN=$(CLOCK_DIR)/clock.odb EIS_OUT=$(@D) $(PNR) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	@grep "^eis: route" $(@D)/route.log

$(BACKEND_DIR)/eco.stamp: FORCE $(ROUTE_DIR)/route.odb
	@$(BACKEND_STAMP) $@ eco $(ROUTE_DIR)/route.odb flow/eco.tcl flow/gds.py flow/fill_asap7.json $(BACKEND_LIB) $(BACKEND_SDC)

$(ECO_DIR)/eco.odb: $(BACKEND_DIR)/eco.stamp
	@mkdir -p $(@D)
	EIS_IN=$(ROUTE_DIR)/route.odb EIS_OUT=$(@D) $(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@grep "^eis: eco" $(@D)/eco.log

# Hand-off layout
final: $(ECO_DIR)/eco.odb
	@mkdir -p $(FINAL_DIR)
	cp $(ECO_DIR)/eco.odb $(FINAL_DIR)/eis_top.odb
	cp $(ECO_DIR)/eco.def $(FINAL_DIR)/eis_top.def
	cp $(ECO_DIR)/eco.gds $(FINAL_DIR)/eis_top.gds
	cp $(ECO_DIR)/eco.v $(FINAL_DIR)/eis_top.v
	cp $(ECO_DIR)/eco.spef $(FINAL_DIR)/eis_top.spef

# CHECKS ON BAD INPUTS
backend-checks: $(REPORT_STAGE).odb
	EIS_PNR="$(PNR_REPORT)" EIS_SIM="$(SIM_NETLIST)" python3 flow/check_checks.py --stage $(REPORT_STAGE) --chains $(SCAN_CHAINS) --out $(BACKEND_DIR)/check_checks

backend-clean:
	rm -rf $(BACKEND_DIR)
FORCE:

# SIGN-OFF EXCERPTS

# The excerpts have no prerequisite and read the ECO stage as it stands, so that a source changed
# since the sign-off runs rebuilds nothing.
EXCERPT_DIR := $(BACKEND_DIR)/excerpt
.PHONY: signoff-excerpt
signoff-excerpt:
	@mkdir -p $(EXCERPT_DIR) runs/signoff
	@for l in $(LEVELS); do \
	  python3 flow/signoff_excerpt.py $(BUILD)/signoff/$$l --level $$l \
	    --command "signoff run signoff/$$l.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$l" --out runs/signoff/$$l || exit 1; \
	done
	@rm -f $(EXCERPT_DIR)/paths_*.txt
	@for c in SS TT FF; do \
	  EIS_IN=$(ECO_DIR)/eco.odb EIS_CORNER=$$c EIS_RC=extract EIS_FILE=$(EXCERPT_DIR)/arrivals_$$c.txt EIS_PATHS=$(EXCERPT_DIR)/paths_$$c.txt \
	    $(PNR_REPORT) flow/clock_arrivals.tcl > $(EXCERPT_DIR)/arrivals_$$c.log 2>&1 || { tail -20 $(EXCERPT_DIR)/arrivals_$$c.log; exit 1; }; \
	done
	python3 flow/clock_report.py --out $(EXCERPT_DIR)/clock_report.txt \
	  SS=$(EXCERPT_DIR)/arrivals_SS.txt TT=$(EXCERPT_DIR)/arrivals_TT.txt FF=$(EXCERPT_DIR)/arrivals_FF.txt \
	  --paths SS=$(EXCERPT_DIR)/paths_SS.txt --paths FF=$(EXCERPT_DIR)/paths_FF.txt
	python3 flow/util_report.py --out $(EXCERPT_DIR)/util_report.txt $(ECO_DIR)/eco.def
	{ echo "# generated by flow/clock_report.py (make signoff-excerpt) on $(ECO_DIR)/eco.odb, parasitics extracted: the layout that $(foreach l,$(LEVELS),$(BUILD)/signoff/$(l)) signed off"; \
	  cat $(EXCERPT_DIR)/clock_report.txt; } > runs/signoff/clock_report.txt
	{ echo "# generated by flow/util_report.py (make signoff-excerpt) on $(ECO_DIR)/eco.def: the layout that $(foreach l,$(LEVELS),$(BUILD)/signoff/$(l)) signed off"; \
	  cat $(EXCERPT_DIR)/util_report.txt; } > runs/signoff/cell_report.txt
	EIS_DEF=$(ECO_DIR)/eco.def EIS_PNG=runs/signoff/layout.png EIS_PNG_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(EXCERPT_DIR)/picture.log 2>&1
	echo "layout.png: the routed layout $(ECO_DIR)/eco.def, the layout that $(foreach l,$(LEVELS),$(BUILD)/signoff/$(l)) signed off, drawn by openroad read_def and save_image (flow/picture.tcl, make signoff-excerpt); supply nets hidden" > runs/signoff/layout.txt
	@for f in spare_report revision_check; do \
	  test -f $(dir $(SPARE_DEF))$$f.txt || { echo "signoff-excerpt: FAIL: no $(dir $(SPARE_DEF))$$f.txt (make spare-report revision-check)"; exit 1; }; \
	  { echo "# copied by make signoff-excerpt from $(dir $(SPARE_DEF))$$f.txt: the hand-off layout that $(foreach l,$(LEVELS),$(BUILD)/signoff/$(l)) signed off"; \
	    cat $(dir $(SPARE_DEF))$$f.txt; } > runs/signoff/$$f.txt; done

# Equivalence and views
include flow/equiv.mk
include flow/views.mk

# SCAN SHIFT POWER

# An estimate at TT with every net toggling at half the clock rate.
power-shift: $(ECO_DIR)/eco.odb
	EIS_IN=$(ECO_DIR)/eco.odb EIS_SPEF=$(ECO_DIR)/eco.spef EIS_CORNER=TT EIS_ACTIVITY=0.5 \
	  EIS_FILE=$(ECO_DIR)/power_shift_TT.rpt $(PNR_REPORT) flow/power_shift.tcl > $(ECO_DIR)/power_shift_TT.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/power_shift_TT.log; exit 1; }
	grep '^eis: shift mode' $(ECO_DIR)/power_shift_TT.log
