20261221-1248-eco-setup-margins
===============================

The ECO's setup margin raised in three steps, on the layout of
``20261221-1229-final-floorplan-fix``: 70 ps taken.

:Run: ``make final THREADS=4`` on a clean clone of 8795130 with the ECO's setup margin at 50 ps
   (a whole rebuild, 12:48 to 12:51 UTC), then at 70 ps and at 100 ps (the ECO stage alone, 12:53
   and 12:54 UTC). The whole sign-off of the 30 ps layout (``20261221-1238-signoff-margin-30``)
   was running at the time; it gave setup +35.4 ps at SS.
:Commit: 8795130 with the margin changed in ``flow/eco.tcl``.
:Results: - 50 ps: setup WNS 48.6 ps, hold WNS 8.1 ps; cell area 9,411.9 um2 (30 ps: 28.7 ps,
     8.2 ps, 9,410.2 um2); SLVT 8.5% (the runs' logs).
   - 70 ps: setup WNS 69.0 ps, hold WNS 7.8 ps; cell area 9,411.3 um2, 3,322 hold buffers, SLVT
     8.7%; worst ends the estimator's multiplier and accumulators (``u_est.u_mul.pl[39]``,
     ``u_est.u_acc.s_xv[17]``).
   - 100 ps: setup WNS 70.2 ps, hold WNS 5.6 ps (below the 6 ps margin); cell area 9,429.5 um2
     (183 more buffers), SLVT 9.1%; worst end ``u_est.u_pass.cur_y[30]``, already on an SLVT
     flop.
   - Every step: wiring faults 0, design rule markers 0, antenna violations 0.
:Decided: 70 ps: the repair gains 20 ps a step up to 70 ps for under 2 um2 of cells, and 1.2 ps
   from 70 to 100 ps for 18 um2 and 2.2 ps of the ECO's hold slack; the paths left at about 70 ps
   are the estimator's arithmetic, which only a change of its pipeline would shorten.
