20261222-0740-hold-once-routed
==============================

This is the third attempt at hold recovery, with no hold repair at the tree, only on the global
routes and after routing. We ran ``make final THREADS=4`` on commit 627102c with the clock stage's
hold repair taken out by a scratch edit of ``flow/clock.tcl`` (not committed), with the RTL and
netlist of release 1.2, on 2026-12-22 from 07:30 to 07:40 UTC.

The attempt is not kept. It saves 180 buffers (0.1% of the cell area) against the second attempt,
but hands the router a tree with 52 ps of hold missed and leaves the clock stage's shift-hold check
(``make clock-checks``) nothing to pass. The buffers that the tree's repair puts in on its estimates
are mostly needed on the routed wires too. At the ECO stage setup WNS is +64.8 ps, hold WNS +7.2 ps
and SLVT 16.2%, with overflow 0 and no wiring fault or DRC marker.

================================  ==============  =============================
figure                            second attempt  this run
================================  ==============  =============================
hold buffers after the tree       1,072           2 (hold WNS -52.2 ps left)
hold buffers after routing        2,760           2,582
hold buffers after the ECO stage  3,282 (2.2%)    3,102 (2.1% of the cell area)
================================  ==============  =============================

Not checked: the scratch edit was not committed and no sign-off ran on this layout.
