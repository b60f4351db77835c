20261222-0317-fullframe-r12
===========================

The full-frame run on release 1.2's gated RTL.

:Run: ``make fullframe BUILD=... FULLFRAME_JOBS=2`` on commit bcd66f5 (RTL as at eeccbb2, the
   release's), 2026-12-22 03:17 to 03:28 UTC (the expected beats written again by
   ``model/gen_fullframe.py``; the run 420 s in Verilator, one thread).
:Commit: bcd66f5.
:Results: BENCH PASS: two whole 3840 x 2160 output frames at the register defaults, every beat
   equal to the model's; ``FIGURE out_samples_per_kcycle`` 1000, ``frame_cycles`` 12,441,593
   against 18,750,000 (margin 33.6% of the frame period), ``est_to_warp_cycles`` 1,265: the
   figures of release 1.1 (run ``20261221-1813-final-grade-rtl``).
:Decided: the clock gates change no cycle of the full-frame run.
