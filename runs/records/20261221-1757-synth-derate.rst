20261221-1757-synth-derate
==========================

A trial of synthesis with a late derate 5% over the layout's (1.10 against the SDC's 1.05, on cells
and nets, in the synthesis script only), against the same RTL without it, both to the clock stage.

:Run: ``make clock THREADS=4`` in two build folders side by side, 17:57:07 to 17:58:28 UTC: one at
   9d03f09 (the estimator's registered decodes merged), one at 9d03f09 with the two derate lines
   in ``tools/synth.tcl`` (not committed).
:Commit: 9d03f09, and 9d03f09 with the derate lines.
:Results: - Without the derate: synthesis 51,522 cells, its estimate 52 ps short at the encoder
     outputs (FLOW-040, FLOW-046: ``u_rsmp.u_out.rd_ptr[0]`` to ``m_enc_tdata[62]``); placement
     +38.3 ps; clock stage +18.0 ps, hold +5.0 ps, cell area 9,373.9 um2, SLVT 8.5%.
   - With it: 52,262 cells, 55 ps short by the same path; placement +58.8 ps; clock stage +19.5
     ps, hold +5.1 ps, 9,426.8 um2, SLVT 8.8%. Worst ends after the tree in both: ``u_est.u_acc``,
     ``u_est.u_mul``, ``u_est.u_pass`` at +18 to +24 ps (``clock/clock.ends.rpt`` of each build).
:Decided: Not taken: 20 ps more at placement became 1.5 ps after the clock tree for 740 more cells.
   The ends that remain after the tree lose about 20 ps to the tree's 5% derate on either side of
   each path; the derate trial does not reach them.
