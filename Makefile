# Revelstoke-EIS: top-level make file.
# The bench targets live in tb/bench.mk and the implementation flow in flow/flow.mk.
# build/ holds every result; each stage saves its database there.

BUILD ?= build
THREADS ?= 8

.PHONY: all test help
all: test

include tb/bench.mk
include flow/flow.mk
include flow/backend.mk

help:
	@echo "make test      bench runs, then signoff design, bench, coverage and mutants"
	@echo "make synth     synthesis at 0.888 ns"
	@echo "make place     floorplan, power grid, scan swap and placement"
