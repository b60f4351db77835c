20261223-1846-release-1.5
=========================

This is the release run of release 1.5, commit ``c4c985d``: a new layout whose RTL holds the cut
rule of release 1.4 and the estimator's new lower crop limits, which keep every chroma sample of
every tile inside the CbCr plane, with version byte 0x03. ``make release SIGNOFF_ARGS="-j 7"
THREADS=8`` ran once on a fresh clone with an empty build folder outside the repository, from
18:46:31 to 20:24:19 UTC (97 min 48 s), and exited 0 with no step repeated. The final GDS was
written at 18:53, and the project's checks of the hand-off layout ended before the sign-off runs
started. The ``--record`` runs of both levels ran side by side and ended at 19:44, the
``--release`` runs at 20:23, and ``make release-excerpts`` then wrote ``runs/signoff/``. The CI
run ``20261223-1846-ci-clean-clone`` ran on the same commit beside it.

.. code-block:: text

   SIGNOFF PASS eis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS eis_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS eis: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS eis_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   pass   faults       11 of 11 items passed
   pass   record       18 of 18 items passed

The final DEF, netlist, SPEF and GDS are byte-equal (SHA-256) to those of a build of the same
RTL in the working tree, from which the placement excerpts in ``runs/place/`` and the hold-buffer
table of run ``20261223-1914-hold-table-r15`` come. The floorplan kept the handed-off outline
(the netlist asked for 599 rows of 4,792 sites). Both new faults failed their runs as they must:
the cut rule taken out (``stall``) and the crop limits taken back to the luma corners
(``geometry``).

=================================  =====================  =====================
figure                             release 1.3.1          release 1.5
=================================  =====================  =====================
setup WNS at SS, func, 888 / 800   +159.6 / +71.6 ps      +158.5 / +70.5 ps
hold WNS at FF                     +7.7 ps                +8.4 ps
standard-cell power                21.845 / 24.212 mW     21.832 / 24.196 mW
static IR drop, VSS, 888 / 800     1.11 / 1.23%           1.16 / 1.29%
hold buffers                       3,049                  3,120
logic cells at synthesis           49,824                 49,683
sign-off faults                    9 of 9                 11 of 11
=================================  =====================  =====================

Not checked: the shift-mode power and the frame power were not estimated again on this layout,
and the Liberty views were not compared with release 1.3.1's.
