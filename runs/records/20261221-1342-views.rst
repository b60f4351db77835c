20261221-1342-views
===================

The hand-off views of both modes and their check against the flat layout ran for the first time, as
``make views``, ``make view-check`` and ``make view-check-bad`` in a separate worktree at fd131d0
(the views' commits before their merge into main, before c304e75), four threads, 13:42:47 to
13:45:18 UTC (views 100 s, check 43 s, bad cases 8 s). They read a copy of the build of c217973,
the layout of run ``20261221-1320-signoff-margin-70``. No flow stage was redone (every stage's
stamp was unchanged).

The run wrote six Liberty views with the clock insertion of both clocks and six standalone SDC
files, and every comparison was within its tolerance. The hand-off SDC on the flat layout gives
output slack lower than the committed SDC by up to 18.6, 20.7 and 10.7 ps at SS, TT and FF,
because it takes no clock reconvergence credit from a register outside the block. The inputs'
slack is equal. The views and SDC are handed over as written, and ``make signoff`` now builds and
checks them before the sign-off.

=====================================  =================  =================  =================
figure                                 SS                 TT                 FF
=====================================  =================  =================  =================
``core_clk`` insertion in the views    170.6 to 232.6 ps  131.4 to 174.2 ps  108.0 to 142.6 ps
``apb_pclk`` insertion in the views    81.9 to 93.4 ps    62.4 to 71.6 ps    51.3 to 59.6 ps
view against flat, largest difference  5.20 ps            4.79 ps            4.11 ps
=====================================  =================  =================  =================

The insertion is nominal, with no driving cell, given from the least to the largest, and the same
in func and shift but for 0.7 to 2.2 ps on the falling edge of ``core_clk``. The largest
difference of port slack between view and flat was at ``scan_in[7]`` (setup at SS). Every group
but the scan inputs was within 3.1 ps, against a tolerance of 6 ps. ``make view-check-bad`` ended
4 of 4 cases as they must (``tests/cases/views/``).

Not checked: the limits of the views (the resets' bounds, the two far scan inputs), which the
integration notes, section 11.2, list.
