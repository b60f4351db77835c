20261222-0225-power-duty-gated
==============================

The open duty of every clock gate of release 1.2's RTL in the bench's workload run.

:Run: ``make power-duty POWER_DUTY_RUN="20261222-0225-power-duty-gated (commit eeccbb2)"
   POWER_DUTY_NETS="u_rsmp.u_interp.c_v u_blkx.v1 u_sad.u_seq.act u_est.busy"`` on commit eeccbb2
   (the four units' gates merged; the RTL of the release), with the tables' generator of a3d5bd7,
   2026-12-22 02:1x UTC.
:Commit: eeccbb2 (RTL); tables ``runs/power/duty_gated_eis.rst``, ``duty_gated_eis_1250.rst``.
:Results: 40 gated clocks; open duty 0.0000 to 0.0443 for the step-1 gates of the estimator,
   registers, frame sequencer, slot, box unit, request sequencer and window fetch, 0.0830 to
   0.1669 for the AXI master's, block extractor's and the APB snapshot's, 0.37 to 0.40 for the
   resampler's stepper, address pipeline, interpolator and output buffer, 0.7428 for the merge's
   scan and 0.8593 for the SAD columns and the array's stage registers; the same to three places at
   0.800 ns. The bench's figures as before (972, 1,085).
:Decided: every gate's enable is seen both ways; the duties go into the specification's gate
   table (section 10.1).
