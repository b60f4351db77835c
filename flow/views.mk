VIEWS_DIR := $(BUILD)/views
VIEWS_IN := $(VIEWS_DIR)/in
# The views that only the view check reads, not handed off (not in MANIFEST.txt): each run's view as the
# timer wrote it (_j1) and the same with the timer's joint-input treatment off (_j0), completed alike.
VIEW_RAW_DIR := $(VIEWS_DIR)/raw
VIEW_CORNERS := SS TT FF
# The modes of the views and the committed SDC of each: func is the released grade's functional mode
# (sign-off level eis, core_clk 888 ps), func1250 the 1.25 GHz grade's (level eis_1250, 800 ps), shift
# the scan shift mode that both levels share.
VIEW_MODES := func func1250 shift
VIEW_SDC_func := constraints/eis_func.sdc
VIEW_SDC_func1250 := constraints/eis_func_1250.sdc
VIEW_SDC_shift := constraints/eis_shift.sdc
VIEW_MODE_SDCS := $(foreach m,$(VIEW_MODES),$(m):$(VIEW_SDC_$(m)))
VIEW_RUNS := $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(m)_$(c)))
# Each run with its mode's committed SDC, RUN:SDC, for the loops of the recipes.
VIEW_RUN_SDCS := $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(m)_$(c):$(VIEW_SDC_$(m))))
VIEW_SCRIPTS := flow/views.tcl flow/view_refs.tcl flow/view_sdc.py flow/view_lib.py flow/view_readme.py \
                flow/setup.tcl flow/lib/eis.tcl flow/lib/backend.tcl $(PNR_HOOKS) $(PNR_TIMING_HOOKS)
VIEW_SOURCE := the final layout ($(ECO_DIR)/eco.odb) with its extracted parasitics ($(ECO_DIR)/eco.spef)
# The view check's tolerance is computed port by port from what a view cannot carry (flow/view_check.py,
# the integration notes, section 'Hand-off views and constraints'); VIEW_ROUNDING_PS is its part where the
# view carries everything: the two-decimal numbers of the view's tables and the linear interpolation
# between their index points.
VIEW_ROUNDING_PS := 0.5
VIEW_CHECK_DIR := $(VIEWS_DIR)/check

.PHONY: views view-check view-check-bad

views: $(VIEWS_DIR)/MANIFEST.txt

