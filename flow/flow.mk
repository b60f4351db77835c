BUILD ?= build
THREADS ?= 8
FLOW_DIR := $(BUILD)/flow
# A SAD_COLS of - keeps the RTL's column count.
SAD_COLS ?= -
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_LIB := flow/setup.tcl flow/lib/eis.tcl $(PNR_HOOKS)
FLOW_SDC := constraints/eis_func.sdc constraints/eis_func_1250.sdc constraints/eis_shift.sdc
# A stage is redone only when the content of its inputs changes, not their time.
STAMP := sh flow/stamp.sh

.PHONY: synth floorplan pdn scan place early picture place-excerpt power-sources flow-clean FORCE
FORCE:

synth: $(FLOW_DIR)/synth/eis_top.v
floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
pdn: $(FLOW_DIR)/pdn/pdn.odb
scan: $(FLOW_DIR)/scan/scan.odb
place: $(FLOW_DIR)/place/place.odb

# SYNTHESIS
$(FLOW_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ "SAD_COLS=$(SAD_COLS) $(FLOW_RTL)" $(FLOW_RTL) $(SYNTH_SCRIPT) flow/setup.tcl $(FLOW_SDC)

$(FLOW_DIR)/synth/eis_top.v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(@D)
	@rm -rf $(@D)/$(SYNTH_HINTS)
	$(SYNTH) $(@D) $(SAD_COLS) $(FLOW_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "$(SYNTH_NOTES)" $(@D)/synth.log | tail -3 || true
	python3 flow/count_cells.py $@ > $(@D)/cell_count.txt
	@cat $(@D)/cell_count.txt

# FLOORPLAN, POWER GRID, SCAN SWAP
$(FLOW_DIR)/floorplan.stamp: FORCE $(FLOW_DIR)/synth/eis_top.v
	@$(STAMP) $@ floorplan $(FLOW_DIR)/synth/eis_top.v flow/floorplan.tcl $(FLOW_LIB) $(FLOW_SDC)

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	@mkdir -p $(@D)
	EIS_NETLIST=$(FLOW_DIR)/synth/eis_top.v EIS_OUT=$(@D) $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }

$(FLOW_DIR)/pdn.stamp: FORCE $(FLOW_DIR)/floorplan/floorplan.odb
	@$(STAMP) $@ pdn $(FLOW_DIR)/floorplan/floorplan.odb flow/pdn.tcl $(FLOW_LIB)

$(FLOW_DIR)/pdn/pdn.odb: $(FLOW_DIR)/pdn.stamp
	@mkdir -p $(@D)
	EIS_IN=$(FLOW_DIR)/floorplan/floorplan.odb EIS_OUT=$(@D) $(PNR) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -30 $(@D)/pdn.log; exit 1; }

$(FLOW_DIR)/scan.stamp: FORCE $(FLOW_DIR)/pdn/pdn.odb
	@$(STAMP) $@ scan $(FLOW_DIR)/pdn/pdn.odb flow/scan.tcl $(FLOW_LIB) $(FLOW_SDC)

$(FLOW_DIR)/scan/scan.odb: $(FLOW_DIR)/scan.stamp
	@mkdir -p $(@D)
	EIS_IN=$(FLOW_DIR)/pdn/pdn.odb EIS_OUT=$(@D) $(PNR) flow/scan.tcl > $(@D)/scan.log 2>&1 || { tail -30 $(@D)/scan.log; exit 1; }

# PLACEMENT
$(FLOW_DIR)/place.stamp: FORCE $(FLOW_DIR)/scan/scan.odb
	@$(STAMP) $@ place $(FLOW_DIR)/scan/scan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/lib/backend.tcl $(FLOW_LIB) $(FLOW_SDC)

$(FLOW_DIR)/place/place.odb: $(FLOW_DIR)/place.stamp
	@mkdir -p $(@D)
	EIS_IN=$(FLOW_DIR)/scan/scan.odb EIS_OUT=$(@D) $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	@cat $(@D)/place.summary

# EARLY SIGN-OFF AND PICTURES
early: $(FLOW_DIR)/place/place.odb
	signoff run signoff/eis.toml --early $(FLOW_DIR)/place/place.def --out $(BUILD)/signoff/eis.early
	signoff run signoff/eis_1250.toml --early $(FLOW_DIR)/place/place.def --out $(BUILD)/signoff/eis_1250.early

picture: $(FLOW_DIR)/place/place.png
$(FLOW_DIR)/place/place.png: $(FLOW_DIR)/place/place.odb flow/picture.tcl
	EIS_DEF=$(FLOW_DIR)/place/place.def EIS_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# Placement excerpts in runs/place/
place-excerpt: $(FLOW_DIR)/place/place.png early
	EIS_CONGESTION_FIRST='$(PNR_CONGESTION_FIRST)' EIS_CONGESTION_LAST='$(PNR_CONGESTION_LAST)' sh flow/excerpt.sh $(BUILD)

# Bump map feed points
power-sources: $(FLOW_DIR)/pdn/pdn.odb
	cp $(FLOW_DIR)/pdn/power_sources.toml signoff/eis.power.toml
	python3 flow/bump_table.py $(FLOW_DIR)/pdn/bumps.tsv doc/integration.rst

flow-clean:
	rm -rf $(FLOW_DIR)
