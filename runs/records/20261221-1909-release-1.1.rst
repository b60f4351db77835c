20261221-1909-release-1.1
=========================

Release 1.1 was built and signed off by ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2
THREADS=8`` on a fresh clone of dfd152c, with ``build/`` a link to an empty folder, from 19:09:31 to
20:54:23 UTC on 2026-12-21 (104.9 minutes, signoff 1.6d). One layout is signed off as level ``eis``
(1.125 GHz) and as level ``eis_1250`` (1.25 GHz).

``make signoff`` with ``--record`` ran the bump-map and pin-table checks, the flow from synthesis to
the hand-off layout (to 19:12), the project's final checks (equivalence of the final netlist, scan
flush, clock report, cell report, views and view check, to 19:17:43) and the four-state runs (to
19:17:56). Then ``signoff run signoff/eis.toml -j 8 --record --out build/signoff/eis`` ran from
19:17:59 to 19:50:24, ``signoff run signoff/eis_1250.toml -j 8 --record --out
build/signoff/eis_1250`` from 19:50:36 to 20:21:44, and ``signoff run signoff/LEVEL.toml --release
-j 8`` of both levels side by side from 20:21:52 to 20:54:13. The excerpts were written afterwards
in the same clone from 20:58 to 21:05 by ``make signoff-excerpt SIGNOFF_ARGS="-j 8 --record"``,
``make readme-picture``, ``make picture early`` and ``flow/excerpt.sh`` (as of 30e670a, which adds
the early sign-off of level eis_1250).

Both levels pass, so release 1.1 is dfd152c, signed off at both levels. The excerpts in
``runs/signoff/`` and ``runs/place/`` and the rows of ``runs/signoff.csv`` were this run's until a
later release replaced them. The final DEF is byte-identical to that of the main build of the same
commit (19:01).

======================  ==============================  =======================
figure                  eis                             eis_1250
======================  ==============================  =======================
verdict with --record   SIGNOFF PASS, 29 checks passed  SIGNOFF PASS, 29 checks
verdict with --release  SIGNOFF PASS, 30 checks         SIGNOFF PASS, 30 checks
setup, func at SS       +149.4 ps                       +61.4 ps
setup, shift at SS      +489.7 ps                       +489.7 ps
hold at FF              +6.5 ps                         as at eis
hold at SS              +22.9 ps                        as at eis
IR drop VDD / VSS       1.097% / 1.183%                 1.217% / 1.312%
power                   94.4 mW                         104.7 mW
======================  ==============================  =======================

At ``eis`` the checks frozen, antenna, rebuilt, levels and record were not applicable
(``runs/signoff/eis/verdict.txt``, ``release_verdict.txt``). Every group of hold ends is at or above
zero (``hold_groups.txt``). Level ``eis_1250`` counts the macros at 3.33, 4.44 and 2.22 mW. Both
levels share these figures:

=================  ==================================
figure             both levels
=================  ==================================
die                264.168 x 166.86 um, 44,079 um2
synthesised cells  51,320 (51,183 logic)
cell area          9,642.1 um2
coverage           99.2% of lines, 98.8% of branches
mutants            29 of 30 and 17 of 20
survivor over all  ``u_est.u_rf.we`` stuck at 1
faults             9 of 9
DRC                0 on the sampled windows
bench              972 samples a kcycle, 1,085 cycles
=================  ==================================

==========  ========  =======  =====================================================
flow stage  setup     hold     notes
==========  ========  =======  =====================================================
placement   +52.1 ps           trial global-route overflow 0
clock tree  +26.4 ps  +5.1 ps
routing     +28.0 ps           global-route overflow 0 / 0 / 0 at both global routes
ECO         +48.6 ps  +6.6 ps  0 design rule markers
==========  ========  =======  =====================================================

The clock stage's ends are in ``runs/signoff/clock_stage_ends.txt``. The project's checks all pass.

============================  ==================================================================
project check                 result
============================  ==================================================================
equivalence                   EQUIVALENT
scan flush                    nine chains flush
four-state runs               PASS
clock report at both periods  PASS: insertion 279.3 ps, skew 56.0 ps, lead 43.1 to 46.4 ps at SS
reads at 800 ps               window-bank reads +81.9 ps, source-cache reads +234.3 ps
cell report                   PASS: hold buffers 2.95%, SLVT 6.17%
view check                    18 of 18, largest difference 3.38 ps
============================  ==================================================================

Not checked: DRC covered only the sampled windows, and the checks frozen, antenna, rebuilt, levels
and record were not applicable.
