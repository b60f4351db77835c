14.3 Path estimator (``u_est``)
-------------------------------

The path estimator ``u_est`` (module ``eis_est``, files ``rtl/eis_est*.v``) turns the frame's
motion vectors into the warp of that frame. It adds each vector to the normal-equation sums as
the SAD array writes it. After the frame's last vector it solves the least-squares affine fit,
drops outlier blocks in one pass over the vector table and refits once. It then converts the
motion to full-resolution units, filters the camera path, clamps the correction and delivers A to
F to the resampler's pending slot.

Everything below is integer arithmetic. ``>>>`` is an arithmetic (floor) shift, ``/`` a division
that truncates toward zero, and ``Q.n`` a two's complement integer that counts units of 2^-n. The
bit-exact reference is ``model/est.py`` (class ``Estimator``).

14.3.1 Interface
~~~~~~~~~~~~~~~~

The ports are those of the unit interfaces, sections 4, 5.3 and 5.4, with these in addition:

========================  =====  ===========================================================
port                      dir    meaning
========================  =====  ===========================================================
``rec_*``, ``frm_tag``    in     the record fields below, valid with ``frm_start``
``est_inliers[7:0]``      out    inliers of the last estimate (blocks kept by the refit)
``est_valid_cnt[7:0]``    out    used vectors of the last estimate (valid and not edge)
``scan_en``               in     test enable of the clock gates
========================  =====  ===========================================================

``u_regs`` takes ``est_ident``, ``est_a`` to ``est_f``, ``est_inliers`` and ``est_valid_cnt``
(``EST_INLIERS``, ``STATUS.EST_IDENT``, ``EST_A`` to ``EST_F``). Every output except
``est_busy`` and the table read port is valid only in the ``est_done`` cycle. ``u_rsmp`` and
``u_regs`` latch them there, and between two pulses they may change.

The *search record* is latched at ``frm_start``: ``grid_cols``, ``grid_rows``, ``grid_px``,
``grid_py``, ``est_sad_max``, ``est_resid_max``, ``est_min_inliers``, ``kf_q_t``, ``kf_r_t``,
``kf_q_l``, ``kf_r_l``, ``clamp_lin``, ``src_w``, ``src_h``, ``out_tx``, ``out_ty``,
``src_y_base``, ``src_c_base``, ``src_y_stride``, ``src_c_stride`` and the tag. At
``sad_frame_done`` it is copied into the *estimate record*, which the estimate uses and whose
pass-along fields leave with ``est_done``. ``frm_start`` of the next frame may therefore come at
any time after ``sad_frame_done``, also while the estimate runs.

Formats that the unit interfaces leave to this section:

==================  ==========================================================================
field               format
==================  ==========================================================================
``kf_q_l``          process noise of each linear term per frame: unsigned, one unit is
                    2^-32 (the variance of a Q.16 ratio). Only the ratio to ``kf_r_l`` and to
                    the filter's variance matters (section 14.3.8).
``kf_r_l``          measurement noise of each linear term, the same units
``clamp_lin``       largest magnitude of each linear correction term: unsigned Q0.16
                    (0x0400 = 1/64, about 0.9 degree of roll or 1.6% of zoom)
==================  ==========================================================================

``est_busy`` is high from the cycle after ``sad_frame_done`` through the ``est_done`` cycle.
While it is high the SAD array writes nothing (unit interfaces, section 5.3) and the estimator
owns the table's port. A vector of the next frame can only follow that frame's ``frm_start``,
which comes after ``sad_frame_done``.

