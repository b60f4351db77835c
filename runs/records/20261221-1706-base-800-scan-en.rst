20261221-1706-base-800-scan-en
==============================

The released RTL at 800 ps with ``scan_en`` timed on core_clk but not into the APB side, to the
ECO and the project's clock report.

:Run: ``make eco THREADS=8``, ``make final`` (17:06:33 to 17:09:15 UTC), ``make clock-report
   REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract`` (to 17:09:33); the route stage again at
   17:12 with the overflow lines of ``flow/route.tcl`` (the same result).
:Commit: 0baca4c (the route stage rerun at 1347906).
:Results: - Placement +47.0 ps; clock stage +18.8 ps, hold +5.1 ps; routing +17.4 ps; ECO +50.0
     ps setup, +6.3 ps hold (stage logs). Global-route overflow 0 / 0 / 0 at both global routes of
     the route stage. ``scan_en`` tree: 698 buffers in 15 levels, largest fan-out 64.
   - Clock report at 800 ps (PASS): source-cache inputs +59.1 ps at SS (``u_axi.h_id[0]`` into
     ``u_src_a2.u_mem/addr_in[5]``, of which the clock arrivals take 72.8 ps), window-bank reads
     +113.0 ps, source-cache reads +245.0 ps; macro-input hold at FF +19.7 ps at least.
   - Die 262.980 x 166.050 um: the floorplan sized the core from the larger netlist, so the bump
     map and the pin table no longer matched the committed ones.
:Decided: The layout constraint taken (commit 0baca4c); the outline is fixed at the released die
   (run ``20261221-1724-base-800-frozen-outline``).
