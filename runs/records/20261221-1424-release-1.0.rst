20261221-1424-release-1.0
=========================

Release 1.0: ``make signoff`` on a fresh clone of 6e5b249 with an empty build folder, left alone
while it ran, then ``signoff run signoff/eis.toml --release``: SIGNOFF PASS both times, in both
modes.

:Run: In a fresh clone of main at 6e5b249, with ``build/`` a link to an empty folder:
   ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` from 14:24:12 to 15:07:51 UTC (43 min
   39 s): the bump-map and pin-table checks, the flow from synthesis to the hand-off layout, the
   project's checks of that layout (equivalence of the final netlist, scan flush, clock report
   with the one-cycle macro paths, cell report, the hand-off views and their check), the
   four-state runs, then ``signoff run signoff/eis.toml -j 8 --record --out build/signoff/eis``
   (14:31:14 to 15:07:43). Then ``signoff run signoff/eis.toml --release -j 8 --out
   build/signoff/release`` from 15:07:51 to 15:41:34 UTC (33 min 43 s).
:Commit: 6e5b249 (tag ``v1.0``).
:Results: - ``make signoff``: every project script passed (pin table 574 pins; scan flush 9 of 9
     chains; clock report and cell report within their limits; view check 12 of 12; four-state
     runs of the RTL and the final netlist, and the bad input failing as it must), then SIGNOFF
     PASS: 29 checks passed; frozen, antenna, rebuilt, levels and record not applicable.
   - ``--release``: SIGNOFF PASS, 30 checks passed with the record check comparing 17 of 17
     figures with ``runs/signoff.csv``; frozen, antenna, rebuilt and levels not applicable
     (``runs/signoff/release_verdict.txt``).
   - The figures equal those of ``20261221-1320-signoff-margin-70``, and the final DEF is
     byte-identical to that run's (SHA-1 df6f3f41): setup +75.5 ps (func, SS), +593.2 ps (shift,
     SS); hold +7.7 ps at FF, +23.6 ps at SS; IR drop 1.438% / 1.108%; die 43,543.1 um2; 50,384
     logic cells; power 93.5 mW; DRC 0 violations; coverage 99.1% / 98.8%; mutants 30 of 30 and
     17 of 20; faults 9 of 9. ``runs/signoff.csv`` was rewritten with the same values. The
     excerpts in ``runs/signoff/`` are this run's.
   - The ECO stage: setup WNS 69.0 ps, hold WNS 7.8 ps, 3,322 hold buffers; the view check's
     largest difference 5.20 ps (SS, ``scan_in[7]``), as in ``20261221-1342-views``.
:Decided: 6e5b249 is release 1.0, tagged ``v1.0``; what is open stays listed in the README and
   in ``doc/status.rst``. signoff/pending holds nothing.
