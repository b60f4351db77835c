20261222-1843-release-1.3.1
===========================

This is the release run of release 1.3.1, commit ``00dbebe``, in which only comments and documents
differ from release 1.3. ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8``
ran on a fresh clone with an empty build folder outside the repository, from 18:43 to 20:19 UTC.
The flow reached the final GDS at 18:46. Sign-off with ``--record`` ended at 19:21 for ``eis`` and
at 19:47 for ``eis_1250``, and the two ``--release`` runs ended at 20:19.

The run had to show that the layout did not change. The clone's ``runs/signoff.csv``, rewritten
by both ``--record`` runs, is byte-equal to release 1.3's (as committed in ``e4e2149``), and both
``release_verdict.txt`` files are byte-equal to release 1.3's. The synthesized netlist, the scan
and placed DEF, the final DEF, netlist, SPEF and GDS are byte-equal to those of run
``20261222-1653-reference-1.3`` (release 1.3 rebuilt from a fresh clone of ``9f91928``), and the
hand-off GDS in ``views/`` to that of run ``20261222-1409-release-1.3-rebuild``. The project's
KLayout XOR step (``flow/metal_eco_gds.py``, which XORs every layer and datatype over the whole
hierarchy) found no difference on any of the 53 layers against the reference GDS.

.. code-block:: text

   SIGNOFF PASS eis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS eis_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS eis_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS eis: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   eis: metal_eco: GDS check PASS: 53 layers compared, 0 of the fix's masks (M1 V1 M2 V2 M3)
   changed, every other layer equal to .../ref13/backend/final/eis_top.gds

=================================  =====================  =====================
figure                             release 1.3            release 1.3.1
=================================  =====================  =====================
sign-off, ``--record``             PASS, 29 checks each   PASS, 29 checks each
sign-off, ``--release``            PASS, 30 checks each   PASS, 30 checks each
``runs/signoff.csv``               (reference)            byte-equal
GDS XOR, 53 layers                 (reference)            0 polygons on each
setup WNS at SS, func              +159.6 / +71.6 ps      +159.6 / +71.6 ps
hold WNS at FF                     +7.7 ps                +7.7 ps
standard-cell power                21.845 / 24.212 mW     21.845 / 24.212 mW
=================================  =====================  =====================

Not checked: the report excerpts under ``runs/signoff/`` were not written again from this run. They
are release 1.3's, and this run's verdicts and recorded figures equal theirs byte for byte.
