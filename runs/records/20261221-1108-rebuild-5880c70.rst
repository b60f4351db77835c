20261221-1108-rebuild-5880c70
=============================

``make final THREADS=8`` ran on a clean clone of 5880c70, 11:08 to 11:11 UTC (2 min 29 s), before
the tools were moved into ``tools/``, and ``signoff run signoff/eis.toml --only slack -j 4`` then
ran on its final layout (11:11 to 11:17 UTC). It is the reference for the rebuilds that follow.

The final DEF is byte-identical to the DEF that ``20261221-0932-signoff-e99fd89`` signed off
(SHA-1 70c960f2..., compared for this record), and the sign-off slack is the signed-off one. The
thin group at FF is the input ports. The ECO stage sees the port paths 4 ps better than sign-off
(5.8 against 1.8 ps on ``u_blkx.u1``), because a session with the three corners takes one
reference register for the port budgets and sign-off takes one for each corner. The ECO's 2 ps
hold margin therefore leaves the port group thin at FF. The next change is
``20261221-1144-eco-hold-margin-6``.

===============================  ===========================================  =========
worst hold end by group (func)   at FF                                        at SS
===============================  ===========================================  =========
input port to register           +1.8 ps (``s_isp_tuser`` to ``u_blkx.u1``)   +9.5 ps
macro inputs                     +3.4 ps (``u_vec`` ``wd_in[17]``)            +58.3 ps
scan inputs                      +5.4 ps (``scan_in[7]`` to a scan input)     +19.3 ps
scan links                       +6.4 ps                                      +23.1 ps
synchroniser stages              +8.9 ps                                      +25.2 ps
output ports                     +39.9 ps (``apb_prdata[1]``)                 +82.6 ps
macro outputs to registers       +141.5 ps                                    +107.3 ps
===============================  ===========================================  =========

The ECO stage gave setup WNS 43.0 ps, TNS 0.0 ps and hold WNS 5.8 ps, with 58,550 cells, a cell
area of 9,476.2 um2 and 2,835 hold buffers (2.5% of cell area). Wiring faults, design rule
markers and antenna violations were 0 (the run's log, ``eco: ...`` lines). Sign-off gave setup
+52.1 ps (func, SS) and hold +1.8 ps (FF) and +9.5 ps (SS), as signed off. The ends by group come
from the session's ``sta.tsv``.

Not checked: the overflow, the DRC deck and the other sign-off groups were not run.