14.3.2 Normal-equation sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write ``sad_vec_we`` with word ``w`` at address ``a`` is *used* when ``w[31]`` (valid) is 1,
``w[0]`` (edge) is 0, column ``c = a[3:0] <= grid_cols - 1`` and row ``r = a[7:4] <=
grid_rows - 1``. Its grid coordinates are ``gx = 2c - (grid_cols - 1)`` and ``gy = 2r -
(grid_rows - 1)`` (-15..15 and -11..11: one unit is half a grid pitch, the origin is the centre
of the grid, which is taken to be the centre of the frame), its displacement ``u = dx = w[30:24]``,
``v = dy = w[23:17]`` (quarter-scale pixels, two's complement). Each used vector adds to twelve
sums (a drop subtracts, section 14.3.6):

=========  ====================  ======  ==================================================
sum        term                  bits    bound over the 16 x 12 grid
=========  ====================  ======  ==================================================
n          1                     9 u     192
sx, sy     gx, gy                12 s    1,536; 1,152
sxx        gx^2                  16 s    16,320
sxy        gx gy                 16 s    9,216
syy        gy^2                  16 s    9,152
su, sv     u, v                  14 s    5,952
sxu, sxv   gx u, gx v            18 s    47,616
syu, syv   gy u, gy v            18 s    35,712
=========  ====================  ======  ==================================================

The sums are exact, since no bound is reached. They are cleared

- by the core reset;
- at ``frm_flush`` while no estimate runs, the end of a stopped search. The vectors of a cut
  frame are dropped, no estimate is made of it, and the camera path is unchanged;
- at the end of each estimate (the end of the ``est_done`` cycle).

The accumulator takes one vector a cycle in two stages (grid coordinates, with the factors
negated for a subtraction, then products and sums), so a write needs no hold.

14.3.3 Solve
~~~~~~~~~~~~

The fit is ``u = p0 + p1 gx + p2 gy`` and ``v = q0 + q1 gx + q2 gy``. With the symmetric
matrix ``M = [[n, sx, sy], [sx, sxx, sxy], [sy, sxy, syy]]`` its adjugate has the cofactors

- ``c00 = sxx syy - sxy sxy``, ``c01 = sxy sy - sx syy``, ``c02 = sx sxy - sxx sy``
- ``c11 = n syy - sy sy``, ``c12 = sx sy - n sxy``, ``c22 = n sxx - sx sx``

(each below 2^28 in magnitude, kept in 32-bit words), the determinant
``det = n c00 + sx c01 + sy c02`` (below 2^35) and the numerators

- ``Nx0 = c00 su + c01 sxu + c02 syu``, ``Nx1 = c01 su + c11 sxu + c12 syu``,
  ``Nx2 = c02 su + c12 sxu + c22 syu``, and ``Ny0..Ny2`` the same with sv, sxv, syv

(below 2^42, held in the 44-bit accumulator). Then ``pj = div(Nxj, det, 20)`` and
``qj = div(Nyj, det, 20)`` (section 14.3.4): Q.20 quarter-scale pixels, and Q.20 quarter-scale
pixels per grid unit for the slopes.

A solve *fails* when ``n < est_min_inliers`` (checked before any product) or when any of the six
divisions overflows. The integer determinant is exact, so blocks in one row or one column give
``det = 0``, and ``M`` is a Gram matrix, so ``det`` is never negative. A singular system
therefore makes every division overflow. A failed solve gives identity motion for the frame
(section 14.3.7).

14.3.4 Divider
~~~~~~~~~~~~~~

``div(N, D, S)`` with ``S`` one of 3, 16 and 20: ``T = |N| 2^S``; when ``D <= 0`` or
``floor(T / 2^26) >= D`` the result is 0 with *overflow*; otherwise
``q = floor(T / D)`` (26 bits at most) and the result is ``q`` with the sign of ``N``.
``|N|`` is below 2^43. The divider is restoring, one quotient bit a cycle, 28 cycles in all. The
start cycle takes ``T``, with ``floor(T / 2^26)`` into the 40-bit partial remainder and the low 26
bits into a shift register that the quotient bits then fill. One cycle compares the remainder
with ``D``, and 26 steps follow. The divisor register (40 bits) is loaded separately and kept for
several divisions.

14.3.5 Multiplier and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every product in this section is ``mulsh(x, y, sh) = (x y) >>> sh`` with ``x`` a signed 32-bit
and ``y`` a signed 18-bit operand and ``sh`` one of 0, 1, 5 and 16. The program keeps ``y`` within
18 bits (sums, grid counts, gains, small constants, ``Wo - 1``).

The unit has one multiplier. Its operands are the sequencer's operand registers, which hold in
the issue cycle and the next. An instruction takes at least two cycles, so products are issued
at most every second cycle.

1. One 32 x 10 array takes ``x`` times the low 9 bits of ``y`` (unsigned) in the issue cycle,
   into a register.
2. The array takes ``x`` times the high 9 bits (signed), into a register.
3. The two are added into the 50-bit product register, and the last stage's controls are
   registered already decoded (the shift as a one-hot code, load and subtract as flags).
4. The product is shifted and loaded into the 44-bit accumulator ``acc`` (``acc = p``), added to
   it or subtracted from it. ``acc`` holds the result at the end of this fourth cycle.

Sums of products in this section are exact in ``acc``. A value written to a 32-bit word is
``acc`` modulo 2^32 (two's complement), which the bounds above keep exact.

14.3.6 Residual pass and refit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a first solve that does not fail, the unit reads every grid entry ``16 r + c`` once, one a
cycle (``est_vec_re``, ``est_vec_addr``; the word ``vec_rd`` in the next cycle), row by row, even
rows from column 0 up, odd rows from column grid_cols - 1 down, so that the prediction moves by
one step between any two entries. The fitted displacement of entry (r, c), Q.20 quarter-scale
pixels, is ``px(r, c) = bx + 2c p1 + 2r p2`` with ``bx = p0 - ((grid_cols - 1) p1 + (grid_rows -
1) p2)`` (32-bit words), exact and below 2^31 in magnitude, and likewise ``py`` with q. The unit steps
it (adds or subtracts 2 p1, or adds 2 p2 at a row end) in the cycle in which the entry's word
arrives, two cycles behind the address.

The residual is ``max(|u 2^20 - px|, |v 2^20 - py|)``. A *used* entry (valid and not edge) is
dropped when its residual exceeds ``est_resid_max << 16`` (Q8.4 to Q.20) or its minimum SAD
``w[16:1]`` exceeds ``est_sad_max``. A dropped entry is subtracted from the sums through the
same accumulator. In hardware the comparison is made in whole quarter-scale pixels:
``u > floor((px + thr) / 2^20)`` or ``u < ceil((px - thr) / 2^20)``, which is the same test.

Then the solve runs again on the remaining sums (the refit), with the same failure rules. There
is no second pass. ``est_inliers`` is ``n`` at the end, and ``est_valid_cnt`` is ``n`` before the
pass (the used vectors). When the first solve fails there is no pass and both are ``n``.

14.3.7 Frame motion
~~~~~~~~~~~~~~~~~~~

After a refit that does not fail, the frame's motion in full-resolution units is

- ``mc = p0``, ``mf = q0``: Q.18 full-resolution pixels (Q.20 quarter-scale pixels times 4);
- ``ma = div(p1, grid_px, 3)``, ``mb = div(p2, grid_py, 3)``, ``md = div(q1, grid_px, 3)``,
  ``me = div(q2, grid_py, 3)``: Q.22 ratios (one grid unit is 2 grid_px full-resolution
  pixels, so a slope is 2 p1 / grid_px, and 2 2^22 / 2^20 = 2^3).

If one of these divisions overflows (``grid_px`` or ``grid_py`` is 0), or any solve failed, the
motion is identity: all six are 0, and ``est_ident`` is 1 for the frame. The motion maps a
position of this frame to the previous one: content at p here was at p + m(p) there.

14.3.8 Path filter
~~~~~~~~~~~~~~~~~~

The camera path is the sum of the frames' motions, one path value per parameter. Each is filtered
by a scalar Kalman filter with a constant-position model, and the correction of the frame is the
filtered path less the raw path. The unit keeps, per parameter, the difference
``e = (filtered path) - (raw path)`` (the correction: Q.18 pixels for c and f, Q.22 for a, b, d,
e), and for each class (translation t: c, f; linear l: a, b, d, e) the variance ``P`` (Q.8 in
the units of that class's noise fields). With the filter's prediction ``x = path_prev + e`` and
measurement ``z = path_prev + m``, the innovation is ``z - x = m - e``, so the raw path itself
drops out and the 32-bit state stays bounded. Per frame, for each class with its ``q`` and ``r``:

- ``Pm = P + (q << 8)``, ``R = r << 8``, ``K = div(Pm, Pm + R, 16)`` (Q.16; 0 if both are 0),
  ``P = mulsh(R, K, 16)``;

and for each parameter of the class:

- ``i = m - e`` (32-bit), ``e = mulsh(i, K, 16) - i`` (32-bit).

That is, the filtered path moves by ``K i`` toward the measurement, and ``e`` is what is left.
A core reset clears every ``e`` and both ``P``. After the clamp (section 14.3.9) ``e`` holds the
clamped value, so the filtered path never leaves the crop margin and follows a pan with a
bounded lag.

14.3.9 Clamp and warp
~~~~~~~~~~~~~~~~~~~~~

With ``L = clamp_lin << 6`` (Q.22), ``Wo1 = 64 out_tx - 1``, ``Ho1 = 16 out_ty - 1``,
``Ws = src_w``, ``Hs = src_h``:

1. Each linear correction is clamped: ``ea, eb, ed, ee`` each to ``[-L, L]``.
2. ``A = 2^22 + ea``, ``B = eb``, ``D = ed``, ``E = 2^22 + ee`` (Q.22).
3. Cache fit (b) of the unit interfaces, section 7, for a 64 x 16 luma tile and its 32 x 8 chroma
   pairs. The spans of the tile's corners are ``sl = mulsh(|A|, 63, 0) + mulsh(|B|, 15, 0)`` and
   ``tl = mulsh(|D|, 63, 0) + mulsh(|E|, 15, 0)`` (luma, x and y), ``sc``, ``tc`` the same with
   31 and 7 (chroma). A box from the floor of the least corner to the floor of the largest plus
   one pixel has at most ``floor(span) + 3`` pixels or rows, and, placed anywhere, covers at most
   ``BL = (((sl >>> 22) + 33) >>> 5) + 1`` beats of 32 luma pixels and
   ``BC = (((sc >>> 22) + 17) >>> 4) + 1`` beats of 16 pairs; its parity-0 banks hold
   ``HL2 = ((tl >>> 22) + 4) >>> 1`` and ``HC2 = ((tc >>> 22) + 4) >>> 1`` rows. The box fits when
   ``BL HL2 + BC HC2 <= 128``, which is ``ceil(HL/2) 2 BL + ceil(HC/2) 2 BC <= 256`` of that section.
4. Crop (a): the half extents of the output frame, Q.18 pixels, rounded up by two units:
   ``hx = mulsh(|A|, Wo1, 5) + mulsh(|B|, Ho1, 5) + 2``,
   ``hy = mulsh(|D|, Wo1, 5) + mulsh(|E|, Ho1, 5) + 2``. The translation correction may lie in
   ``[lox, hix]`` with ``lox = hx - ((Ws - 2) << 17)``, ``hix = ((Ws - 3) << 17) - hx``, and
   likewise ``loy``, ``hiy`` with ``hy`` and ``Hs``. Then every corner of the output frame, and so
   every luma sample of every tile, maps into ``[1/2, Ws - 2] x [1/2, Hs - 2]``, one pixel left
   for the interpolation. Every chroma position of every tile maps into
   ``[0, Ws/2 - 5/4] x [0, Hs/2 - 5/4]``, so that it and its right and lower neighbours lie
   inside the CbCr plane of ``Ws/2`` pairs and ``Hs/2`` rows (below).
5. If the box does not fit, or ``lox > hix`` or ``loy > hiy``, the linear corrections are set to
   0 (``ea = eb = ed = ee = 0``) and steps 2 to 4 are done again, once.
6. ``ec`` is clamped to ``[lox, hix]`` and ``ef`` to ``[loy, hiy]`` (to the upper bound when the
   range is empty: a source less than two pixels wider or taller than the output is a
   configuration fault).
7. The warp (unit interfaces, section 5.4): A, B, D, E as in step 2, and
   ``C = mulsh((Ws - 1) << 16, 32, 0) + mulsh(ec, 16, 0) - mulsh(A, Wo1, 1) - mulsh(B, Ho1, 1)``,
   ``F = mulsh((Hs - 1) << 16, 32, 0) + mulsh(ef, 16, 0) - mulsh(D, Wo1, 1) - mulsh(E, Ho1, 1)``
   (Q.22, 37 bits): the output centre (Wo1/2, Ho1/2) maps to the source centre
   ((Ws - 1)/2, (Hs - 1)/2) plus the correction.

With identity motion on every frame the warp decays to the plain centre crop.

The bounds of step 4 hold for chroma because a chroma pair sits at the centre of its 2 x 2 luma
group. For the luma position ``xs`` of that centre, the pair's chroma position is
``us = (xs - 1/2) / 2``, and likewise ``vs = (ys - 1/2) / 2``. In detail:

- The rounding of ``hx`` by two units makes the least luma position at least 1/2 + 2^-22. The
  group centres lie inside the output frame, so ``xs`` of every chroma pair is at least that
  too, and the exact ``us`` is at least 2^-23. The floors of ``Cc`` and ``Fc`` (section 5.1)
  take at most 5/4 of 2^-22 off a chroma position, so it stays above -2^-22 and its floor is 0
  or more.
- The largest luma position is ``Ws - 2``, so ``us <= Ws/2 - 5/4``, and the pair to its right
  is at most pair ``Ws/2 - 1``, the last of the plane. The floors only lower a position.

The translation always has a range for the sizes that the programming rules allow (ports and
registers, section 4.3: ``Ws >= 64 out_tx + 2 = Wo1 + 3``, and likewise for the height). With
the linear corrections at 0, ``hx = (Wo1 << 17) + 2`` and
``hix - lox = ((2 Ws - 5 - 2 Wo1) << 17) - 4``, which is at least 2^17 - 4 (about half a pixel)
at the smallest such source. Step 5 clears the linear corrections whenever a range is empty, so
after it both ranges are non-empty for every allowed setting.

The box rule of step 3 assumes that the resampler's box of a tile spans from the floor of its
least corner to the floor of its largest corner plus one pixel (unit interfaces, section 7, and
section 14.4). A larger box needs larger pixel counts here.

14.3.10 Sequence and datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``sad_frame_done`` and the last vector's way through the accumulator, a sequencer runs the
program of the sequencer ROM (``eis_est_rom``, 227 words) once.

==================  ===========================================================================
module              contents
==================  ===========================================================================
``eis_est_acc``     the sums (section 14.3.2)
``eis_est_rf``      20 words of 32 bits, one read port and one write port. Words 0 to 5 hold
                    ``ec, ef, ea, eb, ed, ee``, 6 and 7 hold ``P`` of t and l (kept across
                    frames), and 8 to 19 are temporaries (cofactors, quotients, motion, clamp
                    terms). The core reset clears every word.
``eis_est_mul``     the multiplier and accumulator (section 14.3.5)
``eis_est_div``     the divider (section 14.3.4)
``eis_est_pass``    the residual pass (section 14.3.6): address counter, the stepped
                    prediction (its start values ``bx``, ``by`` written by the program),
                    bounds, decision
``eis_est_seq``     program counter, operand registers, the arithmetic unit, branches and four
                    flags (a division overflowed, the pass was made, identity motion, linear
                    corrections cleared). The arithmetic unit has one 33-bit adder for add,
                    subtract, compare, minimum, maximum and absolute value, and the fixed
                    shifts that the program uses (left by 4, 6, 8, 16, 17, right by 1, 4, 5,
                    22).
``eis_est_rom``     the program, an instruction a word: operation, destination, source a,
                    source b, shift or flag, branch target
==================  ===========================================================================

Source a reads the register file, the sums n, sx, sy, sxx, sxy, the record fields other than the
grid counts, and the constants 0, 2 and 128. Source b reads the register file, every sum, the grid
counts, ``est_min_inliers`` and the other constants. A code that a source does not read gives 0.

An instruction takes a cycle to read its operands into the operand registers (source a, and source
b unless it is a register), a second read cycle when source b is a register (the register file
has one read port), and a cycle to execute. The program counter, and so the ROM word, holds
through all of them.

- What the execute cycle needs is decoded from the word in the first read cycle and registered
  there: adder mode and result select, the shift field, the register file's write select
  (one-hot), the multiplier, divider and pass controls, the waits, the branch with its target,
  and the flag sets. A flag test is made in the read cycle, since the flags change only in execute
  cycles.
- The read cycle also starts from registers. When an instruction ends, the source fields of the
  next one, from the word at pc + 1 or at the branch target (two more copies of the ROM), load the
  source registers and the register file's read address. pc is 0 while the sequencer is idle, so
  the start takes those of word 0.
- A move from the accumulator, a divisor load, a division start, a move from the divider, the
  pass and the last instruction wait in the execute cycle for the unit they need. A division runs
  while the next numerator's products are formed.

The program, in order:

1. ``n < est_min_inliers`` gives identity. Otherwise six cofactors (12 products) and the
   determinant into the divisor register, then six numerators, each divided while the next is
   formed. An overflow gives identity.
2. After the first solve only: the pass start values ``bx``, ``by``, the residual pass, and back
   to 1 for the refit.
3. The four slope divisions of section 14.3.7. An overflow gives identity (the six motion words
   are set to 0 and the identity flag is set).
4. The two gains and the six corrections of section 14.3.8.
5. The clamp of section 14.3.9 and F. C is formed last and left in the accumulator, and the last
   instruction ends the program. ``est_done`` pulses in the next cycle, with C from the
   accumulator, A, B, D, E from register words 8, 3, 4, 11, F from its own register, the inliers
   from ``n`` and the record fields from the estimate record.

Cycles from the last vector write to ``est_done``, as the unit bench measures them on
``tests/cases/est/frames.hex``:

=================================================================  ==========
estimate                                                           cycles
=================================================================  ==========
16 x 12 grid with a refit (also with outliers dropped)             1,264
linear correction cleared, the clamp run twice (the largest)       1,414
identity after a failed first solve                                424 to 652
identity after a failed slope conversion                           1,224
4 x 3 grid                                                         1,084
=================================================================  ==========

``u_frame`` counts one more cycle for the pending-slot load (``EST_LATENCY`` of 1,265 and 1,085).
The budget is 2,000.

14.3.11 Tests
~~~~~~~~~~~~~

``tb/unit/est_tb.sv`` (file list ``tb/unit/est_tb.f``, top ``est_tb``) drives ``eis_est`` from
``tests/cases/est/frames.hex``, generated by ``model/est_cases.py`` from ``model/est.py``: 28
frames in thirteen cases.

1. pure translation, three frames;
2. rotation plus zoom with noise, two frames;
3. 30 wrong vectors, 4 blocks above ``est_sad_max``, 4 edge and 6 invalid blocks, the outliers
   dropped by the refit;
4. too few inliers (identity);
5. every used block in one grid row, a singular system (identity);
6. a filter sequence of eight frames with shake and a slow pan;
7. clamped corrections: a 16-pixel margin, large jumps, a small ``clamp_lin``, three frames;
8. a correction whose tile box does not fit the cache set, so the linear terms are cleared;
9. a 4 x 3 grid with other pitches and a smaller output;
10. three blocks whose exact fit overflows the divider (identity);
11. a frame that leaves a correction, then a frame with ``grid_py = 0`` (identity, and the
    correction decays);
12. a source no larger than the output (no correction range);
13. a core reset 600 cycles into an estimate (no ``est_done``, ``est_busy`` low after it), then a
    frame that starts in the first cycle after the reset ends and is estimated from the reset
    state.

The first frame of every case also starts in the first cycle after a core reset ends.

The bench writes the vectors through a behavioural 256 x 32 table in grid order with random gaps,
holding each write while ``est_busy`` is high. It pulses the next frame's ``frm_start`` while the
estimate runs and holds a scrambled record on the inputs at all other times. It checks:

- every output in the ``est_done`` cycle against the model;
- no estimator read outside ``est_busy``;
- ``vec_rd`` used only in the cycle after a read (other cycles give a fixed wrong word);
- ``est_done`` one cycle wide;
- at most 1,999 cycles an estimate.

It prints the cycles of every frame and ``FIGURE est_cycles_max`` (1,414). The generator checks the
crop rule (a) on the model's warp at the four luma and the four chroma corners of every frame
whose source is larger than the output (the bounds of section 14.3.9, step 4).

The bench runs in Verilator (``--binary --timing``) and in the four-state simulator, there also
from random two-state starts of ``eis_est`` (seeds 1 to 3). Each run adds ``rtl/eis_clk_gate.v``
and the bench's copy of the kit's clock-gate cell to the file list.

The bench fails on a changed expected value (one bit of A in frame 5 of the case file: "BENCH
FAIL: frame 5 A got 400206 expected 400207"), the generator's corner check on a warp one pixel
outside, and 21 of 23 hand-made RTL changes: two residual bounds, the SAD test, the row direction,
the overflow flag, the stall of the last instruction, a sum term, the divider's step count and its
overflow test, a product shift, the valid count, the edge bit, the record copy, three branches of
the program, the flag of cleared linear terms, the pass wait, the inlier count, the reset of the
kept state and the reset of ``est_busy``. Two changes pass, because the program cannot reach the
difference:

- the comparison taking bit 31 of the 33-bit difference in place of bit 32 (the program never
  compares values 2^31 apart);
- the end of the pass not waiting for the accumulator's last subtraction (the program reads the
  sums no earlier than three cycles later).

Not tested here: ``sad_frame_done`` while an estimate runs (an assertion in ``eis_est`` reports
it), vector writes outside the grid (ignored), and ``est_min_inliers`` below 3 with fewer than 3
used blocks (the solve then fails on ``det = 0``).

14.3.12 Clock gates
~~~~~~~~~~~~~~~~~~~

The estimator is idle most of the time. Seven gates of step 1 (section 10.1) stop the clocks of
2,110 of its 2,189 register bits while it is idle. Each sits in the module that holds the
registers it gates, since a gated clock drives only processes of its own module, and ``eis_est``
passes ``scan_en`` down to each sub-module (a port with the default 0). The shared enable term is
``run``, the top's ``busy`` register, which each sub-module takes as an input. ``busy`` is set
from the cycle after ``sad_frame_done`` through the ``est_done`` cycle. Every enable includes
``rst``, so that every bank gets its synchronous reset.

==============  ================  ============================================  =====  =====================================
gate            module            banks                                         bits   enable (``cg_<group>_en``)
==============  ================  ============================================  =====  =====================================
``u_cg_rec``    ``eis_est``       the search record ``cur_*`` (loads at         608    ``rst | frm_start | sad_frame_done``
                                  ``frm_start``) and the estimate record
                                  ``run_*`` (at ``sad_frame_done`` while
                                  idle)
``u_cg_rf``     ``eis_est_rf``    the 20 words                                  640    ``rst | run``
``u_cg_seq``    ``eis_est_seq``   every register of the sequencer (state,       193    ``rst | run``
                                  pc, sources, operands, flags, ``out_f``,
                                  execute controls)
``u_cg_mul``    ``eis_est_mul``   ``op1``, ``sh1``, ``pl``, ``ph``, ``ld2``,    187    ``rst | run | hi1 | v1 | v2``
                                  ``sub2``, ``sh2``, ``prod``, ``acc``
``u_cg_div``    ``eis_est_div``   every register of the divider                 115    ``rst | run | (state != S_IDLE)``
``u_cg_pass``   ``eis_est_pass``  address (``arun``, ``acol``, ``arow``,        186    ``rst | run | arun | va | vr | vb``
                                  ``vec_re``, ``vec_addr``), prediction
                                  (``pcol``, ``prow``, ``cur_x``, ``cur_y``)
                                  and stage b (``wd_b``, ``col_b``,
                                  ``row_b``, the four bounds)
``u_cg_sum``    ``eis_est_acc``   the twelve sums                               181    ``rst | run | flush | v1``
==============  ================  ============================================  =====  =====================================

In every cycle in which a register behind a gate loads, its gate is open. Each bank keeps its own
narrower load enable under the gated clock, so the next-state function is that of the ungated
unit, and every port equals the ungated unit's in every cycle. No data port is left free.
``flush`` is ``frm_flush``, through which a stopped search's vectors leave the sums while the
estimator is idle. ``sad_vec_we`` is not in ``cg_sum_en``, since a vector reaches the sums one
cycle later, with ``v1``.

Left ungated are 79 bits, each loaded in every cycle or needed in idle cycles: ``busy``,
``started``, ``valid_cnt``; the sums' first stage (``v1``, ``sub1``, the six factors, 40 bits);
the multiplier's valid bits ``hi1``, ``v1`` and ``v2``; the pass's valid bits ``va``, ``vr`` and
``vb``, and its stage c outputs ``drop_v``, ``drop_col``, ``drop_row``, ``drop_dx`` and
``drop_dy`` (23 bits).

Every enable is formed from registers through at most two gate levels, so that it arrives before
the gate-to-leaf insertion at 800 ps. ``frm_start`` and ``frm_flush`` are ANDs of two registers in
``u_frame``, ``sad_frame_done`` is a register of ``u_sad.u_merge``, and ``state != S_IDLE`` is an
OR of two register bits. The pass's drop decision feeds no enable. The results that the outputs
hold between estimates hold under a closed gate: A, B, D and E in register words, C in ``acc``, F
in ``out_f``, the inliers in the sums, and the record fields handed to ``u_rsmp`` in ``run_*``.

**Proof** (``make gates-est-proof``, ``tests/proofs/gates_est.mk``). ``gates_est_proof.sh``
copies ``eis_est`` and every module under it from ``rtl/`` and from the ungated release
(``tests/cases/proofs/release_1.1/``), each through ``gates_as_enables.py``, which writes every
clock gate as the enable it is in func mode. It leaves out the modules' one-line assertions,
flattens each copy, and splits every register into its value (an input) and its next value (an
output). ``gates_est_miter.py`` checks that the two copies have the same 174 registers (2,334
bits, counted as the netlist names them) and writes the miter, in which both copies read one
state. Yosys's ``sat`` proves, for every state and every input:

- in every state that meets the invariant ``gates_est_invariant.vh``, the 22 outputs are equal,
  every next value is equal, and the ungated copy's next state meets the invariant again;
- with ``rst`` high, from any state, every next value is equal and meets the invariant.

Both copies therefore hold equal registers and drive equal outputs in every cycle after any
reset, under any inputs. The invariant holds three relations of the ungated unit:

- out of the idle state, the sequencer runs with ``busy`` and ``started`` set and ``done`` low;
- ``done`` comes with ``busy`` and ``started`` set and the sequencer idle;
- the pass's ``vec_re`` is set only with ``va``.

They make every load under a closed gate unreachable, because each register file write, product
issue, divisor load, division start and pass start comes in an execute cycle, and so while
``busy`` is set. The test enable (scan shift) is outside the proof. The proof must reject each
bad case with a model:

===============================================  ===============================================
bad case (``tests/cases/proofs/``)                model
===============================================  ===============================================
``gates_est_rf_no_reset.patch``: the register    a reset with ``busy`` low, after which the words
file's gate without ``rst``                      keep their values
``gates_est_sum_no_flush.patch``: the sums'      a flush while idle, which does not clear the
gate without ``flush``                           sums
===============================================  ===============================================

The proofs against release 1.0 (``make proof-est-mul``, ``make proof-est``) read the same copy of
``rtl/``, with ``scan_en`` taken off its ports. ``eis_est_mul`` alone is proved with ``run`` held
at 1 (its arithmetic, the gate open), and the invariant of ``eis_est`` includes the three
relations above.
