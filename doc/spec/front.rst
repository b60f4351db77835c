14.1 Front end: block extractor, window fetch, source fetch and AXI read master
-------------------------------------------------------------------------------

Four units sit between the block's input ports and the memories that the SAD array and the
resampler read:

- the block extractor ``u_blkx`` (``rtl/eis_blkx.v``) takes the quarter-scale luma stream of the
  ISP scaler and fills the block queue ``u_blkq``, one grid row at a time;
- the window fetch ``u_wfetch`` (``rtl/eis_wfetch.v``) reads each block's 80 x 80 reference
  window from the previous frame's quarter-scale copy in DRAM into the idle window set;
- the source fetch ``u_rfetch`` (``rtl/eis_rfetch.v``, ``eis_rfetch_req.v``,
  ``eis_rfetch_wr.v``) reads each tile's source box into the idle source cache set;
- the AXI read master ``u_axi`` (``rtl/eis_axi.v``) carries the reads of both fetch units on the
  block's one AXI4 read port.

Their signals are those of the unit interfaces, sections 2 to 5. What the units add to those
interfaces or narrow in them is listed at the end of this section.

Block extractor
~~~~~~~~~~~~~~~

Input stream and pipeline
^^^^^^^^^^^^^^^^^^^^^^^^^

``s_isp_tdata[63:0]`` carries 8 pixels a beat, pixel i in bits ``8i+7:8i`` (x = 8 b + i for beat
b of a line). ``s_isp_tlast`` marks the last beat of each line and ``s_isp_tuser`` the first beat
of a frame. The unit counts beats and lines from these two flags alone and does not use the
record fields ``q_w`` and ``q_h``. ``s_isp_tready`` is the AND of a register and ``~rst``.

=========  ==========================================================================
stage      function
=========  ==========================================================================
port       a beat is taken at an edge where ``s_isp_tvalid`` and ``s_isp_tready`` are high
1          the beat is in registers (data, tlast, tuser, valid). The line and beat
           counters decide what it is: frame start, first half of a block row (kept in a
           64-bit register), second half of a block row, or neither.
2          a block-row write leaves registers (``blkx_bq_we``, ``blkx_bq_addr``,
           ``blkx_bq_wd``)
=========  ==========================================================================

A beat taken at edge e is written into ``u_blkq`` by edge e + 2 at the latest.

Frame start and grid
^^^^^^^^^^^^^^^^^^^^

``blkx_sof`` is high in the cycle in which the ``s_isp_tuser`` beat is in stage 1, the cycle
after the port took it. In that cycle the unit samples ``frm_take`` (1 captures the frame, 0
takes and discards every beat up to the next ``s_isp_tuser``) and latches ``cfg_grid_x0``,
``cfg_grid_y0``, ``cfg_grid_px``, ``cfg_grid_py``, ``cfg_grid_cols`` and ``cfg_grid_rows``.
``u_frame`` copies the same values into the record at the same edge (unit interfaces,
section 3), so the extractor and the record agree on the frame's grid. After a core reset no
frame is captured until the next ``s_isp_tuser``.

Grid row r covers lines ``by = grid_y0 + r grid_py`` to ``by + 15``, and block c covers
``bx = grid_x0 + c grid_px`` to ``bx + 15``. Since ``grid_x0`` and ``grid_px`` are multiples of
8, the block row of line ``by + b`` is beats ``bx/8`` and ``bx/8 + 1`` of that line. The unit
writes it as the word ``{beat bx/8 + 1, beat bx/8}`` (pixel k of the block row in bits
``8k+7:8k``) at address ``16 c + b``. Lines before ``grid_y0``, between grid rows (when
``grid_py > 16``) and after the last grid row, and beats outside the blocks, are taken and
dropped. The line counter has 13 bits, so any ``grid_y0`` up to 8191 works.

Queue interlock
^^^^^^^^^^^^^^^

