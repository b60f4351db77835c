20261223-0434-release-1.4
=========================

This is the release run of release 1.4, commit ``9ae39a5``: release 1.3.1's die with the
metal-only fix of the frame captured at a cutting beat and the version byte 0x02. ``make release
SIGNOFF_ARGS="-j 7" THREADS=8 EXCERPT_RUN=20261223-0434-release-1.4`` ran once on a fresh clone
with an empty build folder outside the repository, from 04:34:49 to 07:48:11 UTC (3 h 13 min),
and exited 0 with no step repeated. The flow, the ECO build and the project's checks ended at
about 04:57. The ``--record`` runs of both base levels ran side by side and ended at 05:36, those
of both ECO configurations at 06:21 and 06:22, the base levels' ``--release`` runs at 07:05 and the
ECO configurations' at 07:44; ``make release-excerpts`` then wrote ``runs/signoff/``. At most two
sign-off runs were running at once. The CI run ``20261223-0434-ci-clean-clone`` ran on the same
commit beside it.

It repeats release 1.4's first release run ``20261223-0035-release-1.4`` (commit ``e061a98``), in
which three of the four ``--release`` runs were repeated by hand after the kernel stopped them
for memory. Since then ``make release`` runs each level's two ``--release`` runs one after the
other (``70a15f1``), checks the ECO's start by SHA-256 before the fix and writes the excerpts
(``0fd84f0`` to ``9ae39a5``).

Base database
-------------

``make eco-layout`` first ran its start check: the five bad hash lists of
``tests/cases/eco_start/`` failed it, and the rebuilt synthesized netlist, placed DEF and final
database, DEF, GDS, netlist and SPEF equal release 1.3.1's as listed in
``eco/start_1.3.1.sha256`` (written from the build of run ``20261222-1843-release-1.3.1``).

.. code-block:: text

   eco-start-cases: PASS: 5 bad hash lists failed the check
   eco-start-check: PASS: 7 files of build equal to eco/start_1.3.1.sha256: flow/synth/eis_top.v
   flow/place/place.def backend/final/eis_top.odb backend/final/eis_top.def backend/final/eis_top.gds
   backend/final/eis_top.v backend/final/eis_top.spef

The fix
-------

The fixed DEF, GDS, netlist and SPEF are byte-equal to those of run
``20261223-0035-release-1.4`` (compared with ``cmp`` after the run). The project's checks passed:

.. code-block:: text

   eis: metal_eco: compare PASS: 62622 held nets (62622 written alike, ...), every cell, pin and
   supply net, and the fill on V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad equal to build/eco/start/eis_top.def
   eis: metal_eco: GDS check PASS: 53 layers compared, 5 of the fix's masks (M1 V1 M2 V2 M3)
   changed, every other layer equal to build/eco/start/eis_top.gds
   revision-netlist: PASS: eight tie cells give version 0x02 in build/eco/synth/eis_top.v, ...
   # PASS: eight revision ties give 0x02, each beside its opposite tie, which drives nothing
   view-check: 27 passed, 0 failed
   eco-proof: proved, induction length 1 (build/eco/proof/fixed.log)
   eco-stall-check: before: BENCH FAIL estimate 4 (ISP frame 7) differs from the model: A 4194304 B 10706 C 686888569 D 0 E 4194304 F 465921584
   eco-stall-check: after: BENCH PASS
   eco_figures: PASS: every layer outside M1 V1 M2 V2 M3 is empty in the XOR
   fix_paths: PASS: every path of the fix is timed, with no negative slack

GDS XOR against the start, which is release 1.3.1's GDS (``runs/signoff/eco_xor_by_layer.tsv``);
every other layer is empty:

============  =====  ======  ============
layer         mask   shapes  area (um2)
============  =====  ======  ============
20/0          M2     303     1.800
21/0          V1     56      0.018
25/0          V2     161     0.052
30/0          M3     236     2.023
30/5 (fill)   M3     11      0.690
============  =====  ======  ============

The fix's paths as the ECO configurations' ``--record`` runs timed them (worst of the three
record bits, functional mode, ``runs/signoff/eco_fix_paths.txt``):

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

   SIGNOFF PASS eis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS eis_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS eis_1250: 30 passed; not applicable: antenna, rebuilt, levels, record    (eco/eis_1250.toml)
   SIGNOFF PASS eis: 30 passed; not applicable: antenna, rebuilt, levels, record         (eco/eis.toml)
   SIGNOFF PASS eis_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels    (signoff/eis_1250.toml --release)
   SIGNOFF PASS eis: 30 passed; not applicable: frozen, antenna, rebuilt, levels         (signoff/eis.toml --release)
   SIGNOFF PASS eis_1250: 31 passed; not applicable: antenna, rebuilt, levels            (eco/eis_1250.toml --release)
   SIGNOFF PASS eis: 31 passed; not applicable: antenna, rebuilt, levels                 (eco/eis.toml --release)

After the run, ``runs/signoff.csv`` is byte-equal to the one committed after run
``20261223-0035-release-1.4``: its rows ``eis`` and ``eis_1250`` hold the fixed die's figures,
written by the ECO configurations' ``--record`` runs, which the base levels' ``--release`` runs
held the rebuilt base layout to within 2%. Had a row been lost in the two lanes' writes, it would
hold the base layout's figures, which differ in setup slack, cell count and wire length.

The fixed die's figures (``runs/signoff/eco_eis/figures.txt``, ``eco_eis_1250/figures.txt``):
setup WNS at SS +159.7 / +71.7 ps in func and +508.1 ps in shift, hold +7.7 ps at FF and +24.6 ps
at SS, standard-cell power 21.845 / 24.212 mW, power with macros 81.84 / 90.79 mW, IR drop at VSS
1.11 / 1.23%, die 43,765.8 um2, frozen 18 of 18 with 2 cells counted added and 2 removed (the
revision ties) and none moved or resized, faults 10 of 10, mutants 29 of 30, lines 99.1% and
branches 98.8%.

The excerpts under ``runs/signoff/`` differ from the committed ones only in their header lines
(the command and the run), the base levels' RTL simulation time, and the new ECO configuration
excerpts and fixed die's picture (``eco_layout.png``). The base layout's picture is byte-equal
to the committed one.

Not checked: the fixed die's Liberty views were not compared with those of run
``20261223-0035-release-1.4``; ``make eco-timing`` did not run.
