=====================================
Revelstoke-EIS: specification
=====================================

Revelstoke-EIS is the electronic image stabilizer of a 4K security-camera SoC. Each frame it
measures the camera's motion from a quarter-scale copy of the image, estimates a smooth camera
path, and writes a stabilised 3840 x 2160 frame, cropped from a larger source frame, to the video
encoder. It is one flat block, ``eis_top``, in ASAP7, with 18 SRAM macros and about 50,000
standard cells. One layout is signed off at two speed grades of the same die: as level ``eis`` at
the requirements' core clock of 1.125 GHz (period 0.888 ns) and as level ``eis_1250`` at 1.25 GHz
(0.800 ns). The layout carries spare cells, and the ID register's revision byte is held in tie
cells, so that a fix after tape-out can change the metal layers alone (section 15).

The requirements of the Revelstoke-EIS Statement of Work hold where this specification is silent
or differs. The signals between the units are fixed in the unit interfaces, and the ports and
registers as the SoC and software see them in the ports and registers.

.. contents:: Sections
   :depth: 1
   :local:

1. Method and reference documents
=================================

The block follows the method of two published designs:

[SONIC]
   Wim J. C. Melis, Peter Y. K. Cheung, Wayne Luk, "Image Registration of Real-time Video Data using
   the SONIC Reconfigurable Computer Platform", IEEE Symposium on FPGAs for Custom Computing
   Machines, 2002.

[COPROC]
   Muhammad Shahzad, Saira Zahid, "Image Coprocessor: A Real-time Approach Towards Object Tracking".

The method, step by step, and where each step comes from:

1. **Block matching on a fixed grid** ([SONIC] section 4, "The Solution", and section 5.1,
   "Motion vector estimation"). The frame is divided into square blocks, and for each block a motion
   vector is found by a full search for the best match in a window of the other frame, by the
   sum of absolute differences (SAD). As in [SONIC] section 5.1, one row of blocks is buffered
   on chip and the reference data are fetched into buffers ahead of the search, so that the
   matching and the fetch overlap. Here the blocks are 16 x 16 pixels of the quarter-scale luma,
   on a grid of up to 16 x 12 blocks, and the search range is plus or minus 32 pixels
   (65 x 65 candidates) in the previous frame's quarter-scale copy.
2. **Least-squares affine fit of the vectors** ([SONIC] section 4, equations 5 to 11, and
   section 5.2, "Distortion Parameter Estimation"). Each vector, taken at its block's centre,
   gives two equations in the six affine parameters, and the over-determined system is solved by
   least squares, separately for the x and the y triple. Because the grid positions are fixed,
   [SONIC] precomputes the pseudo-inverse. Here the normal-equation sums are accumulated as the
   vectors arrive and a 3 x 3 system is solved once per frame. Beyond [SONIC], blocks without
   texture are left out (the valid bit), blocks whose residual or minimum SAD is too large are
   dropped and the fit is repeated once, and the estimate runs in hardware rather than on a host.
3. **Camera path and correction.** The frame-to-frame motions are accumulated into a camera path.
   Each path parameter is smoothed by a Kalman filter with programmed process and measurement
   noise, and the correction (smoothed path against actual path) is clamped so that the warp stays
   inside the source frame and inside one cache set (sections 13.4 and 14.3.9). [COPROC] section
   3.5, "Rotation", and its translation module describe the same correction in its two simplest
   forms, a displacement and a rotation of each pixel by measured amounts. Here both, and zoom and
   shear, are one affine map.
4. **Reverse-mapped warp with bilinear interpolation** ([SONIC] section 4, equation 12 and the text
   that follows it, and section 5.3, "Image Registration"). Each output sample is mapped back into
   the source frame, and its value is interpolated from the four source samples around that
   position, so that no output sample is left unfilled. [SONIC] section 5.3 notes that four reads
   for one sample from a two-port memory cannot give one sample a cycle and buffers the source
   data. Here the source data are buffered in a cache whose banks are interleaved 2 x 2, so that
   the four neighbours of any position are read in one cycle.

[COPROC] section 3 also shows the block's memory organisation in small: an image read from one
on-chip buffer, mapped, and written to another.

2. Function and external view
=============================

Per frame the block:

- takes the frame's quarter-scale luma (default 1056 x 594, 8 pixels a beat) from the ISP
  scaler on a 64-bit AXI4-Stream (``s_isp_*``, west edge), and captures the 16 x 16 blocks of
  the grid;
- reads each block's 80 x 80 reference window from the previous frame's quarter-scale copy in
  DRAM over a 256-bit AXI4 read master (``m_axi_*``, north edge) and finds its best match;
- fits the frame's affine motion, updates the smoothed camera path and computes the warp;
- reads the full-resolution NV12 source frame (default 4224 x 2376, 10% margin around the
  output) from DRAM over the same AXI4 master, and writes the warped 3840 x 2160 output, 8-bit
  4:2:0, in tiles of 64 x 16 luma plus 64 x 8 interleaved CbCr, on a 64-bit AXI4-Stream
  (``m_enc_*``, east edge) to the encoder;
- is configured and observed through an APB3 slave on its own clock (``apb_*``, south edge),
  with one level interrupt ``apb_irq``.

The ISP writes the source frame and the quarter-scale copy into DRAM. Software rotates the
buffers and gives their addresses for each frame (section 7 and the ports and registers,
section 7). The block only reads DRAM.

3. Units and pipeline
=====================

3.1 Units
---------

The units and their cell estimates are listed below. The estimates were made before synthesis,
at ``SAD_COLS`` = 8, against a planned total of 50,000 standard cells. Module names, instances and
the signals between the units are in the unit interfaces, section 1.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - instance
     - function
     - cells
   * - ``u_blkx``
     - block extractor: unpacks the ISP stream, writes the block rows of the current grid row into
       the block queue, drops the lines and pixels outside the grid
     - 1,500
   * - ``u_wfetch``
     - window fetch: requests the 80 x 80 window reads (80 rows of 3 or 4 beats), writes the beats
       into the idle window set
     - 1,500
   * - ``u_sad``
     - SAD array: aligner, N candidate columns, best-match merge; writes (valid, dx, dy, min SAD,
       edge) to the vector table
     - 18,000
   * - ``u_est``
     - path estimator: least-squares affine fit, outlier drop, refit, Kalman smoother, clamp
     - 11,000
   * - ``u_rsmp``
     - resampler: output-to-source mapping, tile source box, 2 x 2 interleaved cache, 2 x 2 select,
       bilinear interpolation, output buffer, tile packer
     - 7,000
   * - ``u_rfetch``
     - source fetch: turns each tile's source box into AXI reads, writes the beats into the idle
       cache set
     - 1,500
   * - ``u_axi``
     - AXI read master: arbitration between the two fetch units, 32-entry outstanding table (ARID =
       entry), R routing by RID
     - 3,000
   * - ``u_regs``
     - APB registers: APB3 slave on ``apb_pclk``, configuration shadow, status, interrupt,
       clock-domain crossings
     - 3,500
   * - ``u_frame``
     - frame sequencer: frame start and end, settings record, frame tags, interlocks between units,
       counters
     - 1,000
   * - wrappers
     - ``eis_sram_*``, ``eis_clk_gate``, ``eis_revision``, ``eis_sync``, ``eis_reset_sync``
     - 500

The size of the SAD array is set by ``SAD_COLS`` (N). N = 6 to 10 and 12 are accepted, and
N = 11 fails the aligner's window (section 4.3). ``eis_top`` sets N = 12, the largest, because
it brings the synthesised count nearest the planned 50,000 logic cells (section 13.3 gives the
count). Nothing is added to make up the difference.

The spare cells of section 15 are a layout provision, not RTL. They are not in the synthesised
netlist and do not count against the 50,000.

3.2 Pipeline of one frame
-------------------------

Frame k passes through three stages, each overlapping the stages of its neighbours:

::

    ISP stream of frame k      |=== capture grid rows 0..11 ====|
    motion search of frame k      |== row 0 ==|...|== row 11 ==|
    estimate of frame k                                          |est| (<= 2,000 cycles)
    warp of frame k                                                  |==== 8,100 tiles ====...
    ISP stream of frame k+1                                       |=== capture ...
    motion search of frame k+1                                       |== row 0 ==| ...

1. **Capture and search.** As the ISP streams frame k, the block extractor captures grid row r
   into the block queue, and the SAD array searches the row's blocks while the extractor waits for
   the next grid row's first line. The window fetch keeps up to two windows ahead of the search
   in the two window sets. Each vector is written to the vector table and, in the same cycle,
   seen by the estimator, which adds it to its sums.
2. **Estimate.** After the frame's last vector (the 192nd on the default grid) the estimator
   solves, refits, smooths and clamps, and loads the warp of frame k into the resampler's
   pending slot within 2,000 cycles.
3. **Warp.** When the resampler finishes frame k-1 (or is idle) it takes the pending slot and
   warps frame k tile by tile, in output order, row of tiles by row of tiles. For each tile it
   computes the source box and has the source fetch load it into the idle cache set while the
   active set is read. One output sample is interpolated per cycle from a filled set.

The warp of frame k runs while the ISP streams frame k+1 and the motion search of frame k+1
runs. The two fetch units share the AXI port.

4. Memories and address maps
============================

4.1 Macros
----------

Eighteen macros of the kit, each behind a wrapper (unit interfaces, section 1). Sizes are those of
the kit's LEF views.

=====================  ====================  ===========  ========================================
instances              macro                 size (um)    use
=====================  ====================  ===========  ========================================
``u_blkq``             ``fakeram_256x128``   16.72 x 84   block queue: one grid row, 16 blocks x
                                                          16 rows; one word = one block row
``u_win_a0..3``,       ``fakeram_256x64``    16.72 x 42   window sets A and B, four banks each
``u_win_b0..3``
``u_vec``              ``fakeram7_256x32``   8.36 x 42    vector table, one word a block
``u_src_a0..3``,       ``fakeram_256x64``    16.72 x 42   source cache sets A and B, four banks
``u_src_b0..3``                                           each, 2 x 2 interleaved
=====================  ====================  ===========  ========================================

The macro area is 16 x 702.24 + 1,404.48 + 351.12 = 12,991.44 um2. The kit gives the macros an
abstract layout view and a typical-corner timing and power view only, so every figure that rests
on them is an estimate.

Each macro is single-ported, with one read or one write a cycle. The read data are valid in the
cycle after the access and are used in no other cycle. Each wrapper drives ``ce`` only on an
access. The clocks of the window sets, the cache sets, the block queue and the vector table are
gated per group (section 10.1), and run only in cycles with an access to that group.

4.2 Block queue
---------------

