20261222-0216-r12-first
=======================

This is release 1.2's first layout: the RTL with its 40 register clock gates and the flow with the
gates at one level of the tree, followed by the whole sign-off of both levels. We ran ``make final
THREADS=8`` in /work/main's build (an empty folder) at a3d5bd7, from 02:16:11 to 02:18:50 UTC on
2026-12-22 (2 min 38 s). The outline changed, so ``make power-sources pin-table`` followed and was
committed as c8a225b. ``signoff run signoff/eis.toml -j 4`` and ``signoff run signoff/eis_1250.toml
-j 4`` then ran side by side from 02:19 to about 03:05 (about 46 minutes each, signoff 1.6d), with
``make final-checks THREADS=4`` (equivalence, scan flush, clock report, cell report, views, view
check) and ``make fourstate-rtl fourstate-final fourstate-fault`` beside them. The commit is
c8a225b, with the flow inputs as at a3d5bd7 and macro_mw as released in 1.1's main (1.210 and 1.359
for the block queue).

Sign-off gives SIGNOFF FAIL at both levels for one reason only. 29 checks pass, and ``record`` fails
on the synthesised cells (49,701 against the recorded 51,320), as a run without ``--record`` after a
change must. The power bar is met at the first attempt at both levels, at 63.5% and 63.4% of release
1.1's. macro_mw was set again on this layout (2fa5d87), and the release run followed on a fresh
clone of ca5da3b (run 20261222-0306-release-1.2).

The view check passed only 9 of 18, because four APB address inputs' hold was lower in the views by
3.6 to 5.7 ps. The cause was found and the check changed in f2d3afd to fe9ca2a, after which it
passes 27 of 27 on this layout.

==========================  ===========  ========
figure                      release 1.1  this run
==========================  ===========  ========
synthesised standard cells  51,320       49,701
cell_power_mw, eis          34.372       21.808
cell_power_mw, eis_1250     38.116       24.171
==========================  ===========  ========

Synthesis gives 49,701 standard cells, of which 49,545 are logic cells, with 12,886 registers and 46
clock gates (6 macro, 40 register). The floorplan core is 258.71 x 161.73 um and the die 263.034 x
166.05 um = 43,677 um2 (52.0% at the floorplan).

==============  ===============================================================================
stage           figure
==============  ===============================================================================
placement       setup +64.6 ps at 800 ps
clock tree      +14.6 ps setup, +5.1 ps hold, hold buffers 3.6% of cell area
global route    overflow 0 / 0 / 0 both times
detailed route  0 wiring faults, 0 markers
ECO             setup +68.2 ps, hold +8.2 ps, hold buffers 7,251 (6.0% of cell area), SLVT 8.6%
==============  ===============================================================================

At the clock stage 38 register gates and 2 free buffers sit at level L on core_clk, the branches'
means within 20.7 ps at SS (``gates.rpt``). The clock report on extracted wires passes at both
periods: insertion 262.3 ps at SS and skew 62.6 ps over all core_clk sinks (limits 350, 80), gated
flops 11,409 and free flops 657 (means 229.2 and 232.1 ps), macro lead 36.9 to 48.3 ps. Equivalence
is EQUIVALENT, scan flush passes 9 of 9 chains, and the four-state runs PASS with release 1.1's port
digest (ccc67f81).

=======================================  =============================  =============================
figure                                   eis                            eis_1250
=======================================  =============================  =============================
setup, func at SS                        +157.5 ps                      +69.5 ps
hold at FF                               +8.0 ps                        +8.0 ps
cell_power_mw (clock, registers, logic)  21.808 (4.752, 10.499, 6.557)  24.171 (5.266, 11.640, 7.265)
power                                    81.79 mW                       90.76 mW
IR drop                                  1.145%                         1.270%
=======================================  =============================  =============================

Coverage is 99.1% of lines and 98.8% of branches. Mutants give 29 of 30 and 15 of 20 (bars 85% and
70%), with two new survivors, 105 and 107, among the control draw.

Not checked: the ``record`` check failed on the cell count, and the view check passed only 9 of 18
until it was changed.
