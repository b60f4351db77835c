20261221-1757-synth-derate
==========================

We tried synthesis with a late derate 5% over the layout's (1.10 against the SDC's 1.05, on cells
and nets, in the synthesis script only), against the same RTL without it, both to the clock stage.
``make clock THREADS=4`` ran in two build folders side by side, 17:57:07 to 17:58:28 UTC. One was
at 9d03f09 (the estimator's registered decodes merged), the other at 9d03f09 with the two derate
lines in ``tools/synth.tcl`` (not committed).

The derate gave 20 ps more at placement, which became 1.5 ps after the clock tree, for 740 more
cells, so it was not taken. The ends that remain after the tree lose about 20 ps to the tree's 5%
derate on either side of each path, and the derate trial does not reach them. The worst ends
after the tree in both builds were ``u_est.u_acc``, ``u_est.u_mul`` and ``u_est.u_pass`` at +18
to +24 ps (``clock/clock.ends.rpt`` of each build). In both, synthesis found the encoder outputs
short, by the path ``u_rsmp.u_out.rd_ptr[0]`` to ``m_enc_tdata[62]`` (FLOW-040, FLOW-046).

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
synthesis cells             51,522      52,262
synthesis estimate short    52 ps       55 ps
placement setup WNS         +38.3 ps    +58.8 ps
clock stage setup WNS       +18.0 ps    +19.5 ps
clock stage hold WNS        +5.0 ps     +5.1 ps
cell area (um2)             9,373.9     9,426.8
SLVT                        8.5%        8.8%
==========================  ==========  ==========

Not checked: neither build went past the clock stage, so overflow and DRC count were not run.
