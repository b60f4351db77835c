20261222-1123-release-1.3
=========================

Release 1.3 was built by ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8`` on
a fresh clone of 9f91928, with ``build/`` a link to an empty folder, from 11:23:45 UTC on 2026-12-22
(signoff 1.6d). One layout with spare cells, the version byte in metal and the hold buffers
recovered is signed off as level ``eis`` (1.125 GHz) and level ``eis_1250`` (1.25 GHz). ``make
signoff`` with ``--record`` ran the bump-map and pin-table checks, the flow from synthesis to the
hand-off layout, the project's final checks with the spare report and the revision check, the
four-state runs, and ``signoff run signoff/LEVEL.toml -j 8 --record`` of each level one after the
other. ``signoff run signoff/LEVEL.toml --release -j 8`` of both levels then ran side by side.

The machine was replaced after the run and before its log, its build folder and its end time were
read. The clone survived with the files that the run wrote into it: ``runs/signoff.csv`` (the
recorded figures) and each level's ``runs/signoff/LEVEL/release_verdict.txt``, which ``make
release-level-LEVEL`` writes only after the release run of that level. ``make release`` starts the
release runs only once ``make signoff`` has exited 0, which it does only if every project check and
both recorded runs passed (release 1.2's record shows a failing sign-off run stopping ``make
release``). The recorded runs' reports, the excerpts and the times were not kept, so run
``20261222-1409-release-1.3-rebuild`` made them again on another fresh clone, with the same
``runs/signoff.csv`` byte for byte.

Release 1.3 is 9f91928, with both levels signed off and nothing on the pending list. Each level
gives SIGNOFF PASS with ``--release``, 30 checks passed (faults 9 of 9, record 18 of 18, with
frozen, antenna, rebuilt and levels not applicable).

===============================================  ===========  ===========
recorded figure (runs/signoff.csv of the clone)  eis          eis_1250
===============================================  ===========  ===========
cell_power_mw                                    21.8453      24.2115
power_mw                                         81.8378      90.7938
setup slack                                      0.159643 ns  0.071643 ns
hold slack                                       0.007699 ns  0.007699 ns
===============================================  ===========  ===========

Both levels share the die of 43,765.8 um2, the cell area of 9,507.47 um2, 49,959 synthesised cells
and a wire length of 450,598 um.

Not checked: the log, the build folder and the recorded runs' reports were lost with the machine,
and the rebuild run stands in for them.
