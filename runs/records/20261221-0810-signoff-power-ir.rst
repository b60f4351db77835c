20261221-0810-signoff-power-ir
==============================

Power and IR drop of the first 12-column layout.

:Run: ``signoff run`` with the groups power and ir into ``build/signoff/power1``, 08:10 to 08:21
   UTC, on the same final DEF and synthesised netlist as ``20261221-0749-signoff-sad12-whole-1``
   (equal hashes in the two reports). ``flow/pdn.tcl`` at e99fd89 names the run as "'signoff run
   --only power,ir' on the first layout at SAD_COLS = 12".
:Commit: None: the source files hashed in its report equal those of 85edfb0 but for
   ``rtl/eis_regs.v`` and ``tb/eis_tb.sv``, which also differ from those of the 07:49 run.
:Results: - Verdict FAIL, in ir: ``drop/VDD: 5.063 % (at most 3), 35.4 mV at u_vec.u_mem (119.876,
     23.328)``; VSS 1.104%. Power at the workload 93.41 mW, of which macros 59.99 mW (log of the
     earlier build, ``signoff/power1/report.json``, written 08:21 UTC).
   - Setup and hold slack, DRC count: not run. Area: not kept by this run (its DEF is that of the
     07:49 run). Overflow: not kept.
:Decided: Taken into the power grid: ``flow/pdn.tcl`` at e99fd89 gives the vector table
   (``fakeram7_256x32``) a grid of its own with M7 straps over the macro that join the M8 mesh,
   because with the grid of the other macros alone "its M6 straps reached the core grid by one
   lengthened strap (PDN-0255), and sign-off's IR analysis [this run] read 5.1% of drop on VDD at
   the macro". The next IR analysis (``20261221-0828-signoff-sad12-whole-2``) read 1.42%.
