20261221-0651-place-sad8
========================

First placement, 8 SAD columns.

:Run: The flow through placement (synthesis at 0.888 ns, floorplan, power grid, scan swap,
   placement) at 8 SAD columns: ``make place`` at 06:51 UTC redid the placement on the standing
   earlier stages, and a clean rebuild of all these stages into a folder of its own at 06:57 UTC
   gave the same figures. ``make early`` (``signoff run signoff/eis.toml --early`` on the placed
   DEF, both modes) at 07:45 UTC, and the excerpts in ``runs/place/`` written at 07:45 UTC.
:Commit: d749db0, which holds the excerpts and the flow through placement. The RTL that was
   placed is not all in d749db0: ``rtl/eis_top.v`` and the register block (``rtl/eis_regs.v``),
   which the synthesis read (its command line in the rebuild's log), were committed at 17d26bf.
:Results: - Synthesis: 45,585 standard cells, 45,423 logic cells, 11,100 registers
     (``runs/place/synth_cell_count.txt`` at d749db0).
   - Placement: setup WNS +67.7 ps, TNS 0.0 ps, hold WNS -2.7 ps (func, SS, before the clock tree
     and the hold repair); 49,072 cells, cell area 8,020.8 um2, SLVT 8.6%
     (``runs/place/place_summary.txt`` at d749db0; the same figures in the log of the earlier build,
     ``flow/make.log``, written 06:51 UTC, and ``flow/cleantest.log``, written 06:57 UTC).
   - Trial global route: total overflow 0 (H 0, V 0), usage 10.18%; tightest area 118% of what
     detailed routing can fill, 0.3% of the die above 100% (``runs/place/place_congestion.txt`` at
     d749db0).
   - Early sign-off: PARTIAL, with lock, placement, sdc, constrained and exceptions passing;
     47,366 timed endpoints (``runs/place/early_signoff.txt`` at d749db0; log of the earlier build,
     ``flow/early.log``, written 07:45 UTC).
   - DRC count: not run (no routing). Core and die area of this placement: not kept.
:Decided: It was committed as the first placement, with the flow through placement (d749db0), and
   the back end was first built on placements with its cell counts (the runs from 06:56 to 07:36
   UTC). The record does not say why 8 columns were placed first. The column count was set to 12
   at 17d26bf; the README (SAD_COLS and the cell count) gives the reason: 12 came nearest 50,000
   logic cells at the first synthesis.
