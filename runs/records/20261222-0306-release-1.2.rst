20261222-0306-release-1.2
=========================

Release 1.2 was built by ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8`` on
a fresh clone of ca5da3b, with ``build/`` a link to an empty folder, from 03:06:41 UTC on 2026-12-22
(signoff 1.6d). One layout with 40 register clock gates is signed off as level ``eis`` (1.125 GHz)
and level ``eis_1250`` (1.25 GHz). ``make signoff`` with ``--record`` ran the bump-map and pin-table
checks, the flow from synthesis to the hand-off layout, the project's final checks (equivalence of
the final netlist, scan flush, clock report, cell report, views, view check 27 of 27) and the
four-state runs. ``signoff run signoff/eis.toml -j 8 --record`` ran to 03:39:10 and ``signoff run
signoff/eis_1250.toml -j 8 --record`` to 04:05:11.

The release runs of both levels, ``signoff run signoff/LEVEL.toml --release -j 8`` side by side from
04:05 to 04:31, failed the ``faults`` check alone, as an error, for 8 of its 9 faults. The faults'
copies of the project, with the build folder's 12 GB of sign-off runs, had filled the disk, and the
ninth fault was caught. ``make release`` exited 2 there. We cleared the disk of old build folders
(none of this run's) and moved the two recorded runs' folders out of the clone's build folder while
the release runs ran, and back afterwards. ``make -j 2 release-level-eis release-level-eis_1250
SIGNOFF_ARGS="-j 8"`` then ran the same two release runs in the same clone from 04:39:11 to
05:07:00. The excerpts were written afterwards in the same clone by ``make signoff-excerpt
SIGNOFF_ARGS="-j 8 --record"``, ``make readme-picture``, ``make picture early`` and
``flow/excerpt.sh`` (to 05:10:57), and the clone's ``runs/signoff.csv`` (the recorded figures) was
copied to main.

.. code-block:: text

   the project could not be copied: No space left on device

Release 1.2 is ca5da3b, with both levels signed off and nothing on the pending list. The power bound
was met at the first attempt. The final DEF is byte-identical to that of run
``20261222-0216-r12-first`` (SHA-256 efb4733c...).

============================================  =======================================  ================================
figure                                        eis                                      eis_1250
============================================  =======================================  ================================
verdict with --record                         SIGNOFF PASS, 29 checks passed           SIGNOFF PASS, 29 checks
verdict with --release                        SIGNOFF PASS, 30 checks (faults 9 of 9)  SIGNOFF PASS, 30 checks
cell_power_mw (clock tree, registers, logic)  21.808 mW (4.752, 10.499, 6.557)         24.171 mW (5.266, 11.640, 7.265)
cell_power_mw bound                           24.0                                     26.6
cell_power_mw, release 1.1                    34.372                                   38.116
power (macros)                                81.79 mW (59.98 mW)                      90.74 mW (66.57 mW)
setup, func at SS                             +157.5 ps                                +69.5 ps
setup, shift at SS                            +513.4 ps                                +513.4 ps
hold at FF                                    +8.0 ps                                  as at eis
hold at SS                                    +24.2 ps                                 as at eis
IR drop VDD / VSS                             1.033% / 1.145%                          1.146% / 1.270%
============================================  =======================================  ================================

At ``eis`` the checks frozen, antenna, rebuilt, levels and record were not applicable
(``runs/signoff/eis/verdict.txt``, ``release_verdict.txt``), and every group of hold ends is at or
above zero (``hold_groups.txt``). Both levels share these figures:

============================  ============================================
figure                        both levels
============================  ============================================
die                           263.034 x 166.050 um, 43,677 um2
synthesised cells             49,701 (49,545 logic, 46 clock gates)
cell area                     9,795.6 um2
hold buffers                  7,251 (6.05% of cell area)
SLVT                          8.61% of cells
coverage                      99.1% of lines, 98.8% of branches
mutants                       29 of 30 and 15 of 20
faults                        9 of 9
DRC                           0 on the sampled windows
bench                         972 samples a kcycle, 1,085 cycles
clock report at both periods  PASS: insertion 262.3 ps, skew 62.6 ps at SS
============================  ============================================

Not checked: DRC covered only the sampled windows, and the checks frozen, antenna, rebuilt, levels
and record were not applicable. The first release runs failed on a full disk and were run again in
the same clone.
