=====================================
Revelstoke-EIS: specification
=====================================

Revelstoke-EIS is the electronic image stabilizer of a 4K security-camera SoC. Each frame it
measures the camera's motion from a quarter-scale copy of the image, estimates a smooth camera
path, and writes a stabilised 3840 x 2160 frame, cropped from a larger source frame, to the video
encoder. It is one flat block, ``eis_top``, in ASAP7 at a core clock of 1.125 GHz (period
0.888 ns), planned at about 50,000 standard cells and 18 SRAM macros. The same die is also a
faster speed grade at 1.25 GHz (0.800 ns): one layout, built to the faster clock and signed off at
both (section 15).

This document is the specification of the block: what it does, its units and pipeline, its
memories, number formats, frame sequencing, clocks and resets, floorplan, clocking and power, and
its throughput and latency budgets. It is completed by:

- ``units.rst`` (Revelstoke-EIS: unit interfaces): the signals between the units, the per-frame
  settings record, the formats that cross unit boundaries and the register map. Where this
  document and the unit interfaces differ, the unit interfaces hold, and the difference is a
  fault of this document.
- ``interface.rst`` (Revelstoke-EIS: ports and registers): every port and register as the SoC
  and software see them, and the outcome wherever requests meet on one address or resource.
- ``integration.rst`` (Revelstoke-EIS: integration notes): clocks, resets, quiescing, buffer
  rotation, bump map and hand-off views for the SoC.
- ``design_review.rst`` (Revelstoke-EIS: design review): the review findings, their fixes and
  the test or run named for each.
- The unit sections of section 14, one for each group of units.
- Section 15: the 1.25 GHz speed grade of the same die.

The requirements are those of the Revelstoke-EIS Statement of Work; they hold where this
specification is silent or differs.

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
   "Motion vector estimation"). The frame is divided into square blocks; for each block a motion
   vector is found by a full search for the best match in a window of the other frame, by the
   sum of absolute differences (SAD). As in [SONIC] section 5.1, one row of blocks is buffered
   on chip and the reference data are fetched into buffers ahead of the search, so that the
   matching and the fetch overlap. Here the blocks are 16 x 16 pixels of the quarter-scale luma,
   on a grid of up to 16 x 12 blocks, and the search range is plus or minus 32 pixels
   (65 x 65 candidates) in the previous frame's quarter-scale copy.
2. **Least-squares affine fit of the vectors** ([SONIC] section 4, equations 5 to 11, and
   section 5.2, "Distortion Parameter Estimation"). Each vector, taken at its block's centre,
   gives two equations in the six affine parameters; the over-determined system is solved by
   least squares, separately for the x and the y triple. Because the grid positions are fixed,
   [SONIC] precomputes the pseudo-inverse; here the normal-equation sums are accumulated as the
   vectors arrive and a 3 x 3 system is solved once per frame. Beyond [SONIC], blocks without
   texture are left out (the valid bit), blocks whose residual or minimum SAD is too large are
   dropped and the fit is repeated once, and the estimate runs in hardware rather than on a host.
3. **Camera path and correction.** The frame-to-frame motions are accumulated into a camera path;
   each path parameter is smoothed by a Kalman filter with programmed process and measurement
   noise, and the correction (smoothed path against actual path) is clamped so that the warp stays
   inside the source frame and inside one cache set (sections 13.4 and 14.3.9). [COPROC] section
   3.5, "Rotation", and its translation module describe the same correction in its two simplest
   forms, a displacement and a rotation of each pixel by measured amounts; here both, and zoom and
   shear, are one affine map.
4. **Reverse-mapped warp with bilinear interpolation** ([SONIC] section 4, equation 12 and the text
   that follows it, and section 5.3, "Image Registration"). Each output sample is mapped back into
   the source frame, and its value is interpolated from the four source samples around that
   position, so that no output sample is left unfilled. [SONIC] section 5.3 notes that four reads
   for one sample from a two-port memory cannot give one sample a cycle and buffers the source
   data; here the source data are buffered in a cache whose banks are interleaved 2 x 2, so that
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

The ISP writes the source frame and the quarter-scale copy into DRAM; software rotates the
buffers and gives their addresses for each frame (section 7; interface specification,
section 7). The block only reads DRAM.

3. Units and pipeline
=====================

3.1 Units
---------

Cell estimates at ``SAD_COLS`` = 8 (the planned total is 50,000 standard cells at synthesis).
Module names, instances and the signals between the units are in ``units.rst`` section 1.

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
     - ``eis_sram_*``, ``eis_clk_gate``, ``eis_sync``, ``eis_reset_sync``
     - 500