One 128-bit word is one block row: 16 pixels, pixel i in bits ``8i+7:8i``. Address
``16 x column + row`` (column 0..15 of the grid row, row 0..15 of the block): 256 words, the
whole macro. The queue holds exactly one grid row. The extractor writes grid row r+1 only after
the SAD array has searched every block of grid row r (``sad_row_done``), and until then it holds
``s_isp_tready`` low on the first captured line of row r+1. Writes and reads therefore never
share a cycle.

4.3 Window sets
---------------

A window is 80 rows of 80 quarter-scale pixels, row r covering bytes
``ref_base + (by - 32 + r) ref_stride + (bx - 32) + 0..79`` of the previous frame's copy, where
(bx, by) is the block's top-left corner (unit interfaces, section 5.2). As ``bx`` is a multiple of
8, a window row is ten 8-byte words, fetched in 3 or 4 32-byte beats. Window word
i = 10 r + w (row r, word w = 0..9) is held in bank ``i mod 4`` at address ``i div 4``: 800
words, 200 in each bank of the set.

Each cycle of the search the four banks of the read set deliver 32 contiguous bytes that start
on an 8-byte boundary, and the aligner selects the 16 + N - 1 bytes that begin at the group's first
horizontal offset ``dx0``. This needs ``(dx0 mod 8) + 16 + N - 1 <= 32`` for every group,
which holds for N = 6 to 10 and 12 and fails for N = 11: its group at dx0 = 55 has
dx0 mod 8 = 7 and needs 7 + 26 = 33 bytes.

One set is filled while the other is read, and the set written is never the set being read.

4.4 Vector table
----------------

256 words of 32 bits, entry ``16 x grid row + grid column`` (192 entries used on a 16 x 12
grid). The word holds valid (bit 31), dx (30:24), dy (23:17), min SAD (16:1) and edge (bit 0),
as the unit interfaces fix them in section 5.3 (formats in section 5.1). The SAD array writes each
entry once per frame, and the estimator reads the table in its residual pass. The estimator's
``est_busy`` holds off the SAD array's writes, so that reads and writes never share a cycle.

4.5 Source cache sets
---------------------

Each set has four banks of 256 words of 64 bits (2,048 bytes a bank, 8,192 bytes a set). Bank
``2 py + px`` holds the box-relative rows of parity ``py`` and the columns of parity ``px``:
luma pixels, or Cb/Cr pairs for chroma. A word holds 8 luma pixels, or 4 pairs, of one row and
one parity. The luma region starts at word 0 of each bank and the chroma region at word
``CB = ceil(HL / 2) 2 BL``. The word and lane formulas are in the unit interfaces, section 7. Any
2 x 2 neighbourhood of samples lies in four different banks and is read in one cycle.

A tile's box fits a set when ``ceil(HL / 2) 2 BL + ceil(HC / 2) 2 BC <= 256`` words in the
parity-0 banks, which hold the larger share. The estimator's clamp keeps every tile's box within
this bound (section 14.3.9).

One set is filled while the other is read, and the set written is never the set being read.

5. Number formats
=================

5.1 Formats between units
-------------------------

These formats are fixed by the unit interfaces (sections 3, 5.3 and 5.4). The formats inside the
estimator and the resampler are fixed by their own sections (section 14) and summarised in
sections 5.2 and 5.3.

=======================  ========================  ================================================
quantity                 format                    notes
=======================  ========================  ================================================
vector dx, dy            7-bit two's complement    -32..32 quarter-scale pixels (best - 32)
min SAD                  16-bit unsigned           0..65,280 (256 differences of at most 255)
valid                    1 bit                     largest SAD - smallest SAD >= ``EST_CONTRAST``
edge                     1 bit                     \|dx\| = 32 or \|dy\| = 32
``est_resid_max``        Q8.4 unsigned             quarter-scale pixels; default 32 = 2 pixels
``kf_q_t``, ``kf_r_t``   Q8.8 unsigned             square pixels (translation)
``kf_q_l``, ``kf_r_l``   unsigned, unit 2^-32      linear terms (variance of a Q.16 ratio)
``clamp_lin``            unsigned Q0.16            largest linear correction; 0x0400 = 1/64
warp A, B, D, E          Q2.22 signed, 25 bits     source pixels per output pixel
warp C, F                Q14.22 signed, 37 bits    full-resolution source pixels
=======================  ========================  ================================================

The warp maps an output luma sample (x, y), x = 0..64 out_tx - 1, y = 0..16 out_ty - 1, to the
source luma position ``xs = A x + B y + C``, ``ys = D x + E y + F``. An output chroma pair
(u, v) maps to the source chroma position ``us = A u + B v + Cc``, ``vs = D u + E v + Fc`` with
``Cc = (C >>> 1) + ((A + B - 2^22) >>> 2)`` and ``Fc = (F >>> 1) + ((D + E - 2^22) >>> 2)``
(arithmetic shifts on the Q.22 integers). This places each chroma sample at the centre of its
2 x 2 group of luma samples, in the source and in the output.

5.2 Path estimator
------------------

