20261221-0656-trunk-rule-trial-1
================================

We tried a non-default rule on the clock trunk nets (``EIS_CLK_TRUNK`` in the clock log). The clock
stage (06:55 to 06:56 UTC) and the routing stage (06:56 to 06:57 UTC) ran into a trial folder
(``backend/trial_ndr``) on a copy of the placement (``backend/snapshot``) with the cell counts of
``20261221-0651-place-sad8``. The routing log kept 23 nets of the trunk and the SRAM branches on M6
and M7 (19 in the second trial, with the same trunk). No other setting of the trial is kept. The
commit is not kept (before 0d99b89).

Routing left one Rect Only marker on M6 on net ``clk_macro5748``, a macro branch in the trial's
trunk report, and the router stopped after 60 rounds. A finishing-route probe at 07:13 UTC on the
ECO database then in the build folder left the same marker, net and box. The rule was dropped,
because the marker fails routing. ``flow/clock.tcl`` as committed at 0d99b89 keeps the SRAM
branches on M6 and M7 without the rule, because "where they end, at the macros' pin edges, a wide
wire's turns broke the layers' rule of rectangles (RECTONLY)". That comment does not name a run.

.. code-block:: text

   violation type: Rect Only
   1 violations are left after 60 rounds; this layout does not close

The clock stage gave setup WNS 21.9 ps and hold WNS 5.6 ps. Routing gave setup WNS 23.4 ps, TNS
0.0 ps and hold WNS 6.9 ps (func, SS, TT and FF), with 51,974 cells and a cell area of
8,355.6 um2. The figures come from logs of the earlier build (``backend/trial_ndr/clock.log``,
``route/route.summary``, ``route.checks``, ``route_check_drc.rpt``, ``route.log``, ``trunk.rpt``
and ``backend/probe/fin_drc.rpt``).

Not checked: the overflow is not kept.
