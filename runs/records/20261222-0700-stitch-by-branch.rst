20261222-0700-stitch-by-branch
==============================

Hold recovery, first attempt: the scan chains stitched by clock branch.

:Run: ``make final THREADS=4`` on the working tree of commit 627102c without its delay cells
   (the stitch and the clock stage's free groups only), RTL and netlist of release 1.2
   (49,545 logic cells), 2026-12-22 06:55 to 07:00 UTC; build folder outside the repository.
:Commit: 627102c (the stitch part).
:Results: 40 core_clk groups (38 clock gates, 2 free groups by place) and 3 apb_pclk groups;
   41 scan links cross from one group to another (release 1.2: 2,991 of 12,827). Hold buffers
   1,632 after the tree, 3,444 after routing, **3,992** after the ECO stage (release 1.2: 4,234,
   6,248, 7,251); 3.4% of the cell area. Of the 3,992 (netlist read by end pin, chain heads by
   driver): 526 end at a scan input (release 1.2: 4,149), 2,897 at a flop's D; 1,512 hang on an
   input port buffer (``m_axi_rdata`` 1,046, ``s_isp_tdata`` 388). ECO stage: setup WNS +46.2 ps
   at 800 ps, hold WNS +6.9 ps, SLVT 12.3%; global route overflow 0 before and after repair; no
   wiring fault, DRC marker or antenna violation. Branch means at SS: gated 241.7 ps, free 245.5
   ps, spread 19.5 ps.
:Decided: kept. The scan inputs' hold buffers came from the links across branches, as the hold
   table of release 1.2 showed (``runs/hold/hold_table_r12.rst``); the ports' and the data paths'
   buffers remain.
