20261221-0828-signoff-sad12-whole-2
===================================

The second whole sign-off at 12 SAD columns was ``signoff run signoff/eis.toml -j 8 --out
build/signoff/full2`` (the command as the integration notes, section 7.4, give it), 08:28 to
09:00 UTC, without ``--record``. It read the layout of the RTL of 08:23 UTC (50,271 logic cells).
The 48 source files hashed in its report equal those of 85edfb0, which is dated 08:42 UTC, while
the run went on.

The verdict was FAIL in coverage, because ``reset_alone`` still failed, and in record, because
``runs/signoff.csv`` had no row. Every other group passed, bench and gatesim among them, or had
no item. The record does not say what was done for the coverage failure. The next whole
sign-off (``20261221-0932-signoff-e99fd89``) passes coverage, with the RTL of 0cb4d2d and the
bench of b5e2e42. The integration notes, section 7.4 (committed at 0cb4d2d), take the macros'
Liberty power at the workload from this run (its ``power/instances.tsv``), against which the
``[power] macro_mw`` of each macro type is set.

.. code-block:: text

   run test=reset_alone of eis_tb does not pass: BENCH FAIL apb_prdata 0x45495301 outside the access cycles of a read
   runs/signoff.csv has no row for eis: run once with --record, and commit it

==========================  ===================================================
figure                      result
==========================  ===================================================
setup slack (func, SS)      28.9 ps
hold slack (FF)             5.3 ps, every mode and corner at least 0
DRC deck                    0 violations (92 of 459 windows)
markers not judged          56,782 in 16 rules that stock blocks also break
router violations           0
static IR drop              1.42%
power                       93.71 mW
placed cells                57,026
die, core, cell area        43,525.2, 41,693.5 and 9,341.4 um2
==========================  ===================================================

The figures come from a log of the earlier build (``signoff/full2/report.json``).

Not checked: the overflow is not kept.
