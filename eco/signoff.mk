# ECO SIGN-OFF

# ECO_RESULT and ECO_VERSION come from eco/layout.mk.
ECO_LAYOUT_STEM = $(ECO_RESULT)/metal_eco
ECO_SYNTH_NETLIST := $(BUILD)/eco/synth/eis_top.v
ECO_CHECKS_DIR := $(BUILD)/eco/checks

.PHONY: eco-build eco-revision-check eco-signoff eco-views eco-view-check eco-fix-paths

# Patched copy, its synthesis, metal-only layout
eco-build:
	$(MAKE) eco-copy
	$(MAKE) eco-synth
	$(MAKE) eco-layout

# The version byte is read twice: from the ties that synthesis of the patched RTL chose, and from
# the tie that drives each bit's net in the fixed layout.
eco-revision-check:
	$(MAKE) revision-netlist REVISION_NETLIST=$(ECO_SYNTH_NETLIST) REVISION_VERSION=$(ECO_VERSION) CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) revision-check SPARE_DEF=$(ECO_LAYOUT_STEM).def REVISION_VERSION=$(ECO_VERSION)

# Both levels, each into its own folder
eco-signoff: eco-build
	$(MAKE) eco-revision-check
	$(MAKE) -j $(SIGNOFF_LEVELS_AT_ONCE) $(addprefix eco-signoff-level-,$(LEVELS))

eco-signoff-level-%:
	signoff run eco/$*.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/eco_$*

# Release bars of one level
eco-release-level-%:
	signoff run eco/$*.toml --release $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release_eco_$*
	@mkdir -p $(BUILD)/backend/excerpt/release_eco_$* runs/signoff/eco_$*
	python3 flow/signoff_excerpt.py $(BUILD)/signoff/release_eco_$* --level $* --config eco/$*.toml \
	  --command "signoff run eco/$*.toml --release $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release_eco_$*" \
	  --out $(BUILD)/backend/excerpt/release_eco_$*
	cp $(BUILD)/backend/excerpt/release_eco_$*/verdict.txt runs/signoff/eco_$*/release_verdict.txt

# HAND-OFF VIEWS OF THE FIXED DIE

ECO_VIEWS_DIR := $(BUILD)/eco/views
ECO_VIEW_ARGS = VIEW_STEM=$(ECO_LAYOUT_STEM) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  VIEW_SOURCE="the metal-only ECO's layout ($(ECO_LAYOUT_STEM).odb) with its extracted parasitics ($(ECO_LAYOUT_STEM).spef)"

eco-views:
	@for f in odb def gds v spef; do \
	  test -f $(ECO_LAYOUT_STEM).$$f || { echo "eco-views: missing $(ECO_LAYOUT_STEM).$$f (make eco-layout)"; exit 1; }; done
	$(MAKE) views $(ECO_VIEW_ARGS)

eco-view-check: eco-views
	$(MAKE) view-check $(ECO_VIEW_ARGS)

# FIX PATHS

# Setup and hold of the fix's paths, read from the timing of both ECO configurations' sign-off runs
eco-fix-paths:
	python3 eco/fix_paths.py eis=$(BUILD)/signoff/eco_eis eis_1250=$(BUILD)/signoff/eco_eis_1250
