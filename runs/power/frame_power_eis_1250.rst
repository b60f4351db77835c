Estimate of the power over a whole 4K60 frame, level eis_1250
=============================================================

Generated file, do not edit: written by ``python3 runs/power/frame_power.py /var/cache/eis-rel12/signoff/eis_1250 --run 20261222-0306-release-1.2 --commit ca5da3b --workload-run 'run 20261222-0225-power-duty-gated, commit eeccbb2' --fullframe-run 'the full-frame case on the probed RTL of commit eeccbb2 at 0.800 ns (run 20261222-0328-fullframe-duty-1250)' --note 'At 1.25 GHz the case still sends a frame every 18,750,000 cycles, 10% more often than the 20,833,333 cycles of the 4K60 period at that clock, so the duties and the estimate are those of 66.7 frames a second, a little above the 60 of 4K60.' --workload /var/cache/eis-m12d/power_duty/workload_eis_1250.log --fullframe /var/cache/eis-duty/fullframe_gated_eis_1250.log --out runs/power/frame_power_eis_1250`` (``make -f runs/power/power.mk power-frame``) from the sign-off outputs of run 20261222-0306-release-1.2 (commit ca5da3b), level ``eis_1250`` (core_clk 0.800 ns), in /var/cache/eis-rel12/signoff/eis_1250, and the duty logs /var/cache/eis-m12d/power_duty/workload_eis_1250.log (workload: run 20261222-0225-power-duty-gated, commit eeccbb2) and /var/cache/eis-duty/fullframe_gated_eis_1250.log (full frame: the full-frame case on the probed RTL of commit eeccbb2 at 0.800 ns (run 20261222-0328-fullframe-duty-1250)).

This is an estimate, not a sign-off figure: sign-off measures the power over the bench's workload run only (report.json: cell_power_mw 24.171 mW, macro_power_mw 66.568 mW), and this scales that run's power of each cell by the duty that the full-frame run counts on the same RTL. At 1.25 GHz the case still sends a frame every 18,750,000 cycles, 10% more often than the 20,833,333 cycles of the 4K60 period at that clock, so the duties and the estimate are those of 66.7 frames a second, a little above the 60 of 4K60.

