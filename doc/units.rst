=====================================
Revelstoke-EIS: unit interfaces
=====================================

The units of ``eis_top`` exchange the signals, the settings record and the data formats below,
and software sees the register map of section 6. All signals are active high unless named
``*_n``. All core-side signals are on ``core_clk``, and every register of the core domain uses the
synchronous reset ``rst`` (active high) from ``u_rst_core``.

Each unit's behaviour is specified in the specification's unit sections (section 14), and the
ports and registers as software and the neighbouring blocks see them in the ports and registers
specification. Where the RTL groups a unit's ports differently from this document (per-bank
port groups, extra status outputs), the specification lists it in section 14.5.1.

1. Files and instances
======================

One module per file, ``rtl/<module>.v``. Instance names in ``eis_top``:

=================  =======================  =============================================
instance           module                   notes
=================  =======================  =============================================
``u_rst_core``     ``eis_reset_sync``       core_rst_n to ``rst`` (2 flops, core_clk)
``u_rst_apb``      ``eis_reset_sync``       apb_presetn to ``prst`` (2 flops, apb_pclk)
``u_regs``         ``eis_regs``             APB slave, shadow set, crossings; ``u_rev``
                                            (``eis_revision``): the ID register's version
                                            byte, one tie cell a bit
``u_frame``        ``eis_frame``            frame sequencer, settings record, counters
``u_blkx``         ``eis_blkx``             block extractor (ISP stream)
``u_wfetch``       ``eis_wfetch``           window fetch
``u_sad``          ``eis_sad``              SAD array; owns the window-bank ports
``u_est``          ``eis_est``              path estimator
``u_rsmp``         ``eis_rsmp``             resampler; owns the cache-bank ports; encoder stream
``u_rfetch``       ``eis_rfetch``           source fetch
``u_axi``          ``eis_axi``              AXI4 read master
``u_blkq``         ``eis_sram_256x128``     block queue (macro ``fakeram_256x128``)
``u_win_a0..3``    ``eis_sram_256x64``      window set A, banks 0..3
``u_win_b0..3``    ``eis_sram_256x64``      window set B, banks 0..3
``u_vec``          ``eis_sram_256x32``      vector table (macro ``fakeram7_256x32``)
``u_src_a0..3``    ``eis_sram_256x64``      source cache set A, banks 0..3
``u_src_b0..3``    ``eis_sram_256x64``      source cache set B, banks 0..3
=================  =======================  =============================================

Inside each SRAM wrapper the macro instance is ``u_mem``. The wrapper ports are
``clk, ce, we, addr[7:0], wd[W-1:0], rd[W-1:0]``; ``rd`` is valid in the cycle after an access
with ``ce = 1, we = 0`` and is undefined otherwise (the macro model drives X): no unit may use
``rd`` in any other cycle. ``ce`` is driven only on an access. Writes are whole words.

Clock gates: ``eis_clk_gate`` (ports ``clk, en, test_en, gclk``) instantiates the kit's
integrated clock gate ``ICGx1_ASAP7_75t_L`` (instance ``u_icg``), and the benches read a model of
that cell. ``test_en`` is ``scan_en`` for every gate. The six macro gates sit in ``eis_top``
(instances ``u_cg_win_a``, ``u_cg_win_b``, ``u_cg_src_a``, ``u_cg_src_b``, ``u_cg_blkq``,
``u_cg_vec``), each enabled by the ``ce`` of any bank of its group. The register gates sit in the
units whose registers they clock, named ``u_cg_*`` (specification, section 10.1).

Revision: ``eis_revision`` (port ``version[7:0]``), instance ``u_rev`` in the register file
(``u_regs``), gives bits 7:0 of the ``ID`` register (0x01). Each bit is one kept tie cell of the
kit, the one that gives its value (``u_bit0`` a ``TIEHIx1_ASAP7_75t_L``, ``u_bit1`` to
``u_bit7`` ``TIELOx1_ASAP7_75t_L``). The netlist therefore holds eight tie cells
``u_regs.u_rev.u_bit0`` to ``u_bit7``, each driving the read logic of its bit, and a metal-only
revision can change the byte by moving a bit's load to the opposite tie placed beside it as a
spare (specification, section 15.5). The cells are instantiated only where the synthesis script
defines ``EIS_KIT_TIES``. Every other reader of the RTL (the benches, lint, coverage, mutants and
the equivalence reference) reads the same constants as assignments, because the benches carry no
model of the tie cells. The equivalence of the netlists with the RTL proves that the two forms
agree.