The estimator is integer arithmetic throughout, and section 14.3 fixes its formats (``Q.n`` is a
two's complement integer counting units of 2^-n). The grid coordinates count half a grid pitch
from the grid's centre (-15..15 and -11..11), and the twelve normal-equation sums are exact
integers. The fit parameters are Q.20 quarter-scale pixels, the frame motion and the path
correction Q.18 full-resolution pixels (c, f) and Q.22 ratios (a, b, d, e), and the Kalman gain
Q.16. There is one signed 32 x 18 multiplier, a product every second cycle into a 44-bit
accumulator, and one restoring divider, 29 cycles a division, whose overflow gives identity
motion. ``clamp_lin`` = 0x0400 (1/64) allows about 0.9 degree of roll or 1.6% of zoom.

The estimator delivers the warp A to F in the formats of section 5.1. With identity motion on
every frame the warp decays to the plain centre crop: A = E = 2^22, B = D = 0 and, at the
default sizes, C = 192 and F = 108 pixels.

5.3 Resampler
-------------

The resampler's formats are fixed in section 14.4. Its tile origins and sample positions are
Q.22 values stepped by exact additions of the warp's terms, so each equals the direct evaluation
of the warp, and the integer part of a position relative to the tile's box is the column and row
in the box. The interpolation weights are the top 6 fractional bits of the position (1/64
pixel), and the sample is rounded half up:
``((64 - wx)(64 - wy) p00 + wx (64 - wy) p10 + (64 - wx) wy p01 + wx wy p11 + 2048) >> 12``.

Because the box is computed from the same exact values, no sample of a tile falls outside its
box. The resampler does not clamp positions to the source frame. The estimator's clamp keeps
the neighbourhood of every luma sample inside the luma plane and that of every chroma sample
inside the CbCr plane (section 14.3.9).

6. Per-frame settings record
============================

The configuration written over APB is a shadow set, and ``CTRL.COMMIT`` hands the whole set to the
core at once (section 8.3). In the core it appears as ``cfg_*``, stable between hand-overs.
When the frame sequencer accepts a frame start it copies ``cfg_*`` into the frame's settings
record: buffer addresses and strides, sizes, grid, estimator and Kalman settings, clamp (the
unit interfaces list the fields in section 3). Each unit uses the record of the frame it is
working on:

- the block extractor latches frame k's grid from ``cfg_*`` in the cycle of frame k's first
  beat, the same values that the record takes at that edge;
- the SAD array (grid size, contrast threshold) and the window fetch (reference address and
  stride, grid) latch frame k's fields at frame k's search start (``frm_start``), and the window
  fetch requests nothing of frame k before it;
- the estimator latches its fields (grid, thresholds, noise, clamp, source and output sizes,
  source bases and strides, tag) at ``frm_start`` and copies them at ``sad_frame_done``, so the
  next frame's search may start while frame k's estimate runs;
- the fields the warp needs (source bases and strides, output tiles) leave with frame k's
  estimate into the pending slot, and the resampler and the source fetch take them when the
  resampler starts frame k.

So a hand-over never changes a frame that has started: each frame uses one whole committed set.

7. Frame sequencing
===================

7.1 Frame capture, start and frame tags
---------------------------------------

A frame begins at its ``s_isp_tuser`` beat. In the cycle after that beat is accepted, the frame
sequencer decides whether the frame is captured (``frm_take``): only while the core holds a
committed set (``cfg_valid``), ``ENABLE`` is set in that set and ``CTRL.STOP`` is clear;
otherwise the block extractor accepts and discards the frame's beats. A captured frame's record
is copied from ``cfg_*`` at the same edge (section 6).

The search of a captured frame starts (``frm_start``) once the search of the previous frame has
ended (``sad_frame_done``). The frame then gets its tag: an 8-bit count of the frames started
since the core reset, the first 0. A captured frame whose search has not started when a newer
frame is captured is replaced by it: it gets no tag, no unit has read its buffers, and it is
counted (``SKIP_COUNT[31:16]``) and raises the cause SKIP. A captured frame cut short before its
search starts is dropped in the same way (section 7.4).

7.2 Estimate, pending slot and skip
-----------------------------------

The estimate of frame k goes into the resampler's pending slot with frame k's tag, one cycle
after ``est_done``. When the resampler has no active frame it takes the pending slot, if full, as
its active set and starts that frame with ``m_enc_tuser``. If an estimate arrives while the
pending slot is still full and is not being taken, the newer estimate replaces it, and the older
frame's warp is skipped, counted (``SKIP_COUNT[15:0]``) and raises the cause SKIP. No tile mixes
two parameter sets. ``FRAME_TAGS`` shows the tags of the active and pending slots.

7.3 Release
-----------

A frame's buffers are released when no unit will read them again:

- the source buffers (luma and CbCr planes) of frame k when the encoder accepts the last beat of
  frame k's last tile, or when frame k's warp is skipped (``RELEASE[7:0]`` = k);
- the quarter-scale copy written during frame k, when the search of the next frame started ends
  (``RELEASE[15:8]`` = k). Ports and registers, section 7, says which copy that search reads.

Each release raises the cause RELEASE. Software rewrites a buffer only after its release
(ports and registers, section 7).

7.4 Frames shorter than their grid
----------------------------------

An ISP frame can end before the last line of its grid, for example when the sensor changes mode.
The next frame's ``s_isp_tuser`` beat ends such a frame (a cut frame): the block extractor
detects it in that beat's ``blkx_sof`` cycle, as a frame start while the captured frame has not
reached the end of its last grid row, and signals ``blkx_cut``. The block then:

- raises the cause CUT (``IRQ_STATUS`` bit 6);
- makes no estimate of the cut frame (no ``est_done``, no pending slot, no warp), and the
  estimator's camera path stays as the last estimate left it;
- if the cut frame's record still waits for the previous search, drops it as a skipped search
  (no tag, ``SKIP_COUNT[31:16]``, cause SKIP), as when a newer frame replaces it;
- otherwise stops the cut frame's search (``frm_abort``): the window fetch issues no further
  request and the SAD array starts no further block. The reads and blocks under way complete,
  and their vectors are written to the table (and overwritten by the next frame). When both
  units are idle, ``frm_flush`` ends the search: it clears the window fetch's set state, the SAD
  array's queue of windows and the estimator's sums, releases the quarter-scale copy of the
  frame started before (as any search end, section 7.3), and lets the next record start;
- drops a complete grid row of the cut frame held in the block queue when the stopped search
  (or the dropped record) has been dealt with (``frm_cut_busy`` low), or when the blocks under
  way finish that row.

The cut frame keeps the tag it got at its start, and its source buffers are read by no unit and get
no release of their own. The frame that cut it is captured as usual and its search starts after
the stopped search has ended, but its estimate is identity motion (below). A stopped search
ends at most one block search after the cut (6,240 cycles at ``SAD_COLS`` = 12), or later by the
remainder of the previous frame's estimate (at most 2,000 cycles), which holds the vector
writes, and by the latency of the window reads under way. The bench's ``stall`` run cuts three
frames in this way while an earlier frame is output and checks the whole frame that follows
against the model. That frame is captured at the beat that cuts frame 6, so its estimate is
identity motion (section 14.5.9 and the ports and registers, sections 3.1, 5.14 and 6).

The frame captured at the beat that cuts a frame is searched against the cut frame's
quarter-scale copy, which the ISP wrote only down to the cut. Below the cut that buffer still
holds an older frame. Blocks there match the older frame, the fit succeeds and the path filter
would take the motion of several frames as the motion of one, so the output would jolt at every
sensor mode change. We therefore give that frame identity motion:

- When ``blkx_cut`` is high in the take cycle, the frame sequencer loads
  ``rec_est_min_inliers`` with ``cfg_est_min_inliers | 0xE0``. Bits 7 to 5 set give at least
  224 for every register value, more than the 192 blocks of the largest grid, so the estimator
  branches to identity motion at its first instruction, as after a failed first fit.
- ``STATUS.EST_IDENT`` is set, the path filter runs with zero motion, and the frame is warped as
  usual with the filtered correction. Its tag, releases, SKIP and CUT causes and latencies, and
  its inlier count (equal to its used vectors), are those of a frame whose first fit fails.
- Setting bit 7 alone, or bits 7 and 6, would not do. The default 24 gives 152 with bit 7, and
  64 gives 192 with bits 7 and 6, which a full grid reaches.
- The first frame after a core reset is never captured at a cutting beat and is not affected.

8. Clocks, resets and crossings
===============================

8.1 Clock domains and speed grades
----------------------------------

=============  ===========================  ===================================================
clock          frequency                    domain
=============  ===========================  ===================================================
``core_clk``   1.125 GHz (level ``eis``),   every unit but the APB side of ``u_regs``, all 18
               1.25 GHz (level              macros, scan chains 0 to 7
               ``eis_1250``)
``apb_pclk``   100 MHz                      APB slave, shadow set, interrupt output, scan
                                            chain 8
=============  ===========================  ===================================================

The two clocks are asynchronous to each other. In scan shift mode (``scan_en`` = 1) both clock
pins pulse at 100 MHz. There is no divided or generated clock. The only derived clocks are the
gated clocks of section 10.1, which keep the phase of their source clock.

The two speed grades are one die and one layout. Level ``eis`` is configured by
``signoff/eis.toml`` and level ``eis_1250`` by ``signoff/eis_1250.toml`` with the design file
``design_1250.json``, and ``make signoff`` signs off both on the one GDS. Both levels read the same
RTL, testbench, netlist and GDS, and they differ only in the functional constraints that sign-off
reads (section 8.4). We build the layout against the faster grade's constraints: synthesis and every
layout step read ``constraints/eis_func_1250.sdc`` (``eis_func_sdc`` in ``flow/setup.tcl``), so
that the same database meets 800 ps and, with more slack, 888 ps. The units are pipelined for the
800 ps period, and none of them spends an extra cycle for it (the unit sections give the stages).
Throughput and latency are counted in cycles, so their bars are the same at both grades
(section 13).

8.2 Resets
----------

``core_rst_n`` and ``apb_presetn`` are active low with asynchronous assertion. Each is
synchronised in its own domain by a two-flop reset synchroniser (``u_rst_core``, ``u_rst_apb``)
whose output, ``rst`` or ``prst``, rises two domain-clock edges after the input falls and falls
two edges after the input rises. Every register uses a synchronous reset from its domain's
signal (the kit's scan flops have no asynchronous reset). The reset synchronisers are left out
of the scan chains.

The four core handshake outputs, ``s_isp_tready``, ``m_axi_arvalid``, ``m_axi_rready`` and
``m_enc_tvalid``, are each the AND of their register and ``~rst``. No handshake completes at an
edge at which the logic behind its port is in reset, and every output changes only at a
``core_clk`` edge, on an ordinary synchronous path timed with the port budget. A transfer at one
of the two edges between ``core_rst_n`` falling and ``rst`` rising completes into logic that is
not yet in reset, and is lost when the reset acts, as any data in flight. ``apb_pready`` is low
while ``prst`` is high.

The ports and registers (section 8) give what a reset of one domain alone does. A
core reset alone clears the core, cuts off the tile in flight, keeps the APB registers and makes
the core request the whole configuration again. An APB reset alone returns the registers to their
defaults, lets the core complete the frames already captured, and then starts no frame until a
new commit.

8.3 Crossings
-------------

All crossings between the domains are in ``u_regs``, and each synchronised bit passes through an
``eis_sync`` of two flops.

- **Configuration.** The APB side holds the shadow set. A commit raises a request that crosses
  into the core. The shadow set is held unchanged while the hand-over is pending (a qualified
  crossing: configuration writes are refused meanwhile), and the core loads every ``cfg_*`` bit
  in one cycle and acknowledges back through a synchroniser (four-phase). The core holds a
  configuration-valid bit ``cfg_valid``, set by the load and cleared by the core reset and
  while the APB side is in reset. While ``cfg_valid`` is clear the core captures no frame, and
  the APB side hands the shadow set over again by itself if it has been committed since the APB
  reset (``SHADOW_VALID``).
- **APB reset level.** The APB side's reset, stretched to three ``apb_pclk`` cycles after
  ``prst`` falls, is synchronised into the core, where it clears ``cfg_valid``, blocks the load
  and holds the core's side of the status snapshot.
- **Status and counters** cross as one snapshot: the core loads all of them into one register in
  one cycle and raises a request, and the APB side copies the held register and acknowledges
  (four-phase), over and over. They lag the core by a few APB cycles. ``STATUS.IDLE`` and
  ``STATUS.CFG_VALID`` are synchronised live, each on its own.
- **Interrupt causes.** Each cause is a sticky bit in the core, crossed as a four-phase level and
  cleared by the APB side's acknowledge, so that two events inside one APB cycle set the cause
  once and a reset of either side sets none.
- **Live control.** ``CTRL.STOP`` crosses through a synchroniser without a commit.

Every crossing path and every asynchronous input is bounded to one core period by
``set_max_delay`` (section 8.4).

8.4 Timing constraints
----------------------

There is one constraint file for each functional grade and one scan-shift file that both levels
share. The times are in ps and the loads in fF, and the figures are the sign-off limits'.

=================================  ======================  ======================  ===================
item                               ``eis_func.sdc``        ``eis_func_1250.sdc``   ``eis_shift.sdc``
=================================  ======================  ======================  ===================
level                              ``eis``                 ``eis_1250``            both
``core_clk`` period                888                     800                     10,000
``apb_pclk`` period                10,000                  10,000                  10,000
``scan_en`` (case analysis)        0                       0                       1
crossing and reset bounds          888                     800                     800
scan port budgets                  300                     300                     4,000
=================================  ======================  ======================  ===================

Every file holds the same remaining constraints:

- Clock uncertainty of 25 ps for setup and 10 ps for hold on both clocks.
- Derates of 5% on cells and nets, and 10% on the SRAM macros, whose libraries hold a typical
  view only.
- Clock pins driven by ``BUFx8``, other inputs by ``BUFx4``, and 8 fF on every output.
- The port budgets of the ports and registers (section 2.1), outside the block, counted
  from the mean clock arrival at the block's registers (sign-off's ``at_mean_arrival``), so that
  a port path sees the block's own insertion delay.
- The resets arrive from the SoC's reset controller at no set time. Each reset input is given a
  zero input delay on its own domain's clock, so that the timer traces it, and is then bounded
  like a crossing. It reaches only the first flop of its reset synchroniser.
- The crossings in both directions and the two reset inputs are bounded by ``set_max_delay``
  with ``-ignore_clock_latency`` to one period of the grade's core clock, and have no hold check,
  because the clocks (or the reset and its clock) are asynchronous. The shift file's bound is
  800 ps: both levels read it, 800 ps lies within level ``eis``'s 888 ps, and sign-off takes a
  level's ``max_delay_ns`` as the longest bound of any of its modes.

The layout steps read the functional file with two changes, so that they repair more than
sign-off times (``eis::read_func_constraints`` in ``flow/lib/eis.tcl``):

- ``scan_en`` is left free rather than held at 0, so that the paths into the flops' scan inputs
  and the clock gates' test enables get hold repair too. Held at 0 it would leave the scan inputs
  untimed, and held at 1 it would stop every edge at the register gates in the timer, so the
  shift paths behind the gates would first be timed at sign-off.
- ``scan_en`` stays timed on ``core_clk`` with its 300 ps budget, which gives it a buffer tree
  that reaches every core-side enable within the period. Its paths into the APB side's enables
  (chain 8) would read as core-to-APB crossings bounded at one core period, which no sign-off
  mode has (``scan_en`` is a constant in each), so the layout steps set them false.

The steps that time the three corners at once bind setup at SS and hold at SS and FF. Every
corner uses the macros' typical views, derated as above.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle of 1.6:1 whose core holds the standard cells and the macros at a
starting utilisation of 52% (requirements). The other 48% of the core leaves room for the cells
that the flow adds (hold buffers, the clock tree and repair buffers, planned at up to 15% more
cells than synthesis gives) and for the wires at the macro channels. We size the outline from the
synthesised netlist (``flow/floorplan.tcl``):

- The cell area counts every standard cell of the netlist, and each register at the area of its
  scan twin (``SDFHx<n>`` for ``DFFHQNx<n>``), because the scan swap follows the floorplan. The
  macro area is 12,991.44 um2 (section 4.1).
- The core area is the sum divided by 0.52. The width is the square root of 1.6 times that area,
  and the height the width divided by 1.6. Both are rounded up to whole sites (0.054 um) and rows
  (0.27 um) of the kit's site ``asap7sc7p5t``.
- The die adds a margin of eight rows (2.16 um) on every side of the core, which gives the pins'
  wires room to turn into the core.

For the current netlist this gives a core of 4,793 sites by 600 rows, 258.822 x 162.00 um =
41,929 um2 (1.598:1), and a die of 263.142 x 166.320 um = 43,766 um2. The die must stay within
the limits' 44,200 um2 (``die_area_um2``). The starting utilisation is 51.9%, so the cells with
their scan twins take about 8,770 um2 beside the macros. ``make targets-check`` holds the core's
aspect ratio within 1% of 1.6 and the starting utilisation within 0.5 points of 52%, since the
rounding to rows and sites moves both a little.

9.2 Macros, channels and pins
-----------------------------

The floorplan follows the data. The quarter-scale stream enters at the west, the DRAM reads come
from the NoC in the north, and the output leaves at the east. The north band holds all macros but
the vector table, and the south band holds the logic.

::

     north: m_axi_* pins, centred over the AXI master (about 41 um of edge)
     +---------------------------------------------------------------------------+
     |blkq |ch| window banks A/B       | AXI master,   | source cache A/B        |
     |84 um|  | 2 rows x 4, facing    | R input regs, | 2 rows x 4, facing      |
     |tall,|  | pairs, channels that  | fetch units   | pairs, channels that    |
     |pins |  | open south            |               | open south              |
     |east |  |                       |               |                         |
     |-----+--+-----------------------+---------------+-------------------------|
     |block  | SAD array: aligner at | vector | path  | resampler: 2x2 select,  |
     |extract| the channel mouths,   | table  | est.  | interpolator, output    | east:
     |west:  | columns side by side  |        |       | buffer, tile packer     | m_enc_*
     |s_isp_*|        frame sequencer, APB registers (south)                     |
     +---------------------------------------------------------------------------+
     SW corner: core_clk     south: core_rst_n, apb_*, scan_*

The macros are found by instance name and placed by ``flow/floorplan.tcl``:

- **North band.** Two rows of 42 um banks, 1.08 um apart and 85.08 um in all, stand flush with
  the north edge of the core and leave about 77 um of its height to the south band. The gap between the
  rows lies inside the macros' halo, so no cell row lies between them, and the pins at the bottom
  of an upper bank and at the top of a lower one keep a way in. The macro placement puts the
  macros' pins on the M4 tracks, which can lift a macro by part of a track pitch, so the band
  comes down one M4 pitch at a time until the upper row fits under the core's edge.
- **Widths along the band,** from west to east: ``u_blkq`` (16.72 um), its channel (10 um), the
  window group, the AXI master's room (41 um) and the source cache group, flush with the east edge.
  The two groups share what is left, and each is four banks and two channels wide, so the channels
  widen with the core. With the core above, a group gets (258.822 - 16.72 - 10 - 41) / 2 =
  95.55 um and a channel (95.55 - 4 x 16.72) / 2 = 14.34 um, rounded down to whole sites:
  14.31 um. The groups are then 95.50 um wide and the AXI master's room 41.1 um. The floorplan
  stops with an error if a channel would be narrower than 8 um.
- **Facing pairs.** A macro's pins are on one vertical edge, on M4 (the west edge in the kit's R0
  orientation). Banks stand in facing pairs, the left one mirrored (MY) and the right one as drawn
  (R0), so that their pins face a shared channel that opens south toward the logic that reads
  them.
