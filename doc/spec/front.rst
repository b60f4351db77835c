14.1 Front end: block extractor, window fetch and AXI read master
-----------------------------------------------------------------

Three units sit between the block's input ports and the SAD array:

- the block extractor ``u_blkx`` (module ``eis_blkx``, ``rtl/eis_blkx.v``) takes the
  quarter-scale luma stream of the ISP scaler and fills the block queue ``u_blkq``, one grid
  row at a time;
- the window fetch ``u_wfetch`` (module ``eis_wfetch``, ``rtl/eis_wfetch.v``) reads each
  block's 80 x 80 reference window from the previous frame's quarter-scale copy in DRAM and
  writes it into the idle window set;
- the AXI read master ``u_axi`` (module ``eis_axi``, ``rtl/eis_axi.v``) carries the reads of
  the window fetch and of the source fetch ``u_rfetch`` on the block's one AXI4 read port.

Their signals are those of the unit interfaces, sections 2 to 5; this section gives their
behaviour, pipelines and cycle counts, and lists at its end what they add to or narrow in the
unit interfaces. The sources are sections 2, 3, 4 and 8 of this specification and the design
review, findings O1, O4, L1 and L3.

Block extractor
~~~~~~~~~~~~~~~

Input stream
^^^^^^^^^^^^

``s_isp_tdata[63:0]`` carries 8 pixels a beat, pixel i in bits ``8i+7:8i`` (x = 8 b + i for
beat b of a line); ``s_isp_tlast`` marks the last beat of each line and ``s_isp_tuser`` the
first beat of a frame. The unit counts beats and lines from these two flags alone: a line ends
at ``s_isp_tlast``, a frame starts at ``s_isp_tuser``, and the record fields ``q_w`` and ``q_h``
are not used. ``s_isp_tready`` is the AND of a register and ``~rst``.

Block extractor pipeline
^^^^^^^^^^^^^^^^^^^^^^^^

=========  ==========================================================================
stage      function
=========  ==========================================================================
port       a beat is taken at an edge where ``s_isp_tvalid`` and ``s_isp_tready`` are high
1          the beat is in registers (data, tlast, tuser, valid); the extractor's line and
           beat counters decide what it is: frame start, first half of a block row (kept
           in a 64-bit register), second half of a block row, or neither
2          a block-row write leaves registers: ``blkx_bq_we``, ``blkx_bq_addr``,
           ``blkx_bq_wd``
=========  ==========================================================================

A beat taken at edge e is written into ``u_blkq`` by the edge e + 2 at the latest.

Frame start and settings
^^^^^^^^^^^^^^^^^^^^^^^^

``blkx_sof`` is high in the cycle in which the ``s_isp_tuser`` beat is in stage 1, the cycle
after the port took it. In that cycle the unit samples ``frm_take`` (1: capture the frame,
0: take and discard every beat of it up to the next ``s_isp_tuser``) and latches the grid
fields from ``cfg_grid_x0``, ``cfg_grid_y0``, ``cfg_grid_px``, ``cfg_grid_py``,
``cfg_grid_cols`` and ``cfg_grid_rows``. These are the values that ``u_frame`` copies into the
record at the same edge (unit interfaces, section 3), so the extractor and the record agree on
the frame's grid. After a core reset no frame is captured until the next ``s_isp_tuser``.

Grid rows and block rows
^^^^^^^^^^^^^^^^^^^^^^^^

Grid row r (r = 0 .. grid_rows - 1) covers lines ``by = grid_y0 + r grid_py`` to ``by + 15``;
block c (c = 0 .. grid_cols - 1) covers ``bx = grid_x0 + c grid_px`` to ``bx + 15``. Since
``grid_x0`` and ``grid_px`` are multiples of 8, the block row of line ``by + b`` is beats
``bx/8`` and ``bx/8 + 1`` of that line, and the unit writes it as the word
``{beat bx/8 + 1, beat bx/8}`` (pixel k of the block row in bits ``8k+7:8k``) at address
``16 c + b``. Lines before ``grid_y0``, between grid rows (when ``grid_py > 16``) and after the
last grid row, and beats outside the blocks, are taken and dropped. A line counter of 13 bits
counts the lines still to drop before the next grid row, so any ``grid_y0`` up to 8191 works.

Queue interlock
^^^^^^^^^^^^^^^

After the last line of a grid row (at its ``s_isp_tlast``) the queue is busy: the unit holds an
internal busy flag from that edge, raises ``blkx_row_ready`` one cycle later (after the row's
last write) with ``blkx_row_idx`` = r, and clears both at ``sad_row_done``. While the queue is
busy and stage 1 is on the first line of the next captured grid row (of this frame or the next
one), the ``s_isp_tready`` register is cleared; it is set again in the cycle after the busy flag
clears. The register follows the condition one cycle late, so up to two beats of that line are
taken before ``s_isp_tready`` falls. Those are beats 0 and 1 of the line; the first block beat
is beat ``grid_x0 / 8 >= 4`` (``grid_x0 >= 32``), so no block row is written while the queue is
busy. An assertion reports a block row that would be taken while the queue is busy.

