# METAL-ONLY ECO

# METAL_ECO_IN is a layout stem with .odb, .def and .gds beside it.
METAL_ECO_IN ?= $(BUILD)/backend/final/eis_top
METAL_ECO_FIX ?=
METAL_ECO_LAYERS ?= M1-M3
METAL_ECO_OUT ?= $(BUILD)/metal_eco
METAL_ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_ECO_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
METAL_ECO_DEF = python3 flow/metal_eco_def.py --lef $(METAL_ECO_TECH_LEF) --layers $(METAL_ECO_LAYERS)
METAL_ECO_ENV = EIS_OUT=$(METAL_ECO_OUT) EIS_FIX_LAYERS=$(METAL_ECO_LAYERS)

.PHONY: metal-eco metal-eco-check-bad

# Edit, route, finish, compare
metal-eco:
	@test -n "$(METAL_ECO_FIX)" || { echo "metal-eco: name the fix: METAL_ECO_FIX=FILE.tcl"; exit 1; }
	@for f in $(METAL_ECO_IN).odb $(METAL_ECO_IN).def $(METAL_ECO_IN).gds $(METAL_ECO_FIX); do \
	  test -f $$f || { echo "metal-eco: missing input $$f"; exit 1; }; done
	@case "$(METAL_ECO_OUT)" in ""|.|./|/|..|../) echo "metal-eco: METAL_ECO_OUT=$(METAL_ECO_OUT) is no folder of its own"; exit 1;; esac
	@rm -rf $(METAL_ECO_OUT) && mkdir -p $(METAL_ECO_OUT)
	$(METAL_ECO_ENV) EIS_STEP=edit EIS_IN=$(METAL_ECO_IN).odb EIS_FIX=$(METAL_ECO_FIX) \
	  $(PNR) flow/metal_eco.tcl > $(METAL_ECO_OUT)/edit.log 2>&1 || { tail -30 $(METAL_ECO_OUT)/edit.log; exit 1; }
	@grep "^eis: metal_eco" $(METAL_ECO_OUT)/edit.log
	$(METAL_ECO_DEF) hold $(METAL_ECO_OUT)/patched.def $(METAL_ECO_OUT)/touched.txt $(METAL_ECO_OUT)/held.def
	$(METAL_ECO_ENV) EIS_STEP=route EIS_IN=$(METAL_ECO_OUT)/held.def \
	  $(PNR) flow/metal_eco.tcl > $(METAL_ECO_OUT)/route.log 2>&1 || { tail -30 $(METAL_ECO_OUT)/route.log; exit 1; }
	@grep "^eis: metal_eco" $(METAL_ECO_OUT)/route.log
	$(METAL_ECO_DEF) splice $(METAL_ECO_OUT)/patched.def $(METAL_ECO_OUT)/routed.def $(METAL_ECO_OUT)/touched.txt \
	  $(METAL_ECO_OUT)/spliced.def
	$(METAL_ECO_DEF) fill-rules flow/fill_asap7.json $(METAL_ECO_OUT)/fill_rules.json
	$(METAL_ECO_ENV) EIS_STEP=finish EIS_IN=$(METAL_ECO_OUT)/spliced.def EIS_FILL_RULES=$(METAL_ECO_OUT)/fill_rules.json \
	  $(PNR) flow/metal_eco.tcl > $(METAL_ECO_OUT)/finish.log 2>&1 || { tail -30 $(METAL_ECO_OUT)/finish.log; exit 1; }
	@grep "^eis: metal_eco" $(METAL_ECO_OUT)/finish.log
	@$(METAL_ECO_DEF) compare $(METAL_ECO_IN).def $(METAL_ECO_OUT)/metal_eco.def $(METAL_ECO_OUT)/touched.txt \
	  > $(METAL_ECO_OUT)/compare.log 2>&1; rc=$$?; cat $(METAL_ECO_OUT)/compare.log; \
	  if [ $$rc -ne 0 ]; then echo "metal-eco: FAIL: the result differs from $(METAL_ECO_IN).def outside the fix"; exit 1; fi
	@python3 flow/metal_eco_gds.py --lef $(METAL_ECO_TECH_LEF) --lyp $(METAL_ECO_LYP) --layers $(METAL_ECO_LAYERS) \
	  $(METAL_ECO_IN).gds $(METAL_ECO_OUT)/metal_eco.gds > $(METAL_ECO_OUT)/gds_check.log 2>&1; rc=$$?; cat $(METAL_ECO_OUT)/gds_check.log; \
	  if [ $$rc -ne 0 ]; then echo "metal-eco: FAIL: the GDS differs from $(METAL_ECO_IN).gds outside the fix's masks"; exit 1; fi

# Comparison bad inputs
metal-eco-check-bad:
	python3 flow/metal_eco_cases.py --lef $(METAL_ECO_TECH_LEF) --lyp $(METAL_ECO_LYP) tests/cases/metal_eco/cases.tsv