- **Window group.** Set A is in the upper row and set B below it. Bank i of both sets shares a
  channel, so that the set select of each 64-bit lane sits at one channel mouth, facing the SAD
  array's aligner.
- **Source cache group.** The same arrangement, flush with the east edge of the core. Its
  channels open south toward the resampler's 2 x 2 select and interpolator.
- **Block queue.** ``u_blkq`` (84 um tall) stands at the west end of the north band, mirrored so
  that its pins face east into its own channel, which opens south toward the SAD array. Stacked
  below the window band it would need 168 um of a 162 um core and would cover the west edge's
  pins (design review, row B1).
- **Vector table.** ``u_vec`` stands flush with the south edge of the core at the east end of the
  window group's span, between the SAD array (west) and the path estimator (east), mirrored so
  that its pins face east toward the estimator, which reads it.

The pins are placed by interface edge, spread evenly along their span and taking the listed
layers in turn. Pins on the north and south edges use vertical layers, and pins on the east and
west edges horizontal ones.

==================  ======  ======  ================================================================
ports               edge    layers  span
==================  ======  ======  ================================================================
``m_axi_*``         north   M5, M7  over the AXI master's room, between the two bank groups
``s_isp_*``         west    M4, M6  from 12 um above the core's south edge to 4 um below the north
                                    band, at the block extractor's corner
``m_enc_*``         east    M4, M6  the same span, beside the resampler's output buffer
``core_clk``        south   M5      1 um east of the core's west edge (the southwest corner),
                                    beside the SoC's clock controller
``core_rst_n``      south   M5      4 um east of the core's west edge
``scan_*``          south   M5, M7  from 30 um east of the core's west edge to 10 um short of the
                                    vector table, since the chains span the die
``apb_*``           south   M5, M7  from 10 um east of the vector table to 40 um into the cache
                                    group's span, beside the APB registers
==================  ======  ======  ================================================================

The integration notes give every pin's place and layer.

9.3 Rows, taps and blockages
----------------------------

- **Rows.** The core holds 600 rows of the site ``asap7sc7p5t``, cut around the macros with a
  halo of 2 um. Every row piece keeps its taps.
- **Taps.** The kit's rule is 30 um from a tap along both wells of a cell. Tap cells
  (``TAPCELL_ASAP7_75t_L``) are placed 30 um apart in a checkerboard of the rows. The short rows
  in the channels and beside the macros get no taps that way, so a second pass adds a tap wherever a
  stretch of a row lies further than 30 um from every tap of its own row and of the rows above
  and below (each cell shares one well with each neighbouring row).
- **Channel mouths.** The lowest 10 um of each of the five channels (the block queue's, two in
  each bank group) is covered by a soft blockage. Global placement keeps cells out of it, while
  legalisation and repair may use it, so that the banks' wires can leave the channel. The logic
  that reads the banks (set select, aligner, 2 x 2 select) gets the room just south of the mouth.

9.4 Placement and routing
-------------------------