At the ``s_isp_tlast`` of a grid row's last line the queue becomes busy. The unit raises
``blkx_row_ready`` one cycle later (after the row's last write) with ``blkx_row_idx`` = r, and
clears both at ``sad_row_done``.

While the queue is busy and stage 1 is on the first line of the next captured grid row (of this
frame or the next one), the ``s_isp_tready`` register is cleared. It is set again in the cycle
after the busy flag clears. Because the register follows the condition one cycle late, at most
beats 0 and 1 of that line are taken before ``s_isp_tready`` falls. The first block beat is beat
``grid_x0 / 8 >= 4``, so no block row is written while the queue is busy, and an assertion
reports one that would be. Writes to the queue therefore fall only between ``sad_row_done`` and
the next ``blkx_row_ready``, as the unit interfaces (section 5.1) require.

Cut frames
^^^^^^^^^^

A frame start (``blkx_sof``) before the frame being captured has finished its last grid row cuts
that frame short. ``blkx_cut`` is then high in the ``blkx_sof`` cycle, a function of registers,
and the new frame starts as any frame.

If the queue is busy with a row of the cut frame, that row is marked. ``blkx_row_ready`` falls at
the edge that ends the ``blkx_sof`` cycle, so that the SAD array starts no block on it. The queue
stays busy, because the SAD array may still be reading it for a block under way, until
``frm_cut_busy`` is low (the cut frame's record has been dropped or its stopped search has ended,
section 7.4) or until ``sad_row_done`` if the blocks under way finish that row. The new frame's
first grid row waits under the queue interlock. A queued row of the previous frame is not
touched. An assertion reports a marked row in an empty queue.

Settings the block extractor relies on
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Assertions report a captured frame start whose settings break any of these rules:

- ``grid_x0`` and ``grid_px`` are multiples of 8, with ``grid_x0 >= 32``;
- ``grid_px >= 16`` and ``grid_py >= 16``;
- 1 to 16 columns and 1 to 12 rows.

Every block must also lie inside the line (``grid_x0 + (grid_cols - 1) grid_px + 16 <= q_w``)
and every grid row inside the frame. Lines of one beat are not supported (assertion).

Block extractor ports
^^^^^^^^^^^^^^^^^^^^^

``clk``, ``rst``, ``scan_en``; ``s_isp_tdata[63:0]``, ``s_isp_tvalid``, ``s_isp_tready``,
``s_isp_tlast``, ``s_isp_tuser``; ``blkx_sof``, ``frm_take``, ``blkx_cut``, ``frm_cut_busy``;
``cfg_grid_x0[12:0]``, ``cfg_grid_y0[12:0]``, ``cfg_grid_px[7:0]``, ``cfg_grid_py[7:0]``,
``cfg_grid_cols[4:0]``, ``cfg_grid_rows[3:0]``; ``blkx_bq_we``, ``blkx_bq_addr[7:0]``,
``blkx_bq_wd[127:0]``, ``blkx_row_ready``, ``blkx_row_idx[3:0]``, ``sad_row_done``.

Clock gates
^^^^^^^^^^^

One gate, ``u_cg_pipe`` (step 2 of section 10.1), clocks 348 bits: the port register (``d1``,
``u1``, ``l1``, 66 bits), the write register (``addr2``, ``wd2``, 136 bits) and the state loaded
under ``v1`` (the latched grid fields, the line, beat and column counters, ``lo`` and the row
index, 146 bits). Its enable is ``hs | v1``, open at the edge at which the port takes a beat and
while stage 1 holds one. The enable takes ``hs`` rather than ``s_isp_tvalid`` because the ISP
may hold TVALID high for a long time while the interlock holds ``s_isp_tready`` low. ``hs`` is
``s_isp_tvalid`` (320 ps input delay) and two registers.

The valid bits ``v1`` and ``we2`` and the registers under ``rst`` (``tready_q``, ``cap``, the
line state, the queue flags) stay on ``clk``. While the gate is closed ``blkx_bq_addr`` and
``blkx_bq_wd`` hold the last write. They are free while ``blkx_bq_we`` is low, when the block
queue takes the SAD array's address and no data. Every other output is the same as without the
gate in every cycle.

``make gates-blkx-proof`` (``tests/proofs/gates_blkx.mk``) proves it. The unit of ``rtl/``, its
gate written as its enable, is compared with the ungated module of
``tests/cases/proofs/release_1.1/``. The miter ``tests/proofs/gates_blkx_equiv.sv`` asserts in
every cycle every output equal (``blkx_bq_addr`` and ``blkx_bq_wd`` where ``blkx_bq_we`` is high)
and every register equal but the five data registers of the pipeline. ``sat -tempinduct`` proves
it from a start of zeros under any inputs, the unit's assertions left out, at induction length 4.
The bad case ``tests/cases/proofs/gates_blkx_pipe_late.patch`` opens the gate one cycle late
(enable ``v1``), and the proof finds a model of its base case at step 2.

Window fetch
~~~~~~~~~~~~

Windows and rows
^^^^^^^^^^^^^^^^

At ``frm_start`` the unit latches ``rec_ref_base``, ``rec_ref_stride`` and the grid fields
``rec_grid_x0``, ``rec_grid_y0``, ``rec_grid_px``, ``rec_grid_py``, ``rec_grid_cols`` and
``rec_grid_rows`` of the frame whose search begins. It requests nothing of a frame before that
frame's ``frm_start`` (design review O4). It then fetches the windows of the frame's blocks in
search order, grid row by grid row and column by column. Row r (0..79) of the window of block
(c, rg) is the 80 bytes from

    ``s = ref_base + (by - 32 + r) ref_stride + (bx - 32)``,
    ``bx = grid_x0 + c grid_px``, ``by = grid_y0 + rg grid_py``

(unit interfaces, section 5.2). With ``q = (s mod 32) / 8`` (s is a multiple of 8), the row lies
in 3 aligned 32-byte beats from ``s - 8 q`` when q is 0, 1 or 2, and in 4 beats when q = 3.
Since ``ref_stride`` is a multiple of 32, q is the same for all 80 rows of a window.

Address arithmetic
^^^^^^^^^^^^^^^^^^

All addresses come from one register, ``raddr`` (byte s of the current row), and one adder. Each
step is at most 16 bits (``ref_stride``, ``grid_x0 - 32`` or ``grid_px``) and is added or
subtracted (as ``raddr + ~step + 1``). The adder takes the step in the low 16 bits. Bits 39:16
are ``raddr``'s own, plus 1 or minus 1, chosen by the carry out of the low part and the sign;
the upper part plus 1 and minus 1 are formed from ``raddr`` beside the low part. No carry then
runs through all 40 bits in one cycle, which would be the unit's latest path at 800 ps. The sums
are those of a 40-bit adder, modulo 2^40.

At ``frm_start`` ``raddr`` is loaded with ``ref_base``. Then ``grid_x0 - 32`` is added once and
``ref_stride`` ``grid_y0 - 32`` times, one addition a cycle, which gives row 0 of the first
window. The rows of the first window of a frame are requested in the order 0 .. 79 (step
``+ref_stride``), those of the next window in the order 79 .. 0 (``-ref_stride``), and so on
alternately. The last row of one window and the first row of the next are then the same image
row, and the step between them is ``+grid_px`` within a grid row, or ``-grid_px``
``grid_cols - 1`` times and ``+ref_stride`` ``grid_py`` times to the first block of the next grid
row. Each beat finds its place by its tag, so the row order does not matter elsewhere.

There is no multiplier, and when the next set is free the gaps are:

=============================================  ==============================
gap                                            cycles
=============================================  ==============================
``frm_start`` to the frame's first request      ``grid_y0 - 28``
last request of a window to the first of the    2
next, within a grid row
the same across grid rows                       ``grid_cols + grid_py + 3``
=============================================  ==============================

Requests and the 4 KB rule
^^^^^^^^^^^^^^^^^^^^^^^^^^

A row is one request ``{addr = s - 8 q, len = beats - 1}`` unless its beats would cross a 4 KB
boundary, that is unless ``(s mod 4096) div 32 + beats > 128``. Such a row is split at the
boundary into two requests (design review O1). The first starts at ``s - 8 q`` with
``n1 = 128 - (s mod 4096) div 32`` beats, and the second starts at the boundary with the
remaining ``beats - n1``. Every request therefore meets ``addr mod 4096 + 32 (len + 1) <= 4096``.

The tag of a request is ``{000, set, 10 r, first beat}``:

=======  ===============================================================
bits     field
=======  ===============================================================
15:13    0
12       the set being filled
11:2     the first window word of the row (10 r)
1:0      index within the row of the request's first beat (0, or n1 for
         the second half of a split row)
