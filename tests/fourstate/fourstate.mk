# FOUR-STATE BENCH
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_NETLIST ?= $(BUILD)/backend/final/eis_top.v
FOURSTATE_SEED ?= 1
FOURSTATE_THREADS ?= 3
FOURSTATE_TB := tests/fourstate/fourstate_tb.sv
FOURSTATE_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_SRAMS := $(filter $(BENCH_DIR)/models/fakeram%,$(BENCH_MODELS))
FOURSTATE_FAULT := tests/cases/fourstate/enc_tvalid_noreset.patch
FOURSTATE_FAULT_MSG := fourstate: ERROR m_enc_tvalid unknown
FOURSTATE_SAME := sh tests/fourstate/same_digest.sh

.PHONY: fourstate-rtl fourstate-final fourstate-fault

# Run verdict
# The caller must set the shell variables rc (exit code) and t0 (start time).
fourstate_verdict = grep -E '^(fourstate: |FOURSTATE )' $(2); \
  last=$$(grep '^FOURSTATE ' $(2) | tail -1); secs=$$(( $$(date +%s) - t0 )); \
  if [ $$rc = 0 ] && [ "$${last%%:*}" = "FOURSTATE PASS" ]; then ok=1; echo "$(1): bench PASS ($$secs s, log $(2))"; \
  else ok=0; echo "$(1): bench FAIL (exit $$rc, $$secs s, log $(2))"; fi

fourstate-rtl: $(BENCH_MODELS)
	@mkdir -p $(FOURSTATE_DIR)/rtl
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(FOURSTATE_TB) > $(FOURSTATE_DIR)/rtl/files.f
	@t0=$$(date +%s); \
	$(call FOURSTATE_SIM,$(FOURSTATE_DIR)/rtl/files.f,$(FOURSTATE_SEED)) > $(FOURSTATE_DIR)/rtl/run.log 2>&1; rc=$$?; \
	$(call fourstate_verdict,fourstate-rtl,$(FOURSTATE_DIR)/rtl/run.log); \
	[ $$ok = 1 ]

# Hand-off netlist
# The RTL is run again with the same seed, so that the transfers can be compared.
fourstate-final: $(BENCH_MODELS)
	@test -f $(FOURSTATE_NETLIST) || { echo "fourstate-final: no netlist at $(FOURSTATE_NETLIST) (make final builds it)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)/final
	@python3 tests/fourstate/kit_cells.py $(FOURSTATE_STDCELL) $(FOURSTATE_NETLIST) $(FOURSTATE_DIR)/final/cells.v
	@printf '%s\n' $(FOURSTATE_NETLIST) $(FOURSTATE_DIR)/final/cells.v $(FOURSTATE_SRAMS) $(FOURSTATE_TB) > $(FOURSTATE_DIR)/final/files.f
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(FOURSTATE_TB) > $(FOURSTATE_DIR)/final/rtl_files.f
	@$(call FOURSTATE_SIM,$(FOURSTATE_DIR)/final/rtl_files.f,$(FOURSTATE_SEED)) > $(FOURSTATE_DIR)/final/rtl.log 2>&1; \
	t0=$$(date +%s); \
	$(call FOURSTATE_SIM_GATE,$(FOURSTATE_DIR)/final/files.f,$(FOURSTATE_SEED)) > $(FOURSTATE_DIR)/final/run.log 2>&1; rc=$$?; \
	echo "fourstate-final: netlist $(FOURSTATE_NETLIST)"; \
	$(call fourstate_verdict,fourstate-final,$(FOURSTATE_DIR)/final/run.log); \
	$(FOURSTATE_SAME) $(FOURSTATE_DIR)/final/rtl.log $(FOURSTATE_DIR)/final/run.log || ok=0; \
	[ $$ok = 1 ]

# Planted fault must fail
fourstate-fault: $(BENCH_MODELS)
	@rm -rf $(FOURSTATE_DIR)/fault
	@mkdir -p $(FOURSTATE_DIR)/fault
	@cp -r rtl $(FOURSTATE_DIR)/fault/
	@patch -s -p1 -d $(FOURSTATE_DIR)/fault < $(FOURSTATE_FAULT) || { echo "fourstate-fault: $(FOURSTATE_FAULT) does not apply"; exit 1; }
	@printf '%s\n' $(patsubst rtl/%,$(FOURSTATE_DIR)/fault/rtl/%,$(BENCH_RTL)) $(BENCH_MODELS) $(FOURSTATE_TB) > $(FOURSTATE_DIR)/fault/files.f
	@t0=$$(date +%s); \
	$(call FOURSTATE_SIM,$(FOURSTATE_DIR)/fault/files.f,$(FOURSTATE_SEED)) > $(FOURSTATE_DIR)/fault/run.log 2>&1; rc=$$?; \
	$(call fourstate_verdict,fourstate-fault,$(FOURSTATE_DIR)/fault/run.log); \
	if [ $$ok = 1 ] || ! grep -q '^$(FOURSTATE_FAULT_MSG)' $(FOURSTATE_DIR)/fault/run.log; then \
	  echo "fourstate-fault: FAIL: the bench did not fail with '$(FOURSTATE_FAULT_MSG)' on $(FOURSTATE_FAULT)"; exit 1; fi; \
	echo "fourstate-fault: the bench fails on $(FOURSTATE_FAULT) with '$(FOURSTATE_FAULT_MSG)', as it must"; \
	$(call FOURSTATE_SIM,$(FOURSTATE_DIR)/fault/files.f,$$(( $(FOURSTATE_SEED) + 1 ))) > $(FOURSTATE_DIR)/fault/run_seed2.log 2>&1; \
	if $(FOURSTATE_SAME) $(FOURSTATE_DIR)/fault/run.log $(FOURSTATE_DIR)/fault/run_seed2.log; then \
	  echo "fourstate-fault: FAIL: the transfer comparison passed on runs of two seeds"; exit 1; fi; \
	echo "fourstate-fault: PASS (the bench and the transfer comparison both fail on their bad inputs)"
