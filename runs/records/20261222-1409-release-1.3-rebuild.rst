20261222-1409-release-1.3-rebuild
=================================

Release 1.3 made again: ``make release`` on another fresh clone of 9f91928 with an empty build
folder, after the machine that ran ``20261222-1123-release-1.3`` was replaced before that run's
log and build folder were read. Its excerpts are those committed in ``runs/signoff/`` and
``runs/place/``.

:Run: ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8`` in a fresh clone of
   9f91928, ``build/`` a link to an empty folder, 14:09:20 to 15:50:25 UTC on 2026-12-22 (exit
   0), signoff 1.6d: ``make signoff`` with ``--record`` (the bump-map and pin-table checks, the
   flow from synthesis to the hand-off layout to about 14:15, the project's final checks: the
   equivalence of the final netlist, scan flush 9 of 9 chains, clock report, cell report, views,
   view check 27 of 27, spare report, revision check; the four-state runs), then ``signoff run
   signoff/eis.toml -j 8 --record`` (about 14:17 to 14:45:17) and ``signoff run
   signoff/eis_1250.toml -j 8 --record`` (to 15:15:28); then ``signoff run signoff/LEVEL.toml
   --release -j 8`` of both levels side by side (to 15:50:17). Afterwards, in the same clone with
   the excerpt step of commit 5f2adfb checked out, ``make signoff-excerpt SIGNOFF_ARGS="-j 8
   --record"`` and ``make readme-picture`` (to about 15:55); the placement excerpts
   (``make picture early`` and ``flow/excerpt.sh``, 15:28 to 15:38) in main on a copy of this
   run's build folder taken after its final checks (``/var/cache/eis-13``).
:Commit: 9f91928.
:Results: - ``eis``: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels, record not
     applicable); with ``--release``: SIGNOFF PASS, 30 checks (faults 9 of 9)
     (``runs/signoff/eis/verdict.txt``, ``release_verdict.txt``). ``cell_power_mw`` 21.845 mW
     (clock tree 5.094, registers 10.642, logic 6.109; bound 24.0; release 1.2 21.808), power
     81.84 mW with the macros at 59.99 mW. Setup +159.6 ps (func, SS), +508.0 ps (shift, SS);
     hold +7.7 ps at FF in func and shift (a scan input of ``u_regs.snap_c``), +24.6 ps at SS,
     every group of ends at or above zero (``hold_groups.txt``); IR 1.029% (VDD), 1.113% (VSS).
   - ``eis_1250``: SIGNOFF PASS, 29 checks; with ``--release``: SIGNOFF PASS, 30 checks.
     ``cell_power_mw`` 24.212 mW (5.645, 11.798, 6.768; bound 26.6; release 1.2 24.171), power
     90.79 mW with the macros at 66.58 mW. Setup +71.6 ps (func, SS), +508.0 ps (shift); hold as
     at ``eis``; IR 1.141% (VDD), 1.234% (VSS).
   - Both: die 263.142 x 166.320 um, 43,766 um2; core 258.82 x 162.00 um; 49,959 synthesised
     cells (49,824 logic); cell area 9,507.5 um2; hold buffers 3,049 (2.08% of the cell area),
     SLVT 10.89% of cells; 603 spare cells; coverage 99.1% of lines, 98.8% of branches; mutants
     29 of 30 and 15 of 20 (the six survivors of release 1.2); faults 9 of 9; DRC 0 on the sampled
     windows; bench 972 samples a kcycle and 1,085 cycles.
   - ``runs/signoff.csv`` (the recorded figures) is byte-identical to that of run
     ``20261222-1123-release-1.3``. Flow: global route overflow 0 before and after repair; ECO
     stage setup WNS +67.6 ps and hold WNS +8.2 ps at 800 ps, no wiring fault, DRC marker or
     antenna violation; clock report PASS at both periods (insertion 266.9 ps, skew 62.0 ps at
     SS, macro lead 38.5 to 41.4 ps); placement setup WNS +43.8 ps at SS, trial global route
     total overflow 0.
:Decided: release 1.3 is 9f91928: both levels signed off twice on two fresh clones; its excerpts
   and figures are this run's.
