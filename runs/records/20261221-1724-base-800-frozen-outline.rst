20261221-1724-base-800-frozen-outline
=====================================

The released RTL was built at 800 ps in the outline frozen with the RTL of release 1.0 (598 rows
of 4,784 sites), as the reference for the RTL changes of the grade. ``make eco THREADS=4`` ran
from 17:24:09 to 17:27:33 UTC, then ``make clock-report REPORT_STAGE=build/backend/eco/eco
REPORT_RC=extract THREADS=4`` with the report at both clocks (to 17:29). The commit is 0834314,
whose floorplan script was committed at 17:28 as the run read it.

The layout fits the frozen outline at a starting utilisation of 52.1%. The netlist alone would have
asked for 599 rows of 4,790 sites (``floorplan/floorplan.log``). The ends below, with sign-off's
own timing of the same RTL (``runs/baseline_800/signoff_ends.txt``, run
``20261221-1710-signoff-1250-base``), are the reasons for the RTL changes of the grade (design
review, section 3).

.. code-block:: text

   unit                ends under    worst  worst end
   u_src_b3               3     3    +16.1  u_src_b3.u_mem/addr_in[5]
   u_est.u_rf            36    36    +16.9  u_est.u_rf.mem[14][23]$_SDFFE_PP0P_/D
   u_est.u_acc           12    12    +18.7  u_est.u_acc.s_yv[17]$_SDFFE_PP0P_/D

======================================  ============  ============
clock report group (setup at SS)        888 ps        800 ps
======================================  ============  ============
source-cache inputs                     +155.8 ps     +67.8 ps
window-bank inputs                      +169.7 ps     +81.7 ps
window-bank reads                       +183.3 ps     +95.3 ps
source-cache reads                      +318.8 ps     +230.8 ps
======================================  ============  ============

The clock report (``runs/baseline_800/clock_report.txt``) passed at both clocks, with the macro
inputs' hold at FF at least +18.3 ps, an insertion delay of 268 ps and a skew of 57 ps at SS. The
worst setup ends by unit after the clock tree (``runs/baseline_800/clock_stage_ends.txt``) were
the source-cache address ``u_src_b3.u_mem/addr_in[5]`` at +16.1 ps, ``u_est.u_rf`` +16.9,
``u_est.u_acc`` +18.7, ``u_est.u_pass`` +21.2, ``u_est.u_mul`` +21.8, ``u_wfetch`` (raddr)
+26.0, ``u_est.u_div`` +29.9, ``u_rfetch.u_req`` (row_addr) +30.4 and ``u_rsmp.u_interp``
+31.1 ps, with 100 ends under +40 ps. The placement gave +42.7 ps, the clock stage +16.1 ps setup
and +5.6 ps hold, and routing +24.7 ps with global-route overflow 0 / 0 / 0. The ECO gave
+48.2 ps setup and +6.7 ps hold, with 0 design rule markers, 3,411 hold buffers and SLVT at 12.9%
(stage logs).

Not checked: the layout was not signed off.
