14.2 SAD array (``u_sad``, module ``eis_sad``)
----------------------------------------------

The SAD array searches each block of the frame's grid over all 65 x 65 candidate positions of its
80 x 80 reference window and writes one vector word a block to the vector table ``u_vec``. It
drives the ports of the eight window banks, reads the block queue ``u_blkq`` and takes its
handshakes from the block extractor, the window fetch, the frame sequencer and the estimator
(unit interfaces, section 5).

=========================  ================================================================
file                       contents
=========================  ================================================================
``rtl/eis_sad.v``          unit top: frame and block sequencing, handshakes, bank ports, tag
                           pipeline
``rtl/eis_sad_seq.v``      read sequencer
``rtl/eis_sad_align.v``    set select and aligner
``rtl/eis_sad_col.v``      one candidate column
``rtl/eis_sad_merge.v``    best-match merge and vector output
=========================  ================================================================

The reference model is ``model/sad.py``.

Parameter
~~~~~~~~~

``SAD_COLS`` (N) is the number of candidate columns. ``eis_top`` sets it to 12, and the module's
default is 8. The unit works for N = 6, 7, 8, 9, 10 and 12, and an assertion reports any other
value. N = 11 is excluded because the aligner needs ``(dx0 mod 8) + 16 + N - 1 <= 32`` for every
group start dx0, which fails for N = 11 at dx0 = 55.

Record fields
~~~~~~~~~~~~~

At ``frm_start`` the unit latches three fields of the next-frame record and holds them until the
next ``frm_start``:

- ``rec_grid_cols``, kept as columns - 1 in 4 bits (16 columns are 15);
- ``rec_grid_rows``, kept as rows - 1;
- ``rec_est_contrast_min``.

No other record field is used, and neither is the frame tag.

Candidate order and groups
~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidate (dx, dy), dx, dy = 0..64, compares the 16 x 16 block with window rows dy .. dy + 15 and
window columns dx .. dx + 15. Its vector is (dx - 32, dy - 32).

The candidates are taken in groups of N horizontal offsets, dx0 = 0, N, 2N, ... up to the largest
multiple of N not above 64, for dy = 0 .. 64 with dx0 in the inner loop. A group takes 16 cycles,
one reference row j = 0..15 a cycle. The last group of each dy is partial: its columns with
dx > 64 are computed from bytes beyond the window row and ignored by the merge. Within a group the
merge takes the columns in increasing dx, so the array sees the candidates in the order (dy, dx)
for every N. A block takes 65 x ceil(65/N) x 16 read cycles:

===  ==============  ======================  ======================
N    groups per dy   read cycles per block   ``sad_tail_cycles``
                     (``sad_block_cycles``)  (N + 8)
===  ==============  ======================  ======================
6    11              11,440                  14
7    10              10,400                  15
8    9               9,360                   16
9    8               8,320                   17
10   7               7,280                   18
12   6               6,240                   20
===  ==============  ======================  ======================

A block's first read comes three cycles after the start decision (see "Handshakes"), and its
vector is written N + 8 cycles after the cycle that follows its last read, when ``est_busy`` is
low. Blocks whose rows and windows are ready follow each other without a gap, so the tail of one
block overlaps the reads of the next. For a block alone the vector write comes
65 x ceil(65/N) x 16 + N + 11 cycles after the cycle of the decision (6,263 at N = 12, 9,379 at
N = 8).

Window banks and the read of one row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window word i = 10 r + w holds pixels 8 w .. 8 w + 7 of window row r (pixel k in bits 8k+7:8k)
and sits in bank i mod 4 of the set at address i div 4 (unit interfaces, section 5.2; 200 words a
bank).

For reference row j of group (dy, dx0) the array reads the four words i = base .. base + 3 with
base = 10 (dy + j) + dx0 div 8, that is 32 contiguous bytes from an 8-byte boundary. Bank b holds
word base + ((b - base) mod 4), at address ``base div 4`` when ``b >= base mod 4`` and
``base div 4 + 1`` otherwise. Where dx0 div 8 + 3 > 9 the last words lie in the next window row,
or for row 79 at address 200, which holds no window word. Only ignored columns use those bytes.

