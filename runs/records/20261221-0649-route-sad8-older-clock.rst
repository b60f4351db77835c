20261221-0649-route-sad8-older-clock
====================================

The routing stage ran at 06:49 UTC into a folder of its own (``backend/route_compat``) on the
clock-tree database of an older layout of the stages (its log reads ``build/flow/cts/cts.odb``),
8 SAD columns. The routed layout was copied into a hand-off folder inside it. The folder's name
says no more of the run's purpose. The commit is not kept (before 0d99b89, which first committed
the back end).

The router warned that the wide rule on M6 and M7 was drawn at the least width, without the
rule's spacing (DRT-9973), and that 388.0 um of wire of 6 nets were written as taper (DRT-9919).
The record does not say what was decided. The clock-trunk rule committed at 0d99b89
(``flow/clock.tcl``) takes the width 0.16 um on M6 and M7 because at twice the least width "the
router would draw at the least width without the rule's spacing (DRT-9973)", which is the warning
of this run. That comment does not name a run.

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without the rule's spacing, ...

The stage gave setup WNS 22.4 ps, TNS 0.0 ps and hold WNS 7.7 ps (func, SS, TT and FF), with
52,044 cells, a cell area of 8,346.8 um2 and 2,933 hold buffers (2.8% of cell area). Wiring
faults, design rule markers and antenna violations were 0. The figures come from logs of the
earlier build (``backend/route_compat/route.summary``, ``route.checks`` and ``route.log``).

Not checked: the overflow is not kept.
