20261223-2220-mutants-keep-retry
================================

The sign-off command's mutants check was tried once more without the project's ``[[mutants.keep]]``
of ``eis_rsmp_out`` (reason starting 'tool:'), on the release 1.5 RTL. We ran ``signoff run
signoff/eis.toml --only mutants -j 4 --out /var/cache/mutretry-out`` in a clone of ``6d0ac7c``
with the entry taken out of a copy of ``signoff/eis.function.toml`` (not committed), signoff
1.6d, on 2026-12-23 from 22:20:58 to 22:21:44 UTC (46 s). The RTL is that of release 1.5
(``c4c985d``).

The check ends in ERROR mutants, 0 of 1 items passed. With no mutant on, the workload run fails
on the RTL as the check's Yosys reads it: output frame 0, tile 0, beat 0 is 0x000000000000006c
where the model gives 0x86827f7b7773706c, so every byte but byte 0 is read as 0. The result is
that of ``20261221-1544-mutants-keep-retry`` and ``20261221-2136-mutants-keep-retry``. The keep
stays with its 'tool:' reason, and the two planted faults in ``eis_rsmp_out`` stand in for it
(faults 11 of 11 at both levels in ``20261223-1846-release-1.5``).

Not checked: no mutant of ``eis_rsmp_out`` was drawn, because the unmutated module fails in the
check's simulation.
