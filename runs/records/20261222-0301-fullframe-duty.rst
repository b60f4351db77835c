20261222-0301-fullframe-duty
============================

The load counts of every register bank and clock gate of release 1.2's RTL over the full-frame
run, for the estimate of a whole 4K60 frame's power.

:Run: the probed bench of ``make power-duty`` (run ``20261222-0225-power-duty-gated``, commit
   eeccbb2's RTL, the release's) on ``+test=fullframe`` with the expected beats of ``make
   fullframe``, at 0.888 ns, 2026-12-22 03:01:27 to 03:10:14 UTC (527 s, one thread): what
   ``make power-duty-fullframe`` (added afterwards, f63d996) runs.
:Commit: eeccbb2 (RTL).
:Results: 58,896,182 core cycles, two whole output frames; the SAD array busy in 0.122 of the
   cycles (0.859 in the workload), the estimator's gates open 0.0001, the resampler's 0.42; the
   encoder beats differ from the model on this elaboration (the known misreading of a
   part-select of ``eis_rsmp_out``), the figures are release 1.1's (1,000 samples a kcycle,
   12,441,593 cycles a frame, 1,265 cycles).
:Decided: the counts of ``runs/power/frame_power_eis.rst``.