# The hand-off views from the ECO stage's layout, one session of the place-and-route tool for each
# corner and mode:
# - a Liberty view (flow/views.tcl) from the mode's SDC without its set_driving_cell lines, which
#   write_timing_model would count into every arc, its clock tree arcs checked or completed against
#   the flat latencies of the same session (flow/view_lib.py);
# - for the view check only, in $(VIEW_RAW_DIR) and not handed off: the same view completed alike
#   from the timer's file (_j1), and the view written in the same session with the timer's
#   joint-input treatment off (_j0);
# - the mode's SDC as handed over (flow/view_refs.tcl, flow/view_sdc.py): the committed one with its
#   port budgets as numbers from that corner's clock arrival, so that it needs no helper;
# and copies of the GDS, DEF, netlist and SPEF, the LEF abstract (at SS), README.txt with this
# layout's figures, and MANIFEST.txt with each file's size and SHA-256.
$(VIEWS_DIR)/MANIFEST.txt: $(ECO_DIR)/eco.odb $(VIEW_SCRIPTS) $(BACKEND_SDC)
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_IN) $(VIEW_RAW_DIR) $(VIEWS_DIR)/logs
	cp $(ECO_DIR)/eco.gds $(VIEWS_DIR)/eis_top.gds
	cp $(ECO_DIR)/eco.def $(VIEWS_DIR)/eis_top.def
	cp $(ECO_DIR)/eco.v $(VIEWS_DIR)/eis_top.v
	cp $(ECO_DIR)/eco.spef $(VIEWS_DIR)/eis_top.spef
	@for ms in $(VIEW_MODE_SDCS); do \
	  m=$${ms%%:*}; sdc=$${ms#*:}; \
	  sed '/^set_driving_cell /d' $$sdc > $(VIEWS_IN)/eis_$${m}_views.sdc; \
	  if grep -q set_driving_cell $(VIEWS_IN)/eis_$${m}_views.sdc; then echo "views: a set_driving_cell line is left in $$m"; exit 1; fi; \
	done
	@for rs in $(VIEW_RUN_SDCS); do \
	  run=$${rs%%:*}; sdc=$${rs#*:}; m=$${run%_*}; c=$${run#*_}; \
	  EIS_IN=$(ECO_DIR)/eco.odb EIS_SPEF=$(ECO_DIR)/eco.spef EIS_SDC=$(VIEWS_IN)/eis_$${m}_views.sdc \
	    EIS_CORNER=$$c EIS_MODE=$$m EIS_LIB=$(VIEWS_IN)/eis_top_$$run.raw.lib EIS_LIB_J0=$(VIEWS_IN)/eis_top_$$run.j0.raw.lib EIS_ARRIVALS=$(VIEWS_IN)/latency_$$run.txt \
	    EIS_LEF=$(VIEWS_DIR)/eis_top.lef $(PNR_REPORT) flow/views.tcl > $(VIEWS_DIR)/logs/views_$$run.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/views_$$run.log; exit 1; }; \
	  grep "^eis: " $(VIEWS_DIR)/logs/views_$$run.log | grep -v "begins"; \
	  python3 flow/view_lib.py --lib $(VIEWS_IN)/eis_top_$$run.raw.lib --latencies $(VIEWS_IN)/latency_$$run.txt \
	    --corner $$c --mode $$m --source "$(VIEW_SOURCE)" --out $(VIEWS_DIR)/eis_top_$$run.lib || exit 1; \
	  for j in j1:$$run.raw.lib j0:$$run.j0.raw.lib; do \
	    python3 flow/view_lib.py --lib $(VIEWS_IN)/eis_top_$${j#*:} --latencies $(VIEWS_IN)/latency_$$run.txt \
	      --corner $$c --mode $$m --source "$(VIEW_SOURCE); view check only, not handed off; timer joint inputs $${j%%:*} (j1 on, j0 off)" \
	      --out $(VIEW_RAW_DIR)/eis_top_$${run}_$${j%%:*}.lib > /dev/null || exit 1; \
	  done; \
	  EIS_IN=$(ECO_DIR)/eco.odb EIS_SPEF=$(ECO_DIR)/eco.spef EIS_SDC=$$sdc EIS_CORNER=$$c EIS_MODE=$$m \
	    EIS_WRITTEN=$(VIEWS_IN)/read_$$run.sdc EIS_REFS=$(VIEWS_IN)/refs_$$run.txt \
	    $(PNR_REPORT) flow/view_refs.tcl > $(VIEWS_DIR)/logs/view_refs_$$run.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/view_refs_$$run.log; exit 1; }; \
	  grep "^eis: " $(VIEWS_DIR)/logs/view_refs_$$run.log | grep -v "begins"; \
	  python3 flow/view_sdc.py --sdc $$sdc --refs $(VIEWS_IN)/refs_$$run.txt --corner $$c --mode $$m \
	    --source "$(VIEW_SOURCE)" --out $(VIEWS_DIR)/eis_top_$$run.sdc || exit 1; \
	done
	python3 flow/view_readme.py --views $(VIEWS_DIR) --runs "$(VIEW_RUNS)" --modes "$(VIEW_MODE_SDCS)" --source "$(VIEW_SOURCE)" --out $(VIEWS_DIR)/README.txt
	@cd $(VIEWS_DIR) && { echo "# Hand-off views of eis_top (generated by flow/views.mk): file, bytes, SHA-256"; \
	  for f in README.txt eis_top.gds eis_top.def eis_top.lef eis_top.v eis_top.spef \
	    $(foreach r,$(VIEW_RUNS),eis_top_$(r).lib) $(foreach r,$(VIEW_RUNS),eis_top_$(r).sdc); do \
	    [ -s $$f ] || { echo "views: $$f is missing or empty" >&2; exit 1; }; \
	    printf '%s %s %s\n' $$f $$(wc -c < $$f) $$(sha256sum $$f | cut -d' ' -f1); \
	  done; } > MANIFEST.txt.new && mv MANIFEST.txt.new MANIFEST.txt
	@cat $(VIEWS_DIR)/MANIFEST.txt

# The views against the flat layout, at each corner and mode (flow/view_check.tcl, flow/view_check.py):
# 1. the hand-off SDC against the committed one on the flat layout: equal slack at every input; at the
#    outputs the numbers give the outside no share of the block's clock tree, so the slack may only
#    fall (by the tree's common early-late spread, which the report gives);
# 2. the joint-off view ($(VIEW_RAW_DIR), the timer's joint-input treatment off, not handed off), as the
#    one cell of a wrapper, against the flat layout timed with the treatment off, both with the hand-off
#    SDC less the reset inputs' bounds that ignore clock latency (a view folds the block's clock latency
#    into its arcs and cannot carry them): setup and hold slack at every port within that port's
#    tolerance, either way, computed from what the view cannot carry (flow/view_check.py:
#    VIEW_ROUNDING_PS, the SDC's driving cells at the lumped port nets), with no allowance;
# 3. each hand-off Liberty view likewise against the flat layout as timed (treatment on): within the
#    tolerance, and below the flat by at most the model writer's measured share of joint switching
#    beyond the flat timer's more, port by port and check by check, taken from the raw views in the
#    wrapper (_j0 and _j1) and the flat layout with the treatment off and on, never from the hand-off
#    file (flow/view_check.py). This replaces the allowance of a whole stage delay at the inputs that
#    pass through the block.
#    The clock ports' own slack is that of the block's inner paths, which a view leaves out: they are
#    listed, not compared.
# Each side is a session of flow/view_check.tcl, NAME:SDC:SIDE:JOINT:LIB (LIB '-' on the flat side).
# Fails if any corner or mode fails; the tables are in $(VIEW_CHECK_DIR) (view.txt and view_j0.txt by
# port group, view_ports.txt and view_j0_ports.txt by port with the terms of each tolerance).
# The sides of the view comparisons (shell variables run and d, the run's folder; also read by
# view-check-bad), and the two comparisons, to which the caller adds --model, --model-paths, --view,
# --label, --out and --ports-out: the joint-off view with no allowance, the hand-off view with the
# measured joint share.
VIEW_MODEL_SIDES = flat:$$d/flat.sdc:flat:1:- model:$$d/wrapper.sdc:model:1:$(VIEWS_DIR)/eis_top_$$run.lib \
  flat_j0:$$d/flat.sdc:flat:0:- model_j0:$$d/wrapper.sdc:model:1:$(VIEW_RAW_DIR)/eis_top_$${run}_j0.lib \
  model_j1:$$d/wrapper.sdc:model:1:$(VIEW_RAW_DIR)/eis_top_$${run}_j1.lib
VIEW_CHECK_SIDES = committed:$$committed:flat:1:- handoff:$(VIEWS_DIR)/eis_top_$$run.sdc:flat:1:- $(VIEW_MODEL_SIDES)
VIEW_COMPARE_J0 = python3 flow/view_check.py compare --rule view --flat $$d/flat_j0.txt --flat-paths $$d/flat_j0.paths \
	    --rounding $(VIEW_ROUNDING_PS)
VIEW_COMPARE = python3 flow/view_check.py compare --rule view --flat $$d/flat.txt --flat-paths $$d/flat.paths \
	    --joint-off-flat $$d/flat_j0.txt --joint-off-view $$d/model_j0.txt --joint-on-view $$d/model_j1.txt \
	    --rounding $(VIEW_ROUNDING_PS)
view-check: $(VIEWS_DIR)/MANIFEST.txt
	@rm -rf $(VIEW_CHECK_DIR)
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; for rs in $(VIEW_RUN_SDCS); do \
	  run=$${rs%%:*}; committed=$${rs#*:}; m=$${run%_*}; c=$${run#*_}; d=$(VIEW_CHECK_DIR)/$$run; mkdir -p $$d; \
	  python3 flow/view_check.py prepare --netlist $(VIEWS_DIR)/eis_top.v --sdc $(VIEWS_DIR)/eis_top_$$run.sdc \
	    --out-v $$d/wrapper.v --out-flat-sdc $$d/flat.sdc --out-wrapper-sdc $$d/wrapper.sdc || exit 1; \
	  for side in $(VIEW_CHECK_SIDES); do \
	    set -- $$(echo $$side | tr : ' '); name=$$1; sdc=$$2; kind=$$3; joint=$$4; lib=$$5; \
	    EIS_SIDE=$$kind EIS_JOINT=$$joint EIS_CORNER=$$c EIS_MODE=$$m EIS_SDC=$$sdc EIS_FILE=$$d/$$name.txt EIS_PATHS=$$d/$$name.paths \
	      EIS_IN=$(ECO_DIR)/eco.odb EIS_SPEF=$(ECO_DIR)/eco.spef EIS_LIB=$$lib \
	      EIS_WRAPPER=$$d/wrapper.v EIS_WRAPPER_TOP=eis_view_wrapper \
	      $(PNR_REPORT) flow/view_check.tcl > $$d/$$name.log 2>&1 || { tail -20 $$d/$$name.log; exit 1; }; \
	  done; \
	  python3 flow/view_check.py compare --rule sdc --flat $$d/committed.txt --model $$d/handoff.txt --tolerance 0.5 \
	    --label "hand-off SDC $$m $$c" --out $$d/sdc.txt > /dev/null || failed=$$((failed + 1)); \
	  $(VIEW_COMPARE_J0) --model $$d/model_j0.txt --model-paths $$d/model_j0.paths --view $(VIEW_RAW_DIR)/eis_top_$${run}_j0.lib \
	    --label "joint-off view $$m $$c" --out $$d/view_j0.txt --ports-out $$d/view_j0_ports.txt > /dev/null || failed=$$((failed + 1)); \
	  $(VIEW_COMPARE) --model $$d/model.txt --model-paths $$d/model.paths --view $(VIEWS_DIR)/eis_top_$$run.lib \
	    --label "view $$m $$c" --out $$d/view.txt --ports-out $$d/view_ports.txt > /dev/null || failed=$$((failed + 1)); \
	  grep -h "^# \(PASS\|FAIL\)" $$d/sdc.txt $$d/view_j0.txt $$d/view.txt; \
	done; \
	python3 flow/view_check.py summary --dir $(VIEW_CHECK_DIR) --runs "$(VIEW_RUNS)" --out $(VIEW_CHECK_DIR)/summary.txt; \
	echo "view-check: $$((3 * $(words $(VIEW_RUNS)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

include tests/cases/views/views.mk
