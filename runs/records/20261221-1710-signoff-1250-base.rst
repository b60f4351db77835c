20261221-1710-signoff-1250-base
===============================

The whole sign-off of level eis_1250 ran on the released RTL built at 800 ps (the layout of run
``20261221-1706-base-800-scan-en``), before any RTL change, to try the grade's configuration
whole. ``signoff run signoff/eis_1250.toml -j 6 --out build/signoff/eis_1250_base`` ran from
17:10:47 to about 18:04 UTC (its log's last lines), signoff 1.6d. It read 0baca4c's layout and
RTL, with ``signoff/eis_1250.toml`` as at 2532349 (``macro_mw`` 2.449, 1.356 and 2.077 mW,
estimated from the released figures).

The verdict was SIGNOFF FAIL with 29 checks passed. Only ``record`` failed, as
``runs/signoff.csv`` had no row of eis_1250 yet, and frozen, antenna, rebuilt and levels were not
applicable. The grade's configuration serves as written. ``macro_mw`` was set from the measured
Liberty power of each macro type's least instance at the 0.800 ns workload (commit 503effd).

.. code-block:: text

   unit                ends under    worst  worst end
   u_est.u_rf          1280   638    +56.1  u_est.u_rf.mem[0][3]$_SDFFE_PP0P_/D
   u_est.u_pass         424    70    +57.3  u_est.u_pass.cur_y[24]$_SDFFE_PP0P_/D
   u_rsmp.u_interp      496     9    +63.7  u_rsmp.u_interp.m_p0[13]$_DFF_P_/D

===============================  ============  ============  ============
``macro_mw``                     256x64        256x128       256x32
===============================  ============  ============  ============
before (estimate)                2.449         1.356         2.077
Liberty power, least instance    0.867         3.084         0.130
after (503effd)                  2.464         1.356         2.091
===============================  ============  ============  ============

The macro types are ``fakeram_256x64``, ``fakeram_256x128`` and ``fakeram7_256x32``, and the
Liberty power comes from the run's ``power/instances.tsv``. Setup was +56.1 ps (func, SS) and
+503.1 ps (shift, SS), and hold +6.0 ps at FF and +21.8 ps at SS. The worst setup ends by unit
(``runs/baseline_800/signoff_ends.txt``, from the run's ``timing/func/SS/sta.tsv``) were
``u_est.u_rf`` +56.1 ps (638 ends under +100 ps), ``u_est.u_pass`` +57.3, ``u_rsmp.u_interp``
+63.7, ``u_wfetch`` +63.9, ``u_est.u_acc`` +63.9, ``u_rfetch.u_req`` +65.2, ``u_est.u_mul`` +65.6,
``u_sad.u_merge`` +65.8 and the source-cache addresses from +66.5 (``u_src_a2``). The IR drop was
1.633% on VDD and 1.322% on VSS, and the power 103.6 mW, of it 66.3 mW in the macros. DRC gave 0
on the sampled windows. Coverage was 99.1% of lines and 98.8% of branches, mutants 100% and 85%
(17 of 20), faults 9 of 9, and the bench gave 971 samples a kcycle and 1,085 cycles from the last
vector to the warp.

Not checked: the overflow is not kept.
