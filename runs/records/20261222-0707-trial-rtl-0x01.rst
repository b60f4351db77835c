20261222-0707-trial-rtl-0x01
============================

Sign-off's rtl check ran on the trial's result against the RTL before the fix (version 0x01), where
it must fail on the revision bit alone. We ran ``signoff run trial/eis.toml --only rtl -j 4`` on
commit 45df717 on the result of run ``20261222-0654-metal-eco-trial-2``, with ``design`` a copy of
``design.json`` that names the spare-cell work's RTL without the 0x03 patch, from 07:07 to 07:10
UTC.

rtl is FAIL with 5 of 6 items (``report.json``), on the APB read data bit 1 that the version byte
feeds. The trial's layout therefore carries version 0x03 and nothing else that the RTL does not,
because the rtl check that passed against the 0x03 RTL fails against 0x01 on that bit alone.

.. code-block:: text

   1 of 12892 registers' next states differ from the RTL: u_regs.rd_q[1]

Not checked: only the rtl check was run.
