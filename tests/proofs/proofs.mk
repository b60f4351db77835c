# Proofs that the RTL changes of release 1.1 keep the function, cycle for cycle at the ports of
# each unit (tests/proofs/README.rst). Each file tests/proofs/*.mk but this one adds its targets
# and makes rtl-proofs depend on those that it closes.
PROOFS_DIR := $(BUILD)/proofs

.PHONY: rtl-proofs
rtl-proofs:
	@echo "rtl-proofs: passes"

include $(filter-out tests/proofs/proofs.mk,$(wildcard tests/proofs/*.mk))
