20261221-1332-clock-report-paths
================================

The clock report with the one-cycle paths at the SRAM macros, first run on the hand-off layout:
every group has paths and every slack is positive; the macros' lead helps both the reads and the
inputs.

:Run: ``make clock-report REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract`` in a separate
   worktree at 64cfa0e (the report's commits before their merge), on a copy of the build of
   c217973 whose ``eco.odb`` is byte-identical to the one that run
   ``20261221-1320-signoff-margin-70`` signed off; 13:32:53 to 13:33:24 UTC (31 s, four
   threads). ``make signoff-excerpt`` ran the same report again on that run's own build after the
   merge (``runs/signoff/clock_report.txt``), with the same figures.
:Commit: 64cfa0e (merged into main before c304e75).
:Results: - Reads, macro clock pin to capture register: window banks into the SAD columns setup
     +185.2 ps at SS, hold +203.8 ps at FF; source cache into the interpolator +318.0 ps and
     +206.1 ps.
   - Inputs, register to the macros' address, data and enable pins: setup at SS +70.3 ps (source
     cache) to +445.5 ps (vector table); hold at FF +18.6 ps (source cache) to +21.7 ps.
   - The worst path's clock skew is positive on the reads (+29.6 / +35.8 ps at SS) and negative
     on the inputs (-29.9 to -43.5 ps at SS), with the groups' lead at 31.0 to 40.7 ps at SS.
   - Against sign-off's timing sessions of the same layout (their ``sta.tsv``): the inputs'
     setup slack here is 7 to 18 ps below sign-off's, and their hold at FF 2.4 to 5.4 ps above
     it; the reads cannot be compared end for end, since sign-off keeps one path an endpoint.
   - ``make clock-report-bad``: 6 of 6 cases as they must be (``tests/cases/clock_report/``).
:Decided: The lead chosen (30 to 50 ps at SS) is kept: it adds slack to the reads' setup and to
   the inputs' hold, where the inputs are tightest. Hold margins are taken from sign-off, whose
   figures are the lower.
