20261221-1813-final-grade-rtl
=============================

The RTL with all the grade's changes (design review rows R1 to R7) ran through the flow to the
hand-off layout, the project's final checks, the bench, the full-frame run and the four-state
runs, on 2665708 (the RTL of the release candidate 01447f9). ``make final-checks THREADS=8`` ran
from synthesis (18:13:40 to 18:22:58 UTC), ``make bench`` from 18:13:44 to 18:16:06, ``make
fullframe`` from 18:17:17 to 18:31:22 and ``make fourstate-rtl fourstate-final fourstate-fault``
from 18:33:53 to 18:34:14.

Every check passed. Synthesis still put 800 ps 37 ps short at the encoder outputs (FLOW-040,
FLOW-046, ``u_rsmp.u_out.rd_ptr[1]`` to ``m_enc_tuser``), but the placement and every later stage
had positive slack. This RTL is the one released as 1.1.

===========  ==========  ========
stage        setup WNS   hold WNS
===========  ==========  ========
placement    +22.6 ps
clock stage  +27.4 ps    +5.3 ps
routing      +27.4 ps
ECO          +68.6 ps    +7.6 ps
===========  ==========  ========

Synthesis gave 51,338 cells and 12,886 registers. The worst ends by unit after the clock tree were
``u_est.u_mul`` +27.4 ps, ``u_est.u_seq`` +29.9, ``u_rfetch.u_req`` +36.8 and ``u_est.u_acc``
+38.4, then +41 ps and up. Global-route overflow was 0 / 0 / 0 at both global routes, and the ECO
left 0 design rule markers. The cell report gave 58,811 cells, 9,692.4 um2, a utilisation of
54.8%, 3,949 hold buffers (3.37% of cell area) and SLVT at 8.18% of cells.

The clock report passed at both clocks, with an insertion delay of 271.8 ps at SS, a skew over all
core_clk sinks of 51.7 ps and a lead of 37.4, 38.5 and 34.5 ps. At 800 ps the window-bank reads
were at +96.1 ps, the source-cache reads +240.8 ps, the source-cache inputs +180.8 ps (G1) and the
window-bank inputs +127.3 ps. The macro inputs' hold at FF was at least +14.9 ps, at the source
cache's new write register. The final netlist was EQUIVALENT, every chain flushed, and the view
check passed 18 of 18. The bench's twelve runs passed with 972 samples a kcycle and 1,085 cycles
in the workload run. The full frame gave BENCH PASS, 12,441,593 cycles a frame and 1,265 cycles
for every estimate. The four-state runs passed on the RTL and the final netlist, with the same
transfers.

Not checked: the layout was not signed off in this run (see ``20261221-1823-signoff-rtl-try``).
