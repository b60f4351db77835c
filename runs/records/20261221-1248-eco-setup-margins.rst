20261221-1248-eco-setup-margins
===============================

The ECO's setup margin was raised in three steps on the layout of
``20261221-1229-final-floorplan-fix``. ``make final THREADS=4`` ran on a clean clone of 8795130
with the margin at 50 ps (a whole rebuild, 12:48 to 12:51 UTC), then at 70 ps and at 100 ps (the
ECO stage alone, 12:53 and 12:54 UTC). The commit is 8795130 with the margin changed in
``flow/eco.tcl``. The whole sign-off of the 30 ps layout (``20261221-1238-signoff-margin-30``) was
running at the time and gave setup +35.4 ps at SS.

The repair gains 20 ps a step up to 70 ps for under 2 um2 of cells, and 1.2 ps from 70 to 100 ps
for 18 um2 and 2.2 ps of the ECO's hold slack. At 100 ps the ECO's hold WNS falls below the 6 ps
hold margin. The paths left at about 70 ps are the estimator's arithmetic (at 70 ps
``u_est.u_mul.pl[39]`` and ``u_est.u_acc.s_xv[17]``, at 100 ps ``u_est.u_pass.cur_y[30]``, already
on an SLVT flop), which only a change of its pipeline would shorten. A margin of 70 ps was taken.

==========================  ========  ========  ========  ========
figure                      30 ps     50 ps     70 ps     100 ps
==========================  ========  ========  ========  ========
ECO setup WNS               28.7 ps   48.6 ps   69.0 ps   70.2 ps
ECO hold WNS                8.2 ps    8.1 ps    7.8 ps    5.6 ps
cell area (um2)             9,410.2   9,411.9   9,411.3   9,429.5
SLVT                                  8.5%      8.7%      9.1%
==========================  ========  ========  ========  ========

At 70 ps there were 3,322 hold buffers, and at 100 ps 183 more buffers. Every step had no wiring
fault, design rule marker or antenna violation (the runs' logs).

Not checked: the three layouts were not signed off in this run, and the overflow is not kept.
