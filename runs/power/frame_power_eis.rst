Estimate of the power over a whole 4K60 frame, level eis
========================================================

Generated file, do not edit: written by ``python3 runs/power/frame_power.py /var/cache/eis-rel12/signoff/eis --run 20261222-0306-release-1.2 --commit ca5da3b --workload-run 'run 20261222-0225-power-duty-gated, commit eeccbb2' --fullframe-run 'the full-frame case on the probed RTL of commit eeccbb2 at 0.888 ns (run 20261222-0301-fullframe-duty)' --note 'At 1.125 GHz the case sends a frame every 18,750,000 cycles, the 4K60 period.' --workload /var/cache/eis-m12d/power_duty/workload_eis.log --fullframe /var/cache/eis-duty/fullframe_gated_eis.log --out runs/power/frame_power_eis`` (``make -f runs/power/power.mk power-frame``) from the sign-off outputs of run 20261222-0306-release-1.2 (commit ca5da3b), level ``eis`` (core_clk 0.888 ns), in /var/cache/eis-rel12/signoff/eis, and the duty logs /var/cache/eis-m12d/power_duty/workload_eis.log (workload: run 20261222-0225-power-duty-gated, commit eeccbb2) and /var/cache/eis-duty/fullframe_gated_eis.log (full frame: the full-frame case on the probed RTL of commit eeccbb2 at 0.888 ns (run 20261222-0301-fullframe-duty)).

This is an estimate, not a sign-off figure: sign-off measures the power over the bench's workload run only (report.json: cell_power_mw 21.808 mW, macro_power_mw 59.979 mW), and this scales that run's power of each cell by the duty that the full-frame run counts on the same RTL. At 1.125 GHz the case sends a frame every 18,750,000 cycles, the 4K60 period.

