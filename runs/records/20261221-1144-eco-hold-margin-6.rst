20261221-1144-eco-hold-margin-6
===============================

ECO stage with a 6 ps hold margin, on the layout of ``20261221-1108-rebuild-5880c70``: taken.

:Run: ``make final THREADS=4`` on a clean clone of 585d5c0 with the ECO's hold margin raised from
   2 to 6 ps in ``flow/eco.tcl`` (11:44 to 11:48 UTC), then ``signoff run signoff/eis.toml --only
   slack -j 4`` on its final layout (11:51 to 11:58 UTC).
:Commit: 585d5c0 with that one change in the working tree.
:Results: - ECO stage: setup WNS 43.0 ps (unchanged), TNS 0.0 ps, hold WNS 8.1 ps (5.8 ps with
     the 2 ps margin); 3,687 hold buffers (2,835), 3.2% of cell area (2.5%); cell area 9,540.1 um2
     (9,476.2); wiring faults 0, design rule markers 0, antenna violations 0 (the run's log).
   - Sign-off slack: setup +52.3 ps (func, SS; +52.1 ps with 2 ps), hold +7.9 ps at FF (+1.8 ps)
     and +24.4 ps at SS (+9.5 ps). The worst hold ends at FF are now scan links inside
     ``u_regs`` and ``u_est``; the input port ``s_isp_tuser`` no longer leads.
:Decided: Taken: 4 ps over the stage's own view covers the port paths that the three-corner
   session sees better than sign-off, costs 852 hold buffers (0.7% of cell area) and no setup
   slack. The 12 ps trial (``20261221-1020-eco-hold-margin-12``) had cost 2,761 buffers.
