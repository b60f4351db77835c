20261222-1123-release-1.3
=========================

Release 1.3: ``make release`` on a fresh clone of 9f91928 with an empty build folder. One layout
with spare cells, the version byte in metal and the hold buffers recovered, signed off as level
``eis`` (1.125 GHz) and level ``eis_1250`` (1.25 GHz).

:Run: ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8`` in a fresh clone of
   9f91928, ``build/`` a link to an empty folder, from 11:23:45 UTC on 2026-12-22, signoff 1.6d:
   ``make signoff`` with ``--record`` (the bump-map and pin-table checks, the flow from synthesis
   to the hand-off layout, the project's final checks with the spare report and the revision
   check, the four-state runs, then ``signoff run signoff/LEVEL.toml -j 8 --record`` of each
   level, one after the other), then ``signoff run signoff/LEVEL.toml --release -j 8`` of both
   levels side by side. The machine was replaced after the run and before its log, its build
   folder and its end time were read; the clone itself survived, with the files that the run
   wrote into it: ``runs/signoff.csv`` (the recorded figures) and each level's
   ``runs/signoff/LEVEL/release_verdict.txt`` (written by ``make release-level-LEVEL`` only after
   the release run of that level).
:Commit: 9f91928.
:Results: - ``eis`` with ``--release``: SIGNOFF PASS, 30 checks passed (faults 9 of 9, record 18
     of 18; frozen, antenna, rebuilt and levels not applicable).
   - ``eis_1250`` with ``--release``: SIGNOFF PASS, 30 checks passed, the same.
   - Recorded figures (``runs/signoff.csv`` of the clone): ``cell_power_mw`` 21.8453 (``eis``)
     and 24.2115 (``eis_1250``), ``power_mw`` 81.8378 and 90.7938, setup slack 0.159643 and
     0.071643 ns, hold slack 0.007699 ns, die 43,765.8 um2, cell area 9,507.47 um2, 49,959
     synthesised cells, wire length 450,598 um.
   - ``make release`` starts the release runs only once ``make signoff`` has exited 0, which
     it does only if every project check and both recorded runs passed (release 1.2's record
     shows a failing sign-off run stopping ``make release``). The recorded runs' reports, the
     excerpts and the times were not kept; run
     ``20261222-1409-release-1.3-rebuild`` made them again on another fresh clone, with the same
     ``runs/signoff.csv`` byte for byte.
:Decided: release 1.3 is 9f91928, both levels signed off; nothing on the pending list.
