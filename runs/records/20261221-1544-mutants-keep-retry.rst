20261221-1544-mutants-keep-retry
================================

The sign-off command's mutants check was tried again without the project's ``[[mutants.keep]]``
of ``eis_rsmp_out`` (reason starting 'tool:'), on the command's current version. ``signoff run
signoff/eis.toml --only mutants -j 8 --out build/try-mutants`` ran in the release clone of 6e5b249
with the entry taken out of a copy of ``signoff/eis.toml`` (not committed), signoff 1.6d,
2026-12-21 about 15:44 to 15:46 UTC (the log's last write 15:45:47).

The check ended in ERROR, 0 of 1 items. With no mutant on, the workload run fails on the RTL as
the check's Yosys reads it. Output frame 0, tile 0, beat 0 is 0x000000000000006c where the model
gives 0x86827f7b7773706c, so every byte but byte 0 is read as 0, as the keep's reason says. The
command still cannot simulate that module as its own netlist writes it, so the keep stays with its
'tool:' reason. The two planted faults in ``eis_rsmp_out`` stand in (faults 9 of 9 in
``20261221-1424-release-1.0``).

Not checked: no mutant of ``eis_rsmp_out`` can be run by the command.
