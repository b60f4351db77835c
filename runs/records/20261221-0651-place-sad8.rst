20261221-0651-place-sad8
========================

We ran the flow through placement (synthesis at 0.888 ns, floorplan, power grid, scan swap and
placement) at 8 SAD columns. ``make place`` at 06:51 UTC redid the placement on the standing
earlier stages, and a clean rebuild of these stages into a folder of its own at 06:57 UTC gave the
same figures. ``make early`` (``signoff run signoff/eis.toml --early`` on the placed DEF, both
modes) and the excerpts in ``runs/place/`` followed at 07:45 UTC. The excerpts and the flow
through placement are in d749db0. The RTL that was placed is not all in d749db0, because
``rtl/eis_top.v`` and the register block (``rtl/eis_regs.v``), which synthesis read, were
committed at 17d26bf.

The placement was committed as the first one, with the flow through placement (d749db0), and the
back end was first built on placements with its cell counts (the runs from 06:56 to 07:36 UTC).
The record does not say why 8 columns were placed first. The column count was set to 12 at
17d26bf, because 12 came nearest 50,000 logic cells at the first synthesis (README, SAD_COLS and
the cell count).

.. code-block:: text

   setup_wns_ps 67.7
   setup_tns_ps 0.0
   hold_wns_ps -2.7
   Total          6580825        669960           10.18%             0 /  0 /  0
   verdict: PARTIAL
   figures: timed_endpoints=47366, exceptions=18, excepted_endpoints=2900, max_delays_ns=0.888

============================  ==========================================
figure                        result
============================  ==========================================
standard cells                45,585 (45,423 logic cells)
registers                     11,100
setup WNS, TNS (func, SS)     +67.7 ps, 0.0 ps
hold WNS                      -2.7 ps (before the clock tree and repair)
placed cells                  49,072
cell area                     8,020.8 um2
SLVT                          8.6%
overflow                      0 (H 0, V 0), usage 10.18%
tightest area                 118%, 0.3% of the die above 100%
early sign-off                PARTIAL, 47,366 timed endpoints
============================  ==========================================

The figures are those of ``runs/place/`` at d749db0 (``synth_cell_count.txt``,
``place_summary.txt``, ``place_congestion.txt`` and ``early_signoff.txt``). Early sign-off passed
lock, placement, sdc, constrained and exceptions.

Not checked: the DRC count was not run (no routing), and the core and die area of this placement
are not kept.