Writes to the queue therefore fall only between ``sad_row_done`` and the next
``blkx_row_ready``, as section 5.1 of the unit interfaces requires.

Cut frames
^^^^^^^^^^

A frame start (``blkx_sof``) while the frame being captured has not reached the end of its last
grid row (the line state is not "done") cuts that frame short: ``blkx_cut`` is high in the
``blkx_sof`` cycle, a function of registers (stage 1 and the line state). The new frame starts
as any frame. A second flag marks whether the queued row was captured in the current frame; if
the queue is busy with a row of the cut frame, that row is marked: ``blkx_row_ready`` falls at
the edge that ends the ``blkx_sof`` cycle, so that the SAD array starts no block on it, and the
queue stays busy (the SAD array may still be reading it for a block under way) until
``frm_cut_busy`` from the frame sequencer is low, that is until the cut frame's record has been
dropped or its stopped search has ended (specification, section 7.4), or until ``sad_row_done``
if the blocks under way finish that row. The first line of the new frame's first grid row waits
for it under the queue interlock above. A queued row of the previous frame is not touched. An
assertion reports a marked row in an empty queue.

Settings the block extractor relies on
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``grid_x0`` and ``grid_px`` multiples of 8, ``grid_x0 >= 32``, ``grid_px >= 16``,
``grid_py >= 16``, 1 to 16 columns and 1 to 12 rows (assertions report others at a captured
frame start); every block inside the line (``grid_x0 + (grid_cols - 1) grid_px + 16 <= q_w``)
and every grid row inside the frame. Lines of one beat are not supported (assertion).

Block extractor ports
^^^^^^^^^^^^^^^^^^^^^

``clk``, ``rst``; ``s_isp_tdata[63:0]``, ``s_isp_tvalid``, ``s_isp_tready``, ``s_isp_tlast``,
``s_isp_tuser``; ``blkx_sof``, ``frm_take``, ``blkx_cut``, ``frm_cut_busy``;
``cfg_grid_x0[12:0]``, ``cfg_grid_y0[12:0]``,
``cfg_grid_px[7:0]``, ``cfg_grid_py[7:0]``, ``cfg_grid_cols[4:0]``, ``cfg_grid_rows[3:0]``;
``blkx_bq_we``, ``blkx_bq_addr[7:0]``, ``blkx_bq_wd[127:0]``, ``blkx_row_ready``,
``blkx_row_idx[3:0]``, ``sad_row_done``.

Clock gates
^^^^^^^^^^^

Release 1.2 (architecture, section 8) gates the extractor's pipeline, which release 1.1 clocked
on every edge, from its valid state (step 2): the gate ``u_cg_pipe`` (an ``eis_clk_gate``, test
enable ``scan_en``) clocks the port register (``d1``, ``u1``, ``l1``: 66 bits), the write
register (``addr2``, ``wd2``: 136 bits) and the state loaded under ``v1`` (the latched grid
fields, the line, beat and column counters, ``lo`` and the row index: 146 bits), 348 bits in
all. Its enable is ``hs | v1``: open at the edge at which the port takes a beat (stage 1 loads)
and while stage 1 holds one (the state, ``lo`` and the write register load from it). The valid
bits ``v1`` and ``we2`` and the registers under ``rst`` (``tready_q``, ``cap``, the line state,
the queue flags) stay on ``clk``. Outside the open cycles ``d1``, ``u1`` and ``l1`` hold the last
beat (the unit reads them only under ``v1``), and ``addr2`` and ``wd2`` the last write:
``blkx_bq_addr`` and ``blkx_bq_wd`` may then differ from release 1.1's while ``blkx_bq_we`` is
low, when the block queue's port takes the SAD array's address (``eis_top``) and no data. Every
other output equals release 1.1's in every cycle.

The enable is shallow: ``hs`` is ``s_isp_tvalid`` (input delay 320 ps) and two registers, ``v1``
a register. Open duty in the bench's workload run (``make power-duty`` on commit 6a6967d, edges
of the gated clock): 0.0826 at ``eis`` (21,596 of 261,467 edges) and 0.0825 at ``eis_1250``;
release 1.1's ``v1`` was high 0.080 of the edges (run 20261222-0205-power-duty). Open and closed
were both seen. The enable takes ``hs``, not ``s_isp_tvalid``: the ISP may hold TVALID high for
long while the queue interlock holds ``s_isp_tready`` low.

