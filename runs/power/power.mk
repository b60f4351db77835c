# POWER BY UNIT

# The sign-off folders are kept outside the repository.
POWER_SIGNOFF ?= /var/cache/eis-rel11/signoff
POWER_RUN ?= 20261221-1909-release-1.1
POWER_COMMIT ?= dfd152c
POWER_RELEASE ?= 1.1
POWER_OUT ?= runs/power/unit_power
POWER_LEVELS := eis eis_1250
# The default tables take no --release, to keep their recorded command.
POWER_RELEASE_ARG = $(if $(filter-out 1.1,$(POWER_RELEASE)),--release $(POWER_RELEASE))
POWER_ARGS = --run $(POWER_RUN) --commit $(POWER_COMMIT) $(POWER_RELEASE_ARG)

# R12 table inputs
R12_SIGNOFF ?= /var/cache/eis-rel12/signoff
R12_RUN ?= 20261222-0306-release-1.2
R12_COMMIT ?= ca5da3b

.PHONY: power-tables power-tables-check power-tables-r12
power-tables: $(addprefix power-table-,$(POWER_LEVELS))

power-tables-r12:
	$(MAKE) -f runs/power/power.mk power-tables POWER_SIGNOFF=$(R12_SIGNOFF) POWER_RUN=$(R12_RUN) \
	  POWER_COMMIT=$(R12_COMMIT) POWER_RELEASE=1.2 POWER_OUT=runs/power/unit_power_r12

# One level
power-table-%:
	python3 runs/power/unit_power.py $(POWER_SIGNOFF)/$* $(POWER_ARGS) --out $(POWER_OUT)_$*

# Bad-input cases
power-tables-check:
	@tab=$$(printf '\t'); failed=0; count=0; \
	while IFS="$$tab" read -r name table expect; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  out=$$(python3 runs/power/unit_power.py $(POWER_SIGNOFF)/eis $(POWER_ARGS) --instances "$$table" \
	    --out "$${TMPDIR:-/tmp}/power-tables-check-$$name" 2>&1); rc=$$?; \
	  if [ $$rc -eq 0 ]; then echo "power-tables-check: $$name: FAIL: the generator passed"; failed=1; \
	  elif printf '%s\n' "$$out" | grep -q -E -e "$$expect"; then \
	    echo "power-tables-check: $$name: fails as it must (exit $$rc): $$(printf '%s\n' "$$out" | grep -E -e "$$expect" | head -1)"; \
	  else printf '%s\n' "$$out"; echo "power-tables-check: $$name: FAIL: exit $$rc, but not with: $$expect"; failed=1; fi; \
	done < tests/cases/power/cases.tsv; \
	if [ $$count -eq 0 ]; then echo "power-tables-check: FAIL: no case"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "power-tables-check: PASS ($$count cases fail as they must)"

# FRAME POWER ESTIMATE

# The duty logs are kept outside the repository. make power-duty power-duty-fullframe writes them
# again under $(BUILD)/power_duty.
FRAME_SIGNOFF ?= $(R12_SIGNOFF)
FRAME_RUN ?= $(R12_RUN)
FRAME_COMMIT ?= $(R12_COMMIT)
FRAME_LEVELS := eis eis_1250
FRAME_WORKLOAD_eis ?= /var/cache/eis-m12d/power_duty/workload_eis.log
FRAME_WORKLOAD_eis_1250 ?= /var/cache/eis-m12d/power_duty/workload_eis_1250.log
FRAME_WORKLOAD_RUN ?= run 20261222-0225-power-duty-gated, commit eeccbb2
FRAME_FULL_eis ?= /var/cache/eis-duty/fullframe_gated_eis.log
FRAME_FULL_eis_1250 ?= /var/cache/eis-duty/fullframe_gated_eis_1250.log
FRAME_FULL_RUN_eis ?= the full-frame case on the probed RTL of commit eeccbb2 at 0.888 ns (run 20261222-0301-fullframe-duty)
FRAME_FULL_RUN_eis_1250 ?= the full-frame case on the probed RTL of commit eeccbb2 at 0.800 ns (run 20261222-0328-fullframe-duty-1250)
FRAME_NOTE_eis ?= At 1.125 GHz the case sends a frame every 18,750,000 cycles, the 4K60 period.
FRAME_NOTE_eis_1250 ?= At 1.25 GHz the case still sends a frame every 18,750,000 cycles, 10% more \
  often than the 20,833,333 cycles of the 4K60 period at that clock, so the duties and the estimate \
  are those of 66.7 frames a second, a little above the 60 of 4K60.
FRAME_ARGS = --run '$(FRAME_RUN)' --commit '$(FRAME_COMMIT)' --workload-run '$(FRAME_WORKLOAD_RUN)' \
  --fullframe-run '$(FRAME_FULL_RUN_$*)' --note '$(FRAME_NOTE_$*)'

.PHONY: power-frame power-frame-check
power-frame: $(addprefix power-frame-,$(FRAME_LEVELS))

power-frame-%:
	python3 runs/power/frame_power.py $(FRAME_SIGNOFF)/$* $(FRAME_ARGS) --workload $(FRAME_WORKLOAD_$*) \
	  --fullframe $(FRAME_FULL_$*) --out runs/power/frame_power_$*

# Frame estimate bad inputs
power-frame-check:
	@tab=$$(printf '\t'); failed=0; count=0; \
	while IFS="$$tab" read -r name workload full expect; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  [ "$$workload" = - ] && workload=$(FRAME_WORKLOAD_eis); [ "$$full" = - ] && full=$(FRAME_FULL_eis); \
	  out=$$(python3 runs/power/frame_power.py $(FRAME_SIGNOFF)/eis $(FRAME_ARGS) --workload "$$workload" \
	    --fullframe "$$full" --out "$${TMPDIR:-/tmp}/power-frame-check-$$name" 2>&1); rc=$$?; \
	  if [ $$rc -eq 0 ]; then echo "power-frame-check: $$name: FAIL: the generator passed"; failed=1; \
	  elif printf '%s\n' "$$out" | grep -q -E -e "$$expect"; then \
	    echo "power-frame-check: $$name: fails as it must (exit $$rc): $$(printf '%s\n' "$$out" | grep -E -e "$$expect" | head -1)"; \
	  else printf '%s\n' "$$out"; echo "power-frame-check: $$name: FAIL: exit $$rc, but not with: $$expect"; failed=1; fi; \
	done < tests/cases/power/frame_cases.tsv; \
	if [ $$count -eq 0 ]; then echo "power-frame-check: FAIL: no case"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "power-frame-check: PASS ($$count cases fail as they must)"
