# Spare cells and the revision ties in the layout: the spare report and the revision check on the
# hand-off layout, and each on its bad inputs (tests/cases/spares/, tests/cases/revision_layout/).

# The layout that both read: the hand-off DEF that make final wrote (no prerequisite, so that a run
# of sign-off reading the same files is never disturbed by a new copy; a missing DEF fails).
SPARE_DEF ?= $(FINAL_DIR)/eis_top.def
# The version byte that the revision ties must give (the ID register's 0x01 in this release).
REVISION_VERSION ?= 0x01

.PHONY: spare-report spare-report-bad spare-report-cases revision-check revision-check-bad revision-check-cases

# The spares by type and by cluster, the largest distance from a logic cell to the nearest spare of
# each type, the share of the logic cells, the largest move since the placement; fails on a cluster
# without a type of the mix, a floating spare input, a spare output that drives anything, a spare
# flop off core_clk's tree, or a spare of the placement missing from the layout.
spare-report:
	python3 flow/spare_report.py $(SPARE_DEF) --cell-count $(FLOW_DIR)/synth/cell_count.txt \
	  --placed $(FLOW_DIR)/place/place.def --out $(dir $(SPARE_DEF))spare_report.txt

# Each bad input must fail with its message, and the good excerpt must pass.
spare-report-bad:
	python3 flow/spare_report.py --cases tests/cases/spares/cases.tsv

# Writes the DEF excerpts of the spare report's cases again (from flow/spares.tcl's mix).
spare-report-cases:
	python3 tests/cases/spares/gen_cases.py

# Each revision bit's tie of the version's value drives its net, with the opposite tie beside it.
revision-check:
	python3 flow/revision_check.py $(SPARE_DEF) --version $(REVISION_VERSION) \
	  --out $(dir $(SPARE_DEF))revision_check.txt

revision-check-bad:
	python3 flow/revision_check.py --cases tests/cases/revision_layout/cases.tsv

revision-check-cases:
	python3 tests/cases/revision_layout/gen_cases.py
