Power by unit and register bank (releases 1.1 and 1.2), release 1.2's bar and a 4K60 frame's power
==================================================================================================

Release 1.2 cuts the standard cells' power (sign-off's ``cell_power_mw``: clock tree + registers +
logic, over the bench's workload run as released) to at most 24.0 mW at level ``eis`` and
26.6 mW at ``eis_1250``, 70% of release 1.1's 34.37 and 38.12 mW. The tables here, measured on
release 1.1 before any RTL change, are the reason for each clock gate of the RTL
(specification, section 10.1).

Files
-----

``unit_power_eis.rst``, ``unit_power_eis_1250.rst`` (and ``.tsv``)
   Power by unit (the twelve SAD columns one by one, the resampler's sub-units), split into
   clock tree, registers and logic, from sign-off's ``power/instances.tsv`` of run
   20261221-1909-release-1.1 (commit dfd152c), each group's sum checked against the run's
   ``report.json``. Generator ``unit_power.py`` (``make power-tables``, needs that run's
   folder); ``make power-tables-check`` runs its bad cases (``tests/cases/power/``).
``duty_eis.rst``, ``duty_eis_1250.rst`` (and ``.tsv``, one row a bank)
   The load duty of every register bank in the workload run at each level's period: Yosys
   elaborates ``rtl/`` (one cell a bank, its load enable folded in), ``duty_probe.py`` adds a
   counter to each bank, the bench runs ``+test=workload`` on that copy, ``duty_table.py``
   writes the tables (``make power-duty``, run 20261222-0205-power-duty on commit f894c08,
   release 1.1's RTL with the clock gates' test-enable ports not yet used). On that elaboration
   the encoder beats of the workload run differ from the model (Yosys misreads a part-select of
   ``eis_rsmp_out``, as sign-off's mutants check also finds); the bench's other checks pass and
   the counts are those of the RTL's control.

``unit_power_r12_eis.rst``, ``unit_power_r12_eis_1250.rst`` (and ``.tsv``)
   Power by unit of release 1.2, by the same generator, with each unit's registers split into
   those behind a register clock gate (the clock pin's net reached from the gate's GCLK through
   buffers and inverters) and the free ones, and a table of the 40 register clock gates (the
   registers and tree cells below each and their power). From run 20261222-0216-r12-first
   (commit 6909771, whose macro_mw they read): standard cells 21.808 mW at ``eis`` and
   24.171 mW at ``eis_1250``, 12,137 of 12,886 registers behind a gate. ``make -f
   runs/power/power.mk power-tables-r12`` writes them from the release run's folders
   (``R12_SIGNOFF``, ``R12_RUN``, ``R12_COMMIT``; another run's tables take ``POWER_SIGNOFF``,
   ``POWER_RUN``, ``POWER_COMMIT``, ``POWER_RELEASE`` and the output prefix ``POWER_OUT``).
   The gated registers of each gate match the bits behind it in ``duty_gated_eis.rst`` but for
   the interpolator's (251 registers, 261 bits) and the step unit's (192, 207), whose constant
   bits synthesis removed.
``frame_power_eis.rst``
   Estimate, not a sign-off figure, of the average power over a whole 4K60 frame at level
   ``eis``, written by ``frame_power.py`` (``make -f runs/power/power.mk power-frame``) from a
   sign-off level folder of release 1.2, the duty log of the workload run and that of the
   full-frame run of the same RTL (``make fullframe``'s case, 58.9 M cycles at 1.125 GHz). The
   registers and the clock tree below each register clock gate scale with the gate's open duty
   (full frame over workload), the SAD columns' logic with the array's busy duty
   (``u_sad.u_seq.act``), leakage and the rest stay as in the workload; the macros take the
   requirements' figures (3, 4 and 2 mW an instance, 54 mW). At 1.125 GHz only: there is no
   full-frame duty run at 0.800 ns. From run 20261222-0216-r12-first and the duty logs of
   commit eeccbb2's RTL (the release's): standard cells 21.808 mW in the workload, about
   7.2 mW over a frame, about 61 mW with the macros. ``make -f runs/power/power.mk
   power-frame-check`` runs its bad
   cases (``tests/cases/power/frame_cases.tsv``: a log without GATE lines, a count above its
   clock's edges, a gated clock above its source's, a log of other RTL).

Where the power goes (level eis, run 20261221-1909-release-1.1)
----------------------------------------------------------------

- Registers 20.15 mW for 12,886 flops, 1.56 uW each on average; an idle flop costs about
  1.39 uW (u_est's 2,189 flops, which load at duty 0.000 to 0.006: 3.04 mW), almost all of it
  its clock pin's; the SAD columns' flops 2.12 uW (their data toggles too).
- Clock tree 7.88 mW, 6.46 of it in the 346 leaf buffers (level 8) that drive 12,066 register
  clock pins: about 0.5 uW of tree a register.
- Logic 6.34 mW, 5.18 of it in the twelve SAD columns' adder trees.
- In the workload run 8,099 of 12,921 register bits load under an enable, at a mean duty of
  0.129; 6,501 of them at a duty under 0.1. The SAD array searches in 0.859 of the cycles
  (``u_sad.u_seq.act``), the interpolator's input is valid in 0.370, the block extractor's in
  0.080.

Estimate of the bar before the RTL changes (level eis)
------------------------------------------------------

A register behind a gate that is open in a fraction d of the cycles saves (1 - d) of its own
power and of its share of the tree below the gate; the gates' own power (some 30 ICGs, a few uW
each) and the tree up to them stay. From the tables above (registers mW + clock mW of each
group, the open duty that the group's enable or busy state gives):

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
eis, and, scaled by the two levels' ratio (38.12 / 34.37), about 23.5 mW against 26.6 mW at
eis_1250. Without the SAD columns (step 2) the estimate is about 22.7 mW: the columns, though
busy 86% of the workload, are a third of the margin. The enable multiplexers that the gates
replace save a little logic besides; not counted here. This is an estimate from release 1.1's
figures, not a measurement: the sign-off runs of release 1.2 measure it (runs/README.rst).

Release 1.2, measured
---------------------

``unit_power_r12_eis.rst`` and ``unit_power_r12_eis_1250.rst`` (``make -f runs/power/power.mk
power-tables-r12``) give release 1.2's power by unit from its release run
``20261222-0306-release-1.2`` (commit ca5da3b), the registers split into those behind a register
clock gate (12,137) and free ones (749), with a table of the 40 gates. ``duty_gated_eis.rst`` and
``duty_gated_eis_1250.rst`` give every gate's open duty in the workload run (run
``20261222-0225-power-duty-gated``). Sign-off measures 21.81 mW at level eis (clock tree 4.75,
registers 10.50, logic 6.56) and 24.17 mW at eis_1250: the estimate above (21.2 mW) was 0.6 mW
low, mostly in the logic, where the hold buffers that the gated branches need (7,251, from 3,440)
outweigh the enable multiplexers that went.

``frame_power_eis.rst`` and ``frame_power_eis_1250.rst`` (``make -f runs/power/power.mk
power-frame``, from the release run's folders and the duty logs of the workload and the full-frame
runs, ``make power-duty power-duty-fullframe``) estimate the power over a whole 4K60 frame: about
7.2 mW of standard cells at eis and 8.0 mW at eis_1250. They are estimates, not sign-off figures:
each file lists what it scales and what it keeps.
