20261222-2257-eco-signoff
=========================

We signed off the metal-only fix of release 1.4 at both levels with the ECO's own configurations,
``eco/eis.toml`` (name ``eis-eco``) and ``eco/eis_1250.toml`` (name ``eis_1250-eco``). Both runs read
the files of commit ``f9626ac``. The build held release 1.3.1's routed database in
``build/backend/final/`` (``make final`` was not run here). ``make eco-synth THREADS=4`` wrote the
patched copy and its synthesis at 22:34, and ``make eco-layout THREADS=4`` ran the fix from 22:48
to 22:52 UTC. Then these ran, the second while the first was still running::

   signoff run eco/eis.toml -j 4 --record --out build/signoff/eco_eis
   signoff run eco/eis_1250.toml -j 4 --record --out build/signoff/eco_eis_1250

``--record`` was given because ``runs/signoff.csv`` held no row of either name yet, so the record
check could only have failed. Both runs wrote their 16 figures as new rows and left the base
levels' rows as they were.

.. code-block:: text

   SIGNOFF PASS eis-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS eis_1250-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

==============================  ============  ============  ===============  ===============
figure                          eis           eis-eco       eis_1250         eis_1250-eco
==============================  ============  ============  ===============  ===============
wall time (-j 4)                --            56 min 20 s   --               55 min 53 s
setup WNS at SS, func           +159.6 ps     +159.7 ps     +71.6 ps         +71.7 ps
hold WNS at FF                  +7.7 ps       +7.7 ps       +7.7 ps          +7.7 ps
standard-cell power             21.845 mW     21.845 mW     24.212 mW        24.212 mW
synthesis cells                 49,959        50,052        49,959           50,052
wire length                     450,598 um    450,796 um    450,598 um       450,796 um
==============================  ============  ============  ===============  ===============

The base columns are release 1.3.1's rows of ``runs/signoff.csv``. Synthesis of the patched RTL
has 93 cells more than the base's, and the layout keeps the base's cells, since the fix uses
spares.

- frozen passed 18 of 18 items: base_layers, clock_tree, pins and outline unchanged, and no
  change on any mask from V3 to Pad. Its figures are ``cells_moved`` 0, ``cells_resized`` 0,
  ``cells_added`` 2, ``cells_removed`` 2 and ``nets_rerouted`` 12. The two cells added are
  ``spare_rev0_lo`` and ``spare_rev1_hi``, which now drive the version bits, and the two removed
  are ``u_regs.u_rev.u_bit0`` and ``u_bit1``, which now drive nothing. The goals on these figures
  pass.
- equiv (6 of 6, against the patched synthesis) and rtl (7 of 7, against the patched RTL) pass.
- bench (16 of 16), coverage (lines 99.1%, branches 98.8%), mutants (29 of 30 over all modules
  and 15 of 20 in control logic) and gatesim (24 of 24) pass on the patched copy.
- faults passed 10 of 10. The nine base faults are planted in ``rtl/`` or ``tests/cases/top/`` and
  reach the bench through ``make eco-copy``. ``cut_frame_unforced`` was caught by the stall run
  (estimate 4, ISP frame 7, differs from the model).
- drc gave 0 violations, IR drop was 1.11% (eis-eco) and 1.23% (eis_1250-eco), and every other
  check passed.

The largest process of each run held 9.9 and 9.4 GB. The processes of one run held at most 14.0 GB
together, and the machine as a whole used at most 30.5 GB while both ran beside other work.

Before these runs, ``signoff run eco/eis.toml --only lock,design,bench,coverage,mutants,faults -j
4`` passed its 6 checks in 12 min 15 s (22:37 UTC). ``make eco-view-check`` built the hand-off
views of the fixed die in ``build/eco/views/`` and passed all 27 comparisons (9 mode and corner
runs, 3 each) in 3 min 45 s. ``make eco-revision-check`` passed on the patched synthesis and on
the fixed layout, and failed, as it must, on release 1.3.1's netlist and DEF, which give 0x01.

Not run: ``make signoff`` and ``make release`` as a whole, since the base was not rebuilt here.
The patch's later commits, which add document hunks to ``eco/cut_frame.patch`` and leave the RTL,
bench and cases as they were, were not in these runs.
