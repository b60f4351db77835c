20261221-1706-base-800-scan-en
==============================

The released RTL was built at 800 ps with ``scan_en`` timed on core_clk but not into the APB side
(commit 0baca4c), to the ECO and the project's clock report. ``make eco THREADS=8`` and ``make
final`` ran from 17:06:33 to 17:09:15 UTC, and ``make clock-report
REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract`` to 17:09:33. The route stage ran again at
17:12 at 1347906 with the overflow lines of ``flow/route.tcl``, with the same result.

The failing ``scan_en`` paths are gone and every stage has positive slack. The layout constraint
was taken (commit 0baca4c). The floorplan sized the core from the larger netlist, so the die grew
to 262.980 x 166.050 um and the bump map and the pin table no longer matched the committed ones.
The outline is fixed at the released die next (run ``20261221-1724-base-800-frozen-outline``).

==========================  ============  ============
figure                      before        after
==========================  ============  ============
placement setup WNS         +43.7 ps      +47.0 ps
clock stage setup WNS       -45.8 ps      +18.8 ps
routing setup WNS           +5.2 ps       +17.4 ps
ECO setup WNS               +39.6 ps      +50.0 ps
ECO hold WNS                +8.1 ps       +6.3 ps
``scan_en`` buffers         627           698
``scan_en`` tree levels     12            15
==========================  ============  ============

The before column is ``20261221-1656-base-800``, and for the ``scan_en`` tree release 1.0. The
clock stage's hold WNS was +5.1 ps, and the ``scan_en`` tree's largest fan-out 64 (stage logs).
Global-route overflow was 0 / 0 / 0 at both global routes of the route stage. The clock report at
800 ps passed. Its worst source-cache input was +59.1 ps at SS (``u_axi.h_id[0]`` into
``u_src_a2.u_mem/addr_in[5]``, of which the clock arrivals take 72.8 ps), the window-bank reads
+113.0 ps and the source-cache reads +245.0 ps, with the macro inputs' hold at FF at least
+19.7 ps.

Not checked: this run did not sign off the layout. Its sign-off is
``20261221-1710-signoff-1250-base``.
