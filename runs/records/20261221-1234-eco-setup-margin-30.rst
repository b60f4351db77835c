20261221-1234-eco-setup-margin-30
=================================

``make final THREADS=6`` ran on a clean clone of c03bb26 with the ECO's repair given a setup
margin of 30 ps (``repair_routed_timing -setup_margin 30``), 12:34 to 12:37 UTC, on the layout of
the RTL after the review changes. The commit is c03bb26 with that change in the working tree.

Before the repair the worst end was ``u_rsmp.u_interp.m_p1[13]``, the interpolator's multiplier,
then the estimator's accumulators, multiplier and divider. The same flow without the margin ends
the ECO at 14.2 ps. The margin was taken, for 14.5 ps of setup slack at a cost of 0.3 um2 of
cells.

==========================  ========  ========
figure                      before    after
==========================  ========  ========
setup margin                none      30 ps
ECO setup WNS (SS)          14.2 ps   28.7 ps
ECO hold WNS                5.2 ps    8.2 ps
cell area (um2)             9,409.9   9,410.2
==========================  ========  ========

The before figures are those before the ECO's repair, and the cell area without the margin. With
the margin the ECO stage gave TNS 0.0 ps, 57,805 cells, 3,322 hold buffers (2.9% of cell area)
and SLVT at 8.4%, with no wiring fault, design rule marker or antenna violation (the run's log).

Not checked: the layout was not signed off in this run, and the overflow is not kept.
