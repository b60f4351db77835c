20261221-1703-scan-en-untimed
=============================

The clock stage ran again with every path from the port ``scan_en`` left out of the layout's
timing (``set_false_path -from [get_ports scan_en]`` in ``flow/lib/eis.tcl``, as in c910392, which
0baca4c narrows). ``make clock-report REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract``
rebuilt the placement and the clock stage, at about 17:03 to 17:04 UTC.

The clock stage reached setup WNS +23.9 ps (``clock/clock.log``) and then stopped, because a net
of the ``scan_en`` tree drove 66 pins, more than the limit of 64. With its timing gone,
``scan_en`` was buffered by load alone into a deeper tree (``clock/scan_en_tree.rpt``). This was
not taken. ``scan_en`` stays timed on core_clk, so that its tree reaches every core-side enable
within the period, and only its paths into the APB side are left out.

.. code-block:: text

   a net of the scan_en tree drives 66 pins (at most 64)

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
``scan_en`` buffers         627          299
``scan_en`` tree levels     12           21
==========================  ===========  ===========

The before column is release 1.0.

Not checked: the stage stopped at the clock tree, so routing, the ECO and sign-off were not run,
and the hold WNS is not kept.
