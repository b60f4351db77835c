20261222-0216-r12-first
=======================

Release 1.2's first layout: the RTL with its 40 register clock gates, the flow with the gates at
one level of the tree, then the whole sign-off of both levels.

:Run: ``make final THREADS=8`` in /work/main's build (an empty folder) at a3d5bd7, 02:16:11 to
   02:18:50 UTC on 2026-12-22 (2 min 38 s); ``make power-sources pin-table`` (the outline changed),
   committed as c8a225b; ``signoff run signoff/eis.toml -j 4`` and ``signoff run
   signoff/eis_1250.toml -j 4`` side by side from 02:19 to about 03:05 (about 46 minutes each),
   signoff 1.6d; ``make final-checks THREADS=4`` (equivalence, scan flush, clock report, cell
   report, views, view check) and ``make fourstate-rtl fourstate-final fourstate-fault`` beside
   them.
:Commit: c8a225b (flow inputs as at a3d5bd7; macro_mw as released in 1.1's main, 1.210 and 1.359
   for the block queue).
:Results: - Synthesis: 49,701 standard cells (49,545 logic cells; 12,886 registers; 46 clock gates:
     6 macro, 40 register); release 1.1 had 51,320.
   - Floorplan: core 258.71 x 161.73 um, die 263.034 x 166.05 um = 43,677 um2 (52.0% at the
     floorplan).
   - Placement: setup +64.6 ps at 800 ps. Clock stage: +14.6 ps setup, +5.1 ps hold, hold
     buffers 3.6% of cell area; 38 register gates and 2 free buffers at level L on core_clk, the
     branches' means within 20.7 ps at SS (``gates.rpt``). Global route overflow 0 / 0 / 0 both
     times; detailed route 0 wiring faults, 0 markers. ECO: setup +68.2 ps, hold +8.2 ps, hold
     buffers 7,251 (6.0% of cell area), SLVT 8.6%.
   - Clock report on extracted wires: insertion 262.3 ps at SS, skew 62.6 ps over all core_clk
     sinks (limits 350, 80), gated flops 11,409 and free flops 657 (means 229.2 and 232.1 ps),
     macro lead 36.9 to 48.3 ps; PASS at both periods.
   - Equivalence EQUIVALENT; scan flush 9 of 9 chains; four-state runs PASS with release 1.1's port
     digest (ccc67f81); view check 9 of 18 (four APB address inputs' hold lower in the views by 3.6
     to 5.7 ps: the cause found and the check changed in f2d3afd to fe9ca2a, after which it passes
     27 of 27 on this layout).
   - Sign-off, both levels: 29 checks pass, ``record`` fails only on the synthesised cells
     (49,701 against the recorded 51,320): SIGNOFF FAIL for that alone, as a run without
     ``--record`` after a change must. Level eis: setup +157.5 ps (func SS), hold +8.0 ps (FF);
     ``cell_power_mw`` 21.808 (clock 4.752, registers 10.499, logic 6.557; release 1.1 34.372),
     power 81.79 mW; IR 1.145%. Level eis_1250: setup +69.5 ps, hold +8.0 ps; ``cell_power_mw``
     24.171 (5.266, 11.640, 7.265; release 1.1 38.116), power 90.76 mW; IR 1.270%. Coverage 99.1%
     lines, 98.8% branches; mutants 29 of 30 and 15 of 20 (bars 85% and 70%; two new survivors,
     105 and 107, among the control draw).
:Decided: the power bar is met at the first attempt at both levels (63.5% and 63.4% of release
   1.1's); macro_mw set again on this layout (2fa5d87); the release run on a fresh clone of
   ca5da3b (run 20261222-0306-release-1.2).
