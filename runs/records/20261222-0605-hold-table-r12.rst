20261222-0605-hold-table-r12
============================

We traced release 1.2's hold buffers to their ends to find why the count had grown from release
1.1's 3,440 to 7,251. ``make hold-table BUILD=/var/cache/eis-12 HOLD_OUT=build/hold/r12
HOLD_RUN=20261222-0605-hold-table-r12`` ran on the final layout of release 1.2 (commit
``ca5da3b``), kept at ``/var/cache/eis-12``. The table was first committed with af9439a and made
again with e740523, where the generator words its parasitics as the dump gives them.

The cause was the scan stitch. 4,300 of the 7,251 buffers end at a scan input, and 3,935 of them
sit on the 2,991 chain links whose two flops lie in different clock branches. The 9,836 links
within one branch carry 335. The fix that followed was to stitch the chains by clock branch (run
``20261222-0700-stitch-by-branch``).

.. code-block:: text

   link across branches               2991   2829                 3935     1.32
   link within one branch             9836   335                  335      0.03
   launched at an input port   1572     21.7

===============================================  ==========
figure                                           release 1.2
===============================================  ==========
hold buffers                                     7,251
buffers at scan inputs                           4,300
chain links across branches (of 12,827)          2,991
buffers on links across branches                 3,935
buffers on links within one branch               335
buffers on paths launched at an input port       1,572
worst hold before repair / after (extracted)     -49.03 / +8.16 ps
===============================================  ==========

The table is ``runs/hold/hold_table_r12.rst``. Not checked: TT is timed before repair only, and a
buffer that serves several ends is counted at one of them (172 such buffers).
