# Revelstoke-EIS: top-level make file.
# The bench targets live in tb/bench.mk and the implementation flow in flow/flow.mk.
# build/ holds every result; each stage saves its database there.

BUILD ?= build
THREADS ?= 8

.PHONY: all test help docs-check
all: test

# The specification documents must parse without a warning.
docs-check:
	cd doc && for f in specification interface design_review integration units; do \
	  python3 -m docutils --halt=warning $$f.rst /dev/null || { echo "docs-check: $$f.rst does not parse"; exit 1; }; done
	@echo "docs-check: all documents parse"
test: docs-check

include tb/bench.mk
include flow/flow.mk
include flow/backend.mk

help:
	@echo "make test      bench runs, then signoff design, bench, coverage and mutants"
	@echo "make synth     synthesis at 0.888 ns"
	@echo "make place     floorplan, power grid, scan swap and placement"