Proof (``make gates-blkx-proof``, ``tests/proofs/gates_blkx.mk``): ``rtl/``'s module, the gate
written as its enable (``tests/proofs/gates_as_enables.py``), against release 1.1's
(``tests/cases/proofs/release_1.1/``); the miter ``tests/proofs/gates_blkx_equiv.sv`` (written
by ``gates_regs_miter.py``) asserts in every cycle every output equal, ``blkx_bq_addr`` and
``blkx_bq_wd`` where ``blkx_bq_we`` is high, and every register equal but the five data
registers of the pipeline; Yosys's ``sat -tempinduct`` proves it from a start of zeros under any
inputs (the unit's assertions left out), the induction starting at length 3 (the pipeline's depth
of two stages plus one): proved at length 4, 3 s (2026-12-22). Bad case
``tests/cases/proofs/gates_blkx_pipe_late.patch``, the gate opened one cycle late (enable
``v1``): the proof finds a model of its base case at step 2.

Window fetch
~~~~~~~~~~~~

Windows and rows
^^^^^^^^^^^^^^^^

At ``frm_start`` the unit latches ``rec_ref_base``, ``rec_ref_stride`` and the grid fields
``rec_grid_x0``, ``rec_grid_y0``, ``rec_grid_px``, ``rec_grid_py``, ``rec_grid_cols`` and
``rec_grid_rows`` of the frame whose search begins; it requests nothing of a frame before that
frame's ``frm_start`` (design review O4). It then fetches the windows of the frame's blocks in
search order, grid row by grid row and column by column. Row r (0..79) of the window of block
(c, rg) is the 80 bytes from

    ``s = ref_base + (by - 32 + r) ref_stride + (bx - 32)``,
    ``bx = grid_x0 + c grid_px``, ``by = grid_y0 + rg grid_py``

(unit interfaces, section 5.2). With ``q = (s mod 32) / 8`` (s is a multiple of 8), the row
lies in 3 aligned 32-byte beats from ``s - 8 q`` when q = 0, 1 or 2, and in 4 beats when q = 3;
q is the same for all 80 rows of a window, since ``ref_stride`` is a multiple of 32.

Address arithmetic
^^^^^^^^^^^^^^^^^^

