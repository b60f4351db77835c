20261222-0301-fullframe-duty
============================

We counted the loads of every register bank and clock gate of release 1.2's RTL over the full-frame
run, for the estimate of a whole 4K60 frame's power. The probed bench of ``make power-duty`` (run
``20261222-0225-power-duty-gated``, commit eeccbb2's RTL, the release's) ran on ``+test=fullframe``
with the expected beats of ``make fullframe``, at 0.888 ns, on 2026-12-22 from 03:01:27 to 03:10:14
UTC (527 s, one thread). That is what ``make power-duty-fullframe`` (added afterwards, f63d996)
runs.

The run covers 58,896,182 core cycles and two whole output frames. The SAD array is busy in 0.122 of
the cycles (0.859 in the workload), the estimator's gates are open 0.0001 and the resampler's 0.42.
The counts are those of ``runs/power/frame_power_eis.rst``.

Not checked: the encoder beats differ from the model on this elaboration, the known misreading of a
part-select of ``eis_rsmp_out``. The bench figures are therefore release 1.1's (1,000 samples a
kcycle, 12,441,593 cycles a frame, 1,265 cycles).
