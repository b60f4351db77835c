20261222-1409-release-1.3-rebuild
=================================

Release 1.3 was made again because the machine that ran ``20261222-1123-release-1.3`` was replaced
before that run's log and build folder were read. We ran ``make release SIGNOFF_ARGS="-j 8"
SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8`` on another fresh clone of 9f91928, with ``build/`` a link to an
empty folder, from 14:09:20 to 15:50:25 UTC on 2026-12-22 (exit 0, signoff 1.6d).

``make signoff`` with ``--record`` ran the bump-map and pin-table checks, the flow from synthesis to
the hand-off layout (to about 14:15) and the project's final checks: the equivalence of the final
netlist, scan flush 9 of 9 chains, clock report, cell report, views, view check 27 of 27, spare
report and revision check, and the four-state runs. ``signoff run signoff/eis.toml -j 8 --record``
ran from about 14:17 to 14:45:17 and ``signoff run signoff/eis_1250.toml -j 8 --record`` to
15:15:28, followed by ``signoff run signoff/LEVEL.toml --release -j 8`` of both levels side by side
(to 15:50:17). Afterwards, in the same clone with the excerpt step of commit 5f2adfb checked out,
``make signoff-excerpt SIGNOFF_ARGS="-j 8 --record"`` and ``make readme-picture`` ran to about
15:55. The placement excerpts (``make picture early`` and ``flow/excerpt.sh``, 15:28 to 15:38) were
made in main on a copy of this run's build folder taken after its final checks
(``/var/cache/eis-13``).

Release 1.3 is 9f91928, with both levels signed off twice on two fresh clones. ``runs/signoff.csv``
(the recorded figures) is byte-identical to that of run ``20261222-1123-release-1.3``. The excerpts
in ``runs/signoff/`` and ``runs/place/`` and the figures are this run's.

.. code-block:: text

   # run: signoff run signoff/eis.toml -j 8 --record --out build/signoff/eis
   verdict: PASS
   mode   corner  setup_wns  setup_tns    ends failing   hold_wns   hold_tns    ends failing
   func   FF          251.7        0.0   27593       0        7.7        0.0   26866       0
   func   SS          159.6        0.0   27593       0       24.6        0.0   26866       0
   shift  SS          508.0        0.0   27593       0       24.6        0.0   26866       0
     drop/VDD: pass: 1.0287 % (at most 3), 7.2 mV at clkbuf_0__014100_ (20.034, 67.23)
     drop/VSS: pass: 1.1129 % (at most 3), 7.79 mV at _076449_ (10.422, 61.02)

============================  =======================================  =======================
figure                        eis                                      eis_1250
============================  =======================================  =======================
verdict with --record         SIGNOFF PASS, 29 checks passed           SIGNOFF PASS, 29 checks
verdict with --release        SIGNOFF PASS, 30 checks (faults 9 of 9)  SIGNOFF PASS, 30 checks
cell_power_mw                 21.845 mW                                24.212 mW
clock tree, registers, logic  5.094, 10.642, 6.109                     5.645, 11.798, 6.768
cell_power_mw bound           24.0                                     26.6
cell_power_mw, release 1.2    21.808                                   24.171
power (macros)                81.84 mW (59.99 mW)                      90.79 mW (66.58 mW)
setup, func at SS             +159.6 ps                                +71.6 ps
setup, shift                  +508.0 ps at SS                          +508.0 ps
hold at FF, func and shift    +7.7 ps                                  as at eis
hold at SS                    +24.6 ps                                 as at eis
IR drop VDD / VSS             1.029% / 1.113%                          1.141% / 1.234%
============================  =======================================  =======================

The worst hold end at FF is a scan input of ``u_regs.snap_c``, and every group of ends is at or
above zero (``hold_groups.txt``). At ``eis`` the checks frozen, antenna, rebuilt, levels and record
were not applicable (``runs/signoff/eis/verdict.txt``, ``release_verdict.txt``). Both levels share
these figures:

============================  ========================================================================
figure                        both levels
============================  ========================================================================
die                           263.142 x 166.320 um, 43,766 um2
core                          258.82 x 162.00 um
synthesised cells             49,959 (49,824 logic)
cell area                     9,507.5 um2
hold buffers                  3,049 (2.08% of the cell area)
SLVT                          10.89% of cells
spare cells                   603
coverage                      99.1% of lines, 98.8% of branches
mutants                       29 of 30 and 15 of 20 (the six survivors of release 1.2)
faults                        9 of 9
DRC                           0 on the sampled windows
bench                         972 samples a kcycle, 1,085 cycles
placement                     setup WNS +43.8 ps at SS, trial global route total overflow 0
global route                  overflow 0 before and after repair
ECO stage at 800 ps           setup WNS +67.6 ps, hold WNS +8.2 ps
clock report at both periods  PASS: insertion 266.9 ps, skew 62.0 ps at SS, macro lead 38.5 to 41.4 ps
============================  ========================================================================

The ECO stage has no wiring fault, DRC marker or antenna violation.

Not checked: DRC covered only the sampled windows, and the checks frozen, antenna, rebuilt, levels
and record were not applicable.
