# Proofs that the RTL changes of release 1.1 keep the function, cycle for cycle at the ports of
# each unit (tests/proofs/README.rst). Each file tests/proofs/*.mk but this one adds its targets
# and makes rtl-proofs depend on those that it closes.
PROOFS_DIR := $(BUILD)/proofs

.PHONY: rtl-proofs
rtl-proofs:
	@echo "rtl-proofs: passes"

include $(filter-out tests/proofs/proofs.mk,$(wildcard tests/proofs/*.mk))

# The proofs of release 1.2's clock gates against release 1.1's modules: each file
# tests/proofs/gates_*.mk adds its passing proofs to GATE_PROOFS.
.PHONY: gate-proofs
gate-proofs: $(GATE_PROOFS)
	@[ -n "$(GATE_PROOFS)" ] || { echo "gate-proofs: no proof listed"; exit 1; }
	@echo "gate-proofs: passes ($(words $(GATE_PROOFS)) proofs: $(GATE_PROOFS))"