=======  ===============================================================

q is kept in a register per set. A response beat needs only its tag, its beat index and its
set's q to find its place, so responses may come in any order and interleaved. At most 16
requests of the unit are outstanding (from the request hand-shake to the beat with
``wf_rsp_last``), which leaves at least 16 entries of the AXI master's table to the source fetch.
Requests leave at most one every two cycles (the AXI master's AR register).

Bank writes
^^^^^^^^^^^

Beat b' of a request is beat ``bb = first beat + b'`` of the row. Its lane k (bytes
``8k .. 8k+7``, k = 0..3) is window word ``w = 4 bb + k - q`` of row r, used when
``0 <= w <= 9``, that is word ``i = t + k`` with ``t = 10 r + 4 bb - q``. The four words of one
beat fall in four different banks. Bank j takes lane ``(j - t) mod 4`` at address ``t div 4``
when ``j >= t mod 4`` and ``t div 4 + 1`` otherwise (word i in bank i mod 4 at address i div 4,
unit interfaces, section 5.2). Lanes outside the row are not written (``wf_wr_bank[j]`` low).

The response path has one register stage. At the hand-shake of a beat the unit computes from the
tag, the beat index and the set's q the values ``t div 4``, ``t div 4 + 1``, ``t mod 4`` and the
four bank enables, and registers them with the set. In the next cycle ``wf_wr_en`` is high and
the writes leave. ``wf_wr_bank`` is the registered enables, each ``wf_wr_addr`` a 2:1 selection
of the two registered addresses, and each ``wf_wr_data`` the lane that two levels of 2:1
multiplexers select from ``wf_rsp_data``. The AXI master holds ``wf_rsp_data`` through that
cycle. ``wf_rsp_ready`` is always high.

Window sets
^^^^^^^^^^^

The unit fills set A for the first window after a reset, then B, A, B, ... in search order.
Before it issues the first request of a window it takes the next set, and only if that set is
free. A set is taken at the start of its fill and freed by ``sad_win_free`` with ``sad_win_set``
naming it, so at most two windows are filled ahead of the search. A down-counter per set, loaded
with 240 or 320 (80 rows of 3 or 4 beats) at the start of the fill, counts the beats written.
``wf_win_ready`` with ``wf_win_set`` is a one-cycle pulse in the cycle after the window's last
write.

Stopped search
^^^^^^^^^^^^^^

``frm_abort`` (the frame sequencer's pulse when the frame being searched is cut short,
section 7.4) sends the request state machine back to idle. No further request is issued and no
further set is taken. The requests already accepted complete, and their beats are written into
their set as usual.

``wf_idle`` is high while the state machine is idle, no request is outstanding, no write is in
the response register and no ``wf_win_ready`` is due. ``frm_flush``, which the frame sequencer
gives once this unit and the SAD array are idle, frees both sets. A window left part-filled is
never announced, and the next fill reloads its set's counter. An assertion reports ``frm_flush``
while the unit is not idle.

Settings the window fetch relies on
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Assertions report, at ``frm_start``, a ``ref_base`` that is not a multiple of 8, a
``ref_stride`` that is not a multiple of 32, ``grid_x0 < 32``, ``grid_y0 < 32``, or a grid
outside 1 to 16 columns and 1 to 12 rows. ``frm_start`` must come only once the unit has issued
every window of the previous frame, or after a stopped search has ended. It follows
``sad_frame_done``, which needs every window, or ``frm_flush``, and an assertion reports an early
one. The unit reads whatever the addresses give: keeping each window inside the reference buffer
is the settings' task.

Window fetch ports
^^^^^^^^^^^^^^^^^^

``clk``, ``rst``, ``scan_en``; ``frm_start``, ``rec_ref_base[39:0]``, ``rec_ref_stride[15:0]``,
``rec_grid_x0[12:0]``, ``rec_grid_y0[12:0]``, ``rec_grid_px[7:0]``, ``rec_grid_py[7:0]``,
``rec_grid_cols[4:0]``, ``rec_grid_rows[3:0]``; ``frm_abort``, ``frm_flush``, ``wf_idle``; the
requester ports ``wf_req_*`` and ``wf_rsp_*`` of the unit interfaces, section 5.5; ``wf_wr_en``,
``wf_wr_set``, ``wf_wr_bank[3:0]``, ``wf_wr_addr0..3[7:0]``, ``wf_wr_data0..3[63:0]``,
``wf_win_ready``, ``wf_win_set``, ``sad_win_free``, ``sad_win_set``. ``wf_busy`` comes from the
AXI master.

Clock gates
^^^^^^^^^^^

One gate of step 1, ``u_wfetch.u_cg_wfetch``, clocks 130 bits: ``stride_q``, ``px_q``, ``py_q``,
``cols_q``, ``rows_q``, ``xoff_q`` (loaded at ``frm_start``), ``raddr``, ``dir``, ``lc``, ``q_a``,
``q_b`` and the sets' beat counts ``cnt_a`` and ``cnt_b`` (reset). Its enable is

    ``cg_wfetch_en = rst | frm_start | a_valid | start | req_acc``, or ``st`` in ``S_INITX``,
    ``S_INITY``, ``S_NEXTB``, ``S_BACK`` or ``S_DOWN``.

The gate is closed while the unit is idle, waits for a free set (``S_WAIT``) or waits for a row
request's acceptance with no beat to write. ``req_acc`` is ``wf_req_valid & wf_req_ready``, the
AXI master's grant, about eight gate levels from registers, so sign-off times it against the
gate's lead. Each bank keeps its own load condition, so the next state and every output are
those of the ungated unit in every cycle. The state and set flags, the row counters ``nrow`` and
``irow5`` (they load in every cycle of ``S_WAIT``), the response stage, ``win_ready_q`` and
``win_set_q`` stay on the free clock.

``make gates-wfetch-proof`` proves the unit equal at its ports to the ungated module
(``tests/proofs/gates_rsmp.rst``).

Source fetch
~~~~~~~~~~~~

Box reads
^^^^^^^^^

At ``rsmp_frame_start`` the source fetch latches the frame's bases and strides
(``rsmp_src_y_base``, ``rsmp_src_c_base``, ``rsmp_src_y_stride``, ``rsmp_src_c_stride``). For each
box (``rsmp_box_valid``) it reads the luma box, then the chroma box. The box fields are those of
section 14.4 and the cache layout of the unit interfaces, section 7.

- The first row's address is ``base + y0 x stride + x`` bytes (x = x0 for luma, 2 u0 for
  chroma), formed by a 13-cycle shift-and-add of ``y0 x stride`` and two additions. Each further
  row adds the stride.
