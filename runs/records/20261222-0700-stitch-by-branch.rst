20261222-0700-stitch-by-branch
==============================

This is the first attempt at hold recovery, with the scan chains stitched by clock branch. We ran
``make final THREADS=4`` on the working tree of commit 627102c without its delay cells (the stitch
and the clock stage's free groups only), with the RTL and netlist of release 1.2 (49,545 logic
cells), on 2026-12-22 from 06:55 to 07:00 UTC, in a build folder outside the repository.

The hold table of release 1.2 (``runs/hold/hold_table_r12.rst``) showed that the scan inputs' hold
buffers came from the links across branches. With 40 core_clk groups (38 clock gates, 2 free groups
by place) and 3 apb_pclk groups, only 41 scan links now cross from one group to another, and the
scan inputs' buffers fall from 4,149 to 526. The change is kept. The ports' and the data paths'
buffers remain: 2,897 of the 3,992 end at a flop's D, and 1,512 hang on an input port buffer
(``m_axi_rdata`` 1,046, ``s_isp_tdata`` 388). The netlist was read by end pin, and chain heads by
driver.

===================================  ===============  =============================
figure                               release 1.2      this run
===================================  ===============  =============================
scan links across groups             2,991 of 12,827  41
hold buffers after the tree          4,234            1,632
hold buffers after routing           6,248            3,444
hold buffers after the ECO stage     7,251            3,992 (3.4% of the cell area)
hold buffers ending at a scan input  4,149            526
===================================  ===============  =============================

At the ECO stage setup WNS is +46.2 ps at 800 ps, hold WNS +6.9 ps and SLVT 12.3%. Global route
overflow is 0 before and after repair, with no wiring fault, DRC marker or antenna violation. The
branch means at SS are 241.7 ps gated and 245.5 ps free, a spread of 19.5 ps.

Not checked: the delay cells were left out of this build, and no sign-off ran on it.
