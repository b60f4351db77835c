20261222-0317-fullframe-r12
===========================

We ran the full-frame run on release 1.2's gated RTL with ``make fullframe BUILD=...
FULLFRAME_JOBS=2`` on commit bcd66f5 (RTL as at eeccbb2, the release's), on 2026-12-22 from 03:17 to
03:28 UTC. ``model/gen_fullframe.py`` wrote the expected beats again, and the run took 420 s in
Verilator on one thread.

The run gives BENCH PASS. Two whole 3840 x 2160 output frames at the register defaults match the
model beat for beat, and the figures are those of release 1.1 (run
``20261221-1813-final-grade-rtl``), so the clock gates change no cycle of the full-frame run. The
frame takes 12,441,593 cycles against 18,750,000, a margin of 33.6% of the frame period.

=============================  ===========  ==========
figure                         release 1.1  this run
=============================  ===========  ==========
FIGURE out_samples_per_kcycle  1000         1000
frame_cycles                   12,441,593   12,441,593
est_to_warp_cycles             1,265        1,265
=============================  ===========  ==========

Not checked: the run is at the register defaults only.
