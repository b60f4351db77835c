=====================================
Revelstoke-EIS: integration notes
=====================================

These notes are for the integration of ``eis_top`` into the camera SoC: what the SoC must
provide at the block's boundary, how software brings the block up, stops it and rotates its
buffers, where power enters the block, and which views are handed over. Ports and registers are
specified in ``interface.rst``; the block itself in ``specification.rst``.

.. contents:: Sections
   :depth: 1
   :local:

1. The block at a glance
========================

=====================  =================================================================
item                   value
=====================  =================================================================
top module             ``eis_top`` (one flat level; parameter ``SAD_COLS``, 12)
kit                    ASAP7; 18 SRAM macros of the kit (``fakeram_256x64`` x 16,
                       ``fakeram_256x128``, ``fakeram7_256x32``)
outline                rectangle, aspect 1.6:1; planned core about 250 x 156 um, sized
                       by the floorplan script from the netlist
clocks                 ``core_clk`` 1.125 GHz, ``apb_pclk`` 100 MHz, asynchronous
modes                  ``func``; ``shift`` (scan shift, both clocks at 100 MHz)
signal layers          M1 to M7; M8 and M9 carry only the power grid
supplies               ``VDD``, ``VSS``; 0.63 V at the slow corner
edges                  north ``m_axi_*``; west ``s_isp_*``; east ``m_enc_*``;
                       south ``apb_*``, ``core_rst_n``, ``scan_*``; ``core_clk`` at the
                       southwest corner
=====================  =================================================================

2. Clocks
=========

=============  ==========  ==================================================================
clock          frequency   source and requirements
=============  ==========  ==================================================================
``core_clk``   1.125 GHz   The SoC clock controller, beside the block's southwest corner,
                           where the ``core_clk`` pin is. Driven as by ``BUFx8_ASAP7_75t_L``.
                           The block's insertion delay from the pin is at most 350 ps and its
                           skew at most 80 ps (slow corner); the SoC times the NoC, ISP and
                           encoder interfaces with the port budgets of ``interface.rst``
                           section 2.1, which count from the mean clock arrival at the block's
                           registers. The NoC port, the ISP scaler's stream output and the
                           encoder's stream input run on this clock, undivided and in phase.
``apb_pclk``   100 MHz     The SoC's APB clock, asynchronous to ``core_clk``. The block
                           synchronises every crossing itself. The APB interconnect and the
                           interrupt controller's input run on this clock.
=============  ==========  ==================================================================

The block has no divided or generated clock at its boundary. In scan shift mode both clock pins
pulse at 100 MHz from the test controller.

3. Resets
=========

- ``core_rst_n`` and ``apb_presetn`` are active low and may be asserted asynchronously; each is
  synchronised inside the block by two flops of its own clock, so that the block's reset acts
  two clock edges after the input falls and ends two edges after it rises. The clock must run
  for the reset to act. Each reset may be asserted alone; ``interface.rst`` section 8 specifies
  what each does.
- **The SoC resets this master's NoC port with ``core_rst_n``.** The NoC drops the reads in
  flight when the port is reset, so that no R beat of a read sent before the reset reaches the
  block after it. This is required: after a core reset the block gives ARID 0, 1, ... to its new
  reads, and an old beat that arrives after its RID has been reused would be taken as new data.
  The block accepts, discards and counts (``STRAY_COUNT``, cause STRAY) any R beat whose RID has
  no table entry, which guards only the beats that arrive before new reads start.
- The NoC, the ISP scaler and the encoder need no reset of their own when the block's core is
  reset: the block's handshake outputs are 0 while its core is in reset, and change only at
  ``core_clk`` edges.
- A core reset cuts off the output tile in flight. The encoder must accept a frame that ends in
  a partial tile; the next frame starts with ``m_enc_tuser``.

4. Quiescing before a reset
===========================

A core reset in traffic is safe (section 3), but an orderly stop loses no frame and leaves no
read in the NoC. Software stops the block as follows:

1. Write ``CTRL.STOP`` = 1. The core captures no new frame; frames already captured complete
   their search, estimate and warp.
2. Keep the encoder accepting (``m_enc_tready``) until the last frame is out.
3. Poll ``STATUS.IDLE`` until it reads 1: no frame is in flight and no AXI read is outstanding.
   ``IDLE`` is synchronised live from the core.
4. Assert ``core_rst_n`` (and the NoC port reset with it), or gate the clocks.

