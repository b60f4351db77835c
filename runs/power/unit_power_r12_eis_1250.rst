Power by unit, release 1.2, level eis_1250
==========================================

Generated file, do not edit: written by ``python3 runs/power/unit_power.py /var/cache/eis-rel12/signoff/eis_1250 --run 20261222-0306-release-1.2 --commit ca5da3b --release 1.2 --out runs/power/unit_power_r12_eis_1250`` (``make -f runs/power/power.mk power-tables``) from the sign-off outputs of run 20261222-0306-release-1.2 (commit ca5da3b), level ``eis_1250`` (apb_pclk 10.000 ns, core_clk 0.800 ns), in /var/cache/eis-rel12/signoff/eis_1250.

:Source: power/instances.tsv of that run: the internal, switching and leakage power of each leaf cell at TT over the bench's workload run (test=workload), with the netlist it was computed on (layout/final.v), the Liberty files that its power step read, the clocks of power/mode.sdc, and the figures of report.json.
:Groups: as sign-off forms them: a cell is clock tree when every output of it is on the clock network, the nets that the clock ports reach through buffers, inverters and the integrated clock gates (CLK to GCLK) up to the register and macro clock pins, so that the clock gates, of registers and of macros, count as clock tree though each holds a latch; otherwise a cell with a flip-flop or latch is a register, a memory is a macro, and every other cell is logic (fill, tap and decap cells have no Liberty and no power). Macros: 1 fakeram7_256x32, 1 fakeram_256x128, 16 fakeram_256x64, their Liberty power plus the macro_mw of signoff/eis_1250.toml at ca5da3b on each, as sign-off adds it; they are outside the table.
:Check: each group's sum against the figure of report.json, within 0.5% or the generator fails; clock tree, registers and logic together: 24.171 mW.
:Registers: the 12,886 flip-flops, each in the unit that is the longest prefix of its hierarchical instance name (the SAD columns are u_sad.g_col[N].u_col; a "rest" row holds what the named sub-units do not: u_rsmp, the rest: u_rsmp.u_addr (136); u_sad, the rest: u_sad's own (205)); the top level holds u_rst_apb (2), u_rst_core (2). "registers mW" is their own power, clock pin included; "uW a register" is that divided by the count. "gated" counts the registers behind one of the 40 register clock gates (their clock pin's net is reached from the gate's GCLK through buffers and inverters) and "gated mW" is their power; "free" counts the others, clocked on every edge of their clock, and "free mW" theirs. The other 6 gates drive only macro clock pins.
:Logic: the 47,271 combinational cells (logic, repair and hold buffers, tie cells; flat names, but for 12 tie cells named after a register), each given to the unit whose registers it reaches most, walking forward from its outputs through combinational cells to register inputs (D, SI, SE), output ports, macro inputs and clock-gate enables, and counting the distinct registers reached in each unit; a tie is split evenly among the tied units. 1,775 cells (0.463 mW) reach no register: 1,748 of them (those that drive only output ports, macro inputs or clock-gate enables) go by the same rule walking backward, to the unit whose registers drive them most (u_axi 576, u_blkx 319, u_rfetch 236, u_wfetch 223.5, u_rsmp.u_out 167.5, u_regs 74.5, u_rsmp 61, u_est 29, u_sad.u_seq 27.5, u_sad.u_merge 6.5, u_frame 6, top level 5, u_rsmp.u_box 5, u_sad 4, u_rsmp.u_interp 3.5, u_rsmp.u_slot 1, u_rsmp.u_step 1, u_sad.g_col[11].u_col 1, u_sad.g_col[3].u_col 1); 27 that no register drives either go to the top level.
:Clock: the 639 cells of the clock tree (the buffers of the core_clk and apb_pclk nets, the register clock gates with the buffers below them, and the macros' clock gates); the power of each goes to the units in proportion to the register clock pins below it, driven directly or through the tree cells further down. Macro clock pins count for none, so the cells with no register below them, the macros' branches and clock gates, form the row "clock tree, macro branches and clock gates".

.. table:: The groups' sums against report.json at level eis_1250, in mW.

   ==========  ========  ======================  ===========  ==========  =====
   group       sum here  figure                  report.json  difference  check
   ==========  ========  ======================  ===========  ==========  =====
   clock tree    5.2659  clock_power_mw               5.2659    +0.0000%  PASS
   registers    11.6402  sequential_power_mw         11.6402    +0.0000%  PASS
   logic         7.2649  combinational_power_mw       7.2649    +0.0000%  PASS
   macros       66.5677  macro_power_mw              66.5677    +0.0000%  PASS
   pads          0.0000  pad_power_mw                 0.0000    +0.0000%  PASS
   all          90.7387  power_mw                    90.7387    +0.0000%  PASS
   ==========  ========  ======================  ===========  ==========  =====

.. table:: Power by unit at level eis_1250, in mW (run 20261222-0306-release-1.2).

   ===========================================  =========  ========  ============  ========  ========  =============  =====  ========  ====  =======
   unit                                         registers  clock mW  registers mW  logic mW  total mW  uW a register  gated  gated mW  free  free mW
   ===========================================  =========  ========  ============  ========  ========  =============  =====  ========  ====  =======
   u_sad.g_col[0].u_col                               330     0.234         0.709     0.612     1.554          2.148    330     0.709     0    0.000
   u_sad.g_col[1].u_col                               330     0.240         0.707     0.552     1.499          2.143    330     0.707     0    0.000
   u_sad.g_col[2].u_col                               330     0.217         0.708     0.493     1.418          2.145    330     0.708     0    0.000
   u_sad.g_col[3].u_col                               330     0.215         0.708     0.478     1.401          2.146    330     0.708     0    0.000
   u_sad.g_col[4].u_col                               330     0.227         0.708     0.473     1.408          2.145    330     0.708     0    0.000
   u_sad.g_col[5].u_col                               330     0.204         0.708     0.471     1.384          2.146    330     0.708     0    0.000
   u_sad.g_col[6].u_col                               330     0.205         0.707     0.480     1.392          2.142    330     0.707     0    0.000
   u_sad.g_col[7].u_col                               330     0.230         0.706     0.494     1.430          2.139    330     0.706     0    0.000
   u_sad.g_col[8].u_col                               330     0.232         0.707     0.473     1.413          2.142    330     0.707     0    0.000
   u_sad.g_col[9].u_col                               330     0.242         0.711     0.468     1.421          2.154    330     0.711     0    0.000
   u_sad.g_col[10].u_col                              330     0.245         0.714     0.470     1.428          2.162    330     0.714     0    0.000
   u_sad.g_col[11].u_col                              330     0.249         0.716     0.574     1.539          2.168    330     0.716     0    0.000
   u_sad.g_col[*].u_col, sum of the 12 columns       3960     2.740         8.507     6.038    17.285          2.148   3960     8.507     0    0.000
   u_sad.u_merge                                      606     0.441         0.780     0.188     1.408          1.287    546     0.673    60    0.107
   u_sad.u_seq                                         96     0.119         0.184     0.040     0.344          1.921      0     0.000    96    0.184
   u_sad, the rest                                    205     0.277         0.435     0.022     0.734          2.124    141     0.338    64    0.097
   u_sad, all                                        4867     3.578         9.907     6.287    19.771          2.036   4647     9.518   220    0.389
   u_est                                             2189     0.227         0.202     0.042     0.471          0.092   2110     0.059    79    0.144
   u_rsmp.u_slot                                      451     0.036         0.034     0.002     0.071          0.076    430     0.002    21    0.033
   u_rsmp.u_box                                       361     0.031         0.026     0.014     0.071          0.071    354     0.008     7    0.018
   u_rsmp.u_step                                      203     0.090         0.156     0.083     0.330          0.769    192     0.138    11    0.019
   u_rsmp.u_interp                                    258     0.091         0.233     0.135     0.459          0.905    251     0.223     7    0.010
   u_rsmp.u_out                                       213     0.091         0.135     0.036     0.262          0.633    202     0.113    11    0.022
   u_rsmp, the rest                                   136     0.094         0.094     0.018     0.206          0.690    134     0.091     2    0.003
   u_rsmp, all                                       1622     0.434         0.678     0.287     1.399          0.418   1563     0.574    59    0.104
   u_regs                                            1751     0.129         0.097     0.010     0.235          0.055   1621     0.022   130    0.074
   u_frame                                            542     0.046         0.029     0.002     0.077          0.054    527     0.006    15    0.024
   u_axi                                              937     0.138         0.264     0.239     0.641          0.282    925     0.244    12    0.020
   u_rfetch                                           421     0.191         0.273     0.231     0.695          0.648    266     0.010   155    0.262
   u_wfetch                                           194     0.108         0.110     0.100     0.318          0.565    130     0.010    64    0.100
   u_blkx                                             359     0.054         0.077     0.067     0.197          0.214    348     0.060    11    0.017
   top level (synchronisers, etc.)                      4     0.016         0.003     0.001     0.020          0.873      0     0.000     4    0.003
   clock tree, macro branches and clock gates           0     0.345         0.000     0.000     0.345                     0     0.000     0    0.000
   all                                              12886     5.266        11.640     7.265    24.171          0.903  12137    10.503   749    1.137
   ===========================================  =========  ========  ============  ========  ========  =============  =====  ========  ====  =======

.. table:: The register clock gates at eis_1250: the registers behind each and their power, the tree cells below each (between its GCLK and the register clock pins) and theirs, and the gate's own power, in mW.

   ====================================  =======  =========  ============  ==========  =======  =======
   gate                                  cell     registers  registers mW  tree cells  tree mW  gate mW
   ====================================  =======  =========  ============  ==========  =======  =======
   u_axi.u_cg_rdata.u_icg                ICGx1          264         0.101          11    0.020    0.001
   u_axi.u_cg_table.u_icg                ICGx1          661         0.143          22    0.071    0.002
   u_blkx.u_cg_pipe.u_icg                ICGx2          348         0.060          21    0.034    0.001
   u_est.u_acc.u_cg_sum.u_icg            ICGx1          181         0.006           8    0.004    0.001
   u_est.u_cg_rec.u_icg                  ICGx1          608         0.002          20    0.002    0.001
   u_est.u_div.u_cg_div.u_icg            ICGx1          115         0.004           6    0.003    0.001
   u_est.u_mul.u_cg_mul.u_icg            ICGx1          187         0.007           8    0.004    0.001
   u_est.u_pass.u_cg_pass.u_icg          ICGx1          186         0.007           7    0.004    0.001
   u_est.u_rf.u_cg_rf.u_icg              ICGx1          640         0.022          21    0.011    0.001
   u_est.u_seq.u_cg_seq.u_icg            ICGx1          193         0.010           9    0.005    0.001
   u_frame.u_cg_rec.u_icg                ICGx1          395         0.001          20    0.002    0.001
   u_frame.u_cg_stat.u_icg               ICGx1          132         0.005           6    0.003    0.001
   u_regs.u_cg_cfg.u_icg                 ICGx1          396         0.001          12    0.001    0.001
   u_regs.u_cg_est.u_icg                 ICGx2          191         0.001           7    0.001    0.001
   u_regs.u_cg_shadow.u_icg              ICGx8DC        422         0.002          12    0.001    0.000
   u_regs.u_cg_snap.u_icg                ICGx1          306         0.012          11    0.004    0.001
   u_regs.u_cg_snap_p.u_icg              ICGx8DC        306         0.007          10    0.004    0.000
   u_rfetch.u_req.u_cg_req.u_icg         ICGx1          266         0.010          13    0.007    0.001
   u_rsmp.u_addr.u_cg_addr.u_icg         ICGx1          134         0.091          15    0.083    0.002
   u_rsmp.u_box.u_cg_box.u_icg           ICGx1          354         0.008          15    0.005    0.001
   u_rsmp.u_interp.u_cg_interp.u_icg     ICGx1          251         0.223           8    0.067    0.002
   u_rsmp.u_out.u_cg_out.u_icg           ICGx1          202         0.113           8    0.060    0.002
   u_rsmp.u_slot.u_cg_slot.u_icg         ICGx2          430         0.002          20    0.002    0.001
   u_rsmp.u_step.u_cg_step.u_icg         ICGx1          192         0.138           8    0.065    0.002
   u_sad.g_col[0].u_col.u_cg_col.u_icg   ICGx1          330         0.709          11    0.219    0.003
   u_sad.g_col[10].u_col.u_cg_col.u_icg  ICGx1          330         0.714          12    0.234    0.003
   u_sad.g_col[11].u_col.u_cg_col.u_icg  ICGx1          330         0.716          12    0.238    0.003
   u_sad.g_col[1].u_col.u_cg_col.u_icg   ICGx1          330         0.707          12    0.229    0.003
   u_sad.g_col[2].u_col.u_cg_col.u_icg   ICGx1          330         0.708          10    0.206    0.003
   u_sad.g_col[3].u_col.u_cg_col.u_icg   ICGx1          330         0.708          10    0.205    0.003
   u_sad.g_col[4].u_col.u_cg_col.u_icg   ICGx1          330         0.708          11    0.216    0.003
   u_sad.g_col[5].u_col.u_cg_col.u_icg   ICGx1          330         0.708           9    0.194    0.003
   u_sad.g_col[6].u_col.u_cg_col.u_icg   ICGx1          330         0.707           9    0.195    0.003
   u_sad.g_col[7].u_col.u_cg_col.u_icg   ICGx1          330         0.706          11    0.219    0.003
   u_sad.g_col[8].u_col.u_cg_col.u_icg   ICGx1          330         0.707          11    0.221    0.003
   u_sad.g_col[9].u_col.u_cg_col.u_icg   ICGx1          330         0.711          12    0.231    0.003
   u_sad.u_cg_pipe.u_icg                 ICGx1          141         0.338          12    0.174    0.004
   u_sad.u_merge.u_cg_res.u_icg          ICGx1           96         0.000           8    0.001    0.001
   u_sad.u_merge.u_cg_scan.u_icg         ICGx1          450         0.673          18    0.284    0.003
   u_wfetch.u_cg_wfetch.u_icg            ICGx1          130         0.010           7    0.006    0.001
   ====================================  =======  =========  ============  ==========  =======  =======

.. table:: The clock tree by level at eis_1250: cells at each depth below the clock port (level 1 is driven by the port), the register and macro clock pins they drive directly, and their power in mW.

   ========  =====  =====  ========================================================  =============  ==========  =====
   clock     level  cells  cell types                                                register pins  macro pins     mW
   ========  =====  =====  ========================================================  =============  ==========  =====
   apb_pclk      1      1  1 BUFx12f                                                             0           0  0.002
   apb_pclk      2      4  3 BUFx12f, 1 ICGx8DC                                                  0           0  0.003
   apb_pclk      3      4  3 BUFx12f, 1 ICGx8DC                                                  0           0  0.002
   apb_pclk      4      5  3 BUFx12f, 2 BUFx16f                                                  0           0  0.004
   apb_pclk      5     23  23 BUFx12f                                                          728           0  0.009
   apb_pclk      6      8  8 BUFx12f                                                            92           0  0.009
   core_clk      1      1  1 BUFx16f                                                             0           0  0.023
   core_clk      2      7  1 BUFx16f, 6 BUFx2                                                    0           0  0.033
   core_clk      3      7  1 BUFx12f, 2 BUFx16f, 4 BUFx2                                         0           0  0.083
   core_clk      4     10  4 BUFx12f, 4 BUFx16f, 1 BUFx2, 1 ICGx4                                0           0  0.197
   core_clk      5     24  9 BUFx12f, 2 BUFx16f, 1 BUFx2, 6 ICGx1, 2 ICGx2, 4 ICGx4              0           4  0.231
   core_clk      6     47  7 BUFx12f, 11 BUFx16f, 1 BUFx2, 27 ICGx1, 1 ICGx2                     0          13  0.278
   core_clk      7     66  40 BUFx12f, 24 BUFx16f, 2 ICGx1                                       0           0  0.653
   core_clk      8    386  385 BUFx12f, 1 ICGx4                                              10972           0  3.439
   core_clk      9     46  45 BUFx12f, 1 BUFx16f                                              1094           1  0.301
   ========  =====  =====  ========================================================  =============  ==========  =====