All addresses come from one 40-bit adder on one register, ``raddr`` (byte s of the current
row). Each step is at most 16 bits (``ref_stride``, ``grid_x0 - 32`` or ``grid_px``), added or
subtracted (as ``raddr + ~step + 1``): the adder takes the step in the low 16 bits, and bits
39:16 are raddr's own, one more or one less, chosen by the carry out of the low part and the
sign; the upper part plus 1 and minus 1 are formed from ``raddr`` beside the low part, so that
no carry runs through all 40 bits in one cycle (at 800 ps the 40-bit carry behind the step's
choice was the unit's latest path). The sums are those of one 40-bit adder, modulo 2^40. At ``frm_start`` ``raddr`` is loaded with ``ref_base``; then ``grid_x0 - 32`` is added
once and ``ref_stride`` ``grid_y0 - 32`` times, one addition a cycle, which gives row 0 of the
first window. The rows of the first window of a frame are requested in the order 0 .. 79
(``raddr`` steps by ``+ref_stride``), those of the next window in the order 79 .. 0
(``-ref_stride``), and so on alternately; so the last row of one window and the first row of
the next are the same row of the image, and the step between them is ``+grid_px`` within a
grid row, or ``-grid_px`` ``grid_cols - 1`` times and ``+ref_stride`` ``grid_py`` times to the
first block of the next grid row. The order of the rows within a window does not matter to
anything else: each beat finds its place by its tag. There is no multiplier: from the last
request of one window to the first of the next takes 2 cycles within a grid row and
``grid_cols + grid_py + 3`` cycles across grid rows, and the first request of a frame leaves
``grid_y0 - 28`` cycles after ``frm_start`` (in each case when the next set is free).

Requests and the 4 KB rule
^^^^^^^^^^^^^^^^^^^^^^^^^^

A row is one request ``{addr = s - 8 q, len = beats - 1}`` unless its beats would cross a 4 KB
boundary, that is unless ``(s mod 4096) div 32 + beats > 128``. Such a row is split at the
boundary into two requests (design review O1): the first from ``s - 8 q`` with
``n1 = 128 - (s mod 4096) div 32`` beats, the second from the boundary with the remaining
``beats - n1``. Every request therefore meets ``addr mod 4096 + 32 (len + 1) <= 4096``.

Each request carries the tag ``{000, set, 10 r, first beat}``: bit 12 the set being filled,
bits 11:2 the first window word of the row (10 r), and bits 1:0 the index within the row of the
request's first beat (0, or n1 for the second half of a split row); q is the same for every row
of a window and is kept in a register per set. A response beat therefore needs nothing but its
tag, its beat index and its set's q to find its place, and responses may come in any order and
interleaved. At most 16 requests of the unit are outstanding
(counted from the request hand-shake to the beat with ``wf_rsp_last``), which leaves at least
16 entries of the AXI master's table to the source fetch. Requests leave at most one every two
cycles (the AXI master's AR register).

Bank writes
^^^^^^^^^^^

Beat b' of a request is beat ``bb = first beat + b'`` of the row. Its lane k (bytes
``8k .. 8k+7``, k = 0..3) is window word ``w = 4 bb + k - q`` of row r, used when
``0 <= w <= 9``, that is word ``i = t + k`` with ``t = 10 r + 4 bb - q``. The four words of one
beat fall in four different banks: bank j takes lane ``(j - t) mod 4``, at address
``t div 4`` when ``j >= t mod 4`` and ``t div 4 + 1`` otherwise (word i in bank i mod 4 at
address i div 4, unit interfaces section 5.2). Lanes outside the row are not written
(``wf_wr_bank[j]`` low).

The response path has one register stage. At the hand-shake of a beat the unit computes, from
the tag, the beat index and the set's q, the values ``t div 4``, ``t div 4 + 1``, ``t mod 4``
and the four bank enables, and registers them with the set. In the next cycle ``wf_wr_en`` is
high and the writes leave: ``wf_wr_bank`` is the registered enables, each ``wf_wr_addr`` a 2:1
selection of the two registered addresses, and each ``wf_wr_data`` the lane that two levels of
2:1 multiplexers select from ``wf_rsp_data``, which the AXI master holds through that cycle (see
below) and which comes from its input register. ``wf_rsp_ready`` is always high.

Window sets
^^^^^^^^^^^

The unit fills set A for the first window after a reset, then B, A, B, ... in search order.
Before it issues the first request of a window it takes the next set only if that set is free:
a set is taken at the start of its fill and freed by ``sad_win_free`` with ``sad_win_set``
naming it, so at most two windows are filled ahead of the search. A down-counter per set,
loaded with 240 or 320 (80 rows of 3 or 4 beats) at the start of the fill, counts the beats
written; ``wf_win_ready`` with ``wf_win_set`` is a one-cycle pulse in the cycle after the
window's last write.

Stopped search
^^^^^^^^^^^^^^

``frm_abort`` (the frame sequencer's pulse after the frame being searched was cut short;
specification, section 7.4) sends the request state machine back to idle: no further request
is issued, and no further set is taken. The requests already accepted complete; their beats
are written into their set as usual. ``wf_idle`` is high while the state machine is idle, no
request is outstanding, no write is in the response register and no ``wf_win_ready`` is due.
``frm_flush``, which the frame sequencer gives once this unit and the SAD array are idle, frees
both sets; a window left part-filled is never announced, and the next fill reloads its set's
counter. An assertion reports ``frm_flush`` while the unit is not idle.

Window fetch throughput
^^^^^^^^^^^^^^^^^^^^^^^

In ``tb/unit/wfetch_tb.sv`` (seed 1, four-state simulator), with every read returned 300 to 400 cycles after
its AR hand-shake and a light stream of source-fetch reads sharing the master, a frame of 16 x 2
windows at stride 1,056 took 58,992 cycles (about 1,840 a window) with a search time of 0 to
200 cycles a window; the first window of a frame was complete 1,956 to 2,153 cycles after
``frm_start``; with an immediate search the largest interval between two ``wf_win_ready``
pulses was 2,010 cycles, against 6,240 cycles of search a block at ``SAD_COLS`` = 12, the
value ``eis_top`` sets (9,360 at 8).

Settings the window fetch relies on
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``ref_base`` a multiple of 8, ``ref_stride`` a multiple of 32, ``grid_x0 >= 32``,
``grid_y0 >= 32``, 1 to 16 columns and 1 to 12 rows (assertions report others at
``frm_start``), and ``frm_start`` only while the unit has issued every window of the previous
frame, or after a stopped search has ended (it follows ``sad_frame_done``, which needs every
window, or ``frm_flush``; an assertion reports an early one). The unit reads whatever the addresses give: keeping each window inside the reference
buffer is the settings' task.

Clock gates
^^^^^^^^^^^

Release 1.2 puts the window fetch's frame fields, address and counts behind one clock gate,
``u_wfetch.u_cg_wfetch`` (``eis_clk_gate``, test enable ``scan_en``), step 1: its enable covers
every load of the banks behind it and each bank keeps its own load condition, so the unit's next
state and every output are release 1.1's in every cycle.

- Banks, 130 bits: ``stride_q``, ``px_q``, ``py_q``, ``cols_q``, ``rows_q``, ``xoff_q`` (loaded
  at ``frm_start``), ``raddr``, ``dir``, ``lc``, ``q_a``, ``q_b`` and the sets' beat counts
  ``cnt_a``, ``cnt_b`` (reset).
- Enable ``cg_wfetch_en = rst | frm_start | a_valid | start | req_acc``, or ``st`` in
  ``S_INITX``, ``S_INITY``, ``S_NEXTB``, ``S_BACK`` or ``S_DOWN``: closed while the unit is idle,
  waits for a free set (``S_WAIT``) or for a row request's acceptance, with no beat to write.
  ``req_acc`` is ``wf_req_valid & wf_req_ready``, the AXI master's grant (about eight gate levels
  from registers); sign-off times it against the gate's lead. With the whole of ``S_ROW`` in its
  place the duty was 0.280 (run of commit 10e52ce).
- Duty 0.044 of the core clock edges in the bench's workload run at level ``eis`` (``make
  power-duty``, run of commit cf009cc; the same at ``eis_1250``); seen both high and low.