The read sequencer keeps ``base`` in a register and steps it by 10 (next row), by dx0 div 8 to
10 dy (next group) and by 10 (next dy). The four bank addresses are registered from it (access
stage A), so the macro address pins are driven from registers through the write/read select
alone.

Aligner
~~~~~~~

The four words of the searched set, as bytes 0..31 of ``{rd3, rd2, rd1, rd0}``, are rotated so
that output byte p (p = 0 .. 16 + N - 2) is byte ``(rot + p) mod 32`` with
``rot = 8 (base mod 4) + (dx0 mod 8)``. Output byte p is then window byte dx0 + p of row dy + j.
Column c registers output bytes c .. c + 15.

The path from the macro clock to the column input registers runs through the macro read data, a
two-input set select (A or B, from a register), the five-level byte rotator and the fan-out to
the columns. Synthesis joins the column input registers that hold the same aligned byte (column c
byte k and column c + 1 byte k - 1), which leaves 16 + N - 1 bytes of registers in place of 16 N.
At N = 8 it finds ``dx0 mod 8`` constant (0), and the aligner becomes a four-way word rotation.

Column pipeline
~~~~~~~~~~~~~~~

All columns work in step. The current block row comes from the block queue (address
16 x grid column + j, read in stage A) into one current-row register that all the columns read,
in the same cycle as the column input registers are loaded.

===========  =====================================================================
stage        function (column c, byte k = 0..15)
===========  =====================================================================
A            bank and block-queue addresses on the macro pins
B            read data to set select, aligner and column input registers;
             block-queue data to the current-row register
C1           d = ref - cur (9 bits); registers x = d[7:0] xor sign and the sign s,
             so that abs(d) = x + s
C2           carry-save tree: the 16 values x and signs 0..13 reduced by six levels
             of full adders to two 12-bit words (each sign enters at bit 0 of a
             shifted carry word)
C3           carry-save accumulation: two levels of full adders take the two
             accumulator words (cleared on row 0), the two row words and signs 14
             and 15; 16-bit words, sums modulo 2^16
===========  =====================================================================

No column stage has a carry chain. Every word of the tree is at most the row's SAD (at most
4,080), so 12 bits hold it. The block SAD is at most 65,280, so the modulo-2^16 sum of the two
accumulator words is exact. The tags valid, first row and last row travel with each row through
registers of the unit top.

Merge and tie rule
~~~~~~~~~~~~~~~~~~

One cycle after a group's last row is accumulated, the N pairs of accumulator words are copied
into a shift register and taken one a cycle, column 0 first. The scan stage adds the pair (one
16-bit adder for all columns) into the candidate register, and the compare stage then updates the
block result:

- the first candidate of a block (dy = 0, dx = 0) sets the best SAD, its (dx, dy) and the largest
  SAD;
- a later candidate replaces the best only with a strictly smaller SAD, so a tie keeps the
  candidate that comes first in the order (dy, dx);
- a later candidate replaces the largest SAD only with a strictly larger one;
- a candidate with dx > 64 is skipped.

The scan of a group takes N cycles, less than the 16 cycles between groups.

Vector word, contrast rule and edge flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last candidate of a block the result moves to the final register, which holds
``largest - best``, and from there to the output register, which holds the vector word of the
unit interfaces, section 5.3, at address 16 x grid row + grid column:

=======  ===========  ======================================================================
bits     field        value
=======  ===========  ======================================================================
31       ``valid``    ``largest - best >= est_contrast_min``. A uniform scene, whose
                      candidates all have nearly the same SAD, gives 0 instead of a
                      full-range vector.
30:24    ``dx``       best dx - 32, two's complement
23:17    ``dy``       best dy - 32, two's complement
16:1     ``min_sad``  best SAD
0        ``edge``     best dx or dy is 0 or 64 (a vector component of -32 or 32)
=======  ===========  ======================================================================

Handshakes
~~~~~~~~~~

