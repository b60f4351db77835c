# Synthesis: $(SYNTH) OUT_DIR SAD_COLS RTL... writes OUT_DIR/eis_top.v, reports, and the hints of
# the equivalence check in OUT_DIR/$(SYNTH_HINTS); make synth shows the log lines $(SYNTH_NOTES).
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
SYNTH_HINTS := stages
SYNTH_NOTES := FLOW-04[0-2]

# Place and route: $(PNR) SCRIPT runs one layout step (the flow's stages, THREADS threads);
# $(PNR_REPORT) SCRIPT one report or view (four threads); $(PNR_ONE) SCRIPT a check on one thread. The layout scripts reach the tool's own
# commands through the procedures of $(PNR_HOOKS).
PNR = laypnr -threads $(THREADS) -exit
PNR_REPORT := laypnr -threads 4 -exit
PNR_ONE := laypnr -threads 1 -exit
PNR_HOOKS := tools/pnr.tcl
# Hooks of the timing sessions of the views and their check only (not a stamp input of the layout steps).
PNR_TIMING_HOOKS := tools/pnr_timing.tcl

# Simulation in four states. $(SIM_BENCH) FILES... PLUSARGS runs the top-level bench (top eis_tb,
# includes from tb/). SIM_NETLIST runs a gate-level bench; the script that calls it fills in {files}
# (a file list), {top}, {include} (a folder) and {seed}.
SIM_BENCH := poppy sim -I tb --top eis_tb --threads 4
SIM_NETLIST := poppy sim -f {files} --top {top} -I {include} -nospecify --timescale 1ns/1ps --threads 4 --seed {seed}

# Equivalence: $(EQUIV) OUT NETLIST HINTS [scan] [fault] proves NETLIST equal to the RTL in OUT;
# exit 0 equal, 1 a difference, 2 no answer, 3 and up the check could not run.
EQUIV := sh tools/equiv.sh

# The tools that make test needs, each on the PATH; a missing one fails.
TOOLS_NEEDED := verilator yosys poppy signoff gatesyn laypnr eqcheck

.PHONY: tools-check eqcheck eqcheck-final eqcheck-fault bench-poppy
tools-check:
	@for t in $(TOOLS_NEEDED); do \
	  command -v "$$t" >/dev/null 2>&1 || { echo "CI FAIL: $$t is not installed"; exit 1; }; \
	done
	@echo "tools-check: $(TOOLS_NEEDED) installed"

# The targets under the tools' own names.
eqcheck: equiv
eqcheck-final: equiv-final
eqcheck-fault: equiv-fault
bench-poppy: bench-4state

# The four-state bench's simulator runs (tests/fourstate/fourstate.mk): $(call FOURSTATE_SIM,FILES.f,SEED).
FOURSTATE_SIM = poppy sim -f $(1) --top fourstate_tb --threads $(FOURSTATE_THREADS) --timescale 1ns/1ps --seed $(2) +seed=$(2)
# On a netlist with the kit's cell models: specify blocks left out, zero delay.
FOURSTATE_SIM_GATE = $(call FOURSTATE_SIM,$(1),$(2)) -nospecify
