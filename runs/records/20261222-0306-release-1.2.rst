20261222-0306-release-1.2
=========================

Release 1.2: ``make release`` on a fresh clone of ca5da3b with an empty build folder. One layout
with 40 register clock gates, signed off as level ``eis`` (1.125 GHz) and level ``eis_1250``
(1.25 GHz).

:Run: ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8`` in a fresh clone of
   ca5da3b, ``build/`` a link to an empty folder, from 03:06:41 UTC on 2026-12-22, signoff 1.6d.
   ``make signoff`` with ``--record``: the bump-map and pin-table checks, the flow from synthesis
   to the hand-off layout, the project's final checks (equivalence of the final netlist, scan
   flush, clock report, cell report, views, view check 27 of 27) and the four-state runs; then
   ``signoff run signoff/eis.toml -j 8 --record`` (to 03:39:10) and ``signoff run
   signoff/eis_1250.toml -j 8 --record`` (to 04:05:11). Then ``signoff run signoff/LEVEL.toml
   --release -j 8`` of both levels side by side (04:05 to 04:31): both failed the ``faults`` check
   alone, as an error: "the project could not be copied: No space left on device" for 8 of its 9
   faults (the faults' copies of the project, with the build folder's 12 GB of sign-off runs, ran
   the disk full; the ninth was caught). ``make release`` exited 2 there. The disk was cleared of
   old build folders (none of this run's), the two recorded runs' folders moved out of the clone's
   build folder while the release runs ran and moved back afterwards, and ``make -j 2
   release-level-eis release-level-eis_1250 SIGNOFF_ARGS="-j 8"`` ran the same two release runs in
   the same clone (04:39:11 to 05:07:00). The excerpts were written afterwards in the same clone
   (``make signoff-excerpt SIGNOFF_ARGS="-j 8 --record"``, ``make readme-picture``, ``make picture
   early`` and ``flow/excerpt.sh``, to 05:10:57), and the clone's ``runs/signoff.csv`` (the
   recorded figures) copied to main.
:Commit: ca5da3b.
:Results: - ``eis``: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels, record not
     applicable); with ``--release``: SIGNOFF PASS, 30 checks (faults 9 of 9)
     (``runs/signoff/eis/verdict.txt``, ``release_verdict.txt``). ``cell_power_mw`` 21.808 mW
     (clock tree 4.752, registers 10.499, logic 6.557; bound 24.0; release 1.1 34.372), power
     81.79 mW with the macros at 59.98 mW. Setup +157.5 ps (func, SS), +513.4 ps (shift, SS);
     hold +8.0 ps at FF, +24.2 ps at SS, every group of ends at or above zero
     (``hold_groups.txt``); IR 1.033% (VDD), 1.145% (VSS).
   - ``eis_1250``: SIGNOFF PASS, 29 checks; with ``--release``: SIGNOFF PASS, 30 checks.
     ``cell_power_mw`` 24.171 mW (5.266, 11.640, 7.265; bound 26.6; release 1.1 38.116), power
     90.74 mW with the macros at 66.57 mW. Setup +69.5 ps (func, SS), +513.4 ps (shift, SS); hold
     as at ``eis``; IR 1.146% (VDD), 1.270% (VSS).
   - Both: die 263.034 x 166.050 um, 43,677 um2; 49,701 synthesised cells (49,545 logic, 46 clock
     gates); cell area 9,795.6 um2; hold buffers 7,251 (6.05% of cell area), SLVT 8.61% of
     cells; coverage 99.1% of lines, 98.8% of branches; mutants 29 of 30 and 15 of 20; faults 9 of
     9; DRC 0 on the sampled windows; bench 972 samples a kcycle and 1,085 cycles.
   - The final DEF is byte-identical to that of run ``20261222-0216-r12-first``
     (SHA-256 efb4733c...); clock report PASS at both periods (insertion 262.3 ps, skew 62.6 ps
     at SS).
:Decided: release 1.2 is ca5da3b, both levels signed off; the power bound met at the first
   attempt; nothing on the pending list.
