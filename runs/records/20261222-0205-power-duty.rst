20261222-0205-power-duty
========================

We measured the load duty of every register bank of release 1.1's RTL in the bench's workload run,
before any clock gate of release 1.2 was written. The command was ``make power-duty BUILD=...
POWER_DUTY_RUN="20261222-0205-power-duty (commit f894c08 + scan_en ports)"`` on commit f894c08
(release 1.1's RTL with the units' test-enable ports, which drive nothing yet), on 2026-12-22 about
01:50 UTC, with Yosys 0.69 elaboration, Verilator 5.046 and the workload run at 0.888 and 0.800 ns.
The tables were committed in 90f3e1a (``runs/power/duty_eis.rst``, ``duty_eis_1250.rst`` and their
``.tsv``).

Of 2,235 banks and 12,921 bits, 8,099 bits load under an enable at a mean duty of 0.129, 6,501 of
them under 0.1. 4,822 load at every edge, the SAD columns' 3,706 among them. The SAD array is busy
in 0.859 of the cycles, the interpolator's input valid in 0.370 and the block extractor's in 0.080.
This decided the groups of banks to gate and the free pipelines to open from their busy state
(``runs/power/README.rst``: about 13.2 mW saved, 21.2 mW against the bar of 24.0 at level eis).

Not checked: the bench on this elaboration ends in a mismatch of the encoder beats, because Yosys
misreads a part-select of ``eis_rsmp_out``. The figures (972 samples a kcycle, 1,085 cycles) and
every other check match.
