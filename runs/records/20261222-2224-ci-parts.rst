20261222-2224-ci-parts
======================

We timed the parts of ``make ci`` one by one in a fresh clone of ``6c048f0`` (release 1.3.1 and
its records), under ``env -i`` with PATH and an empty HOME, on 2026-12-22 from 22:24:40 UTC. Each
part ran as its own make target, in the order of ``make ci``, with the sign-off function run of
``make test`` called by its command line. Other sessions ran on the machine, and an equivalence
run of 15 minutes on six cores (run ``20261222-2236-equiv-placed``) overlapped the parts from
the sign-off function run on, so the sum is above the 21 min 45 s of run
``20261222-2028-ci-clean-clone``. The parts ended at 22:48:26.

Every part passed. ``make test`` took 1,007 s of the 1,426 s. The flow to placement took 50 s,
and sign-off's early runs of the two levels, one after the other, took 287 s. Each part waited for
the one before it, although most of them read only the sources or the placement. The placement
gave setup WNS +43.8 ps and TNS 0.0 ps at SS, hold WNS -5.0 ps before the tree, trial global
route overflow 0, a cell area of 9,184.8 um2 and a die of 263.142 x 166.320 um (43,766 um2, from
the targets check).

=======================  =======  ======================================================
part                     time     what it runs
=======================  =======  ======================================================
docs-check               29 s     the documents parse
test-1250                27 s     sign-off's lock, design and bench checks of eis_1250
survivors-check          55 s     unit benches of the mutants' survivors
survivors-proof          1 s      proof of the SAD sequencer survivor
rtl-proofs               133 s    proofs of the RTL changes (estimator 113 s)
gate-proofs              208 s    the 16 clock gate proofs
rsmp-interp-compare      53 s     interpolator random comparison
rfetch-req-rules         157 s    source fetch port rule, two bench builds and 12 runs
bench, index-check       95 s     the top-level bench's 12 runs and the index check
sign-off function (eis)  249 s    lock, design, bench, coverage and mutants
synth to place           50 s     synthesis, floorplan, power grid, scan swap, placement
placement checks         46 s     place-checks, targets, bump map, pin table, checks-bad
equiv, revision-netlist  36 s     synthesized netlist against the RTL, its revision ties
ci-early                 287 s    early sign-off of eis, then of eis_1250
total                    1,426 s  23 min 46 s
=======================  =======  ======================================================

Not checked: the parts were timed on a loaded machine, so only their order of size counts.
