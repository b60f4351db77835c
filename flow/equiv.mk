EQ_DIR := $(BUILD)/equiv
EQ_HINTS := $(FLOW_DIR)/synth/$(SYNTH_HINTS)
PLACE_NETLIST := $(FLOW_DIR)/place/place.v

.PHONY: equiv equiv-place equiv-final equiv-fault place-netlist

# Synthesized netlist
equiv: $(FLOW_DIR)/synth/eis_top.v
	$(EQUIV) $(EQ_DIR)/synth $(FLOW_DIR)/synth/eis_top.v $(EQ_HINTS)

# Placed netlist, functional mode
place-netlist: $(PLACE_NETLIST)
$(PLACE_NETLIST): $(FLOW_DIR)/place/place.odb flow/place_netlist.tcl
	EIS_IN=$(FLOW_DIR)/place/place.odb EIS_OUT=$@ $(PNR_ONE) flow/place_netlist.tcl > $(@D)/place_netlist.log 2>&1 \
	  || { tail -20 $(@D)/place_netlist.log; exit 1; }

equiv-place: $(FLOW_DIR)/synth/eis_top.v $(PLACE_NETLIST)
	$(EQUIV) $(EQ_DIR)/place $(PLACE_NETLIST) $(EQ_HINTS) scan

# Hand-off netlist, functional mode
equiv-final: $(FLOW_DIR)/synth/eis_top.v $(ECO_DIR)/eco.odb
	$(EQUIV) $(EQ_DIR)/final $(ECO_DIR)/eco.v $(EQ_HINTS) scan

# Planted fault must differ
equiv-fault: $(FLOW_DIR)/synth/eis_top.v $(PLACE_NETLIST)
	@rc=0; $(EQUIV) $(EQ_DIR)/fault $(PLACE_NETLIST) $(EQ_HINTS) scan fault || rc=$$?; \
	cat $(EQ_DIR)/fault/fault.txt; \
	if [ $$rc -eq 1 ]; then echo "equiv-fault: the planted fault was found (exit 1): the check fails on a bad netlist"; \
	else echo "equiv-fault: the equivalence check exited $$rc on the planted fault, not 1"; exit 1; fi
