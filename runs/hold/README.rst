Hold-buffer tables
==================

A hold-buffer table traces every hold buffer of a layout (the hold repair's instances, named
``hold*``) to the end it was inserted for, and sorts the buffers by that end's pin class (scan input,
data input, macro input, clock gate enable, output port, other), by its launch and capture clock
branches (the register clock gate, free buffer ``clk_free*``, macro gate or apb_pclk tree), and by its
hold slack at FF before repair. It also counts the scan chains' links (QN of one flop to SI of the
next) whose two flops lie in different branches, and the buffers on them. The table is made to be
compared before and after a change to the flow: the same command on a later layout gives the same
table.

- ``hold_table_r12.rst``: release 1.2's final layout (7,251 hold buffers), run
  ``20261222-0605-hold-table-r12``, from the build of release 1.2 kept at ``/var/cache/eis-12``.
- ``hold_table_r12_clock.rst``: the same build's clock stage (``backend/clock/clock.odb``, 4,234
  hold buffers, no routes: every timing estimated from the placement, ``HOLD_RC=placement``), run
  ``20261222-0615-hold-table-r12-clock``: where the buffers stood before routing.
- ``hold_table_r13.rst``: release 1.3's final layout (3,049 hold buffers; 41 of the 12,827 chain
  links cross branches, with 28 buffers on them, against 2,991 links and 3,935 buffers in release
  1.2), run ``20261222-1419-hold-table-r13``, from a copy of the release run's build (commit
  ``9f91928``) kept at ``/var/cache/eis-13``.

How it is made
--------------

``make hold-table BUILD=<build> HOLD_OUT=<folder>`` (``flow/hold.mk``) runs two steps and writes into
``HOLD_OUT`` alone; the build is only read:

1. ``flow/hold_trace.tcl``, in the place-and-route tool (``$(PNR_REPORT)``, four threads), on the
   build's final layout (``HOLD_ODB``, default ``<build>/backend/final/eis_top.odb``) and scan chains
   (``HOLD_CHAINS``, default ``<build>/flow/place/scan_chains.txt``). It loads the three scenes as the
   layout steps do, in the functional mode with ``scan_en`` free (the layout's SDC, port budgets read
   again with the tree built, propagated clocks), follows each hold buffer forward through further
   hold buffers to the end pins it serves and back to the pin that drives the chain, and times each
   end's hold three ways: buffers in with parasitics extracted from the routed wires; buffers in with
   parasitics estimated from the placement; and buffers removed (``remove_buffers`` on the ``hold*``
   instances of the copy in memory, nothing saved) with parasitics estimated from the placement,
   which is the slack before repair. The removed buffers' nets have no routed wires, hence the
   estimate; the table gives the estimate's offset from extraction on the same ends with the buffers
   in. Its dump is ``hold_trace.txt`` (one line a buffer, an end, a chain link, a branch).
2. ``runs/hold/hold_table.py`` turns the dump into ``hold_table.rst`` (``HOLD_RUN`` names the run in
   its first line; by default the start time and ``hold-table``). It fails on a line it cannot parse,
   on a buffer that cannot be traced (no driver, no end, or an end without its line) and on a dump
   whose counts do not match; ``make hold-table-bad`` runs it on the hand-written dumps of
   ``tests/cases/hold_table/``, the reference passing and each bad one failing with its message.

The committed tables were made with::

    make hold-table BUILD=/var/cache/eis-12 HOLD_OUT=build/hold/r12 HOLD_RUN=20261222-0605-hold-table-r12

and copied here; the clock stage's with ``HOLD_ODB=/var/cache/eis-12/backend/clock/clock.odb
HOLD_RC=placement HOLD_OUT=build/hold/r12_clock HOLD_RUN=20261222-0615-hold-table-r12-clock``;
release 1.3's with ``build/`` a link to ``/var/cache/eis-13``::

    make hold-table HOLD_OUT=build/hold/r13 HOLD_RUN=20261222-1419-hold-table-r13

What the table does not give: TT is timed before repair only; the launch branch is
that of the worst path at FF before repair, and a buffer serving several ends is counted at the one
with the least slack before repair (the table gives how many serve more than one); the branch means
are at FF with the buffers in, and the clock stage's report (``backend/clock/gates.rpt``) gives them
at SS.