The size of the SAD array is set by ``SAD_COLS`` (N), planned at 8; 6 to 10 and 12 are
accepted (N = 11 fails the aligner's window, section 4.3). The value is chosen after the first
synthesis to bring the total nearest 50,000 cells: ``eis_top`` sets N = 12. At N = 12 the
synthesis whose netlist the recorded sign-off run read (``make synth`` at commit c217973, the
RTL after its review; section 13.3) gave 50,384 logic cells (all standard cells but buffers and
ties) and 50,544 standard cells (``runs/place/synth_cell_count.txt``; sign-off figures
``logic_cells`` and ``synth_cells``); the frozen RTL of 09:08 UTC had given 51,784 and 51,897. The cell estimates above are estimates made before synthesis, at N = 8. Release 1.1 synthesised 51,320 standard cells (51,183 logic cells); release 1.2, whose clock gates take the place of the enable multiplexers, 49,701 (49,545 logic cells) at the same N = 12, the largest accepted (section 16); nothing is padded to reach the planned 50,000. The spare cells that the layout adds for metal-only fixes (section 17) are a layout provision, not RTL: they are not in the synthesised netlist, and the synthesis count and its comparison with the requirements' 50,000 are unchanged by them.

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
   into the block queue; the SAD array searches the row's blocks while the extractor waits for
   the next grid row's first line. The window fetch keeps up to two windows ahead of the search
   in the two window sets. Each vector is written to the vector table and, in the same cycle,
   seen by the estimator, which adds it to its sums.
2. **Estimate.** After the frame's last vector (the 192nd on the default grid) the estimator
   solves, refits, smooths and clamps, and loads the warp of frame k into the resampler's
   pending slot within 2,000 cycles.
3. **Warp.** When the resampler finishes frame k-1 (or is idle) it takes the pending slot and
   warps frame k tile by tile, in output order, row of tiles by row of tiles. For each tile it
   computes the source box and has the source fetch load it into the idle cache set while the
   active set is read; one output sample is interpolated per cycle from a filled set.

The warp of frame k runs while the ISP streams frame k+1 and the motion search of frame k+1
runs; the two fetch units share the AXI port.

4. Memories and address maps
============================

4.1 Macros
----------

Eighteen macros of the kit, each behind a wrapper (``units.rst`` section 1). Sizes are those of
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

Macro area: 16 x 702.2 + 1,404.5 + 351.1 = 12,991 um2. Each macro is single-ported: one read or
one write a cycle. The read data are valid in the cycle after the access and are used in no
other cycle. Each wrapper drives ``ce`` only on an access. The clocks of the window sets, the
cache sets, the block queue and the vector table are gated per group (``units.rst`` section 1),
enabled only in cycles with an access to that group.

4.2 Block queue
---------------

One 128-bit word is one block row: 16 pixels, pixel i in bits ``8i+7:8i``. Address
``16 x column + row`` (column 0..15 of the grid row, row 0..15 of the block): 256 words, the
whole macro. The queue holds exactly one grid row. The extractor writes grid row r+1 only after
the SAD array has searched every block of grid row r (``sad_row_done``); until then it holds
``s_isp_tready`` low on the first captured line of row r+1. Writes and reads therefore never
share a cycle.

4.3 Window sets
---------------

A window is 80 rows of 80 quarter-scale pixels, row r covering bytes
``ref_base + (by - 32 + r) ref_stride + (bx - 32) + 0..79`` of the previous frame's copy, where
(bx, by) is the block's top-left corner (``units.rst`` section 5.2). As ``bx`` is a multiple of
8, a window row is ten 8-byte words, fetched in 3 or 4 32-byte beats. Window word
i = 10 r + w (row r, word w = 0..9) is held in bank ``i mod 4`` at address ``i div 4``: 800
words, 200 in each bank of the set.

Each cycle of the search the four banks of the read set deliver 32 contiguous bytes that start
on an 8-byte boundary; the aligner selects the 16 + N - 1 bytes that begin at the group's first
horizontal offset ``dx0``. This needs ``(dx0 mod 8) + 16 + N - 1 <= 32`` for every group,
which holds for N = 6 to 10 and 12 and fails for N = 11: its group at dx0 = 55 has
dx0 mod 8 = 7 and needs 7 + 26 = 33 bytes.

One set is filled while the other is read; the set written is never the set being read.

4.4 Vector table
----------------

256 words of 32 bits; entry ``16 x grid row + grid column`` (192 entries used on a 16 x 12
grid). The word holds valid (bit 31), dx (30:24), dy (23:17), min SAD (16:1) and edge (bit 0),
as ``units.rst`` section 5.3 fixes them (formats in section 5.1). The SAD array writes each
entry once per frame; the estimator reads the table in its residual pass. The estimator's
``est_busy`` holds off the SAD array's writes, so that reads and writes never share a cycle.

4.5 Source cache sets
---------------------

Each set has four banks of 256 words of 64 bits (2,048 bytes a bank, 8,192 bytes a set). Bank
``2 py + px`` holds the box-relative rows of parity ``py`` and the columns of parity ``px``:
luma pixels, or Cb/Cr pairs for chroma. A word holds 8 luma pixels, or 4 pairs, of one row and
one parity. The luma region starts at word 0 of each bank and the chroma region at word
``CB = ceil(HL / 2) 2 BL``. The word and lane formulas are in ``units.rst`` section 7. Any
2 x 2 neighbourhood of samples lies in four different banks and is read in one cycle.

A tile's box fits a set when ``ceil(HL / 2) 2 BL + ceil(HC / 2) 2 BC <= 256`` words in the
parity-0 banks, which hold the larger share. The estimator's clamp keeps every tile's box within
this bound (section 14.3.9).

One set is filled while the other is read; the set written is never the set being read.

5. Number formats
=================

5.1 Formats between units
-------------------------

These formats are fixed by ``units.rst`` (sections 3, 5.3 and 5.4). The formats inside the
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

The estimator is integer arithmetic throughout; its formats are fixed in section 14.3 and
summarised here (``Q.n``: a two's complement integer counting units of 2^-n).

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - quantity
     - format
     - notes
   * - grid coordinates gx, gy
     - integers, -15..15 and -11..11
     - half a grid pitch a unit, origin at the grid's centre
   * - normal-equation sums
     - exact integers of 9 to 18 bits
     - twelve sums of 1, gx, gy, gx^2, gx gy, gy^2, u, v, gx u, gx v, gy u, gy v over the used
       vectors
   * - fit parameters p0..p2, q0..q2
     - Q.20
     - quarter-scale pixels, and quarter-scale pixels per grid unit for the slopes
   * - frame motion mc, mf
     - Q.18
     - full-resolution pixels
   * - frame motion ma, mb, md, me
     - Q.22
     - ratios
   * - path correction e
     - Q.18 (c, f), Q.22 (a, b, d, e), 32-bit words
     - the filtered path less the raw path
   * - Kalman variance P
     - Q.8 of the class's noise units
     - one for translation, one for the linear terms
   * - Kalman gain K
     - Q.16
     - ``div(Pm, Pm + R, 16)``
   * - ``kf_q_l``, ``kf_r_l``
     - unsigned, one unit is 2^-32
     - the variance of a Q.16 ratio
   * - ``clamp_lin``
     - unsigned Q0.16
     - 0x0400 = 1/64: about 0.9 degree of roll or 1.6% of zoom
   * - products
     - signed 32 x 18 bits, shifted right by 0, 1, 5 or 16
     - one multiplier, a product every second cycle, 44-bit accumulator
   * - quotients
     - 26 bits, numerator scaled by 2^3, 2^16 or 2^20
     - one restoring divider, 29 cycles a division; an overflow gives identity motion

The estimator delivers the warp A to F in the formats of section 5.1. With identity motion on
every frame the warp decays to the plain centre crop: A = E = 2^22, B = D = 0 and, at the
default sizes, C = 192 and F = 108 pixels.

5.3 Resampler
-------------

The resampler's formats are fixed in section 14.4 and summarised here.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - quantity
     - format
     - notes
   * - tile origins, luma (per tile and per row of tiles)
     - Q.22, 37 bits signed
     - ``A 64 tx + B 16 ty + C``, ``D 64 tx + E 16 ty + F``, stepped by exact additions of
       64 A, 64 D and 16 B, 16 E
   * - chroma constants Kx, Ky
     - Q.22
     - ``(A + B - 2^22) >>> 2``, ``(D + E - 2^22) >>> 2``; the chroma origin of a tile is
       ``(Ox >>> 1) + Kx``, exact
   * - sample positions (stepper)
     - Q10.22, 32 bits signed, relative to the tile's box
     - stepped by exact additions of A, D along a row and B, E from row to row, so each equals
       the direct sum of the warp less the box origin; the integer part is the column and row
       in the box
   * - interpolation weights wx, wy
     - 6 bits unsigned (1/64 pixel)
     - the top 6 fractional bits of the position, ``xs[21:16]``, ``ys[21:16]``
   * - box bounds
     - integers
     - floors of the smallest and largest of the tile's four corner positions; the box spans
       them plus one pixel or row
   * - interpolated sample
     - 8 bits unsigned
     - ``((64 - wx)(64 - wy) p00 + wx (64 - wy) p10 + (64 - wx) wy p01 + wx wy p11 + 2048)
       >> 12``: rounded half up, exact in the pipeline's modulo-2^14 and 2^20 words

All arithmetic is exact integer addition and multiplication: the stepped positions equal the
direct evaluation of the warp, and the box is computed from the same values, so no sample of a
tile falls outside its box. The resampler does not clamp positions to the source frame; the
estimator's clamp keeps every sample's neighbourhood inside it (section 14.3.9).

6. Per-frame settings record
============================

The configuration written over APB is a shadow set; ``CTRL.COMMIT`` hands the whole set to the
core at once (section 8.3). In the core it appears as ``cfg_*``, stable between hand-overs.
When the frame sequencer accepts a frame start it copies ``cfg_*`` into the frame's settings
record: buffer addresses and strides, sizes, grid, estimator and Kalman settings, clamp
(``units.rst`` section 3 lists the fields). Each unit uses the record of the frame it is working
on:

- the block extractor latches frame k's grid from ``cfg_*`` in the cycle of frame k's first
  beat, the same values that the record takes at that edge;
- the SAD array (grid size, contrast threshold) and the window fetch (reference address and
  stride, grid) latch frame k's fields at frame k's search start (``frm_start``); the window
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
counted (``SKIP_COUNT[31:16]``) and raises the cause SKIP. A captured frame cut short before its search starts is
dropped in the same way (section 7.4).

7.2 Estimate, pending slot and skip
-----------------------------------

The estimate of frame k goes into the resampler's pending slot with frame k's tag, one cycle
after ``est_done``. When the resampler has no active frame it takes the pending slot, if full, as
its active set and starts that frame with ``m_enc_tuser``. If an estimate arrives while the
pending slot is still full and is not being taken, the newer estimate replaces it; the older
frame's warp is skipped, counted (``SKIP_COUNT[15:0]``) and raises the cause SKIP. No tile mixes
two parameter sets. ``FRAME_TAGS`` shows the tags of the active and pending slots.

7.3 Release
-----------

A frame's buffers are released when no unit will read them again:

- the source buffers (luma and CbCr planes) of frame k when the encoder accepts the last beat of
  frame k's last tile, or when frame k's warp is skipped (``RELEASE[7:0]`` = k);
- the quarter-scale copy written during frame k, which is the reference of the next frame
  started, when that frame's search ends (``RELEASE[15:8]`` = k).

Each release raises the cause RELEASE. Software rewrites a buffer only after its release
(interface specification, section 7).

7.4 Frames shorter than their grid
----------------------------------

An ISP frame can end before the last line of its grid, for example when the sensor changes mode.
The next frame's ``s_isp_tuser`` beat ends such a frame (a cut frame): the block extractor
detects it in that beat's ``blkx_sof`` cycle, as a frame start while the captured frame has not
reached the end of its last grid row, and signals ``blkx_cut``. The block then:

- raises the cause CUT (``IRQ_STATUS`` bit 6);
- makes no estimate of the cut frame: no ``est_done``, no pending slot, no warp; the estimator's
  camera path stays as the last estimate left it;
- if the cut frame's record still waits for the previous search, drops it as a skipped search
  (no tag, ``SKIP_COUNT[31:16]``, cause SKIP), as when a newer frame replaces it;
- otherwise stops the cut frame's search (``frm_abort``): the window fetch issues no further
  request and the SAD array starts no further block; the reads and blocks under way complete,
  and their vectors are written to the table (and overwritten by the next frame). When both
  units are idle, ``frm_flush`` ends the search: it clears the window fetch's set state, the SAD
  array's queue of windows and the estimator's sums, releases the quarter-scale copy of the
  frame started before (as any search end, section 7.3), and lets the next record start;
- drops a complete grid row of the cut frame held in the block queue when the stopped search
  (or the dropped record) has been dealt with (``frm_cut_busy`` low), or when the blocks under
  way finish that row.

The cut frame keeps the tag it got at its start; its source buffers are read by no unit and get
no release of their own. The frame that cut it is captured as usual, its search starts after
the stopped search has ended, and its estimate and warp are those of any frame. A stopped search
ends at most one block search after the cut (6,240 cycles at ``SAD_COLS`` = 12), or later by the
remainder of the previous frame's estimate (at most 2,000 cycles), which holds the vector
writes, and by the latency of the window reads under way. The bench's ``stall`` run cuts three
frames in this way while an earlier frame is output and checks the whole frame that follows
against the model (section 14.5.9 and the interface specification, sections 3.1, 5.14 and 6).

8. Clocks, resets and crossings
===============================

8.1 Clock domains
-----------------

=============  ==========  ===========================================================
clock          frequency   domain
=============  ==========  ===========================================================
``core_clk``   1.125 GHz   every unit but the APB side of ``u_regs``; all 18 macros;
                           scan chains 0 to 7
``apb_pclk``   100 MHz     APB slave, shadow set, interrupt output; scan chain 8
=============  ==========  ===========================================================

The two clocks are asynchronous to each other. In scan shift mode (``scan_en`` = 1) both clock
pins pulse at 100 MHz. There is no divided or generated clock; the only derived clocks are the
gated clocks of the macro groups (section 4.1), which keep the phase of ``core_clk``.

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

What a reset of one domain alone does is specified in the interface specification, section 8:
in short, a core reset alone clears the core, cuts off the tile in flight, keeps the APB
registers and makes the core request the whole configuration again; an APB reset alone returns
the registers to their defaults, lets the core complete the frames already captured, and then
starts no frame until a new commit.

8.3 Crossings
-------------

All crossings between the domains are in ``u_regs``; each synchronised bit passes through an
``eis_sync`` of two flops.

- **Configuration.** The APB side holds the shadow set. A commit raises a request that crosses
  into the core; the shadow set is held unchanged while the hand-over is pending (a qualified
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
  one cycle and raises a request; the APB side copies the held register and acknowledges
  (four-phase), over and over. They lag the core by a few APB cycles. ``STATUS.IDLE`` and
  ``STATUS.CFG_VALID`` are synchronised live, each on its own.
- **Interrupt causes.** Each cause is a sticky bit in the core, crossed as a four-phase level and
  cleared by the APB side's acknowledge, so that two events inside one APB cycle set the cause
  once and a reset of either side sets none.
- **Live control.** ``CTRL.STOP`` crosses through a synchroniser without a commit.

Every crossing path and every asynchronous input is bounded to one core period by
``set_max_delay`` (``max_delay_ns`` of the sign-off limits): 0.888 ns in the functional constraints
of the 1.125 GHz grade, 0.800 ns in those of the 1.25 GHz grade and in the shared scan-shift
constraints (section 15).

9. Floorplan
============

9.1 Outline
-----------

A rectangle of aspect 1.6:1 at 52% starting utilisation, cells and macros together over the core
area: about 7,500 um2 of standard cells (50,000 cells at synthesis) and 12,991 um2 of macros give
a core of about 39,000 um2, about 250 x 156 um. The macros are a third of the core. The
floorplan allows 15% more cell area than synthesis gives, for the cells the flow adds (hold,
clock, repair); with that allowance the utilisation is about 55%. These figures are estimates made
before synthesis; the floorplan script sizes the outline from the synthesised netlist.

9.2 Placement of macros and logic
---------------------------------

The north band is two macro rows tall (84 um) and holds all macros but the vector table; the
south band (72 um) holds the logic. The floorplan follows the data: the quarter-scale stream
enters at the west, the DRAM reads come from the NoC in the north, and the output leaves at the
east.

::

     north: m_axi_* pins, centred over the AXI master (about 40 um of edge)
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

North band, west to east: ``u_blkq`` (16.7 um wide) at the west end with its channel (about
10 um) on its east side; the window group (four macros wide with two channels, about 91 um);
the AXI master with the R input registers and both fetch units (about 41 um); the cache group
(about 91 um). ``u_blkq`` sits in the north band rather than below the window band: stacked
there it would need 168 um of a 156 um core height and cover the west edge's pins. The west
edge below the north band stays free for the ``s_isp_*`` pins.

- Macro pins are on one vertical edge, on M4 (the west edge in the kit's R0 orientation). Banks
  are placed in facing pairs (MY beside R0), so that their pins face a channel that opens south
  toward the logic that reads them: the SAD array's aligner for the window banks, the 2 x 2
  select for the cache banks. ``u_blkq``'s pins face east into its channel, toward the SAD
  array. The vector table sits between the SAD array and the estimator.
- Macros are placed flush with the core edge; halos and soft blockages keep the channel mouths
  open for routing; every row beside a macro keeps its taps.
- Pins: ``m_axi_*`` on the north edge centred over the AXI master; ``s_isp_*`` on the west edge
  below the north band; ``m_enc_*`` on the east edge beside the tile packer; ``apb_*``,
  ``core_rst_n``, ``scan_*`` on the south edge; ``core_clk`` at the southwest corner, beside
  the SoC clock controller.
- Signals are routed on M1 to M7; M8 and M9 carry only the power grid.

The floorplan, macro placement and pin placement are scripts that find the macros and ports by
query (``flow/``).

10. Clocking
============

- ``core_clk`` enters at the southwest corner. A trunk on M6/M7, with double width and double
  spacing, runs about 200 um from the pin to a root near the centre of the core; a balanced tree
  fans out from the root to every flop and macro clock pin. The trunk (about 65 ps at SS) is a
  line of the clock budget, and clock wires are estimated on M5's resistance.
- Budgets at the slow corner: insertion delay at most 350 ps to every flop and every macro clock
  pin; skew at most 80 ps over all ``core_clk`` sinks together, flops and macros. The macro
  clock pins are planned to receive the clock 30 to 50 ps before the mean arrival at the flops,
  inside the 80 ps: this helps the two one-cycle macro reads (reference banks through the
  aligner to the column registers; cache banks through the 2 x 2 select to the interpolator)
  and the hold of the macro inputs. The 80 ps hold the macro lead, the spread between the
  branches below the register gates and free buffers (section 10.2), and the spread within a
  branch.
- Clock buffers may be SLVT; they count toward the 28% SLVT limit. Since release 1.2 the clock
  cells are SLVT (the flow's default).
- ``apb_pclk`` drives only the APB side of ``u_regs`` and ``u_rst_apb``; it has its own small
  tree, built on the trees of its two gated nets.
- A project script (``flow/clock_report.py``, ``make clock-report``) reports insertion delay
  and skew per sink group (gated flops, free flops, all flops, ``fakeram_256x64``,
  ``fakeram_256x128``, ``fakeram7_256x32``) at SS, TT and FF, and the worst enable setup (SS)
  and hold (FF, SS) at the clock gates' enable pins, register gates and macro gates apart, at
  both levels' periods; the sign-off command's own clock figures count registers only. The same
  report gives, per macro group (window banks, source cache, block queue, vector table, found
  by master and instance name, ``flow/lib/macro_paths.tcl``), the worst slack of the one-cycle
  paths at the macros: the two reads above, from the macro clock pin to the capture registers
  (the SAD columns; the interpolator), and the paths from registers into the macros' address,
  data and enable pins; setup at SS, hold at FF and at SS, each with the group's lead and the
  worst path's clock skew. It fails on a negative slack, a group without a path, a read that
  ends outside its capture registers or an unparsed line, and is seen to fail on such inputs
  (``make clock-report-bad``, ``tests/cases/clock_report/``).

10.1 Clock gates
----------------

Every clock gate is an ``eis_clk_gate`` (the kit's integrated clock gate, a latch and an AND;
test enable ``scan_en``) written in the RTL, named ``u_cg_*`` in the module whose registers it
clocks, and each gated clock drives only processes of that module. The six macro gates of
``eis_top`` (``u_cg_blkq``, ``u_cg_vec``, ``u_cg_win_a``, ``u_cg_win_b``, ``u_cg_src_a``,
``u_cg_src_b``) run each macro set's clock only in cycles in which one of its banks is accessed
(release 1.0). Release 1.2 adds 40 register gates, 38 on ``core_clk`` and two on ``apb_pclk``,
in place of the enable multiplexers of groups of banks that idle most of the workload, and on
the free-running pipelines while they hold no valid data. They are the saving of release 1.2's
power bound (section 11): release 1.1 clocked every one of its 12,886 registers at every edge,
about 1.39 uW each at 1.125 GHz (its clock pin) and some 0.5 uW of the tree's leaves, whether
the register loaded or not (``runs/power/README.rst``, from the unit power and duty tables of
release 1.1).

Rules: a gate covers a group of banks of one unit that share an enable or a busy state and lie
in one placement region, at least about 100 bits; a bank that loads almost every cycle stays
ungated, as do the synchronisers and the valid bits of a gated pipeline; a synchronous reset
opens the gate (the enable holds ``rst`` wherever a bank behind it has a reset); the enable comes
from registers or shallow logic, since it must arrive earlier than the registers' clock by the
gate-to-leaf insertion (section 10.2). Step 1: banks that load under an enable, each keeping its
own narrower enable under the gate where it has one; the unit's next-state function is
unchanged. Step 2: a pipeline that loaded at every edge, now loaded in every cycle in which valid
data may enter or leave a stage; its data outputs are then free while their valid is low (the
interface specification, section 'Data free while unqualified'). Each unit section lists its
gates with their banks and enables (sections 14.1 to 14.5, 'Clock gates').

Open duty: the gated clock's edges over its source clock's in the bench's workload run
(``make power-duty``, run 20261222-0225-power-duty-gated on commit eeccbb2,
``runs/power/duty_gated_eis.rst``; at level eis_1250 the duties agree to three places):

=================================  ======  ======  ================================================  =========
gate (unit)                        clock     bits  enable (opened by)                                open duty
=================================  ======  ======  ================================================  =========
u_est.u_cg_rec                     core       608  rst, frame start, search done                     0.0002
u_est.u_rf.u_cg_rf                 core       640  rst, estimator busy                               0.0208
u_est.u_seq.u_cg_seq               core       193  rst, busy                                         0.0208
u_est.u_mul.u_cg_mul               core       187  rst, busy, the multiplier's stages valid          0.0208
u_est.u_div.u_cg_div               core       115  rst, busy, the divider not idle                   0.0208
u_est.u_pass.u_cg_pass             core       186  rst, busy, the pass's stages valid                0.0208
u_est.u_acc.u_cg_sum               core       181  rst, busy, flush, first stage valid               0.0209
u_sad.g_col[0..11].u_col.u_cg_col  core    12x330  a column stage holds or takes a valid row (step   0.8593
                                                   2)
u_sad.u_cg_pipe                    core       141  the array's stage a valid, or a column busy       0.8593
                                                   (step 2)
u_sad.u_merge.u_cg_scan            core       450  a group's load, the scan running, the last        0.7428
                                                   compare
u_sad.u_merge.u_cg_res             core        96  a block's end, the result stage valid             0.0003
u_rsmp.u_slot.u_cg_slot            core       430  an estimate done, the slot taken                  0.0000
u_rsmp.u_box.u_cg_box              core       354  a box taken, the box unit's loading states        0.0116
u_rsmp.u_step.u_cg_step            core       207  busy, a tile ready, the four start loads          0.4018
u_rsmp.u_addr.u_cg_addr            core       134  a box valid, stages s and b valid (step 2)        0.3702
u_rsmp.u_interp.u_cg_interp        core       261  any of its seven stages valid (step 2)            0.3705
u_rsmp.u_out.u_cg_out              core       202  rst, an output sample valid                       0.3702
u_rfetch.u_req.u_cg_req            core       266  frame start, a box valid, the address states, a   0.0214
                                                   request accepted
u_wfetch.u_cg_wfetch               core       130  rst, frame start, a request accepted, the         0.0443
                                                   address states
u_regs.u_cg_cfg                    core       396  the hand-over's load                              0.0000
u_regs.u_cg_est                    core       191  rst, an estimate done                             0.0002
u_regs.u_cg_snap                   core       306  the status snapshot's request                     0.0148
u_regs.u_cg_shadow                 apb        422  APB reset, an accepted register write             0.0053
u_regs.u_cg_snap_p                 apb        306  APB reset, the snapshot's hand-over               0.1669
u_frame.u_cg_rec                   core       395  a frame record taken                              0.0000
u_frame.u_cg_stat                  core       132  rst and the tags', latency's and counters'        0.0209
                                                   loads
u_axi.u_cg_table                   core       661  rst, a request's acceptance, a beat held          0.1439
u_axi.u_cg_rdata                   core       264  an R hand-shake (step 2)                          0.0830
u_blkx.u_cg_pipe                   core       348  a stream hand-shake, stage 1 valid (step 2)       0.0826
=================================  ======  ======  ================================================  =========

The bits are those of the Yosys elaboration of the duty run (the netlist's registers behind
each gate are listed in the tree run's report, ``gates.rpt``: 11,409 of the 12,066 ``core_clk``
registers in release 1.2's first layout). The SAD columns, busy in 0.859 of the workload, are
gated too: in a 4K60 frame the array searches about 0.12 of the time (integration notes, section
10.6).

10.2 Clock tree with gates
--------------------------

The register gates stand at one level of the register tree (level L), found by query (a gate
whose output reaches register clock pins; one that reaches SRAM clock pins is a macro gate, which
keeps its own branch from the root and its lead pads): each register gate is placed at its
registers' centre, and the free registers of ``core_clk`` are split by place into groups of about
400, each behind one free buffer at level L, so that every register sits below one level-L cell.
The scan stitch forms the free groups (section 12) and hands them to the clock stage
(``free_groups.txt`` of the placement); a free register that the stitch did not group (a
synchroniser, a spare flip-flop) joins the group whose centre lies nearest.
The trees below level L are built first (every gated and free net listed in the tree run), then
the level-L cells are sized on them (each gate the smallest ICG within 3 ps of the fastest; each
free buffer of the delay nearest the gates' mean) and kept, then the tree from the root to level
L is built on them, so that it balances the branches; the APB tree is built the same way on its
two gated nets. A gate whose enable is tied high is never used as a delay cell: the timer passes
no edge through it. The tree run's report ``gates.rpt`` lists every gated net with its gate,
cell, place, register count and arrival at SS, and the free buffers.

The flow's repair constraints leave ``scan_en`` free, so that the shift paths between gated banks
get their hold repair before routing; sign-off's modes hold it by case analysis (0 in func, 1 in
shift). The placement checks time shift mode at FF (every scan-in pin must have a hold check) and
the hold buffers' share of the cell area at placement and after the clock tree
(``make place-checks``, ``make clock-checks``).

11. Power
=========

- Rails on M1 and M2; straps on M5 to M7 that carry the via stacks, with several stacks on every
  macro (the macros' supply pins are horizontal M4 stripes across the macro); a mesh on M8 and
  M9, denser over the two macro groups, which draw about 3 W/mm2.
- Static IR drop at most 3% per rail at the typical corner, from the feed points to every cell
  and macro supply pin. The feed points are the SoC's bump pads, VDD and VSS in a checkerboard
  of 25 um pitch (pads of one rail at most 50 um apart), each feeding the M9 straps of its net
  under its footprint; the bump map is in the integration notes, section 10.3.
- Macro power for the IR analysis: 3 mW for each ``fakeram_256x64``, 4 mW for the
  ``fakeram_256x128`` and 2 mW for the ``fakeram7_256x32``, 54 mW for the 18 macros. These are
  each instance's total. The kit's views charge 1.345 pJ at each clock edge (3.03 mW at
  1.125 GHz if never gated), so the figure added in sign-off (``macro_mw``) is the total less the
  Liberty power at the workload, and never below 0. The clocks of idle sets are gated.
- Standard-cell power (release 1.2): the clock tree, the registers and the logic together
  (sign-off's ``cell_power_mw``, the macros left out) at most 24.0 mW at level ``eis`` and
  26.6 mW at ``eis_1250``, over the bench's workload run as released (``test=workload``, the
  whole run, each level's own period): 70% of release 1.1's 34.37 and 38.12 mW. The clock gates
  of section 10.1 make the saving; ``runs/power/README.rst`` estimates it from release 1.1's
  unit power and bank duty before the RTL changes. Shift power stays about as in release 1.1
  (the gates pass the clock in shift).
- Threshold voltages: LVT for everything; SLVT only where a path needs it, at most 28% of cells.
  Hold buffers take under 10% of cell area. Both are measured by a project script
  (``flow/util_report.py``, ``make util-report``).
- Hold repair (release 1.3): at the tree, global-route and ECO stages, with the kit's hold
  buffers ``HB1xp67`` to ``HB4xp67`` (LVT) free while hold is repaired and barred everywhere else
  (the other weak ``xp`` sizes stay barred): one of them gives the delay of a string of two to
  four ``BUFx2`` at FF, in less area. The hold margins stay as measured: 5 ps at the tree, 2 ps
  on the global routes and 6 ps after routing (the flow's session sees the input ports' hold up
  to 4 ps better at FF than sign-off, run ``20261221-1144``; a block loses 4 to 6 ps of hold in
  flat chip timing).

12. Test
========

Scan shift mode: ``scan_en`` = 1, both clock pins at 100 MHz. Flops are swapped to scan flops
after the floorplan, and the chains are stitched after the first global placement, one clock
domain a chain: chains 0 to 7 on ``core_clk``, chain 8 on ``apb_pclk`` (``scan_in[8:0]``,
``scan_out[8:0]``). The reset synchronisers are left out of the chains and listed. Clock gates
take ``scan_en`` on their test enable.

The chains follow the clock tree's branches (release 1.3). The stitch groups the scan flops by
the clock gate whose gated clock they take (known from the netlist before the tree), and the free
flops of ``core_clk`` by place (k-means, about 400 a group, the groups that the clock stage's free
buffers then take); it strings the groups one after the other, each next group the one whose
centre lies nearest the end of the string, from the scan ports' corner, orders each group's flops
in bands from the end nearer the string, and cuts the string into eight chains of equal count.
A scan link (QN to the next SI) then joins flops of two branches only where a group ends: 41 of
the 12,827 core and APB links on the netlist of release 1.2, against 2,991 with chains stitched
by placement band, which carried 3,935 of its 7,251 hold buffers, while the 9,836 links within one
branch carried 335 (``runs/hold/hold_table_r12.rst``). Two flops of one branch share the clock
path down to their gate or free buffer, so the timer's common-path credit takes back most of the
derates on the link, and the branches' mean arrivals, 20 ps apart at SS, do not enter it.

13. Throughput and latency budgets
==================================

The figures in sections 13.1 and 13.2 are budgets computed from this specification, not measurements,
except where a unit bench's measurement is named. The measured figures of the block come from
the bench's FIGURE lines and from sign-off; section 13.3 names the run that made them, and
``runs/`` holds its excerpts.

13.1 Throughput
---------------

======================================  ==========================================================
item                                    budget
======================================  ==========================================================
frame period at 60 frames/s             1.125e9 / 60 = 18,750,000 cycles
output samples a frame                  3840 x 2160 x 1.5 = 12,441,600
required output rate                    0.664 samples a cycle; bar: 664 samples per 1,000 cycles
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
last vector to warp                     at most 2,000 cycles from the write of the frame's last
                                        vector to new parameters in the pending slot
                                        (``FIGURE est_to_warp_cycles``; ``EST_LATENCY``); the
                                        largest over every run that completes an estimate counts
estimator, by step                      about 1,000 to 1,800 cycles (estimate of the design
                                        review). The estimator's unit bench measures 1,264 cycles
                                        from the last vector write to ``est_done`` for the 16 x 12
                                        grid with a refit, also with outliers dropped, and 1,414
                                        when the clamp runs twice, the largest of its cases
                                        (section 14.3.10); the pending slot
                                        loads one cycle later (1,265 in the full-frame run,
                                        section 13.3)
ISP beat to output                      a frame's warp starts after its estimate, about one frame
                                        period after its ``s_isp_tuser`` beat when the resampler
                                        has finished the previous frame; its first beat follows
                                        after one tile fill
======================================  ==========================================================

13.3 Measured so far
--------------------

The top-level bench's twelve runs all printed ``BENCH PASS`` in the ``bench`` check of both
levels' recorded sign-off runs in the release run ``20261221-1909-release-1.1`` (``make release``
on a fresh clone of commit dfd152c with an empty build folder, 19:09 UTC on 2026-12-21; record in
``runs/records/``), at 0.888 ns and at 0.800 ns. The workload run printed ``FIGURE
out_samples_per_kcycle 972`` (sign-off figure ``bench_out_samples_per_kcycle``; bar: at least
664), and the largest ``FIGURE est_to_warp_cycles`` over the runs was 1,085
(``bench_max_est_to_warp_cycles``, in the workload run; bar: at most 2,000), the figures of
release 1.0. Sign-off's ``goals`` check passes on both at both levels (``runs/signoff.csv``,
``runs/signoff/LEVEL/figures.txt``). The bench runs use frame and grid sizes smaller than the
defaults; the workload run covers one full row of 60 tiles.

The full-frame run (``make fullframe``, outside CI) runs the register defaults: two whole
3840 x 2160 output frames, the 16 x 12 grid, reads answered after 400 cycles, frames at 60 a
second, the warp at the largest turn that the clamp allows (3.147 degrees with the translation at
its limit), each output frame warped while the next frame is searched. On the RTL of release 1.1
(run ``20261221-1813-final-grade-rtl``, 18:17 to 18:31 UTC) it printed ``FIGURE
out_samples_per_kcycle 1000`` over each whole output frame (12,441,600 samples in 12,441,593
cycles, against the 18,750,000 cycles that 60 frames a second give at 1.125 GHz and 20,833,333 at
1.25 GHz) and ``FIGURE est_to_warp_cycles 1265`` for every estimate, the figures of release 1.0
(record ``20261221-1357-fullframe``); every output beat and every estimate equalled the model's.
It leaves out encoder back-pressure, other read latencies, zoom and shear, resets and errors
(``tb/README.rst``).

The release run gave ``SIGNOFF PASS`` at both levels in both modes, ``func`` and ``shift``
(``runs/signoff/eis/verdict.txt``, ``runs/signoff/eis_1250/verdict.txt``), with these figures of
the routed layout:

======================================  ==========================================================
item                                    measured (file)
======================================  ==========================================================
setup slack, func                       level ``eis`` (888 ps): +149.4 ps at SS, +223.8 ps at TT,
                                        +260.9 ps at FF; level ``eis_1250`` (800 ps): +61.4 ps at
                                        SS, +135.8 ps at TT, +172.9 ps at FF; no failing end
                                        (``runs/signoff/LEVEL/slack.txt``)
setup slack, shift                      +489.7 ps at SS, +566.5 ps at TT, +610.4 ps at FF
hold slack, func and shift              +22.9 ps at SS, +12.9 ps at TT, +6.5 ps at FF at both
                                        levels; no failing end (by group of ends in
                                        ``runs/signoff/LEVEL/hold_groups.txt``)
clock insertion, ``core_clk`` at SS     flops 279.3 ps; ``fakeram_256x64`` 234.1 ps,
                                        ``fakeram_256x128`` 223.0 ps, ``fakeram7_256x32`` 226.4 ps
                                        (limit 350 ps; ``runs/signoff/clock_report.txt``)
clock skew, ``core_clk`` at SS          56.0 ps over all 12,084 sinks, flops and macros (limit
                                        80 ps); macros 43.1 to 46.4 ps ahead of the flops' mean
                                        (planned 30 to 50 ps)
``apb_pclk`` at SS                      insertion 107.2 ps, skew 3.3 ps
one-cycle macro reads                   window banks into the SAD columns +169.9 ps (888 ps) and
                                        +81.9 ps (800 ps) setup at SS, +194.8 ps hold at FF;
                                        source cache into the interpolator +322.3 / +234.3 ps and
                                        +197.4 ps (``runs/signoff/clock_report.txt``)
static IR drop                          level ``eis``: VDD 1.10%, VSS 1.18%; level ``eis_1250``
                                        (macros at 3.33 / 4.44 / 2.22 mW): VDD 1.22%, VSS 1.31%
                                        (limit 3%; ``runs/signoff/LEVEL/ir.txt``)
die                                     264.168 x 166.86 um, 44,079 um2 (goal at most 44,200;
                                        ``runs/signoff/LEVEL/figures.txt``)
core                                    259.848 x 162.54 um, 42,235.7 um2
utilisation                             51.9% at the floorplan (section 9.1), 54.0% of the core
                                        after routing: cells, taps and macros
                                        (``runs/signoff/cell_report.txt``)
cells                                   51,320 standard cells at synthesis at 0.800 ns, 51,183 of
                                        them logic cells (``runs/place/synth_cell_count.txt``);
                                        58,133 after routing, taps, filler and decap cells left
                                        out, 9,642.1 um2; 18 macros, 12,991.4 um2
                                        (``runs/signoff/cell_report.txt``)
hold buffers                            3,440 cells, 2.95% of cell area (limit 10%)
SLVT cells                              3,588, 6.17% of cells (limit 28%)
power at the workload                   level ``eis``: 94.4 mW (func, TT), macros 60.0 mW, clock
                                        7.9 mW, leakage 2.4 mW; level ``eis_1250``: 104.7 mW,
                                        macros 66.6 mW, clock 8.7 mW; each macro in
                                        ``runs/signoff/LEVEL/macro_power.txt``
======================================  ==========================================================

Sign-off takes one ``macro_mw`` per macro type, set against the instance with the least Liberty
power (integration notes, section 10.5). The window banks, whose Liberty power at the workload is
higher than that of the cache banks, are therefore counted at 3.70 to 3.74 mW each in the power
and IR analysis, over their 3 mW figure (``runs/signoff/eis/macro_power.txt``), and at 4.11 to 4.14 mW
against 3.33 mW at level ``eis_1250``.

13.4 Clamp
----------

The clamp limits the correction so that (a) every output tile maps inside the source frame and
(b) every tile's luma and chroma source box, rounded out to 32-byte beats, fits one cache set,
bank by bank (section 4.5). The worst geometry of the throughput bar is the largest box the
clamp allows.

14. Unit sections
=================

The following sections specify each group of units in detail: their behaviour, pipelines,
internal formats and cycle counts. Their interfaces are those of ``units.rst``.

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

15. The 1.25 GHz speed grade
============================

A second bin of the same die. One layout is built to a 1.25 GHz core clock (``core_clk`` 0.800 ns)
and signed off twice: as level ``eis`` at the requirements' 1.125 GHz (``signoff/eis.toml``,
``constraints/eis_func.sdc``, 888 ps) and as level ``eis_1250`` at 1.25 GHz
(``signoff/eis_1250.toml`` with ``design_1250.json``, ``constraints/eis_func_1250.sdc``, 800 ps).
Both levels read the same RTL, bench, netlist and GDS, and share ``constraints/eis_shift.sdc``.

- **Unchanged:** the function, cycle for cycle where this specification fixes it (the bench checks
  ``EST_LATENCY`` exactly); the ports and their budgets in ps (480, 320, 400 ps and 4 ns, counted
  from the mean clock arrival at the registers); 25 ps setup and 10 ps hold uncertainty; 5% derates
  and 10% on the macros; APB and scan shift at 100 MHz; insertion at most 350 ps and skew at most
  80 ps; the macro clock lead of 30 to 50 ps; hold buffers under 10% of cell area; SLVT at most
  28% of cells; signals on M1 to M7; static drop at most 3% per rail.
- **Crossings and resets:** bounded to one period of the faster clock, 800 ps, in every SDC that
  the grade reads, the shared shift SDC included (within the 888 ps of level ``eis``); the
  functional SDC of level ``eis`` keeps 888 ps.
- **Outline:** one die for both grades, sized as in section 9.1 from the grade's netlist at 52%
  starting utilisation (core 259.85 x 162.54 um, die 264.168 x 166.86 um = 44,079 um2 against the
  goal of at most 44,200 um2); the bump map and the pin table of the integration notes are written
  from it. In the outline of release 1.0 (core 258.336 x 161.46 um) the grade's netlist would
  start at 52.59% (run ``20261221-1849-ci-clean-clone``), outside the 0.5 points that
  ``make targets-check`` allows.
- **Throughput and latency** are counted in cycles, so their bars stay: at least 664 output
  samples per 1,000 cycles and at most 2,000 cycles from the last vector to new parameters. At
  1.25 GHz, 4K60 needs 597 samples per 1,000 cycles (20,833,333 cycles a frame).
- **Macro power for the IR analysis** scales with the clock: 3.33 mW for each
  ``fakeram_256x64``, 4.44 mW for the ``fakeram_256x128`` and 2.22 mW for the
  ``fakeram7_256x32`` (the requirements' 3, 4 and 2 mW at 1.125 GHz); ``macro_mw`` of the grade is
  each figure less the Liberty power at the workload at 0.800 ns, as in section 11.
- **RTL changes for the faster clock.** Each was called for by the propagated-clock timing of the
  released RTL built at 800 ps (after the clock tree, and sign-off's own) or by the clock report,
  and none adds a cycle at a port or to the estimate (design review, section 3, rows R1 to R7):
  the estimator's execute controls, next sources and read address decoded a cycle ahead and
  registered, and the multiplier's last-stage controls likewise (section 14.3); the source cache's
  write registered beside the cache group, one cycle after the beat's half, with the end of a
  box's fill following it (section 14.1; design review G1); the interpolator's vertical step
  rebalanced over the same five stages (section 14.4); the source fetch's plane fields held in
  registers, and the window fetch's read address added in a low and a high part (section 14.1).
- **Layout:** the layout's steps read the 800 ps SDC (``eis_func_sdc`` in ``flow/setup.tcl``);
  ``make signoff`` signs off both levels on the one GDS, and the clock report gives the one-cycle
  macro paths at both periods.

16. Power recovery by clock gating (release 1.2)
================================================

Both grades of the one die, as in section 15, with the standard cells' power at the bench's
workload cut to at most 70% of release 1.1's: sign-off's ``cell_power_mw`` (clock tree +
registers + logic) at most 24.0 mW at level ``eis`` and 26.6 mW at ``eis_1250``, from 34.37 and
38.12 mW (section 11). The function at every port, the bench (``tb/`` as released), the 18
macros, every other target and both levels' sign-off stay as released.

- **Measured first** (``runs/power/README.rst``): in release 1.1 every one of the 12,886
  registers was clocked at every edge, about 1.39 uW each at 1.125 GHz and 0.5 uW of the tree's
  leaves; 8,099 of the 12,921 register bits of the RTL load under an enable at a mean duty of
  0.129 in the workload run, and the SAD array, busy in 0.859 of its cycles, holds 3,706 bits
  that load at every edge. The estimate from these tables before any RTL change was 21.2 mW at
  level ``eis`` (13.2 mW saved).
- **RTL:** 40 register clock gates (section 10.1; each unit's section lists its own): step 1 on
  groups of banks that idle most of the workload, in place of their enable multiplexers or above
  their own narrower enables, and step 2 on the free-running pipelines (the SAD columns and the
  array's stage registers, the interpolator, the resampler's address pipeline, the block
  extractor, the AXI master's R register), opened while valid data may enter or leave a stage,
  their valid bits ungated. Each changed unit is proved against release 1.1's module
  (``make gate-proofs``); the data free while unqualified are listed in the interface
  specification (section 3.7; none at the block's ports).
- **Size:** the enable multiplexers go: 49,701 standard cells at synthesis (49,545 logic cells,
  12,886 registers, 46 clock gates), from release 1.1's 51,320 (51,183 logic cells), with
  ``SAD_COLS`` at 12, its largest; the cell count is further below the planned 50,000 than
  release 1.1's was above it, and nothing is added to make it up. The outline, sized again from
  this netlist at 52% and 1.6:1 (section 9.1), is a core of 258.71 x 161.73 um and a die of
  263.034 x 166.05 um = 43,677 um2 (the goal: at most 44,200); the bump map, the pin table and the
  IR feed points follow it.
- **Clock tree:** the register gates at one level with free buffers beside them (section 10.2);
  insertion 262.3 ps and skew 62.6 ps over all ``core_clk`` sinks at SS, the gated and the free
  flops' means 2.9 ps apart, the macros' lead 36.9 to 48.3 ps (run
  ``20261222-0216-r12-first``, ``make clock-report``).
- **Figures of the first sign-off of both levels** (run ``20261222-0216-r12-first``, commit
  c8a225b; every check but ``record`` passed, which a changed netlist fails until it is recorded):

  ======================================  ===================  ===================
  figure                                  ``eis`` (888 ps)     ``eis_1250`` (800 ps)
  ======================================  ===================  ===================
  ``cell_power_mw`` (bound)               21.808 (24.0)        24.171 (26.6)
  clock tree / registers / logic (mW)     4.752 / 10.499 /     5.266 / 11.640 /
                                          6.557                7.265
  release 1.1's (mW)                      34.372               38.116
  ``power_mw`` (macros included)          81.79                90.76
  setup slack, func, SS                   +157.5 ps            +69.5 ps
  hold slack at FF (SS)                   +8.0 ps (+24.2)      +8.0 ps (+24.2)
  static IR drop, worst rail              1.145%               1.270%
  ======================================  ===================  ===================

  The registers' power falls by half (20.15 to 10.50 mW at ``eis``) and the tree's by 40%
  (7.88 to 4.75 mW); the logic rises a little (6.34 to 6.56 mW): the hold buffers that the
  gated branches' paths need (7,251, 6.0% of the cell area, from 3,440 and 2.95%) outweigh the
  enable multiplexers that went. The release run's figures are in the README.

17. Metal-fix readiness: spare cells and the revision ties
==========================================================

A production die carries spare cells, so that a small fix after tape-out changes only metal and
vias, and the ID register's version byte (bits 7:0, 0x01) is set by eight tie cells, so that such a
fix can also give the die a new revision. The placement step puts both in (``flow/spares.tcl``,
called by ``flow/place.tcl``); two checks on the hand-off layout find them
(``make spare-report``, ``make revision-check``). The figures below are those of run
``20261222-0627-spares`` (``runs/records/``).

17.1 The mix of a cluster
-------------------------

Spares stand in clusters; every cluster holds every type, of the kit's LVT cells (the design's
flavour for logic) in the sizes that a small fix uses:

=========  ======================  =====  ========================================================
type       cell                    count  why it is there
=========  ======================  =====  ========================================================
inv        ``INVx1``               2      a polarity: a condition or an enable turned over; with
                                          NAND or NOR, any function
buf        ``BUFx2``               1      a delay on a path that misses hold, a load split off, a
                                          weak net driven again
nand2      ``NAND2x1``             2      a gating or qualifying term of two signals, the cell
                                          that fixes take most, with the inverter
nand3      ``NAND3x1``             1      a term of three signals without a tree of two
nor2       ``NOR2x1``              1      an OR term (a second way to set or clear)
nor3       ``NOR3x1``              1      an OR term of three signals
ao21       ``AO21x1``              1      a set or override term: (a and b) or c
ao22       ``AO22x1``              1      a two-way select, or two qualified terms joined
oa21       ``OA21x2``              1      a clear or qualifying term: (a or b) and c
oa22       ``OA22x2``              1      two OR terms joined (product of sums)
xor2       ``XOR2x1``              1      a compare, a parity, an inversion under control
dff        the design's scan flop  1      a register: a pipeline stage, a held state, a
           (``SDFHx1``)                   retimed signal
tiehi,     ``TIEHIx1``,            1, 1   a constant for an input that a fix must force
tielo      ``TIELOx1``
=========  ======================  =====  ========================================================

The flip-flop is the design's scan flop master (``flow/spares.tcl`` takes the master that most
registers use), not a plain D flop: a register that a fix adds then has the clock-to-output,
set-up and hold of the registers around it, and a later fix can put it into a scan chain by metal
(its SI on a neighbour's QN, its SE on ``scan_en``), so that the added state is tested. While it is
a spare its D, SI and SE are tied low and it is in no chain.

17.2 Count and places
---------------------

The count is about 1% of the logic cells: 35 clusters of 16, 560 spares, 1.12% of the 49,824
logic cells of the synthesis with the revision wrapper (1.10% of the 51,022 logic cells of the
hand-off layout), and with each cluster's input tie and the eight opposite revision ties, 603
cells of 66 um2 (0.70% of the hand-off layout's 9,506 um2 of standard cells). The clusters stand:

- **on a grid** of 24 points over the standard-cell rows (a pitch of 28.8 x 32.4 um over the core;
  the points that fall on a macro, its halo, a channel between facing banks or a channel's mouth
  are dropped), so that no logic cell is far from a spare of every type;
- **one in the middle of each of the five channels** between facing SRAM banks (the banks' read
  and write logic, and the hold buffers in front of the macros' inputs, lie there; without these
  clusters a cell there lay up to 117 um from a spare);
- **one at the centre of each control unit's registers**, where fixes are most likely: the
  estimator's sequencer (``u_est.u_seq``), the resampler's slots (``u_rsmp.u_slot``), its
  control (the stepper and the tile boxes, ``u_rsmp.u_step`` and ``u_rsmp.u_box``), the register
  file's ``core_clk`` side and its ``apb_pclk`` side (``u_regs``, split by the clock of each
  register) and the AXI master (``u_axi``). The units are found by the instance names of their
  registers in the flat netlist (its other cells carry generated names); the register file's
  two sides are intermixed, so their clusters stand side by side.

On the hand-off layout every logic cell lies within 47 to 49 um (Manhattan, between centres) of
the nearest spare of each type (``make spare-report``); half of them lie within about 14.5 um of
one, nine in ten within 25.5 um.

Each spare goes to the free legal site nearest its cluster's centre (on a row piece of at least 20
um for the grid and control clusters, on the channel's own rows for a channel cluster; no gap of a
single site left beside it), the flip-flop first, and is fixed there (``LOCKED``), so that the
later steps legalise the other cells around the spares and never move them: the spare report
gives the largest move since the placement (0.000 um over the 611 spares and revision ties of the
hand-off layout).

17.3 Wiring
-----------

- **Inputs:** one tie-low cell a cluster (``spare_c<K>_tiein``) drives every input of the
  cluster's spares on the net ``spare_c<K>_tie_lo``, the flip-flop's D, SI and SE too. A net never
  takes an instance's name, which a Verilog netlist cannot hold.
- **Outputs:** open, on no net.
- **Clock:** each spare flip-flop's CLK is joined to ``core_clk``'s port net before the clock tree
  is built, so that the clock stage takes it as a free register under a free buffer of level L
  (section 10.2), like any other: the spare flip-flops are sinks of the clock report (692 free
  flops, 35 of them spares) and their clock power is counted. A fix then needs only their data pins:
  an unclocked register would stop the timer's constraint checks and could not be clocked in
  metal.
- **Power:** the spares' leakage and the spare flip-flops' clock power enter ``cell_power_mw``:
  21.841 mW at level ``eis`` (bound 24.0), of which the 603 spares take 0.050 mW, nearly all at
  the flip-flops' clock pins (sign-off's power check alone on the hand-off layout).
- **Kept:** every spare but the flip-flops, and the tie nets, are under ``dont_touch``, which keeps
  the repairs from sizing, buffering or removing them. The flip-flops are not (a flip-flop under
  ``dont_touch`` stops the tree builder); they survive the flow (the spare report fails on a spare
  of the placement that the hand-off layout lacks).
- **Supply:** joined to VDD and VSS by the power grid's rules as they go in.
- **Names:** ``spare_c<K>_<type><N>`` (spare N of a type in cluster K), ``spare_c<K>_tiein`` and
  the net ``spare_c<K>_tie_lo``, and ``spare_rev<i>_hi`` or ``spare_rev<i>_lo``: all of one
  pattern, ``eis_spare_pattern`` = ``spare_*`` in ``flow/setup.tcl``, defined once.

17.4 What skips the spares
--------------------------

The spares go in after the scan stitch and the tie repair, so that neither meets them; both, and
every check that counts scan flops or cells, still skip them by the one pattern (and the revision
ties by ``eis_revision_ties``): the stitch's chains and its clean-ups of ties and of buffers that
drive nothing, the clock stage's count of the scan flops that ``scan_en`` must reach, the
placement checks' shift-hold check (the spare flops are counted and not timed; a scan flop that is
no spare with its SI open still fails it), the scan targets' count of flops that must be in a
chain, and the cell counts (``spare`` a class of its own in the stage summaries, the cell report
and the cell count). Sign-off needs no entry for either: the spares are placed, tied, supplied and
routed cells, and the spare flip-flops are clocked registers.

17.5 The revision ties
----------------------

The register file's revision wrapper holds one kept tie cell a bit of the version byte,
``u_regs.u_rev.u_bit0`` (tie high) to ``u_bit7`` (tie low): 0x01. Before any repair the
placement puts each of them and its net under ``dont_touch``: the electrical repair would merge tie
cells and the tie repair would give each load a copy of its own, and a net under ``dont_touch``
stays whole. (On the scan swap's database of run ``20261222-0627-spares``, global placement and
the two repairs left 5 of the 8 ties after the electrical repair, one of them with 4 loads, and
none after the tie repair; with the ties and nets kept, all 8, each with its one load.) After the tie repair each wrapper tie moves to the free place nearest the centre of
its loads, with its opposite tie (``spare_rev<i>_lo`` for bit 0, ``spare_rev<i>_hi`` for the
others) abutting it on the same row, both fixed there. On the hand-off layout each pair abuts
(gap 0.000 um) and each tie stands 0.27 to 0.43 um from its load, so that a metal fix that moves a
bit's load from one tie to the other stays on the lowest layers. The value read stays
0x4549_5301 in this release.

``make revision-check`` finds the eight ties, each with its opposite tie on the same row at most
0.5 um away, the tie of the version's value (``REVISION_VERSION``, 0x01 by default) driving a
net with a load and the other driving nothing; after a metal-only revision it checks the new byte
(``REVISION_VERSION=0x03``). ``make spare-report`` gives the spares by type and by cluster, the
largest distance from any logic cell to the nearest spare of each type, the share of the logic
cells and the largest move since the placement, and fails on a cluster without a type of the
mix, a floating spare input, a spare output that drives anything, a spare flip-flop off
``core_clk``'s tree, a spare lost since the placement, or a spare net that takes an instance's
name. Each check fails on its bad inputs (``make spare-report-bad``, ``make
revision-check-bad``; ``tests/cases/spares/``, ``tests/cases/revision_layout/``).

17.6 On release 1.3's layout
----------------------------

The release runs of commit 9f91928 (``20261222-1123-release-1.3`` and
``20261222-1409-release-1.3-rebuild``) give the same counts as run ``20261222-0627-spares``: 603
spare cells, 560 of the mix in 35 clusters, 1.12% of the synthesis's 49,824 logic cells and 1.10%
of the layout's 51,022; the largest move since the placement 0.000 um; every logic cell within
47.2 um (NAND2) to 49.4 um (XOR2) of the nearest spare of each type; each cluster's spares within
0.9 to 2.3 um of its centre; the eight revision pairs abutting, each tie 0.27 to 0.43 um from its
load (``runs/signoff/spare_report.txt`` and ``revision_check.txt``, copied from the release
build). The outline, sized from this netlist at 52% and 1.6:1 (section 9.1), is a core of 258.82 x
162.00 um and a die of 263.142 x 166.320 um = 43,766 um2 (starting utilisation 51.9%; the goal:
at most 44,200 um2); the bump map, the pin table and the IR feed points follow it. The release's
sign-off figures are in the README.