To restart after a core reset: the core asks for the shadow set itself if one was committed
since the last APB reset (``STATUS.SHADOW_VALID`` = 1) and receives it at once if no
configuration write has been made since the last commit, else at the next commit; otherwise
write the configuration, set ``CTRL.ENABLE`` and write ``CTRL.COMMIT``. Clear ``CTRL.STOP``.
The camera path starts again from zero. The first frame started is searched against the buffer
named by its ``REF_BASE``, whatever that buffer holds; software that has no previous
quarter-scale copy can commit that frame with ``EST_MIN_INLIERS`` above the number of blocks of
the grid, which makes its motion identity, and restore the value for the next frame.

After an APB reset alone the registers hold their defaults, ``ENABLE`` is 0 and nothing has been
committed: the core completes the frames it has captured and then captures none. Software
writes the configuration again, sets ``ENABLE`` and commits.

5. Buffer rotation and release
==============================

The ISP writes each frame into DRAM twice: the full-resolution NV12 source frame (luma plane and
CbCr plane) and the quarter-scale luma copy. The block reads both and writes neither. Software
owns the rotation:

1. Before frame k's ``s_isp_tuser``, commit frame k's settings: ``SRC_Y_BASE``, ``SRC_C_BASE``
   (the buffers the ISP writes frame k into) and ``REF_BASE`` (frame k-1's quarter-scale copy).
   A commit completed before the ``s_isp_tuser`` beat applies to frame k; one written after the
   beat was accepted applies to frame k+1; a commit between the two applies whole to one of them
   (``interface.rst`` section 5.11).
2. A frame gets its tag when its search starts: the count, mod 256, of the frames started since
   the core reset, the first 0. Software keeps a table from tag to buffers.
3. A source buffer may be rewritten by the ISP only after its frame's release: the cause RELEASE
   and ``RELEASE[7:0]`` equal to that frame's tag. The quarter-scale copy written during frame t
   may be rewritten only after ``RELEASE[15:8]`` shows t (the search of the next frame, which
   used it as the reference, has ended).
4. A frame whose warp is skipped is released when it is replaced. A captured frame whose search
   is skipped gets no tag and no release; its buffers are free at once. ``SKIP_COUNT[31:16]``
   counts these, so that software keeps its table from tags to buffers in step.

Counting from the frame sequencing rules (``interface.rst`` sections 5.9 and 6), a frame holds
its source buffers in one of five states: captured and waiting for its search, searched,
estimated, pending, and warped (active). Up to five frames can therefore hold source buffers at
one time, and software that never waits for a release before it commits the next frame's
addresses needs six source buffers. In steady operation without encoder back-pressure two or
three are in use. A quarter-scale copy is in use from the start of the frame that writes it to
the end of the next frame's search: three quarter-scale buffers cover the copy being written,
the reference being searched and one waiting for its release. These counts are derived from
the rules, not measured.

6. Interrupt
============

``apb_irq`` is a level on ``apb_pclk``, high while any enabled bit of ``IRQ_STATUS`` is set.
Software clears a cause by writing 1 to it. A reset of either side raises no cause.

7. Power and bump map
=====================

7.1 Grid
--------

Rails on M1 and M2; straps on M5 to M7 for the via stacks, with several stacks on every macro; a
mesh on M8 and M9, denser over the window and cache macro groups. The block is fed only from the
SoC's bump pads above it: each pad feeds the M9 straps over its footprint. The M9 straps are the
block's supply pins (``VDD`` and ``VSS`` in the LEF view); there are no supply pins on the
block's edges.

7.2 Bump map
------------

The feed points are the SoC's bump pads over the block: VDD and VSS pads alternate in a
checkerboard of 25 um pitch, so that the pads of each rail stand at most 50 um apart (35 um on
the diagonal). Each pad, 16 um square, feeds the M9 straps of its net under its footprint; a
pad that would cover none of its net's straps moves in x onto the nearest one. The power-grid
script (``flow/pdn.tcl``, ``make pdn``) writes the map as ``bumps.tsv`` (pad centres in um from
the die's lower-left corner) and the feed points of the sign-off IR analysis as
``power_sources.toml``, three points along each strap under each pad, in its stage folder;
``make power-sources`` copies the feed points into ``signoff/eis.power.toml``, which the
sign-off configuration reads, and rewrites the table below; ``make power-sources-check`` fails
when either differs from what the step writes.

.. bump table begin (generated by flow/bump_table.py from the power-grid step's bumps.tsv; make power-sources)

The map of the current layout, copied from ``build/flow/pdn/bumps.tsv`` of its power-grid step
(``make pdn``) by ``make power-sources``, which copies the feed points of the same run into
``signoff/eis.power.toml``. 60 pads, 30 a rail: 15 of each rail over the logic band, 6 over each
macro group and 3 elsewhere over the north band.

=====  ======  ======  ======  ========================================
bump   net     x (um)  y (um)  over
=====  ======  ======  ======  ========================================
B01    VDD      28.31   20.39  south band (logic)
B02    VSS      43.83   20.39  south band (logic)
B03    VDD      68.83   20.39  south band (logic)
B04    VSS      93.83   20.39  south band (logic)
B05    VDD     118.83   20.39  south band (logic)
B06    VSS     143.83   20.39  south band (logic)
B07    VDD     168.83   20.39  south band (logic)
B08    VSS     193.83   20.39  south band (logic)
B09    VDD     218.83   20.39  south band (logic)
B10    VSS     243.83   20.39  south band (logic)
B11    VSS      18.83   45.39  south band (logic)
B12    VDD      43.83   45.39  south band (logic)
B13    VSS      68.83   45.39  south band (logic)
B14    VDD      93.83   45.39  south band (logic)
B15    VSS     118.83   45.39  south band (logic)
B16    VDD     143.83   45.39  south band (logic)
B17    VSS     168.83   45.39  south band (logic)
B18    VDD     193.83   45.39  south band (logic)
B19    VSS     218.83   45.39  south band (logic)
B20    VDD     243.83   45.39  south band (logic)
B21    VDD      28.31   70.39  south band (logic)
B22    VSS      43.83   70.39  south band (logic)
B23    VDD      68.83   70.39  south band (logic)
B24    VSS      93.83   70.39  south band (logic)
B25    VDD     118.83   70.39  south band (logic)
B26    VSS     143.83   70.39  south band (logic)
B27    VDD     168.83   70.39  south band (logic)
B28    VSS     193.83   70.39  south band (logic)
B29    VDD     218.83   70.39  south band (logic)
B30    VSS     243.83   70.39  south band (logic)
B31    VSS      18.83   95.39  north band
B32    VDD      43.83   95.39  window group
B33    VSS      68.83   95.39  window group
B34    VDD      93.83   95.39  window group
B35    VSS     118.83   95.39  window group
B36    VDD     143.83   95.39  north band
B37    VSS     168.83   95.39  cache group
B38    VDD     193.83   95.39  cache group
B39    VSS     218.83   95.39  cache group
B40    VDD     243.83   95.39  cache group
B41    VDD      28.31  120.39  north band
B42    VSS      43.83  120.39  window group
B43    VDD      68.83  120.39  window group
B44    VSS      93.83  120.39  window group
B45    VDD     118.83  120.39  window group
B46    VSS     143.83  120.39  north band
B47    VDD     168.83  120.39  cache group
B48    VSS     193.83  120.39  cache group
B49    VDD     218.83  120.39  cache group
B50    VSS     243.83  120.39  cache group
B51    VSS      18.83  145.39  north band
B52    VDD      43.83  145.39  window group
B53    VSS      68.83  145.39  window group
B54    VDD      93.83  145.39  window group
B55    VSS     118.83  145.39  window group
B56    VDD     143.83  145.39  north band
B57    VSS     168.83  145.39  cache group
B58    VDD     193.83  145.39  cache group
B59    VSS     218.83  145.39  cache group
B60    VDD     243.83  145.39  cache group
=====  ======  ======  ======  ========================================

.. bump table end

7.3 IR budget between levels
----------------------------

Static IR drops of the levels add: the SoC's package and grid down to the bump pads, then the
block's grid from the pads to each cell. The block is signed off at a static drop of at most 3%
of the supply on each rail (VDD and VSS), from its bump pads to every cell and macro supply
pin, at the typical corner, with each macro at its total power (3 mW each ``fakeram_256x64``,
4 mW the ``fakeram_256x128``, 2 mW the ``fakeram7_256x32``). The SoC's levels above the bump
pads must hold their own share so that their drop plus the block's 3% stays within the SoC's
total budget; the block's figure is a share of that total, not the total. The block's measured
drop per rail is in its sign-off report (``ir_drop_pct``).

7.4 Macro power in the IR analysis
----------------------------------

The requirements' macro figures (3 mW each ``fakeram_256x64``, 4 mW the ``fakeram_256x128``,
2 mW the ``fakeram7_256x32``) are each instance's total power. Sign-off's power check takes each
macro's Liberty power at the workload (the kit's views charge an energy on each clock edge, and
the clocks of idle bank sets are gated) and adds ``[power] macro_mw`` of its type to every
instance; so ``macro_mw`` is the figure less the Liberty power, never below 0. It is one number a
type, and the instances of a type differ in activity: it is taken against the instance with the
least Liberty power, so that no instance counts less than its figure in the IR analysis (within
0.001 mW where the activity of a later run differs).

Liberty power at the workload (``+test=workload``), from ``power/instances.tsv`` of the run
``signoff run signoff/eis.toml -j 8 --out build/signoff/full2`` (the layout of the RTL of
08:23 UTC, 2026-12-21, SAD_COLS = 12):

=================  ==============================  ===========  ======  ==============================
type               Liberty power of the instances  least (mW)   figure  ``macro_mw`` (mW)
=================  ==============================  ===========  ======  ==============================
fakeram_256x64     window banks 1.498 to 1.524;    0.794        3       3 - 0.794 = 2.206
                   cache set A 0.858; cache set B
                   0.794
fakeram_256x128    block queue 2.793               2.793        4       4 - 2.793 = 1.207
fakeram7_256x32    vector table 0.130              0.130        2       2 - 0.130 = 1.870, set
                                                                        to 1.871 (0.1297 measured)
=================  ==============================  ===========  ======  ==============================

Each macro's power in the IR analysis is then its Liberty power plus ``macro_mw``. On the
recorded run (``signoff run signoff/eis.toml -j 8 --record --out build/signoff/eis``, RTL of
09:08 UTC; rows in ``runs/signoff/macro_power.txt``): 3.000 to 3.001 mW for the cache set B banks,
3.064 mW for cache set A, 3.703 to 3.735 mW for the window banks, 3.999 mW for the block queue
(its Liberty power fell by 0.001 mW from the run above) and 2.001 mW for the vector table; 60.0 mW
for the 18 macros against the figures' 54 mW. The window banks count up to 0.735 mW above their
figure. With these powers the recorded run's static drop is 1.05% on VDD and 1.10% on VSS, and at
most 0.82% (VDD) and 0.89% (VSS) at any macro (``runs/signoff/ir.txt``, with a map of the drop over
the die).

8. Hand-off views
=================

``make views`` (``flow/views.mk``) builds the hand-off views from the ECO stage's layout into
``build/views/``, one place-and-route session for each corner (SS, TT, FF) and mode (``func``,
``shift``), and lists each file with its size and SHA-256 in ``build/views/MANIFEST.txt``.
``build/views/README.txt`` (generated) says which file is for what and gives the layout's clock
figures below. ``make final`` also copies the layout files to ``build/backend/final/`` (the files
that sign-off reads). ``make view-check`` compares every view with the flat layout (section 8.4).

8.1 Files
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content and use
   * - ``eis_top.gds``
     - the routed block with fill; the SRAM macros are instances of the kit's cells
   * - ``eis_top.def``
     - the routed block as DEF (the layout that sign-off reads)
   * - ``eis_top.lef``
     - abstract of the block (place and route, ``write_abstract_lef``): outline, signal pins on their edges
       and layers, obstructions on the routing layers, and the M9 straps as the supply pins
   * - ``eis_top.v``
     - the final netlist with the scan chains, and the kit's macros as instances; with ``eis_top.spef``
       for flat timing of the SoC
   * - ``eis_top.spef``
     - parasitics of the routed block, extracted with the platform's rules (one set of RC rules
       serves all corners in ASAP7)
   * - ``eis_top_MODE_CORNER.lib``
     - timing view of the block as one cell (``write_timing_model``), for the SoC's timing and clock
       tree with the block as a hard macro: ``MODE`` is ``func`` or ``shift``, ``CORNER`` is ``SS``,
       ``TT`` or ``FF`` (six views); each written in a session of its own (``flow/views.tcl``), from the
       mode's SDC without its ``set_driving_cell`` lines and the hand-off SPEF
   * - ``eis_top_MODE_CORNER.sdc``
     - the mode's constraints, standalone, with the port budgets as numbers for that corner (section
       8.3): for timing the block alone from its netlist and SPEF, and as the budgets of the SoC's paths
       to and from the block
   * - ``README.txt``, ``MANIFEST.txt``
     - which file is for what and the clock figures of the layout (generated by
       ``flow/view_readme.py``); size and SHA-256 of each file