- The plane's box fields (y0, x, beats, rows) and its base and stride are loaded into registers
  as the plane begins: the luma ones in every idle cycle (so at ``rsmp_box_valid``), the chroma
  ones with the last luma row's request. No choice by plane then stands in front of the adder.
- y0 is loaded into a 13-bit shift register whose top bit is the bit that a multiply step adds
  (bit 12 first). The 4-bit step index k counts 12 down to 0 in those steps, and an assertion
  reports an index above 12 in a multiply step.
- Each row is one request of BL (BC) beats of 32 bytes (``arlen = beats - 1``). A row that would
  cross a 4 KB boundary (``addr mod 4096 + 32 beats > 4096``) becomes two requests, the first up
  to the boundary and the second from it.
- Each request is offered on ``rf_req_*`` until accepted. The next one follows in the next cycle,
  and the AXI master accepts at most one every two cycles.

An assertion reports a frame start while a box is being fetched or in the cycle of its
hand-over. None comes then, because the resampler starts a frame only when no frame is active and
its first box follows the start.

The tag ``rf_req_tag`` of a request:

=======  ===============================================================
bits     field
=======  ===============================================================
15:14    0
13       plane (0 luma, 1 chroma)
12       row parity
11       set
10:3     the row's first word in its banks (``(row >> 1) 2 W``, plus CB
         for chroma)
