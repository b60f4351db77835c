Power by unit, release 1.1, level eis
=====================================

Generated file, do not edit: written by ``python3 runs/power/unit_power.py /var/cache/eis-rel11/signoff/eis --run 20261221-1909-release-1.1 --commit dfd152c --out runs/power/unit_power_eis`` (``make -f runs/power/power.mk power-tables``) from the sign-off outputs of run 20261221-1909-release-1.1 (commit dfd152c), level ``eis`` (apb_pclk 10.000 ns, core_clk 0.888 ns), in /var/cache/eis-rel11/signoff/eis.

:Source: power/instances.tsv of that run: the internal, switching and leakage power of each leaf cell at TT over the bench's workload run (test=workload), with the netlist it was computed on (layout/final.v), the Liberty files that its power step read, the clocks of power/mode.sdc, and the figures of report.json.
:Groups: as sign-off forms them: a cell is clock tree when every output of it is on the clock network, the nets that the clock ports reach through buffers, inverters and the integrated clock gates (CLK to GCLK) up to the register and macro clock pins, so that the macros' clock gates count as clock tree though each holds a latch; otherwise a cell with a flip-flop or latch is a register, a memory is a macro, and every other cell is logic (fill, tap and decap cells have no Liberty and no power). Macros: 1 fakeram7_256x32, 1 fakeram_256x128, 16 fakeram_256x64, their Liberty power plus the macro_mw of signoff/eis.toml at dfd152c on each, as sign-off adds it; they are outside the table.
:Check: each group's sum against the figure of report.json, within 0.5% or the generator fails; clock tree, registers and logic together: 34.372 mW.
:Registers: the 12,886 flip-flops, each in the unit that is the longest prefix of its hierarchical instance name (the SAD columns are u_sad.g_col[N].u_col; a "rest" row holds what the named sub-units do not: u_rsmp, the rest: u_rsmp.u_addr (136); u_sad, the rest: u_sad's own (205)); the top level holds u_rst_apb (2), u_rst_core (2). "registers mW" is their own power, clock pin included; "uW a register" is that divided by the count.
:Logic: the 44,787 combinational cells (logic, repair and hold buffers, tie cells; flat names, but for 12 tie cells named after a register), each given to the unit whose registers it reaches most, walking forward from its outputs through combinational cells to register inputs (D, SI, SE), output ports, macro inputs and clock-gate enables, and counting the distinct registers reached in each unit; a tie is split evenly among the tied units. 2,014 cells (0.427 mW) reach no register: 1,988 of them (those that drive only output ports, macro inputs or clock-gate enables) go by the same rule walking backward, to the unit whose registers drive them most (u_axi 588, u_blkx 412, u_rfetch 270, u_rsmp.u_out 246.5, u_wfetch 234, u_regs 71.5, u_rsmp 70, u_sad.u_seq 52.5, u_est 29.5, u_sad.u_merge 10.5, top level 2.5, u_sad.g_col[3].u_col 1); 26 that no register drives either go to the top level.
:Clock: the 460 cells of the clock tree (the buffers of the core_clk and apb_pclk nets and the macros' clock gates); the power of each goes to the units in proportion to the register clock pins below it, driven directly or through the tree cells further down. Macro clock pins count for none, so the cells with no register below them, the macros' branches and clock gates, form the row "clock tree, macro branches and clock gates".

.. table:: The groups' sums against report.json at level eis, in mW.

   ==========  ========  ======================  ===========  ==========  =====
   group       sum here  figure                  report.json  difference  check
   ==========  ========  ======================  ===========  ==========  =====
   clock tree    7.8752  clock_power_mw               7.8752    +0.0000%  PASS
   registers    20.1542  sequential_power_mw         20.1542    +0.0000%  PASS
   logic         6.3426  combinational_power_mw       6.3426    +0.0000%  PASS
   macros       59.9880  macro_power_mw              59.9880    +0.0000%  PASS
   pads          0.0000  pad_power_mw                 0.0000    +0.0000%  PASS
   all          94.3600  power_mw                    94.3600    +0.0000%  PASS
   ==========  ========  ======================  ===========  ==========  =====

.. table:: Power by unit at level eis, in mW (run 20261221-1909-release-1.1).

   ===========================================  =========  ========  ============  ========  ========  =============
   unit                                         registers  clock mW  registers mW  logic mW  total mW  uW a register
   ===========================================  =========  ========  ============  ========  ========  =============
   u_sad.g_col[0].u_col                               330     0.205         0.707     0.495     1.407          2.142
   u_sad.g_col[1].u_col                               330     0.198         0.701     0.398     1.296          2.124
   u_sad.g_col[2].u_col                               330     0.198         0.701     0.403     1.302          2.125
   u_sad.g_col[3].u_col                               330     0.199         0.703     0.409     1.311          2.130
   u_sad.g_col[4].u_col                               330     0.198         0.697     0.412     1.306          2.111
   u_sad.g_col[5].u_col                               330     0.199         0.699     0.417     1.314          2.117
   u_sad.g_col[6].u_col                               330     0.196         0.695     0.425     1.317          2.107
   u_sad.g_col[7].u_col                               330     0.198         0.697     0.436     1.331          2.111
   u_sad.g_col[8].u_col                               330     0.198         0.698     0.437     1.332          2.114
   u_sad.g_col[9].u_col                               330     0.201         0.702     0.424     1.327          2.128
   u_sad.g_col[10].u_col                              330     0.201         0.699     0.440     1.340          2.119
   u_sad.g_col[11].u_col                              330     0.205         0.700     0.487     1.392          2.120
   u_sad.g_col[*].u_col, sum of the 12 columns       3960     2.395         8.398     5.184    15.977          2.121
   u_sad.u_merge                                      606     0.377         0.978     0.178     1.533          1.613
   u_sad.u_seq                                         96     0.069         0.166     0.044     0.279          1.733
   u_sad, the rest                                    205     0.134         0.447     0.005     0.586          2.180
   u_sad, all                                        4867     2.974         9.989     5.412    18.375          2.052
   u_est                                             2189     1.380         3.040     0.037     4.458          1.389
   u_rsmp.u_slot                                      451     0.277         0.616     0.001     0.895          1.366
   u_rsmp.u_box                                       361     0.229         0.491     0.011     0.731          1.361
   u_rsmp.u_step                                      203     0.132         0.293     0.079     0.503          1.443
   u_rsmp.u_interp                                    258     0.170         0.417     0.123     0.710          1.615
   u_rsmp.u_out                                       213     0.135         0.288     0.040     0.463          1.350
   u_rsmp, the rest                                   136     0.096         0.195     0.010     0.301          1.435
   u_rsmp, all                                       1622     1.039         2.300     0.264     3.603          1.418
   u_regs                                            1751     0.642         1.432     0.018     2.092          0.818
   u_frame                                            542     0.337         0.759     0.002     1.097          1.400
   u_axi                                              937     0.594         1.265     0.256     2.116          1.351
   u_rfetch                                           421     0.269         0.606     0.219     1.094          1.439
   u_wfetch                                           194     0.126         0.271     0.081     0.478          1.399
   u_blkx                                             359     0.227         0.490     0.051     0.768          1.364
   top level (synchronisers, etc.)                      4     0.002         0.003     0.001     0.005          0.795
   clock tree, macro branches and clock gates           0     0.286         0.000     0.000     0.286
   all                                              12886     7.875        20.154     6.343    34.372          1.564
   ===========================================  =========  ========  ============  ========  ========  =============

.. table:: The clock tree by level at eis: cells at each depth below the clock port (level 1 is driven by the port), the register and macro clock pins they drive directly, and their power in mW.

   ========  =====  =====  ======================================  =============  ==========  =====
   clock     level  cells  cell types                              register pins  macro pins     mW
   ========  =====  =====  ======================================  =============  ==========  =====
   apb_pclk      1      1  1 BUFx12f                                           0           0  0.002
   apb_pclk      2      5  5 BUFx12f                                           0           0  0.007
   apb_pclk      3     27  27 BUFx12f                                        820           0  0.042
   core_clk      1      1  1 BUFx16f                                           0           0  0.018
   core_clk      2      7  1 BUFx16f, 6 BUFx2                                  0           0  0.027
   core_clk      3      7  1 BUFx12f, 3 BUFx16f, 3 BUFx2                       0           0  0.079
   core_clk      4      9  3 BUFx12f, 3 BUFx16f, 1 BUFx2, 2 ICGx4              0           0  0.092
   core_clk      5     12  4 BUFx12f, 4 BUFx16f, 1 BUFx2, 3 ICGx4              0           8  0.102
   core_clk      6     15  9 BUFx12f, 5 BUFx16f, 1 BUFx2                       0           9  0.221
   core_clk      7     29  28 BUFx12f, 1 BUFx16f                               0           0  0.823
   core_clk      8    346  345 BUFx12f, 1 ICGx4                            12066           0  6.463
   core_clk      9      1  1 BUFx16f                                           0           1  0.000
   ========  =====  =====  ======================================  =============  ==========  =====
