20261222-2250-cut-frame-metal-fix
=================================

We ran the metal-only fix of the frame captured at a cutting beat (``eco/cut_frame.tcl``) on a copy
of release 1.3.1's routed layout, with the version byte moved from 0x01 to 0x02 in the same fix.
``make eco-layout THREADS=8``, ``make eco-timing``, ``make eco-xor`` and ``make
metal-eco-check-bad`` ran at commit ``56b7b8d`` on 2026-12-22 from 22:50:24 to 22:56:41 UTC. The
start was release 1.3.1's ``build/backend/final/eis_top.{odb,def,gds}`` as the build folder held
it (``make final`` was not run again here), copied to ``build/eco/start/``.

Cause and form
--------------

The fix needs ``rec_est_min_inliers[k] <= cfg_est_min_inliers[k] | blkx_cut`` for bits 5 to 7. In
the netlist each record bit's D net carries ``cfg_est_min_inliers[k]`` from an inverter on the
register's QN, and ``blkx_cut`` is net ``_014136_``, driven by ``_055078_`` (OA211x2) and found as
the input of the gate that loads ``cut_q`` and ``frm_irq_ev[6]`` that does not come from the core
reset. That net has wire on M4 and M5, so joining it would reroute it and change those masks. One
of its loads is an inverter (``_091592_``) whose output net ``_054592_`` lies on M1 and M2 only. The
fix takes the complement there, and a spare inverter makes the cut again on a new net.

Cluster 13 holds the nearest spares to both ends (about 8 um from ``_091592_`` and 28 to 36 um from
the record registers), and its tie net ``spare_c13_tie_lo`` lies on M1 to M3. Its AO21, AO22 and
OA22 each give ``cfg | cut`` with no input left on the tie (AO21 with A1 = A2 = cfg; AO22 with B1 =
B2 = cut; OA22 with A1 = B1 = cfg), so one cluster serves all three bits. A NOR2 or NOR3 with an
inverter would take two spares per bit, and the cluster's second inverter already restores the cut.

==========================  ================  ====================================================
spare                       use               pins
==========================  ================  ====================================================
``spare_c13_inv1``          cut restored      A on ``_054592_``, Y on ``eco_frame_cut``
``spare_c13_ao220``         bit 5             A1 and A2 on ``_030557_``, B1 and B2 on the cut
``spare_c13_ao210``         bit 6             A1 and A2 on ``_030558_``, B on the cut
``spare_c13_oa220``         bit 7             A1 and B1 on ``_030559_``, A2 and B2 on the cut
``spare_rev0_lo``           version bit 0     drives ``_046895_`` (was ``u_regs.u_rev.u_bit0``)
``spare_rev1_hi``           version bit 1     drives ``_046945_`` (was ``u_regs.u_rev.u_bit1``)
==========================  ================  ====================================================

Each gate's output drives its register's D on a new net (``eco_record_min_inliers_5`` to ``_7``).
The old inverters keep driving the cfg nets, and the old ties now drive nothing.

Results
-------

.. code-block:: text

   eis: metal_eco: 42 edits, 11 touched nets: _030557_, _030558_, _030559_, _046895_, _046945_,
   _054592_, eco_frame_cut, eco_record_min_inliers_5, eco_record_min_inliers_6,
   eco_record_min_inliers_7, spare_c13_tie_lo
   eis: metal_eco: scratch route: design rule markers 0
   eis: metal_eco: wiring faults 0, design rule markers 0, antenna violations 0
   eis: metal_eco: compare PASS: 62622 held nets (62622 written alike, ...), every cell, pin and
   supply net, and the fill on V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad equal to
   build/eco/start/eis_top.def; 11 touched nets on M1-M3
   eis: metal_eco: GDS check PASS: 53 layers compared, ...
   # PASS: eight revision ties give 0x02, each beside its opposite tie, which drives nothing
   eco_figures: PASS: every layer outside M1 V1 M2 V2 M3 is empty in the XOR

