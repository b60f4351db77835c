14.2 SAD array (``u_sad``, module ``eis_sad``)
----------------------------------------------

The SAD array searches each block of the frame's grid over all 65 x 65 candidate
positions of its 80 x 80 reference window and writes one vector word a block to the
vector table ``u_vec``. It drives the ports of the eight window banks, reads the block
queue ``u_blkq`` and takes its handshakes from the block extractor, the window fetch,
the frame sequencer and the estimator (section 5 of the unit interfaces).

Files: ``rtl/eis_sad.v`` (unit top: frame and block sequencing, handshakes, bank ports,
tag pipeline), ``rtl/eis_sad_seq.v`` (read sequencer), ``rtl/eis_sad_align.v`` (set
select and aligner), ``rtl/eis_sad_col.v`` (one candidate column), ``rtl/eis_sad_merge.v``
(best-match merge and vector output). Reference model: ``model/sad.py``.

Parameter
~~~~~~~~~

``SAD_COLS`` (N), default 8; the unit works for N = 6, 7, 8, 9, 10 and 12. N = 11 is
excluded because the aligner needs ``(dx0 mod 8) + 16 + N - 1 <= 32`` for every group
start dx0, which fails for N = 11 at dx0 = 55. An assertion reports any other value.

Record fields latched at ``frm_start``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``frm_start`` the unit latches three fields of the next-frame record and holds them
until the next ``frm_start``:

- ``rec_grid_cols`` (kept as columns - 1, 4 bits; 16 columns are 15),
- ``rec_grid_rows`` (kept as rows - 1),
- ``rec_est_contrast_min``.

No other record field is used. The frame tag is not used.

Candidate order and groups
~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidate (dx, dy), dx, dy = 0..64, compares the 16 x 16 block with window rows
dy .. dy + 15 and window columns dx .. dx + 15; its vector is (dx - 32, dy - 32).

The candidates are taken in groups of N horizontal offsets: dx0 = 0, N, 2N, ... up to
the largest multiple of N not above 64, for dy = 0 .. 64, dx0 in the inner loop. A group
takes 16 cycles, one reference row j = 0..15 a cycle. The last group of each dy is
partial: its columns with dx > 64 are computed from bytes beyond the window row and
are ignored by the merge. A block therefore takes 65 x ceil(65/N) x 16 read cycles:

===  ==============  ======================
N    groups per dy   read cycles per block
===  ==============  ======================
6    11              11,440
7    10              10,400
8    9               9,360
9    8               8,320
10   7               7,280
12   6               6,240
===  ==============  ======================

The unit bench measured the closest spacing of ``sad_win_free`` pulses, which equals the
read cycles per block when blocks follow each other, at each of these N
(``FIGURE sad_block_cycles``, runs of ``tb/unit/sad_tb.sv`` in Verilator at N = 6, 7, 8, 9,
10 and 12).

The fill around the read cycles of a block: its first read comes three cycles after the
start decision (section "Handshakes"), and its vector is written N + 8 cycles after the
cycle that follows its last read, when ``est_busy`` is low. Blocks whose rows and windows
are ready follow each other without a gap, so the fill of one block overlaps the reads of
the next. For a block alone the vector write comes 65 x ceil(65/N) x 16 + N + 11 cycles
after the cycle of the decision (9,379 at N = 8).

Within a group the merge takes the columns in increasing dx, so the array sees the
candidates in the order (dy, dx) for every N.

Window banks and the read of one row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window word i = 10 r + w holds pixels 8 w .. 8 w + 7 of window row r (pixel k in bits
8k+7:8k) and sits in bank i mod 4 of the set at address i div 4 (section 5.2 of the
unit interfaces; 200 words a bank).

For reference row j of group (dy, dx0) the array reads the four words
i = base .. base + 3 with base = 10 (dy + j) + dx0 div 8: 32 contiguous bytes from an
8-byte boundary. Bank b holds word base + ((b - base) mod 4), at address
``base div 4`` when ``b >= base mod 4`` and ``base div 4 + 1`` otherwise. Where
dx0 div 8 + 3 > 9 the last words lie in the next window row (or, for row 79, at address
200, which holds no window word); only ignored columns use those bytes.

``base`` is kept by the read sequencer as a register and stepped by additions of 10 (next
row), of dx0 div 8 to 10 dy (next group) and of 10 (next dy); the four bank addresses are
registered from it (access stage A), so the macro address pins are driven from
registers through the write/read select alone.