2:0      beat offset of the request within the row
=======  ===============================================================

Cache writes
^^^^^^^^^^^^

A beat offered on ``rf_rsp_*`` is taken in two cycles: bytes 0-15 in the first and bytes 16-31
in the second, in which the beat is accepted (``rf_rsp_ready`` is high in every second cycle of a
beat). Each half goes to the two banks of the row's parity as one word each. The even columns
(luma bytes, or Cb/Cr pairs) go to column parity 0 and the odd ones to parity 1, at word
``row word + 2 (offset + beat) + half``. The source fetch counts beats, so it does not take
``rf_rsp_last``. An error response is written like any other beat, and the AXI master reports
it, so ``rf_rsp_err`` is not taken either.

The write register of ``eis_rfetch_wr`` (enable, set, row parity, address and the two 64-bit
words) takes each half's write in the cycle the half is offered. The write goes out on
``rf_wr_*`` from that register in the next cycle, and the resampler applies it in that cycle.
The registers that drive the cache banks' address, data and enable pins therefore have no table
read or address sum in front of them, only the bank port's choice between read and write. Paths
into the banks lose the banks' clock lead of 30 to 50 ps, so we keep them short (design review
G1).

A beat counts as written (to ``outstanding``, and so to ``rf_busy`` and ``rf_box_done``) with
its second half's write, one cycle after the beat is accepted. ``rf_box_done`` therefore comes at
least one cycle after the box's last write has reached the banks. The box is complete
(``rf_box_done``, ``rf_box_set``) when every request is issued and every requested beat written.
``rf_busy`` is high while beats are requested and not yet written. A set is written only between
the hand-over of its box and its ``rf_box_done`` and read only after that, so it is never read and
written in one cycle (the assertion of ``eis_rsmp_bank`` checks it). With the AXI master's
one-entry R register a source beat takes three cycles of the R channel. An assertion reports a
beat whose tag or beat index the unit never issues.

Clock gates
^^^^^^^^^^^

One gate, ``u_rfetch.u_req.u_cg_req``, clocks 266 bits of the request sequencer: the frame
record (``y_base`` .. ``c_stride``) and the datapath (``plane``, ``k``, ``row_addr``, ``row``,
``wb``, ``second``, ``nb`` .. ``nstride``). Its enable is ``frame_start | box_valid``, or
``state`` in ``S_MUL``, ``S_BASE`` or ``S_ROW``, or ``fire``. It is of step 1 with the idle loads
narrowed. In ``S_IDLE`` the datapath loads the next box's fields only while the gate is open (at
the hand-over and at a frame start), not in every idle cycle. So ``rf_req_addr``, ``rf_req_len``
and ``rf_req_tag`` are free while ``rf_req_valid`` is low and the sequencer is idle. The AXI
master takes them only at an accepted request.

``fire`` is ``rf_req_ready``, the AXI master's grant, about ten gate levels from the registers of
the master and of both fetch units, so sign-off times it against the gate's lead. The sequencer's
state, ``box_done``, ``outstanding`` and the write unit ``u_rfetch.u_wr`` stay on the free clock
(its 256-bit beat register loads at 0.869 of the edges of the workload run).

``make gates-rfetch-proof`` proves the unit equal at its ports to the ungated module
(``tests/proofs/gates_rsmp.rst``).

AXI read master
~~~~~~~~~~~~~~~

Read address channel
^^^^^^^^^^^^^^^^^^^^

The AR fields leave registers. ``m_axi_araddr``, ``m_axi_arlen`` and ``m_axi_arid`` are loaded
when a request is accepted and held until ``m_axi_arready``. ``m_axi_arvalid`` is the AND of its
register and ``~rst``. The other AR fields are constants: ``m_axi_arsize = 5``,
``m_axi_arburst = 1`` (INCR), ``m_axi_arcache = 4'b0011`` and ``m_axi_arprot = 0``.