Synchronisers: ``eis_sync`` (ports ``clk, d, q``; two flops, parameter ``W`` bits, each bit
independent). Reset synchronisers ``eis_reset_sync`` (ports ``clk, rst_in_n, rst_out``): two
flops in series clocked by the domain clock, and ``rst_out`` is high while the second flop holds 0.
Assertion and release are both synchronous to the domain clock (two edges of delay each way).

2. Resets and the port gates
============================

``rst`` (core) and ``prst`` (APB) are the registered outputs of the reset synchronisers. Every
register of a domain has a synchronous reset from that domain's signal. The four core handshake
outputs are the AND of their register and ``~rst``:

- ``s_isp_tready``, ``m_axi_arvalid``, ``m_axi_rready``, ``m_enc_tvalid``.

So no handshake completes at an edge at which the logic behind the port is in reset, and every
port changes only at a ``core_clk`` edge (timed as a normal synchronous path). A transfer at one
of the two edges after ``core_rst_n`` falls and before ``rst`` rises completes into logic that is
not yet in reset and is lost when the reset acts, like any data in flight.

``apb_pready`` is low while ``prst`` is high.

3. Settings record
==================

The committed shadow set of ``u_regs`` appears in the core domain as ``cfg_*`` (stable between
hand-overs, all bits loaded in one cycle). ``u_frame`` copies it into the *next-frame record*
``rec_*`` when it accepts the start of a frame. Field names, used as suffixes in both:

======================  =====  ====================================================
field                   bits   meaning
======================  =====  ====================================================
``src_y_base``          40     byte address of the full-resolution luma plane
``src_c_base``          40     byte address of the interleaved CbCr plane
``src_y_stride``        16     luma stride in bytes (multiple of 32)
``src_c_stride``        16     CbCr stride in bytes (multiple of 32)
``src_w``               13     source width in pixels (even)
``src_h``               13     source height in lines (even)
``ref_base``            40     byte address of the previous frame's quarter-scale copy
``ref_stride``          16     its stride in bytes (multiple of 32)
``q_w``                 13     quarter-scale width in pixels (multiple of 8)
``q_h``                 13     quarter-scale height in lines
``grid_x0``             13     left edge of grid column 0 (quarter-scale px, multiple of 8, >= 32)
``grid_y0``             13     top edge of grid row 0 (>= 32)
``grid_px``             8      column pitch (multiple of 8, >= 16)
``grid_py``             8      row pitch (>= 16)
``grid_cols``           5      columns, 1..16
``grid_rows``           4      rows, 1..12
``out_tx``              6      output tiles across, 1..60 (width 64 x out_tx)
``out_ty``              8      output tile rows, 1..135 (height 16 x out_ty)
``est_contrast_min``    16     a vector is valid only if max SAD - min SAD >= this
``est_sad_max``         16     refit drops a block whose min SAD exceeds this
``est_resid_max``       16     refit drops a block whose residual exceeds this (Q8.4 quarter px)
``est_min_inliers``     8      fewer valid inliers than this: identity motion
``kf_q_t``, ``kf_r_t``  16     Kalman process / measurement noise, translation (Q8.8 px^2)
``kf_q_l``, ``kf_r_l``  16     Kalman process / measurement noise, linear terms (format in the
                               estimator's section of the specification)
``clamp_lin``           16     largest magnitude of each linear correction term (format in the
                               estimator's section of the specification)
======================  =====  ====================================================

The frame tag is an 8-bit count of frames started since the core reset (first frame tag 0).

4. Frame sequencing signals
===========================

``u_frame`` accepts a frame start (``blkx_sof``: the ``s_isp_tuser`` beat accepted by ``u_blkx``)
only while ``cfg_valid``, ``cfg_enable`` and not ``cfg_stop``. Otherwise ``u_blkx`` accepts and
discards that frame (``frm_take = 0``).

=========================  ============  ===============================================
signal                     from -> to    meaning
=========================  ============  ===============================================
``blkx_sof``               blkx->frame   tuser beat accepted this cycle
``frm_take``               frame->blkx   combinational answer in the same cycle: capture
                                         this frame (1) or discard it (0)
``frm_start``              frame->all    pulse: a captured frame's search begins; ``rec_*``
                                         and ``frm_tag`` are valid in this cycle and each
                                         unit latches the fields it needs
``sad_frame_done``         sad->frame    pulse: the frame's last vector is written
``est_done``               est->rsmp     pulse with ``est_*`` parameters and record fields
``rsmp_frame_start``       rsmp->frame   pulse: the resampler took the pending slot
``rsmp_frame_done``        rsmp->frame   pulse: last beat of a frame's last tile accepted
``rsmp_skip``              rsmp->frame   pulse: a pending estimate was replaced (skip)
``blkx_cut``               blkx->frame   in the ``blkx_sof`` cycle: that frame start cuts
                                         short a captured frame whose grid is not
                                         complete
``frm_abort``              frame->units  pulse, the cycle after a cut of a frame whose
                                         search runs or starts: the window fetch and
                                         the SAD array start no further window or block
``sad_idle``               sad->frame    level: no block to start, every vector written
``wf_idle``                wf->frame     level (window fetch): no request to issue or
                                         outstanding, no window write to come
``frm_flush``              frame->units  pulse: the stopped search ends (both units
                                         idle); the window fetch, the SAD array and the
                                         estimator clear their frame state and sums
``frm_cut_busy``           frame->blkx   level: from the cycle after a cut until the cut
                                         frame's search, if any, has ended
=========================  ============  ===============================================

``frm_start`` for frame k+1 is given once frame k's search is finished (``sad_frame_done``) and a
captured record is waiting. A captured frame whose search has not begun when a newer frame is
captured is replaced, and the replaced frame is counted (``search_skip``, ``SKIP_COUNT[31:16]``).
It gets no tag and no release event, and its source buffers are never read.

A captured frame cut short by the next frame start (``blkx_cut``) gives no estimate. If its record
still waits, it is dropped as above. If its search runs, or starts in that cycle, ``frm_abort``
stops it: the window fetch issues no further request and the SAD array starts no further block.
The reads and blocks under way complete. When both units are idle, ``frm_flush`` ends the search
(as ``sad_frame_done`` does for the release of the previous frame's copy) and clears the
estimator's sums, and the next record may start. The block extractor drops a queued grid row of
the cut frame when ``frm_cut_busy`` falls (specification, section 14.5.9).

5. Unit-to-unit data interfaces
===============================

5.1 Block queue (``u_blkx`` writes, ``u_sad`` reads; ``eis_top`` selects the macro's port by
``blkx_bq_we``)

- ``blkx_bq_we``, ``blkx_bq_addr[7:0]``, ``blkx_bq_wd[127:0]``: word = 16 pixels of one block row,
  pixel i in bits ``8i+7:8i``; address ``16 x column + row``.
- ``blkx_row_ready`` (level): grid row r of the current frame is complete in the queue;
  ``blkx_row_idx[3:0]`` its index.
- ``sad_bq_re``, ``sad_bq_addr[7:0]``, with the read data ``bq_rd[127:0]`` in the next cycle.
- ``sad_row_done`` (pulse): every block of the row in the queue is searched, and the extractor may
  overwrite the queue. Writes and reads never share a cycle (the extractor writes only between
  ``sad_row_done`` and the next ``blkx_row_ready``).

5.2 Window fetch to SAD array (``u_sad`` drives all eight window banks)

- ``wf_wr_en``, ``wf_wr_set`` (0 = A, 1 = B), ``wf_wr_bank[3:0]`` (banks written this cycle),
  ``wf_wr_addr0..3[7:0]``, ``wf_wr_data0..3[63:0]``: one R beat's window words, word i of the
  window (row r, word w, i = 10r + w) to bank i mod 4, address i div 4. ``u_sad`` applies them in
  the same cycle. The set written is never the set being read.
- ``wf_win_ready`` (pulse), ``wf_win_set``: the window of the next block in search order is
  complete in that set.
- ``sad_win_free`` (pulse), ``sad_win_set``: the block in that set is searched and the set is free.

Search order is grid row by grid row, column by column. The window fetch fetches in the same order
and fills at most the two sets ahead. A window's row r covers quarter-scale bytes
``ref_base + (by - 32 + r) x ref_stride + (bx - 32) + 0..79`` with ``bx = grid_x0 + c x grid_px``,
``by = grid_y0 + r_grid x grid_py``.

5.3 SAD array to vector table and estimator

- ``sad_vec_we``, ``sad_vec_addr[7:0]`` (16 x grid row + grid column), ``sad_vec_wd[31:0]``.
- The same write is seen by ``u_est``, which accumulates its sums. ``est_busy`` (level) holds
  ``sad_vec_we`` off (the SAD array waits), so that estimator reads (``est_vec_re``,
  ``est_vec_addr``, data ``vec_rd`` next cycle) and SAD writes never share a cycle. ``eis_top``
  selects the macro's port by ``est_busy``.
- ``sad_frame_done`` follows the write of the frame's last vector.

Vector word (``u_vec``, 32 bits):

======  =========  ================================================================
bits    field      meaning
======  =========  ================================================================
31      valid      largest SAD - smallest SAD >= ``est_contrast_min`` (the block has texture)
30:24   dx         best dx - 32, two's complement (-32..32), quarter-scale pixels
23:17   dy         best dy - 32, two's complement
16:1    min_sad    smallest SAD (0..65,280)
0       edge       the best candidate lies on the edge of the search range (\|dx\| or \|dy\| = 32)
======  =========  ================================================================

The estimator uses a vector only if ``valid`` and not ``edge``.

5.4 Estimator to resampler (pending slot)

``est_done`` pulse with ``est_tag[7:0]``, ``est_ident`` (identity used: too few inliers or a
singular system), the warp ``est_a, est_b, est_d, est_e`` (signed Q2.22, 25 bits),
``est_c, est_f`` (signed Q14.22, 37 bits), and the record fields ``src_y_base, src_c_base,
src_y_stride, src_c_stride, src_w, src_h, out_tx, out_ty`` of that frame (``est_rec_*``).

The warp maps an output luma sample (x, y), x = 0..64 out_tx - 1, y = 0..16 out_ty - 1, to the
source luma position ``xs = A x + B y + C``, ``ys = D x + E y + F`` (full-resolution pixels).
The chroma pair (u, v) maps to the source chroma position ``us = A u + B v + Cc``,
``vs = D u + E v + Fc`` with ``Cc = (C >>> 1) + ((A + B - 2^22) >>> 2)`` and
``Fc = (F >>> 1) + ((D + E - 2^22) >>> 2)``, arithmetic shifts on the Q.22 integers.

``u_rsmp`` holds one pending slot and the active set. ``rsmp_skip`` pulses when ``est_done``
finds the pending slot full (the older estimate is dropped). ``est_done`` to the pending-slot load
is one cycle, and ``u_frame`` measures ``est_latency`` from ``sad_frame_done`` to that load.

5.5 Fetch units to the AXI master

Per requester p in {``wf``, ``rf``}:

- AR request: ``p_req_valid``, ``p_req_ready``, ``p_req_addr[39:0]`` (32-byte aligned),
  ``p_req_len[7:0]`` (beats - 1), ``p_req_tag[15:0]`` (the requester's own context). The
  requester has already split at 4 KB: ``addr mod 4096 + 32 (len + 1) <= 4096``.
- R response: ``p_rsp_valid``, ``p_rsp_ready``, ``p_rsp_data[255:0]``, ``p_rsp_tag[15:0]``,
  ``p_rsp_beat[7:0]`` (beat index within the burst), ``p_rsp_last``, ``p_rsp_err`` (RRESP not OKAY).
  ``m_axi_rready`` comes from a register: ``u_axi`` takes an R beat into its input register and
  routes it from there to the requester that owns the RID (specification, section 14.1).
- ``p_busy``: requests of p are outstanding (for STATUS.idle).

``u_axi`` keeps a 32-entry table; ARID = entry. ``m_axi_arsize = 5``, ``arburst = 1`` (INCR),
``arcache = 4'b0011``, ``arprot = 3'b000``. A beat whose RID has no entry is accepted, discarded and
counted (``axi_stray``). An error response raises ``axi_err`` (pulse).

5.6 Source fetch to resampler (``u_rsmp`` drives all eight cache banks)

- ``rf_wr_en``, ``rf_wr_set``, ``rf_wr_bank[3:0]``, ``rf_wr_addr0..3[7:0]``,
  ``rf_wr_data0..3[63:0]``.
- ``rsmp_box_valid`` (pulse), ``rsmp_box_set``, and the box: ``box_y_x0[12:0]`` (32-aligned),
  ``box_y_y0[12:0]``, ``box_y_beats[2:0]`` (beats a row), ``box_y_rows[6:0]``, ``box_c_x0``,
  ``box_c_y0``, ``box_c_beats``, ``box_c_rows``, ``box_c_base[7:0]`` (first word of the chroma
  region in each bank), with the frame's bases and strides latched by ``u_rfetch`` at
  ``rsmp_frame_start``.
- ``rf_box_done`` (pulse), ``rf_box_set``: the box is complete in that set.

6. Register map (APB, byte addresses, 32-bit registers)
=======================================================

Reserved bits read 0. Writes to read-only registers and to unmapped addresses complete with
``apb_pslverr = 1`` and change nothing. Writes of the configuration registers (0x040 to 0x090)
change only the APB-side shadow; ``CTRL.COMMIT`` hands the whole shadow to the core.

=======  ==================  ====  ============================================================
addr     name                type  fields
=======  ==================  ====  ============================================================
0x000    ID                  RO    0x4549_5303
0x004    CTRL                RW    0 ENABLE (shadow), 1 STOP (live), 8 COMMIT (write 1; reads 1
                                   while the hand-over is pending)
0x008    STATUS              RO    0 IDLE (live: no frame in flight, no AXI read outstanding),
                                   1 COMMIT_PENDING, 2 CFG_VALID (core), 3 EST_IDENT (last
                                   estimate), 4 SHADOW_VALID
0x00C    IRQ_STATUS          W1C   0 FRAME_DONE, 1 SKIP, 2 AXI_ERR, 3 EST_DONE, 4 RELEASE,
                                   5 STRAY, 6 CUT
0x010    IRQ_ENABLE          RW    same bits; apb_irq = OR(IRQ_STATUS & IRQ_ENABLE)
0x014    SKIP_COUNT          RO    15:0 warps skipped, 31:16 searches skipped (replaced or cut)
0x018    STRAY_COUNT         RO    15:0 discarded R beats
0x01C    FRAME_TAGS          RO    7:0 active tag, 8 active valid, 23:16 pending tag, 24 pending
                                   valid
0x020    RELEASE             RO    7:0 tag of the last frame whose source buffers were released,
                                   15:8 tag of the last frame whose quarter-scale copy was
                                   released, 16 a release was seen
0x024    EST_LATENCY         RO    15:0 cycles from the last vector to the pending slot, last
                                   estimate; 31:16 largest since reset
0x028    EST_INLIERS         RO    7:0 inliers of the last refit, 15:8 valid vectors
0x030    EST_A               RO    24:0 last A (Q2.22)
0x034    EST_B               RO    24:0 last B
0x038    EST_C_LO/HI         RO    0x038 bits 31:0 of C, 0x03C bits 36:32
0x040    SRC_Y_BASE_LO       RW    31:0
0x044    SRC_Y_BASE_HI       RW    7:0 (address bits 39:32)
0x048    SRC_C_BASE_LO       RW
0x04C    SRC_C_BASE_HI       RW
0x050    REF_BASE_LO         RW
0x054    REF_BASE_HI         RW
0x058    SRC_STRIDE          RW    15:0 luma, 31:16 CbCr
0x05C    REF_STRIDE          RW    15:0
0x060    SRC_SIZE            RW    12:0 width, 28:16 height
0x064    Q_SIZE              RW    12:0 width, 28:16 height
0x068    GRID_ORIGIN         RW    12:0 x0, 28:16 y0
0x06C    GRID_PITCH          RW    7:0 px, 15:8 py
0x070    GRID_COUNT          RW    4:0 columns, 11:8 rows
0x074    OUT_TILES           RW    5:0 across, 15:8 rows
0x078    EST_CONTRAST        RW    15:0
0x07C    EST_SAD_MAX         RW    15:0
0x080    EST_RESID_MAX       RW    15:0
0x084    EST_MIN_INLIERS     RW    7:0
0x088    KF_T                RW    15:0 q, 31:16 r
0x08C    KF_L                RW    15:0 q, 31:16 r
0x090    CLAMP_LIN           RW    15:0
0x0A0    EST_D               RO    24:0
0x0A4    EST_E               RO    24:0
0x0A8    EST_F_LO/HI         RO    0x0A8 bits 31:0 of F, 0x0AC bits 36:32
=======  ==================  ====  ============================================================

Defaults: SRC 4224 x 2376, strides 4224 (luma and CbCr) and 1056 (reference), Q 1056 x 594,
grid origin (40, 40), pitch (64, 46), 16 x 12, tiles 60 x 135, EST_CONTRAST 256, EST_SAD_MAX
8192, EST_RESID_MAX 32 (2 px), EST_MIN_INLIERS 24, KF_T q 0x0040 r 0x0400, KF_L q 0x0040 r
0x0400, CLAMP_LIN 0x0400, bases 0. Status and counters reach the APB side through the
four-phase crossing and may lag the core by a few APB cycles.

7. Source cache layout (shared by ``u_rsmp``, ``u_rfetch`` and the estimator's clamp)
=====================================================================================

A cache set has four banks. Bank ``2 py + px`` of the set holds the box-relative rows of parity
``py`` and the columns (luma pixels, or chroma Cb/Cr pairs) of parity ``px``. Each bank word holds
8 luma pixels, or 4 pairs (Cb in the low byte of each 16-bit pair), of one row and one parity.

- Luma box: ``x0`` (multiple of 32), ``y0``, ``BL`` beats a row (32 pixels a beat), ``HL`` rows.
  For rx = x - x0, ry = y - y0: bank ``2 (ry & 1) + (rx & 1)``, word ``(ry >> 1) 2 BL + (rx >> 4)``,
  pixel ``(rx >> 1) & 7`` of the word (bits ``8k+7:8k``).
- Chroma box: ``u0`` (multiple of 16 pairs), ``v0``, ``BC`` beats a row (16 pairs a beat), ``HC``
  rows. For rp = u - u0, ry = v - v0: bank ``2 (ry & 1) + (rp & 1)``, word
  ``CB + (ry >> 1) 2 BC + (rp >> 3)``, pair ``(rp >> 1) & 3`` (bits ``16k+15:16k``), where
  ``CB = ceil(HL / 2) 2 BL`` in every bank.
- A box fits one set when ``ceil(HL / 2) 2 BL + ceil(HC / 2) 2 BC <= 256`` (the parity-0 banks
  hold the larger share). One R beat of luma fills two words in each of two banks (same row
  parity, both column parities), so a beat takes two cycles to write.
- Any 2 x 2 neighbourhood (x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1) lies in four different
  banks, read in one cycle.

8. Reference model interface (``model/``, Python 3.11, integers only)
======================================================================

- ``model/sad.py``: ``search_block(cur, win, n_cols, contrast_min)`` where ``cur`` is 16 rows of 16
  pixels and ``win`` 80 rows of 80 pixels (lists of ints); returns ``(valid, dx, dy, min_sad,
  edge, max_sad)`` as the vector word of section 5.3 defines them, ``dx, dy`` in -32..32.
  ``vector_word(...)`` packs the 32-bit word.
- ``model/est.py``: class ``Estimator`` with ``reset()`` and ``frame(vectors, rec)`` where
  ``vectors`` is a dict entry -> 32-bit word for the grid's entries and ``rec`` a dict of the
  record fields of section 3; returns a dict with ``ident``, ``a, b, c, d, e, f`` (the Q.22
  integers of section 5.4), ``inliers``, ``valid`` and ``cycles`` where the model can tell them.
- ``model/rsmp.py``: ``warp_frame(luma, chroma, params, out_tx, out_ty, src_w, src_h)`` with
  ``luma(x, y)`` and ``chroma(u, v) -> (cb, cr)`` callables on source pixels; returns the list of
  tiles in output order, each 192 beats of 8 bytes as 64-bit ints (beat byte k in bits 8k+7:8k),
  and ``tile_box(params, tx, ty)`` giving the luma and chroma boxes of section 7.
- ``model/eis.py``: the chain, composing the three.