8.2 Liberty views and clock insertion
-------------------------------------

Each view was written with only its own corner loaded: with several corners in one session a view
can take another corner's clock-to-output. A driving cell on the clock port would be counted into
every arc, so the views are written without one. Each view carries:

- setup and hold checks at the inputs, and clock-to-output arcs at the outputs, against ``core_clk``
  or ``apb_pclk`` at the block's pin; the checks already hold the block's own 5% derates (10% on the
  SRAMs), while the delay arcs (clock to output, and ``apb_psel``, ``apb_penable``, ``apb_pwrite``
  to ``apb_pslverr``) are nominal: give the block's instance the same 5% early and late cell-delay
  derates at the SoC, as a design-wide ``set_timing_derate -cell_delay`` does;
- the insertion of ``core_clk`` and ``apb_pclk``: ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs on each clock pin, as tables over the slew at the pin, nominal (no derate), the least and the
  largest latency over all the clock's register and SRAM clock pins. ``flow/view_lib.py`` checks
  their zero-slew entries against the flat layout's latencies of the same session (within 0.5 ps)
  and writes beside them, as comments, the latency by sink group with and without the derates; it
  adds an arc that the timer left out (none was, on this layout).

The tree of ``core_clk`` brings the clock to the SRAMs' clock pins 30 to 50 ps before the
registers' mean on purpose (``specification.rst`` section 10), so the least insertion is an SRAM's
and the largest a register's. The port budgets count from the registers' mean arrival: the SoC's
tree should clock its own registers on these interfaces at the clock's arrival at the block's pin
plus the registers' mean below, rather than plus the midpoint of the two arcs. Figures of the layout named in section 8.5, rising edge, ps, no driving cell at the
clock pin:

