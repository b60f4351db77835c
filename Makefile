# Revelstoke-EIS: top-level make file.
# The tools and their options live in tools/tools.mk, the bench targets in tb/bench.mk and the
# implementation flow in flow/flow.mk.
# build/ holds every result; each stage saves its database there.

BUILD ?= build
THREADS ?= 8

.PHONY: all test help docs-check signoff results readme-picture
all: test

# The specification documents must parse without a warning.
docs-check:
	cd doc && for f in specification interface design_review integration units; do \
	  python3 -m docutils --halt=warning $$f.rst /dev/null || { echo "docs-check: $$f.rst does not parse"; exit 1; }; done
	@echo "docs-check: all documents parse"
test: docs-check

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include flow/backend.mk

# The whole sign-off of the layout that the flow built (one run at a time on this machine).
SIGNOFF_ARGS ?= -j 8
signoff: final
	signoff run signoff/eis.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/eis

# Every result from the committed files: the flow from synthesis to the hand-off layout, the views,
# the equivalence proofs, the whole sign-off, and the excerpts under runs/ (make results
# SIGNOFF_ARGS="-j 8 --record" also rewrites runs/signoff.csv).
results: final views equiv equiv-final signoff
	$(MAKE) signoff-excerpt SIGNOFF_CMD="signoff run signoff/eis.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/eis"
	$(MAKE) readme-picture

# The README's small layout picture, scaled from the routed picture by ImageMagick (generated).
readme-picture: runs/signoff/layout.png
	convert runs/signoff/layout.png -resize 640x -colors 64 -strip -define png:exclude-chunks=date,time runs/signoff/layout_small.png
	grep -q '^layout_small.png' runs/signoff/layout.txt || echo "layout_small.png: the same picture scaled to 640 pixels wide with 64 colours by ImageMagick (make readme-picture), for the README." >> runs/signoff/layout.txt

help:
	@echo "make test      bench runs, then signoff design, bench, coverage and mutants"
	@echo "make synth     synthesis at 0.888 ns"
	@echo "make place     floorplan, power grid, scan swap and placement"
	@echo "make final     clock tree, routing, ECO: the hand-off layout in build/backend/final"
	@echo "make views     hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) in build/views"
	@echo "make signoff   the whole sign-off of the final layout"
	@echo "make results   every result from the committed files (flow, views, equivalence, sign-off, runs/)"