- Left on the free clock: the state and set flags, the row counters ``nrow`` and ``irow5`` (they
  load in every cycle of ``S_WAIT``), the response stage and ``win_ready_q``, ``win_set_q``.

Proof against release 1.1's module: ``make gates-wfetch-proof`` (``tests/proofs/gates_rsmp.rst``).
Unit bench with the gate: ``tb/unit/wfetch_tb.f`` with ``rtl/eis_clk_gate.v`` and the bench's
copy of the kit's clock-gate model (``BUILD/bench/models/ICGx1_ASAP7_75t_L.v``) added on the
command line; on 2026-12-22 (commit cf009cc) it passed in Verilator and in the four-state
simulator (seed 1).

Window fetch ports
^^^^^^^^^^^^^^^^^^

``clk``, ``rst``; ``frm_start``, ``rec_ref_base[39:0]``, ``rec_ref_stride[15:0]``,
``rec_grid_x0[12:0]``, ``rec_grid_y0[12:0]``, ``rec_grid_px[7:0]``, ``rec_grid_py[7:0]``,
``rec_grid_cols[4:0]``, ``rec_grid_rows[3:0]``; ``frm_abort``, ``frm_flush``, ``wf_idle``; the
requester ports ``wf_req_*`` and
``wf_rsp_*`` of section 5.5 of the unit interfaces; ``wf_wr_en``, ``wf_wr_set``,
``wf_wr_bank[3:0]``, ``wf_wr_addr0..3[7:0]``, ``wf_wr_data0..3[63:0]``, ``wf_win_ready``,
``wf_win_set``, ``sad_win_free``, ``sad_win_set``. ``wf_busy`` comes from the AXI master.

AXI read master
~~~~~~~~~~~~~~~

Read address channel
^^^^^^^^^^^^^^^^^^^^

The AR fields leave registers: ``m_axi_araddr``, ``m_axi_arlen`` and ``m_axi_arid`` are loaded
when a request is accepted and held until ``m_axi_arready``; ``m_axi_arvalid`` is the AND of
its register and ``~rst``. ``m_axi_arsize = 5``, ``m_axi_arburst = 1`` (INCR),
``m_axi_arcache = 4'b0011`` and ``m_axi_arprot = 0`` are constants.

A request is accepted (``p_req_ready`` high) in a cycle in which the AR register is empty, a
table entry is free and the unit is not in reset. When both requesters are valid, the one that
did not have the last grant is accepted; a lone valid requester is accepted at once. An accepted
request fills the AR register, so the next one can be accepted two cycles later at the
earliest: at most one request every two cycles.

Outstanding table
^^^^^^^^^^^^^^^^^

The table has 32 entries; ARID is the entry index. An entry holds a valid bit, its owner
(window fetch or source fetch), bits 13:0 of the owner's tag and a 3-bit count of the beats
delivered. Both requesters use at most 14 tag bits (the window fetch 13, the source fetch 14);
``p_rsp_tag[15:14]`` is 0, and an assertion reports a request whose tag bits 15:14 are not 0. A request takes the free entry of lowest index; that index is searched by a
five-level tree and registered, so it is one cycle old when used, which is safe because no
request is accepted in the cycle after an allocation. The entry is freed when the beat with
``m_axi_rlast`` is handed to its owner. Bursts are at most 8 beats (``p_req_len <= 7``; both
requesters issue at most 4 and 7); an assertion reports a longer request.

Read data channel
^^^^^^^^^^^^^^^^^

R beats enter one input register (RID, data, RRESP, RLAST). ``m_axi_rready`` is the AND of a
register and ``~rst``, and the register is high exactly when the input register is empty; so
a beat waits in the register until its owner takes it, and the R channel takes at most one beat
every two cycles (two cycles a beat when the owner takes it at once, three for the source fetch,
which takes a beat in its second cycle).

In the cycle after a beat enters the register it is looked up by RID:

- an entry is valid: the beat is offered to the owner on ``p_rsp_valid`` with ``p_rsp_data``,
  the entry's tag on ``p_rsp_tag``, the entry's count on ``p_rsp_beat``, ``p_rsp_last`` =
  RLAST and ``p_rsp_err`` = (RRESP not OKAY); the owner takes it with ``p_rsp_ready``, and the
  count steps (or the entry is freed on the last beat);
