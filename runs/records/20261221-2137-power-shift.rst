20261221-2137-power-shift
=========================

The project's estimate of the power in scan shift mode was made again on the layout of release 1.1,
because the integration notes had the figure of release 1.0's layout. We ran ``make -o
build/backend/eco/eco.odb power-shift THREADS=4`` in the fresh clone of ``dfd152c`` whose build
folder the release run ``20261221-1909-release-1.1`` made, on its ECO database of 19:11 UTC (not
rebuilt), on 2026-12-21 about 21:37 UTC (2.4 s). ``flow/power_shift.tcl`` and its make rule are
unchanged since dfd152c.

At TT, with both clocks at 100 MHz and activity 0.5, the estimate is 14.300 mW: internal 8.87 mW,
switching 3.04 mW and leakage 2.42 mW, or macros 7.25 mW, sequential 3.20 mW, combinational 3.08 mW
and clock 0.79 mW. The integration notes and the status give this figure. It stays an estimate at an
assumed activity, not a sign-off figure.

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)
   Sequential             2.65e-03   5.02e-04   4.42e-05   3.20e-03  22.3%
   Combinational          1.08e-03   1.95e-03   5.00e-05   3.08e-03  21.5%
   Clock                  2.70e-04   5.20e-04   1.90e-06   7.92e-04   5.5%
   Macro                  4.87e-03   6.09e-05   2.32e-03   7.25e-03  50.6%
   Total                  8.87e-03   3.04e-03   2.42e-03   1.43e-02 100.0%

=================  ==================  ==================
figure             release 1.0 layout  release 1.1 layout
=================  ==================  ==================
shift power at TT  14.1 mW             14.300 mW
=================  ==================  ==================

Not checked: the activity of 0.5 is assumed, not measured (``runs/signoff/power_shift_TT.txt``).
