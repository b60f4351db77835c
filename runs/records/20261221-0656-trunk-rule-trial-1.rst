20261221-0656-trunk-rule-trial-1
================================

Clock-trunk rule, first trial, 8 SAD columns.

:Run: The clock stage (06:55 to 06:56 UTC) and the routing stage (06:56 to 06:57 UTC) into a
   trial folder (``backend/trial_ndr``), on a copy of the placement (``backend/snapshot``) with the
   cell counts of ``20261221-0651-place-sad8``. The trunk nets had a non-default rule
   (``EIS_CLK_TRUNK`` in the clock log); the routing log kept 23 nets of the trunk and the SRAM
   branches on M6 and M7 (19 in the second trial, with the same trunk). No other setting of the
   trial is kept.
:Commit: Not kept (before 0d99b89).
:Results: - Clock stage: setup WNS 21.9 ps, hold WNS 5.6 ps (log of the earlier build,
     ``backend/trial_ndr/clock.log``, written 06:56 UTC).
   - Routing: setup WNS 23.4 ps, TNS 0.0 ps, hold WNS 6.9 ps (func, SS, TT and FF); 51,974 cells,
     cell area 8,355.6 um2 (``backend/trial_ndr/route/route.summary``, written 06:56 UTC).
   - Design rule markers 1 (``route.checks``, 06:56 UTC): ``violation type: Rect Only``, net
     ``clk_macro5748``, on M6 (``route_check_drc.rpt``); the router: ``1 violations are left after
     60 rounds; this layout does not close`` (``route.log``, 06:56 UTC). ``clk_macro5748`` is a
     macro branch in the trial's trunk report (``backend/trial_ndr/trunk.rpt``, 06:55 UTC).
   - A finishing-route probe at 07:13 UTC on the ECO database then in the build folder left the
     same marker, same net and box (log of the earlier build, ``backend/probe/fin_drc.rpt``,
     written 07:13 UTC).
   - Overflow: not kept.
:Decided: Dropped: the marker fails routing. ``flow/clock.tcl`` as committed at 0d99b89 keeps the
   SRAM branches on M6 and M7 without the rule, because "where they end, at the macros' pin edges,
   a wide wire's turns broke the layers' rule of rectangles (RECTONLY)"; the comment does not name
   a run.