A request is accepted (``p_req_ready`` high) in a cycle in which the AR register is empty, a table
entry is free and the unit is not in reset. When both requesters are valid, the one that did not
have the last grant is accepted. A lone valid requester is accepted at once. An accepted request
fills the AR register, so the next one can be accepted two cycles later at the earliest.

Outstanding table
^^^^^^^^^^^^^^^^^

The table has 32 entries, and ARID is the entry index. An entry holds a valid bit, its owner
(window fetch or source fetch), bits 13:0 of the owner's tag and a 3-bit count of the beats
delivered. The window fetch uses 13 tag bits and the source fetch 14, so ``p_rsp_tag[15:14]`` is
0, and an assertion reports a request whose tag bits 15:14 are not 0. Bursts are at most 8 beats
(``p_req_len <= 7``, and the requesters issue at most 4 and 7), and an assertion reports a longer
request.

A request takes the free entry of lowest index. That index is found by a five-level tree and
registered, so it is one cycle old when used. This is safe because no request is accepted in the
cycle after an allocation. The entry is freed when the beat with ``m_axi_rlast`` is handed to its
owner.

Read data channel
^^^^^^^^^^^^^^^^^

R beats enter one input register (RID, data, RRESP, RLAST). ``m_axi_rready`` is the AND of a
register and ``~rst``, and the register is high exactly when the input register is empty. A beat
waits in the register until its owner takes it, so the R channel takes at most one beat every two
cycles: two cycles a beat when the owner takes it at once, three for the source fetch.

In the cycle after a beat enters the register it is looked up by RID:

==========================================  =================================================
case                                        outcome
==========================================  =================================================
an entry is valid                           the beat is offered on ``p_rsp_valid`` with
                                            ``p_rsp_data``, the entry's tag on
                                            ``p_rsp_tag``, its count on ``p_rsp_beat``,
                                            ``p_rsp_last`` = RLAST and ``p_rsp_err`` =
                                            (RRESP not OKAY). At ``p_rsp_ready`` the count
                                            steps, or the entry is freed on the last beat.
no entry is valid, or the entry's AR still  the beat is a stray (after a core reset, design
waits in the AR register for                review L1, or from a faulty interconnect). It is
``m_axi_arready``                           dropped in that cycle, and ``axi_stray`` pulses
                                            for one cycle in the next.
==========================================  =================================================

``axi_err`` pulses for one cycle after each beat with RRESP not OKAY that is handed to its
owner. ``p_rsp_data`` is one wire for both requesters. The input register loads only at an R
hand-shake, which never falls in the cycle of a hand-shake with a requester. ``p_rsp_data``
therefore holds a delivered beat in the cycle of its hand-shake and in the cycle after it, and
the window fetch writes its banks in that second cycle. The response fields are free in the
cycles where ``p_rsp_valid`` is low and the cycle before held no hand-shake of that requester.

Busy and reset
^^^^^^^^^^^^^^

``wf_busy`` (``rf_busy``) is high while a table entry of that requester is valid, from the edge
that accepts its request to the edge that hands over its last beat.

A core reset empties the table, the AR register and the input register. While ``rst`` is high no
request is accepted, and ``m_axi_arvalid`` and ``m_axi_rready`` are low. ``m_axi_rready`` rises
in the second cycle after the reset. A beat of a burst issued before the reset is then a stray as
long as its RID has not been given to a new burst. A new burst gets ARID 0 first, so for the
beats that arrive after new requests have started the unit relies on the NoC port dropping the
old bursts with ``core_rst_n`` (integration notes).

AXI read master ports
^^^^^^^^^^^^^^^^^^^^^

``clk``, ``rst``, ``scan_en``; for p in {``wf``, ``rf``}: ``p_req_valid``, ``p_req_ready``,
``p_req_addr[39:0]``, ``p_req_len[7:0]``, ``p_req_tag[15:0]``, ``p_rsp_valid``, ``p_rsp_ready``,
``p_rsp_data[255:0]``, ``p_rsp_tag[15:0]``, ``p_rsp_beat[7:0]``, ``p_rsp_last``, ``p_rsp_err``,
``p_busy``; the ``m_axi_ar*`` and ``m_axi_r*`` ports of the ports and registers,
section 2.1; ``axi_stray``, ``axi_err``.

Clock gates
^^^^^^^^^^^

==============  ==========================================  =========================  ====
gate            banks (bits)                                enable                     step
==============  ==========================================  =========================  ====
``u_cg_table``  the AR fields ``ar_addr_q``, ``ar_len_q``,  ``alloc | h_valid | rst``  1
                ``ar_id_q`` (53) and the table's valid,
                owner, tag and beat fields (32 + 32 + 448
                + 96)
``u_cg_rdata``  the input register ``h_id``, ``h_data``,    ``r_acc``                  2
                ``h_resp``, ``h_last`` (264)