Aligner
~~~~~~~

The four words of the searched set, as bytes 0..31 of the concatenation
``{rd3, rd2, rd1, rd0}``, are rotated so that output byte p (p = 0 .. 16 + N - 2) is byte
``(rot + p) mod 32``, with ``rot = 8 (base mod 4) + (dx0 mod 8)``; output byte p is then
window byte dx0 + p of row dy + j. The path from the macro clock to the column input
registers is: macro read data, a two-input set select (A or B, from a register), the
five-level byte rotator, the fan-out to the columns, and the column input register.
Column c registers output bytes c .. c + 15.

Column pipeline
~~~~~~~~~~~~~~~

All columns work in step. The current block row comes from the block queue (address
16 x grid column + j, read in stage A) into one current-row register that all the
columns read, in the same cycle as the column input registers are loaded.

===========  =====================================================================
stage        function (column c, byte k = 0..15)
===========  =====================================================================
A            bank and block-queue addresses on the macro pins
B            read data -> set select -> aligner -> column input registers;
             block-queue data -> current-row register
C1           d = ref - cur (9 bits); registers x = d[7:0] xor sign and the sign s,
             so that abs(d) = x + s
C2           carry-save tree: the 16 values x and signs 0..13 reduced by six levels
             of full adders to two 12-bit words (each sign enters at bit 0 of a
             shifted carry word)
C3           carry-save accumulation: two levels of full adders take the two
             accumulator words (cleared on row 0), the two row words and signs 14
             and 15; 16-bit words, sums modulo 2^16
===========  =====================================================================

No column stage has a carry chain: C1 holds an 8-bit subtraction, C2 six full-adder
levels and C3 two. Every word of the tree is at most the row's SAD (at most 4,080), so 12
bits hold it; the block SAD is at most 65,280, so the modulo-2^16 sum of the two
accumulator words is exact. The tags valid, first row and last row travel with each row
through registers of the unit top.

Merge and tie rule
~~~~~~~~~~~~~~~~~~

One cycle after a group's last row is accumulated, the N pairs of accumulator words are
copied into a shift register and taken one a cycle, column 0 first. The scan stage adds
the pair (one 16-bit adder for all columns) into the candidate register; the compare
stage then updates the block result:

- the first candidate of a block (dy = 0, dx = 0) sets the best SAD, its (dx, dy) and the
  largest SAD;
- a later candidate replaces the best only with a strictly smaller SAD, so a tie keeps
  the candidate that comes first in the order (dy, dx);
- a later candidate replaces the largest SAD only with a strictly larger one;
- a candidate with dx > 64 is skipped.

The scan of a group takes N cycles, less than the 16 cycles between groups.

Vector word, contrast rule and edge flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last candidate of a block the result moves to the final register, which holds
``largest - best``, and from there to the output register, which holds the vector word of
section 5.3 of the unit interfaces:

- ``valid`` (bit 31) = ``largest - best >= est_contrast_min``: a uniform scene, whose
  candidates all have nearly the same SAD, gives ``valid = 0`` instead of a full-range
  vector;
- ``dx`` (bits 30:24) = best dx - 32 and ``dy`` (bits 23:17) = best dy - 32, two's
  complement;
- ``min_sad`` (bits 16:1) = best SAD;
- ``edge`` (bit 0) = best dx or dy is 0 or 64 (a vector component of -32 or 32).

The address is 16 x grid row + grid column of the block.

Handshakes
~~~~~~~~~~

Frame. ``frm_start`` starts a frame: the unit latches the record fields above and starts
the blocks of the grid in search order, grid row by grid row, column by column. After
the write of the frame's last vector, ``sad_frame_done`` is high for one cycle, in the
cycle after that write. ``frm_start`` is expected only after the previous frame's
``sad_frame_done`` (an assertion reports an earlier one).

Block start. A block starts when all of these hold: the frame has blocks left, its grid
row is in the queue (below), a window is waiting (below), at most one earlier block's
vector is still unwritten, and the read sequencer is idle or one step before the last
step of the running block. The decision registers the block's set and position; the read
sequencer starts one cycle later, so the first read of a block is three cycles after the
decision, and a block started in the last-but-one step of the running block follows it
without a gap.

