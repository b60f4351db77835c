# VIEW CHECK BAD INPUTS

# A change given against the tolerance (tol+X, tol-X, +tol+X, -tol+X) is resolved from the good
# view's comparison at the same corner and mode, so that comparison runs first.
VIEW_BAD_DIR := $(VIEWS_DIR)/bad
VIEW_CASES := tests/cases/views/cases.tsv

view-check-bad: $(VIEWS_DIR)/MANIFEST.txt
	@rm -rf $(VIEW_BAD_DIR)
	@mkdir -p $(VIEW_BAD_DIR)
	@passed=0; failed=0; \
	while IFS='	' read -r name run check pin related type slack change outcome text; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  m=$${run%_*}; c=$${run#*_}; d=$(VIEW_BAD_DIR)/$$name; g=$(VIEW_BAD_DIR)/good_$$run; mkdir -p $$d; \
	  if [ $$check = view ] || [ $$check = view_j0 ]; then \
	    if [ ! -f $$g/view_ports.txt ]; then \
	      mkdir -p $$g; \
	      python3 flow/view_check.py prepare --netlist $(VIEWS_DIR)/eis_top.v --sdc $(VIEWS_DIR)/eis_top_$$run.sdc \
	        --out-v $$g/wrapper.v --out-flat-sdc $$g/flat.sdc --out-wrapper-sdc $$g/wrapper.sdc > $$g/prepare.txt 2>&1 \
	        || { cat $$g/prepare.txt; exit 1; }; \
	      d=$$g; for side in $(VIEW_MODEL_SIDES); do \
	        set -- $$(echo $$side | tr : ' '); \
	        EIS_SIDE=$$3 EIS_JOINT=$$4 EIS_CORNER=$$c EIS_MODE=$$m EIS_SDC=$$2 EIS_FILE=$$g/$$1.txt EIS_PATHS=$$g/$$1.paths \
	          EIS_IN=$(VIEW_STEM).odb EIS_SPEF=$(VIEW_STEM).spef EIS_LIB=$$5 \
	          EIS_WRAPPER=$$g/wrapper.v EIS_WRAPPER_TOP=eis_view_wrapper \
	          $(PNR_REPORT) flow/view_check.tcl > $$g/$$1.log 2>&1 || { tail -5 $$g/$$1.log; exit 1; }; \
	      done; \
	      $(VIEW_COMPARE_J0) --model $$g/model_j0.txt --model-paths $$g/model_j0.paths --view $(VIEW_RAW_DIR)/eis_top_$${run}_j0.lib \
	        --label "good joint-off view $$run" --out $$g/view_j0.txt --ports-out $$g/view_j0_ports.txt \
	        > /dev/null 2>&1 || { echo "view-check-bad: the good joint-off view $$run does not pass:"; cat $$g/view_j0.txt; exit 1; }; \
	      $(VIEW_COMPARE) --model $$g/model.txt --model-paths $$g/model.paths --view $(VIEWS_DIR)/eis_top_$$run.lib \
	        --label "good view $$run" --out $$g/view.txt --ports-out $$g/view_ports.txt \
	        > /dev/null 2>&1 || { echo "view-check-bad: the good view $$run does not pass:"; cat $$g/view.txt; exit 1; }; \
	      d=$(VIEW_BAD_DIR)/$$name; \
	    fi; \
	    if [ $$check = view ]; then good=$(VIEWS_DIR)/eis_top_$$run.lib; ports=$$g/view_ports.txt; \
	    else good=$(VIEW_RAW_DIR)/eis_top_$${run}_j0.lib; ports=$$g/view_j0_ports.txt; fi; \
	    resolved=$$(python3 tests/cases/views/bad_case.py --ports $$ports --pin "$$pin" --type $$type \
	      --check $$slack --change="$$change") || { failed=$$((failed + 1)); continue; }; \
	    set -- $$resolved; port=$$1; delta=$$2; shift 2; note="$$*"; \
	    python3 tests/cases/views/bad_view.py --lib $$good --pin "$$port" --related "$$related" \
	      --type $$type --change $$delta --out $$d/bad.lib > $$d/out.txt 2>&1 || { cat $$d/out.txt; failed=$$((failed + 1)); continue; }; \
	    EIS_SIDE=model EIS_JOINT=1 EIS_CORNER=$$c EIS_MODE=$$m EIS_SDC=$$g/wrapper.sdc EIS_FILE=$$d/model.txt EIS_PATHS=$$d/model.paths \
	      EIS_LIB=$$d/bad.lib EIS_WRAPPER=$$g/wrapper.v EIS_WRAPPER_TOP=eis_view_wrapper \
	      $(PNR_REPORT) flow/view_check.tcl > $$d/model.log 2>&1 || { tail -5 $$d/model.log; exit 1; }; \
	    bad_d=$$d; d=$$g; \
	    if [ $$check = view ]; then \
	      $(VIEW_COMPARE) --model $$bad_d/model.txt --model-paths $$bad_d/model.paths --view $$bad_d/bad.lib \
	        --label "bad case $$name" --out $$bad_d/view.txt --ports-out $$bad_d/view_ports.txt >> $$bad_d/out.txt 2>&1; rc=$$?; \
	    else \
	      $(VIEW_COMPARE_J0) --model $$bad_d/model.txt --model-paths $$bad_d/model.paths --view $$bad_d/bad.lib \
	        --label "bad case $$name" --out $$bad_d/view.txt --ports-out $$bad_d/view_ports.txt >> $$bad_d/out.txt 2>&1; rc=$$?; \
	    fi; \
	    d=$$bad_d; \
	    desc="$$port $$type changed by $$delta ps ($$note)"; \
	  else \
	    port=$$pin; \
	    python3 tests/cases/views/bad_view.py --lib $(VIEWS_IN)/eis_top_$$run.raw.lib --pin "$$pin" --related "$$related" \
	      --type $$type --change $$change --out $$d/bad.lib > $$d/out.txt 2>&1 || { cat $$d/out.txt; failed=$$((failed + 1)); continue; }; \
	    python3 flow/view_lib.py --lib $$d/bad.lib --latencies $(VIEWS_IN)/latency_$$run.txt --corner $$c --mode $$m \
	      --source "a bad copy of the view" --out $$d/completed.lib >> $$d/out.txt 2>&1; rc=$$?; \
	    desc="$$pin $$type $$change"; \
	  fi; \
	  want=$$(printf '%s' "$$text" | sed "s|@PIN|$$port|g"); \
	  got=pass; [ $$rc -ne 0 ] && got=fail; \
	  if [ $$got = $$outcome ] && grep -qF -- "$$want" $$d/out.txt; then \
	    echo "view-check-bad: $$name ($$run, $$desc): ended '$$got' as expected: $$(grep -F -- "$$want" $$d/out.txt | head -1)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "view-check-bad: $$name ($$run, $$desc): ended '$$got', expected '$$outcome' with '$$want'; its output:"; \
	    cat $$d/out.txt; failed=$$((failed + 1)); \
	  fi; \
	done < $(VIEW_CASES); \
	echo "view-check-bad: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
