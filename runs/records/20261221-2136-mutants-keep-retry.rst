20261221-2136-mutants-keep-retry
================================

The sign-off command's mutants check was tried once more without the project's ``[[mutants.keep]]``
of ``eis_rsmp_out`` (reason starting 'tool:'), on the release 1.1 RTL. We ran ``signoff run
signoff/eis.toml --only mutants -j 4 --out /var/cache/eis-mut-retry`` in a clone of 75e35b4 with the
entry taken out of a copy of ``signoff/eis.function.toml`` (not committed), signoff 1.6d, on
2026-12-21 about 21:36 UTC (37 s). The RTL is that of release 1.1 (``dfd152c``).

The check ends in ERROR mutants, 0 of 1 items, because it still cannot simulate that module as its
own netlist writes it. With no mutant on, the workload run fails on the RTL as the check's Yosys
reads it. Output frame 0, tile 0, beat 0 is 0x000000000000006c where the model gives
0x86827f7b7773706c, so every byte but byte 0 is read as 0. The result is the same as in
``20261221-1544-mutants-keep-retry``. The keep stays with its 'tool:' reason, and the two planted
faults in ``eis_rsmp_out`` stand in for it (faults 9 of 9 at both levels in
``20261221-1909-release-1.1``).

Not checked: no mutant of ``eis_rsmp_out`` was drawn, because the unmutated module fails in the
check's simulation.
