Power by unit, release 1.1, level eis_1250
==========================================

Generated file, do not edit: written by ``python3 runs/power/unit_power.py /var/cache/eis-rel11/signoff/eis_1250 --run 20261221-1909-release-1.1 --commit dfd152c --out runs/power/unit_power_eis_1250`` (``make -f runs/power/power.mk power-tables``) from the sign-off outputs of run 20261221-1909-release-1.1 (commit dfd152c), level ``eis_1250`` (apb_pclk 10.000 ns, core_clk 0.800 ns), in /var/cache/eis-rel11/signoff/eis_1250.

:Source: power/instances.tsv of that run: the internal, switching and leakage power of each leaf cell at TT over the bench's workload run (test=workload), with the netlist it was computed on (layout/final.v), the Liberty files that its power step read, the clocks of power/mode.sdc, and the figures of report.json.
:Groups: as sign-off forms them: a cell is clock tree when every output of it is on the clock network, the nets that the clock ports reach through buffers, inverters and the integrated clock gates (CLK to GCLK) up to the register and macro clock pins, so that the macros' clock gates count as clock tree though each holds a latch; otherwise a cell with a flip-flop or latch is a register, a memory is a macro, and every other cell is logic (fill, tap and decap cells have no Liberty and no power). Macros: 1 fakeram7_256x32, 1 fakeram_256x128, 16 fakeram_256x64, their Liberty power plus the macro_mw of signoff/eis_1250.toml at dfd152c on each, as sign-off adds it; they are outside the table.
:Check: each group's sum against the figure of report.json, within 0.5% or the generator fails; clock tree, registers and logic together: 38.116 mW.
:Registers: the 12,886 flip-flops, each in the unit that is the longest prefix of its hierarchical instance name (the SAD columns are u_sad.g_col[N].u_col; a "rest" row holds what the named sub-units do not: u_rsmp, the rest: u_rsmp.u_addr (136); u_sad, the rest: u_sad's own (205)); the top level holds u_rst_apb (2), u_rst_core (2). "registers mW" is their own power, clock pin included; "uW a register" is that divided by the count.
:Logic: the 44,787 combinational cells (logic, repair and hold buffers, tie cells; flat names, but for 12 tie cells named after a register), each given to the unit whose registers it reaches most, walking forward from its outputs through combinational cells to register inputs (D, SI, SE), output ports, macro inputs and clock-gate enables, and counting the distinct registers reached in each unit; a tie is split evenly among the tied units. 2,014 cells (0.475 mW) reach no register: 1,988 of them (those that drive only output ports, macro inputs or clock-gate enables) go by the same rule walking backward, to the unit whose registers drive them most (u_axi 588, u_blkx 412, u_rfetch 270, u_rsmp.u_out 246.5, u_wfetch 234, u_regs 71.5, u_rsmp 70, u_sad.u_seq 52.5, u_est 29.5, u_sad.u_merge 10.5, top level 2.5, u_sad.g_col[3].u_col 1); 26 that no register drives either go to the top level.
:Clock: the 460 cells of the clock tree (the buffers of the core_clk and apb_pclk nets and the macros' clock gates); the power of each goes to the units in proportion to the register clock pins below it, driven directly or through the tree cells further down. Macro clock pins count for none, so the cells with no register below them, the macros' branches and clock gates, form the row "clock tree, macro branches and clock gates".

.. table:: The groups' sums against report.json at level eis_1250, in mW.

   ==========  ========  ======================  ===========  ==========  =====
   group       sum here  figure                  report.json  difference  check
   ==========  ========  ======================  ===========  ==========  =====
   clock tree    8.7355  clock_power_mw               8.7355    +0.0000%  PASS
   registers    22.3528  sequential_power_mw         22.3528    +0.0000%  PASS
   logic         7.0274  combinational_power_mw       7.0274    +0.0000%  PASS
   macros       66.5899  macro_power_mw              66.5899    -0.0000%  PASS
   pads          0.0000  pad_power_mw                 0.0000    +0.0000%  PASS
   all         104.7057  power_mw                   104.7057    +0.0000%  PASS
   ==========  ========  ======================  ===========  ==========  =====

.. table:: Power by unit at level eis_1250, in mW (run 20261221-1909-release-1.1).

   ===========================================  =========  ========  ============  ========  ========  =============
   unit                                         registers  clock mW  registers mW  logic mW  total mW  uW a register
   ===========================================  =========  ========  ============  ========  ========  =============
   u_sad.g_col[0].u_col                               330     0.227         0.784     0.549     1.561          2.377
   u_sad.g_col[1].u_col                               330     0.219         0.778     0.441     1.438          2.357
   u_sad.g_col[2].u_col                               330     0.219         0.778     0.447     1.444          2.358
   u_sad.g_col[3].u_col                               330     0.221         0.780     0.454     1.454          2.363
   u_sad.g_col[4].u_col                               330     0.219         0.773     0.457     1.449          2.343
   u_sad.g_col[5].u_col                               330     0.221         0.775     0.462     1.458          2.349
   u_sad.g_col[6].u_col                               330     0.218         0.771     0.472     1.461          2.338
   u_sad.g_col[7].u_col                               330     0.219         0.773     0.484     1.477          2.343
   u_sad.g_col[8].u_col                               330     0.220         0.774     0.484     1.478          2.346
   u_sad.g_col[9].u_col                               330     0.223         0.779     0.470     1.473          2.361
   u_sad.g_col[10].u_col                              330     0.223         0.776     0.488     1.487          2.352
   u_sad.g_col[11].u_col                              330     0.228         0.776     0.541     1.545          2.353
   u_sad.g_col[*].u_col, sum of the 12 columns       3960     2.659         9.319     5.750    17.727          2.353
   u_sad.u_merge                                      606     0.418         1.085     0.198     1.701          1.790
   u_sad.u_seq                                         96     0.076         0.185     0.049     0.310          1.923
   u_sad, the rest                                    205     0.148         0.496     0.006     0.650          2.419
   u_sad, all                                        4867     3.301        11.084     6.003    20.388          2.277
   u_est                                             2189     1.532         3.373     0.038     4.944          1.541
   u_rsmp.u_slot                                      451     0.308         0.684     0.001     0.993          1.516
   u_rsmp.u_box                                       361     0.254         0.545     0.012     0.811          1.510
   u_rsmp.u_step                                      203     0.146         0.325     0.087     0.558          1.601
   u_rsmp.u_interp                                    258     0.189         0.462     0.136     0.787          1.792
   u_rsmp.u_out                                       213     0.150         0.319     0.044     0.513          1.498
   u_rsmp, the rest                                   136     0.106         0.217     0.011     0.334          1.592
   u_rsmp, all                                       1622     1.153         2.552     0.292     3.997          1.573
   u_regs                                            1751     0.707         1.577     0.018     2.302          0.901
   u_frame                                            542     0.374         0.842     0.002     1.218          1.553
   u_axi                                              937     0.659         1.404     0.284     2.348          1.499
   u_rfetch                                           421     0.298         0.672     0.243     1.214          1.597
   u_wfetch                                           194     0.140         0.301     0.090     0.531          1.553
   u_blkx                                             359     0.252         0.543     0.057     0.852          1.513
   top level (synchronisers, etc.)                      4     0.002         0.004     0.001     0.006          0.875
   clock tree, macro branches and clock gates           0     0.317         0.000     0.000     0.317
   all                                              12886     8.736        22.353     7.027    38.116          1.735
   ===========================================  =========  ========  ============  ========  ========  =============

.. table:: The clock tree by level at eis_1250: cells at each depth below the clock port (level 1 is driven by the port), the register and macro clock pins they drive directly, and their power in mW.

   ========  =====  =====  ======================================  =============  ==========  =====
   clock     level  cells  cell types                              register pins  macro pins     mW
   ========  =====  =====  ======================================  =============  ==========  =====
   apb_pclk      1      1  1 BUFx12f                                           0           0  0.002
   apb_pclk      2      5  5 BUFx12f                                           0           0  0.007
   apb_pclk      3     27  27 BUFx12f                                        820           0  0.042
   core_clk      1      1  1 BUFx16f                                           0           0  0.020
   core_clk      2      7  1 BUFx16f, 6 BUFx2                                  0           0  0.029
   core_clk      3      7  1 BUFx12f, 3 BUFx16f, 3 BUFx2                       0           0  0.087
   core_clk      4      9  3 BUFx12f, 3 BUFx16f, 1 BUFx2, 2 ICGx4              0           0  0.102
   core_clk      5     12  4 BUFx12f, 4 BUFx16f, 1 BUFx2, 3 ICGx4              0           8  0.113
   core_clk      6     15  9 BUFx12f, 5 BUFx16f, 1 BUFx2                       0           9  0.245
   core_clk      7     29  28 BUFx12f, 1 BUFx16f                               0           0  0.913
   core_clk      8    346  345 BUFx12f, 1 ICGx4                            12066           0  7.173
   core_clk      9      1  1 BUFx16f                                           0           1  0.000
   ========  =====  =====  ======================================  =============  ==========  =====
