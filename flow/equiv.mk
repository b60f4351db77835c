# Revelstoke-EIS equivalence checks, included by flow/backend.mk.
#
#   make equiv           the synthesised netlist against the RTL           build/equiv/synth/
#   make equiv-final     the hand-off netlist (scan chains stitched, routed) against the RTL, in
#                        functional mode (scan_en held at 0, scan outputs left out)  build/equiv/final/
#   make equiv-fault     the check of the check: the synthesised netlist with one AND2x2 made an
#                        OR2x2 must fail the proof              build/equiv/fault/
#
# $(EQUIV) (tools/tools.mk) writes the reference and the job and runs the proof, with the hints that
# synthesis writes beside the netlist. Its exit code: 0 the netlist equals the RTL, 1 a difference,
# 2 no answer, 3 and up a refused input or a tool that could not run; only 0 passes.

EQ_DIR := $(BUILD)/equiv
EQ_HINTS := $(FLOW_DIR)/synth/$(SYNTH_HINTS)

.PHONY: equiv equiv-final equiv-fault

equiv: $(FLOW_DIR)/synth/eis_top.v
	$(EQUIV) $(EQ_DIR)/synth $(FLOW_DIR)/synth/eis_top.v $(EQ_HINTS)

equiv-final: $(FLOW_DIR)/synth/eis_top.v $(ECO_DIR)/eco.odb
	$(EQUIV) $(EQ_DIR)/final $(ECO_DIR)/eco.v $(EQ_HINTS) scan

# Passes only if the check finds the planted difference (exit 1).
equiv-fault: $(FLOW_DIR)/synth/eis_top.v
	@rc=0; $(EQUIV) $(EQ_DIR)/fault $(FLOW_DIR)/synth/eis_top.v $(EQ_HINTS) fault || rc=$$?; \
	cat $(EQ_DIR)/fault/fault.txt; \
	if [ $$rc -eq 1 ]; then echo "equiv-fault: the planted fault was found (exit 1): the check fails on a bad netlist"; \
	else echo "equiv-fault: the equivalence check exited $$rc on the planted fault, not 1"; exit 1; fi
