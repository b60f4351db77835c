# Revelstoke-EIS equivalence checks (eqcheck), included by flow/backend.mk.
#
#   make eqcheck         the synthesised netlist against the RTL           build/eqcheck/synth/
#   make eqcheck-final   the hand-off netlist (scan chains stitched, routed) against the RTL, in
#                        functional mode (scan_en held at 0, scan outputs left out)  build/eqcheck/final/
#   make eqcheck-fault   the check of the check: the synthesised netlist with one AND2x2 made an
#                        OR2x2 must fail the proof              build/eqcheck/fault/
#
# flow/eqcheck.sh writes the reference (gatesyn ref) and the job, and runs eqcheck with the stages
# that synthesis writes (flow/synth.tcl: synthesize -stages) as hints. Only exit 0 of eqcheck is a
# pass: 1 is a difference, 2 no answer (the budget is 1,800 s), 3 to 5 a refused input or a tool
# that could not run. Each folder keeps job.yaml, run.log, eqcheck.log, report.json and verdict.txt.

EQ_DIR := $(BUILD)/eqcheck
EQ_STAGES := $(FLOW_DIR)/synth/stages

.PHONY: eqcheck eqcheck-final eqcheck-fault

eqcheck: $(FLOW_DIR)/synth/eis_top.v
	sh flow/eqcheck.sh $(EQ_DIR)/synth $(FLOW_DIR)/synth/eis_top.v $(EQ_STAGES)

eqcheck-final: $(FLOW_DIR)/synth/eis_top.v $(ECO_DIR)/eco.odb
	sh flow/eqcheck.sh $(EQ_DIR)/final $(ECO_DIR)/eco.v $(EQ_STAGES) scan

# Passes only if eqcheck finds the planted difference (exit 1).
eqcheck-fault: $(FLOW_DIR)/synth/eis_top.v
	@rc=0; sh flow/eqcheck.sh $(EQ_DIR)/fault $(FLOW_DIR)/synth/eis_top.v $(EQ_STAGES) fault || rc=$$?; \
	cat $(EQ_DIR)/fault/fault.txt; \
	if [ $$rc -eq 1 ]; then echo "eqcheck-fault: the planted fault was found (exit 1): the check fails on a bad netlist"; \
	else echo "eqcheck-fault: eqcheck exited $$rc on the planted fault, not 1"; exit 1; fi
