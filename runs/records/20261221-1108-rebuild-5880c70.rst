20261221-1108-rebuild-5880c70
=============================

The flow rebuilt from an empty build folder at 5880c70, before the tools were moved into
``tools/``: the reference for the rebuilds that follow.

:Run: ``make final THREADS=8`` on a clean clone of 5880c70 (11:08 to 11:11 UTC, 2 min 29 s), then
   ``signoff run signoff/eis.toml --only slack -j 4`` on its final layout (11:11 to 11:17 UTC).
:Commit: 5880c70.
:Results: - ECO stage: setup WNS 43.0 ps, TNS 0.0 ps, hold WNS 5.8 ps; 58,550 cells, cell area
     9,476.2 um2, 2,835 hold buffers (2.5% of cell area); wiring faults 0, design rule markers 0,
     antenna violations 0 (the run's log, ``eco: ...`` lines).
   - The final DEF is byte-identical to the DEF that ``20261221-0932-signoff-e99fd89`` signed off
     (SHA-1 70c960f2...; compared for this record).
   - Sign-off slack: setup +52.1 ps (func, SS), hold +1.8 ps (FF), +9.5 ps (SS), as signed off.
   - Worst hold ends at FF by group (func; the session's ``sta.tsv``): input port to register
     +1.8 ps (``s_isp_tuser`` to ``u_blkx.u1``); macro inputs +3.4 ps (``u_vec`` ``wd_in[17]``);
     scan inputs +5.4 ps (``scan_in[7]`` to a scan input); scan links +6.4 ps; synchroniser
     stages +8.9 ps; output ports +39.9 ps (``apb_prdata[1]``); macro outputs to registers
     +141.5 ps. At SS the same groups lie at +9.5, +58.3, +19.3, +23.1, +25.2, +82.6 and +107.3 ps.
:Decided: The ECO stage sees the port paths 4 ps better than sign-off (5.8 against 1.8 ps on
   ``u_blkx.u1``): a session with the three corners takes one reference register for the port
   budgets, sign-off one for each corner. Its 2 ps hold margin therefore leaves the port group
   thin at FF; see ``20261221-1144-eco-hold-margin-6``.
