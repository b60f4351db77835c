20261223-1715-fullframe-chroma
==============================

We ran the full-frame run with ``make fullframe FULLFRAME_JOBS=4`` on the RTL of commit e1fb105,
whose estimator forms the crop's lower bounds from ``Ws - 2`` and ``Hs - 2``, and the model and
bench of commit 1dc327a, on 2026-12-23 from 17:15 to 17:24 UTC. ``model/gen_fullframe.py`` wrote
the case and the expected beats again (49 s for the beats), and the run took 433 s in Verilator on
one thread.

Cause. The committed case was written by the model before the bounds moved. With them, the
largest ``CLAMP_LIN`` at which both measured frames keep their linear terms is 0x0E10 (0x0E11
clears them in frame 4), where it was 0x0E18. The case's ``setup.hex`` and ``est.hex`` change with
it: the turn of the measured frames is held at 3.140 degrees instead of 3.147, and output corners
(0, 0) and (3839, 0) map to (0.500, 211.383) and (3844.688, 0.500), half a pixel inside the left
and top edges.

The run gives BENCH PASS. Both whole output frames match the model beat for beat, and the six
estimates match the model's.

=============================  ========================  ==========
figure                         run 20261222-0317 (1.2)   this run
=============================  ========================  ==========
FIGURE out_samples_per_kcycle  1000                      1000
frame_cycles                   12,441,593                12,441,593
est_to_warp_cycles             1,265                     1,265
=============================  ========================  ==========

Not checked: the run is at the register defaults only, in Verilator only, and on the RTL, not on a
netlist.
