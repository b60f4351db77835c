Power by unit, release 1.2, level eis
=====================================

Generated file, do not edit: written by ``python3 runs/power/unit_power.py /var/cache/eis-rel12/signoff/eis --run 20261222-0306-release-1.2 --commit ca5da3b --release 1.2 --out runs/power/unit_power_r12_eis`` (``make -f runs/power/power.mk power-tables``) from the sign-off outputs of run 20261222-0306-release-1.2 (commit ca5da3b), level ``eis`` (apb_pclk 10.000 ns, core_clk 0.888 ns), in /var/cache/eis-rel12/signoff/eis.

:Source: power/instances.tsv of that run: the internal, switching and leakage power of each leaf cell at TT over the bench's workload run (test=workload), with the netlist it was computed on (layout/final.v), the Liberty files that its power step read, the clocks of power/mode.sdc, and the figures of report.json.
:Groups: as sign-off forms them: a cell is clock tree when every output of it is on the clock network, the nets that the clock ports reach through buffers, inverters and the integrated clock gates (CLK to GCLK) up to the register and macro clock pins, so that the clock gates, of registers and of macros, count as clock tree though each holds a latch; otherwise a cell with a flip-flop or latch is a register, a memory is a macro, and every other cell is logic (fill, tap and decap cells have no Liberty and no power). Macros: 1 fakeram7_256x32, 1 fakeram_256x128, 16 fakeram_256x64, their Liberty power plus the macro_mw of signoff/eis.toml at ca5da3b on each, as sign-off adds it; they are outside the table.
:Check: each group's sum against the figure of report.json, within 0.5% or the generator fails; clock tree, registers and logic together: 21.808 mW.
:Registers: the 12,886 flip-flops, each in the unit that is the longest prefix of its hierarchical instance name (the SAD columns are u_sad.g_col[N].u_col; a "rest" row holds what the named sub-units do not: u_rsmp, the rest: u_rsmp.u_addr (136); u_sad, the rest: u_sad's own (205)); the top level holds u_rst_apb (2), u_rst_core (2). "registers mW" is their own power, clock pin included; "uW a register" is that divided by the count. "gated" counts the registers behind one of the 40 register clock gates (their clock pin's net is reached from the gate's GCLK through buffers and inverters) and "gated mW" is their power; "free" counts the others, clocked on every edge of their clock, and "free mW" theirs. The other 6 gates drive only macro clock pins.
:Logic: the 47,271 combinational cells (logic, repair and hold buffers, tie cells; flat names, but for 12 tie cells named after a register), each given to the unit whose registers it reaches most, walking forward from its outputs through combinational cells to register inputs (D, SI, SE), output ports, macro inputs and clock-gate enables, and counting the distinct registers reached in each unit; a tie is split evenly among the tied units. 1,775 cells (0.417 mW) reach no register: 1,748 of them (those that drive only output ports, macro inputs or clock-gate enables) go by the same rule walking backward, to the unit whose registers drive them most (u_axi 576, u_blkx 319, u_rfetch 236, u_wfetch 223.5, u_rsmp.u_out 167.5, u_regs 74.5, u_rsmp 61, u_est 29, u_sad.u_seq 27.5, u_sad.u_merge 6.5, u_frame 6, top level 5, u_rsmp.u_box 5, u_sad 4, u_rsmp.u_interp 3.5, u_rsmp.u_slot 1, u_rsmp.u_step 1, u_sad.g_col[11].u_col 1, u_sad.g_col[3].u_col 1); 27 that no register drives either go to the top level.
:Clock: the 639 cells of the clock tree (the buffers of the core_clk and apb_pclk nets, the register clock gates with the buffers below them, and the macros' clock gates); the power of each goes to the units in proportion to the register clock pins below it, driven directly or through the tree cells further down. Macro clock pins count for none, so the cells with no register below them, the macros' branches and clock gates, form the row "clock tree, macro branches and clock gates".

.. table:: The groups' sums against report.json at level eis, in mW.

   ==========  ========  ======================  ===========  ==========  =====
   group       sum here  figure                  report.json  difference  check
   ==========  ========  ======================  ===========  ==========  =====
   clock tree    4.7524  clock_power_mw               4.7524    +0.0000%  PASS
   registers    10.4988  sequential_power_mw         10.4988    +0.0000%  PASS
   logic         6.5569  combinational_power_mw       6.5569    +0.0000%  PASS
   macros       59.9794  macro_power_mw              59.9794    +0.0000%  PASS
   pads          0.0000  pad_power_mw                 0.0000    +0.0000%  PASS
   all          81.7875  power_mw                    81.7875    +0.0000%  PASS
   ==========  ========  ======================  ===========  ==========  =====

.. table:: Power by unit at level eis, in mW (run 20261222-0306-release-1.2).

   ===========================================  =========  ========  ============  ========  ========  =============  =====  ========  ====  =======
   unit                                         registers  clock mW  registers mW  logic mW  total mW  uW a register  gated  gated mW  free  free mW
   ===========================================  =========  ========  ============  ========  ========  =============  =====  ========  ====  =======
   u_sad.g_col[0].u_col                               330     0.211         0.639     0.552     1.401          1.936    330     0.639     0    0.000
   u_sad.g_col[1].u_col                               330     0.216         0.638     0.498     1.352          1.932    330     0.638     0    0.000
   u_sad.g_col[2].u_col                               330     0.196         0.638     0.445     1.278          1.933    330     0.638     0    0.000
   u_sad.g_col[3].u_col                               330     0.194         0.638     0.431     1.263          1.934    330     0.638     0    0.000
   u_sad.g_col[4].u_col                               330     0.205         0.638     0.426     1.269          1.934    330     0.638     0    0.000
   u_sad.g_col[5].u_col                               330     0.184         0.638     0.425     1.247          1.934    330     0.638     0    0.000
   u_sad.g_col[6].u_col                               330     0.185         0.637     0.433     1.255          1.931    330     0.637     0    0.000
   u_sad.g_col[7].u_col                               330     0.207         0.636     0.445     1.289          1.928    330     0.636     0    0.000
   u_sad.g_col[8].u_col                               330     0.209         0.637     0.427     1.273          1.931    330     0.637     0    0.000
   u_sad.g_col[9].u_col                               330     0.218         0.641     0.422     1.281          1.942    330     0.641     0    0.000
   u_sad.g_col[10].u_col                              330     0.221         0.643     0.424     1.288          1.949    330     0.643     0    0.000
   u_sad.g_col[11].u_col                              330     0.224         0.645     0.518     1.387          1.955    330     0.645     0    0.000
   u_sad.g_col[*].u_col, sum of the 12 columns       3960     2.471         7.669     5.444    15.584          1.937   3960     7.669     0    0.000
   u_sad.u_merge                                      606     0.398         0.703     0.169     1.270          1.160    546     0.607    60    0.096
   u_sad.u_seq                                         96     0.107         0.166     0.036     0.310          1.731      0     0.000    96    0.166
   u_sad, the rest                                    205     0.250         0.393     0.019     0.662          1.915    141     0.305    64    0.088
   u_sad, all                                        4867     3.226         8.931     5.669    17.825          1.835   4647     8.581   220    0.350
   u_est                                             2189     0.206         0.183     0.041     0.430          0.084   2110     0.054    79    0.130
   u_rsmp.u_slot                                      451     0.032         0.031     0.002     0.065          0.069    430     0.002    21    0.029
   u_rsmp.u_box                                       361     0.028         0.023     0.013     0.065          0.065    354     0.007     7    0.016
   u_rsmp.u_step                                      203     0.081         0.141     0.075     0.297          0.693    192     0.124    11    0.017
   u_rsmp.u_interp                                    258     0.082         0.210     0.122     0.414          0.816    251     0.201     7    0.009
   u_rsmp.u_out                                       213     0.082         0.122     0.032     0.236          0.571    202     0.102    11    0.020
   u_rsmp, the rest                                   136     0.085         0.085     0.016     0.186          0.622    134     0.082     2    0.003
   u_rsmp, all                                       1622     0.391         0.612     0.260     1.263          0.377   1563     0.518    59    0.094
   u_regs                                            1751     0.119         0.091     0.010     0.220          0.052   1621     0.022   130    0.068
   u_frame                                            542     0.042         0.027     0.002     0.070          0.049    527     0.005    15    0.021
   u_axi                                              937     0.125         0.238     0.216     0.578          0.254    925     0.220    12    0.018
   u_rfetch                                           421     0.172         0.246     0.209     0.627          0.584    266     0.010   155    0.236
   u_wfetch                                           194     0.098         0.099     0.090     0.287          0.510    130     0.009    64    0.090
   u_blkx                                             359     0.048         0.069     0.060     0.178          0.193    348     0.054    11    0.015
   top level (synchronisers, etc.)                      4     0.015         0.003     0.001     0.019          0.793      0     0.000     4    0.003
   clock tree, macro branches and clock gates           0     0.311         0.000     0.000     0.311                     0     0.000     0    0.000
   all                                              12886     4.752        10.499     6.557    21.808          0.815  12137     9.473   749    1.026
   ===========================================  =========  ========  ============  ========  ========  =============  =====  ========  ====  =======

.. table:: The register clock gates at eis: the registers behind each and their power, the tree cells below each (between its GCLK and the register clock pins) and theirs, and the gate's own power, in mW.

   ====================================  =======  =========  ============  ==========  =======  =======
   gate                                  cell     registers  registers mW  tree cells  tree mW  gate mW
   ====================================  =======  =========  ============  ==========  =======  =======
   u_axi.u_cg_rdata.u_icg                ICGx1          264         0.091          11    0.018    0.001
   u_axi.u_cg_table.u_icg                ICGx1          661         0.129          22    0.064    0.002
   u_blkx.u_cg_pipe.u_icg                ICGx2          348         0.054          21    0.031    0.001
   u_est.u_acc.u_cg_sum.u_icg            ICGx1          181         0.006           8    0.004    0.001
   u_est.u_cg_rec.u_icg                  ICGx1          608         0.002          20    0.002    0.001
   u_est.u_div.u_cg_div.u_icg            ICGx1          115         0.004           6    0.002    0.001
   u_est.u_mul.u_cg_mul.u_icg            ICGx1          187         0.007           8    0.004    0.001
   u_est.u_pass.u_cg_pass.u_icg          ICGx1          186         0.006           7    0.004    0.001
   u_est.u_rf.u_cg_rf.u_icg              ICGx1          640         0.020          21    0.010    0.001
   u_est.u_seq.u_cg_seq.u_icg            ICGx1          193         0.009           9    0.004    0.001
   u_frame.u_cg_rec.u_icg                ICGx1          395         0.001          20    0.002    0.001
   u_frame.u_cg_stat.u_icg               ICGx1          132         0.004           6    0.003    0.001
   u_regs.u_cg_cfg.u_icg                 ICGx1          396         0.001          12    0.001    0.001
   u_regs.u_cg_est.u_icg                 ICGx2          191         0.001           7    0.001    0.001
   u_regs.u_cg_shadow.u_icg              ICGx8DC        422         0.001          12    0.001    0.000
   u_regs.u_cg_snap.u_icg                ICGx1          306         0.012          11    0.004    0.001
   u_regs.u_cg_snap_p.u_icg              ICGx8DC        306         0.007          10    0.004    0.000
   u_rfetch.u_req.u_cg_req.u_icg         ICGx1          266         0.010          13    0.006    0.001
   u_rsmp.u_addr.u_cg_addr.u_icg         ICGx1          134         0.082          15    0.075    0.002
   u_rsmp.u_box.u_cg_box.u_icg           ICGx1          354         0.007          15    0.004    0.001
   u_rsmp.u_interp.u_cg_interp.u_icg     ICGx1          251         0.201           8    0.060    0.002
   u_rsmp.u_out.u_cg_out.u_icg           ICGx1          202         0.102           8    0.054    0.002
   u_rsmp.u_slot.u_cg_slot.u_icg         ICGx2          430         0.002          20    0.002    0.001
   u_rsmp.u_step.u_cg_step.u_icg         ICGx1          192         0.124           8    0.059    0.002
   u_sad.g_col[0].u_col.u_cg_col.u_icg   ICGx1          330         0.639          11    0.197    0.003
   u_sad.g_col[10].u_col.u_cg_col.u_icg  ICGx1          330         0.643          12    0.211    0.003
   u_sad.g_col[11].u_col.u_cg_col.u_icg  ICGx1          330         0.645          12    0.215    0.003
   u_sad.g_col[1].u_col.u_cg_col.u_icg   ICGx1          330         0.638          12    0.207    0.003
   u_sad.g_col[2].u_col.u_cg_col.u_icg   ICGx1          330         0.638          10    0.186    0.003
   u_sad.g_col[3].u_col.u_cg_col.u_icg   ICGx1          330         0.638          10    0.184    0.003
   u_sad.g_col[4].u_col.u_cg_col.u_icg   ICGx1          330         0.638          11    0.195    0.003
   u_sad.g_col[5].u_col.u_cg_col.u_icg   ICGx1          330         0.638           9    0.175    0.003
   u_sad.g_col[6].u_col.u_cg_col.u_icg   ICGx1          330         0.637           9    0.175    0.003
   u_sad.g_col[7].u_col.u_cg_col.u_icg   ICGx1          330         0.636          11    0.198    0.003
   u_sad.g_col[8].u_col.u_cg_col.u_icg   ICGx1          330         0.637          11    0.199    0.003
   u_sad.g_col[9].u_col.u_cg_col.u_icg   ICGx1          330         0.641          12    0.208    0.003
   u_sad.u_cg_pipe.u_icg                 ICGx1          141         0.305          12    0.157    0.003
   u_sad.u_merge.u_cg_res.u_icg          ICGx1           96         0.000           8    0.001    0.001
   u_sad.u_merge.u_cg_scan.u_icg         ICGx1          450         0.607          18    0.256    0.003
   u_wfetch.u_cg_wfetch.u_icg            ICGx1          130         0.009           7    0.006    0.001
   ====================================  =======  =========  ============  ==========  =======  =======

.. table:: The clock tree by level at eis: cells at each depth below the clock port (level 1 is driven by the port), the register and macro clock pins they drive directly, and their power in mW.

   ========  =====  =====  ========================================================  =============  ==========  =====
   clock     level  cells  cell types                                                register pins  macro pins     mW
   ========  =====  =====  ========================================================  =============  ==========  =====
   apb_pclk      1      1  1 BUFx12f                                                             0           0  0.002
   apb_pclk      2      4  3 BUFx12f, 1 ICGx8DC                                                  0           0  0.003
   apb_pclk      3      4  3 BUFx12f, 1 ICGx8DC                                                  0           0  0.002
   apb_pclk      4      5  3 BUFx12f, 2 BUFx16f                                                  0           0  0.004
   apb_pclk      5     23  23 BUFx12f                                                          728           0  0.009
   apb_pclk      6      8  8 BUFx12f                                                            92           0  0.009
   core_clk      1      1  1 BUFx16f                                                             0           0  0.021
   core_clk      2      7  1 BUFx16f, 6 BUFx2                                                    0           0  0.030
   core_clk      3      7  1 BUFx12f, 2 BUFx16f, 4 BUFx2                                         0           0  0.075
   core_clk      4     10  4 BUFx12f, 4 BUFx16f, 1 BUFx2, 1 ICGx4                                0           0  0.178
   core_clk      5     24  9 BUFx12f, 2 BUFx16f, 1 BUFx2, 6 ICGx1, 2 ICGx2, 4 ICGx4              0           4  0.208
   core_clk      6     47  7 BUFx12f, 11 BUFx16f, 1 BUFx2, 27 ICGx1, 1 ICGx2                     0          13  0.251
   core_clk      7     66  40 BUFx12f, 24 BUFx16f, 2 ICGx1                                       0           0  0.589
   core_clk      8    386  385 BUFx12f, 1 ICGx4                                              10972           0  3.102
   core_clk      9     46  45 BUFx12f, 1 BUFx16f                                              1094           1  0.271
   ========  =====  =====  ========================================================  =============  ==========  =====
