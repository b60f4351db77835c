# BUILD SETTINGS
BUILD ?= build
THREADS ?= 8
export EIS_THREADS = $(THREADS)

.PHONY: all test help docs-check final-checks signoff signoff-inputs release release-excerpts results readme-picture test-1250
all: test

# DOCUMENTS AND TESTS
DOCS := $(addprefix doc/,specification.rst interface.rst design_review.rst integration.rst units.rst status.rst) \
        $(wildcard doc/spec/*.rst tb/README.rst tools/README.rst tests/*/README.rst runs/README.rst runs/records/*.rst runs/hold/*.rst)
docs-check:
	@for f in $(DOCS); do \
	  python3 -m docutils --halt=warning $$f /dev/null || { echo "docs-check: $$f does not parse"; exit 1; }; done
	@echo "docs-check: all $(words $(DOCS)) documents parse"
test: docs-check test-1250 survivors-check survivors-proof rtl-proofs gate-proofs rsmp-interp-compare rfetch-req-rules

# Speed grade checks
test-1250:
	signoff run signoff/eis_1250.toml --only lock,design,bench --out $(BUILD)/signoff-function-1250

include tools/tools.mk
include tb/bench.mk
# This rule overrides the index bench's recipe in tb/bench.mk, so make warns. The locked file list
# tb/unit/index_tb.f lacks the clock-gate wrapper and its cell model, which are added here.
$(INDEX_DIR)/obj/index: tb/unit/index_tb.sv rtl/eis_rsmp_out.v rtl/eis_rfetch_req.v rtl/eis_clk_gate.v \
                        $(BENCH_DIR)/models/ICGx1_ASAP7_75t_L.v
	@mkdir -p $(INDEX_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(INDEX_DIR)/obj --top-module index_tb -f tb/unit/index_tb.f \
	  rtl/eis_clk_gate.v $(BENCH_DIR)/models/ICGx1_ASAP7_75t_L.v -o index \
	  > $(INDEX_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(INDEX_DIR)/build.log; exit 1; }
include tests/fourstate/fourstate.mk
include tests/survivors/survivors.mk
include tests/proofs/proofs.mk
include runs/power/duty.mk
include runs/power/power.mk
include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/hold.mk
include flow/spares.mk
include flow/metal_eco.mk

# SIGN-OFF
SIGNOFF_ARGS ?= -j 8
# Checks of the hand-off layout
final-checks: final
	$(MAKE) equiv-final
	$(MAKE) scan-flush clock-report util-report REPORT_STAGE=$(BUILD)/backend/eco/eco REPORT_RC=extract
	$(MAKE) views
	$(MAKE) view-check
	$(MAKE) spare-report revision-check

# Levels are signed off one at a time by default. SIGNOFF_LEVELS_AT_ONCE=2 runs both where memory
# allows, but never with --record, because both runs would rewrite runs/signoff.csv.
LEVELS := eis eis_1250
SIGNOFF_LEVELS_AT_ONCE ?= 1

signoff: signoff-inputs
	$(MAKE) -j $(SIGNOFF_LEVELS_AT_ONCE) $(addprefix signoff-level-,$(LEVELS))

signoff-inputs: power-sources-check pin-table-check final final-checks fourstate-rtl fourstate-final fourstate-fault

# One level
signoff-level-%:
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$*

# RELEASE

# Each level's lane runs its --record run, which writes the level's rows of runs/signoff.csv, then
# its --release run. The two lanes run side by side, each with SIGNOFF_ARGS, so that no more than
# two runs share the memory (four at once were stopped by the kernel for memory). A run rewrites the
# whole file as it ends, so two runs ending in the same second could lose one row: read the file's
# diff after a release. Verdicts: runs/signoff/LEVEL/.
release: signoff-inputs
	$(MAKE) -j 2 $(addprefix release-lane-,$(LEVELS))
	$(MAKE) release-excerpts

# Excerpts of the --record runs into runs/signoff/ and the README picture
release-excerpts:
	$(MAKE) signoff-excerpt SIGNOFF_ARGS="--record $(SIGNOFF_ARGS)"
	$(MAKE) readme-picture

release-lane-%:
	signoff run signoff/$*.toml --record $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$*
	$(MAKE) release-level-$*

release-level-%:
	signoff run signoff/$*.toml --release $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release_$*
	@mkdir -p $(BUILD)/backend/excerpt/release_$* runs/signoff/$*
	python3 flow/signoff_excerpt.py $(BUILD)/signoff/release_$* --level $* \
	  --command "signoff run signoff/$*.toml --release $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release_$*" \
	  --out $(BUILD)/backend/excerpt/release_$*
	cp $(BUILD)/backend/excerpt/release_$*/verdict.txt runs/signoff/$*/release_verdict.txt

# ALL RESULTS

# Adding --record to SIGNOFF_ARGS also rewrites runs/signoff.csv.
results: final views view-check equiv equiv-final signoff power-shift
	$(MAKE) signoff-excerpt
	$(MAKE) readme-picture
	$(MAKE) hold-table HOLD_OUT=$(BUILD)/hold/handoff

# README picture
readme-picture: runs/signoff/layout.png
	convert runs/signoff/layout.png -resize 640x -colors 64 -strip -define png:exclude-chunks=date,time runs/signoff/layout_small.png
	grep -q '^layout_small.png' runs/signoff/layout.txt || echo "layout_small.png: the same picture scaled to 640 pixels wide with 64 colours by ImageMagick (make readme-picture), for the README." >> runs/signoff/layout.txt

# HELP
help:
	@echo "make test            docs-check and bench, then sign-off's design, bench, coverage and mutants checks"
	@echo "make docs-check      the specification documents parse without a warning"
	@echo "make tools-check     the tools that make test needs are installed (tools/tools.mk)"
	@echo "make bench           the top-level bench in Verilator, every run of design.json (build/bench/run.NAME.log)"
	@echo "make bench-4state    the same runs in the four-state simulator (build/bench/4state.NAME.log)"
	@echo "make cases           regenerate tests/cases/top/ from the chain model (model/gen_top_cases.py)"
	@echo "make release         the inputs of make signoff, then per level --record, then --release (runs/signoff/LEVEL/release_verdict.txt), then make release-excerpts"
	@echo "make fullframe       two whole 3840 x 2160 frames at the register defaults, outside CI (tb/README.rst; about 10 minutes)"
	@echo "make scene-check     the bench's scene functions against model/scene.py"
	@echo "make synth           synthesis against the 800 ps constraints, whose netlist both levels use: build/flow/synth/eis_top.v (SAD_COLS=N overrides the RTL's)"
	@echo "make floorplan       outline, macros, pins, taps: build/flow/floorplan/"
	@echo "make pdn             power grid and bump map: build/flow/pdn/"
	@echo "make scan            scan swap: build/flow/scan/"
	@echo "make place           placement, scan stitch, repair: build/flow/place/"
	@echo "make place-netlist   the placed netlist without taps: build/flow/place/place.v"
	@echo "make place-excerpt   early sign-off, then the placement excerpts in runs/place/ (flow/excerpt.sh)"
	@echo "make early           sign-off --early on the placement, both modes, each level (build/signoff/LEVEL.early)"
	@echo "make picture         PNG of the placement: build/flow/place/place.png"
	@echo "make power-sources   copy the bump map's feed points to signoff/eis.power.toml"
	@echo "make clock           clock trees and repair: build/backend/clock/"
	@echo "make backend-route   global and detailed routing, fill, GDS: build/backend/route/"
	@echo "make eco             last fixes on the routed layout: build/backend/eco/"
	@echo "make final           the hand-off layout: build/backend/final/eis_top.{odb,def,gds,v,spef}"
	@echo "make clock-report    insertion and skew by sink group at SS, TT and FF, and the one-cycle macro paths (of REPORT_STAGE)"
	@echo "make clock-report-bad the clock report must fail on each of its bad inputs (tests/cases/clock_report/)"
	@echo "make util-report     utilisation, hold-buffer and SLVT shares (of REPORT_STAGE)"
	@echo "make hold-table      every hold buffer traced to its end, branch and slack before repair: HOLD_OUT/hold_table.rst (BUILD's final layout)"
	@echo "make hold-table-bad  the hold-buffer table must fail on each of its bad inputs (tests/cases/hold_table/)"
	@echo "make power-shift     power estimate in scan shift mode at TT on the ECO stage (build/backend/eco/power_shift_TT.rpt)"
	@echo "make pin-table       write the integration notes' pin table from the placement (pin-table-check compares it)"
	@echo "make scan-flush      chain flush test on REPORT_STAGE's netlist (tests/scan_flush/)"
	@echo "make backend-checks  the project's back-end checks on bad inputs: each must fail"
	@echo "make equiv           equivalence of the synthesised netlist with the RTL (build/equiv/synth)"
	@echo "make equiv-place     equivalence of the placed netlist, functional mode (build/equiv/place)"
	@echo "make equiv-final     equivalence of the hand-off netlist, functional mode (build/equiv/final)"
	@echo "make equiv-fault     the equivalence check must fail on the placed netlist with a planted fault"
	@echo "make revision-netlist the revision's eight tie cells in the synthesised netlist give 0x01, each read by its bit"
	@echo "make revision-netlist-bad the revision check must pass its good case and fail each bad one (tests/cases/revision/)"
	@echo "make views           hand-off views in build/views: GDS, DEF, LEF, netlist, SPEF, Liberty and SDC by mode and corner, README.txt, MANIFEST.txt"
	@echo "make view-check      each Liberty view and hand-off SDC against the flat final layout, by port group (build/views/check)"
	@echo "make view-check-bad  the view checks must fail on views with one arc changed (tests/cases/views/)"
	@echo "make fourstate-rtl   control outputs known after each reset alone, RTL (tests/fourstate/)"
	@echo "make fourstate-final the same on the hand-off netlist, with a transfer comparison against the RTL"
	@echo "make fourstate-fault the four-state bench must fail on a planted bad input"
	@echo "make place-checks    constraints, macro placement and supplies of the placed design: func at 888 and 800 ps, shift"
	@echo "make targets-check   the placed design held to the floorplan and scan targets"
	@echo "make power-sources-check  the committed bump map equals the one the power-grid step writes"
	@echo "make checks-bad      each of the checks above must fail on its bad inputs"
	@echo "make spare-report    spare cells of the hand-off layout by type and cluster, distances, share (build/backend/final/spare_report.txt)"
	@echo "make spare-report-bad the spare report must fail on each of its bad inputs (tests/cases/spares/)"
	@echo "make revision-check  each revision bit's tie drives its net, its opposite tie beside it (REVISION_VERSION, default 0x01)"
	@echo "make revision-check-bad the revision check must fail on each of its bad inputs (tests/cases/revision_layout/)"
	@echo "make metal-eco METAL_ECO_FIX=F  a metal-only fix on M1-M3 of the hand-off layout, all else held (flow/metal_eco.mk): build/metal_eco/"
	@echo "make metal-eco-check-bad        the metal-only ECO's comparison with its start on its cases (tests/cases/metal_eco/)"
	@echo "make release-excerpts the base levels' excerpts and the README picture, after the --record runs"
	@echo "make ci              what CI runs: make test, and beside it the flow to placement with its checks, equivalence of the placed netlist and early sign-off (CI_JOBS jobs each)"
	@echo "make final-checks    equivalence, scan flush, clock report and utilisation of the hand-off layout"
	@echo "make signoff         bump-map check, final-checks, the four-state runs, then the whole sign-off of each level"
	@echo "make signoff-level-L the whole sign-off of level L alone (build/signoff/L)"
	@echo "make test-1250       the 1.25 GHz grade's lock, design and bench checks"
	@echo "make signoff-excerpt excerpts of both levels' sign-off runs in runs/signoff/ (LEVEL/ each, the shared reports, spare report, revision check and picture)"
	@echo "make results         every result from the committed files (flow, views, equivalence, sign-off, runs/)"
	@echo "make readme-picture  the README's small layout picture"
	@echo "REPORT_STAGE defaults to the clock stage; REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract reads the ECO stage."
