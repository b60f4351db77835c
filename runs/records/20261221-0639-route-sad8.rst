20261221-0639-route-sad8
========================

First routed layout, 8 SAD columns.

:Run: The routing stage on a clock-tree database, which also copied the routed layout into a
   hand-off folder (``eis_top.def`` 06:39 UTC, ``eis_top.gds`` 06:40 UTC); then the clock report on
   the routing stage's database (``make clock-report``, 06:44 UTC). The logs do not name
   ``SAD_COLS``: its 10,286 core_clk and 814 apb_pclk register clock pins (11,100 registers, the
   register count of the 8-column synthesis) and its die equal those of the 8-column runs after it.
:Commit: Not kept. The back-end scripts were first committed at 0d99b89 (07:46 UTC), after this
   run, and no surviving file ties the run to its sources.
:Results: - Die 256.824 x 162.270 um (``DIEAREA`` of the routed DEF; log of the earlier build,
     ``backend/route_final/eis_top.def``, written 06:39 UTC).
   - Clock report at SS: insertion 270.5 ps to the flops, skew 44.7 ps over all core_clk sinks,
     SRAM lead 33.9 / 36.0 / 26.5 ps (256x64, 256x128, 256x32), verdict FAIL:
     ``# miss: SS core_clk fakeram7_256x32: lead 26.5 ps outside 30 to 50`` (log of the earlier
     build, ``backend/route/clock_report.txt``, written 06:44 UTC).
   - Setup WNS, TNS, hold WNS, overflow, DRC count and cell area: not kept (the routing stage's
     folder was written over by later runs).
:Decided: The record does not say. The ECO stage committed at 0d99b89 moves each SRAM group's
   clock lead into 30 to 50 ps at SS on the routed wires (``flow/eco.tcl``, step 2); no file ties
   that stage to this run.
