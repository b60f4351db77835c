# The view checks on bad inputs (cases.tsv): each case changes one arc of a view that make views wrote
# (bad_view.py) and runs one check on the copy: the view against the flat layout (flow/view_check.py),
# or the completion of the clock tree arcs (flow/view_lib.py) on the view as the timer wrote it. A
# case passes when the check ends as the case says (fail or pass) and its output holds the case's text.
VIEW_BAD_DIR := $(VIEWS_DIR)/bad
VIEW_CASES := tests/cases/views/cases.tsv

view-check-bad: $(VIEWS_DIR)/MANIFEST.txt
	@rm -rf $(VIEW_BAD_DIR)
	@mkdir -p $(VIEW_BAD_DIR)
	@passed=0; failed=0; \
	while IFS='	' read -r name run check pin related type change outcome text; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  m=$${run%_*}; c=$${run#*_}; d=$(VIEW_BAD_DIR)/$$name; mkdir -p $$d; \
	  if [ $$check = view ]; then src=$(VIEWS_DIR)/eis_top_$$run.lib; else src=$(VIEWS_IN)/eis_top_$$run.raw.lib; fi; \
	  python3 tests/cases/views/bad_view.py --lib $$src --pin "$$pin" --related "$$related" --type $$type \
	    --change $$change --out $$d/bad.lib || { failed=$$((failed + 1)); continue; }; \
	  if [ $$check = view ]; then \
	    python3 flow/view_check.py prepare --netlist $(VIEWS_DIR)/eis_top.v --sdc $(VIEWS_DIR)/eis_top_$$run.sdc \
	      --out-v $$d/wrapper.v --out-flat-sdc $$d/flat.sdc --out-wrapper-sdc $$d/wrapper.sdc > $$d/out.txt 2>&1 && \
	    for side in flat model; do \
	      sdc=$$d/flat.sdc; [ $$side = model ] && sdc=$$d/wrapper.sdc; \
	      EIS_SIDE=$$side EIS_CORNER=$$c EIS_MODE=$$m EIS_SDC=$$sdc EIS_FILE=$$d/$$side.txt \
	        EIS_IN=$(ECO_DIR)/eco.odb EIS_SPEF=$(ECO_DIR)/eco.spef EIS_LIB=$$d/bad.lib \
	        EIS_WRAPPER=$$d/wrapper.v EIS_WRAPPER_TOP=eis_view_wrapper \
	        $(PNR_REPORT) flow/view_check.tcl > $$d/$$side.log 2>&1 || { tail -5 $$d/$$side.log; exit 1; }; \
	    done; \
	    python3 flow/view_check.py compare --rule view --flat $$d/flat.txt --model $$d/model.txt \
	      --tolerance $(VIEW_TOLERANCE_PS) --label "bad case $$name" --out $$d/view.txt >> $$d/out.txt 2>&1; rc=$$?; \
	  else \
	    python3 flow/view_lib.py --lib $$d/bad.lib --latencies $(VIEWS_IN)/latency_$$run.txt --corner $$c --mode $$m \
	      --source "a bad copy of the view" --out $$d/completed.lib > $$d/out.txt 2>&1; rc=$$?; \
	  fi; \
	  got=pass; [ $$rc -ne 0 ] && got=fail; \
	  if [ $$got = $$outcome ] && grep -qF "$$text" $$d/out.txt; then \
	    echo "view-check-bad: $$name: the check ended '$$got' as expected: $$(grep -F "$$text" $$d/out.txt | head -1)"; passed=$$((passed + 1)); \
	  else \
	    echo "view-check-bad: $$name: the check ended '$$got', expected '$$outcome' with '$$text'; its output:"; cat $$d/out.txt; failed=$$((failed + 1)); \
	  fi; \
	done < $(VIEW_CASES); \
	echo "view-check-bad: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
