Power by unit and register bank
===============================

The tables here give the power of each unit of ``eis_top`` and the load duty of each register bank
in the bench's workload run. Measured on release 1.1 before any RTL change, they are the reason for
each clock gate of the RTL (specification, section 10.1). Release 1.2 cuts the standard cells'
power (sign-off's ``cell_power_mw``, the clock tree, registers and logic over the workload run as
released) to at most 24.0 mW at level ``eis`` and 26.6 mW at ``eis_1250``, which is 70% of release
1.1's 34.37 and 38.12 mW. Every table but this note is written by a script and must not be edited.

Files
-----

``unit_power_eis.rst``, ``unit_power_eis_1250.rst`` (and ``.tsv``)
   Power by unit of release 1.1 (the twelve SAD columns one by one, the resampler's sub-units),
   split into clock tree, registers and logic. They are read from sign-off's
   ``power/instances.tsv`` of run 20261221-1909-release-1.1 (commit dfd152c), and each group's sum
   is checked against the run's ``report.json``. The generator is ``unit_power.py`` (``make
   power-tables``, which needs that run's folder), and ``make power-tables-check`` runs its bad
   cases (``tests/cases/power/``).
``duty_eis.rst``, ``duty_eis_1250.rst`` (and ``.tsv``, one row a bank)
   The load duty of every register bank in the workload run at each level's period. Yosys
   elaborates ``rtl/`` with one cell a bank and its load enable folded in, ``duty_probe.py`` adds a
   counter to each bank, the bench runs ``+test=workload`` on that copy, and ``duty_table.py``
   writes the tables (``make power-duty``, run 20261222-0205-power-duty on commit f894c08, release
   1.1's RTL with the clock gates' test-enable ports not yet used). On that elaboration the encoder
   beats of the workload run differ from the model, because Yosys misreads a part-select of
   ``eis_rsmp_out``, as sign-off's mutants check also finds. The bench's other checks pass, and the
   counts are those of the RTL's control.
``unit_power_r12_eis.rst``, ``unit_power_r12_eis_1250.rst`` (and ``.tsv``)
   Power by unit of release 1.2, by the same generator. Each unit's registers are split into those
   behind a register clock gate (the clock pin's net reached from the gate's GCLK through buffers
   and inverters) and the free ones, and a table gives the 40 register clock gates with the
   registers and tree cells below each and their power. ``make -f runs/power/power.mk
   power-tables-r12`` writes them from the release run's folders (``R12_SIGNOFF``, ``R12_RUN``,
   ``R12_COMMIT``). Another run's tables take ``POWER_SIGNOFF``, ``POWER_RUN``, ``POWER_COMMIT``,
   ``POWER_RELEASE`` and the output prefix ``POWER_OUT``. The gated registers of each gate match
   the bits behind it in ``duty_gated_eis.rst`` but for the interpolator's (251 registers, 261
   bits) and the step unit's (192, 207), whose constant bits synthesis removed. The tables were
   first written from run 20261222-0216-r12-first (commit 6909771, whose macro_mw they read), which
   gave 21.808 mW of standard cells at ``eis`` and 24.171 mW at ``eis_1250``, with 12,137 of 12,886
   registers behind a gate. The committed ones are written from the release run.
``duty_gated_eis.rst``, ``duty_gated_eis_1250.rst`` (and ``.tsv``)
   The open duty of every clock gate of release 1.2 in the workload run (run
   ``20261222-0225-power-duty-gated``).
``frame_power_eis.rst``, ``frame_power_eis_1250.rst``
   An estimate, not a sign-off figure, of the average power over a whole 4K60 frame, written by
   ``frame_power.py`` (``make -f runs/power/power.mk power-frame``) from a sign-off level folder of
   release 1.2, the duty log of the workload run and that of the full-frame run of the same RTL
   (``make fullframe``'s case, 58.9 M cycles at 1.125 GHz). The registers and the clock tree below
   each register clock gate scale with the gate's open duty (full frame over workload), and the
   SAD columns' logic with the array's busy duty (``u_sad.u_seq.act``). Leakage and the rest stay
   as in the workload, and the macros take the requirements' figures (3, 4 and 2 mW an instance,
   54 mW). The first estimate, from run 20261222-0216-r12-first and the duty logs of commit
   eeccbb2's RTL (the release's), gave 21.808 mW of standard cells in the workload, about 7.2 mW
   over a frame and about 61 mW with the macros. ``make -f runs/power/power.mk power-frame-check`` runs its bad cases
   (``tests/cases/power/frame_cases.tsv``), which are a log without GATE lines, a count above its
   clock's edges, a gated clock above its source's and a log of other RTL.

