20261221-0649-route-sad8-older-clock
====================================

Routing of an older clock-tree database, 8 SAD columns.

:Run: The routing stage, into a folder of its own (``backend/route_compat``), on the clock-tree
   database of an older layout of the stages (its log reads ``build/flow/cts/cts.odb``), 06:49 UTC;
   the routed layout was copied into a hand-off folder inside it. The folder's name says no more
   of the run's purpose.
:Commit: Not kept (before 0d99b89, which first committed the back end).
:Results: - Setup WNS 22.4 ps, TNS 0.0 ps, hold WNS 7.7 ps (func, SS, TT and FF); 52,044 cells,
     cell area 8,346.8 um2, 2,933 hold buffers (2.8% of cell area) (log of the earlier build,
     ``backend/route_compat/route.summary``, written 06:49 UTC).
   - Wiring faults 0, design rule markers 0, antenna violations 0 (``route.checks``, 06:49 UTC).
   - The router warned: ``[WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and
     are written as taper, without the rule's spacing, ...`` and (DRT-9919) that 388.0 um of wire
     of 6 nets were written as taper (``route.log``, 06:50 UTC).
   - Overflow: not kept.
:Decided: The record does not say. The clock-trunk rule committed at 0d99b89
   (``flow/clock.tcl``) takes the width 0.16 um on M6 and M7 because at twice the least width "the
   router would draw at the least width without the rule's spacing (DRT-9973)", the warning of
   this run; the comment does not name a run.
