20261221-1800-final-est
=======================

``make final-checks THREADS=8`` (route, ECO, final layout, equivalence of the final netlist, scan
flush, clock report, cell report, views and view check) ran from 18:00:06 to 18:06:56 UTC on
9d03f09, the RTL with the estimator's registered decodes (design review rows R1 to R3), before
the data-path changes. It read the placement and clock stage built at 17:57 (``make clock
THREADS=4``).

Every check passed. The flow and the project's checks take the grade's configuration and the
estimator's change, and the data-path changes followed.

==========================  ==========
figure                      result
==========================  ==========
clock stage setup WNS       +18.0 ps
routing setup WNS           +25.6 ps
global-route overflow       0 / 0 / 0
ECO setup WNS               +63.3 ps
ECO hold WNS                +8.1 ps
design rule markers         0
SLVT                        7.7%
hold buffers                3.0% of cell area
==========================  ==========

The final netlist was EQUIVALENT to the RTL, every chain flushed, the clock report passed at both
clocks, and the view check passed 18 of 18 (largest difference 5.72 ps, within each port's
tolerance). The figures come from the logs of the build.

Not checked: the layout was not signed off.
