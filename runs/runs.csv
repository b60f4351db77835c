run,commit,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,die area (um2),cell area (um2)
20261221-0639-route-sad8,not kept,routing (routed DEF and GDS),not kept,not kept,not kept,not kept,not kept,41674.8,not kept
20261221-0649-route-sad8-older-clock,not kept,routing,22.4,0.0,7.7,not kept,0,not kept,8346.8
20261221-0651-place-sad8,d749db0,placement; early sign-off PARTIAL,67.7,0.0,-2.7,0,not run,not kept,8020.8
20261221-0656-trunk-rule-trial-1,not kept,routing,23.4,0.0,6.9,not kept,1,not kept,8355.6
20261221-0713-trunk-rule-trial-2,not kept,ECO,36.3,0.0,6.0,not kept,0,not kept,8337.1
20261221-0718-final-sad8,not kept,final layout (ECO) and its reports,36.3,0.0,6.0,not kept,0,not kept,8337.1
20261221-0719-signoff-sad8-six-groups,none (constraints match no commit),sign-off of 6 groups: FAIL (crossings),45.0,0 (no negative slack),6.0,not kept,0 (routing check; DRC deck not run),41674.8,8337.1
20261221-0749-signoff-sad12-whole-1,none (sources nearest 85edfb0),whole sign-off: FAIL,35.6,0 (no negative slack),6.8,not kept,0,43534.2,9354.1
20261221-0810-signoff-power-ir,none (sources nearest 85edfb0),sign-off of power and ir: FAIL (ir),not run,not run,not run,not kept,not run,not kept,not kept
20261221-0828-signoff-sad12-whole-2,85edfb0,whole sign-off: FAIL (coverage; record),28.9,0 (no negative slack),5.3,not kept,0,43525.2,9341.4
20261221-0930-place-sad12,e99fd89,placement; early sign-off PARTIAL,70.7,0.0,-2.2,0,not run,not kept,9091.4
20261221-0932-signoff-e99fd89,e99fd89,whole sign-off with --record: PASS,52.1,0.0,1.8,not kept,0,43774.8,9476.2
20261221-1020-eco-hold-margin-12,not kept,ECO (make final); not signed off,not kept,not kept,12.8,not kept,not kept,not kept,not kept
20261221-1023-rebuild-03992b7,03992b7,final layout (placement to ECO),43.0,0.0,5.8,not kept,0,not kept,9476.2
20261221-1108-rebuild-5880c70,5880c70,final layout (ECO); sign-off slack PASS,52.1,0.0,1.8,not kept,0,not kept,9476.2
20261221-1114-rebuild-tools-move,f2c0ad1 and 585d5c0,final layout (ECO),43.0,0.0,5.8,not kept,0,not kept,9476.2
20261221-1144-ci-clean-clone,da28694,placement; early sign-off PARTIAL,70.7,0.0,not run,0,not run,not kept,9091.4
20261221-1144-eco-hold-margin-6,585d5c0 with the ECO hold margin at 6 ps,final layout (ECO); sign-off slack PASS,52.3,0.0,7.9,not kept,0,not kept,9540.1
20261221-1223-final-review-rtl,9f317d9,final layout (ECO); placement check FAIL,38.6,0.0,8.1,not kept,0,not kept,9428.1
20261221-1229-final-floorplan-fix,c03bb26,final layout (ECO),14.2,0.0,8.2,not kept,0,not kept,9409.9
20261221-1234-eco-setup-margin-30,c03bb26 with an ECO setup margin of 30 ps,final layout (ECO),28.7,0.0,8.2,not kept,0,not kept,9410.2
20261221-1238-signoff-margin-30,db09c63,whole sign-off with --record (csv not committed): PASS,35.4,0.0,8.1,not kept,0,43543.1,9410.2
20261221-1248-eco-setup-margins,8795130 with ECO setup margins of 50 / 70 / 100 ps,final layout (ECO),48.6 / 69.0 / 70.2,0.0,8.1 / 7.8 / 5.6,not kept,0,not kept,9411.9 / 9411.3 / 9429.5
20261221-1320-signoff-margin-70,c217973,whole sign-off with --record: PASS,75.5,0.0,7.7,not kept,0,43543.1,9411.3
20261221-1332-clock-report-paths,64cfa0e,clock report on the ECO layout of c217973: PASS,not run,not run,not run,not run,not run,not run,not run
20261221-1342-views,fd131d0,views and view check on the ECO layout of c217973: PASS,not run,not run,not run,not run,not run,not run,not run
20261221-1357-fullframe,56cbdfd,full-frame bench run (RTL): BENCH PASS,not run,not run,not run,not run,not run,not run,not run
20261221-1412-ci-clean-clone,4e480ff,placement; early sign-off PARTIAL,56.8,0.0,not run,0,not run,not kept,9003.0
20261221-1424-release-1.0,6e5b249,whole sign-off with --record and then --release: PASS and PASS,75.5,0.0,7.7,not kept,0,43543.1,9411.3
20261221-1544-mutants-keep-retry,6e5b249 without the mutants keep,sign-off mutants check alone: ERROR,not run,not run,not run,not run,not run,not run,not run
20261221-1549-ci-clean-clone,a15f0ec,placement; early sign-off PARTIAL,56.8,0.0,not run,0,not run,not kept,9003.0
20261221-1656-base-800,none (c910392 without its scan_en line),final layout (ECO); sign-off timing at 800 ps PARTIAL (8 of 8 pass),53.7,0 (no negative slack),8.0,not kept,not kept,not kept,9532.6
20261221-1703-scan-en-untimed,c910392,clock stage: stopped (scan_en tree fan-out 66),23.9,0.0,not kept,not run,not run,not kept,not kept
20261221-1706-base-800-scan-en,0baca4c,final layout (ECO) and clock report PASS,50.0,0.0,6.3,0,0,43667.8,9454.8
20261221-1710-signoff-1250-base,0baca4c (eis_1250.toml of 2532349),whole sign-off of eis_1250: FAIL (record),56.1,0 (no negative slack),6.0,not kept,0,43668,9454.8
20261221-1724-base-800-frozen-outline,0834314,final layout (ECO) and clock report PASS,48.2,0.0,6.7,0,0,not kept,9492.0
20261221-1737-lock-pending-rows,503effd with scratch pending rows,signoff lock: FAIL with a row of eis; PASS with a row of eis_1250,not run,not run,not run,not run,not run,not run,not run
20261221-1757-synth-derate,9d03f09 and 9d03f09 with a synthesis derate (not kept),clock stage (both),18.0 / 19.5,0.0,5.0 / 5.1,not run,not run,not kept,9373.9 / 9426.8
20261221-1800-final-est,9d03f09,final layout (ECO) and the project's final checks PASS,63.3,0.0,8.1,0,0,not kept,9538.0
20261221-1813-final-grade-rtl,2665708,final layout (ECO) and the project's final checks PASS; bench and full frame PASS,68.6,0.0,7.6,0,0,not kept,9692.3
20261221-1823-signoff-rtl-try,2665708 (eis_1250.toml of ab9b901),sign-off timing / power / IR of eis_1250 and timing of eis: PARTIAL (all run checks pass),66.9 (eis_1250) / 154.9 (eis),0 (no negative slack),7.3,not run,not run,not kept,not kept
20261221-1841-release-stopped,01447f9,final layout and the project's final checks; sign-off of eis stopped,68.6,0.0,7.6,0,0,not kept,9692.3
20261221-1849-ci-clean-clone,240cf14,CI FAIL (targets-check: starting utilisation 52.59%),not run,not run,not run,not kept,not run,not kept,not kept
20261221-1909-release-1.1,dfd152c,make signoff with --record and then --release: PASS and PASS at both levels,149.4 (eis) / 61.4 (eis_1250),0 (no negative slack),6.5,0,0,44079.1,9642.1
20261221-1910-ci-clean-clone,dfd152c,placement; early sign-off PARTIAL (both levels); CI PASS,52.1,0.0,-2.9,0,not run,not kept,9244.4
20261221-2109-ci-clean-clone,796852c,placement; early sign-off PARTIAL (both levels); CI PASS,52.1,0.0,-2.9,0,not run,not kept,9244.4
20261221-2136-mutants-keep-retry,75e35b4 (keep removed in a copy),mutants check only: ERROR (unmutated RTL fails as the check reads it),not run,not run,not run,not run,not run,not run,not run
20261221-2137-power-shift,dfd152c,power estimate in shift mode on the release 1.1 layout: 14.3 mW at TT,not run,not run,not run,not run,not run,not run,not run
20261221-2138-signoff-macro-mw,4afd356,whole sign-off of both levels after the release (block queue macro_mw): PASS and PASS,149.4 (eis) / 61.4 (eis_1250),0 (no negative slack),6.5,not run (layout unchanged),0,44079.1,not kept
20261221-2254-ci-clean-clone,1ec0a62,placement; early sign-off PARTIAL (both levels); survivors and proofs pass; CI PASS,52.1,0.0,-2.9,0,not run,not kept,9244.4
20261221-2339-ci-clean-clone,f188afa,placement; early sign-off PARTIAL (both levels); survivors and proofs pass; CI PASS,52.1,0.0,-2.9,0,not run,not kept,9244.4
20261221-2357-ci-clean-clone,6570e49,placement; early sign-off PARTIAL (both levels); survivors proofs and rules pass; CI PASS,52.1,0.0,-2.9,0,not run,not kept,9244.4
20261222-0205-power-duty,f894c08,simulation (bank duty of the workload run),not run,not run,not run,not run,not run,not run,not run
20261222-0216-r12-first,c8a225b,sign-off of both levels (all but record pass),68.2,0.0,8.2,0,0,43676.8,9795.6
20261222-0225-power-duty-gated,eeccbb2,simulation (gate duty of the workload run),not run,not run,not run,not run,not run,not run,not run
20261222-0317-fullframe-r12,bcd66f5,simulation (full-frame run: BENCH PASS),not run,not run,not run,not run,not run,not run,not run
20261222-0328-ci-clean-clone,cc94075,placement; early sign-off PARTIAL (both levels); make test with the gate proofs; CI PASS,64.6,0.0,-2.7,0,not run,not kept,9077.8
20261222-0301-fullframe-duty,eeccbb2,simulation (gate and bank counts over the full-frame run; 0.888 ns),not run,not run,not run,not run,not run,not run,not run
20261222-0328-fullframe-duty-1250,eeccbb2,simulation (gate and bank counts over the full-frame run; 0.800 ns),not run,not run,not run,not run,not run,not run,not run
20261222-0306-release-1.2,ca5da3b,sign-off and --release of both levels (PASS),68.2,0.0,8.2,0,0,43676.8,9795.6
20261222-0512-ci-clean-clone,2452b88,placement; early sign-off PARTIAL (both levels); make test with the gate proofs; CI PASS,64.6,0.0,-2.7,0,not run,not kept,9077.8
20261222-0605-hold-table-r12,ca5da3b (table by e740523),analysis of release 1.2's final layout (hold table; hold buffers 7251),not run,not run,8.2,not run,not run,not run,not run
20261222-0615-hold-table-r12-clock,ca5da3b (table by e740523),analysis of release 1.2's clock-stage layout (hold table estimated from placement; hold buffers 4234),not run,not run,4.4,not run,not run,not run,not run
20261222-0627-spares,5e7449e,routing and ECO (spares 603; hold buffers 3050); sign-off power at eis (cell power 21.841 mW),67.4,0.0,8.2,0,0,not kept,9506.5
20261222-0700-stitch-by-branch,627102c (stitch only),routing and ECO (release 1.2 netlist; hold buffers 3992),46.2,0.0,6.9,0,0,not kept,9555.8
20261222-0720-hold-delay-cells,627102c,routing and ECO (release 1.2 netlist; hold buffers 3282),68.2,0.0,6.8,0,0,not kept,9535.1
20261222-0740-hold-once-routed,627102c with a scratch edit (not kept),routing and ECO (release 1.2 netlist; hold buffers 3102),64.8,0.0,7.2,0,0,not kept,9510.0
20261222-0605-metal-eco-r12,ce538e6,metal-only ECO on release 1.2's layout (5 nets rerouted); sign-off frozen and routing PASS,68.2,0.0,8.2,not kept,0,not kept,9795.6
20261222-0615-trial-no-revision,9158250,metal-only ECO trial without the revision edit; sign-off 8 pass; frozen equiv rtl ERROR and parasitics FAIL (tie net and tie cell share names),144.6,0 (no negative slack),7.8,not kept,0,not kept,9903.5
20261222-0619-trial-tie-names,9158250,metal-only ECO trial; sign-off 8 pass; frozen equiv rtl ERROR and parasitics FAIL (tie net and tie cell share names),152.3,0 (no negative slack),7.3,not kept,0,not kept,9914.1
20261222-0641-metal-eco-trial-1,a109a6f,metal-only ECO trial; sign-off 11 pass; frozen FAIL (a rerouted tie net's via on V3 and M4),160.1,0 (no negative slack),7.7,not kept,0,not kept,9506.5
20261222-0654-metal-eco-trial-2,45df717,metal-only ECO trial; sign-off frozen routing timing equiv rtl: 12 of 12 PASS,160.1,0 (no negative slack),7.7,not kept,0,not kept,9506.5
20261222-0707-trial-rtl-0x01,45df717,sign-off rtl of the trial's result against the 0x01 RTL: FAIL on u_regs.rd_q[1] alone (as it must),not run,not run,not run,not run,not run,not run,not run
20261222-0724-metal-eco-gds,5cb0a5f,mask check of the trial's GDS and of the stand-in fix on release 1.2's layout: only M2 V1 V2 M3 differ (PASS),not run,not run,not run,not run,not run,not run,not run
20261222-1123-release-1.3,9f91928,sign-off and --release of both levels (PASS; recorded figures only kept),159.6,0 (no negative slack),7.7,not kept,not kept,43765.8,9507.47
20261222-1409-release-1.3-rebuild,9f91928,sign-off and --release of both levels (PASS),159.6,0.0,7.7,0,0,43765.8,9507.5
20261222-1419-hold-table-r13,9f91928,hold-buffer table of release 1.3's final layout (hold buffers 3049),not run,not run,8.2,not run,not run,not run,not run
20261222-1419-metal-eco-trial-r13,9f91928,metal-only ECO trial on release 1.3's layout; sign-off frozen routing timing equiv rtl: 12 of 12 PASS,159.6,0 (no negative slack),7.7,not kept,0,not kept,9507.5
20261222-1455-ci-clean-clone,5f2adfb,placement; early sign-off PARTIAL (both levels); make test and the bad inputs of the release 1.3 checks; CI PASS,43.8,0.0,-5.0,0,not run,not kept,9184.8
20261222-1556-ci-clean-clone,222a512,placement; early sign-off PARTIAL (both levels); make test and the bad inputs of the checks; CI PASS,43.8,0.0,-5.0,0,not run,not kept,9184.8
20261222-1653-reference-1.3,9f91928,routing and ECO (release 1.3 rebuilt on a fresh clone; every output byte-equal to run 20261222-1409-release-1.3-rebuild),67.6,0.0,8.2,0,0,not kept,9507.5
20261222-1757-rebuild-r131,fd747e6,routing and ECO (comments rewritten; every output byte-equal to run 20261222-1653-reference-1.3),67.6,0.0,8.2,0,0,not kept,9507.5
20261222-1803-ci-clean-clone,690f981,placement; early sign-off FAIL at eis (exceptions: two case analyses without a reason); CI FAIL,43.8,0.0,-5.0,0,not run,not kept,9184.8
20261222-1843-release-1.3.1,00dbebe,sign-off and --release of both levels (PASS); signoff.csv and GDS byte-equal to release 1.3,159.6,0.0,7.7,0,0,43765.8,9507.5
20261222-2028-ci-clean-clone,be72060,placement; early sign-off PARTIAL (both levels); make test and the bad inputs of the checks; CI PASS,43.8,0.0,-5.0,0,not run,not kept,9184.8
20261222-2224-ci-parts,6c048f0,placement; early sign-off PARTIAL (both levels); the parts of make ci timed one by one (23 min 46 s); all pass,43.8,0.0,-5.0,0,not run,43766,9184.8
20261222-2236-equiv-placed,3c21e72 and be0a889 (the fault word) on release 1.3.1's placement,equivalence of the placed netlist: EQUIVALENT; planted faults INCONCLUSIVE (AND2x2 made OR2x2) and NOT-EQUIVALENT (port buffer inverted),not run,not run,not run,not run,not run,not run,not run
20261222-2259-ci-parallel-test-first,4c83bc8,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; CI PASS in 8 min 1 s,43.8,0.0,-5.0,0,not run,43766,9184.8
20261222-2308-ci-clean-clone,3eb85ec,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; CI PASS in 7 min 31 s,43.8,0.0,-5.0,0,not run,43766,9184.8
20261222-2319-ci-parts-parallel,3eb85ec,placement; early sign-off PARTIAL (both levels); the parts of the parallel make ci timed (8 min 54 s with the timing wrapper); CI PASS,43.8,0.0,-5.0,0,not run,43766,9184.8
20261222-2332-ci-clean-clone,a672933,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; CI PASS in 10 min 39 s on a loaded machine,43.8,0.0,-5.0,0,not run,43766,9184.8
20261222-2250-cut-frame-metal-fix,56b7b8d,metal-only fix on M2 and M3 (make eco-layout); DEF and GDS comparisons PASS,155.8 (project's timing at SS),0.0,8.2 (project's timing at FF),not run,0,43765.8,9507.5
20261222-2257-eco-signoff,f9626ac,sign-off of the metal-only ECO at both levels (eis-eco and eis_1250-eco: PASS),159.7,0.0,7.7,not run,0,43765.8,9507.5
20261223-0043-ci-clean-clone,e061a98,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; the ECO's stall run, proof and bench; CI PASS in 6 min 45 s,43.8,0.0,-5.0,0,not run,43766,9184.8
20261223-0035-release-1.4,e061a98,flow and metal-only fix; sign-off --record and --release of both base levels and both ECO configurations (PASS; three --release runs repeated after the kernel stopped them for memory); base database byte-equal to release 1.3.1,159.7,0.0,7.7,0,0,43765.8,9507.5
20261223-0341-ci-clean-clone,b687554,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; the ECO's stall run, proof and bench; CI PASS in 8 min 50 s,43.8,0.0,-5.0,0,not run,43766,9184.8
20261223-0434-ci-clean-clone,9ae39a5,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; synthesis and placement equal to release 1.3.1 by SHA-256; the ECO's stall run, proof and bench; CI PASS in 8 min 25 s,43.8,0.0,-5.0,0,not run,43766,9184.8
20261223-0434-release-1.4,9ae39a5,flow and metal-only fix; one make release: sign-off --record and --release of both base levels and both ECO configurations (PASS; no step repeated); base database equal to release 1.3.1 by SHA-256,159.7,0.0,7.7,0,0,43765.8,9507.5
20261223-0755-ci-clean-clone,b96c751,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; synthesis and placement equal to release 1.3.1 by SHA-256; the ECO's stall run, proof and bench; CI PASS in 6 min 50 s,43.8,0.0,-5.0,0,not run,43766,9184.8
20261223-1715-fullframe-chroma,1dc327a,simulation (full-frame run: BENCH PASS),not run,not run,not run,not run,not run,not run,not run
20261223-1846-ci-clean-clone,c4c985d,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; CI PASS in 10 min 16 s beside a release run,53.0,0.0,-4.4,not kept,not run,43766,9162.5
20261223-1914-hold-table-r15,c4c985d,hold-buffer table of release 1.5's final layout (hold buffers 3120),not run,not run,8.5,not run,not run,not run,not run
20261223-1846-release-1.5,c4c985d,flow; one make release: sign-off --record and --release of both levels (PASS; faults 11 of 11; no step repeated); new layout in the held outline,158.5,0.0,8.4,0,0,43765.8,9557.2
20261223-2041-ci-clean-clone,76c36b2,placement; early sign-off PARTIAL (both levels); placed netlist proved and its fault found; CI PASS in 7 min 2 s alone,53.0,0.0,-4.4,not kept,not run,43766,9162.5
20261223-2220-mutants-keep-retry,6d0ac7c (keep removed in a copy),mutants check only: ERROR (unmutated RTL fails as the check reads it),not run,not run,not run,not run,not run,not run,not run
