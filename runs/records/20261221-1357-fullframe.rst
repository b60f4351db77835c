20261221-1357-fullframe
=======================

The full-frame run of the top-level bench: two whole 3840 x 2160 output frames at 60 frames a
second, with the next frame's search running, meet 4K60 with a third of the frame period to spare.

:Run: ``make fullframe`` (the bench in Verilator, one thread), 13:57:33 to 14:05:25 UTC on
   2026-12-21: 58,896,182 core cycles simulated in 471.4 s (7 min 52 s wall, about 125,000
   cycles a second). Its expected beats were written at 13:37 UTC by ``model/gen_fullframe.py
   --jobs 4`` as committed in 166afc2 and unchanged since (search 44 s, beats 72 s). The same run
   on 610ab7f (13:37:53 UTC, 9 min 20 s), whose run checks the bar only at its end and prints no
   progress, gave the same figures. ``make fullframe-faults`` ran beside it on 56cbdfd, 13:57:35
   to 14:09:51 UTC.
:Commit: 56cbdfd.
:Results: - ``FIGURE out_samples_per_kcycle 1000``: output frame 3 took 12,441,600 samples from
     cycle 21,394,649 to 33,836,241, 12,441,593 cycles, with 9,262 window reads of frame 4's
     search meanwhile; output frame 4, cycles 40,144,489 to 52,586,081, the same count, with 9,262
     window reads of frame 5's search (``build/fullframe/run.log``).
   - ``FIGURE frame_cycles 12441593`` against ``FIGURE frame_budget_cycles 18750000``:
     ``FIGURE frame_margin_cycles 6308407``, 33.6% of the frame period.
   - ``FIGURE est_to_warp_cycles 1265``, every one of the six estimates.
   - All 3,111,168 beats of the six output frames and the six estimates equal to the model's;
     ISP frames 3 to 5 never held; no skip; ``BENCH PASS``. The warp at ``CLAMP_LIN`` 0x0E18: a
     turn of 3.147 degrees, output corners (0, 0) and (3839, 0) on the source's left and top
     edges, boxes of at most 136 words a bank (``build/fullframe/gen.log``).
   - AXI: 93,606 window, 337,295 luma and 176,368 chroma bursts, at most 32 outstanding.
   - ``make fullframe-faults``: a changed beat and a cut file of expected beats fail the run
     (slices of 1,500,000 cycles); with reads answered after 2,500 cycles the run fails with 436
     and 451 samples per 1,000 cycles for output frames 3 and 4 (28,522,830 and 27,582,702
     cycles; 81,188,152 cycles in 712.7 s).
:Decided: The block sustains 4K60 at the register defaults and the largest turn the clamp allows:
   the interpolator's one sample a cycle sets the pace over whole frames, and the source fills are
   hidden behind the tiles. No RTL change.
