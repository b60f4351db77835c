# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
SYNTH_HINTS := stages
SYNTH_NOTES := FLOW-04[0-2]

# PLACE AND ROUTE
PNR = laypnr -threads $(THREADS) -exit
PNR_REPORT := laypnr -threads 4 -exit
PNR_ONE := laypnr -threads 1 -exit
PNR_HOOKS := tools/pnr.tcl
# Kept out of the layout steps' stamp inputs, so that editing it redoes no layout.
PNR_TIMING_HOOKS := tools/pnr_timing.tcl

# Global route congestion table
PNR_CONGESTION_FIRST := GRT-0096
PNR_CONGESTION_LAST := Total wirelength

# SIMULATION

# The caller of SIM_NETLIST fills in {files}, {top}, {include} and {seed}.
SIM_BENCH := poppy sim -I tb --top eis_tb --threads 4
SIM_NETLIST := poppy sim -f {files} --top {top} -I {include} -nospecify --timescale 1ns/1ps --threads 4 --seed {seed}

# EQUIVALENCE
EQUIV := sh tools/equiv.sh

# TOOL CHECK
TOOLS_NEEDED := verilator yosys poppy signoff gatesyn laypnr eqcheck

.PHONY: tools-check eqcheck eqcheck-place eqcheck-final eqcheck-fault bench-poppy
tools-check:
	@for t in $(TOOLS_NEEDED); do \
	  command -v "$$t" >/dev/null 2>&1 || { echo "CI FAIL: $$t is not installed"; exit 1; }; \
	done
	@echo "tools-check: $(TOOLS_NEEDED) installed"

# Aliases by tool name
eqcheck: equiv
eqcheck-place: equiv-place
eqcheck-final: equiv-final
eqcheck-fault: equiv-fault
bench-poppy: bench-4state

# Four-state bench runs
FOURSTATE_SIM = poppy sim -f $(1) --top fourstate_tb --threads $(FOURSTATE_THREADS) --timescale 1ns/1ps --seed $(2) +seed=$(2)
# Netlist runs at zero delay
FOURSTATE_SIM_GATE = $(call FOURSTATE_SIM,$(1),$(2)) -nospecify
