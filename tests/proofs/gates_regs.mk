# Proofs of the clock gates of release 1.2 in the control and front units (u_regs here; u_frame,
# u_axi and u_blkx in gates_frame.mk, gates_axi.mk and gates_blkx.mk, which use gates_ctl_proof
# below). doc/spec/control.rst (14.5.12) and doc/spec/front.rst (the Clock gates of the block
# extractor and of the AXI read master) tell what each proves.
#
# A proof of unit U compares rtl/'s module with release 1.1's (the committed copies in
# tests/cases/proofs/release_1.1/): both copied by gates_as_enables.py (rtl/'s with every clock
# gate written as the enable that it is in func mode, suffix _new; release 1.1's only renamed,
# suffix _old), the modules' one-line assertions left out (so that the proof holds under any
# inputs, not only those that they allow), each copy read by Yosys, flattened, and every register
# made an output port (expose -dff). The miter
# tests/proofs/gates_U_equiv.sv (written by gates_regs_miter.py; the target writes it again and
# fails when the committed file differs) asserts in every cycle the outputs equal (data outputs
# under their valid) and the registers equal (but the free pipeline's data registers of a step-2
# proof); Yosys's sat proves it by temporal induction from a start of zeros, rst and every other
# input free in every cycle. The target passes only when the induction step succeeds on rtl/,
# and the same proof on rtl/ patched with each of its bad cases tests/cases/proofs/gates_U_*.patch
# finds a model of its base case. It fails when a file or tool is missing, a patch does not apply
# or changes nothing, a copy or the miter cannot be made, or a proof is undecided within
# PROOFS_TIMEOUT (fetch.mk).
GATES_R11_DIR := tests/cases/proofs/release_1.1

# $(call gates_ctl_proof,UNIT,FILES,BAD PATCHES,MITER OPTIONS,SAT OPTIONS,ADDED FILES)
# FILES: the unit's file and the files of the modules under it (without rtl/ and .v); BAD
# PATCHES: one or more files of tests/cases/proofs/, each a bad case of its own; ADDED FILES:
# modules under the unit that release 1.1 did not have, read on rtl/'s side only.
define gates_ctl_proof
	@d=$(PROOFS_DIR)/gates_$(1); rm -rf $$d; mkdir -p $$d; fail=0; start=$$(date +%s); \
	for t in yosys python3 patch timeout; do command -v $$t > /dev/null || { echo "gates-$(1)-proof: $$t not found"; exit 1; }; done; \
	for f in tests/proofs/gates_$(1)_equiv.sv $(foreach p,$(3),tests/cases/proofs/$(p)) $(foreach f,$(2),rtl/$(f).v $(GATES_R11_DIR)/$(f).v) $(foreach f,$(6),rtl/$(f).v); do \
	  [ -f $$f ] || { echo "gates-$(1)-proof: $$f missing"; exit 1; }; done; \
	python3 tests/proofs/gates_as_enables.py $$d/new.v _new $(foreach f,$(2) $(6),rtl/$(f).v) > $$d/copies.log \
	  && python3 tests/proofs/gates_as_enables.py $$d/old.v _old $(foreach f,$(2),$(GATES_R11_DIR)/$(f).v) >> $$d/copies.log \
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

# $(call gates_ctl_miter,UNIT,FILES,MITER OPTIONS,ADDED FILES): write tests/proofs/gates_UNIT_equiv.sv
# from rtl/ (after a change of the unit's registers or ports), through the same copies as the proof.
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
# The revision wrapper of release 1.3 (its constant form: the proof's reader does not define
# EIS_KIT_TIES), on rtl/'s side only.
GATES_REGS_ADDED := eis_revision

.PHONY: gates-regs-proof gates-regs-miter

# u_regs, step 1: the shadow set (u_cg_shadow) and the APB copy of the snapshot (u_cg_snap_p) on
# apb_pclk, the configuration set (u_cg_cfg), the held estimate (u_cg_est) and the core copy of the
# snapshot (u_cg_snap) on core_clk: every output and every register equal in every cycle.
gates-regs-proof:
	$(call gates_ctl_proof,regs,$(GATES_REGS_FILES),gates_regs_est_reset.patch,,,$(GATES_REGS_ADDED))

gates-regs-miter:
	$(call gates_ctl_miter,regs,$(GATES_REGS_FILES),,$(GATES_REGS_ADDED))

GATE_PROOFS += gates-regs-proof
