20261221-0930-place-sad12
=========================

Placement at 12 SAD columns, of the signed-off layout.

:Run: ``make place`` at 12 SAD columns: synthesis (stage stamp 09:29 UTC), floorplan, power grid
   and scan swap (09:30 UTC) and placement; ``make early`` (``signoff run signoff/eis.toml --early``
   on the placed DEF, both modes), 09:34 to 09:41 UTC; the excerpts in ``runs/place/`` written at
   09:41 UTC.
:Commit: e99fd89, which holds the excerpts. The source files hashed in the early run's report
   (the two SDC files and ``design.json``) equal those of b5e2e42 and of every later commit.
:Results: - Synthesis: 51,897 standard cells, 51,784 logic cells, 12,549 registers
     (``runs/place/synth_cell_count.txt`` at e99fd89).
   - Floorplan: core 258.88 x 162.00 um = 41,938 um2, starting utilisation 51.9% (log of the
     earlier build, ``flow/floorplan/floorplan.log``, written 09:30 UTC).
   - Placement: setup WNS +70.7 ps, TNS 0.0 ps, hold WNS -2.2 ps (func, SS, before the clock tree
     and the hold repair); 55,436 cells, cell area 9,091.4 um2, SLVT 7.0%
     (``runs/place/place_summary.txt`` at e99fd89).
   - Trial global route: total overflow 0 (H 0, V 0), usage 10.71%; tightest area 119% of what
     detailed routing can fill, 0.3% of the die above 100%; wire length 546,321 um
     (``runs/place/place_congestion.txt`` at e99fd89).
   - Early sign-off: PARTIAL, with lock, placement, sdc, constrained and exceptions passing;
     53,154 timed endpoints (``runs/place/early_signoff.txt`` at e99fd89; log of the earlier build,
     ``signoff/eis.early/report.json``, written 09:41 UTC).
   - DRC count: not run (no routing).
:Decided: It is the placement of the signed-off layout (``20261221-0932-signoff-e99fd89``) and
   replaced the 8-column excerpts in ``runs/place/``. The README (SAD_COLS and the cell count)
   gives the reason for 12 columns: 12 came nearest 50,000 logic cells at the first synthesis
   (49,766) and is still the nearest on the frozen RTL (51,784).
