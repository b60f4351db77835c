20261222-0615-hold-table-r12-clock
==================================

We made the same table on release 1.2's clock-stage layout, to see where the hold buffers stood
before routing. ``make hold-table`` ran with ``HOLD_ODB=/var/cache/eis-12/backend/clock/clock.odb
HOLD_RC=placement HOLD_OUT=build/hold/r12_clock HOLD_RUN=20261222-0615-hold-table-r12-clock`` at
commit ``e740523``, which added ``HOLD_RC=placement`` so that a layout without routes is timed by
estimates alone.

The clock stage already held 4,234 buffers, and 2,243 of them sat on the 2,991 links across clock
branches, against 5 on links within one branch. The links across branches therefore drew hold
repair from the first repair on, and routing only added to it. This backed the stitch by clock
branch (run ``20261222-0700-stitch-by-branch``).

.. code-block:: text

   hold buffers                                                     4234
   link across branches               2991   2049                 2243     0.75
   launched at an input port   1125     26.6

==========================================  ===========  =============
figure                                      clock stage  final layout
==========================================  ===========  =============
hold buffers                                4,234        7,251
buffers at scan inputs                      2,266        4,300
buffers on links across branches            2,243        3,935
buffers on paths launched at an input port  1,125        1,572
==========================================  ===========  =============

The table is ``runs/hold/hold_table_r12_clock.rst``. Not checked: every timing in it is estimated
from the placement, since the clock-stage layout has no routes.
