20261222-1419-hold-table-r13
============================

The hold-buffer table of release 1.3's final layout, beside release 1.2's
(``runs/hold/hold_table_r12.rst``): the same command on the later layout.

:Run: ``make hold-table HOLD_OUT=build/hold/r13 HOLD_RUN=20261222-1419-hold-table-r13`` in main
   at commit 9f91928, ``build/`` a link to ``/var/cache/eis-13``, a copy (sign-off folders left
   out) of the build of run ``20261222-1409-release-1.3-rebuild`` taken after its flow and final
   checks; 2026-12-22 14:19:13 to 14:19:42 UTC.
:Commit: 9f91928.
:Results: (``runs/hold/hold_table_r13.rst``)

   - **3,049 hold buffers** (HB1xp67 2,386, HB4xp67 278, HB2xp67 209, HB3xp67 172, BUFx4 3,
     BUFx2 1) serving 2,121 end pins; release 1.2: 7,251, release 1.1: 3,440.
   - By end pin class: scan inputs 528 (release 1.2: 4,300), data inputs 2,226 (2,295), macro
     inputs 253 (10), other 42.
   - Launch and capture: the same branch 500, different branches 1,839, launched at an input port
     710 (release 1.2: 1,572).
   - Scan chain links across clock branches: 41 of 12,827, with 28 buffers on them (release 1.2:
     2,991 links and 3,935 buffers).
   - Worst hold slack after repair 7.74 ps (placement estimate) and 8.16 ps (extracted) at the
     layout's 800 ps constraints; before repair -57.0 ps (a scan input, at TT or SS).
:Decided: the stitch by clock branch (run ``20261222-0700-stitch-by-branch``) took the scan inputs'
   buffers from 4,300 to 528; what remains is mostly data inputs between gated branches whose mean
   arrivals differ by about 10 ps (``u_regs.u_cg_est`` into ``u_regs.u_cg_snap``, 442 buffers;
   ``u_rsmp.u_slot.u_cg_slot`` into ``u_rfetch.u_req.u_cg_req``, 303) and the port inputs. The
   macro inputs' 253 buffers are new against release 1.2 (10) and were not traced further.
