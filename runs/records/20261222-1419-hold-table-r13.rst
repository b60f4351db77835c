20261222-1419-hold-table-r13
============================

We made the hold-buffer table of release 1.3's final layout with the same command as release 1.2's
(``runs/hold/hold_table_r12.rst``). ``make hold-table HOLD_OUT=build/hold/r13
HOLD_RUN=20261222-1419-hold-table-r13`` ran in main at commit 9f91928 on 2026-12-22 from 14:19:13 to
14:19:42 UTC. ``build/`` was a link to ``/var/cache/eis-13``, a copy (sign-off folders left out) of
the build of run ``20261222-1409-release-1.3-rebuild`` taken after its flow and final checks. The
table is ``runs/hold/hold_table_r13.rst``.

The stitch by clock branch (run ``20261222-0700-stitch-by-branch``) took the scan inputs' buffers
from 4,300 to 528. What remains is mostly data inputs between gated branches whose mean arrivals
differ by about 10 ps (``u_regs.u_cg_est`` into ``u_regs.u_cg_snap``, 442 buffers, and
``u_rsmp.u_slot.u_cg_slot`` into ``u_rfetch.u_req.u_cg_req``, 303), and the port inputs. The 3,049
buffers are HB1xp67 2,386, HB4xp67 278, HB2xp67 209, HB3xp67 172, BUFx4 3 and BUFx2 1, and they
serve 2,121 end pins. Worst hold slack after repair is 7.74 ps (placement estimate) and 8.16 ps
(extracted) at the layout's 800 ps constraints, against -57.0 ps before repair (a scan input, at TT
or SS).

.. code-block:: text

   hold buffers                                                     3049
   end pins served                                                  2121
   worst hold slack, all scenes, before repair (estimated), ps      -57.00
   worst hold slack, all scenes, after (estimated / extracted), ps  7.74 / 8.16

=====================================  ===========  ===========  ============
figure                                 release 1.1  release 1.2  release 1.3
=====================================  ===========  ===========  ============
hold buffers                           3,440        7,251        3,049
scan inputs                                         4,300        528
data inputs                                         2,295        2,226
macro inputs                                        10           253
other                                                            42
launch and capture on the same branch                            500
on different branches                                            1,839
launched at an input port                           1,572        710
scan links across clock branches                    2,991        41 of 12,827
buffers on those links                              3,935        28
=====================================  ===========  ===========  ============

Not checked: the macro inputs' 253 buffers are new against release 1.2 (10) and were not traced
further.
