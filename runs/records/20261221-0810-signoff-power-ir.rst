20261221-0810-signoff-power-ir
==============================

``signoff run`` with the groups power and ir ran into ``build/signoff/power1``, 08:10 to 08:21
UTC, on the same final DEF and synthesised netlist as ``20261221-0749-signoff-sad12-whole-1``
(equal hashes in the two reports). ``flow/pdn.tcl`` at e99fd89 names the run as "'signoff run
--only power,ir' on the first layout at SAD_COLS = 12". The run has no commit. The source files
hashed in its report equal those of 85edfb0 but for ``rtl/eis_regs.v`` and ``tb/eis_tb.sv``,
which also differ from those of the 07:49 run.

The verdict was FAIL in ir, with a drop of 5.063% on VDD at the vector table (``u_vec.u_mem``) and
1.104% on VSS. The cause, as ``flow/pdn.tcl`` at e99fd89 gives it, is that with the grid of the
other macros alone the vector table's M6 straps reached the core grid by one lengthened strap
(PDN-0255). The fix went into the power grid. The same script gives the vector table
(``fakeram7_256x32``) a grid of its own, with M7 straps over the macro that join the M8 mesh, and
cites this run's 5.1% of drop on VDD.

.. code-block:: text

   drop/VDD: 5.063 % (at most 3), 35.4 mV at u_vec.u_mem (119.876, 23.328)

======================  ========  ========
figure                  before    after
======================  ========  ========
static IR drop, VDD     5.063%    1.42%
======================  ========  ========

The after figure is that of the next IR analysis (``20261221-0828-signoff-sad12-whole-2``). Power
at the workload was 93.41 mW, of which the macros took 59.99 mW. The figures come from a log of
the earlier build (``signoff/power1/report.json``).

Not checked: setup and hold slack and the DRC count were not run. The area is not kept by this
run (its DEF is that of the 07:49 run), and the overflow is not kept.