**Frame.** ``frm_start`` latches the record fields and starts the blocks of the grid in search
order, grid row by grid row, column by column. ``sad_frame_done`` is high for one cycle, in the
cycle after the write of the frame's last vector. ``frm_start`` is expected only after the
previous frame's ``sad_frame_done``, and an assertion reports an earlier one.

**Block start.** A block starts when all of these hold:

- the frame has blocks left;
- its grid row is in the queue (below);
- a window is waiting (below);
- at most one earlier block's vector is still unwritten;
- the read sequencer is idle or one step before the last step of the running block.

The decision registers the block's set and position, and the read sequencer starts one cycle
later. The first read of a block is therefore three cycles after the decision, and a block
started in the last-but-one step of the running block follows it without a gap.

**Block queue.** ``blkx_row_ready`` with ``blkx_row_idx`` equal to the grid row of the next
block lets the unit start that row's blocks (the comparison is registered, one cycle). The unit
reads the queue (``sad_bq_re``, ``sad_bq_addr``) only in the read cycles of the row's blocks.
``sad_row_done`` is high for one cycle in the cycle after the row's last queue read (the cycle of
its read data), and the extractor may write the queue from that cycle on. After ``sad_row_done``
the unit takes ``blkx_row_ready`` again only once it has been low or once ``blkx_row_idx``
differs from the row just done. A ready level still shown for the old row, for instance with a
one-row grid whose next frame's row has the same index, then starts no block on old data.

**Window sets.** Each ``wf_win_ready`` pulse enters ``wf_win_set`` into a two-entry queue, and
each block start takes the oldest entry as the set it searches. At most two windows wait, and an
assertion reports a third. ``sad_win_free`` with ``sad_win_set`` is high for one cycle in the
cycle after the block's last read of that set (the cycle of its read data), and the window fetch
may write the set from that cycle on. ``sad_win_set`` has a meaning only with ``sad_win_free``.

**Vector table.** ``sad_vec_we`` is high when the output register is full and ``est_busy`` is low
in the same cycle (combinational from ``est_busy``), with ``sad_vec_addr`` and ``sad_vec_wd``.
While ``est_busy`` is high the word waits. A finished block whose output register is full waits
in the final register, and a new block starts only while at most one started block's vector is
unwritten, so no result is lost however long ``est_busy`` stays high.

**Window bank ports.** For each set X in {A, B} and bank k:

- ``win_xk_ce`` is a read of set X in this cycle, or ``wf_wr_en`` with ``wf_wr_set`` = X and
  ``wf_wr_bank[k]``, so ce is high only on an access;
- ``win_xk_we`` is the write term alone;
- ``win_xk_addr`` is ``wf_wr_addrk`` while the window fetch writes set X, and the read address
  otherwise;
- ``win_xk_wd`` is ``wf_wr_datak``.

Writes are applied in the cycle they arrive. The set written is never the set read, and an
assertion reports a read and a write of one set in one cycle.

Stopped search
~~~~~~~~~~~~~~

``frm_abort`` is a pulse from the frame sequencer in the cycle after the next frame start cut the
frame short (section 7.4). It closes the frame, so no block starts in that cycle or after it. The
blocks already started complete as usual, with their reads, ``sad_win_free``, ``sad_row_done``
when a row's last block is among them, and their vector writes, which the estimator drops.

``sad_idle`` is high while no frame is open and no started block's vector is unwritten. The frame
sequencer waits for it (and for the window fetch) and then gives ``frm_flush``, at which the unit
empties its queue of waiting windows. The next ``frm_start`` follows in the cycle after at the
earliest. ``sad_frame_done`` is not given for a stopped frame. Assertions report ``frm_abort``
with no frame open and ``frm_flush`` while a block is under way.

Reset
~~~~~

``rst`` (synchronous) ends the frame in progress. The unit forgets its blocks, the windows
announced by ``wf_win_ready`` and the queue row it was using. It clears the read sequencer, the
valid bits of the pipeline, the merge's scan, its final and output registers (a vector not yet
written is lost) and the count of unwritten vectors. From the first clock edge with ``rst`` high
the unit makes no read of a bank or of the queue, no vector write and no handshake pulse until a
frame has started, while the window fetch's writes pass to the banks as they arrive. After
``rst`` the unit waits for ``frm_start``, which it takes in the first cycle after ``rst`` falls.
Data registers (column pipeline, record fields) are not reset, since they are loaded before use.

