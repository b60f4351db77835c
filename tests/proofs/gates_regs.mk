# CONTROL AND FRONT CLOCK GATES

# The target rewrites the miter and fails when it differs from the committed file.
GATES_R11_DIR := tests/cases/proofs/release_1.1

# Proof and its bad cases
# ADDED FILES are modules that the reference copy lacks, read on the new side only. REFERENCE
# PATCHES (argument 7) carry function changes made after release 1.1 into the reference copy.
define gates_ctl_proof
	@d=$(PROOFS_DIR)/gates_$(1); rm -rf $$d; mkdir -p $$d; fail=0; start=$$(date +%s); \
	for t in yosys python3 patch timeout; do command -v $$t > /dev/null || { echo "gates-$(1)-proof: $$t not found"; exit 1; }; done; \
	for f in tests/proofs/gates_$(1)_equiv.sv $(foreach p,$(3),tests/cases/proofs/$(p)) $(foreach f,$(2),rtl/$(f).v $(GATES_R11_DIR)/$(f).v) $(foreach f,$(6),rtl/$(f).v); do \
	  [ -f $$f ] || { echo "gates-$(1)-proof: $$f missing"; exit 1; }; done; \
	mkdir -p $$d/ref; for f in $(2); do cp $(GATES_R11_DIR)/$$f.v $$d/ref/; done; \
	for p in $(7); do patch -s -p1 -d $$d/ref --fuzz=0 < tests/cases/proofs/$$p || { echo "gates-$(1)-proof: $$p does not apply to the reference"; exit 1; }; done; \
	python3 tests/proofs/gates_as_enables.py $$d/new.v _new $(foreach f,$(2) $(6),rtl/$(f).v) > $$d/copies.log \
	  && python3 tests/proofs/gates_as_enables.py $$d/old.v _old $(foreach f,$(2),$$d/ref/$(f).v) >> $$d/copies.log \
	  || { echo "gates-$(1)-proof: the copies cannot be made ($$(tail -1 $$d/copies.log))"; exit 1; }; \
	bads=""; n=0; for p in $(3); do n=$$((n + 1)); b=bad$$n; bads="$$bads $$b"; mkdir -p $$d/$$b/rtl; cp -r rtl/. $$d/$$b/rtl; \
	  patch -s -p1 -d $$d/$$b < tests/cases/proofs/$$p || { echo "gates-$(1)-proof: $$p does not apply"; exit 1; }; \
	  changed=0; for f in $(2); do cmp -s rtl/$$f.v $$d/$$b/rtl/$$f.v || changed=1; done; \
	  [ $$changed = 1 ] || { echo "gates-$(1)-proof: $$p changes none of the unit's files"; exit 1; }; \
	  python3 tests/proofs/gates_as_enables.py $$d/$$b.v _new $(foreach f,$(2) $(6),$$d/$$b/rtl/$(f).v) >> $$d/copies.log \
	    || { echo "gates-$(1)-proof: the copy of $$p cannot be made ($$(tail -1 $$d/copies.log))"; exit 1; }; \
	done; \
	for v in new old $$bads; do s=_new; [ $$v = old ] && s=_old; \
	  sed -E -i '/^\s*always @\(posedge clk\) assert \(.*;\s*$$/d' $$d/$$v.v; \
	  ! grep -v '^\s*//' $$d/$$v.v | grep -q -w assert || { echo "gates-$(1)-proof: $$d/$$v.v: an assertion that is not a one-line statement"; exit 1; }; \
	  yosys -q -l $$d/$$v.copy.log -p "read_verilog -sv $$d/$$v.v; hierarchy -top eis_$(1)$$s; proc; memory; flatten; \
	    hierarchy -top eis_$(1)$$s; chformal -remove; opt_clean; select -assert-none t:\$$mem* t:\$$meminit*; \
	    write_json $$d/$$v.unit.json; expose -dff; write_json $$d/$$v.json; write_rtlil $$d/$$v.il" > /dev/null 2>&1 \
	  || { echo "gates-$(1)-proof: the copy $$v cannot be read ($$d/$$v.copy.log)"; exit 1; }; \
	done; \
	for v in new $$bads; do \
	  python3 tests/proofs/gates_regs_miter.py gates_$(1)_equiv $$d/$$v.miter.sv $$d/$$v $$d/old $(4) > $$d/$$v.miter.log \
	    || { echo "gates-$(1)-proof: the miter of $$v cannot be written ($$(tail -1 $$d/$$v.miter.log))"; exit 1; }; \
	done; \
	cmp -s $$d/new.miter.sv tests/proofs/gates_$(1)_equiv.sv || { echo "gates-$(1)-proof: tests/proofs/gates_$(1)_equiv.sv differs from the miter written from rtl/ ($$d/new.miter.sv; make gates-$(1)-miter writes it)"; exit 1; }; \
	for v in new $$bads; do \
	  timeout $(PROOFS_TIMEOUT) yosys -q -l $$d/$$v.log -p "read_rtlil $$d/$$v.il; read_rtlil $$d/old.il; read_verilog -formal $$d/$$v.miter.sv; \
	    hierarchy -top gates_$(1)_equiv; proc; flatten; chformal -lower; opt_clean; $(PROOFS_SAT) $(5) gates_$(1)_equiv" > /dev/null 2>&1; \
	  echo $$? > $$d/$$v.rc; \
	done; \
	if [ "$$(cat $$d/new.rc)" = 0 ] && grep -q 'Induction step proven: SUCCESS!' $$d/new.log; then \
	  echo "gates-$(1)-proof: proved, induction length $$(grep -o '^\[induction step [0-9]*\]' $$d/new.log | tail -1 | tr -dc 0-9): $$(sed 's/^gates_miter: [^:]*: //' $$d/new.miter.log) ($$d/new.log)"; \
	elif [ "$$(cat $$d/new.rc)" = 124 ]; then echo "gates-$(1)-proof: undecided: no answer in $(PROOFS_TIMEOUT) s ($$d/new.log)"; fail=1; \
	else echo "gates-$(1)-proof: not proved (exit $$(cat $$d/new.rc), $$d/new.log)"; fail=1; fi; \
	n=0; for p in $(3); do n=$$((n + 1)); b=bad$$n; \
	  if [ "$$(cat $$d/$$b.rc)" != 0 ] && [ "$$(cat $$d/$$b.rc)" != 124 ] && grep -q 'model found for base case' $$d/$$b.log; then \
	    echo "gates-$(1)-proof: bad case $$p: the proof fails, as it must: a model of base case $$(grep -o '^\[base case [0-9]*\]' $$d/$$b.log | tail -1 | tr -dc 0-9) (a run of that many cycles from the start of zeros)"; \
	  else echo "gates-$(1)-proof: bad case $$p: the proof does not fail with a model of the base case (exit $$(cat $$d/$$b.rc), $$d/$$b.log)"; fail=1; fi; \
	done; \
	echo "gates-$(1)-proof: $$(( $$(date +%s) - start )) s"; \
	if [ $$fail = 1 ]; then echo "gates-$(1)-proof: fails"; exit 1; else echo "gates-$(1)-proof: passes"; fi
