20261221-1710-signoff-1250-base
===============================

The whole sign-off of level eis_1250 on the released RTL built at 800 ps (the layout of run
``20261221-1706-base-800-scan-en``), before any RTL change: the grade's configuration tried whole.

:Run: ``signoff run signoff/eis_1250.toml -j 6 --out build/signoff/eis_1250_base``, 17:10:47 to
   about 18:04 UTC (its log's last lines), signoff 1.6d.
:Commit: 0baca4c's layout and RTL, with ``signoff/eis_1250.toml`` as at 2532349 (``macro_mw``
   2.449, 1.356 and 2.077 mW, estimated from the released figures).
:Results: - SIGNOFF FAIL: 29 checks passed; ``record`` failed, as runs/signoff.csv had no row of
     eis_1250 yet; frozen, antenna, rebuilt and levels not applicable.
   - Setup +56.1 ps (func, SS), +503.1 ps (shift, SS); hold +6.0 ps at FF, +21.8 ps at SS.
     Worst setup ends by unit (``runs/baseline_800/signoff_ends.txt``, from the run's
     ``timing/func/SS/sta.tsv``): ``u_est.u_rf`` +56.1 (638 ends under +100 ps), ``u_est.u_pass``
     +57.3, ``u_rsmp.u_interp`` +63.7, ``u_wfetch`` +63.9, ``u_est.u_acc`` +63.9,
     ``u_rfetch.u_req`` +65.2, ``u_est.u_mul`` +65.6, ``u_sad.u_merge`` +65.8, source-cache
     addresses from +66.5 (``u_src_a2``).
   - IR drop 1.633% (VDD), 1.322% (VSS); power 103.6 mW, of it 66.3 mW in the macros; DRC 0 on the
     sampled windows; coverage 99.1% of lines, 98.8% of branches; mutants 100% and 85% (17 of 20);
     faults 9 of 9; bench 971 samples a kcycle, 1,085 cycles from the last vector to the warp.
   - The Liberty power of each macro type's least instance at the 0.800 ns workload: 0.867 mW
     (``fakeram_256x64``), 3.084 mW (``fakeram_256x128``), 0.130 mW (``fakeram7_256x32``) (the
     run's ``power/instances.tsv``).
:Decided: The grade's configuration serves as written; ``macro_mw`` set from the measured Liberty
   power (2.464, 1.356 and 2.091 mW, commit 503effd).
