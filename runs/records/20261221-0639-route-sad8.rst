20261221-0639-route-sad8
========================

The routing stage ran on a clock-tree database of the 8-column layout and copied the routed
layout into a hand-off folder (``eis_top.def`` at 06:39 UTC, ``eis_top.gds`` at 06:40 UTC). The
clock report (``make clock-report``) then ran on the routing stage's database at 06:44 UTC. The
logs do not name ``SAD_COLS``, but the 10,286 core_clk and 814 apb_pclk register clock pins
(11,100 registers, the register count of the 8-column synthesis) and the die equal those of the
8-column runs that followed. The commit is not kept. The back-end scripts were first committed at
0d99b89 (07:46 UTC), after this run, and no surviving file ties the run to its sources.

The clock report failed because the clock lead of the vector table (``fakeram7_256x32``) was
26.5 ps at SS, outside the window of 30 to 50 ps. The record does not say what was decided. The
ECO stage committed at 0d99b89 moves the clock lead of each SRAM group into 30 to 50 ps at SS on
the routed wires (``flow/eco.tcl``, step 2), but no file ties that stage to this run.

.. code-block:: text

   # miss: SS core_clk fakeram7_256x32: lead 26.5 ps outside 30 to 50

The clock report at SS gave an insertion delay of 270.5 ps to the flops, a skew of 44.7 ps over
all core_clk sinks and an SRAM lead of 33.9, 36.0 and 26.5 ps (256x64, 256x128, 256x32). The die
was 256.824 x 162.270 um (``DIEAREA`` of the routed DEF). Both figures come from logs of the
earlier build (``backend/route/clock_report.txt`` and ``backend/route_final/eis_top.def``).

Not checked: setup WNS, TNS, hold WNS, overflow, DRC count and cell area are not kept, because
later runs wrote over the routing stage's folder.
