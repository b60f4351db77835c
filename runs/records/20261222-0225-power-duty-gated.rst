20261222-0225-power-duty-gated
==============================

We measured the open duty of every clock gate of release 1.2's RTL in the bench's workload run with
``make power-duty POWER_DUTY_RUN="20261222-0225-power-duty-gated (commit eeccbb2)"
POWER_DUTY_NETS="u_rsmp.u_interp.c_v u_blkx.v1 u_sad.u_seq.act u_est.busy"`` on commit eeccbb2 (the
four units' gates merged, the RTL of the release), with the tables' generator of a3d5bd7, on
2026-12-22 at 02:1x UTC. The tables are ``runs/power/duty_gated_eis.rst`` and
``duty_gated_eis_1250.rst``.

Every one of the 40 gated clocks is seen both open and closed, and the duties went into the gate
table of the specification. The figures at 0.800 ns are the same to three places, and the bench's
figures are as before (972, 1,085).

====================================================================================================  ================
gates                                                                                                 open duty
====================================================================================================  ================
step-1 gates: estimator, registers, frame sequencer, slot, box unit, request sequencer, window fetch  0.0000 to 0.0443
AXI master's, block extractor's and the APB snapshot's                                                0.0830 to 0.1669
resampler's stepper, address pipeline, interpolator and output buffer                                 0.37 to 0.40
merge's scan                                                                                          0.7428
SAD columns and the array's stage registers                                                           0.8593
====================================================================================================  ================

Not checked: the duties come from the workload run alone, and the full-frame run followed in
``20261222-0301-fullframe-duty``.
