# RTL PROOFS

# Every other tests/proofs/*.mk adds its targets and the passing ones to rtl-proofs.
PROOFS_DIR := $(BUILD)/proofs

.PHONY: rtl-proofs
rtl-proofs:
	@echo "rtl-proofs: passes"

include $(filter-out tests/proofs/proofs.mk,$(wildcard tests/proofs/*.mk))

# CLOCK GATE PROOFS
.PHONY: gate-proofs
gate-proofs: $(GATE_PROOFS)
	@[ -n "$(GATE_PROOFS)" ] || { echo "gate-proofs: no proof listed"; exit 1; }
	@echo "gate-proofs: passes ($(words $(GATE_PROOFS)) proofs: $(GATE_PROOFS))"