:Method: each cell's power in power/instances.tsv (TT, the workload run) is split into leakage, kept, and internal plus switching power, which scales. The registers behind a register clock gate and the clock-tree cells between its GCLK and their clock pins scale by the gate's open duty in the full-frame run over that in the workload run (a gate's duty: its gated clock's edges over its source clock's, core_clk or apb_pclk). The SAD columns' logic (the 11,476 combinational cells that runs/power/unit_power.py gives to the columns, a shared cell by the columns' share) scales by the array's busy duty, ``u_sad.u_seq.act`` high at 224,640 of 261,467 edges in the workload run and 7,188,480 of 58,896,182 in the full-frame run. The rest is kept as in the workload run: the free registers, the tree above the gates, the gates themselves and the macros' branches (clocked on every edge in both runs), and all other logic, whose data activity the duty logs do not count.
:Macros: at the requirements' figures for IR analysis (3, 4 and 2 mW at 1.125 GHz, scaled with the clock), 1 fakeram7_256x32 at 2 mW, 1 fakeram_256x128 at 4 mW, 16 fakeram_256x64 at 3 mW: 54 mW, in place of the macro views' power over the workload. The macros' own clock gates have GATE lines but no counted bank behind them, so the logs give no macro access duty to scale by.
:Runs: the workload run is the bench's ``+test=workload``; the full-frame run is the case of ``make fullframe`` (two whole 3840 x 2160 output frames). Both ran on the RTL as Yosys elaborates it; on that elaboration the encoder beats differ from the model (a known misreading of a part-select of eis_rsmp_out), so the runs' beat checks fail and only their counts are used. The full-frame run lasts 58,896,182 cycles: ISP frames 0 to 2 sent as fast as the block takes them as it starts (3,584,486 cycles, 6.1% of the run), then one frame every 18,750,000 cycles (the 4K60 frame period at 1.125 GHz) with two whole output frames; its counts cover the whole run, the start included.
:Leaves out: the data activity of logic outside the SAD columns and of the free registers in the full frame (the resampler's and the fetch units' logic work more of the frame than in the workload); the start of the full-frame run in its duty; glitch and wire power that do not follow the duty; the macros' access duty.

.. table:: The estimate at level eis, in mW: each part's power in the workload run (sign-off's figures) and over a 4K60 frame (estimated).

   ============================================================  ============  =====================  ===========  ========
   part                                                          size          scaled by              workload mW  frame mW
   ============================================================  ============  =====================  ===========  ========
   registers and tree below the register clock gates             40 gates      open duty                   12.660     2.704
   SAD columns' logic                                            11,476 cells  busy 0.8592 to 0.1221        5.444     0.785
   free registers                                                749 cells     kept                         1.026     1.026
   clock tree above the gates, the gates and the macro branches  166 cells     kept                         1.565     1.565
   other logic                                                   35,795 cells  kept                         1.113     1.113
   standard cells                                                                                          21.808     7.193
   macros (the requirements' figures)                            18 macros     figures                     59.979    54.000
   block                                                                                                   81.788    61.193
   ============================================================  ============  =====================  ===========  ========

.. table:: The register clock gates at level eis: registers and tree cells behind each, the open duty in the workload and the full-frame run, and their power (registers and tree, leakage included) in mW.

   ==============================  ========  =========  ==========  =============  ==========  ===========  ========
   gated clock                     source    registers  tree cells  duty workload  duty frame  workload mW  frame mW
   ==============================  ========  =========  ==========  =============  ==========  ===========  ========
   u_axi.gclk_rdata                core_clk        264          11         0.0830      0.0306        0.109     0.041
   u_axi.gclk_table                core_clk        661          22         0.1439      0.0667        0.193     0.091
   u_blkx.gclk_pipe                core_clk        348          21         0.0826      0.0080        0.085     0.011
   u_est.gclk_rec                  core_clk        608          20         0.0002      0.0000        0.004     0.004
   u_est.u_acc.gclk_sum            core_clk        181           8         0.0209      0.0001        0.009     0.001
   u_est.u_div.gclk_div            core_clk        115           6         0.0208      0.0001        0.006     0.001
   u_est.u_mul.gclk_mul            core_clk        187           8         0.0208      0.0001        0.010     0.002
   u_est.u_pass.gclk_pass          core_clk        186           7         0.0208      0.0001        0.010     0.001
   u_est.u_rf.gclk_rf              core_clk        640          21         0.0208      0.0001        0.030     0.004
   u_est.u_seq.gclk_seq            core_clk        193           9         0.0208      0.0001        0.013     0.003
   u_frame.gclk_rec                core_clk        395          20         0.0000      0.0000        0.003     0.003
   u_frame.gclk_stat               core_clk        132           6         0.0209      0.0001        0.007     0.001
   u_regs.gclk_cfg                 core_clk        396          12         0.0000      0.0000        0.002     0.002
   u_regs.gclk_est                 core_clk        191           7         0.0002      0.0000        0.001     0.001
   u_regs.gclk_shadow              apb_pclk        422          12         0.0053      0.0000        0.003     0.002
   u_regs.gclk_snap                core_clk        306          11         0.0148      0.0148        0.016     0.016
   u_regs.gclk_snap_p              apb_pclk        306          10         0.1669      0.1667        0.011     0.011
   u_rfetch.u_req.gclk_req         core_clk        266          13         0.0214      0.0173        0.016     0.013
   u_rsmp.u_addr.gclk_addr         core_clk        134          15         0.3702      0.4226        0.157     0.179
   u_rsmp.u_box.gclk_box           core_clk        354          15         0.0116      0.0132        0.012     0.013
   u_rsmp.u_interp.gclk_interp     core_clk        251           8         0.3705      0.4226        0.262     0.298
   u_rsmp.u_out.gclk_out           core_clk        202           8         0.3702      0.4226        0.156     0.178
   u_rsmp.u_slot.gclk_slot         core_clk        430          20         0.0000      0.0000        0.003     0.003
   u_rsmp.u_step.gclk_step         core_clk        192           8         0.4018      0.4227        0.183     0.192
   u_sad.g_col[0].u_col.gclk_col   core_clk        330          11         0.8593      0.1221        0.836     0.120
   u_sad.g_col[10].u_col.gclk_col  core_clk        330          12         0.8593      0.1221        0.854     0.123
   u_sad.g_col[11].u_col.gclk_col  core_clk        330          12         0.8593      0.1221        0.860     0.123
   u_sad.g_col[1].u_col.gclk_col   core_clk        330          12         0.8593      0.1221        0.844     0.121
   u_sad.g_col[2].u_col.gclk_col   core_clk        330          10         0.8593      0.1221        0.824     0.118
   u_sad.g_col[3].u_col.gclk_col   core_clk        330          10         0.8593      0.1221        0.823     0.118
   u_sad.g_col[4].u_col.gclk_col   core_clk        330          11         0.8593      0.1221        0.833     0.120
   u_sad.g_col[5].u_col.gclk_col   core_clk        330           9         0.8593      0.1221        0.813     0.117
   u_sad.g_col[6].u_col.gclk_col   core_clk        330           9         0.8593      0.1221        0.813     0.117
   u_sad.g_col[7].u_col.gclk_col   core_clk        330          11         0.8593      0.1221        0.834     0.120
   u_sad.g_col[8].u_col.gclk_col   core_clk        330          11         0.8593      0.1221        0.837     0.120
   u_sad.g_col[9].u_col.gclk_col   core_clk        330          12         0.8593      0.1221        0.849     0.122
   u_sad.gclk_pipe                 core_clk        141          12         0.8593      0.1221        0.462     0.067
   u_sad.u_merge.gclk_res          core_clk         96           8         0.0003      0.0000        0.001     0.001
   u_sad.u_merge.gclk_scan         core_clk        450          18         0.7428      0.1055        0.862     0.124
   u_wfetch.gclk_wfetch            core_clk        130           7         0.0443      0.0052        0.014     0.002
   all 40 register clock gates                   12137         473                                  12.660     2.704
   ==============================  ========  =========  ==========  =============  ==========  ===========  ========
