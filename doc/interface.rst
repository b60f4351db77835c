=====================================
Revelstoke-EIS: ports and registers
=====================================

``eis_top`` meets the SoC at four interfaces: the ISP's quarter-scale luma stream, an AXI4 read
master towards DRAM, the stream of output tiles to the encoder, and an APB3 slave with one
interrupt. Besides these it has two clocks, two resets and the scan ports. This document
specifies what is seen at the ports and registers, so that the block can be verified against
it: every port with its direction, width, clock, reset behaviour and timing budget, every
register, and the outcome, or that the order is free, wherever two requests can meet on one
address or resource.

The unit interfaces inside the block are in the unit interfaces document, and the behaviour of
each unit is in the specification. Where this document and the unit interfaces differ on a
register or a field, the unit interfaces hold and the difference is a fault of this document.

.. contents:: Sections
   :depth: 1
   :local:

1. Conventions
==============

- All signals are active high unless their name ends in ``_n`` (``core_rst_n``) or ``n``
  (``apb_presetn``).
- A *transfer* on a stream or an AXI channel happens at a rising edge of ``core_clk`` at which
  both VALID and READY are high. An *APB access* ends at the rising edge of ``apb_pclk`` at
  which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are high.
- ``rst`` and ``prst`` are the outputs of the core and APB reset synchronisers. ``rst`` rises at
  the second ``core_clk`` edge after ``core_rst_n`` falls and falls at the second edge after it
  rises; ``prst`` does the same on ``apb_pclk`` for ``apb_presetn``. "In reset" below means
  ``rst`` (or ``prst``) high.
- *Budget* is the external delay that the SoC side may take, counted from the mean clock arrival
  at the block's registers, as the sign-off limits give it. The block's own share is the period
  less the budget less the setup uncertainty (25 ps): for example 888 - 480 - 25 = 383 ps from
  the clock to an AXI output pin, or from an AXI input pin to the capturing register's setup.
  Minimum external delays are 0 ps, with 10 ps hold uncertainty.
- Every output of the core domain is driven by a register, or by a register ANDed with the
  inverse of ``rst`` (section 2.2): no core input reaches a core output in the same cycle. On the
  APB side ``apb_prdata``, ``apb_pready`` and ``apb_irq`` come from registers; ``apb_pslverr``
  is formed in the access cycle from ``apb_psel``, ``apb_penable`` and ``apb_pwrite`` and
  registered decode, a path that the APB budgets leave 10 - 4 - 4 = 2 ns for.

2. Ports
========

2.1 Port list
-------------