endef

# Miter writer
define gates_ctl_miter
	@d=$(PROOFS_DIR)/gates_$(1)_miter; rm -rf $$d; mkdir -p $$d; \
	python3 tests/proofs/gates_as_enables.py $$d/new.v _new $(foreach f,$(2) $(4),rtl/$(f).v) > /dev/null \
	  && python3 tests/proofs/gates_as_enables.py $$d/old.v _old $(foreach f,$(2),$(GATES_R11_DIR)/$(f).v) > /dev/null || exit 1; \
	for v in new old; do s=_$$v; \
	  sed -E -i '/^\s*always @\(posedge clk\) assert \(.*;\s*$$/d' $$d/$$v.v; \
	  yosys -q -l $$d/$$v.copy.log -p "read_verilog -sv $$d/$$v.v; hierarchy -top eis_$(1)$$s; proc; memory; flatten; \
	    hierarchy -top eis_$(1)$$s; chformal -remove; opt_clean; write_json $$d/$$v.unit.json; expose -dff; write_json $$d/$$v.json" \
	    > /dev/null 2>&1 || { echo "gates-$(1)-miter: the copy $$v cannot be read ($$d/$$v.copy.log)"; exit 1; }; \
	done; \
	python3 tests/proofs/gates_regs_miter.py gates_$(1)_equiv tests/proofs/gates_$(1)_equiv.sv $$d/new $$d/old $(3)
endef

GATES_REGS_FILES := eis_regs eis_sync
# The proof reads the wrapper's constant form, because EIS_KIT_TIES is not defined.
GATES_REGS_ADDED := eis_revision

.PHONY: gates-regs-proof gates-regs-miter

# Register file gates
gates-regs-proof:
	$(call gates_ctl_proof,regs,$(GATES_REGS_FILES),gates_regs_est_reset.patch,,,$(GATES_REGS_ADDED),reference_version.patch)

gates-regs-miter:
	$(call gates_ctl_miter,regs,$(GATES_REGS_FILES),,$(GATES_REGS_ADDED))

GATE_PROOFS += gates-regs-proof
