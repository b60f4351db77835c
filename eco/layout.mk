# METAL-ONLY FIX OF THE CUT FRAME

ECO_START := $(BUILD)/eco/start
ECO_RESULT := $(BUILD)/eco/metal_eco
ECO_FIX := eco/cut_frame.tcl
ECO_LAYERS := M1-M3
ECO_VERSION := 0x02

.PHONY: eco-layout eco-timing eco-xor

# Fix on a copy of the hand-off layout
eco-layout:
	@for f in $(BUILD)/backend/final/eis_top.odb $(BUILD)/backend/final/eis_top.def $(BUILD)/backend/final/eis_top.gds; do \
	  test -f $$f || { echo "eco-layout: missing $$f (make final)"; exit 1; }; done
	rm -rf $(ECO_START) && mkdir -p $(ECO_START)
	cp $(BUILD)/backend/final/eis_top.odb $(BUILD)/backend/final/eis_top.def $(BUILD)/backend/final/eis_top.gds $(ECO_START)/
	EIS_VERSION=$(ECO_VERSION) $(MAKE) metal-eco METAL_ECO_IN=$(ECO_START)/eis_top METAL_ECO_FIX=$(ECO_FIX) METAL_ECO_OUT=$(ECO_RESULT) \
	  METAL_ECO_LAYERS=$(ECO_LAYERS)
	@grep "^eis: cut_frame" $(ECO_RESULT)/edit.log
	$(MAKE) revision-check SPARE_DEF=$(ECO_RESULT)/metal_eco.def REVISION_VERSION=$(ECO_VERSION)

# Setup and hold of the fix's paths, and of the design before and after, at both periods
ECO_TIMING := $(ECO_RESULT)/timing
eco-timing:
	@for f in $(ECO_START)/eis_top.odb $(BUILD)/backend/final/eis_top.spef $(ECO_RESULT)/metal_eco.odb $(ECO_RESULT)/metal_eco.spef; do \
	  test -f $$f || { echo "eco-timing: missing $$f (make eco-layout)"; exit 1; }; done
	rm -rf $(ECO_TIMING) && mkdir -p $(ECO_TIMING)
	@set -e; for layout in start fixed; do \
	  if [ $$layout = start ]; then db=$(ECO_START)/eis_top.odb; spef=$(BUILD)/backend/final/eis_top.spef; \
	  else db=$(ECO_RESULT)/metal_eco.odb; spef=$(ECO_RESULT)/metal_eco.spef; fi; \
	  for sdc in eis_func eis_func_1250; do for corner in SS FF; do \
	    name=$${layout}_$${sdc}_$$corner; \
	    echo "eco-timing: $$name"; \
	    EIS_IN=$$db EIS_SPEF=$$spef EIS_SDC=constraints/$$sdc.sdc EIS_CORNER=$$corner EIS_LAYOUT=$$layout \
	      EIS_FILE=$(ECO_TIMING)/$$name.tsv $(PNR_REPORT) eco/fix_timing.tcl > $(ECO_TIMING)/$$name.log 2>&1 \
	      || { tail -20 $(ECO_TIMING)/$$name.log; exit 1; }; \
	  done; done; done
	cat $(ECO_TIMING)/*.tsv > $(ECO_RESULT)/fix_timing.tsv
	@cat $(ECO_RESULT)/fix_timing.tsv

# Wire by layer and GDS XOR by layer
eco-xor:
	@for f in $(ECO_START)/eis_top.gds $(ECO_RESULT)/metal_eco.gds $(ECO_RESULT)/metal_eco.def $(ECO_RESULT)/touched.txt; do \
	  test -f $$f || { echo "eco-xor: missing $$f (make eco-layout)"; exit 1; }; done
	python3 eco/figures.py --lef $(METAL_ECO_TECH_LEF) --lyp $(METAL_ECO_LYP) --layers $(ECO_LAYERS) --threads 4 \
	  --wire $(ECO_RESULT)/wire_by_layer.tsv --xor $(ECO_RESULT)/xor_by_layer.tsv \
	  $(ECO_START)/eis_top.gds $(ECO_RESULT)/metal_eco.gds $(ECO_RESULT)/metal_eco.def $(ECO_RESULT)/touched.txt
