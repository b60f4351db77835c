20261221-1342-views
===================

The hand-off views of both modes and their check against the flat layout, first run: six Liberty
views with the clock insertion of both clocks, six standalone SDC files, every comparison within
its tolerance.

:Run: ``make views``, ``make view-check`` and ``make view-check-bad`` in a separate worktree at
   fd131d0 (the views' commits before their merge), on a copy of the build of c217973 (the layout
   of run ``20261221-1320-signoff-margin-70``), four threads; 13:42:47 to 13:45:18 UTC (views
   100 s, check 43 s, bad cases 8 s). No flow stage was redone (every stage's stamp unchanged).
:Commit: fd131d0 (merged into main before c304e75).
:Results: - Insertion put into the views (nominal, no driving cell), ``core_clk`` least to
     largest: 170.6 to 232.6 ps at SS, 131.4 to 174.2 at TT, 108.0 to 142.6 at FF; ``apb_pclk``
     81.9 to 93.4, 62.4 to 71.6, 51.3 to 59.6 ps; the same in func and shift but for 0.7 to 2.2
     ps on the falling edge of ``core_clk``.
   - View against flat, largest difference of port slack: 5.20 ps at SS (``scan_in[7]`` setup),
     4.79 at TT, 4.11 at FF; every group but the scan inputs within 3.1 ps; tolerance 6 ps.
   - Hand-off SDC against the committed SDC on the flat layout: equal slack at every input;
     output slack lower by up to 18.6 / 20.7 / 10.7 ps at SS / TT / FF (no clock reconvergence
     credit from a register outside the block).
   - ``make view-check-bad``: 4 of 4 cases as they must be (``tests/cases/views/``).
:Decided: The views and SDC are handed over as written; their limits (the resets' bounds, the two
   far scan inputs) are in the integration notes, section 11.2. ``make signoff`` now builds and
   checks them before the sign-off.
