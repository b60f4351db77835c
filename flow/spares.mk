# The hand-off DEF has no prerequisite, so that a sign-off run reading the same files is never
# disturbed by a new copy. A missing DEF fails.
SPARE_DEF ?= $(FINAL_DIR)/eis_top.def
REVISION_VERSION ?= 0x03

.PHONY: spare-report spare-report-bad spare-report-cases revision-check revision-check-bad revision-check-cases

# SPARE CELLS
spare-report:
	python3 flow/spare_report.py $(SPARE_DEF) --cell-count $(FLOW_DIR)/synth/cell_count.txt \
	  --placed $(FLOW_DIR)/place/place.def --out $(dir $(SPARE_DEF))spare_report.txt

spare-report-bad:
	python3 flow/spare_report.py --cases tests/cases/spares/cases.tsv

# Regenerate spare cases
spare-report-cases:
	python3 tests/cases/spares/gen_cases.py

# REVISION TIES
revision-check:
	python3 flow/revision_check.py $(SPARE_DEF) --version $(REVISION_VERSION) \
	  --out $(dir $(SPARE_DEF))revision_check.txt

revision-check-bad:
	python3 flow/revision_check.py --cases tests/cases/revision_layout/cases.tsv

revision-check-cases:
	python3 tests/cases/revision_layout/gen_cases.py
