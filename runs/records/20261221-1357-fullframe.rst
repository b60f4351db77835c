20261221-1357-fullframe
=======================

``make fullframe`` ran the top-level bench in Verilator (one thread) on 56cbdfd, 13:57:33 to
14:05:25 UTC on 2026-12-21. It simulated 58,896,182 core cycles in 471.4 s (7 min 52 s wall, about
125,000 cycles a second). They cover two whole 3840 x 2160 output frames at 60 frames a second,
with the next frame's search running. Its expected beats were written at 13:37 UTC by
``model/gen_fullframe.py --jobs 4`` as committed in 166afc2 and unchanged since (search 44 s, beats
72 s). The same run on 610ab7f (13:37:53 UTC, 9 min 20 s), which checks the bar only at its end and
prints no progress, gave the same figures. ``make fullframe-faults`` ran beside it on 56cbdfd,
13:57:35 to 14:09:51 UTC.

The block sustains 4K60 at the register defaults and the largest turn that the clamp allows, with
a third of the frame period to spare. The interpolator's one sample a cycle sets the pace over
whole frames, and the source fills are hidden behind the tiles. No RTL change followed.

.. code-block:: text

   FIGURE out_samples_per_kcycle 1000
   FIGURE frame_cycles 12441593
   FIGURE frame_budget_cycles 18750000
   FIGURE frame_margin_cycles 6308407
   FIGURE est_to_warp_cycles 1265
   BENCH PASS

Output frame 3 took 12,441,600 samples from cycle 21,394,649 to 33,836,241, 12,441,593 cycles,
with 9,262 window reads of frame 4's search meanwhile. Output frame 4 ran from cycle 40,144,489 to
52,586,081, the same count, with 9,262 window reads of frame 5's search. The margin is 33.6% of
the frame period, and every one of the six estimates took 1,265 cycles to the warp. All
3,111,168 beats of the six output frames and the six estimates equal the model's. ISP frames 3 to
5 were never held, and no frame was skipped. The warp at ``CLAMP_LIN`` 0x0E18 is a turn of 3.147
degrees, with output corners (0, 0) and (3839, 0) on the source's left and top edges and boxes of
at most 136 words a bank. On AXI there were 93,606 window, 337,295 luma and 176,368 chroma
bursts, at most 32 outstanding. The figures come from ``build/fullframe/run.log`` and
``gen.log``.

``make fullframe-faults`` showed that a changed beat and a cut file of expected beats fail the run
(slices of 1,500,000 cycles). With reads answered after 2,500 cycles the run fails, at 436 and 451
samples per 1,000 cycles for output frames 3 and 4 (28,522,830 and 27,582,702 cycles, 81,188,152
cycles in 712.7 s).

Not checked: the run simulates the RTL, not the netlist or the layout.
