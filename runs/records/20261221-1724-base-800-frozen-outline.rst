20261221-1724-base-800-frozen-outline
=====================================

The released RTL at 800 ps in the outline frozen with the RTL of release 1.0 (598 rows of 4,784
sites): the reference of the RTL changes of the grade.

:Run: ``make eco THREADS=4`` (17:24:09 to 17:27:33 UTC), then ``make clock-report
   REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract THREADS=4`` with the report at both
   clocks (to 17:29).
:Commit: 0834314 (its floorplan script, committed at 17:28 as the run read it).
:Results: - Floorplan: starting utilisation 52.1%; the netlist alone would have asked for 599 rows
     of 4,790 sites (``floorplan/floorplan.log``).
   - Placement +42.7 ps; clock stage +16.1 ps setup, +5.6 ps hold; routing +24.7 ps, global-route
     overflow 0 / 0 / 0; ECO +48.2 ps setup, +6.7 ps hold, 0 design rule markers, 3,411 hold
     buffers, SLVT 12.9% (stage logs).
   - Worst setup ends by unit after the clock tree (``runs/baseline_800/clock_stage_ends.txt``):
     source-cache address ``u_src_b3.u_mem/addr_in[5]`` +16.1 ps; ``u_est.u_rf`` +16.9,
     ``u_est.u_acc`` +18.7, ``u_est.u_pass`` +21.2, ``u_est.u_mul`` +21.8, ``u_wfetch`` (raddr)
     +26.0, ``u_est.u_div`` +29.9, ``u_rfetch.u_req`` (row_addr) +30.4, ``u_rsmp.u_interp``
     +31.1 ps; 100 ends under +40 ps.
   - Clock report (``runs/baseline_800/clock_report.txt``, PASS at both clocks): source-cache
     inputs +67.8 ps at 800 ps (+155.8 at 888), window-bank inputs +81.7 (+169.7), window-bank
     reads +95.3 (+183.3), source-cache reads +230.8 (+318.8); macro-input hold at FF +18.3 ps at
     least; insertion 268 ps, skew 57 ps at SS.
:Decided: The ends above, with sign-off's own timing of the same RTL
   (``runs/baseline_800/signoff_ends.txt``, run ``20261221-1710-signoff-1250-base``), are the
   reasons for the RTL changes of the grade (design review, section 3).