- no entry is valid, or the entry's AR is the one still waiting in the AR register for
  ``m_axi_arready`` (no beat can belong to it yet): the beat is a stray (after a core reset,
  design review L1, or from a faulty interconnect); it is dropped in that cycle and
  ``axi_stray`` pulses for one cycle in the next.

``axi_err`` pulses for one cycle after each beat with RRESP not OKAY that is handed to its
owner. ``p_rsp_data`` is the same wire for both requesters. The input register loads only at
an R hand-shake (``m_axi_rvalid`` and ``m_axi_rready``), which never falls in the cycle of a
hand-shake with a requester; ``p_rsp_data`` therefore holds a delivered beat in the cycle of its
hand-shake and in the cycle after it. The window fetch uses the second cycle (its bank writes
leave then). In release 1.1 the register loaded in every cycle while ``m_axi_rready`` was high;
release 1.2 loads it at the hand-shake only (Clock gates, below), so ``p_rsp_data``,
``p_rsp_tag``, ``p_rsp_beat``, ``p_rsp_last`` and ``p_rsp_err`` may differ from release 1.1's
in the cycles where ``p_rsp_valid`` is low and the cycle before held no hand-shake of that
requester: the cycles where the interface leaves them free.

Busy, reset
^^^^^^^^^^^

``wf_busy`` (``rf_busy``) is high while a table entry of that requester is valid, from the edge
that accepts its request to the edge that hands over its last beat.

A core reset empties the table, the AR register and the input register. While ``rst`` is high
no request is accepted and ``m_axi_arvalid`` and ``m_axi_rready`` are low. After the reset
``m_axi_rready`` rises in the second cycle; a beat of a burst issued before the reset is then a
stray as long as its RID has not been given to a new burst. A new burst gets ARID 0 first, so
the unit relies on the NoC port dropping the old bursts with ``core_rst_n`` (integration notes)
for the beats that arrive after new requests have started.

AXI read master ports
^^^^^^^^^^^^^^^^^^^^^

``clk``, ``rst``; for p in {``wf``, ``rf``}: ``p_req_valid``, ``p_req_ready``,
``p_req_addr[39:0]``, ``p_req_len[7:0]``, ``p_req_tag[15:0]``, ``p_rsp_valid``,
``p_rsp_ready``, ``p_rsp_data[255:0]``, ``p_rsp_tag[15:0]``, ``p_rsp_beat[7:0]``,
``p_rsp_last``, ``p_rsp_err``, ``p_busy``; the ``m_axi_ar*`` and ``m_axi_r*`` ports of the
interface specification, section 2.1; ``axi_stray``, ``axi_err``.

Clock gates
^^^^^^^^^^^

Two gates (``eis_clk_gate``, test enable ``scan_en``) in ``eis_axi``:

==========  ==========================================  =========================  ===========
gate        banks (bits)                                enable                     open duty
==========  ==========================================  =========================  ===========
u_cg_table  the AR fields ``ar_addr_q``, ``ar_len_q``,  ``alloc | h_valid | rst``  0.1439
            ``ar_id_q`` (53) and the table's valid,
            owner, tag and beat fields (32 + 32 + 448
            + 96)
u_cg_rdata  the input register ``h_id``, ``h_data``,    ``r_acc``                  0.0830
            ``h_resp``, ``h_last`` (264)
==========  ==========================================  =========================  ===========

