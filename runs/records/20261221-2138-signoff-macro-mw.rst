20261221-2138-signoff-macro-mw
==============================

Both levels were signed off again after the release with ``macro_mw`` of the ``fakeram_256x128``
(the block queue) set from its Liberty power on the release 1.1 layout. In the release run it
counted 0.003 and 0.008 mW under its figure, and it now counts its whole figure (4 mW at level
``eis``, 4.44 mW at ``eis_1250``) in the power and IR analysis. Commit 4afd356 raises
``macro_mw.fakeram_256x128`` from 1.207 to 1.210 mW in ``signoff/eis.toml`` and from 1.351 to 1.359
mW in ``signoff/eis_1250.toml``.

We ran ``signoff run signoff/eis.toml -j 4 --out /var/cache/eis-post/eis`` and ``signoff run
signoff/eis_1250.toml -j 4 --out /var/cache/eis-post/eis_1250`` side by side, signoff 1.6d, on
2026-12-21 from 21:38:43 to 22:16:47 and 22:17:03 UTC. The build folder's final DEF is byte-equal to
the release run's (SHA-256 starting ``d39e58f2``), and the flow's files are unchanged since
``dfd152c``. The run was not recorded (``--record`` not given) and is not a release run.

Both levels give SIGNOFF PASS with 30 checks passed and 4 not applicable (frozen, antenna, rebuilt,
levels). No macro counts under its figure. IR drop is unchanged at two decimals, and setup at SS
(+149.4 ps and +61.4 ps), hold at FF (+6.5 ps), power (94.4 and 104.7 mW) and mutants (29 of 30 and
17 of 20) are as in the release run. The configuration of main keeps these ``macro_mw``, and release
1.1 (``dfd152c``) stays as it was run. The excerpts are in ``runs/signoff/post_release/eis/`` and
``runs/signoff/post_release/eis_1250/``.

.. code-block:: text

   verdict: PASS
   instance           cell                liberty macro_mw    total  figure total-figure
   u_blkq.u_mem       fakeram_256x128       2.790    1.210    4.000    4.00       +0.000
     drop/VDD: pass: 1.0973 % (at most 3), 7.68 mV at clkbuf_leaf_114_clk_root5832 (19.332, 69.93)
     drop/VSS: pass: 1.1829 % (at most 3), 8.28 mV at clkbuf_5_8__f_clk_root5832 (21.816, 61.02)

==================================  ==============  ================================
figure                              release run     this run
==================================  ==============  ================================
macro_mw.fakeram_256x128, eis       1.207 mW        1.210 mW
macro_mw.fakeram_256x128, eis_1250  1.351 mW        1.359 mW
block queue, eis                    0.003 mW under  4.000 mW (2.790 Liberty + 1.210)
block queue, eis_1250               0.008 mW under  4.440 mW (3.081 + 1.359)
IR drop eis, VDD / VSS                              1.10% / 1.18%
IR drop eis_1250, VDD / VSS                         1.22% / 1.31%
==================================  ==============  ================================

Not checked: the checks frozen, antenna, rebuilt and levels were not applicable, and the run was not
recorded.