Block queue. ``blkx_row_ready`` with ``blkx_row_idx`` equal to the grid row of the next
block lets the unit start that row's blocks (the comparison is registered, one cycle).
The unit reads the queue (``sad_bq_re``, ``sad_bq_addr``) only in the read cycles of the
row's blocks. ``sad_row_done`` is high for one cycle in the cycle after the last queue
read of the row (the cycle of its read data); the extractor may write the queue from that
cycle on. After ``sad_row_done`` the unit takes ``blkx_row_ready`` again only once it has
been low, or once ``blkx_row_idx`` differs from the row just done, so that a ready level
still shown for the old row (for instance with a one-row grid, whose next frame's row has
the same index) does not start a block on old data.

Window sets. Each ``wf_win_ready`` pulse enters ``wf_win_set`` into a two-entry queue;
each block start takes the oldest entry as the set it searches. At most two windows wait
(an assertion reports a third). ``sad_win_free`` with ``sad_win_set`` is high for one
cycle in the cycle after the block's last read of that set (the cycle of its read data);
the window fetch may write the set from that cycle on. ``sad_win_set`` has a meaning only
with ``sad_win_free``.

Stopped search. ``frm_abort`` (a pulse from the frame sequencer, the cycle after the next
frame start cut the frame short; specification, section 7.4) closes the frame: no block
starts in that cycle or after it. The blocks already started complete as usual: their reads,
``sad_win_free``, ``sad_row_done`` when a row's last block is among them, and their vector
writes (which the estimator drops). ``sad_idle`` is high while no frame is open and no started
block's vector is unwritten; the frame sequencer waits for it (and for the window fetch) and
then gives ``frm_flush``, at which the unit empties its queue of waiting windows. The next
``frm_start`` follows in the cycle after at the earliest; ``sad_frame_done`` is not given for
a stopped frame. Assertions report ``frm_abort`` with no frame open and ``frm_flush`` while a
block is under way.

Window bank ports. For each set X in {A, B} and bank k:

- ``win_xk_ce`` = read of set X in this cycle, or ``wf_wr_en`` with ``wf_wr_set`` = X and
  ``wf_wr_bank[k]``; ce is high only on an access;
- ``win_xk_we`` = the write term alone;
- ``win_xk_addr`` = ``wf_wr_addrk`` while the window fetch writes set X, else the read
  address;
- ``win_xk_wd`` = ``wf_wr_datak``.

Writes are applied in the cycle they arrive. The set written is never the set read; an
assertion reports a read and a write of one set in one cycle.

Vector table. ``sad_vec_we`` = output register full and ``est_busy`` low, in the same
cycle (combinational from ``est_busy``), with ``sad_vec_addr`` and ``sad_vec_wd``. While
``est_busy`` is high the word waits. A finished block whose output register is full waits
in the final register; a new block starts only while at most one started block's vector
is unwritten, so no result is lost however long ``est_busy`` stays high. The vector is
written N + 8 cycles after the block's ``sad_win_free`` when ``est_busy`` is low
(``FIGURE sad_tail_cycles`` of the unit bench: 14, 15, 16, 17, 18 and 20 at N = 6, 7, 8,
9, 10 and 12).

Reset
~~~~~

``rst`` (synchronous) ends the frame in progress: the unit forgets its blocks, the
windows announced by ``wf_win_ready`` and the queue row it was using; it clears the read
sequencer, the valid bits of the pipeline, the merge's scan and its final and output
registers (a vector not yet written is lost) and the count of unwritten vectors. From the
first clock edge with ``rst`` high, the unit makes no read of a bank or of the queue, no
vector write and no handshake pulse until a frame has started; the window fetch's writes
pass to the banks as they arrive. After ``rst`` the unit waits for ``frm_start``, which it
takes in the first cycle after ``rst`` falls. Data registers (column pipeline, record
fields) are not reset; they are loaded before use.

Clock gates
~~~~~~~~~~~

Release 1.2 gates the array's clock in four groups, each an ``eis_clk_gate`` (test enable
``scan_en``, a port of ``eis_sad``, ``eis_sad_col`` and ``eis_sad_merge`` that is 0 where a bench
leaves it unconnected). No gated bank has a reset, so no enable needs ``rst``; the valid and
control bits (``a_v``, ``b_v``, ``i_v``, ``d_v``, ``q_v``, ``acc_done``, ``b_blkend``,
``b_rowend``, ``sc_act``, ``cq_ok``, ``cq_fin``, ``blk_fin``, ``f_v``, ``o_v``) and ``b_set``
(the port ``sad_win_set``) stay on the free clock, and so do the read sequencer's registers and
the frame and block records of the unit top.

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