Where the power goes
--------------------

These figures are of level ``eis`` in run 20261221-1909-release-1.1.

- Registers take 20.15 mW for 12,886 flops, 1.56 uW each on average. An idle flop costs about
  1.39 uW, almost all of it its clock pin's (u_est's 2,189 flops, which load at duty 0.000 to
  0.006, take 3.04 mW). The SAD columns' flops take 2.12 uW, because their data toggles too.
- The clock tree takes 7.88 mW, 6.46 of it in the 346 leaf buffers (level 8) that drive 12,066
  register clock pins, about 0.5 uW of tree a register.
- Logic takes 6.34 mW, 5.18 of it in the twelve SAD columns' adder trees.
- In the workload run 8,099 of 12,921 register bits load under an enable, at a mean duty of 0.129,
  and 6,501 of them at a duty under 0.1. The SAD array searches in 0.859 of the cycles
  (``u_sad.u_seq.act``), the interpolator's input is valid in 0.370 and the block extractor's in
  0.080.

Estimate of the bar before the RTL changes
------------------------------------------

A register behind a gate that is open in a fraction d of the cycles saves (1 - d) of its own power
and of its share of the tree below the gate. The gates' own power (some 30 ICGs, a few uW each)
and the tree up to them stay. The table takes each group's registers and clock power from the
tables above, with the open duty that the group's enable or busy state gives (level ``eis``).

=====================================  =====  ==========  =========  ==========
group (plan)                           flops  regs+clock  open duty  saving mW
=====================================  =====  ==========  =========  ==========
u_est, while it estimates              2,189  4.42        0.03       4.29
u_rsmp.u_box, u_slot, u_out            1,025  2.04        0.03       1.97
u_rsmp.u_step                            203  0.43        0.11       0.38
u_rsmp.u_interp (step 2, valid 0.370)    258  0.59        0.37       0.37
u_regs, core-clock banks                ~400  0.82        0.05       0.78
u_frame                                  542  1.10        0.01       1.08
u_axi, the read table                   ~680  1.35        0.05       1.27
u_rfetch.u_req                          ~260  0.55        0.25       0.41
u_wfetch                                 194  0.40        0.10       0.34
u_blkx (step 2, valid 0.080)             359  0.72        0.10       0.65
SAD columns (step 2, busy 0.859)       3,960  10.79       0.86       1.52
u_sad.u_merge, by its busy state         606  1.36        0.86       0.19
the gates' own power                                                 -0.10
all                                                                  13.15
=====================================  =====  ==========  =========  ==========

Release 1.1's 34.37 mW less 13.15 mW gives about 21.2 mW against the bar of 24.0 mW at level
``eis``. Scaled by the two levels' ratio (38.12 / 34.37), it gives about 23.5 mW against 26.6 mW
at ``eis_1250``. Without the SAD columns (step 2) the estimate is about 22.7 mW, so the columns,
though busy 86% of the workload, are a third of the margin. The enable multiplexers that the gates
replace save a little logic besides, which is not counted here. This is an estimate from release
1.1's figures, not a measurement, and the sign-off runs of release 1.2 measure it.

Release 1.2, measured
---------------------

The tables of release 1.2 (``unit_power_r12_eis.rst`` and ``unit_power_r12_eis_1250.rst``) come
from its release run ``20261222-0306-release-1.2`` (commit ca5da3b), with 12,137 registers behind
a register clock gate and 749 free. Sign-off measures 21.81 mW at level ``eis`` (clock tree 4.75,
registers 10.50, logic 6.56) and 24.17 mW at ``eis_1250``. The estimate above (21.2 mW) was
0.6 mW low, mostly in the logic, where the hold buffers that the gated branches need (7,251, from
3,440) outweigh the enable multiplexers that went.

The frame tables (``frame_power_eis.rst`` and ``frame_power_eis_1250.rst``) are written from the
release run's folders and the duty logs of the workload and the full-frame runs (``make power-duty
power-duty-fullframe``). They estimate about 7.2 mW of standard cells over a whole 4K60 frame at
``eis`` and 8.0 mW at ``eis_1250``. They are estimates, not sign-off figures, and each file lists
what it scales and what it keeps.
