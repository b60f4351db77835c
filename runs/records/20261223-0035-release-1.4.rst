20261223-0035-release-1.4
=========================

This is the release run of release 1.4, commit ``e061a98``: release 1.3.1's die with the
metal-only fix of the frame captured at a cutting beat and the version byte 0x02. ``make release
SIGNOFF_ARGS="-j 7" THREADS=8`` ran on a fresh clone with an empty build folder outside the
repository from 00:35 UTC. The flow, the ECO build and the project's checks ended at about 00:55.
The ``--record`` runs of both base levels ran side by side and ended at 01:29, and those of both
ECO configurations at 02:05.

The four ``--release`` runs then started side by side, and the kernel's out-of-memory killer
stopped three of them within two minutes (``release-level-eis``, ``release-level-eis_1250`` and
``eco-release-level-eis``). The fourth, ``eco/eis_1250.toml``, passed at 02:39. We ran the three
again in the same clone with the same make targets and ``SIGNOFF_ARGS="-j 4"``, at most three
runs at once. ``eco/eis.toml`` passed at 03:26, ``signoff/eis.toml`` at 03:27 and
``signoff/eis_1250.toml`` at 03:37. Commit ``70a15f1`` then changed ``make release`` so that each level's
two ``--release`` runs follow each other, which keeps two runs at once. The CI run
``20261223-0043-ci-clean-clone`` ran on the same code beside this run.

Base database
-------------

``make final`` rebuilt release 1.3.1's database byte for byte: the synthesized netlist, the
placed DEF, and the final database, DEF, netlist, SPEF and GDS equal those of release 1.3.1's
release run ``20261222-1843-release-1.3.1``. Both base levels' ``--record`` runs wrote
``runs/signoff.csv`` unchanged.

The fix
-------

``make eco-build`` made the patched copy (11 files), synthesized it and ran ``eco/cut_frame.tcl``
on a copy of the rebuilt database. The fixed DEF, GDS and netlist are byte-equal to those of run
``20261222-2250-cut-frame-metal-fix``. The project's checks passed: the stage's DEF and GDS
comparisons, the version check at 0x02 on the patched synthesis and on the fixed layout, the view
check of the fixed die's views (27 of 27), the proof of the record load and the stall run before
and after the fix.

.. code-block:: text

   eis: metal_eco: compare PASS: 62622 held nets (62622 written alike, ...), every cell, pin and
   supply net, and the fill on V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad equal to build/eco/start/eis_top.def
   eis: metal_eco: GDS check PASS: 53 layers compared, 5 of the fix's masks (M1 V1 M2 V2 M3)
   changed, every other layer equal to build/eco/start/eis_top.gds
   revision-netlist: PASS: eight tie cells give version 0x02 in build/eco/synth/eis_top.v, ...
   # PASS: eight revision ties give 0x02, each beside its opposite tie, which drives nothing
   view-check: 27 passed, 0 failed
   eco-proof: proved, induction length 1 (build/eco/proof/fixed.log)
   eco-stall-check: before: BENCH FAIL estimate 4 (ISP frame 7) differs from the model: ...
   eco-stall-check: after: BENCH PASS

After the release, ``make eco-xor`` and ``make eco-fix-paths`` ran in the same build
(``runs/signoff/eco_xor_by_layer.tsv``, ``eco_wire_by_layer.tsv`` and ``eco_fix_paths.txt``). The
start GDS of the XOR is byte-equal to release 1.3.1's GDS. Only these layers differ:

============  =====  ======  ============
layer         mask   shapes  area (um2)
============  =====  ======  ============
20/0          M2     303     1.800
21/0          V1     56      0.018
25/0          V2     161     0.052
30/0          M3     236     2.023
30/5 (fill)   M3     11      0.690
============  =====  ======  ============

The fix's paths as sign-off timed them (worst of the three record bits, functional mode):

===================  =============  =============
slack                888 ps         800 ps
===================  =============  =============
setup at SS          +439.5 ps      +351.5 ps
setup at FF          +625.9 ps      +537.9 ps
hold at SS           +120.5 ps      +120.5 ps
hold at FF           +57.0 ps       +57.0 ps
===================  =============  =============

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS eis_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS eis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS eis_1250: 30 passed; not applicable: antenna, rebuilt, levels, record    (eco/eis_1250.toml)
   SIGNOFF PASS eis: 30 passed; not applicable: antenna, rebuilt, levels, record         (eco/eis.toml)
   SIGNOFF PASS eis_1250: 31 passed; not applicable: antenna, rebuilt, levels            (eco/eis_1250.toml --release)
   SIGNOFF PASS eis: 31 passed; not applicable: antenna, rebuilt, levels                 (eco/eis.toml --release)
   SIGNOFF PASS eis: 30 passed; not applicable: frozen, antenna, rebuilt, levels         (signoff/eis.toml --release)
   SIGNOFF PASS eis_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels    (signoff/eis_1250.toml --release)

The ECO configurations carry their levels' names, so after the release ``runs/signoff.csv`` holds
the fixed die's figures in the rows ``eis`` and ``eis_1250``. They differ from release 1.3.1's in
setup slack (+0.07 ps at both levels), cell power (+0.0001 and +0.0002 mW), total power, wire
length (+198 um) and the synthesis count of the patched RTL (50,052 cells against 49,959). The
base levels' ``--release`` runs held the rebuilt base layout to those rows within 2%.

============================  =====================  =====================
figure                        release 1.3.1          release 1.4 (fixed die)
============================  =====================  =====================
setup WNS at SS, func         +159.6 / +71.6 ps      +159.7 / +71.7 ps
hold WNS at FF                +7.7 ps                +7.7 ps
standard-cell power           21.845 / 24.212 mW     21.845 / 24.212 mW
IR drop, VDD / VSS at eis     1.03 / 1.11%           1.03 / 1.11%
frozen (ECO)                  (none)                 18 of 18, base layers 0 changes
faults                        9 of 9                 10 of 10 (ECO), 9 of 9 (base)
mutants, all / control        29 of 30, 15 of 20     29 of 30, 15 of 20 (patched copy)
============================  =====================  =====================

Not checked: the report excerpts under ``runs/signoff/eis/`` and ``eis_1250/`` other than the
release verdicts were not written again. The README picture is release 1.3.1's layout, which the
fix changes only in 11 nets' wires on M2 and M3.
