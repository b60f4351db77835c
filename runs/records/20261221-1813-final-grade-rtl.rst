20261221-1813-final-grade-rtl
=============================

The RTL with all the grade's changes (design review rows R1 to R7): the flow to the hand-off
layout, the project's final checks, the bench, the full-frame run and the four-state runs.

:Run: ``make final-checks THREADS=8`` from synthesis (18:13:40 to 18:22:58 UTC), ``make bench``
   (18:13:44 to 18:16:06), ``make fullframe`` (18:17:17 to 18:31:22), ``make fourstate-rtl
   fourstate-final fourstate-fault`` (18:33:53 to 18:34:14).
:Commit: 2665708 (the RTL of the release candidate 01447f9).
:Results: - Synthesis 51,338 cells, 12,886 registers; its estimate puts 800 ps 37 ps short at the
     encoder outputs (FLOW-040, FLOW-046: ``u_rsmp.u_out.rd_ptr[1]`` to ``m_enc_tuser``).
   - Placement +22.6 ps; clock stage +27.4 ps setup, +5.3 ps hold (worst ends by unit:
     ``u_est.u_mul`` +27.4, ``u_est.u_seq`` +29.9, ``u_rfetch.u_req`` +36.8, ``u_est.u_acc``
     +38.4, then +41 ps and up); routing +27.4 ps, global-route overflow 0 / 0 / 0 at both global
     routes; ECO +68.6 ps setup, +7.6 ps hold, 0 design rule markers.
   - Cell report: 58,811 cells, 9,692.4 um2, utilisation 54.8%, hold buffers 3,949 (3.37% of cell
     area), SLVT 8.18% of cells.
   - Clock report PASS at both clocks: insertion 271.8 ps at SS, skew over all core_clk sinks
     51.7 ps, lead 37.4 / 38.5 / 34.5 ps; at 800 ps window-bank reads +96.1 ps, source-cache
     reads +240.8 ps, source-cache inputs +180.8 ps (G1), window-bank inputs +127.3 ps; macro-input
     hold at FF +14.9 ps at least (the source cache's new write register).
   - Equivalence of the final netlist: EQUIVALENT; every chain flushes; view check 18 of 18.
   - Bench: the twelve runs pass, 972 samples a kcycle and 1,085 cycles in the workload run.
     Full frame: BENCH PASS, 12,441,593 cycles a frame, 1,265 cycles for every estimate.
     Four-state runs pass on the RTL and the final netlist, with the same transfers.
:Decided: This RTL is the one released as 1.1.
