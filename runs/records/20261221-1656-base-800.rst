20261221-1656-base-800
======================

The released RTL built against the 1.25 GHz grade's functional SDC (``constraints/eis_func_1250.sdc``,
core_clk 800 ps) through the clock tree, routing and the ECO, with the layout constraints of
release 1.0 (``scan_en`` timed everywhere), and sign-off's timing of the result at 800 ps.

:Run: ``make eco THREADS=8`` from an empty build folder, 16:56:49 to 17:00:06 UTC, then ``make
   final`` and ``signoff run signoff/eis_1250.toml --only timing -j 8 --out
   build/signoff/base1250`` (17:00:33 to 17:14:55).
:Commit: none (the files of c910392 without its line that leaves ``scan_en`` untimed in
   ``flow/lib/eis.tcl``, then not yet written; the nearest commit is c910392).
:Results: - Synthesis: 50,608 cells, 50,287 logic cells; its estimate put 800 ps 38 ps short
     (``synth/synth.log``, FLOW-040).
   - Placement: setup WNS +43.7 ps at SS, ideal clocks (``place/place.summary``).
   - Clock stage: setup WNS -45.8 ps, TNS -18,994 ps, at 47 ends of the APB side reached from the
     port ``scan_en``, timed as a core-to-APB crossing bounded at 800 ps, and at
     ``u_cg_src_a.u_icg/SE`` (-4.2 ps, also from ``scan_en``); of the other ends
     ``u_est.u_pass.lo_xb[13]`` -9.3 ps, ``u_rsmp.u_interp.m_p1[13]`` -6.7 ps,
     ``u_est.u_pass.lo_yb[12]`` -3.4 ps (``clock/clock.ends.rpt``, log of the build, 16:58 UTC).
   - Routing +5.2 ps, ECO +39.6 ps setup, +8.1 ps hold (``eco/eco.log``); overflow not kept.
   - Sign-off timing at 800 ps: SIGNOFF PARTIAL with every timing check passing (8 of 8); setup
     +53.7 ps (func, SS; ``u_est.u_seq.pc[3]`` into ``u_est.u_rf.mem[3][5]``), hold +8.0 ps.
:Decided: The ``scan_en`` paths into the APB side are no path of either sign-off mode (``scan_en``
   is a constant in each); the layout no longer times them (run ``20261221-1706-base-800-scan-en``).