===========  ========  ===========  ===========  ============================  ================
mode         corner    clock        arcs, least  arcs, largest (nominal)       registers' mean
                                    (nominal)                                  (with derates)
===========  ========  ===========  ===========  ============================  ================
func, shift  SS        core_clk     170.6        232.6                         221.0
func, shift  TT        core_clk     131.4        174.2                         165.1
func, shift  FF        core_clk     108.0        142.6                         134.2
func, shift  SS        apb_pclk     81.9         93.4                          88.0
func, shift  TT        apb_pclk     62.4         71.6                          67.3
func, shift  FF        apb_pclk     51.3         59.6                          55.6
===========  ========  ===========  ===========  ============================  ================

The two modes' views differ only in the falling-edge insertion of ``core_clk`` (by 2.2 ps at SS,
0.9 at TT and 0.7 at FF, through the clock gates, which pass every edge in shift mode), in the last
digit of some values and in a few attributes: both modes hold ``scan_en`` constant, and the scan
paths are timed in both.

What a view does not carry:

- the bounds of the asynchronous reset inputs (``set_max_delay`` with ``-ignore_clock_latency``
  from ``core_rst_n`` and ``apb_presetn``): the view folds the block's clock latency into the
  reset inputs' setup checks, so that such a bound at the SoC would count from the block's clock pin
  instead of from the synchroniser. Time the resets at the SoC as inputs of their clock, as the
  views' setup checks do, or take the bound from flat timing (netlist and SPEF): with the committed
  SDC, ``core_rst_n`` meets it by 593.8 ps and ``apb_presetn`` by 748.8 ps at SS;
