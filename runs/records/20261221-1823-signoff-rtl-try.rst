20261221-1823-signoff-rtl-try
=============================

Sign-off's timing, power and IR of both levels, and its function checks, ran on the layout of run
``20261221-1813-final-grade-rtl`` before the release run. ``signoff run signoff/eis_1250.toml
--only timing,power,ir -j 7 --out build/signoff/try1250`` and ``signoff run signoff/eis.toml
--only timing -j 7 --out build/signoff/try888`` ran side by side from 18:23:33 UTC, and ``signoff
run signoff/eis.toml --only coverage,mutants,gatesim -j 4 --out build/signoff/tryfn`` from
18:23:45. It read 2665708's layout, with ``signoff/eis_1250.toml`` of 01447f9's parent
(``macro_mw`` 1.356 for the ``fakeram_256x128``).

Every check that ran passed. The Liberty power of each macro type's least instance at the 0.800 ns
workload was 0.867, 3.090 and 0.130 mW (``power/instances.tsv``), so ``macro_mw`` of the
``fakeram_256x128`` at eis_1250 was set to 1.351 mW (01447f9). The release run starts from 01447f9.
The function checks left one survivor over all, ``u_est.u_rf.we`` stuck at 1
(``rtl/eis_est_rf.v``).

==========================  ================  ================
figure                      eis_1250          eis
==========================  ================  ================
verdict                     SIGNOFF PARTIAL
checks passed               10
setup (func, SS)            +66.9 ps          +154.9 ps
setup (shift)                                 +499.5 ps
hold (FF)                   +7.3 ps           +7.3 ps
hold (SS)                   +24.2 ps
IR drop VDD / VSS           1.64% / 1.35%
power                       104.6 mW
==========================  ================  ================

The worst setup ends by unit at eis_1250 (the run's ``timing/func/SS/sta.tsv``) were ``u_axi``
+66.9 ps (the R input register from its port), ``u_rsmp.u_step`` +72.7, ``u_est.u_mul`` +75.6,
``u_est.u_pass`` +75.7, ``u_est.u_acc`` +76.0, ``u_est.u_div`` +76.1 and ``u_rfetch.u_req``
+76.4. The function checks (to 18:49) gave SIGNOFF PARTIAL with coverage, gatesim and mutants
passing, 99.2% of lines and 98.8% of branches covered, and mutants 29 of 30 over all and 17 of 20
in control logic (the three survivors of release 1.0).

Not checked: only the timing, power, IR and function groups ran, so overflow and DRC count were not
run, and the area is not kept.
