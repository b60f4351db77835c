20261221-1909-release-1.1
=========================

Release 1.1: ``make release`` on a fresh clone of dfd152c with an empty build folder. One layout,
signed off as level ``eis`` (1.125 GHz) and level ``eis_1250`` (1.25 GHz).

:Run: ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8`` in a fresh clone of
   dfd152c, ``build/`` a link to an empty folder, 19:09:31 to 20:54:23 UTC on 2026-12-21 (104.9
   minutes), signoff 1.6d. ``make signoff`` with ``--record``: the bump-map and pin-table checks,
   the flow from synthesis to the hand-off layout (to 19:12), the project's final checks
   (equivalence of the final netlist, scan flush, clock report, cell report, views, view check; to
   19:17:43) and the four-state runs (to 19:17:56); then ``signoff run signoff/eis.toml -j 8
   --record --out build/signoff/eis`` (19:17:59 to 19:50:24) and ``signoff run
   signoff/eis_1250.toml -j 8 --record --out build/signoff/eis_1250`` (19:50:36 to 20:21:44);
   then ``signoff run signoff/LEVEL.toml --release -j 8`` of both levels side by side (20:21:52 to
   20:54:13). The excerpts were written afterwards in the same clone (``make signoff-excerpt
   SIGNOFF_ARGS="-j 8 --record"``, ``make readme-picture``, ``make picture early`` and
   ``flow/excerpt.sh``, 20:58 to 21:05; ``flow/excerpt.sh`` as of 30e670a, which adds the early
   sign-off of level eis_1250).
:Commit: dfd152c.
:Results: - ``eis``: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels, record not
     applicable); with ``--release``: SIGNOFF PASS, 30 checks (``runs/signoff/eis/verdict.txt``,
     ``release_verdict.txt``). Setup +149.4 ps (func, SS), +489.7 ps (shift, SS); hold +6.5 ps at
     FF, +22.9 ps at SS, every group of ends at or above zero (``hold_groups.txt``); IR 1.097%
     (VDD), 1.183% (VSS); power 94.4 mW.
   - ``eis_1250``: SIGNOFF PASS, 29 checks; with ``--release``: SIGNOFF PASS, 30 checks. Setup
     +61.4 ps (func, SS), +489.7 ps (shift, SS); hold as at ``eis``; IR 1.217% (VDD), 1.312%
     (VSS) with the macros at 3.33, 4.44 and 2.22 mW; power 104.7 mW.
   - Both: die 264.168 x 166.86 um, 44,079 um2; 51,320 synthesised cells (51,183 logic); cell
     area 9,642.1 um2; coverage 99.2% of lines, 98.8% of branches; mutants 29 of 30 and 17 of 20
     (survivor over all: ``u_est.u_rf.we`` stuck at 1); faults 9 of 9; DRC 0 on the sampled
     windows; bench 972 samples a kcycle and 1,085 cycles.
   - Flow: placement +52.1 ps, trial global-route overflow 0; clock stage +26.4 ps setup, +5.1 ps
     hold (``runs/signoff/clock_stage_ends.txt``); routing +28.0 ps, global-route overflow
     0 / 0 / 0 at both global routes; ECO +48.6 ps setup, +6.6 ps hold, 0 design rule markers. The
     final DEF is byte-identical to that of the main build of the same commit (19:01).
   - Project checks: equivalence EQUIVALENT; nine chains flush; clock report PASS at both
     periods (insertion 279.3 ps, skew 56.0 ps, lead 43.1 to 46.4 ps at SS; window-bank reads
     +81.9 ps and source-cache reads +234.3 ps at 800 ps); cell report PASS (hold buffers 2.95%,
     SLVT 6.17%); view check 18 of 18 (largest difference 3.38 ps); four-state runs PASS.
:Decided: Release 1.1 is dfd152c, signed off at both levels; the excerpts in ``runs/signoff/``
   and ``runs/place/`` and the rows of ``runs/signoff.csv`` are this run's.