:Method: each cell's power in power/instances.tsv (TT, the workload run) is split into leakage, kept, and internal plus switching power, which scales. The registers behind a register clock gate and the clock-tree cells between its GCLK and their clock pins scale by the gate's open duty in the full-frame run over that in the workload run (a gate's duty: its gated clock's edges over its source clock's, core_clk or apb_pclk). The SAD columns' logic (the 11,476 combinational cells that runs/power/unit_power.py gives to the columns, a shared cell by the columns' share) scales by the array's busy duty, ``u_sad.u_seq.act`` high at 224,640 of 261,618 edges in the workload run and 7,188,480 of 58,896,362 in the full-frame run. The rest is kept as in the workload run: the free registers, the tree above the gates, the gates themselves and the macros' branches (clocked on every edge in both runs), and all other logic, whose data activity the duty logs do not count.
:Macros: at the requirements' figures for IR analysis (3, 4 and 2 mW at 1.125 GHz, scaled with the clock), 1 fakeram7_256x32 at 2.22 mW, 1 fakeram_256x128 at 4.44 mW, 16 fakeram_256x64 at 3.33 mW: 59.94 mW, in place of the macro views' power over the workload. The macros' own clock gates have GATE lines but no counted bank behind them, so the logs give no macro access duty to scale by.
:Runs: the workload run is the bench's ``+test=workload``; the full-frame run is the case of ``make fullframe`` (two whole 3840 x 2160 output frames). Both ran on the RTL as Yosys elaborates it; on that elaboration the encoder beats differ from the model (a known misreading of a part-select of eis_rsmp_out), so the runs' beat checks fail and only their counts are used. The full-frame run lasts 58,896,362 cycles: ISP frames 0 to 2 sent as fast as the block takes them as it starts (3,584,598 cycles, 6.1% of the run), then one frame every 18,750,000 cycles (the 4K60 frame period at 1.125 GHz) with two whole output frames; its counts cover the whole run, the start included.
:Leaves out: the data activity of logic outside the SAD columns and of the free registers in the full frame (the resampler's and the fetch units' logic work more of the frame than in the workload); the start of the full-frame run in its duty; glitch and wire power that do not follow the duty; the macros' access duty.

.. table:: The estimate at level eis_1250, in mW: each part's power in the workload run (sign-off's figures) and over a 4K60 frame (estimated).

   ============================================================  ============  =====================  ===========  ========
   part                                                          size          scaled by              workload mW  frame mW
   ============================================================  ============  =====================  ===========  ========
   registers and tree below the register clock gates             40 gates      open duty                   14.035     2.991
   SAD columns' logic                                            11,476 cells  busy 0.8587 to 0.1221        6.038     0.870
   free registers                                                749 cells     kept                         1.137     1.137
   clock tree above the gates, the gates and the macro branches  166 cells     kept                         1.734     1.734
   other logic                                                   35,795 cells  kept                         1.227     1.227
   standard cells                                                                                          24.171     7.959
   macros (the requirements' figures)                            18 macros     figures                     66.568    59.940
   block                                                                                                   90.739    67.899
   ============================================================  ============  =====================  ===========  ========

.. table:: The register clock gates at level eis_1250: registers and tree cells behind each, the open duty in the workload and the full-frame run, and their power (registers and tree, leakage included) in mW.

   ==============================  ========  =========  ==========  =============  ==========  ===========  ========
   gated clock                     source    registers  tree cells  duty workload  duty frame  workload mW  frame mW
   ==============================  ========  =========  ==========  =============  ==========  ===========  ========
   u_axi.gclk_rdata                core_clk        264          11         0.0830      0.0306        0.121     0.046
   u_axi.gclk_table                core_clk        661          22         0.1438      0.0667        0.214     0.101
   u_blkx.gclk_pipe                core_clk        348          21         0.0825      0.0080        0.094     0.011
   u_est.gclk_rec                  core_clk        608          20         0.0002      0.0000        0.004     0.004
   u_est.u_acc.gclk_sum            core_clk        181           8         0.0209      0.0001        0.010     0.001
   u_est.u_div.gclk_div            core_clk        115           6         0.0208      0.0001        0.007     0.001
   u_est.u_mul.gclk_mul            core_clk        187           8         0.0208      0.0001        0.011     0.002
   u_est.u_pass.gclk_pass          core_clk        186           7         0.0208      0.0001        0.010     0.001
   u_est.u_rf.gclk_rf              core_clk        640          21         0.0208      0.0001        0.033     0.004
   u_est.u_seq.gclk_seq            core_clk        193           9         0.0208      0.0001        0.014     0.003
   u_frame.gclk_rec                core_clk        395          20         0.0000      0.0000        0.003     0.003
   u_frame.gclk_stat               core_clk        132           6         0.0209      0.0001        0.008     0.001
   u_regs.gclk_cfg                 core_clk        396          12         0.0000      0.0000        0.002     0.002
   u_regs.gclk_est                 core_clk        191           7         0.0002      0.0000        0.001     0.001
   u_regs.gclk_shadow              apb_pclk        422          12         0.0059      0.0000        0.003     0.002
   u_regs.gclk_snap                core_clk        306          11         0.0133      0.0133        0.016     0.016
   u_regs.gclk_snap_p              apb_pclk        306          10         0.1669      0.1667        0.011     0.011
   u_rfetch.u_req.gclk_req         core_clk        266          13         0.0214      0.0173        0.017     0.014
   u_rsmp.u_addr.gclk_addr         core_clk        134          15         0.3700      0.4226        0.174     0.199
   u_rsmp.u_box.gclk_box           core_clk        354          15         0.0116      0.0132        0.013     0.014
   u_rsmp.u_interp.gclk_interp     core_clk        251           8         0.3703      0.4226        0.290     0.331
   u_rsmp.u_out.gclk_out           core_clk        202           8         0.3700      0.4226        0.173     0.198
   u_rsmp.u_slot.gclk_slot         core_clk        430          20         0.0000      0.0000        0.003     0.003
   u_rsmp.u_step.gclk_step         core_clk        192           8         0.4020      0.4227        0.203     0.213
   u_sad.g_col[0].u_col.gclk_col   core_clk        330          11         0.8588      0.1221        0.927     0.133
   u_sad.g_col[10].u_col.gclk_col  core_clk        330          12         0.8588      0.1221        0.948     0.136
   u_sad.g_col[11].u_col.gclk_col  core_clk        330          12         0.8588      0.1221        0.954     0.137
   u_sad.g_col[1].u_col.gclk_col   core_clk        330          12         0.8588      0.1221        0.937     0.134
   u_sad.g_col[2].u_col.gclk_col   core_clk        330          10         0.8588      0.1221        0.914     0.131
   u_sad.g_col[3].u_col.gclk_col   core_clk        330          10         0.8588      0.1221        0.913     0.131
   u_sad.g_col[4].u_col.gclk_col   core_clk        330          11         0.8588      0.1221        0.924     0.133
   u_sad.g_col[5].u_col.gclk_col   core_clk        330           9         0.8588      0.1221        0.902     0.129
   u_sad.g_col[6].u_col.gclk_col   core_clk        330           9         0.8588      0.1221        0.902     0.129
   u_sad.g_col[7].u_col.gclk_col   core_clk        330          11         0.8588      0.1221        0.925     0.133
   u_sad.g_col[8].u_col.gclk_col   core_clk        330          11         0.8588      0.1221        0.928     0.133
   u_sad.g_col[9].u_col.gclk_col   core_clk        330          12         0.8588      0.1221        0.942     0.135
   u_sad.gclk_pipe                 core_clk        141          12         0.8588      0.1221        0.512     0.074
   u_sad.u_merge.gclk_res          core_clk         96           8         0.0003      0.0000        0.001     0.001
   u_sad.u_merge.gclk_scan         core_clk        450          18         0.7424      0.1055        0.956     0.138
   u_wfetch.gclk_wfetch            core_clk        130           7         0.0443      0.0052        0.016     0.003
   all 40 register clock gates                   12137         473                                  14.035     2.991
   ==============================  ========  =========  ==========  =============  ==========  ===========  ========