- the crossings between ``core_clk`` and ``apb_pclk`` and every other path inside the block;
- any timing of ``scan_en`` (constant in both modes), of ``apb_paddr[1:0]`` (unused: the registers
  are words) and of the 12 outputs that are constant (``m_axi_arburst``, ``m_axi_arcache``,
  ``m_axi_arprot``, ``m_axi_arsize``), as in the flat layout;
- a port net's wire: a Liberty pin is one capacitance, so the SoC's driver sees the whole net where
  the flat layout shields its far end. At ``scan_in[6]`` and ``scan_in[7]``, whose nets run far to
  their first cell, the views read setup up to 5.2 ps worse and hold up to 4.5 ps better than the
  flat layout (section 8.4): keep 5 ps of hold margin at the scan inputs, or time them flat.

8.3 Constraints
---------------

The committed SDC (``constraints/eis_func.sdc``, ``constraints/eis_shift.sdc``) counts each port
budget from the mean clock arrival at the block's registers, through a helper of the sign-off
installation that the SoC does not have. The hand-off SDC ``eis_top_MODE_CORNER.sdc``
(``flow/view_refs.tcl``, ``flow/view_sdc.py``) is the committed one with that helper's lines
replaced by numbers counted from the clock's edge at its port, at that corner, so one file per mode
and corner: the budget plus the late arrival for an input's ``-max`` delay and plus the early one
for its ``-min``; the budget less the early arrival for an output's ``-max`` delay and less the late
one for its ``-min``. The arrival is that of the register nearest the registers' mean, read on the
final layout with its extracted parasitics and the committed driving cell on the clock port (the
figures are in ``README.txt`` and in the file's comments; at SS, ``core_clk`` 221.8 ps early and
259.5 ps late). Driving cells, loads, derates, case analysis and the bounds of the crossings and
the resets stand as committed.

