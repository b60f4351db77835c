Hold-buffer tables
==================

A hold-buffer table traces every hold buffer of a layout (the hold repair's instances, named
``hold*``) to the end it was inserted for. It sorts the buffers by that end's pin class (scan
input, data input, macro input, clock gate enable, output port, other), by its launch and capture
clock branches (the register clock gate, free buffer ``clk_free*``, macro gate or apb_pclk tree)
and by its hold slack at FF before repair. It also counts the scan chains' links (QN of one flop
to SI of the next) whose two flops lie in different branches, and the buffers on them. The same
command on a later layout gives the same table, so a change to the flow can be compared before
and after.

============================  ========================  ============  ========================================
table                         layout                    hold buffers  run
============================  ========================  ============  ========================================
``hold_table_r15.rst``        release 1.5, final        3,120         ``20261223-1914-hold-table-r15``
``hold_table_r13.rst``        release 1.3, final        3,049         ``20261222-1419-hold-table-r13``
``hold_table_r12.rst``        release 1.2, final        7,251         ``20261222-0605-hold-table-r12``
``hold_table_r12_clock.rst``  release 1.2, clock stage  4,234         ``20261222-0615-hold-table-r12-clock``
============================  ========================  ============  ========================================

In release 1.3, 41 of the 12,827 chain links cross branches, with 28 buffers on them, against
2,991 links and 3,935 buffers in release 1.2. The clock-stage table reads
``backend/clock/clock.odb``, which has no routes, so every timing in it is estimated from the
placement (``HOLD_RC=placement``). It shows where the buffers stood before routing. Release 1.2's
tables were made from the build of release 1.2 kept at ``/var/cache/eis-12``, and release 1.3's
from a copy of the release run's build (commit ``9f91928``) kept at ``/var/cache/eis-13``.

Making a table
--------------

``make hold-table BUILD=<build> HOLD_OUT=<folder>`` (``flow/hold.mk``) runs two steps. It writes
into ``HOLD_OUT`` alone and only reads the build.

1. ``flow/hold_trace.tcl`` runs in the place-and-route tool (``$(PNR_REPORT)``, four threads) on
   the build's final layout (``HOLD_ODB``, by default ``<build>/backend/final/eis_top.odb``) and
   scan chains (``HOLD_CHAINS``, by default ``<build>/flow/place/scan_chains.txt``). It loads the
   three scenes as the layout steps do, in the functional mode with ``scan_en`` free (the layout's
   SDC, port budgets read again with the tree built, propagated clocks). It follows each hold
   buffer forward through further hold buffers to the end pins it serves, and back to the pin that
   drives the chain. Each end's hold is timed three ways: with the buffers in and parasitics
   extracted from the routed wires, with the buffers in and parasitics estimated from the
   placement, and with the buffers removed and parasitics estimated from the placement, which is
   the slack before repair. The buffers are removed by ``remove_buffers`` on the ``hold*``
   instances of the copy in memory, and nothing is saved. The removed buffers' nets have no routed
   wires, hence the estimate, and the table gives the estimate's offset from extraction on the same
   ends with the buffers in. The dump is ``hold_trace.txt``, one line a buffer, an end, a chain link
   or a branch.
2. ``runs/hold/hold_table.py`` turns the dump into ``hold_table.rst``. ``HOLD_RUN`` names the run in
   its first line, by default the start time and ``hold-table``. The script fails on a line it
   cannot parse, on a buffer that cannot be traced (no driver, no end, or an end without its line)
   and on a dump whose counts do not match. ``make hold-table-bad`` runs it on the hand-written
   dumps of ``tests/cases/hold_table/``, where the reference must pass and each bad one must fail
   with its message.

The committed tables were made with these commands and copied here. Release 1.3's ran with
``build/`` a link to ``/var/cache/eis-13``.

.. code-block:: sh

   make hold-table BUILD=/var/cache/eis-12 HOLD_OUT=build/hold/r12 HOLD_RUN=20261222-0605-hold-table-r12
   make hold-table HOLD_OUT=build/hold/r13 HOLD_RUN=20261222-1419-hold-table-r13

The clock-stage table was made as release 1.2's final one, with ``HOLD_ODB=/var/cache/eis-12/backend/clock/clock.odb
HOLD_RC=placement HOLD_OUT=build/hold/r12_clock HOLD_RUN=20261222-0615-hold-table-r12-clock``.

Limits
------

- TT is timed before repair only.
- The launch branch is that of the worst path at FF before repair.
- A buffer that serves several ends is counted at the one with the least slack before repair. The
  table gives how many serve more than one.
- The branch means are at FF with the buffers in. The clock stage's report
  (``backend/clock/gates.rpt``) gives them at SS.