``u_cg_table`` is of step 1: it is open when a request is accepted, while the input register
holds a beat (a beat handed over steps its entry's count or frees it) and in reset (the valid
bits' reset); each bank keeps its own load condition under it, and the next-state function is
release 1.1's. ``u_cg_rdata`` loads the input register at an R hand-shake only, in
place of every cycle with ``m_axi_rready`` high (0.872 of the edges in release 1.1's workload
run, run 20261222-0205-power-duty), without its multiplexer; ``h_valid`` and ``rready_q`` stay on ``clk``. The AXI read port
(``m_axi_*``), ``p_req_ready``, ``p_rsp_valid``, ``p_busy``, ``axi_stray`` and ``axi_err`` equal
release 1.1's in every cycle; the response fields where the interface fixes them (above).

Open duty: the edges of the gated clock over all edges of ``core_clk`` in the bench's workload
run (``make power-duty`` on commit 6a6967d; level ``eis``: 37,623 and 21,707 of 261,467 edges;
the same at ``eis_1250``). Both gates were seen open and closed.

Enable timing: ``alloc`` comes from registers of this unit and the requesters' valid (a
compare of registers in each), ``rst`` is a register of the reset synchroniser; ``r_acc`` is ``m_axi_rvalid``, an input with 480 ps of input
delay, and two registers: at 0.800 ns it leaves about 320 ps, less the gate's lead over its
registers' clock, to reach the gate, a path that sign-off's timing must show (the input
register's data paths from the port had the same budget).

Proof (``make gates-axi-proof``, ``tests/proofs/gates_axi.mk``): ``rtl/``'s module, the gates
written as their enables, against release 1.1's; the miter ``tests/proofs/gates_axi_equiv.sv``
asserts in every cycle every output equal, each requester's response fields where its
``p_rsp_valid`` is high or in the cycle after its hand-shake, every register equal but the input
register's four, and those equal while ``h_valid`` is high (the invariant that makes the
induction close: without it, the induction was undecided after 120 s). Proved at induction
length 2 (the input register's depth plus one), 42 s with the three bad cases (2026-12-22). Bad
cases: ``tests/cases/proofs/gates_axi_table_reset.patch`` (``u_cg_table`` without ``rst``, so the
valid bits miss their reset: a model at base case step 3), ``gates_axi_table_beat.patch``
(``u_cg_table`` closed while the input register holds a beat, so no beat count steps: a model
at step 4) and ``gates_axi_rdata_late.patch`` (``u_cg_rdata`` opened one cycle late, at
``h_valid``: a model at step 2).

Additions to and narrowings of the unit interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``u_blkx`` takes the grid settings on ``cfg_grid_*`` inputs (latched at an accepted frame
  start); ``blkx_sof`` is high one cycle after the port took the ``s_isp_tuser`` beat.
- ``u_blkx`` lets up to two beats of the first line of a grid row pass before
  ``s_isp_tready`` falls (no block beat among them, since ``grid_x0 >= 32``).
- ``u_wfetch`` takes ``frm_start`` and the ``rec_*`` fields above; ``wf_rsp_ready`` is always
  high; its tag bits 15:13 are 0.
- ``u_axi``: tags of at most 14 bits (``p_req_tag[15:14]`` = 0); bursts of at most 8 beats;
  ``p_rsp_beat`` is 0..7 (bits 7:3 are 0); the R channel
  takes at most one beat every two cycles; ``p_rsp_data`` holds a delivered beat for one more
  cycle (above), and the response fields are free otherwise while ``p_rsp_valid`` is low;
  ``axi_stray`` and ``axi_err`` are one-cycle pulses one cycle after the beat.
- ``u_blkx``: ``blkx_bq_addr`` and ``blkx_bq_wd`` are free while ``blkx_bq_we`` is low.

Front-end unit benches
~~~~~~~~~~~~~~~~~~~~~~

Each bench prints ``BENCH PASS`` as its last line when every check held, and ``BENCH FAIL``
otherwise; its checks are listed below. Each bench runs in the four-state simulator from its
file list (``tb/unit/axi_tb.f``, ``tb/unit/wfetch_tb.f``, ``tb/unit/blkx_tb.f``) with its top
(``axi_tb``, ``wfetch_tb``, ``blkx_tb``), seed 1 and ``+seed=1``, and in Verilator, from the
repository root::

    verilator --binary --timing --timescale 1ns/1ps --top-module axi_tb -Mdir build/front/vl_axi -f tb/unit/axi_tb.f
    build/front/vl_axi/Vaxi_tb +seed=1

(and likewise for ``wfetch_tb`` and ``blkx_tb``). Since release 1.2 ``eis_axi`` and ``eis_blkx``
hold clock gates, which the locked file lists do not name: each run adds ``rtl/eis_clk_gate.v``
and the bench's copy of the kit's ``ICGx1_ASAP7_75t_L`` model
(``BUILD/bench/models/ICGx1_ASAP7_75t_L.v``, written by ``make bench``) after the file list.
With them, on commit 6a6967d (2026-12-22), the three benches printed BENCH PASS in both
simulators.

``tb/unit/axi_tb.sv``: two requester models and an AXI memory model with random ARREADY, random
latency (20 to 400 cycles), interleaved and out-of-order beats, RVALID gaps and SLVERR on some
addresses. It checks data, tag, beat index and last of every beat at its requester, AR
stability until ARREADY, the 4 KB rule, the constant AR fields, no ARID reused in flight, the
round-robin rule, ``p_busy``, ``axi_err`` per error beat, the data hold after a hand-shake, a
beat on the ID of the AR still waiting for ARREADY dropped as a stray, no hand-shake while
``rst`` is high (the reset rises in a cycle with a hand-shake due), and two core
resets with 32 and 16 bursts outstanding: after the first, every old beat that arrives is a
stray and counted; after the second (old bursts dropped) a request waiting in the first cycle
after the reset is served. Seed 1: 32 bursts outstanding at most, 55 error beats, 159 old beats
and 159 ``axi_stray`` pulses.

``tb/unit/wfetch_tb.sv``: ``eis_wfetch`` with ``eis_axi``, a memory model of a reference image
(byte = hash of its address; reads returned after 300 to 400 cycles, interleaved and out of
order), a model of the SAD array's window sets, and a light stream of source-fetch reads. Every
window is checked word by word in its set, bank and address, every word must have been written,
windows must come in search order in sets A, B, A, ..., and no write may reach a set held by the
search. Frames: stride 1,056 and 4,224 (rows that cross 4 KB boundaries), ``grid_px`` of 16,
24, 40 and 64 with ``grid_x0`` of 32 to 64, so that all four values of q occur; a new
``ref_base`` each frame, with every request checked to lie in its own frame's buffer; the record
inputs changed after ``frm_start``; a core reset in mid-frame with 16 bursts outstanding (seed
1: 48 old beats, 48 ``axi_stray`` pulses) followed by a whole frame; a frame of one column with
``grid_y0`` = 32 and ``grid_py`` = 255; a slow search (3,000 to 6,000 cycles a window). Seed 1:
103 windows, 12,323 bursts (window and source fetch), 120 second halves of split rows, 1,096
four-beat requests.

``tb/unit/blkx_tb.sv``: an ISP model (pixel = hash of frame, x and y; random TVALID gaps),
``frm_take`` refusing one frame, and a model of the block queue and the SAD array's row
hand-shake. Every grid row is checked word by word while ``blkx_row_ready`` is high, with its
index; every word must have been written since the last ``sad_row_done``; no write may fall
between ``blkx_row_ready`` and ``sad_row_done``; ``blkx_row_ready`` must fall after
``sad_row_done``; one ``blkx_sof`` a frame; a refused frame gives no row. Frames follow each other
without a pause, so a frame's first grid row may wait for the previous frame's last one.
Geometries: pitch 16 x 16 (rows back to back), the default origin and pitch at width 1,056,
pitch 24 x 20 and 16 x 16 with a slow search (4,000 to 6,000 cycles a row: ``s_isp_tready`` low
for 18,603 cycles with TVALID high over those two frames, seed 1); a core reset in mid-frame in
a cycle with a beat due (no beat taken in reset), then a whole frame; 13 grid rows checked.

Each bench was run to fail once on each of these changes of the RTL (a copy in the build
folder; four-state simulator, seed 1):

- ``eis_axi``: owner bit inverted at allocation; AR register reloaded before ARREADY; beat
  count stepping by 2; strays never dropped (the bench stops at its watchdog); ``m_axi_rready``
  not gated by ``rst``; ``m_axi_arvalid`` not gated by ``rst``; no round-robin (window fetch
  always first); ``axi_err`` on every beat; ``wf_busy`` counting both requesters; the input
  register loaded in every cycle; a beat on the ID of the AR still waiting taken as that
  burst's first beat.
- ``eis_wfetch``: 4 KB split threshold of the 4-beat rows off by one (the assertion of
  ``eis_axi`` and the bench's memory model report the crossing burst); lane rotation by 1 the
  wrong way; a set taken while busy; ``grid_cols`` read from the record after ``frm_start``;
  ``wf_win_ready`` one beat early; every window counted as 240 beats; the address of bank 1
  selected by the wrong bit of ``t mod 4``; rows of the reversed windows tagged as rows from
  0; the borrow left out of ``t div 4``.
- ``eis_blkx``: no hold on the queue interlock; every frame captured; ``s_isp_tready`` not
  gated by ``rst``; gap after a grid row off by one; ``blkx_row_ready`` not cleared by
  ``sad_row_done``; the two halves of a block row swapped.

Front-end synthesis
~~~~~~~~~~~~~~~~~~~

Each unit was synthesized alone, each register kept at its own polarity, on the ASAP7 LVT SS libraries
(AO, INVBUF, OA, SEQ, SIMPLE), a clock of 888 ps with 25 ps of uncertainty, and 300 ps of input
and output delay on every port (the constraint file is a build-folder file; at the top the port
budgets are those of the limits):

===============  ========  =========  ==========  ===================================================
unit             cells     registers  budget      latest path (synthesis report)
===============  ========  =========  ==========  ===================================================
``eis_blkx``     1,041     357        1,500       stage-1 tuser register to the grid-row counter
``eis_wfetch``   1,687     193        1,500       ``raddr`` to ``wf_req_addr`` (second half of a
                                                  split row: the next 4 KB page)
``eis_axi``      3,394     937        3,000       ``h_id`` register through the table read to
                                                  ``rf_rsp_tag``
===============  ========  =========  ==========  ===================================================

Each met 888 ps by the layout estimate of synthesis. ``eis_wfetch`` is over its budget by the lane
rotation (256 four-way selections) and ``eis_axi`` by the table (32 x 18 bits with write
enables and a 32-way read) and the 256-bit input register with its enable. With
clock gates inferred (``ICGx1_ASAP7_75t_L``) the counts were 935, 1,545 and 2,730. With
150 ps of port delay in place of 300 ps the counts were 1,044, 1,670 and 3,359; earlier versions
of ``eis_wfetch`` moved by up to 10% between such runs, since synthesis trades area for timing.