On the flat layout the hand-off SDC gives every input the same slack as the committed one. At the
outputs it is stricter: the committed SDC counts from a register inside the block, and the timer
credits the clock tree that the launching register shares with it (clock reconvergence
pessimism), which an outside register does not share; the hand-off SDC gives no such credit, and
the outputs' slack is up to 18.6 ps (SS), 20.7 ps (TT) and 10.7 ps (FF) lower. The arrivals come
from the place-and-route tool's timer on the ECO stage's extraction; sign-off extracts again and
picks its own register nearest the mean, whose arrival that timer reads within 1.3 ps of these.

The constraints carry both clocks, the port budgets of ``interface.rst`` section 2.1, on-chip
variation (5% on cells and nets, 10% on the macros) and the ``set_max_delay`` bounds on the
crossings and the asynchronous reset inputs. Chip-level timing that uses the block's Liberty view
leaves out the block's internal paths; a flat run reads the netlist and SPEF instead.

8.4 View check
--------------

``make view-check`` (``flow/view_check.tcl``, ``flow/view_check.py``) runs, at each corner and mode:

1. the flat layout (netlist, extracted parasitics) with the committed SDC and with the hand-off
   SDC: equal slack at every input within 0.5 ps, and no output slack above the committed one's;
2. each view as the one cell of a wrapper that wires the ports through, against the flat layout,
   both with the hand-off SDC less the resets' bounds that ignore clock latency (section 8.2; the
   resets are then timed as clocked inputs on both sides): the worst setup and hold slack of every
   port, by port group, within 6 ps. The clock ports' own slack, that of the block's inner paths,
   is listed and not compared.

It fails if any corner or mode fails, and writes its tables to ``build/views/check/``.
``make view-check-bad`` runs the checks on views with one arc changed (``tests/cases/views/``:
a setup check at ``m_axi_rdata[0]`` 25 ps later, a clock-to-output arc of ``m_enc_tvalid`` 12 ps
earlier, the largest insertion of ``core_clk`` 10 ps later) and on a view without the least
insertion of ``apb_pclk``; each of the first three must fail, and the last must be completed.

8.5 Figures
-----------

``make views``, ``make view-check`` and ``make view-check-bad`` at commit ``fd131d0`` (2026-12-21,
13:42 to 13:45 UTC, four threads), on the layout that the flow built at ``c217973`` (ECO stage of
13:23 UTC): the views in 100 s (twelve sessions of 2 to 14 s), the check in 43 s, the bad cases in
8 s; every comparison passed, and each bad case ended as it should. The largest difference of
slack between view and flat layout, by port group:

======  ======  =========================================  ============================  ================
mode    corner  largest (scan inputs)                      ISP inputs                    every other group
======  ======  =========================================  ============================  ================
func    SS      5.20 ps, ``scan_in[7]`` setup (hold 4.48)  3.06, ``s_isp_tuser`` setup   1.58
func    TT      4.79 ps, ``scan_in[6]`` setup (hold 4.10)  2.45, ``s_isp_tuser`` hold    1.24
func    FF      4.11 ps, ``scan_in[6]`` setup (hold 3.56)  2.67, ``s_isp_tuser`` hold    1.17
shift   SS      as func SS                                 as func                       as func
shift   TT      as func TT                                 as func                       as func
shift   FF      as func FF                                 as func                       as func
======  ======  =========================================  ============================  ================

At the scan inputs the view reads setup worse and hold better than the flat layout (section 8.2).

9. Test
=======

Nine scan chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 7 on ``core_clk``, chain 8 on
``apb_pclk``; ``scan_en`` = 1 in shift mode. The reset synchronisers are left out of the chains
and listed in the scan report. The SoC's test controller drives ``scan_en``, ``scan_in`` and
both clocks at 100 MHz in shift mode; in functional mode it holds ``scan_en`` at 0.
