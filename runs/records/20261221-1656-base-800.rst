20261221-1656-base-800
======================

The released RTL was built against the 1.25 GHz grade's functional SDC
(``constraints/eis_func_1250.sdc``, core_clk 800 ps) through the clock tree, routing and the ECO,
with the layout constraints of release 1.0, in which ``scan_en`` is timed everywhere. ``make eco
THREADS=8`` ran from an empty build folder, 16:56:49 to 17:00:06 UTC, then ``make final`` and
``signoff run signoff/eis_1250.toml --only timing -j 8 --out build/signoff/base1250`` (17:00:33 to
17:14:55). The run has no commit. It read the files of c910392 without the line that leaves
``scan_en`` untimed in ``flow/lib/eis.tcl``, which was not yet written, and c910392 is the nearest
commit.

The clock stage failed setup at 47 ends of the APB side reached from the port ``scan_en``, timed
as a core-to-APB crossing bounded at 800 ps, and at ``u_cg_src_a.u_icg/SE`` (-4.2 ps, also from
``scan_en``). Of the other ends, ``u_est.u_pass.lo_xb[13]`` was at -9.3 ps,
``u_rsmp.u_interp.m_p1[13]`` at -6.7 ps and ``u_est.u_pass.lo_yb[12]`` at -3.4 ps. The ``scan_en``
paths into the APB side are no path of either sign-off mode, because ``scan_en`` is a constant in
each. The layout no longer times them (run ``20261221-1706-base-800-scan-en``).

=========================  =====================
stage                      setup WNS
=========================  =====================
placement (ideal clocks)   +43.7 ps
clock stage                -45.8 ps (TNS -18,994 ps)
routing                    +5.2 ps
ECO                        +39.6 ps (hold +8.1 ps)
sign-off at 800 ps         +53.7 ps (hold +8.0 ps)
=========================  =====================

Synthesis gave 50,608 cells (50,287 logic cells), and its estimate put 800 ps 38 ps short
(``synth/synth.log``, FLOW-040). The stage figures come from the build's logs
(``place/place.summary``, ``clock/clock.ends.rpt`` of 16:58 UTC and ``eco/eco.log``). Sign-off's
timing gave SIGNOFF PARTIAL with every timing check passing (8 of 8), the worst setup end at
func, SS, being ``u_est.u_seq.pc[3]`` into ``u_est.u_rf.mem[3][5]``.

Not checked: only sign-off's timing was run, and the overflow and the DRC count are not kept.