Clock ``core`` is ``core_clk``, clock ``apb`` is ``apb_pclk``. Budgets are in and out of the
block, in functional mode (``func``); in scan shift mode (``shift``) the clocks run at 100 MHz
and the same budgets apply, except for the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 7 37 24

   * - port
     - dir.
     - width
     - clock
     - reset behaviour
     - budget
   * - ``core_clk``
     - in
     - 1
     - --
     - 1.125 GHz (period 0.888 ns), or 1.25 GHz (0.800 ns) in the faster speed grade;
       100 MHz in scan shift. Pin at the southwest corner.
     - driver ``BUFx8_ASAP7_75t_L``
   * - ``apb_pclk``
     - in
     - 1
     - --
     - 100 MHz, asynchronous to ``core_clk``.
     - driver ``BUFx8_ASAP7_75t_L``
   * - ``core_rst_n``
     - in
     - 1
     - async.
     - Active low, asserted asynchronously, synchronised to ``core_clk`` (two edges each way).
     - set_max_delay of one core period to the synchroniser
   * - ``apb_presetn``
     - in
     - 1
     - async.
     - Active low, asserted asynchronously, synchronised to ``apb_pclk`` (two edges each way).
     - set_max_delay of one core period to the synchroniser
   * - ``m_axi_araddr``
     - out
     - 40
     - core
     - Valid only while ``m_axi_arvalid`` is high.
     - AXI: 480 ps
   * - ``m_axi_arlen``
     - out
     - 8
     - core
     - As ``araddr``. Beats - 1; 0 to 7 (bursts of 1 to 8 beats).
     - AXI: 480 ps
   * - ``m_axi_arsize``
     - out
     - 3
     - core
     - Constant 3'b101 (32 bytes).
     - AXI: 480 ps
   * - ``m_axi_arburst``
     - out
     - 2
     - core
     - Constant 2'b01 (INCR).
     - AXI: 480 ps
   * - ``m_axi_arid``
     - out
     - 5
     - core
     - As ``araddr``. The entry of the outstanding table, 0 to 31.
     - AXI: 480 ps
   * - ``m_axi_arcache``
     - out
     - 4
     - core
     - Constant 4'b0011 (normal, non-cacheable, bufferable).
     - AXI: 480 ps
   * - ``m_axi_arprot``
     - out
     - 3
     - core
     - Constant 3'b000.
     - AXI: 480 ps
   * - ``m_axi_arvalid``
     - out
     - 1
     - core
     - 0 while in reset (gated by ``rst``). After release, 0 until a started frame needs a
       window (no AR before a commit and a frame start). Once high, it and the AR fields stay
       unchanged until ``m_axi_arready``; at most one AR every two cycles.
     - AXI: 480 ps
   * - ``m_axi_arready``
     - in
     - 1
     - core
     - Ignored while ``m_axi_arvalid`` is low.
     - AXI: 480 ps
   * - ``m_axi_rid``
     - in
     - 5
     - core
     - Selects the table entry of the beat.
     - AXI: 480 ps
   * - ``m_axi_rdata``
     - in
     - 256
     - core
     - Byte k of the beat in bits ``8k+7:8k``, byte 0 at the lowest address.
     - AXI: 480 ps
   * - ``m_axi_rresp``
     - in
     - 2
     - core
     - Any value other than OKAY (2'b00) is an error response (section 5.4).
     - AXI: 480 ps
   * - ``m_axi_rlast``
     - in
     - 1
     - core
     - Last beat of a burst; frees the table entry.
     - AXI: 480 ps
   * - ``m_axi_rvalid``
     - in
     - 1
     - core
     - Ignored while in reset (``m_axi_rready`` is 0).
     - AXI: 480 ps
   * - ``m_axi_rready``
     - out
     - 1
     - core
     - 0 while in reset (gated by ``rst``) and in the first cycle after. Then high whenever
       the R input register is empty, whatever ``m_axi_rvalid`` and ``m_axi_rid`` are: at most
       one beat every two cycles. Beats whose RID has no table entry are accepted too
       (section 5.2).
     - AXI: 480 ps
   * - ``s_isp_tdata``
     - in
     - 64
     - core
     - 8 quarter-scale luma pixels a beat; pixel i (leftmost first) in bits ``8i+7:8i``.
     - ISP: 320 ps
   * - ``s_isp_tvalid``
     - in
     - 1
     - core
     - --
     - ISP: 320 ps
   * - ``s_isp_tready``
     - out
     - 1
     - core
     - 0 while in reset (gated by ``rst``) and in the first cycle after. Then high except while
       the block extractor waits for the search of the previous grid row, or for the stopped
       search of a cut frame to end (section 3.1).
     - ISP: 320 ps
   * - ``s_isp_tlast``
     - in
     - 1
     - core
     - Last beat of a line.
     - ISP: 320 ps
   * - ``s_isp_tuser``
     - in
     - 1
     - core
     - First beat of a frame.
     - ISP: 320 ps
   * - ``m_enc_tdata``
     - out
     - 64
     - core
     - 8 output samples a beat (section 3.3). Valid only while ``m_enc_tvalid`` is high.
     - encoder: 400 ps
   * - ``m_enc_tvalid``
     - out
     - 1
     - core
     - 0 while in reset (gated by ``rst``). After release, 0 until the warp of a frame starts;
       output restarts at a frame's first beat, with ``m_enc_tuser``.
     - encoder: 400 ps
   * - ``m_enc_tready``
     - in
     - 1
     - core
     - Back-pressure from the encoder; may be low for any time.
     - encoder: 400 ps
   * - ``m_enc_tlast``
     - out
     - 1
     - core
     - High on the 192nd beat of each tile.
     - encoder: 400 ps
   * - ``m_enc_tuser``
     - out
     - 1
     - core
     - High on the first beat of a frame.
     - encoder: 400 ps
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address; bits 1:0 are ignored.
     - APB: 4 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB3 protocol.
     - APB: 4 ns
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - --
     - APB: 4 ns
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - From a register; the read data in the access cycles of a read, and 0 at all other
       times.
     - APB: 4 ns
   * - ``apb_pready``
     - out
     - 1
     - apb
     - 0 while ``prst`` is high and in the first ``apb_pclk`` cycle after: no access completes
       while the APB side is in reset. Otherwise 1 (no wait states).
     - APB: 4 ns
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Valid in the last cycle of an access (section 4.1); 0 otherwise.
     - APB: 4 ns
   * - ``apb_irq``
     - out
     - 1
     - apb
     - Level from a register: ``OR(IRQ_STATUS & IRQ_ENABLE)`` one ``apb_pclk`` cycle late; 0
       from the first ``apb_pclk`` edge after ``prst`` rises (both registers clear).
     - APB: 4 ns
   * - ``scan_en``
     - in
     - 1
     - --
     - 1 in scan shift; 0 in functional mode. Also the test enable of the clock gates.
     - shift: 4 ns; func: 300 ps
   * - ``scan_in``
     - in
     - 9
     - core / apb
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``apb_pclk``.
     - shift: 4 ns; func: 300 ps
   * - ``scan_out``
     - out
     - 9
     - core / apb
     - Chain outputs; no meaning in functional mode.
     - shift: 4 ns; func: 300 ps

The block's share of each budget, at the slow corner with the setup uncertainty:

=============  ===========  =============  ============================================
port group     period       budget         inside the block
=============  ===========  =============  ============================================
``m_axi_*``    0.888 ns     480 ps         383 ps, input pin to register or register to
                                           output pin
``s_isp_*``    0.888 ns     320 ps         543 ps
``m_enc_*``    0.888 ns     400 ps         463 ps
``apb_*``      10 ns        4 ns           5,975 ps
``scan_*``     10 ns        4 ns (shift)   5,975 ps
=============  ===========  =============  ============================================

These shares are before on-chip variation, since the constraints derate cells and nets by 5% and
the macros by 10%. In the 1.25 GHz speed grade the budgets stay the same in ps, so the block's
share of each ``core_clk`` budget is 88 ps smaller. Every port of a group is on the edge named in
section 2.3.

The crossing paths inside the block and the paths from the asynchronous reset inputs to their
synchronisers are bounded by ``set_max_delay`` to one core period: 0.888 ns in functional mode
at 1.125 GHz, and 0.800 ns at 1.25 GHz and in scan shift.

2.2 Port gates
--------------

The four handshake outputs ``s_isp_tready``, ``m_axi_arvalid``, ``m_axi_rready`` and
``m_enc_tvalid`` are each the AND of the unit's register and ``~rst``. Therefore:

- no transfer completes on any of the three core interfaces at an edge at which ``rst`` is high;
- a transfer at one of the two edges after ``core_rst_n`` falls and before ``rst`` rises
  completes into logic that is not yet in reset; its data are then lost with the reset (an AR
  accepted at such an edge is a read whose beats the block will discard as strays, section 5.2);
- every handshake output changes only at a ``core_clk`` edge.

2.3 Edges
---------

=========  ===============================================================================
edge       ports
=========  ===============================================================================
north      ``m_axi_*``, centred over the AXI master
west       ``s_isp_*``, below the north macro band
east       ``m_enc_*``
south      ``apb_*``, ``core_rst_n``, ``scan_*``; ``core_clk`` at the southwest corner,
           ``apb_pclk`` on the south edge
=========  ===============================================================================

3. Port protocols
=================

3.1 ISP stream (``s_isp_*``)
----------------------------

AXI4-Stream, 64 bits, no TKEEP or TSTRB (every byte valid). A frame is ``Q_SIZE.height`` lines
of ``Q_SIZE.width / 8`` beats. ``s_isp_tuser`` is high on the first beat of a frame and
``s_isp_tlast`` on the last beat of each line; a line has at least two beats.

- Each accepted ``s_isp_tuser`` beat starts a frame. The block decides in the cycle after the
  beat is accepted whether it captures the frame (specification, section 7.1): it captures it
  only while the core holds a committed set (``STATUS.CFG_VALID``), ``ENABLE`` is set in that
  set and ``CTRL.STOP`` is clear. A frame not captured is accepted at full rate and discarded,
  up to the next ``s_isp_tuser`` beat.
- In a captured frame the block counts lines by ``s_isp_tlast`` and beats from the start of
  each line; lines and pixels outside the grid are accepted at full rate and dropped.
- On the first captured line of grid row r+1 the block holds ``s_isp_tready`` low until the
  SAD array has searched every block of grid row r; at most two beats of that line, both left of
  the grid, are accepted before ``s_isp_tready`` falls. A frame that ends there leaves that
  line's hold on. The next frame's ``s_isp_tuser`` beat then waits until the search of the row
  ends, and if it was taken before ``s_isp_tready`` fell, ``s_isp_tready`` is low for up to two
  cycles within the new frame's first three beats. This is the only back-pressure on the ISP
  stream: encoder back-pressure and AXI latency reach ``s_isp_tready`` only through the pace of
  the search.
- A captured frame is complete once the ``s_isp_tlast`` beat of the last line of its last grid
  row has been accepted:
  ``GRID_ORIGIN.y0 + (rows - 1) GRID_PITCH.py + 16`` lines, each reaching past the grid's last
  column; the lines after it may be fewer than ``Q_SIZE.height``. A captured frame whose last
  grid line has not been accepted when the next ``s_isp_tuser`` beat is accepted is a cut frame
  (the ISP cut it short, as at a sensor mode change). That beat ends it, wherever it falls,
  also within a line: the block raises the cause CUT, makes no estimate and no warp of the cut
  frame, and starts the new frame, which gets identity motion (section 6). If the block
  extractor holds a complete grid row of the cut frame, it drops it; the first line of the new
  frame's first grid row then waits (``s_isp_tready`` low, as above) until the cut frame's
  search has stopped. Until the next ``s_isp_tuser`` beat arrives, a frame that lacks lines
  simply waits for them (``STATUS.IDLE`` stays 0).

3.2 AXI4 read master (``m_axi_*``)
----------------------------------

Read channels only; the block never writes. Every burst is INCR, 32 bytes a beat, 32-byte
aligned, 1 to 8 beats, and never crosses a 4 KB boundary (section 5.3). At most 32 bursts are
outstanding (at most 16 of them window reads), and no two outstanding bursts share an ID. ARID
is the lowest entry with no burst outstanding, a burst counting as outstanding until the third
``core_clk`` edge after its ``m_axi_rlast`` beat is accepted (the fourth for a source read).

- AR: ``m_axi_arvalid`` and the AR fields come from one output register and stay unchanged from
  the cycle ``m_axi_arvalid`` rises until ``m_axi_arready``. After each AR the register is empty
  for at least one cycle: at most one AR every two cycles.
- R: beats are taken into one input register. ``m_axi_rready`` is high while that register is
  empty, and does not depend on the R inputs of the same cycle. A beat leaves the register when
  its unit takes it: the R channel takes at most one beat every two cycles (window reads), or
  every three cycles (source reads, which the source fetch takes in the second cycle). Beats of
  different IDs may arrive in any order and interleaved, as AXI4 allows; beats of one ID arrive
  in order.

The addresses read are, for a started frame with its record fields (unit interfaces, section 3):

- window rows: ``REF_BASE + (by - 32 + r) REF_STRIDE + (bx - 32) + 0..79``, rounded out to
  32-byte beats, r = 0..79, for each block (bx, by) of the grid (unit interfaces, section 5.2);
- source rows: rows of ``SRC_Y_BASE + y SRC_STRIDE.luma`` and ``SRC_C_BASE + v
  SRC_STRIDE.cbcr`` covering each tile's source box, rounded out to 32-byte beats.

All of them lie inside the buffers named in the frame's record, for sizes and strides that meet
section 4.3.

3.3 Encoder stream (``m_enc_*``)
--------------------------------

AXI4-Stream, 64 bits, every byte valid. A frame is ``OUT_TILES.rows`` x ``OUT_TILES.across``
tiles in output order: tile row by tile row, left to right. A tile is 192 beats of 8 samples,
sample k of a beat in bits ``8k+7:8k``:

- beats 0 to 127: the 16 luma rows of the tile, 8 beats a row; beat ``8 y + j`` holds pixels
  ``8 j .. 8 j + 7`` of row y;
- beats 128 to 191: the 8 chroma rows, 8 beats a row; beat ``128 + 8 v + j`` holds pairs
  ``4 j .. 4 j + 3`` of chroma row v, Cb in the low byte of each 16-bit pair.

``m_enc_tlast`` is high on beat 191 of each tile (the 192nd); ``m_enc_tuser`` on beat 0 of
tile 0 of each frame. Tile (tx, ty) holds output luma x = 64 tx .. 64 tx + 63,
y = 16 ty .. 16 ty + 15 and chroma pairs u = 32 tx .. 32 tx + 31, v = 8 ty .. 8 ty + 7. Each
chroma sample is sited at the centre of its 2 x 2 group of luma samples.

From the cycle ``m_enc_tvalid`` rises until the transfer, ``m_enc_tvalid`` stays high and
``m_enc_tdata``, ``m_enc_tlast`` and ``m_enc_tuser`` stay unchanged, as AXI4-Stream requires.
While the core is in reset and after it, until the first beat is offered, ``m_enc_tlast`` and
``m_enc_tuser`` are 0; ``m_enc_tdata`` is undefined while ``m_enc_tvalid`` is low.
Beats leave an output buffer of three beats. While the resampler waits for a cache fill and the
buffer is empty, ``m_enc_tvalid`` is low between beats; the encoder sees only a gap. The first
tile of each frame waits for its source fill (about 700 cycles).

3.4 APB3 slave (``apb_*``)
--------------------------

APB3: a setup cycle (``apb_psel`` high, ``apb_penable`` low) and an access cycle. The slave
inserts no wait states: ``apb_pready`` is 1 in every access cycle, except while ``prst`` is high
and in the first ``apb_pclk`` cycle after, when it is 0 and the access waits. ``apb_prdata``
comes from a register loaded in the setup cycle of a read and cleared at the edge that ends the
access, so it is 0 outside the access cycles of a read. ``apb_pslverr`` is 1 in the access cycle of:

- any access to an unmapped address (a read returns 0);
- a write to a read-only register (``ID``, ``STATUS``, and 0x014 to 0x03C, 0x0A0 to 0x0AC);
- a write to a configuration register (0x040 to 0x090) while ``STATUS.COMMIT_PENDING`` is 1.

Such accesses change nothing.

3.5 Interrupt (``apb_irq``)
---------------------------

A level on ``apb_pclk`` from a register: ``apb_irq = OR(IRQ_STATUS & IRQ_ENABLE)``, one
``apb_pclk`` cycle after ``IRQ_STATUS`` or ``IRQ_ENABLE`` changes. An event in the core reaches
``IRQ_STATUS`` a few APB cycles later (section 5.12).

3.6 Scan
--------

In scan shift mode (``scan_en`` = 1, both clocks at 100 MHz), chain i shifts from
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on ``core_clk``, chain 8 on ``apb_pclk``. The
reset and crossing synchronisers are outside the chains. In functional mode ``scan_en`` is 0 and
``scan_in`` is ignored. The chains are stitched into the netlist after placement; in the RTL
``scan_out`` is 0.

3.7 Data free while unqualified
-------------------------------

Register banks behind clock gates (specification, section 10.1) keep their value in the cycles
in which they are not loaded. Some data are therefore free while their qualifier is low:

- At the block's ports no data are free, except the tag fields of ``FRAME_TAGS`` while their
  valid bits are 0 (section 4.2). ``m_enc_tdata``, ``m_enc_tlast`` and ``m_enc_tuser``
  (the output buffer's registers), the AR fields, ``m_axi_rready``, ``s_isp_tready``,
  ``apb_prdata``, ``apb_pslverr`` and ``apb_irq`` have the values that this document specifies
  in every cycle. ``m_enc_tdata`` is undefined while ``m_enc_tvalid`` is low (section 3.3).
- Inside the block, between units, the data below may take any value while their qualifier is
  low, and no unit reads them then:

  ==========================================  ===============================================
  data                                        free while
  ==========================================  ===============================================
  ``u_axi``'s responses to the window and     that requester's ``p_rsp_valid`` is low, but for
  source fetch (``p_rsp_data``, ``_tag``,     the cycle after a hand-shake with it, which holds
  ``_beat``, ``_last``, ``_err``)             the beat as before
  ``u_blkx``'s block queue write              ``blkx_bq_we`` is low
  (``blkx_bq_addr``, ``blkx_bq_wd``)
  ``u_rsmp``'s source cache addresses         the bank's ``src_ce`` bit is low
  (``src_addr``, per bank)
  ``u_rfetch``'s read request                 ``rf_req_valid`` is low and the request
  (``rf_req_addr``, ``_len``, ``_tag``)       sequencer is idle
  ==========================================  ===============================================

  Within ``u_rsmp`` the interpolator's sample and flags (while ``o_v`` is low) and the address
  pipeline's access fields (while ``c_v`` is low) are free too.

Each unit's proof (``tests/proofs/README.rst``) shows that its outputs equal those of the same
unit without register gates in every cycle, data under their qualifier. That the block's ports
follow from the units' claims is an argument over the unit proofs, not a proof of ``eis_top``.
The testbench's runs compare the ports with the model.

4. Registers
============

4.1 Access rules
----------------

32-bit registers at byte addresses; ``apb_paddr[11:2]`` selects the register and
``apb_paddr[1:0]`` is ignored. Reserved bits read 0 and ignore writes. Writes to the
configuration registers (0x040 to 0x090) and to ``CTRL.ENABLE`` change only the APB-side shadow
set; ``CTRL.COMMIT`` hands the whole shadow set to the core (section 5.10).

The read-only registers from 0x014 on, and ``STATUS.EST_IDENT``, are copies of the core's values,
carried across as one snapshot: all of them are taken from the core in one core cycle and copied
to the APB side together, over and over, so they lag the core by a few APB cycles (about six
``apb_pclk`` cycles from one snapshot to the next). ``STATUS.IDLE`` and ``STATUS.CFG_VALID``
are synchronised live, each on its own.

On an APB reset every APB-side register returns to its reset value, and the snapshot copies read
0 until the first snapshot after the reset arrives. A core reset alone changes no APB-side
register; the snapshot copies show the core's reset values once the next snapshot arrives.

4.2 Map
-------

.. list-table::
   :header-rows: 1
   :widths: 8 20 6 16 50

   * - addr
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4549_5303
     - 31:8 block identifier "EIS" (0x45_4953), constant. 7:0 version, 0x03. The version
       byte is set in metal by eight tie cells, one a bit, each with its opposite tie placed
       beside it as a spare, so that a metal-only revision can change it.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - 0 ``ENABLE``: part of the shadow set; takes effect in the core at the next commit; a
       write while ``COMMIT_PENDING`` is 1 leaves it unchanged (without ``apb_pslverr``). A
       write that sets ``COMMIT`` hands over the ``ENABLE`` that it writes.
       1 ``STOP``: live, not part of the shadow set; reaches the core through a synchroniser;
       while set the core captures no new frame (frames already captured complete).
       8 ``COMMIT``: write 1 to hand the shadow set to the core; reads 1 while the hand-over is
       pending (as ``STATUS.COMMIT_PENDING``); a write of 1 while it reads 1 starts nothing;
       writing 0 does nothing.
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - 0 ``IDLE`` (live: no captured frame waiting, no search, estimate, pending or active
       warp, and no AXI read outstanding). 1 ``COMMIT_PENDING`` (a hand-over of the shadow set
       is under way; section 5.10). 2 ``CFG_VALID`` (live: the core holds a committed set).
       3 ``EST_IDENT`` (the last estimate used identity motion: too few inliers, a singular
       system, or a frame captured at a beat that cut a frame). 4 ``SHADOW_VALID`` (``COMMIT``
       has been written since the APB reset; the APB side then hands the shadow set to the core
       again whenever the core has none, as after a core reset).
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``FRAME_DONE`` (last beat of a frame sent), 1 ``SKIP`` (a warp was skipped),
       2 ``AXI_ERR`` (an R beat with an error response), 3 ``EST_DONE`` (an estimate reached
       the pending slot), 4 ``RELEASE`` (a buffer was released; see ``RELEASE``), 5 ``STRAY``
       (an R beat with no table entry was discarded), 6 ``CUT`` (a captured frame was cut
       short by the next ``s_isp_tuser`` beat before its last grid line; sections 3.1 and 6).
       Writing 1 clears a bit.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``.
   * - 0x014
     - ``SKIP_COUNT``
     - RO
     - 0
     - 15:0 warps skipped (pending estimate replaced); 31:16 searches skipped (captured frame
       replaced, or cut short, before its search began). Both saturate at 0xFFFF; cleared by a
       core reset.
   * - 0x018
     - ``STRAY_COUNT``
     - RO
     - 0
     - 15:0 R beats discarded because their RID had no table entry; saturates at 0xFFFF;
       cleared by a core reset.
   * - 0x01C
     - ``FRAME_TAGS``
     - RO
     - 0
     - 7:0 tag of the frame being warped (active slot), 8 active valid; 23:16 tag of the
       frame in the pending slot, 24 pending valid. A tag field is free while its valid bit
       is 0.
   * - 0x020
     - ``RELEASE``
     - RO
     - 0
     - 7:0 tag of the last frame whose source buffers were released; 15:8 tag of the last frame
       whose quarter-scale copy was released (section 7); 16 a release has been seen since the
       core reset.
   * - 0x024
     - ``EST_LATENCY``
     - RO
     - 0
     - 15:0 for the last estimate, the first cycle in which the pending slot holds it less the
       cycle in which the frame's last vector was written (``sad_frame_done``); 31:16 the
       largest since the core reset.
       Both saturate at 0xFFFF.
   * - 0x028
     - ``EST_INLIERS``
     - RO
     - 0
     - 7:0 inliers of the last estimate (blocks kept by the refit); 15:8 used vectors of the
       last frame (valid and not on the edge of the search range).
   * - 0x030
     - ``EST_A``
     - RO
     - 0
     - 24:0 last A, signed Q2.22.
   * - 0x034
     - ``EST_B``
     - RO
     - 0
     - 24:0 last B, signed Q2.22.
   * - 0x038
     - ``EST_C_LO``
     - RO
     - 0
     - 31:0 bits 31:0 of the last C (signed Q14.22, 37 bits).
   * - 0x03C
     - ``EST_C_HI``
     - RO
     - 0
     - 4:0 bits 36:32 of the last C.
   * - 0x040
     - ``SRC_Y_BASE_LO``
     - RW
     - 0
     - 31:0 bits 31:0 of the luma plane's byte address (multiple of 32).
   * - 0x044
     - ``SRC_Y_BASE_HI``
     - RW
     - 0
     - 7:0 bits 39:32 of that address.
   * - 0x048
     - ``SRC_C_BASE_LO``
     - RW
     - 0
     - 31:0 bits 31:0 of the CbCr plane's byte address (multiple of 32).
   * - 0x04C
     - ``SRC_C_BASE_HI``
     - RW
     - 0
     - 7:0 bits 39:32.
   * - 0x050
     - ``REF_BASE_LO``
     - RW
     - 0
     - 31:0 bits 31:0 of the previous frame's quarter-scale copy (multiple of 32).
   * - 0x054
     - ``REF_BASE_HI``
     - RW
     - 0
     - 7:0 bits 39:32.
   * - 0x058
     - ``SRC_STRIDE``
     - RW
     - 0x1080_1080
     - 15:0 luma stride, 31:16 CbCr stride, bytes, multiples of 32 (default 4,224 each).
   * - 0x05C
     - ``REF_STRIDE``
     - RW
     - 0x0000_0420
     - 15:0 quarter-scale stride, bytes, multiple of 32 (default 1,056).
   * - 0x060
     - ``SRC_SIZE``
     - RW
     - 0x0948_1080
     - 12:0 source width, 28:16 source height, pixels, even (default 4,224 x 2,376).
   * - 0x064
     - ``Q_SIZE``
     - RW
     - 0x0252_0420
     - 12:0 quarter-scale width (multiple of 8), 28:16 height (default 1,056 x 594).
   * - 0x068
     - ``GRID_ORIGIN``
     - RW
     - 0x0028_0028
     - 12:0 x0 (multiple of 8, at least 32), 28:16 y0 (at least 32); default (40, 40).
   * - 0x06C
     - ``GRID_PITCH``
     - RW
     - 0x0000_2E40
     - 7:0 column pitch (multiple of 8, at least 16), 15:8 row pitch (at least 16); default
       (64, 46).
   * - 0x070
     - ``GRID_COUNT``
     - RW
     - 0x0000_0C10
     - 4:0 columns (1 to 16), 11:8 rows (1 to 12); default 16 x 12.
   * - 0x074
     - ``OUT_TILES``
     - RW
     - 0x0000_873C
     - 5:0 tiles across (1 to 60), 15:8 tile rows (1 to 135); default 60 x 135.
   * - 0x078
     - ``EST_CONTRAST``
     - RW
     - 0x0000_0100
     - 15:0 a vector is valid only if its largest SAD less its smallest SAD is at least this
       (default 256).
   * - 0x07C
     - ``EST_SAD_MAX``
     - RW
     - 0x0000_2000
     - 15:0 the refit drops a block whose minimum SAD exceeds this (default 8,192).
   * - 0x080
     - ``EST_RESID_MAX``
     - RW
     - 0x0000_0020
     - 15:0 the refit drops a block whose residual exceeds this, Q8.4 quarter-scale pixels
       (default 32 = 2 pixels).
   * - 0x084
     - ``EST_MIN_INLIERS``
     - RW
     - 0x0000_0018
     - 7:0 fewer inliers than this: identity motion (default 24). The frame captured at a
       beat that cuts a frame uses this value with bits 7 to 5 set (section 6), and the
       register reads as written.
   * - 0x088
     - ``KF_T``
     - RW
     - 0x0400_0040
     - 15:0 process noise q, 31:16 measurement noise r, translation, Q8.8 square pixels.
   * - 0x08C
     - ``KF_L``
     - RW
     - 0x0400_0040
     - 15:0 q, 31:16 r, linear terms (format in the estimator's section of the
       specification).
   * - 0x090
     - ``CLAMP_LIN``
     - RW
     - 0x0000_0400
     - 15:0 largest magnitude of each linear correction term (format in the estimator's
       section).
   * - 0x0A0
     - ``EST_D``
     - RO
     - 0
     - 24:0 last D, signed Q2.22.
   * - 0x0A4
     - ``EST_E``
     - RO
     - 0
     - 24:0 last E, signed Q2.22.
   * - 0x0A8
     - ``EST_F_LO``
     - RO
     - 0
     - 31:0 bits 31:0 of the last F (signed Q14.22, 37 bits).
   * - 0x0AC
     - ``EST_F_HI``
     - RO
     - 0
     - 4:0 bits 36:32 of the last F.

Unmapped: 0x02C, 0x094 to 0x09C, 0x0B0 to 0xFFC.

``STATUS`` after an APB reset: ``IDLE`` and ``CFG_VALID`` as the core reports them (live;
``CFG_VALID`` is 0, since the core clears it while the APB side is in reset), ``COMMIT_PENDING``
0, ``EST_IDENT`` 0 until the first snapshot arrives, ``SHADOW_VALID`` 0. The reset column of the
read-only registers from 0x014 on is their value after an APB reset until the first snapshot
arrives; after that they show the core's values.

4.3 Programming rules
---------------------

The block is specified only for settings that meet these rules. With other settings its output
is not specified: for example a grid that reaches below the lines the ISP sends makes every
frame a cut frame (section 3.1), so that no frame is estimated or warped.

- Every window lies inside the quarter-scale frame: ``x0 >= 32``, ``y0 >= 32``,
  ``x0 + (columns - 1) px + 48 <= Q width``, ``y0 + (rows - 1) py + 48 <= Q height``.
- ``REF_BASE`` is a multiple of 8; the source bases and all strides are multiples of 32 bytes.
- Strides hold a line rounded up to 32 bytes: luma and CbCr strides at least the source width
  rounded up to 32, reference stride at least the quarter-scale width rounded up to 32. Then
  every read, rounded out to 32-byte beats, lies inside ``base + height x stride`` of its plane
  (the CbCr plane has half the source height).
- The source is larger than the output: ``SRC_SIZE.width >= 64 OUT_TILES.across + 2`` and
  ``SRC_SIZE.height >= 16 OUT_TILES.rows + 2``, so that the estimator's clamp has a range for the
  translation (specification, section 14.3.9).
- The fields keep the ranges of section 4.2 (grid origin and column pitch multiples of 8, pitches
  at least 16, at most 16 x 12 blocks, at most 60 x 135 tiles, even source sizes).

The defaults meet these rules; they leave a margin of 192 pixels on each side of the output and
108 above and below.

5. Where requests meet
======================

Each resource that two requests can reach in one cycle, and the outcome. Where the order is
free the text says so.

5.1 AXI AR channel: window fetch and source fetch
-------------------------------------------------

Both fetch units present requests to the AXI master, which takes at most one request every two
cycles, only while a table entry is free, into its AR output register. When both units request
in the same cycle, the unit that did not have the last grant wins (round robin); a unit alone
wins at once. Each unit's requests go out in the order that unit makes them. Neither unit
waits for more than one request of the other. The results do not depend on the order between
the two units, since each writes only its own memories.

The entry given is the lowest one with no burst outstanding (section 3.2).

5.2 AXI R channel: routing, order and strays
--------------------------------------------

Each beat goes by ``m_axi_rid`` to the unit that owns the entry, with the entry's context and
the beat's index within the burst; the unit's memory address depends on those alone, not on
the arrival order, so beats of different bursts may arrive in any order and interleaved. A beat
whose RID has no table entry (a read sent before a core reset) is accepted, discarded,
counted in ``STRAY_COUNT`` and raises the cause STRAY. So is a beat whose RID is that of the AR
still offered on the AR channel and not yet accepted (``m_axi_arvalid`` high, ``m_axi_arready``
low): no beat can belong to that burst yet.

After a core reset the first new bursts take ARID 0, 1, ... again. A beat of an old read that
arrives after its RID has been given to a new burst cannot be told from the new burst's data:
it would be taken as the new burst's. The block therefore relies on the SoC resetting the NoC
port with ``core_rst_n``, which drops the old reads (integration notes, section 4); the stray
count is a second guard for beats that arrive before new reads start.

5.3 4 KB boundary
-----------------

No burst crosses a 4 KB boundary: for every AR, ``araddr mod 4096 + 32 (arlen + 1) <= 4096``.
A window row or source row that would cross one is sent as two bursts, one up to the boundary
and one from it, each with its own table entry and its own first-beat offset within the row. The
two bursts may complete in either order; the row's words are the same.

5.4 AXI error responses
-----------------------

A beat with ``m_axi_rresp`` other than OKAY is accepted like any other beat: its data are written
into the window or cache set as received, the burst ends with its ``m_axi_rlast``, and the cause
AXI_ERR is raised. The frame continues; the vectors or samples computed from such a beat are not
specified. Any number of error responses before the APB side has taken the cause set it once.

5.5 Block queue
---------------

The extractor writes and the SAD array reads one macro. They never share a cycle: the extractor
writes grid row r+1 only after the SAD array has searched every block of grid row r, and the
SAD array reads a grid row only after the extractor has completed it. The ISP stream waits
instead (``s_isp_tready`` low, section 3.1).

5.6 Window sets
---------------

The window fetch writes one set while the SAD array reads the other; the set written is never the
set read. A set is filled again only after the SAD array has freed it, and read only after the
fetch has completed it. Beats of one window arrive in any order; the search of the block starts
after the window's last beat is written.

5.7 Source cache sets
---------------------

The source fetch writes one set while the interpolator reads the other; the set written is never
the set read. A tile whose set is not yet filled when it starts waits (a miss); within a filled
set every read is a hit. A set is filled again only after the last sample of its tile has been
read.

5.8 Vector table
----------------

The SAD array writes each entry once a frame; the estimator reads the table in its residual
pass. While the estimator reads, the SAD array holds its next write, so writes and reads never
share a cycle. The estimator's sums take every vector write in the cycle it happens.

5.9 Pending parameter slot
--------------------------

The estimate of a frame loads the pending slot one cycle after ``est_done``. The resampler takes
the pending slot into its active set when it has no active frame.

- Estimate and take in the same cycle: the take moves the older estimate into the active set and
  the newer estimate loads the slot; nothing is skipped.
- Estimate while the slot is full and not taken in that cycle: the newer estimate replaces the
  older; the older frame's warp is skipped, ``SKIP_COUNT[15:0]`` counts it, the cause SKIP is
  raised, and the older frame's source buffers are released.
- The release of a skipped frame and the release of the active frame at its last beat in the
  same cycle: both are reported, the skipped frame's first and the active frame's one cycle
  later; ``RELEASE[7:0]`` then shows the active frame's tag.

No tile mixes two parameter sets: the active set changes only between frames.

5.10 Configuration hand-off against APB writes
----------------------------------------------

The shadow set is ``CTRL.ENABLE`` and the registers 0x040 to 0x090. A write of 1 to
``CTRL.COMMIT`` while no hand-over is pending starts one: ``COMMIT_PENDING`` rises, the core
loads every ``cfg_*`` bit from the shadow set in one core cycle, three to five ``core_clk``
edges after the ``apb_pclk`` edge that ends the write, and the four-phase handshake then
completes; ``COMMIT_PENDING`` falls about six ``apb_pclk`` cycles after the write. While
``COMMIT_PENDING`` is 1:

- a write to a configuration register completes with ``apb_pslverr`` = 1 and changes nothing;
- a write to ``CTRL`` changes ``STOP`` but not ``ENABLE``, without an error;
- a write of 1 to ``COMMIT`` starts nothing; software writes it again after
  ``COMMIT_PENDING`` falls.

Software therefore writes the set, commits, and polls ``COMMIT_PENDING`` (or ``CTRL.COMMIT``)
until it reads 0 before it writes the next set. Reads are free at any time.

The APB side also starts a hand-over by itself, with no write, when the core asks for a set:
the core asks whenever it holds none (``CFG_VALID`` = 0) and is not in reset, as after a core
reset; the APB side answers if ``SHADOW_VALID`` is 1 and no hand-over is pending. Such a
hand-over is sent only while the shadow holds no configuration write made since the last
commit (a write to a configuration register, or to ``CTRL.ENABLE`` without ``COMMIT``); while
it holds one, the request is answered by the next commit. So the core never takes a set in
which some fields are new and others old.

The core holds no set from its reset, and while the APB side is in reset; it loads a set only
while the APB side is not in reset. A hand-over started before a core reset stays pending until
the core leaves the reset, and configuration writes fail meanwhile. A commit written in the
first access after an APB reset completes the write at once; the core loads the set when it
sees the APB reset end, about three ``apb_pclk`` cycles after ``prst`` falls.

5.11 Commit near ``s_isp_tuser``
--------------------------------

The frame sequencer copies the core's ``cfg_*`` into a frame's record, and decides whether to
capture the frame, in the cycle after the frame's ``s_isp_tuser`` beat is accepted. Let T be the
``core_clk`` edge at which that beat is accepted:

- if the core loaded the new set at T or earlier, the frame uses the new set;
- if the core loads it at T + 1 or later, the frame uses the old set and the next frame the new
  one;
- every frame uses one whole set, old or new, never a mix.

From the APB side: a commit whose ``COMMIT_PENDING`` has fallen before the frame's
``s_isp_tuser`` beat is offered applies to that frame; a commit written after that beat was
accepted applies to the next frame; in between, it applies whole to exactly one of the two.
``CTRL.STOP`` is not part of the set and reaches the core through a two-flop synchroniser. It
acts on the frames whose first beat is accepted from the third ``core_clk`` edge after the
``apb_pclk`` edge that ends the write. A frame accepted at the second edge may still be
captured.

5.12 Interrupt causes against ``IRQ_STATUS`` writes
----------------------------------------------------

A cause is a sticky bit in the core, carried to ``IRQ_STATUS`` as a four-phase level; the APB
side sets the ``IRQ_STATUS`` bit when the level rises and acknowledges it, and the core clears
the level on the acknowledge. Any number of events of one cause before the acknowledge set the
bit once; an event during the acknowledge raises the level again after it, and sets the bit
again. A W1C write that clears a bit in the same ``apb_pclk`` cycle as that cause arrives leaves
the bit set. A reset of either side alone raises no cause; a cause whose level is up but not yet
taken by the APB side when the APB side is reset is lost.

5.13 Values wider than one register
-----------------------------------

``EST_C_LO``/``EST_C_HI`` and ``EST_F_LO``/``EST_F_HI`` are two reads, which may fall in two
snapshots. The estimate fields change together, once an estimate (about once a frame). The
order of the two reads is free; both halves belong to one estimate if no estimate arrives
between them, as when software reads them after the cause ``EST_DONE`` and well before the next
frame's estimate.

5.14 Cut frames against frame starts
------------------------------------

- A frame cut in the cycle in which its own search starts (its record waited until then): the
  search starts, gets its tag, and is stopped at once.
- A frame cut while the stopped search of an earlier cut frame has not ended: its record has
  not started, so it is dropped as a skipped search; the stopped search ends as before.
- The frame whose ``s_isp_tuser`` beat cuts a frame is captured by the usual rule; its record
  waits until the stopped search has ended, and its search starts in the cycle after. Its
  estimate is identity motion (section 6), also when the cut frame's record was dropped.
- A frame captured at a beat that cuts a frame and then cut itself gets no estimate, as any cut
  frame, and the frame whose beat cuts it gets identity motion in turn.
- Several cut frames before the APB side takes the cause set CUT once (section 5.12).

6. Frames at the ports
======================

- A frame is captured at its ``s_isp_tuser`` beat if the core holds a committed set
  (``CFG_VALID``), ``ENABLE`` is set in it and ``STOP`` is clear (section 5.11).
- A captured frame's search starts when the previous frame's search has ended; the frame then
  gets the next frame tag, counted from 0 after a core reset (frames started, mod 256). A captured
  frame that a newer captured frame replaces before its search starts gets no tag: it is counted
  in ``SKIP_COUNT[31:16]`` and raises the cause SKIP; no unit has read its buffers.
- Its estimate reaches the pending slot at most 2,000 cycles after its last vector
  (``EST_LATENCY``, cause EST_DONE, ``FRAME_TAGS`` pending tag).
- Its warp starts, with ``m_enc_tuser``, when the resampler takes the slot (``FRAME_TAGS``
  active tag); the frame ends with its last tile's ``m_enc_tlast`` (cause FRAME_DONE), and its
  source buffers are released (cause RELEASE).
- The first frame started after a core reset is searched against the quarter-scale copy named by
  its ``REF_BASE``, whatever that buffer holds.
- A cut frame (section 3.1) raises the cause CUT and gets no estimate: the estimator's camera
  path stays as the last estimate left it, and no warp or ``m_enc_tuser`` comes of the frame. If
  its search had not started, the frame is dropped as a skipped search: no tag,
  ``SKIP_COUNT[31:16]``, cause SKIP. If its search had started (the frame has a tag), the search
  stops: no further window is read and no further block is searched; the reads and block
  searches under way complete, their vectors are discarded, and the search ends, at most one
  block search (6,240 cycles at ``SAD_COLS`` = 12) after the cut, or later by the remaining
  time of the previous frame's estimate, which holds the vector writes, and by the read latency
  of the window reads under way. The next captured frame's search then starts. The output of
  earlier frames is not affected.
- The frame captured at the ``s_isp_tuser`` beat that cuts a frame gets identity motion,
  whatever its search finds, because its reference (the copy named by its ``REF_BASE``, the cut
  frame's) was written only down to the cut and holds an older frame below it. Its estimate is
  that of a frame whose first fit has too few inliers: ``STATUS.EST_IDENT`` is set, the path
  filter runs with zero motion, ``EST_INLIERS[7:0]`` equals ``EST_INLIERS[15:8]``, and the
  frame is warped as any frame. Its tag, releases, causes and ``EST_LATENCY`` are those of such
  a frame. The first frame captured after a core reset is never captured at a cutting beat.

7. Buffer rotation and release
==============================

Software rotates the DRAM buffers: for each frame it commits the luma and CbCr addresses of the
source frame that the ISP writes and the address of the previous frame's quarter-scale copy,
before that frame's ``s_isp_tuser`` beat (section 5.11).

**Release rule.** A source buffer (luma and CbCr planes) may be rewritten only after its frame's
release: the cause RELEASE has been raised, ``RELEASE[7:0]`` shows that frame's tag or the tag of
a frame started later, and ``FRAME_TAGS``, read after ``RELEASE``, shows that frame in neither
slot. A frame's source buffers are released when its last beat is accepted by the
encoder, or when its warp is skipped (section 5.9).

A quarter-scale copy written during frame t is released when the search of the next frame
started, t + 1, ends, and ``RELEASE[15:8]`` then shows t. It may be rewritten only after that
release. That search reads it as its reference unless a frame whose search is skipped came
between them (below). The reference of the first frame started after a core reset
belongs to no started frame and raises no release.

A frame whose search is skipped (section 6) gets no tag and no release. Its source buffers, and
the copy named by its ``REF_BASE``, are free at once. Its own quarter-scale copy is the reference
of the next frame started, in place of the copy of the frame started before it, and is free when
that frame's search ends. The software counts such frames by ``SKIP_COUNT[31:16]`` and keeps its
table from frame tags to buffers in step with it.

A cut frame whose search had started (section 6) keeps its tag. When its stopped search ends,
the quarter-scale copy of the frame started before it is released (``RELEASE[15:8]``, cause
RELEASE), as at the end of any search; its own copy, like any frame's, is released when the
search of the next frame started ends. Its source buffers are read by no unit and get no
release of their own: they are free at once, and under the release rule above they are also
free once ``RELEASE[7:0]`` shows a frame started later. After the cause CUT, software tells the
two kinds of cut frame apart by ``SKIP_COUNT[31:16]``. This holds when software reads
``SKIP_COUNT`` after each cut. After several cuts it learns how many were dropped, not which.

``FRAME_TAGS`` shows the tags of the frames whose source buffers the resampler still holds
(active and pending slots). Source buffers are released in tag order, except that a skipped warp
is released when it is replaced, while an older frame may still be warped.

8. Resets
=========

8.1 Core reset alone (``core_rst_n``)
-------------------------------------

- From the second ``core_clk`` edge after ``core_rst_n`` falls until the second edge after it
  rises, ``rst`` is high and ``s_isp_tready``, ``m_axi_arvalid``, ``m_axi_rready`` and
  ``m_enc_tvalid`` are 0: no port accepts or offers a transfer.
- The tile in flight on the encoder stream is cut off; after release, output restarts with
  ``m_enc_tuser`` on the first beat of the next frame warped.
- Every core register with a reset clears: frame tags restart at 0, the pending and active slots
  empty, the outstanding table empties, the counters clear, ``CFG_VALID`` clears, and the camera
  path restarts.
- The APB-side registers keep their values; ``IRQ_STATUS`` keeps its bits and no cause is
  raised. The snapshot copies show the core's reset values after the next snapshot.
- If ``SHADOW_VALID`` is 1, the APB side hands the shadow set to the core again (section 5.10),
  at once if no configuration write was made since the last commit, else at the next commit. The
  core captures frames from the first ``s_isp_tuser`` beat accepted after the load. If
  ``SHADOW_VALID`` is 0 the core starts no frame until a commit.
- A snapshot of the status registers under way when the core reset comes completes with the
  values taken before the reset; the next one carries the core's reset values.
- R beats of reads sent before the reset, if the NoC still delivers them, are discarded and
  counted (section 5.2); the SoC resets the NoC port with ``core_rst_n``, so that the NoC drops
  them (integration notes, section 4).
- First access after release: in the first ``core_clk`` cycle after ``rst`` falls,
  ``s_isp_tready`` and ``m_axi_rready`` are still 0; from the second cycle they are high (an ISP
  beat is accepted and discarded until a frame is captured; an R beat is accepted as a stray).
  ``m_axi_arvalid`` stays 0 until a frame's search starts, and ``m_enc_tvalid`` until a frame's
  warp starts.

8.2 APB reset alone (``apb_presetn``)
-------------------------------------

- ``apb_pready`` is 0 while ``prst`` is high and in the first ``apb_pclk`` cycle after: no
  access completes. Every APB-side register returns to its reset value; ``apb_irq`` is 0 from
  the first ``apb_pclk`` edge after ``prst`` rises; ``SHADOW_VALID`` is 0.
- No configuration reaches the core from the reset, and no cause is raised. The core clears
  ``CFG_VALID`` while the APB side is in reset.
- The core sees an APB reset only while ``core_clk`` runs, so ``core_clk`` must run from
  ``apb_presetn`` falling until five ``apb_pclk`` cycles after it rises.
- The core completes the frames already captured (their search, estimate and warp) with the
  records they hold, then captures no frame until a new commit.
- First access after release: an access whose access cycle is the first ``apb_pclk`` cycle
  after ``prst`` falls waits one cycle (``apb_pready`` 0); from the second cycle accesses
  complete with no wait state.

8.3 Both resets
---------------

Both sides start from their reset values; the core starts no frame until software writes the
shadow set, sets ``ENABLE`` and commits. The order in which the two resets end is free.