- **Density.** Outside the macros and their halos the cells take about a third of the room (the
  placer's least feasible density read 0.34 on the first netlists). Global placement aims at a
  density of 0.55, a little under the platform's 0.60, which keeps each region below full, so that
  the clock tree, the hold buffers and the repairs find room near their loads. It is
  timing-driven and leaves room for routes. A trial global route after placement reports the
  congestion by layer and is not kept.
- **Port buffers.** Every port gets a buffer (sign-off wants one at each port that switches). A
  ``BUFx4`` (LVT) drives each scan output port.
- **Threshold voltages.** LVT for every cell. SLVT only where a path needs it, at most 28% of
  the cells, with the clock cells of section 10.2 counted. Synthesis and placement time the slow
  corner, and the later stages add the typical and fast corners.
- **Barred cells.** No step uses ``DFFHQx4`` or ``DFFLQx4`` (no scan twin), the ``x1p`` and
  ``xp`` sizes (the platform's choice, weak cells that crowd their pins), latches, or falling-edge
  and asynchronous set or reset flops (the design has none). Synthesis also places no scan flop
  (the scan swap after the floorplan does) and infers no clock gate (the RTL instantiates its
  own). The layout may size the scan flops and the clock gates of the netlist. The kit's hold
  buffers are free only while hold is repaired (section 12.3).
- **Routing layers.** Signals are routed on M2 to M7, and on M1 only to enter pins. Clock nets use
  M4 to M7, and the clock trunk and SRAM branches of section 10.2 keep M6 and M7. The spares' tie
  nets and the revision ties' nets are kept on M2 and M3 (section 15.3). M8 and M9 carry only the
  power grid.
- **Wire estimates.** Before routing, signal wires take the platform's layer values and clock
  wires the values of M5. The platform gives M8 and M9 no resistance, so the flow sets their own.
- **Fill.** The kit has no fill rules. Metal fill on M2 to M7 follows the project's rules
  (``flow/fill_asap7.json``): shapes 0.1 um wide and 0.5 to 2 um long, 0.1 um apart and 0.3 um
  from every other shape.
- **Antennas.** The kit's technology LEF has no antenna rules, so the antenna check counts none.
- **Routing checks.** Extraction is allowed to meet a fault of the layout (metal of two nets
  touching), so that the stage still reports timing. The routing stage's own design rule check
  counts such faults, and sign-off's routing check would not pass them. ``EIS_ROUTE_UNTIL=global``
  ends the routing stage after the global route and its antenna check, a check of routability in
  minutes.

10. Clocking
============

``core_clk`` enters at the southwest corner, beside the SoC's clock controller, and must cross
most of the die to reach the banks and the SAD array. The budgets hold at the slow corner:

- Insertion delay at most 350 ps to every flop and every macro clock pin.
- Skew at most 80 ps over all ``core_clk`` sinks together, flops and macros.
- The macro clock pins receive the clock 30 to 50 ps before the mean arrival at the flops, inside
  the 80 ps. The lead helps the two one-cycle macro reads (window banks through the aligner into
  the SAD columns, source cache through the 2 x 2 select into the interpolator) and the hold of
  the macro inputs, and it costs the paths from registers into the macro inputs the same amount
  of setup. The 80 ps cover the lead, the spread between the branches below the register gates
  and free buffers (section 10.2), and the spread within a branch.

``apb_pclk`` drives only the APB side of ``u_regs`` and ``u_rst_apb``. Its small tree is built
from its port on the trees of its two gated nets, as in section 10.2.

10.1 Clock gates
----------------

Every clock gate is an ``eis_clk_gate`` (the kit's integrated clock gate ``ICGx1_ASAP7_75t_L``, a
latch and an AND, with ``scan_en`` on its test enable) written in the RTL, named ``u_cg_*`` in the
module whose registers or macros it clocks. Each gated clock drives only processes of that module,
and the RTL and the netlist hold the same gates, so that the equivalence check proves them as
enables. There are two kinds:

- **Macro gates.** The six gates of ``eis_top`` (``u_cg_blkq``, ``u_cg_vec``, ``u_cg_win_a``,
  ``u_cg_win_b``, ``u_cg_src_a``, ``u_cg_src_b``) run each macro group's clock only in cycles in
  which one of its banks is accessed, so that an idle set draws no clock power (section 11.3).
- **Register gates.** 40 gates, 38 on ``core_clk`` and two on ``apb_pclk``, stop the clocks of
  register banks that are idle most of the workload. The SAD columns are gated too, although the
  bench's workload keeps them busy most of the time, because in a 4K60 frame the array searches
  for about 6% of the frame period (section 13.1). Each unit section lists its gates with their
  banks, enables and open duty in the bench's workload run (sections 14.1 to 14.5, 'Clock
  gates').

The register gates are there because the kit has no enable flop. A register with an enable is a
flop behind a feedback multiplexer, clocked at every edge whether it loads or not, and at
1.125 GHz it draws about 1.39 uW at its clock pin and about 0.5 uW of the tree's leaves
(``runs/power/README.rst``). A gate takes the place of the multiplexers of a whole group. The
rules:

- A gate covers a group of banks of one unit that share an enable or a busy state and lie in one
  placement region, at least about 100 bits. Gates are few and large, so that they can stand at
  one level of the tree.
- A bank that loads almost every cycle stays ungated, as do the synchronisers and the valid bits
  of a gated pipeline.
- A synchronous reset opens the gate (the enable holds ``rst`` wherever a bank behind it has a
  reset), or the bank would miss its reset.
- The enable comes from registers or shallow logic, since it must arrive earlier than the
  registers' clock by the gate-to-leaf insertion.
- Banks that load under an enable keep their own narrower enable under the gate where they have
  one, and the unit's next-state function is unchanged.
- A pipeline that would load at every edge is loaded in every cycle in which valid data may enter
  or leave a stage. Its data outputs are then free while their valid is low (interface
  specification, section 'Data free while unqualified').

``make gate-proofs`` proves each gated unit against its form without gates (the committed copies
of release 1.1's modules) at the unit's ports, where they are qualified, in functional mode. The
equivalence check (``make equiv``) proves the netlist's gates against the RTL.

10.2 Clock tree
---------------

The tree is built on the placement by ``flow/clock.tcl``. It has a hand-built trunk and macro
branches, and a register tree whose level L holds the register gates and one free buffer over
each group of ungated registers:

::

   core_clk pin -- trunk -- root -- tree to level L --+-- register gate -- tree -- its registers
   (M6/M7, double width      |                         +-- free buffer --- tree -- its registers
    and double spacing)      |
                             +-- [lead pads] -- branch buffers -- macro gate -- one driver a
                                  (M6/M7, one chain a gate)                      pair of banks

The cells are SLVT, the flavour of every clock cell (section 10.3):

=======================  =====================  =================================================
stage                    cells                  placement and sizing
=======================  =====================  =================================================
trunk                    ``BUFx16f``            from the pin east, 2 um inside the core's south
                                                edge, then north to the root, one buffer every
                                                90 um at most
root                     ``BUFx16f``            at the centre of the ``core_clk`` registers
tree to level L, trees   ``BUFx12f``            the tree builder's
below level L
register gates (level    ``ICGx1`` to           at the centre of the gate's registers, the
L)                       ``ICGx5``              smallest size whose delay lies within 3 ps of the
                                                gate's fastest
free buffers (level L)   ``BUFx2`` to           at the centre of a group of about 400 free
                         ``BUFx12f``            registers, the size whose delay comes nearest the
                                                register gates' mean
macro branches           ``BUFx16f``            from the root to each macro gate, north, then
                                                east or west, one buffer every 200 um at most
macro gates              ``ICGx4``              beside the cluster of SRAM clock pins nearest the
                                                root
SRAM drivers             ``BUFx16f``            one for each cluster of SRAM clock pins within
                                                20 um, that is a facing pair across its channel
                                                (the pairs of a group lie about 47 um apart),
                                                each pin a load of 25 fF
lead pads                ``BUFx2``              in front of a macro gate's branch (section 10.3)
=======================  =====================  =================================================

The order of the build keeps the branches balanced:

1. The trees below level L, each gated net and each free net listed, so that each gets a tree of
   its own (and the APB side's gated nets likewise).
2. The level-L cells, placed one size below their largest, sized on the load of those trees at
   SS and then kept (``dont_touch``).
3. The tree from the root to level L, and ``apb_pclk``'s tree from its port, built on the trees
   as they stand, so that their balance takes in each branch's delay below its gate or free
   buffer. No skew is built in on purpose, so that repair keeps the trees. Every net of the
   hand-built trunk and branches is then marked a clock net, so that every later step estimates,
   routes and repairs it as clock wiring.

The free registers of ``core_clk`` are split by place into groups of about 400, near the size of a
SAD column's gated group (about 300 registers) and within the range of the register gates' groups
(100 to 2,300 registers), so that the trees below level L are alike in depth. The scan stitch forms
the groups (section 12.2) and hands them to the clock stage (``free_groups.txt`` beside the
placement). A free register that the stitch did not group (a synchroniser, a spare flip-flop) joins
the group whose centre lies nearest. A gate whose enable is tied high is never used as a delay cell
in place of a free buffer, because the timer passes no edge through it.

The trunk's nets take M6 and M7 only, with a rule of double width and double spacing (0.16 um
wide, 0.144 um apart). The kit's width table on M6 and M7 (0.032, 0.16, 0.288 um and up) has no
wire of twice the least width (0.064 um), and the router would draw such a wire at the least
width without the rule's spacing, as the router warns. The rule therefore takes the next width of the table,
0.16 um, and twice the spacing that the table asks of a wire that wide (0.072 um). The macro
branches keep M6 and M7 without the rule, because a wide wire's turns at the macros' pin edges
broke the layers' rule of rectangles (RECTONLY). A buffer put in before a load can hand the
trunk's rule on to its new net, so the branch nets drop the rule after the branches are built.

The clock stage also checks the ``scan_en`` buffer tree that the electrical repair builds at
placement: it must reach the scan enable of every scan flop (spares aside) and of every clock
gate, and no net of it may drive more than 64 pins. The tree run's report ``gates.rpt`` lists
every gated net with its gate, cell, place, register count and arrival at SS, and the free
buffers.

10.3 Macro clock lead and clock cell flavour
--------------------------------------------

The macro branches skip the register tree's depth, so the SRAM clock pins arrive early. At SS the
clock stage puts a lead pad (an SLVT ``BUFx2``) in front of a macro gate's branch in each round, at
most ten rounds, while that gate's SRAMs lead the registers' mean arrival by more than 50 ps. A pad
adds about 16 ps at SS (measured on the first placement), less than the 20 ps width of the window,
so a lead above 50 ps lands inside it. The ECO stage repeats this on the routed wires, in both
directions: a gate whose SRAMs lead by less than 30 ps loses a pad if it has one, and one whose
SRAMs lead by more than 50 ps gains one, wherever that brings the lead nearer the window by the
delay that a pad has on those wires.

The clock cells (trunk, branches, trees and level L) are SLVT, and they count toward the 28% of
SLVT cells. With the register gates' level in the tree, a prototype netlist of 16 register gates
gave at SS an insertion delay of 320.8 ps with LVT clock cells and 293.3 ps with SLVT, and a
spread at the registers of 17.7 and 11.2 ps, at 10.1% SLVT cells (the clock stage's clock
report). SLVT
keeps room under the 350 ps limit for larger gated groups. The flow takes LVT instead when
``EIS_CLOCK_VT`` is ``L``.

10.4 Clock report
-----------------

The sign-off command's own clock figures count registers only, so a project script
(``flow/clock_report.py``, ``make clock-report``) reports insertion delay and skew per sink group
(gated flops, free flops, all flops, ``fakeram_256x64``, ``fakeram_256x128``,
``fakeram7_256x32``) at SS, TT and FF. It also reports:

- the worst enable setup (SS) and hold (FF and SS) at the clock gates' enable pins, register
  gates and macro gates apart, at both levels' periods;
- per macro group (window banks, source cache, block queue, vector table, found by master and
  instance name in ``flow/lib/macro_paths.tcl``), the worst slack of the one-cycle paths at the
  macros: the two reads above, from the macro clock pin to the capture registers (the SAD
  columns, the interpolator), and the paths from registers into the macros' address, data and
  enable pins, setup at SS and hold at FF and at SS, each with the group's lead and the worst
  path's clock skew.

The reads of the block queue and the vector table are not reported, because the tree's skew does
not land on them. For the worst path of each group the report gives the part of the slack that the
clock arrivals give (capture less launch arrival for setup, launch less capture for hold, with the
reconvergence credit) and the skew between the two clock pins' mid arrivals. The paths are timed on
the saved stage, with no change to its layout, and with each sign-off level's own functional
constraints in turn. The other figures hold at both levels, since the two files differ only in the
core clock's period and the bounds of the crossings and resets, and neither moves a clock arrival.
The report fails on a negative slack, a group without a path, a read that ends outside its capture
registers or an unparsed line, and it is seen to fail on such inputs (``make clock-report-bad``,
``tests/cases/clock_report/``).

11. Power
=========

11.1 Power grid
---------------

The grid is built by ``flow/pdn.tcl``. Its M9 straps are the block's supply pins, and every cell
and macro is joined to VDD and VSS by global connection. M1 and M2 carry the rails along the cell
rows, M5 to M7 the straps that hold the via stacks, and M8 and M9 the mesh that the bumps feed.

=====  ==========  ======  =======  ===========  ======  ===============================================
layer  direction   width   spacing  pitch        offset  use
=====  ==========  ======  =======  ===========  ======  ===============================================
M1     rows        0.018   .        rows         .       rails along the cell rows
M2     rows        0.018   .        rows         .       rails along the cell rows
M5     vertical    0.12    0.072    4.32         1.08    straps over the core
M6     horizontal  0.288   0.096    8.64         2.16    straps across M5
M7     vertical    0.544   0.128    10.8         2.7     stacks from M6 to the mesh
M8     horizontal  1.6     1.6      21.6, 10.8   .       mesh, 21.6 um over the logic band and 10.8 um
                                                         over the north band
M9     vertical    1.6     1.6      10.8, 21.6   .       mesh, 10.8 um over the two bank groups and
                                                         21.6 um elsewhere
=====  ==========  ======  =======  ===========  ======  ===============================================

Dimensions are in um. The M8 straps start 5.4 um above the core's south edge and 2.7 um above the
north band's lower edge, and the M9 straps 1.35 um from the start of each span. M8 and M9 are twice
as dense over the bank groups as over the logic, because the groups draw about 3 W/mm2 by the
requirements' estimates: eight banks of 3 mW in a group of 95.50 x 85.08 um come to 24 mW over
8,125 um2. The via cuts between M6 and M7 stand at a pitch of 0.078 um and those between M8 and M9
at 0.114 um, which keeps the cuts of the wide straps as far apart as the kit's rule deck asks.

Each macro has a grid of its own inside a halo of 1 um, with several via stacks on every macro:

- **Banks and block queue** (``fakeram_256x64``, ``fakeram_256x128``): M5 straps at a pitch of
  2.16 um (0.12 um wide) join the macro's horizontal M4 supply stripes, and M6 straps at 4.32 um
  (0.288 um wide) join them to the core grid above.
- **Vector table** (``fakeram7_256x32``): the same, and M7 straps at 4.32 um (0.544 um wide) that
  join the M8 mesh directly. The macro is 8.36 um wide, narrower than the core's M7 pitch of
  10.8 um, and the core's M7 straps beside it are cut at its halo. Without its own M7 straps its
  M6 straps reached the core grid through one lengthened strap, and sign-off's IR
  analysis read 5.1% of drop on VDD at the macro.

The placement checks every cell's supply connection from the rails to the M9 straps
(``check_power_grid`` of both nets).

11.2 Bump map and feed points
-----------------------------

The feed points are the SoC's bump pads over the block. The pads are 16 um square, in a
checkerboard of VDD and VSS at a pitch of 25 um, centred on the die, so that the pads of each rail
stand at most 50 um apart (35 um on the diagonal). The die of section 9.1 takes 10 columns by 7
rows, 70 pads. Each pad feeds the M9 straps of its net under its footprint, and a pad that would
cover none of its net's straps moves in x onto the nearest one. The feed points of sign-off's IR
analysis (``power.sources``) are three points along each such strap under the pad, at the pad's
centre and a third of the pad above and below it. The power-grid step writes the map as a table
and as a TOML fragment, and the integration notes give the table (section 'Bump map').

11.3 Macro power and IR drop
----------------------------

Static IR drop must stay at or below 3% per rail at the typical corner, from the feed points to
every cell and macro supply pin. The macros' power in the IR analysis is the requirements'
estimate, and every IR figure that rests on it is an estimate:

=====================  ===========  ==========
macro                  1.125 GHz    1.25 GHz
=====================  ===========  ==========
``fakeram_256x64``     3 mW         3.33 mW
``fakeram_256x128``    4 mW         4.44 mW
``fakeram7_256x32``    2 mW         2.22 mW
=====================  ===========  ==========

The figures are each instance's total, 54 mW for the 18 macros at 1.125 GHz, and they scale with
the clock at the faster grade. The kit's views charge 1.345 pJ at each clock edge (3.03 mW at
1.125 GHz if never gated), and sign-off adds ``macro_mw`` on top of the Liberty power. So
``macro_mw`` is the figure less the Liberty power at the workload, never below 0, one value per
macro type, set against the instance of that type with the least Liberty power (integration
notes, section 10.5). The window banks, whose Liberty power is higher, therefore count above
their figure (section 13.3).

11.4 Standard-cell power
------------------------

The standard cells' power at the workload (sign-off's ``cell_power_mw``: the clock tree, the
registers and the logic, the macros left out) must be at most 24.0 mW at level ``eis`` and
26.6 mW at ``eis_1250``. It is measured on the final netlist over the bench's workload run
(``test=workload``, the whole run, no window), at each level's own period. The bounds are 70% of
the power that the block drew before its register clock gates (34.37 and 38.12 mW), and the
gates of section 10.1 make the saving. The spares' leakage and the spare flip-flops' clock power
count in it (section 15.3).

In scan shift mode every gate passes the clock. The shift power is the project's estimate, not a
sign-off figure (``make power-shift``): the shift constraints (both clocks at 100 MHz,
``scan_en`` at 1), the extracted parasitics and every net toggling 0.5 times a period (random
shift data), the clock nets twice (integration notes, section 'Power by mode').

12. Scan and hold
=================

12.1 Scan chains
----------------

In scan shift mode ``scan_en`` is 1 and both clock pins pulse at 100 MHz. There is one clock
domain a chain: chains 0 to 7 on ``core_clk`` and chain 8 on ``apb_pclk`` (``scan_in[8:0]``,
``scan_out[8:0]``). Clock gates take ``scan_en`` on their test enable, so they pass every edge in
shift.

- **Scan swap.** After the floorplan every ``DFFHQNx<n>`` becomes the ``SDFHx<n>`` of the same
  flavour (same D, CLK and QN), so that placement times the scan flops. SE joins ``scan_en``, and
  SI joins the flop's own D until the chains are stitched, so that the flop loads D whatever
  ``scan_en`` is.
- **Left out.** The reset synchronisers (``u_rst_core``, ``u_rst_apb``) and both stages of every
  two-flop synchroniser of the crossings stay plain flops and are listed
  (``scan_excluded.txt``). A synchroniser's first stage may feed only its second stage, and the
  reset chains must not be disturbed.
- **Wiring.** Chain k runs from ``scan_in[k]`` (through its port buffer) to the SI of its first
  flop, from the QN of each flop to the SI of the next, and from the QN of the last to
  ``scan_out[k]``. The kit's scan flop has QN only, so a chain of L flops shows at its output the
  bit shifted in L edges earlier, inverted L times. The scan flush test accounts for it.
- **Chain ends.** No chain ends on a flop whose D comes straight from another clock domain or a
  port, which sign-off's crossings check would see feed the scan output. Such a flop changes
  place with the flop before it.
- **Clean-up.** The stitch removes the tie cells that the scan outputs no longer use and the
  buffers and inverters left driving nothing. The spare cells and the revision ties stay
  (section 15.4).

12.2 Chains by clock branch
---------------------------

The chains follow the clock tree's branches, so that almost every scan link joins two flops with
the same clock arrival. The stitch (``flow/scan_stitch.tcl``, after the first global placement)
works in four steps:

1. The ``core_clk`` scan flops are grouped by the register gate whose gated clock they take,
   which the netlist shows before the tree is built. The free ones are grouped by place (k-means,
   about 400 a group), and the clock stage then puts one free buffer over each of these groups
   (section 10.2).
2. The groups are strung one after the other, starting from the scan ports' corner, each next
   group the one whose centre lies nearest the end of the string so far.
3. Within a group the flops are ordered in bands, west to east and east to west in turn, from the
   end nearer the string.
4. The string is cut into eight chains of equal count (their lengths differ by one flop at most).
   The ``apb_pclk`` flops form chain 8, strung in the same way.

A scan link (QN to the next SI) then joins flops of two branches only where a group ends. Two
flops of one branch share the clock path down to their gate or free buffer, so the timer's
common-path credit takes back most of the derates on the link, and the branches' mean arrivals,
up to about 15 ps apart at SS, do not enter it. Chains stitched by placement band, across the
gates' groups, cross branches at thousands of links. On a netlist with the same gates they
crossed at 2,991 of 12,827 links, which took 3,935 hold buffers
(``runs/hold/hold_table_r12.rst``). Section 13.3 gives the crossings of the current chains.

12.3 Timing repair and hold margins
-----------------------------------

Every stage repairs with the functional constraints of section 8.4, ``scan_en`` free, so that
the shift paths get their hold repair too:

==============  =======================  ==========================================  ======  =====
stage           timing                   repairs                                     setup   hold
                                                                                     margin  margin
==============  =======================  ==========================================  ======  =====
placement       SS, ideal clocks         electrical (slew, load, fan-out, the        0       .
                                         ``scan_en`` tree), tie fan-out, setup
clock tree      SS, TT, FF, placement    setup at SS, hold at SS and FF              0       5 ps
                estimates
global route    SS, TT, FF, global       electrical, setup, hold                     0       2 ps
                routes
detailed route  extracted                setup and hold, routed again                0       2 ps
ECO             extracted                setup and hold, routed again                70 ps   6 ps
==============  =======================  ==========================================  ======  =====

After the tree the constraints are read again with the port budgets counted from the registers'
mean arrival. The ECO stage is the closing round on the routed layout: it takes the fillers and
metal fill out, edits the macro lead (section 10.3) inside an incremental route, repairs on
extracted parasitics, routes again where the repairs touched, and lays the fill again. The kit's
hold buffers ``HB1xp67`` to ``HB4xp67`` (LVT) are barred with the other weak ``xp`` sizes
everywhere else, and are free while hold is repaired at the clock, global-route and ECO stages. One
of them gives the delay of a string of two to four ``BUFx2`` at FF, in less area, so the repair
puts in fewer and longer delay cells.

The margins are set as follows:

- **Hold, 6 ps in the ECO stage.** The ECO session times three corners at once and takes one
  reference register for the port budgets, so it sees the input ports' hold up to 4 ps better at
  FF than sign-off, which takes one a corner. With a 2 ps margin there, sign-off's hold at FF was
  +1.8 ps, and with 6 ps it was +7.9 ps, for 852 more hold buffers (run
  ``20261221-1144-eco-hold-margin-6``). We keep the margin rather than save the buffers, because
  a block loses 4 to 6 ps of hold in flat chip timing (design review, row M5).
- **Setup, 70 ps in the ECO stage** at SS, where the repair stops gaining. Up to 70 ps it gains
  about 20 ps a step for under 2 um2 of cells. From 70 to 100 ps it gains 1.2 ps for 18 um2 and
  costs 2.2 ps of the stage's hold slack, and the paths left near 70 ps are the estimator's
  arithmetic (runs ``20261221-1234-eco-setup-margin-30`` and ``20261221-1248-eco-setup-margins``).
- **Hold repair at the tree.** The tree's repair works on placement estimates, and most of the
  buffers that it puts in are needed on the routed wires too. Leaving hold unrepaired until the
  routes saved few buffers and handed the router a tree with 52 ps of hold missed (run
  ``20261222-0740-hold-once-routed``).

The hold-buffer table (``make hold-table``, ``flow/hold_trace.tcl`` and
``runs/hold/hold_table.py``) traces every hold buffer of a layout to the end pins that it serves
and classes each end (scan input, data input, macro input, clock gate enable, other) with its
launch and capture branches. It times each end's hold at FF with the same scenes and constraints
as the layout steps, three times: buffers in on extracted parasitics, buffers in on placement
estimates, and buffers taken out of a copy in memory on placement estimates. The first two show
what the estimate makes of the same layout, and the last two what the buffers give. The database
on disk is never written.

Hold buffers must take under 10% of the cell area. The placement checks (``make place-checks``)
time shift mode at FF, where every scan input must have a hold check, and the clock-stage checks
(``make clock-checks``) require shift hold of at least 0 ps at FF and the hold buffers' share
under 10% on the layout after the tree. ``flow/util_report.py`` (``make util-report``) gives the
hold buffers' and SLVT cells' shares of the final layout.

13. Throughput and latency budgets
==================================

The figures of sections 13.1 and 13.2 are budgets computed from this specification, not
measurements, except where a unit bench's measurement is named. Section 13.3 gives the measured
figures of the block.

13.1 Throughput
---------------

======================================  ==========================================================
item                                    budget
======================================  ==========================================================
frame period at 60 frames/s             1.125e9 / 60 = 18,750,000 cycles (20,833,333 at
                                        1.25 GHz)
output samples a frame                  3840 x 2160 x 1.5 = 12,441,600
required output rate                    0.664 samples a cycle (0.597 at 1.25 GHz). The bar is
                                        664 samples per 1,000 cycles at both grades
                                        (``FIGURE out_samples_per_kcycle``), at the worst
                                        geometry the clamp allows, 400-cycle read latency, next
                                        frame's search running
design aim                              0.9 samples a cycle or more, so that encoder back-pressure
                                        of several million cycles a frame is absorbed
tiles a frame                           60 x 135 = 8,100; 1,536 samples (192 beats) a tile
cycles a tile                           1,536 at one sample a cycle; 2,313 at the bar
tile fill (source box, 400-cycle        900 to 1,600 cycles at the worst geometry (estimate of the
latency)                                design review), hidden behind the previous tile's 1,536 or
                                        more cycles by the two cache sets; the first tile of each
                                        frame waits for its fill (about 700 cycles in the
                                        resampler's unit bench, section 14.4)
resampler alone                         one sample a cycle on a hit; the resampler's unit bench
                                        measured 992, 974 and 928 samples per 1,000 cycles over
                                        one frame of 60 x 1, 6 x 3 and 3 x 2 tiles with 400-cycle
                                        reads (section 14.4)
search cycles a block                   65 x ceil(65 / N) x 16 plus a short fill: 6,240 at the
                                        chosen N = 12 (9,360 at the planned N = 8; 11,440 at
                                        N = 6)
search cycles a frame                   192 x 6,240 = 1,198,080 at N = 12 (about 6% of the frame
                                        period; 1,797,120 at N = 8)
search of a grid row                    16 x 6,240 = 99,840 cycles at N = 12, against the lines
                                        between two grid rows: at the default pitch of 46 lines,
                                        30 lines of at most about 31,600 cycles each (594 lines
                                        in a frame period); with a smaller pitch the ISP stream
                                        may wait (``s_isp_tready`` low)
window fetch                            at most 320 beats a block (80 rows of at most 4 beats),
                                        fetched up to two blocks ahead of a 6,240-cycle search;
                                        the window fetch's unit bench measured about 1,850 cycles
                                        a window with reads returned after 300 to 400 cycles
                                        (section 14.1)
AXI port                                at most one AR every two cycles; at most one R beat
                                        every two cycles (window reads) or three (source reads);
                                        32 reads outstanding, at most 16 of them window reads
======================================  ==========================================================

13.2 Latency
------------

======================================  ==========================================================
item                                    budget
======================================  ==========================================================
last vector to warp                     at most 2,000 cycles at both grades, from the write of
                                        the frame's last vector to new parameters in the pending
                                        slot (``FIGURE est_to_warp_cycles``, ``EST_LATENCY``).
                                        The largest over every run that completes an estimate
                                        counts. The testbench checks ``EST_LATENCY`` exactly
                                        (1,085 cycles at its 4 x 3 grid), so no timing fix may
                                        add an estimator cycle
estimator, by step                      about 1,000 to 1,800 cycles (estimate of the design
                                        review). The estimator's unit bench measures 1,264 cycles
                                        from the last vector write to ``est_done`` for the 16 x 12
                                        grid with a refit, also with outliers dropped, and 1,414
                                        when the clamp runs twice, the largest of its cases
                                        (section 14.3.10). The pending slot loads one cycle
                                        later (1,265 in the full-frame run, section 13.3)
ISP beat to output                      a frame's warp starts after its estimate, about one frame
                                        period after its ``s_isp_tuser`` beat when the resampler
                                        has finished the previous frame; its first beat follows
                                        after one tile fill
======================================  ==========================================================


13.3 Measured figures
---------------------

The figures of the current layout come from run ``20261223-1846-release-1.5`` (``make release``
on a fresh clone of release 1.5), whose excerpts are under ``runs/signoff/``. Both levels gave
``SIGNOFF PASS`` in both modes, ``func`` and ``shift``, with ``--record`` and then with
``--release``. Figures that rest on the SRAM macros' typical-only views or on the requirements'
macro power are marked (est.).

In the testbench runs of both levels' ``bench`` check, the workload run printed ``FIGURE
out_samples_per_kcycle 972`` (bar: at least 664), and the largest ``FIGURE est_to_warp_cycles``
was 1,085 (bar: at most 2,000). The testbench runs use frame and grid sizes smaller than the
defaults, and the workload run covers one full row of 60 tiles. The full-frame run (``make
fullframe``, outside CI) runs the register defaults: two whole 3840 x 2160 output frames, the
16 x 12 grid, reads answered after 400 cycles, 60 frames a second, and the warp at the largest
turn that the clamp allows (3.140 degrees with the translation at its limit). On the current RTL
it printed ``FIGURE out_samples_per_kcycle 1000`` over each frame (12,441,600 samples in
12,441,593 cycles) and ``FIGURE est_to_warp_cycles 1265`` for every estimate, with every beat
equal to the model's (run ``20261223-1715-fullframe-chroma``), the figures that release 1.2's RTL
gave (run ``20261222-0317-fullframe-r12``). It leaves out encoder back-pressure, other read
latencies, zoom and shear, resets and errors.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - figure
     - level ``eis`` (888 ps)
     - level ``eis_1250`` (800 ps)
   * - setup slack, func, SS / TT / FF
     - +158.5 / +215.5 / +247.6 ps
     - +70.5 / +127.5 / +159.6 ps
   * - setup slack, shift, SS / TT / FF
     - +490.8 / +562.6 / +600.6 ps
     - the same
   * - hold slack, func and shift, FF / TT / SS
     - +8.4 / +13.5 / +25.5 ps, the worst a scan input in ``u_rsmp.u_slot.act_b``
     - the same
   * - ``core_clk`` insertion at SS
     - flops 278.6 ps (gated 278.6, free 272.0), ``fakeram_256x64`` 232.0, ``fakeram_256x128``
       227.9, ``fakeram7_256x32`` 223.3 ps
     - the same tree
   * - ``core_clk`` skew over all 12,119 sinks
     - 53.1 ps at SS, 42.1 at TT, 37.2 at FF
     - the same
   * - macro lead over the flops' mean at SS
     - 39.7 (256x64), 37.7 (256x128), 42.0 ps (256x32)
     - the same
   * - gated and free flops
     - 11,409 gated and 692 free (35 of them spare flip-flops), means 1.4 ps apart at SS
     - the same
   * - ``apb_pclk`` at SS
     - insertion 133.9 ps, skew 3.7 ps
     - the same
   * - one-cycle reads, setup at SS (est.)
     - window banks to SAD columns +211.8 ps, source cache to interpolator +320.0 ps
     - +123.8 ps and +232.0 ps
   * - one-cycle reads, hold at FF (est.)
     - +197.2 ps and +203.1 ps
     - the same
   * - registers into macro inputs (est.)
     - setup at least +201.5 ps at SS, hold at least +19.1 ps at FF
     - setup at least +113.5 ps
   * - clock gate enables, setup at SS / hold at FF
     - register gates +159.9 / +65.0 ps, macro gates +212.3 / +115.0 ps
     - setup: register gates +71.9 ps, macro gates +124.3 ps
   * - ``cell_power_mw`` (bound)
     - 21.832 mW (24.0): clock tree 5.078, registers 10.591, logic 6.163
     - 24.196 mW (26.6): 5.628, 11.743, 6.825
   * - ``power_mw`` with the macros (est.)
     - 81.81 mW, macros 59.98 mW
     - 90.77 mW, macros 66.57 mW
   * - a window bank in power and IR (est.)
     - 3.70 to 3.73 mW
     - 4.11 to 4.14 mW
   * - static IR drop, VDD / VSS (est.)
     - 1.08% / 1.16%
     - 1.20% / 1.29%
   * - IR feed points
     - 138 on VDD, 147 on VSS
     - the same
   * - cells at synthesis
     - 49,829 standard cells, 49,683 logic cells, 12,886 registers, 46 clock gates
     - the same netlist
   * - cells after routing
     - 57,632 cells of 9,557.2 um2, taps, fill and decap aside
     - the same layout
   * - utilisation after routing
     - 54.2% of the core (cells, taps and macros)
     - the same
   * - hold buffers
     - 3,120, 2.10% of the cell area (3,105 of them the kit's hold cells)
     - the same
   * - SLVT cells
     - 7,052, 12.24% of the cells
     - the same
   * - routing
     - global route overflow 0 before and after repair, no wiring fault, DRC marker or antenna
       violation
     - the same

The hold buffers of this layout were traced to their ends by ``make hold-table`` on this run's
build (run ``20261223-1914-hold-table-r15``). By the class of their end pin, 346 serve scan inputs,
2,425 data inputs, 279 macro inputs and 70 other pins. Of the chains' 12,827 scan links, 41 cross
from one clock branch to another, and 34 of the hold buffers stand on them. The data inputs'
buffers lie mostly between gated branches whose mean arrivals at FF differ by up to about 5 ps,
and 899 buffers serve paths from input ports.

The routed layout's picture (``runs/signoff/layout.png``) is drawn by OpenROAD from the routed
DEF with the supply nets hidden.

The spares of this layout are reported in ``runs/signoff/spare_report.txt`` and
``runs/signoff/revision_check.txt``. The 560 spares of the mix are 1.10% of the layout's 51,125
logic cells. Every logic cell lies within 47.7 um (NAND2) to 48.9 um (AO22) of the nearest spare of
each type. Each cluster's spares lie within 0.89 to 1.85 um of its centre, and no spare has moved
since the placement (0.000 um). The eight revision pairs abut, each tie 0.16 to 0.76 um from its
load.

13.4 Clamp
----------

The clamp limits the correction so that (a) every output tile's luma and chroma samples map inside
their planes of the source frame and (b) every tile's luma and chroma source box, rounded out to
32-byte beats, fits one cache set, bank by bank (section 4.5). The worst geometry of the throughput
bar is the largest box the clamp allows.

14. Unit sections
=================

The following sections specify each group of units in detail: their behaviour, pipelines,
internal formats and cycle counts. Their signals are those of the unit interfaces, and section
14.5.1 lists where the RTL groups a unit's ports differently.

- 14.1 Front end: block extractor, window fetch, source fetch and AXI read master.
- 14.2 SAD array.
- 14.3 Path estimator.
- 14.4 Resampler.
- 14.5 Control: APB registers, crossings and frame sequencer.

.. include:: spec/front.rst

.. include:: spec/sad.rst

.. include:: spec/est.rst

.. include:: spec/rsmp.rst

.. include:: spec/control.rst

15. Metal-only fixes: spare cells and revision ties
===================================================

The die carries spare cells, so that a small fix after tape-out changes only metal and vias, and
the ID register's version byte (bits 7:0, 0x03) is set by eight tie cells, so that such a fix can
also give the die a new revision. The placement puts both in (``flow/spares.tcl``, called by
``flow/place.tcl``), and two checks on the hand-off layout find them (``make spare-report``,
``make revision-check``). A fix is run by the metal-only ECO stage of section 15.6. Section 13.3
gives the spares' figures on the current layout.

15.1 The mix of a cluster
-------------------------

Spares stand in clusters, and every cluster holds every type. The cells are the kit's LVT cells
(the design's flavour for logic) in the sizes that a small fix uses:

=========  ======================  =====  ========================================================
type       cell                    count  use in a fix
=========  ======================  =====  ========================================================
inv        ``INVx1``               2      a polarity: a condition or an enable turned over, and
                                          with NAND or NOR any function
buf        ``BUFx2``               1      a delay on a path that misses hold, a load split off, a
                                          weak net driven again
nand2      ``NAND2x1``             2      a gating or qualifying term of two signals, the cell
                                          that fixes take most, with the inverter
nand3      ``NAND3x1``             1      a term of three signals without a tree of two
nor2       ``NOR2x1``              1      an OR term (a second way to set or clear)
nor3       ``NOR3x1``              1      an OR term of three signals
ao21       ``AO21x1``              1      a set or override term, (a and b) or c
ao22       ``AO22x1``              1      a two-way select, or two qualified terms joined
oa21       ``OA21x2``              1      a clear or qualifying term, (a or b) and c
oa22       ``OA22x2``              1      two OR terms joined (product of sums)
xor2       ``XOR2x1``              1      a compare, a parity, an inversion under control
dff        the design's scan flop  1      a register: a pipeline stage, a held state, a retimed
           (``SDFHx1``)                   signal
tiehi,     ``TIEHIx1``,            1, 1   a constant for an input that a fix must force
tielo      ``TIELOx1``
=========  ======================  =====  ========================================================

The flip-flop is the scan flop master that most of the design's registers use, not a plain D
flop. A register that a fix adds then has the clock-to-output, setup and hold of the registers
around it, and a later fix can put it into a scan chain by metal (its SI on a neighbour's QN, its
SE on ``scan_en``), so that the added state is tested. While it is a spare its D, SI and SE are
tied low and it is in no chain.

15.2 Count and places
---------------------

The spares of the mix are about 1% of the logic cells (standard cells but buffers, ties and
physical cells). The number of clusters is 1% of the placement's logic cells divided by the 16
spares of a cluster, rounded, and the grid takes the clusters that the control units and the
channels leave. The layout holds 35 clusters and 560 spares of the mix (1.13% of the synthesised
logic cells), and with each cluster's input tie and the eight opposite revision ties 603 cells of
66 um2. The clusters stand in three kinds of place:

- **Control units,** one cluster at the centre of each control unit's registers, where fixes are
  most likely: the estimator's sequencer (``u_est.u_seq``), the resampler's slots
  (``u_rsmp.u_slot``), its control (the stepper and the tile boxes, ``u_rsmp.u_step`` and
  ``u_rsmp.u_box``), the register file's ``core_clk`` side and its ``apb_pclk`` side (``u_regs``,
  split by the clock of each register) and the AXI master (``u_axi``). The units are found by the
  instance names of their registers, since the flat netlist's other cells carry generated names.
  The register file's two sides are intermixed, so their clusters stand side by side. Six
  clusters.
- **Channels,** one cluster in the middle of each of the five channels between macros, on the
  channel's own short rows. The banks' read and write logic and the hold buffers in front of the
  macros' inputs lie there, and without these clusters a cell in a channel lay up to 117 um from a
  spare.
- **Grid,** the remaining 24 clusters on a regular grid over the standard-cell rows, so that no
  logic cell is far from a spare of every type. A grid point stands only on a row piece at least
  20 um long and outside the channel mouths' blockages, which keeps it out of the channels (their
  row pieces are about 10 um long) and off the macros. The pitch starts at twice the square root
  of the rows' area for each point and shrinks by 3% a step until enough points stand. On the
  current core the grid is 9 by 5 points at a pitch of 28.8 x 32.4 um, and the north band keeps
  only the points over the AXI master's room.

Each spare goes to the free legal site nearest its cluster's centre, at most 30 um away, the
cluster's input tie first and then the flip-flop (the widest), leaving no gap of a single site
beside it, and is fixed there (``LOCKED``). The later steps then legalise the other cells around
the spares and never move them.

15.3 Wiring
-----------

- **Inputs.** One tie-low cell a cluster (``spare_c<K>_tiein``) drives every input of the
  cluster's spares on the net ``spare_c<K>_tie_lo``, the flip-flop's D, SI and SE too. A net never
  takes an instance's name, which a Verilog netlist cannot hold.
- **Outputs.** Open, on no net.
- **Clock.** Each spare flip-flop's CLK is joined to ``core_clk``'s port net before the clock tree
  is built, so that the clock stage takes it as a free register under a free buffer (section
  10.2). A fix then needs only its data pins. An unclocked register would stop the timer's
  constraint checks and could not be clocked in metal. The spare flip-flops are sinks of the clock
  report.
- **Layers.** The tie nets and the revision ties' nets are routed on M2 and M3 alone
  (``eis_fix_layers``), and a fix reroutes on them alone, so that the masks above stay as they
  are.
- **Power.** The spares' leakage and the spare flip-flops' clock power count in
  ``cell_power_mw``. The 603 spares take 0.050 mW at level ``eis``, nearly all at the flip-flops'
  clock pins (run ``20261222-0627-spares``).
- **Kept.** Every spare but the flip-flops, and the tie nets, are under ``dont_touch``, which
  keeps the repairs from sizing, buffering or removing them. The flip-flops are not, because a
  flip-flop under ``dont_touch`` stops the tree builder. The spare report fails on a spare of the
  placement that the hand-off layout lacks.
- **Supply.** Joined to VDD and VSS by the power grid's rules as they go in.
- **Names.** ``spare_c<K>_<type><N>`` (spare N of a type in cluster K), ``spare_c<K>_tiein``, the
  net ``spare_c<K>_tie_lo``, and ``spare_rev<i>_hi`` or ``spare_rev<i>_lo``, all of one pattern,
  ``eis_spare_pattern`` = ``spare_*``, defined once in ``flow/setup.tcl``.

15.4 What skips the spares
--------------------------

The spares go in after the scan stitch and the tie repair, and before the setup repair, so that
neither clean-up meets them. The following still skip them by the one pattern (and the revision
ties by ``eis_revision_ties``):

- the stitch's chains and its clean-ups of ties and of buffers that drive nothing;
- the clock stage's count of the scan flops that ``scan_en`` must reach;
- the placement checks' shift-hold check (the spare flops are counted and not timed, and a scan
  flop that is no spare with its SI open still fails it);
- the scan targets' count of flops that must be in a chain;
- the cell counts, where ``spare`` is a class of its own in the stage summaries, the cell report
  and the cell count.

Sign-off needs no entry for either. The spares are placed, tied, supplied and routed cells, and
the spare flip-flops are clocked registers.

15.5 The revision ties
----------------------

The register file's revision wrapper holds one kept tie cell a bit of the version byte,
``u_regs.u_rev.u_bit0`` to ``u_bit7``, ties high for bits 0 and 1 and low for the others, which
gives 0x03. Before any repair
the placement puts each of them and its net under ``dont_touch``. The electrical repair would
otherwise merge tie cells and the tie repair would give each load a copy of its own, while a net
under ``dont_touch`` stays whole. On a scan-swapped netlist without this, the electrical repair
left 5 of the 8 ties and the tie repair none (run ``20261222-0627-spares``).

After the tie repair each wrapper tie moves to the free place nearest the centre of its loads, with
its opposite tie (``spare_rev<i>_lo`` for bits 0 and 1, ``spare_rev<i>_hi`` for the others)
abutting it on the same row to the east, and both are fixed there. A metal fix that moves a bit's
load from one tie to the other then stays on the lowest layers. The value read is 0x4549_5303.

``make revision-check`` finds the eight ties, each with its opposite tie on the same row at most
0.5 um away, the tie of the version's value (``REVISION_VERSION``, 0x03 by default) driving a
net with a load and the other driving nothing. After a metal-only revision it checks the new byte
(for example ``REVISION_VERSION=0x04``). ``make spare-report`` gives the spares by type and by
cluster, the largest distance from any logic cell to the nearest spare of each type, the share of
the logic cells and the largest move since the placement. It fails on a cluster without a type of
the mix, a floating spare input, a spare output that drives anything, a spare flip-flop off
``core_clk``'s tree, a spare lost since the placement, or a spare net that takes an instance's
name. Each check fails on its bad inputs (``make spare-report-bad``, ``make revision-check-bad``,
``tests/cases/spares/``, ``tests/cases/revision_layout/``).

15.6 The metal-only ECO stage
-----------------------------

A fix keeps the cells and every wire that it does not touch, and routes the touched nets again on
the fix's layers alone (``EIS_FIX_LAYERS``, M1 to M3 and their vias by default), so that only
those masks change. Signals enter pins on M1 but run on M2 and above, so the fix's wires lie on M2
and M3. The spares' tie nets lie on the same layers, so a fix that takes a spare's pin off its tie
net changes no mask that it keeps. The stage (``flow/metal_eco.tcl``, ``flow/metal_eco_def.py``,
``make metal-eco``) runs in three sessions:

1. **Edit.** On the routed database, an incremental global route around the fix's edits (a Tcl
   file of edits by query that reconnects spares), the touched nets' wires destroyed and the fill
   taken off the fix's layers. It writes the patched DEF and the list of touched nets.
2. **Route.** A scratch session from the DEF in which every net that the fix does not touch is
   held as special wires, so that the router cannot move it. The touched nets are routed globally
   and in detail within the fix's layers and spliced back into the patched DEF.
3. **Finish.** Fill on the fix's layers by the project's rules (fill on the other layers is never
   taken off), the checks of the routing stage, extraction, and the hand-off files as the ECO stage
   writes them. The result is then compared with the start DEF, and its GDS with the start's layer
   by layer.

Sign-off of a fix, with a configuration of its own for each level and its ``[frozen]`` table, is
described in the integration notes (section 'Metal-only fixes').

The stage first ran as a trial on a scratch copy of release 1.3's layout (run
``20261222-1419-metal-eco-trial-r13``), which is not a release. Release 1.4 was such a fix on
release 1.3.1's die: the frame captured at a cutting beat (``eco/cut_frame.tcl``, which runs at
commit ``9ae39a5``) changed M2, V1, V2 and M3 only (run ``20261222-2250-cut-frame-metal-fix``).
The RTL now holds that change, and the current layout is a new one.
