20261221-1332-clock-report-paths
================================

The clock report with the one-cycle paths at the SRAM macros ran for the first time on the hand-off
layout, as ``make clock-report REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract`` in a separate
worktree at 64cfa0e (the report's commits before their merge into main, before c304e75), 13:32:53
to 13:33:24 UTC (31 s, four threads). It read a copy of the build of c217973 whose ``eco.odb`` is
byte-identical to the one that run ``20261221-1320-signoff-margin-70`` signed off. ``make
signoff-excerpt`` ran the same report again on that run's own build after the merge
(``runs/signoff/clock_report.txt``) and gave the same figures.

Every group has paths and every slack is positive. The macros' lead helps both the reads and the
inputs. The worst path's clock skew is positive on the reads (+29.6 and +35.8 ps at SS) and
negative on the inputs (-29.9 to -43.5 ps at SS), with the groups' lead at 31.0 to 40.7 ps at SS.
The lead chosen (30 to 50 ps at SS) is kept, because it adds slack to the reads' setup and to the
inputs' hold, where the inputs are tightest. Against sign-off's timing sessions of the same layout
(their ``sta.tsv``), the inputs' setup slack here is 7 to 18 ps below sign-off's and their hold at
FF 2.4 to 5.4 ps above it. Hold margins are therefore taken from sign-off, whose figures are the
lower.

.. code-block:: text

   group        path  corner check  ends   slack clk_gain   skew   lead  worst path
   window_banks read  SS     setup  1536   185.2      1.7   29.6   36.7  u_win_b0.u_mem/rd_out[40] -> u_sad.g_col[7].u_col.ref_q[104]$_DFF_P_/D
   source_cache read  SS     setup    32   318.0      9.5   35.8   40.7  u_src_b0.u_mem/rd_out[39] -> u_rsmp.u_interp.e_p01[7]$_DFF_P_/D
   source_cache input SS     setup   592    70.3    -69.6  -43.5   40.7  u_axi.h_id[2]$_DFFE_PP_/QN -> u_src_a2.u_mem/addr_in[6]
   source_cache input FF     hold    592    18.6      4.0  -25.9   20.1  u_rsmp.u_addr.c_addr0[7]$_DFF_P_/QN -> u_src_b0.u_mem/addr_in[7]

================================================  =====================  ==================
path                                              setup at SS            hold at FF
================================================  =====================  ==================
window banks into the SAD columns (read)          +185.2 ps              +203.8 ps
source cache into the interpolator (read)         +318.0 ps              +206.1 ps
register to macro address, data, enable (input)   +70.3 to +445.5 ps     +18.6 to +21.7 ps
================================================  =====================  ==================

The report lines are those of ``runs/signoff/clock_report.txt`` at c304e75. The inputs range from
the source cache (setup +70.3 ps, hold +18.6 ps) to the vector table (setup +445.5 ps). ``make
clock-report-bad`` ended 6 of 6 cases as they must (``tests/cases/clock_report/``).

Not checked: the reads cannot be compared end for end with sign-off, since sign-off keeps one path
an endpoint.