Clock gates
~~~~~~~~~~~

The array's clock is gated in four groups. The test enable ``scan_en`` is a port of ``eis_sad``,
``eis_sad_col`` and ``eis_sad_merge``, 0 where a bench leaves it unconnected. No gated bank has a
reset, so no enable needs ``rst``.

==============  =================================  ======  =====================================  ====
gate            banks                              bits    enable                                 step
==============  =================================  ======  =====================================  ====
``u_cg_col``    in each of the N columns:          330     ``busy`` = ``cols_busy`` =             2
(N of them)     ``ref_q``, ``x_q``, ``s_q``,       each    ``b_v | i_v | d_v | q_v``
                ``rs_q``, ``rc_q``, ``rsg_q``;
                ``acc_s``, ``acc_c`` keep their
                own ``acc_en``
``u_cg_pipe``   unit top: ``cur_q``, ``b_rot``,    141     ``a_v | cols_busy``                    2
                ``b_first``, ``b_last``, ``i_*``,
                ``d_*``, ``q_first``, ``q_last``
``u_cg_scan``   merge: ``res_s``, ``res_c``,       450     ``load | sc_act | cq_ok``              1
                ``sc_k``, ``sc_dx``, ``sc_dy``,    (N=12)
                ``sc_blk0``, ``sc_lastgrp``,
                ``best``, ``largest``,
                ``best_dx``, ``best_dy``
``u_cg_res``    merge: ``f_min``, ``f_diff``,      96      ``blk_fin | f_v``                      1
                ``f_dx``, ``f_dy``, ``f_addr``,
                ``f_lastfrm``, ``o_word``,
                ``o_addr``, ``o_lastfrm``
==============  =================================  ======  =====================================  ====

The valid and control bits (``a_v``, ``b_v``, ``i_v``, ``d_v``, ``q_v``, ``acc_done``,
``b_blkend``, ``b_rowend``, ``sc_act``, ``cq_ok``, ``cq_fin``, ``blk_fin``, ``f_v``, ``o_v``),
``b_set`` (the port ``sad_win_set``), the read sequencer's registers and the frame and block
records of the unit top stay on the free clock.

- Columns and stage registers (step 2). A stage loads in every cycle in which valid data may
  enter or leave it. A column's input row enters ``ref_q`` with ``b_v``, moves into ``x_q`` and
  ``s_q`` with ``i_v``, into ``rs_q`` to ``rsg_q`` with ``d_v`` and into the accumulators with
  ``q_v``. The unit top's tags enter the read data stage with ``a_v`` and leave the q stage with
  ``q_v``, so its gate adds ``a_v``. Both enables are ORs of valid bits, one or two gate levels
  from registers. With the gate closed a stage holds its last row, which no valid bit marks and no
  port shows.
- Merge (step 1). Each bank keeps its own load condition under the gate. The best and largest SAD
  load on the compares (``cq_init | cand_lt``, ``cq_init | cand_gt``), which come too late for a
  gate's enable at 800 ps. Their gate therefore opens on the scan's state, from a group's
  ``load`` through the scan (``sc_act``) to its last compare (``cq_ok``). The block result's gate
  opens while a result enters the final register (``blk_fin``) or waits there (``f_v``), which
  covers the output register's load.

