20261221-1234-eco-setup-margin-30
=================================

The ECO stage aiming at 30 ps of setup slack, on the layout of the RTL after the review changes:
taken.

:Run: ``make final THREADS=6`` on a clean clone of c03bb26, with
   the ECO's repair given a setup margin of 30 ps (``repair_routed_timing -setup_margin 30``),
   12:34 to 12:37 UTC.
:Commit: c03bb26 with that change in the working tree.
:Results: - Before the ECO's repair: setup WNS 14.2 ps at SS (worst end
     ``u_rsmp.u_interp.m_p1[13]``, the interpolator's multiplier; then the estimator's
     accumulators, multiplier and divider), hold WNS 5.2 ps; the same flow without the margin
     ends the ECO at 14.2 ps.
   - With the margin: setup WNS 28.7 ps, TNS 0.0 ps, hold WNS 8.2 ps; 57,805 cells, cell area
     9,410.2 um2 (9,409.9 without the margin), 3,322 hold buffers (2.9% of cell area), SLVT 8.4%;
     wiring faults 0, design rule markers 0, antenna violations 0 (the run's log).
:Decided: Taken: 14.5 ps of setup slack for 0.3 um2 of cells.