Step 2 (the columns and the unit top's stage registers, free-running in release 1.1): a stage
loads in every cycle in which valid data may enter it or leave it. A column's input row enters
``ref_q`` with ``b_v``, leaves it into ``x_q`` and ``s_q`` with ``i_v``, then into ``rs_q`` to
``rsg_q`` with ``d_v`` and into the accumulators with ``q_v``, so the column's gate is open in
the cycles of ``b_v``, ``i_v``, ``d_v`` and ``q_v``; the unit top's tags enter the read data
stage with ``a_v`` and leave the q stage with ``q_v``, so its gate adds ``a_v``. Both enables are
ORs of valid bits (registers): one or two gate levels. With the gate closed a stage holds its
last row where release 1.1 would load one that no valid bit marks, which no port shows.

Step 1 (the merge): each bank keeps its own load condition under the gate. The best and largest
SAD load on the smaller-SAD and larger-SAD compares (``cq_init | cand_lt``, ``cq_init |
cand_gt``), which come too late for a gate's enable at 800 ps; their gate opens instead on the
scan's state, from a group's ``load`` through the scan (``sc_act``) to its last compare
(``cq_ok``), and the compares stay the banks' own conditions. The block result's gate opens while
a result enters the final register (``blk_fin``) or waits there (``f_v``), which covers the
output register's load (``f_v`` and the register free).

Every port is equal to release 1.1's in every cycle (no data port is left free):
``make gates-sad-proof`` proves it at N = 12 in three parts, one column, the unit top and the
merge, against release 1.1's modules (tests/proofs/README.rst, 'The SAD array's clock gates').

Measured open duty (``make power-duty`` on commit 3f2f0e4, run ``gates-sad 3f2f0e4``, the
workload run of the top-level bench, 261,467 edges of ``core_clk`` at level ``eis``; the same
counts at ``eis_1250``): each ``u_cg_col`` 0.859 (224,676 edges; columns 0 and 11 counted),
``u_cg_pipe`` 0.859 (224,688), ``u_cg_scan`` 0.743 (194,220), ``u_cg_res`` 0.0003 (72). The
read sequencer's ``act`` is high in 224,640. Each enable is seen both high and low.

Ports
~~~~~

The ports are those of section 5 of the unit interfaces, with ``clk`` (``core_clk``) and
``rst``. The window bank ports, which the unit interfaces give only as "ce, we, addr, wd for
each bank", are named ``win_a0_ce``, ``win_a0_we``, ``win_a0_addr[7:0]``,
``win_a0_wd[63:0]`` and the read data input ``win_a0_rd[63:0]``, likewise for ``a1`` to
``a3`` and ``b0`` to ``b3``. The block-queue read data input is ``bq_rd[127:0]``. The stopped
search adds the inputs ``frm_abort`` and ``frm_flush`` and the output ``sad_idle``.

Synthesis
~~~~~~~~~

``eis_sad`` was synthesized alone (default effort, eight threads) on
the ASAP7 LVT SS libraries (AO, INVBUF, OA, SEQ, SIMPLE), a clock of 888 ps with 25 ps of
uncertainty, 260 ps of input delay on the window and block-queue read data, 200 ps on the
other inputs and 300 ps of output delay (the constraint file is a build-folder file; at the
top the port budgets are those of the limits):

===  ======  =========  =========================================================
N    cells   registers  latest path (synthesis report)
===  ======  =========  =========================================================
6    8,624   2,082      ``b_rot`` to a column input register (aligner)
7    9,893   2,327      ``b_rot`` to a column input register (aligner)
8    10,000  2,556      ``acc_done`` to the merge's scan position ``sc_dx``
9    11,763  2,808      ``b_rot`` to a column input register (aligner)
10   12,484  3,046      merge ``best`` to ``f_diff``
12   13,957  3,524      ``q_first`` to a column accumulator
===  ======  =========  =========================================================

Each met 888 ps by the layout estimate of synthesis. Synthesis joins the column input registers
that hold the same aligned byte (column c byte k and column c + 1 byte k - 1): the N = 8
netlist has 184 flip-flops for them (16 + N - 1 bytes) instead of 16 N bytes. At N = 8 it
also finds ``dx0 mod 8`` constant (0), and the aligner becomes a four-way word rotation.
The estimate of section 3.1 is 18,000 cells at N = 8.

