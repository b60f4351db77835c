# The four-state bench's simulator runs (tests/fourstate/fourstate.mk): $(call FOURSTATE_SIM,FILES.f,SEED).
FOURSTATE_SIM = poppy sim -f $(1) --top fourstate_tb --threads $(FOURSTATE_THREADS) --timescale 1ns/1ps --seed $(2) +seed=$(2)
# On a netlist with the kit's cell models: specify blocks left out, zero delay.
FOURSTATE_SIM_GATE = $(call FOURSTATE_SIM,$(1),$(2)) -nospecify
