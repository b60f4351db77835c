20261221-1424-release-1.0
=========================

Release 1.0 was built in a fresh clone of main at 6e5b249 (tag ``v1.0``), with ``build/`` a link
to an empty folder, and left alone while it ran. ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8
--record"`` ran from 14:24:12 to 15:07:51 UTC (43 min 39 s). It ran the bump-map and pin-table
checks, the flow from synthesis to the hand-off layout, the project's checks of that layout
(equivalence of the final netlist, scan flush, clock report with the one-cycle macro paths, cell
report, the hand-off views and their check), the four-state runs, then ``signoff run
signoff/eis.toml -j 8 --record --out build/signoff/eis`` (14:31:14 to 15:07:43). ``signoff run
signoff/eis.toml --release -j 8 --out build/signoff/release`` followed from 15:07:51 to 15:41:34
UTC (33 min 43 s).

Both gave SIGNOFF PASS, in both modes. In ``make signoff`` every project script passed (pin table
574 pins, scan flush 9 of 9 chains, clock report and cell report within their limits, view check
12 of 12, four-state runs of the RTL and the final netlist with the bad input failing as it
must), and sign-off passed 29 checks with frozen, antenna, rebuilt, levels and record not
applicable. ``--release`` passed 30 checks, the record check comparing 17 of 17 figures with
``runs/signoff.csv``, with frozen, antenna, rebuilt and levels not applicable. 6e5b249 is release
1.0, tagged ``v1.0``. What is open stays listed in the README and in ``doc/status.rst``, and
signoff/pending holds nothing.

.. code-block:: text

   # run: signoff run signoff/eis.toml --release -j 8 --out build/signoff/release (a fresh clone of 6e5b249, 2026-12-21 15:08 to 15:42 UTC)
   verdict: PASS

The figures equal those of ``20261221-1320-signoff-margin-70``, and the final DEF is
byte-identical to that run's (SHA-1 df6f3f41). ``runs/signoff.csv`` was rewritten with the same
values, and the excerpts in ``runs/signoff/`` are this run's (committed at d464b4b, the lines
above from its ``release_verdict.txt``).

==========================  ====================================
figure                      result
==========================  ====================================
setup (func, SS)            +75.5 ps
setup (shift, SS)           +593.2 ps
hold                        +7.7 ps at FF, +23.6 ps at SS
IR drop VDD / VSS           1.438% / 1.108%
die                         43,543.1 um2
logic cells                 50,384
power                       93.5 mW
DRC                         0 violations
coverage                    99.1% of lines, 98.8% of branches
mutants                     30 of 30 and 17 of 20
faults                      9 of 9
==========================  ====================================

The ECO stage gave setup WNS 69.0 ps and hold WNS 7.8 ps with 3,322 hold buffers, and the view
check's largest difference was 5.20 ps (SS, ``scan_in[7]``), as in ``20261221-1342-views``.

Not checked: the overflow is not kept.
