20261221-2138-signoff-macro-mw
==============================

The whole sign-off of both levels after the release, with ``macro_mw`` of the
``fakeram_256x128`` (the block queue) set from its Liberty power on the release 1.1 layout, so
that it counts its whole figure (4 mW at level ``eis``, 4.44 mW at ``eis_1250``) in the power and
IR analysis; in the release run it counted 0.003 and 0.008 mW under.

:Run: ``signoff run signoff/eis.toml -j 4 --out /var/cache/eis-post/eis`` and ``signoff run
   signoff/eis_1250.toml -j 4 --out /var/cache/eis-post/eis_1250`` side by side, signoff 1.6d,
   2026-12-21 21:38:43 to 22:16:47 and 22:17:03 UTC, on the build folder whose final DEF is
   byte-equal to the release run's (SHA-256 starting ``d39e58f2``; the flow's files are unchanged
   since ``dfd152c``). Not recorded (``--record`` not given), not a release run.
:Commit: 4afd356 (``signoff/eis.toml`` ``macro_mw.fakeram_256x128`` 1.207 to 1.210 mW,
   ``signoff/eis_1250.toml`` 1.351 to 1.359 mW).
:Results: SIGNOFF PASS at both levels, 30 checks passed, 4 not applicable (frozen, antenna,
   rebuilt, levels). The block queue counts 4.000 mW at ``eis`` (2.790 Liberty + 1.210) and
   4.440 mW at ``eis_1250`` (3.081 + 1.359); no macro counts under its figure. IR drop
   unchanged at two decimals: 1.10% (VDD) and 1.18% (VSS) at ``eis``, 1.22% and 1.31% at
   ``eis_1250``; power 94.4 and 104.7 mW. Setup at SS +149.4 ps and +61.4 ps, hold +6.5 ps at FF,
   mutants 29 of 30 and 17 of 20, as in the release run. Excerpts:
   ``runs/signoff/post_release/eis/`` and ``runs/signoff/post_release/eis_1250/`` (verdict,
   macro power, IR).
:Decided: The configuration of main keeps these ``macro_mw``; release 1.1 (``dfd152c``) stays
   as it was run.
