20261221-1823-signoff-rtl-try
=============================

Sign-off's timing, power and IR of both levels, and its function checks, on the layout of run
``20261221-1813-final-grade-rtl``, before the release run.

:Run: ``signoff run signoff/eis_1250.toml --only timing,power,ir -j 7 --out build/signoff/try1250``
   and ``signoff run signoff/eis.toml --only timing -j 7 --out build/signoff/try888`` side by side
   from 18:23:33 UTC; ``signoff run signoff/eis.toml --only coverage,mutants,gatesim -j 4 --out
   build/signoff/tryfn`` from 18:23:45.
:Commit: 2665708's layout, with ``signoff/eis_1250.toml`` of 01447f9's parent (``macro_mw`` 1.356
   for the ``fakeram_256x128``).
:Results: - eis_1250: SIGNOFF PARTIAL, 10 checks passed: setup +66.9 ps (func, SS), hold +7.3 ps
     at FF and +24.2 ps at SS; IR drop 1.64% (VDD) and 1.35% (VSS); power 104.6 mW. Worst setup
     ends by unit (the run's ``timing/func/SS/sta.tsv``): ``u_axi`` +66.9 (the R input register
     from its port), ``u_rsmp.u_step`` +72.7, ``u_est.u_mul`` +75.6, ``u_est.u_pass`` +75.7,
     ``u_est.u_acc`` +76.0, ``u_est.u_div`` +76.1, ``u_rfetch.u_req`` +76.4.
   - eis: setup +154.9 ps (func, SS), hold +7.3 ps at FF; shift +499.5 ps.
   - The Liberty power of each macro type's least instance at the 0.800 ns workload: 0.867, 3.090
     and 0.130 mW (``power/instances.tsv``).
   - Function checks (to 18:49): SIGNOFF PARTIAL, coverage, gatesim and mutants passed; 99.2% of
     lines, 98.8% of branches; mutants 29 of 30 over all (the survivor: ``u_est.u_rf.we`` stuck at
     1, ``rtl/eis_est_rf.v``) and 17 of 20 in control logic (the three survivors of release 1.0).
:Decided: ``macro_mw`` of the ``fakeram_256x128`` at eis_1250 set to 1.351 mW (01447f9); the
   release run starts from 01447f9.