Every port is the same as without the gates in every cycle, and no data port is left free.
``make gates-sad-proof`` proves it at N = 12 in three parts (one column, the unit top and the
merge) against the ungated modules (tests/proofs/README.rst, 'The SAD array's clock gates').

Ports
~~~~~

The ports are those of the unit interfaces, section 5, with ``clk`` (``core_clk``), ``rst`` and
``scan_en``. The window bank ports, which the unit interfaces give only as "ce, we, addr, wd for
each bank", are ``win_a0_ce``, ``win_a0_we``, ``win_a0_addr[7:0]``, ``win_a0_wd[63:0]`` and the
read data input ``win_a0_rd[63:0]``, likewise for ``a1`` to ``a3`` and ``b0`` to ``b3``. The
block-queue read data input is ``bq_rd[127:0]``. The stopped search adds the inputs ``frm_abort``
and ``frm_flush`` and the output ``sad_idle``.

Unit bench
~~~~~~~~~~

``tb/unit/sad_tb.sv`` (with ``tb/unit/sad_tb_sram.sv``, file list ``tb/unit/sad_tb.f``) plays the
frame sequencer, block extractor, window fetch and estimator around one ``eis_sad``, with
behavioural SRAMs whose read data are unknown except in the cycle after a read. Its cases, in
``tests/cases/sad/``, are generated by ``model/gen_sad_cases.py`` from ``model/sad.py``: three
frames and nine blocks.

==============================  =============================================================
block                           covers
==============================  =============================================================
textured, exact match           the search itself
flat                            the contrast rule (invalid)
four exact copies               the tie rule
exact match at dx = dy = 64     the last, partial group and window row 79
noisy match                     the best of inexact candidates
edge match at dx = 0            the edge flag
two low-contrast blocks         the contrast rule, one of them meeting ``est_contrast_min``
                                exactly
==============================  =============================================================

Every vector word and address is compared with the model's. The bench also checks:

- ``sad_frame_done`` in the cycle after the frame's last write and at no other time;
- reads only from a window set that holds a ready window, and from the queue only while a row is
  ready;
- the closest spacing of ``sad_win_free`` pulses equal to 65 x ceil(65/N) x 16 cycles
  (``FIGURE sad_block_cycles``);
- the shortest time from a block's ``sad_win_free`` to its vector write equal to N + 8 cycles
  (``FIGURE sad_tail_cycles``);
- a watchdog.

Stimulus:

- window words written 1 to 4 a cycle with random gaps;
- ``est_busy`` in random bursts, and once for 3 block times plus 1,000 cycles, so that two block
  results wait and the next block waits to start;
- ``blkx_row_ready`` high for a random time after ``sad_row_done``, which in frame 2 (one row,
  with the same index as frame 1's row) overlaps its frame start;
- the window of each row's second block arriving in the cycle in which the row's first block
  takes its window;
- before the cases, a 2 x 1 frame with both windows waiting, cut off by a reset in the middle of
  its first block. The first case frame starts in the first cycle after that reset.

The bench runs in the four-state simulator from ``tb/unit/sad_tb.f`` with top ``sad_tb`` and seed
5, at the default ``SAD_COLS`` and at 6, and in Verilator at 8 and 12, from the repository root.
Each run adds ``rtl/eis_clk_gate.v`` and the bench's copy of the kit's clock-gate model
(``build/bench/models/ICGx1_ASAP7_75t_L.v``, written by ``make bench``) to the file list::

    verilator --binary --timing --top-module sad_tb -GSAD_COLS=8 -Mdir build/sad/vl8 -f tb/unit/sad_tb.f \
      rtl/eis_clk_gate.v build/bench/models/ICGx1_ASAP7_75t_L.v
    build/sad/vl8/Vsad_tb

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. The bench fails on each of these changes of
the RTL (four-state simulator, seed 3, N = 8 unless noted):

- tie rule ``<=`` in place of ``<``;
- contrast ``>`` in place of ``>=``;
- no re-arming rule on ``blkx_row_ready``;
- three unwritten vectors allowed in place of two (with the merge's overflow assertion);
- edge flag without dy = 64;
- one sign left out of the accumulation;
- the window queue losing the new entry when a window arrives in the cycle a block takes one;
- the aligner without the dx0 mod 8 rotation, at N = 6 (it passes at N = 8, where dx0 mod 8 is
  always 0);
- at N = 12 in Verilator, each bad case of the gates' proofs: a column gate opened a cycle late,
  the top's stage gate without ``a_v``, the scan gate without the group's load.

With registers starting at 0 (a setting of the simulator under which the unchanged bench passes),
the reset in mid-traffic fails on each of: the window queue count without reset, the count of
unwritten vectors without reset (the frame-start assertion), and the read sequencer's active bit
without reset.
