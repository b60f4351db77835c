EQ_DIR := $(BUILD)/equiv
EQ_HINTS := $(FLOW_DIR)/synth/$(SYNTH_HINTS)

.PHONY: equiv equiv-final equiv-fault

# Synthesized netlist
equiv: $(FLOW_DIR)/synth/eis_top.v
	$(EQUIV) $(EQ_DIR)/synth $(FLOW_DIR)/synth/eis_top.v $(EQ_HINTS)

# Hand-off netlist, functional mode
equiv-final: $(FLOW_DIR)/synth/eis_top.v $(ECO_DIR)/eco.odb
	$(EQUIV) $(EQ_DIR)/final $(ECO_DIR)/eco.v $(EQ_HINTS) scan

# Planted fault must differ
equiv-fault: $(FLOW_DIR)/synth/eis_top.v
	@rc=0; $(EQUIV) $(EQ_DIR)/fault $(FLOW_DIR)/synth/eis_top.v $(EQ_HINTS) fault || rc=$$?; \
	cat $(EQ_DIR)/fault/fault.txt; \
	if [ $$rc -eq 1 ]; then echo "equiv-fault: the planted fault was found (exit 1): the check fails on a bad netlist"; \
	else echo "equiv-fault: the equivalence check exited $$rc on the planted fault, not 1"; exit 1; fi
