20261221-1800-final-est
=======================

The flow to the hand-off layout and the project's final checks on the RTL with the estimator's
registered decodes (design review rows R1 to R3), before the data-path changes.

:Run: ``make final-checks THREADS=8`` (route, ECO, final layout, equivalence of the final netlist,
   scan flush, clock report, cell report, views and view check), 18:00:06 to 18:06:56 UTC, on the
   placement and clock stage built at 17:57 (``make clock THREADS=4``).
:Commit: 9d03f09.
:Results: Clock stage +18.0 ps; routing +25.6 ps, global-route overflow 0 / 0 / 0; ECO +63.3 ps
   setup, +8.1 ps hold, 0 design rule markers, SLVT 7.7%, hold buffers 3.0% of cell area; the
   final netlist EQUIVALENT to the RTL; every chain flushes; clock report PASS at both clocks;
   view check 18 of 18 (largest difference 5.72 ps, within each port's tolerance) (logs of the
   build).
:Decided: The flow and the project's checks take the grade's configuration and the estimator's
   change; the data-path changes follow.