Unit bench
~~~~~~~~~~

``tb/unit/sad_tb.sv`` (with ``tb/unit/sad_tb_sram.sv``, file list ``tb/unit/sad_tb.f``)
plays the frame sequencer, block extractor, window fetch and estimator around one
``eis_sad``, with behavioural SRAMs whose read data are unknown except in the cycle after a
read. Its cases, in ``tests/cases/sad/``, are generated by ``model/gen_sad_cases.py`` from
``model/sad.py``: three frames and nine blocks, among them a textured block with an
exact match, a flat block (contrast rule: invalid), a tie between four exact copies, an
exact match at dx = dy = 64 (last, partial group; window row 79), a noisy match, an edge
match at dx = 0, and two low-contrast blocks of which one meets ``est_contrast_min``
exactly. Every vector word and address (16 x grid row + grid column) is compared with the
model's, and the bench checks the handshakes: ``sad_frame_done`` in the cycle after the frame's
last write and at no other time; reads only from a window set that holds a ready window and from
the queue only while a row is ready; the closest spacing of ``sad_win_free`` pulses equal to
65 x ceil(65/N) x 16 cycles; the shortest time from a block's ``sad_win_free`` to its vector
write equal to N + 8 cycles; and a watchdog. Its stimulus: window words written 1 to 4 a cycle
with random gaps; ``est_busy`` in random bursts and once for 3 block times plus 1,000 cycles (two
block results then wait and the next block waits to start); ``blkx_row_ready`` high for a random
time after ``sad_row_done``, which in frame 2 (one row, same index as frame 1's row) overlaps its
frame start; the window of each row's second block arriving in the cycle in which the row's first
block takes its window. Before the cases, a 2 x 1 frame with both
windows waiting is cut off by a reset in the middle of its first block; the first case
frame starts in the first cycle after that reset. The bench runs in the four-state simulator from
``tb/unit/sad_tb.f`` with top ``sad_tb`` and seed 5, at the default ``SAD_COLS`` and with
``SAD_COLS`` set to 6, and in Verilator, from the repository root. Since release 1.2 the unit
holds clock gates, so both runs add ``rtl/eis_clk_gate.v`` and the bench's copy of the kit's
clock gate model (``build/bench/models/ICGx1_ASAP7_75t_L.v``, written by ``make bench``) to the
file list::

    verilator --binary --timing --top-module sad_tb -GSAD_COLS=8 -Mdir build/sad/vl8 -f tb/unit/sad_tb.f \
      rtl/eis_clk_gate.v build/bench/models/ICGx1_ASAP7_75t_L.v
    build/sad/vl8/Vsad_tb

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. The bench passed at N = 6, 7, 8, 9, 10
and 12 in Verilator, at N = 6 and 8 in the four-state simulator, and there on the netlists of the
synthesis above at N = 6, 7, 8 and 12 (kit cell models, ``-nospecify``). With the clock gates
(commit 54b02b6) it passed at N = 8 and 12 in Verilator and at N = 8 and 6 in the four-state
simulator (seed 5), with the same figures as release 1.1's RTL in the same runs
(``sad_block_cycles``, ``sad_tail_cycles``, ``sad_bench_cycles``); at N = 12 in Verilator it
failed on each bad case of the gates' proofs (a column gate opened a cycle late: 1 mismatch; the
top's stage gate without ``a_v``: 7; the scan gate without the group's load: 3).

The bench was run to fail once on each of these changes of the RTL (a copy in the build
folder), in the four-state simulator at seed 3: tie rule ``<=`` in place of ``<`` (2 mismatches), contrast
``>`` in place of ``>=`` (1), no re-arming rule on ``blkx_row_ready`` (110), three
unwritten vectors allowed in place of two (10, with the merge's overflow assertion), edge
flag without dy = 64 (1), one sign left out of the accumulation (5), the window queue
losing the new entry when a window arrives in the cycle a block takes one (38,172), at
N = 8; the aligner without the dx0 mod 8 rotation at N = 6 (6). The last change passes
at N = 8, where dx0 mod 8 is always 0. With registers starting at 0 (a
setting of the simulator, under which the unchanged bench passes), the reset in mid-traffic was
seen to fail on each of: the window queue count without reset (2,249 mismatches), the
count of unwritten vectors without reset (the frame-start assertion), and the read
sequencer's active bit without reset (59,186).
