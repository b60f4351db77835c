# REGISTER LOAD DUTY
POWER_DUTY_DIR := $(BUILD)/power_duty
POWER_DUTY_NETS ?= u_rsmp.u_interp.c_v u_blkx.v1 u_sad.u_seq.act
POWER_DUTY_RUN ?= main

.PHONY: power-duty
power-duty: $(BENCH_MODELS)
	@mkdir -p $(POWER_DUTY_DIR)
	@printf '%s\n' \
	  "read_verilog -lib rtl/eis_sram_256x64.v rtl/eis_sram_256x128.v rtl/eis_sram_256x32.v rtl/eis_clk_gate.v" \
	  "read_slang -DSYNTHESIS --top eis_top $(filter-out rtl/eis_sram_% rtl/eis_clk_gate.v,$(BENCH_RTL))" \
	  "hierarchy -top eis_top" "chformal -remove" "proc" "memory" "flatten" "opt_clean" "opt_dff" "opt_clean" \
	  "write_json $(POWER_DUTY_DIR)/elab.json" "write_verilog -noattr -norename -selected $(POWER_DUTY_DIR)/elab.v" \
	  > $(POWER_DUTY_DIR)/elab.ys
	yosys -q -l $(POWER_DUTY_DIR)/elab.log $(POWER_DUTY_DIR)/elab.ys
	python3 runs/power/duty_probe.py $(POWER_DUTY_DIR)/elab.json $(POWER_DUTY_DIR)/elab.v $(POWER_DUTY_DIR)/probe.v $(POWER_DUTY_NETS)
	verilator $(VERILATOR_FLAGS) --Mdir $(POWER_DUTY_DIR)/obj --top-module eis_tb -Itb \
	  $(POWER_DUTY_DIR)/probe.v $(filter rtl/eis_sram_% rtl/eis_clk_gate.v,$(BENCH_RTL)) $(BENCH_MODELS) tb/eis_tb.sv \
	  -o bench > $(POWER_DUTY_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(POWER_DUTY_DIR)/build.log; exit 1; }
	$(POWER_DUTY_DIR)/obj/bench +test=workload +period_ns=0.888 > $(POWER_DUTY_DIR)/workload_eis.log 2>&1 || true
	$(POWER_DUTY_DIR)/obj/bench +test=workload +period_ns=0.800 > $(POWER_DUTY_DIR)/workload_eis_1250.log 2>&1 || true
	python3 runs/power/duty_table.py $(POWER_DUTY_DIR)/workload_eis.log "$(POWER_DUTY_RUN), level eis (0.888 ns)" \
	  $(POWER_DUTY_DIR)/duty_eis.tsv $(POWER_DUTY_DIR)/duty_eis.rst
	python3 runs/power/duty_table.py $(POWER_DUTY_DIR)/workload_eis_1250.log "$(POWER_DUTY_RUN), level eis_1250 (0.800 ns)" \
	  $(POWER_DUTY_DIR)/duty_eis_1250.tsv $(POWER_DUTY_DIR)/duty_eis_1250.rst

# Full-frame counts
# The run takes about 9 minutes per period. The encoder beats differ from the model on this
# elaboration, so only the counts are used.
.PHONY: power-duty-fullframe
power-duty-fullframe: power-duty $(FULLFRAME_DIR)/tiles.hex
	$(POWER_DUTY_DIR)/obj/bench +test=fullframe +tiles=$(FULLFRAME_DIR)/tiles.hex +period_ns=0.888 \
	  > $(POWER_DUTY_DIR)/fullframe_eis.log 2>&1 || true
	$(POWER_DUTY_DIR)/obj/bench +test=fullframe +tiles=$(FULLFRAME_DIR)/tiles.hex +period_ns=0.800 \
	  > $(POWER_DUTY_DIR)/fullframe_eis_1250.log 2>&1 || true
	@for l in eis eis_1250; do grep -q '^DUTY ' $(POWER_DUTY_DIR)/fullframe_$$l.log \
	  || { echo "power-duty-fullframe: no DUTY line in $(POWER_DUTY_DIR)/fullframe_$$l.log"; exit 1; }; done