==============  ==========================================  =========================  ====

``u_cg_table`` is open when a request is accepted, while the input register holds a beat (a
handed-over beat steps its entry's count or frees it) and in reset, for the valid bits. Each bank
keeps its own load condition under it. ``u_cg_rdata`` loads the input register at an R
hand-shake only. ``h_valid`` and ``rready_q`` stay on ``clk``. The AR port, ``p_req_ready``,
``p_rsp_valid``, ``p_busy``, ``axi_stray`` and ``axi_err`` are the same as without the gates in
every cycle, and so are the response fields wherever the interface fixes them.

``alloc`` comes from registers of this unit and the requesters' valid. ``rst`` is a register of
the reset synchroniser. ``r_acc`` is ``m_axi_rvalid``, an input with 480 ps of input delay, and
two registers. At 0.800 ns it leaves about 320 ps, less the gate's lead over its registers'
clock, to reach the gate, a path that sign-off's timing must show.

``make gates-axi-proof`` (``tests/proofs/gates_axi.mk``) compares the unit of ``rtl/``, its gates
written as their enables, with the ungated module. The miter ``tests/proofs/gates_axi_equiv.sv``
asserts in every cycle:

- every output equal, and each requester's response fields where its ``p_rsp_valid`` is high or
  in the cycle after its hand-shake;
- every register equal but the input register's four;
- those four equal while ``h_valid`` is high. Without this invariant the induction does not
  close.

It is proved at induction length 2. Each of the bad cases must give a model of the base case:

===========================================  ==============================================  ====
bad case (``tests/cases/proofs/``)            change                                          step
===========================================  ==============================================  ====
``gates_axi_table_reset.patch``              ``u_cg_table`` without ``rst``, so the valid    3
                                             bits miss their reset
``gates_axi_table_beat.patch``               ``u_cg_table`` closed while the input           4
                                             register holds a beat, so no count steps
``gates_axi_rdata_late.patch``               ``u_cg_rdata`` opened one cycle late, at        2
                                             ``h_valid``
===========================================  ==============================================  ====

Additions to and narrowings of the unit interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``u_blkx`` takes the grid settings on ``cfg_grid_*`` inputs, latched at an accepted frame start.
  ``blkx_sof`` is high one cycle after the port took the ``s_isp_tuser`` beat.
- ``u_blkx`` lets up to two beats of the first line of a grid row pass before ``s_isp_tready``
  falls. None of them is a block beat, since ``grid_x0 >= 32``.
- ``u_blkx``: ``blkx_bq_addr`` and ``blkx_bq_wd`` are free while ``blkx_bq_we`` is low.
- ``u_wfetch`` takes ``frm_start`` and the ``rec_*`` fields above. ``wf_rsp_ready`` is always
  high, and its tag bits 15:13 are 0.
- ``u_rfetch`` takes the frame's bases and strides from ``u_rsmp`` at ``rsmp_frame_start`` and
  takes neither ``rf_rsp_last`` nor ``rf_rsp_err``. Its tag bits 15:14 are 0. It reports its own
  busy level ``rfetch_busy``, which ``u_frame`` uses for ``STATUS.IDLE``, beside the AXI master's
  ``rf_busy``.
- ``u_axi`` reports ``wf_busy`` and ``rf_busy``. It takes tags of at most 14 bits (``p_req_tag[15:14]`` = 0) and bursts of at most
  8 beats. ``p_rsp_beat`` is 0..7. The R channel takes at most one beat every two cycles.
  ``p_rsp_data`` holds a delivered beat for one more cycle, and the response fields are free
  otherwise while ``p_rsp_valid`` is low. ``axi_stray`` and ``axi_err`` are one-cycle pulses one
  cycle after the beat.

Front-end unit benches
~~~~~~~~~~~~~~~~~~~~~~

Each bench prints ``BENCH PASS`` as its last line when every check held, and ``BENCH FAIL``
otherwise. It runs in the four-state simulator from its file list (``tb/unit/axi_tb.f``,
``tb/unit/wfetch_tb.f``, ``tb/unit/blkx_tb.f``) with its top (``axi_tb``, ``wfetch_tb``,
``blkx_tb``), seed 1 and ``+seed=1``, and in Verilator, from the repository root::

    verilator --binary --timing --timescale 1ns/1ps --top-module axi_tb -Mdir build/front/vl_axi -f tb/unit/axi_tb.f
    build/front/vl_axi/Vaxi_tb +seed=1

and likewise for ``wfetch_tb`` and ``blkx_tb``. The file lists do not name the clock-gate files,
so each run adds ``rtl/eis_clk_gate.v`` and the bench's copy of the kit's ``ICGx1_ASAP7_75t_L``
model (``BUILD/bench/models/ICGx1_ASAP7_75t_L.v``, written by ``make bench``) after the file
list. The source fetch is tested with the resampler (section 14.4).

``tb/unit/axi_tb.sv``
    Two requester models and an AXI memory model with random ARREADY, random latency (20 to 400
    cycles), interleaved and out-of-order beats, RVALID gaps and SLVERR on some addresses.

    Checks: data, tag, beat index and last of every beat at its requester; AR stable until
    ARREADY; the 4 KB rule; the constant AR fields; no ARID reused in flight; the round-robin
    rule; ``p_busy``; one ``axi_err`` per error beat; the data hold after a hand-shake; a beat on
    the ID of the AR still waiting for ARREADY dropped as a stray; no hand-shake while ``rst`` is
    high (the reset rises in a cycle with a hand-shake due).

    Two core resets, with 32 and 16 bursts outstanding. After the first, every old beat that
    arrives is a stray and counted. After the second (old bursts dropped) a request waiting in
    the first cycle after the reset is served. Figures at seed 1: 32 bursts outstanding at
    most, 55 error beats, 159 old beats and 159 ``axi_stray`` pulses.

``tb/unit/wfetch_tb.sv``
    ``eis_wfetch`` with ``eis_axi``, a memory model of a reference image (byte = hash of its
    address; reads returned after 300 to 400 cycles, interleaved and out of order), a model of
    the SAD array's window sets, and a light stream of source-fetch reads.

    Checks: every window word by word in its set, bank and address; every word written; windows
    in search order in sets A, B, A, ...; no write to a set held by the search; every request
    inside its own frame's buffer.

    Frames: stride 1,056 and 4,224 (rows that cross 4 KB boundaries); ``grid_px`` of 16, 24, 40
    and 64 with ``grid_x0`` of 32 to 64, so that all four values of q occur; a new ``ref_base``
    each frame; the record inputs changed after ``frm_start``; a core reset in mid-frame with 16
    bursts outstanding, followed by a whole frame; a frame of one column with ``grid_y0`` = 32
    and ``grid_py`` = 255; a slow search (3,000 to 6,000 cycles a window).

    Figures at seed 1 (four-state simulator): 103 windows, 12,323 bursts (window and source
    fetch), 120 second halves of split rows, 1,096 four-beat requests, 48 old beats and 48
    ``axi_stray`` pulses after the reset. A frame of 16 x 2 windows at stride 1,056 takes 58,992
    cycles (about 1,840 a window) with 0 to 200 cycles of search a window. The first window of a
    frame is complete 1,956 to 2,153 cycles after ``frm_start``. With an immediate search the
    largest interval between two ``wf_win_ready`` pulses is 2,010 cycles, against 6,240 cycles of
    search a block at ``SAD_COLS`` = 12.

``tb/unit/blkx_tb.sv``
    An ISP model (pixel = hash of frame, x and y; random TVALID gaps), ``frm_take`` refusing one
    frame, and a model of the block queue and the SAD array's row hand-shake. Frames follow each
    other without a pause, so a frame's first grid row may wait for the previous frame's last one.

    Checks: every grid row word by word while ``blkx_row_ready`` is high, with its index; every
    word written since the last ``sad_row_done``; no write between ``blkx_row_ready`` and
    ``sad_row_done``; ``blkx_row_ready`` falling after ``sad_row_done``; one ``blkx_sof`` a
    frame; no row from a refused frame.

    Geometries: pitch 16 x 16 (rows back to back); the default origin and pitch at width 1,056;
    pitch 24 x 20 and 16 x 16 with a slow search (4,000 to 6,000 cycles a row, with
    ``s_isp_tready`` low for 18,603 cycles with TVALID high over those two frames at seed 1); a
    core reset in mid-frame in a cycle with a beat due (no beat taken in reset), then a whole
    frame. 13 grid rows are checked.

Each bench fails on each of these changes of the RTL (four-state simulator, seed 1):

- ``eis_axi``: owner bit inverted at allocation; AR register reloaded before ARREADY; beat count
  stepping by 2; strays never dropped (the watchdog stops the run); ``m_axi_rready`` or
  ``m_axi_arvalid`` not gated by ``rst``; no round-robin; ``axi_err`` on every beat;
  ``wf_busy`` counting both requesters; the input register loaded in every cycle; a beat on the
  ID of the waiting AR taken as that burst's first beat.
- ``eis_wfetch``: 4 KB split threshold of the 4-beat rows off by one; lane rotation by 1 the
  wrong way; a set taken while busy; ``grid_cols`` read from the record after ``frm_start``;
  ``wf_win_ready`` one beat early; every window counted as 240 beats; the address of bank 1
  selected by the wrong bit of ``t mod 4``; rows of the reversed windows tagged as rows from 0;
  the borrow left out of ``t div 4``.
- ``eis_blkx``: no hold on the queue interlock; every frame captured; ``s_isp_tready`` not gated
  by ``rst``; gap after a grid row off by one; ``blkx_row_ready`` not cleared by
  ``sad_row_done``; the two halves of a block row swapped.