The stage took 211 s (edit 8 s, route 9 s, finish 20 s, the rest the DEF work and the GDS check),
the timing 13 s and the XOR 151 s. Routed wire of the touched nets (``wire_by_layer.tsv``):

============================  ====  =======  =======  ===========================
net                           pins  M2 (um)  M3 (um)  vias
============================  ====  =======  =======  ===========================
``_030557_`` (cfg, bit 5)     3     14.166   15.552   VIA12 3, VIA23 16
``_030558_`` (cfg, bit 6)     3     13.140   15.012   VIA12 3, VIA23 18
``_030559_`` (cfg, bit 7)     3     18.900   16.992   VIA12 3, VIA23 28
``_046895_`` (version bit 0)  2     0.108             VIA12 2
``_046945_`` (version bit 1)  2     0.108             VIA12 2
``_054592_`` (cut inverted)   3     0.396    7.866    VIA12 3, VIA23 4
``eco_frame_cut``             6     1.188    1.476    VIA12 6, VIA23 6
``eco_record_min_inliers_5``  2     13.194   15.660   VIA12 1, VIA23 18
``eco_record_min_inliers_6``  2     12.827   15.102   VIA12 1, VIA23 14
``eco_record_min_inliers_7``  2     19.656   19.530   VIA12 1, VIA23 28
``spare_c13_tie_lo``          23    2.999    3.888    VIA12 21, VIA23 18
total                               96.682   111.078
============================  ====  =======  =======  ===========================

The GDS XOR against release 1.3.1's GDS (``xor_by_layer.tsv``, 53 layers and datatypes) is empty
on every layer but these. M1 did not change, so the masks changed are V1, M2, V2 and M3.

============  =====  =========
layer         mask   shapes
============  =====  =========
20/0          M2     303
21/0          V1     56
25/0          V2     161
30/0          M3     236
30/5 (fill)   M3     11
============  =====  =========

Slack of the new paths in ps on extracted parasitics (``fix_timing.tsv``), functional mode, setup
and hold, worst of the three bits. The project's own timing, not sign-off's.

=================================  =============  =============  =============  =============
path                               SS, 888 ps     FF, 888 ps     SS, 800 ps     FF, 800 ps
=================================  =============  =============  =============  =============
``blkx_cut`` to D (bits 5 to 7)    424.1 / 170.6  618.0 / 82.2   336.1 / 170.6  530.0 / 82.2
cfg to D (bits 5 to 7)             590.3 / 119.5  719.9 / 56.4   502.3 / 119.5  631.9 / 56.4
version ties                       constant       constant       constant       constant
design before the fix              155.8 / 24.8   251.5 / 8.2    67.8 / 24.8    163.5 / 8.2
design after the fix               155.8 / 24.8   251.5 / 8.2    67.8 / 24.8    163.5 / 8.2
=================================  =============  =============  =============  =============

Failed on the way
-----------------

The first run, with the fix script before its first commit, routed and compared clean, and then failed the stage's GDS
check on ``30/5 (unnamed): 11 polygons``. Datatype 5 is the DEF reader's metal fill, which the
layer properties leave unnamed, so the check took M3's fill as a kept layer. Fill on a fix layer is
redrawn after the touched nets are routed, and it lies on its layer's own mask. The check now names
datatype 5 after the layer's drawing, and two new cases hold it (M3 fill moved passes, M4 fill
moved fails). ``make metal-eco-check-bad`` gives 12 of 12 as expected, and the M3 fill case fails
on the check as it was.

The XOR table's own check was seen to fail once, on this result with the fix's layers narrowed to
M1-M2: ``FAIL: 3 layers outside the fix's masks differ: 25/0 (V2): 161 shapes; 30/0 (M3): 236
shapes; 30/5 (M3): 11 shapes``.

Not checked here
----------------

Sign-off (frozen, routing, timing, equivalence of the fixed netlist against the patched RTL's
synthesis, and rtl) was not run in this run, nor any simulation of the fixed netlist.
