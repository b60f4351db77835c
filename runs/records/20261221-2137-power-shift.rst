20261221-2137-power-shift
=========================

The project's estimate of the power in scan shift mode, made again on the layout of release 1.1
(the integration notes had the figure of release 1.0's layout).

:Run: ``make -o build/backend/eco/eco.odb power-shift THREADS=4`` in the fresh clone of
   ``dfd152c`` whose build folder the release run ``20261221-1909-release-1.1`` made (the ECO
   database of 19:11 UTC, not rebuilt), 2026-12-21 about 21:37 UTC, 2.4 s.
:Commit: dfd152c (``flow/power_shift.tcl`` and its make rule are unchanged since).
:Results: 14.300 mW at TT, both clocks at 100 MHz, activity 0.5: internal 8.87 mW, switching
   3.04 mW, leakage 2.42 mW; macros 7.25 mW, sequential 3.20 mW, combinational 3.08 mW, clock
   0.79 mW (``runs/signoff/power_shift_TT.txt``). Release 1.0's layout gave 14.1 mW.
:Decided: The integration notes, section 10.2, and the status give this figure; it stays an
   estimate at an assumed activity, not a sign-off figure.
