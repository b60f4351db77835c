20261221-1703-scan-en-untimed
=============================

The clock stage again with every path from the port ``scan_en`` left out of the layout's timing
(``set_false_path -from [get_ports scan_en]`` in ``flow/lib/eis.tcl``).

:Run: ``make clock-report REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract``, which rebuilt the
   placement and the clock stage, about 17:03 to 17:04 UTC.
:Commit: c910392 (that line is in its ``flow/lib/eis.tcl``; 0baca4c narrows it).
:Results: Clock stage setup WNS +23.9 ps (``clock/clock.log``); the stage then stopped: ``a net of
   the scan_en tree drives 66 pins (at most 64)``. With its timing gone, ``scan_en`` was buffered
   by load alone: 299 buffers in 21 levels, against 627 in 12 at release 1.0
   (``clock/scan_en_tree.rpt``).
:Decided: Not taken: ``scan_en`` stays timed on core_clk, so that its tree reaches every
   core-side enable within the period, and only its paths into the APB side are left out.
