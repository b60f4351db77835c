20261221-0930-place-sad12
=========================

``make place`` ran at 12 SAD columns, with synthesis (stage stamp 09:29 UTC), floorplan, power grid
and scan swap (09:30 UTC) and placement. ``make early`` (``signoff run signoff/eis.toml --early``
on the placed DEF, both modes) ran from 09:34 to 09:41 UTC, and the excerpts in ``runs/place/``
were written at 09:41 UTC. Commit e99fd89 holds the excerpts. The source files hashed in the early
run's report (the two SDC files and ``design.json``) equal those of b5e2e42 and of every later
commit.

This is the placement of the signed-off layout (``20261221-0932-signoff-e99fd89``), and its
excerpts replaced the 8-column ones in ``runs/place/``. The README (SAD_COLS and the cell count)
gives the reason for 12 columns. 12 came nearest 50,000 logic cells at the first synthesis (49,766)
and is still the nearest on the frozen RTL (51,784).

.. code-block:: text

   setup_wns_ps 70.7
   setup_tns_ps 0.0
   hold_wns_ps -2.2

============================  ==========================================
figure                        result
============================  ==========================================
standard cells                51,897 (51,784 logic cells)
registers                     12,549
core                          258.88 x 162.00 um = 41,938 um2
starting utilisation          51.9%
setup WNS, TNS (func, SS)     +70.7 ps, 0.0 ps
hold WNS                      -2.2 ps (before the clock tree and repair)
placed cells                  55,436
cell area                     9,091.4 um2
SLVT                          7.0%
overflow                      0 (H 0, V 0), usage 10.71%
tightest area                 119%, 0.3% of the die above 100%
wire length                   546,321 um
early sign-off                PARTIAL, 53,154 timed endpoints
============================  ==========================================

The figures are those of ``runs/place/`` at e99fd89 (``synth_cell_count.txt``,
``place_summary.txt``, ``place_congestion.txt`` and ``early_signoff.txt``), but for the core and
utilisation, which come from a log of the earlier build (``flow/floorplan/floorplan.log``).
Early sign-off passed lock, placement, sdc, constrained and exceptions.

Not checked: the DRC count was not run (no routing).
