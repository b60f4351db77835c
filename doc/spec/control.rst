14.5 Control: registers, crossings, resets, frame sequencing and the top
------------------------------------------------------------------------

The control units are ``eis_regs`` (``u_regs``) and ``eis_frame`` (``u_frame``). ``u_regs`` holds
the APB3 slave, the shadow set, the status snapshot, the interrupt causes and every crossing
between ``apb_pclk`` and ``core_clk``. ``u_frame`` holds frame acceptance, the next-frame record,
frame start, tags, releases, the estimate latency and the counters. This section also covers the
wrappers (``eis_sram_256x128``, ``eis_sram_256x64``, ``eis_sram_256x32``, ``eis_clk_gate``,
``eis_revision``, ``eis_sync``, ``eis_reset_sync``) and the glue of ``eis_top``. The ports and
registers as software sees them are in the ports and registers (sections 3.4, 3.5, 4, 5.10 to
5.13, 6 to 8). The unit signals are those of the unit interfaces, with the differences listed in
14.5.1.

14.5.1 Top level
~~~~~~~~~~~~~~~~

``eis_top`` instantiates every unit, the 18 SRAM wrappers and the six macro clock gates with the
instance names of the unit interfaces, section 1. Its own logic:

- **Port gates.** ``s_isp_tready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``m_enc_tvalid`` are
  the AND of the unit's output and ``~rst``.
- **Block queue port.** ``ce = blkx_bq_we | sad_bq_re`` and ``we = blkx_bq_we``. The address is
  ``blkx_bq_addr`` when ``blkx_bq_we`` is high and ``sad_bq_addr`` otherwise, and the write data
  is ``blkx_bq_wd``. The extractor writes only between ``sad_row_done`` and the next
  ``blkx_row_ready``, so the two never share a cycle, and an assertion in ``eis_top`` reports a
  cycle with both.
- **Vector table port.** While ``est_busy`` is high the estimator owns the port
  (``ce = est_vec_re``, ``we = 0``, address ``est_vec_addr``). Otherwise the SAD array does
  (``ce = we = sad_vec_we``, address ``sad_vec_addr``, data ``sad_vec_wd``). The SAD array holds
  its writes while ``est_busy`` is high.
- **Macro clock gates.** ``u_cg_blkq`` (enable: the queue's ``ce``), ``u_cg_vec`` (the table's
  ``ce``), ``u_cg_win_a``, ``u_cg_win_b``, ``u_cg_src_a`` and ``u_cg_src_b`` (the OR of the four
  banks' ``ce`` of the set) clock the macros of their group, with ``test_en`` = ``scan_en``. A
  macro's clock pulses only in cycles in which its group is accessed. A wrapper's ``rd`` is used
  only in the cycle after an access, so the gate changes nothing that a unit reads.
- **Scan.** In the RTL ``scan_out`` is 0 and ``scan_in`` is unused. The chains are stitched in
  the layout (section 12).

The units' ports differ from the unit interfaces where their own sections say so (14.1,
14.2, 14.3.1 and 14.4, 'Ports beyond the unit interfaces'). The top joins the SAD array's bank
port groups into vectors indexed ``4 x set + bank`` (set A = 0), as the resampler's already are.
No unit reads ``rec_q_w`` or ``rec_q_h``.

14.5.2 Wrappers
~~~~~~~~~~~~~~~

``eis_sram_256x128``, ``eis_sram_256x64``, ``eis_sram_256x32``
    Ports ``clk, ce, we, addr[7:0], wd, rd``. Each holds the kit macro (``fakeram_256x128``,
    ``fakeram_256x64``, ``fakeram7_256x32``) as ``u_mem`` with ``ce_in``, ``we_in``, ``addr_in``,
    ``wd_in``, ``rd_out`` and ``clk`` connected straight through. The kit's simulation models of
    these macros OR the write data into the old word (``mem <= wd | mem``) and drive ``rd_out``
    to X after an edge with ``ce_in`` low, so a bench that rewrites a word must use a model that
    replaces it.

``eis_clk_gate``
    Ports ``clk, en, test_en, gclk``. It holds the kit cell ``ICGx1_ASAP7_75t_L`` as ``u_icg``
    (``CLK``, ``ENA``, ``SE``, ``GCLK``). The Liberty cell is a latch on ``ENA | SE``, open while
    ``CLK`` is low, and ``GCLK = CLK & latch``.

``eis_revision``
    Port ``version[7:0]``, the ``ID`` register's bits 7:0 (0x03), instance ``u_rev`` in
    ``eis_regs``. Each bit is one kept kit tie cell, ``u_bit0`` to ``u_bit7``: bit 0 a
    ``TIEHIx1_ASAP7_75t_L`` and bits 1 to 7 ``TIELOx1_ASAP7_75t_L``. The cells stand under
    ``EIS_KIT_TIES``, which only the synthesis script defines. Without it (every bench, lint,
    coverage, mutants and the equivalence reference) each bit is the same constant, assigned,
    since the benches have no model of the tie cells. Synthesis keeps the eight cells, each
    driving the read logic of its bit, and ``make revision-netlist`` checks it.

``eis_sync``
    Parameter ``W``. Two flops a bit (``meta``, ``stable``), no reset and no logic between them.
    ``q`` is the second flop.

``eis_reset_sync``
    Two flops in series sample ``rst_in_n``, and ``rst_out = ~second``. Assertion and release
    each take two edges of the domain clock.

14.5.3 Resets
~~~~~~~~~~~~~

``rst`` and ``prst`` come from ``u_rst_core`` and ``u_rst_apb``. Inside ``u_regs`` the APB
side keeps ``prst_q`` and ``prst_q2``, ``prst`` one and two ``apb_pclk`` cycles late:

- ``apb_pready = ~(prst | prst_q)`` is low while ``prst`` is high and in the cycle after.
- The shadow set (``CTRL.ENABLE`` and 0x040 to 0x090) takes its defaults while ``prst_q`` is
  high, and every other APB-side register resets with ``prst``. The shadow set therefore stays
  unchanged for one ``apb_pclk`` cycle after the hand-over request falls at the start of an APB
  reset, and a load that the core makes from a request it still sees high reads a stable set.
  This needs the core to see the request fall within one ``apb_pclk`` period, which takes three
  ``core_clk`` edges at most (2.7 ns against 10 ns at the nominal clocks).
- ``busy_q``, the registered OR of ``prst``, ``prst_q`` and ``prst_q2``, is the APB reset level
  that crosses into the core (``prst_c`` there). It falls three ``apb_pclk`` edges after
  ``prst`` falls, so that the core holds its side of the status snapshot (14.5.6) until the APB
  side has seen the snapshot request fall. A commit written in the first access after an APB
  reset therefore reaches the core while ``prst_c`` is still high, and the core loads it when
  ``prst_c`` falls.

Registers without a reset, and why:

- ``cfg_*`` in ``u_regs`` and ``rec_*`` in ``u_frame`` are data read only under a valid bit that
  the reset clears (``cfg_valid``, or a waiting record).
- ``s_req`` and ``snap_c`` (the core side of the status snapshot) are not reset by ``rst``, so
  that a core reset never changes ``snap_c`` while the APB side may sample it (14.5.6).
  ``s_req`` is cleared while ``prst_c`` is high, which also clears it after power-on. Without
  that clear, an unknown value taken at power-on would circulate in the request and acknowledge
  loop of a four-state simulation, and no snapshot would load.
- The synchroniser flops and ``prst_q``.

14.5.4 APB slave
~~~~~~~~~~~~~~~~

The slave is APB3 with ``apb_paddr[11:2]`` as the word address, and ``apb_paddr[1:0]`` is
ignored. In every cycle in which ``apb_psel`` is high and no access completes (the setup cycle,
and access cycles with ``apb_pready`` low), ``u_regs`` registers the read data of the addressed
register and its decode (mapped, read-only, configuration). The ``ID`` word is the constant
0x45_4953 above the version byte of ``u_rev``. ``apb_prdata`` is that register. It holds the read
data in the access cycles of a read and is 0 at all other times, since it loads 0 in the setup
cycle of a write and clears at the edge that ends an access. In the access cycle:

- ``apb_pslverr = 1`` for an unmapped address (read or write; a read returns 0), a write to a
  read-only register, and a write to a configuration register while a hand-over is pending.
  Such an access changes nothing.
- Otherwise a write takes effect at the edge that ends the access cycle. A write to ``CTRL``
  while a hand-over is pending changes ``STOP`` only. ``IRQ_STATUS`` is write-one-to-clear, and a
  cause that arrives at the same edge stays set.
- ``apb_irq`` is a register: ``OR(IRQ_STATUS & IRQ_ENABLE)`` of the previous cycle.

14.5.5 Configuration hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

APB side: ``xreq`` rises at the edge of a write of ``CTRL.COMMIT = 1``, or when the core asks for
the set (``cfg_need``, synchronised) while ``SHADOW_VALID`` is 1, in both cases only while no
hand-over is pending. ``xreq`` falls at the edge after the synchronised acknowledge is seen high.
The hand-over is pending (``COMMIT_PENDING``, ``CTRL.COMMIT``) while ``xreq`` or the
synchronised acknowledge is high. While it is pending the shadow set does not change, so
configuration writes fail and ``CTRL.ENABLE`` is kept. ``SHADOW_VALID`` is set by every write of
``CTRL.COMMIT = 1`` and cleared by ``prst``.

Core side: ``load = xreq_c & ~xack & ~prst_c`` (``xreq_c``, ``prst_c``: synchronised). At a load
edge every ``cfg_*`` bit and ``cfg_enable`` take the shadow set, and ``cfg_valid`` and ``xack``
rise. ``xack`` falls when ``xreq_c`` is low. ``cfg_valid`` is cleared by ``rst`` and while
``prst_c`` is high. ``cfg_need`` is ``~(cfg_valid | load)`` registered, and 0 while ``rst`` is
high. The core thus asks for the set whenever it holds none, but not while it is in reset, so
that no hand-over starts toward a core in reset. A hand-over started before a core reset stays pending until the
core leaves the reset, and configuration writes fail meanwhile.

A request of the core is answered only while ``shadow_dirty`` is 0. ``shadow_dirty`` is set by
an accepted write to a configuration register, or to ``CTRL`` that changes ``ENABLE`` without a
hand-over, and cleared by a commit that starts a hand-over and by the APB reset. While it is 1
the next commit answers the request, so the core never takes a half-written set.

A load at the same edge as a frame's acceptance (the edge that ends the ``blkx_sof`` cycle)
takes effect from the next frame. That frame's record and its ``frm_take`` use the set held
before the edge. ``blkx_sof`` is high in the cycle after the edge at which the ``s_isp_tuser``
beat is accepted, so a set loaded at that acceptance edge or earlier applies to the frame.

14.5.6 Status snapshot
~~~~~~~~~~~~~~~~~~~~~~

Core side: ``s_req <= ~s_ack_c`` every cycle (``s_ack_c`` is the synchronised acknowledge), and
``snap_c`` (306 bits) loads at the edge at which ``s_req`` rises. While ``prst_c`` is high,
``s_req`` is 0 and ``snap_c`` does not load.

APB side: ``s_ack`` follows the synchronised request (0 while ``prst``), and ``snap_p`` loads from
``snap_c`` at the edge at which the synchronised request is high and ``s_ack`` is still low.
``snap_c`` is unchanged from its load until the core sees the acknowledge, after the APB side has
sampled it.

- A core reset does not touch ``s_req`` or ``snap_c``. A snapshot in flight completes with the
  data loaded before the reset, and the next one carries the reset values of the core.
- An APB reset clears ``s_ack`` and ``snap_p``. The core lowers ``s_req`` and keeps ``snap_c``
  while ``prst_c`` is high, so any sample that the APB side takes of a request it still sees high
  after its reset reads a held ``snap_c``. The next snapshot starts when ``prst_c`` falls.

The loop repeats about every six ``apb_pclk`` cycles, and the unit bench reads status 12
``apb_pclk`` cycles after each event.

Layout of ``snap_c`` and ``snap_p``:

==========  ==================================================================
bits        content
==========  ==================================================================
15:0        warps skipped (``frm_skip_warp``)
31:16       searches skipped (``frm_skip_search``)
47:32       stray R beats (``frm_stray_count``)
55:48, 56   active tag and valid (``rsmp_act_tag``, ``rsmp_act_valid``)
64:57, 65   pending tag and valid (``rsmp_pend_tag``, ``rsmp_pend_valid``)
73:66       tag of the last source-buffer release
81:74       tag of the last quarter-scale release
82          a release has been seen
98:83       estimate latency, last
114:99      estimate latency, largest
122:115     inliers of the last refit
130:123     valid vectors of the last frame
155:131     A
180:156     B
217:181     C
242:218     D
267:243     E
304:268     F
305         identity used (``est_ident``)
==========  ==================================================================

The estimate fields are held in ``u_regs`` from ``est_done`` (``eh_*``, reset by ``rst``),
since ``u_est`` gives them only in the ``est_done`` cycle. ``STATUS.IDLE`` and
``STATUS.CFG_VALID`` are synchronised live, each on its own.

14.5.7 Interrupt causes
~~~~~~~~~~~~~~~~~~~~~~~

The events (``frm_irq_ev``) are registered in ``u_frame``:

=====  ===========  ==================================================
cause  name         event
=====  ===========  ==================================================
0      FRAME_DONE   ``rsmp_frame_done``
1      SKIP         ``rsmp_skip`` or a search skip
2      AXI_ERR      ``axi_err``
3      EST_DONE     ``est_done``
4      RELEASE      ``rsmp_rel`` or a quarter-scale release
5      STRAY        ``axi_stray``
6      CUT          ``blkx_cut`` (a frame cut short)
=====  ===========  ==================================================

Core side, per cause: ``c_req <= ~c_ack_c & (c_req | c_pend | ev)`` and
``c_pend <= c_ack_c & (c_pend | ev)``, both cleared by ``rst``. Events while the acknowledge is
high wait in ``c_pend`` and raise the level again once it falls.

APB side, per cause: ``c_ack`` follows the synchronised level, and the ``IRQ_STATUS`` bit is set
when the synchronised level is high, ``c_ack`` is low and ``armed`` is high. ``c_ack`` and
``armed`` clear on ``prst``. ``armed`` is 1 from the second cycle after, so the first cycle loads
``c_ack`` without setting a cause. A core reset only lowers levels, which set nothing. An APB
reset loses a level that is high and not yet taken.

14.5.8 Crossings
~~~~~~~~~~~~~~~~

Every signal from one domain into the other, in ``u_regs``:

==========================  ======================  ===============================================
source                      destination             scheme
==========================  ======================  ===============================================
``xreq`` (APB)              core                    synchroniser ``u_sync_xreq``
``ctrl_stop`` (APB)         core ``cfg_stop``       synchroniser ``u_sync_stop``
``busy_q`` (APB reset)      core                    synchroniser ``u_sync_prst``
``c_ack[6:0]`` (APB)        core                    synchroniser ``u_sync_cack`` (7 bits, each
                                                    bit its own handshake)
``s_ack`` (APB)             core                    synchroniser ``u_sync_sack``
``xack`` (core)             APB                     synchroniser ``u_sync_xack``
``cfg_need`` (core)         APB                     synchroniser ``u_sync_need``
``cfg_valid`` (core)        APB                     synchroniser ``u_sync_cfgv``
``frm_idle`` (core)         APB                     synchroniser ``u_sync_idle``
``c_req[6:0]`` (core)       APB                     synchroniser ``u_sync_creq``
``s_req`` (core)            APB                     synchroniser ``u_sync_sreq``
``sh_*`` shadow set (APB)   core ``cfg_*``,         qualified: loaded by ``load``, from
                            ``cfg_enable``          ``u_sync_xreq`` and ``u_sync_prst``
``snap_c`` (core)           APB ``snap_p``          qualified: loaded by the rising synchronised
                                                    request from ``u_sync_sreq``
``core_rst_n``              core                    reset synchroniser ``u_rst_core``
``apb_presetn``             APB                     reset synchroniser ``u_rst_apb``
==========================  ======================  ===============================================

Every source of a synchroniser is a flop of its own domain. Each path is bounded by
``set_max_delay`` to one core period of the level: 0.888 ns in the functional constraints of
level ``eis``, and 0.800 ns in those of level ``eis_1250`` and in the shared shift constraints
(section 8.4).

14.5.9 Frame sequencer
~~~~~~~~~~~~~~~~~~~~~~

``u_frame`` accepts frames, starts their searches, tags them, reports releases and measures the
estimate latency.

- ``frm_take = cfg_valid & cfg_enable & ~cfg_stop``, combinational, answers ``blkx_sof`` in its
  cycle. A taken frame (``blkx_sof & frm_take``) loads ``rec_*`` from ``cfg_*`` at the edge that
  ends that cycle and sets ``wait_valid``. If ``blkx_cut`` is high in that cycle, bits 7 to 5 of
  ``rec_est_min_inliers`` are set, which gives the frame identity motion (section 7.4).
- ``frm_start = wait_valid & ~search_busy``, from registers, is high for one cycle, and ``rec_*``
  and ``frm_tag`` hold the started frame in it. ``search_busy`` is set by ``frm_start`` and
  cleared by ``sad_frame_done``, or by ``frm_flush`` at the end of a stopped search. A frame taken
  in the ``frm_start`` cycle waits for the next search.
- A frame taken while a record waits and a search runs replaces the waiting record. It is counted
  (``frm_skip_search``, cause SKIP) and never gets a tag.
- ``frm_tag`` is the count of frames started since ``rst``, from 0, modulo 256.
- Release of the quarter-scale copy: when a search ends (``sad_frame_done``, or ``frm_flush`` for
  a stopped search) and another frame was started before it since ``rst``, ``frm_rel_ref_tag``
  becomes the searched frame's tag less one. Release of source buffers: ``frm_rel_src_tag`` takes
  ``rsmp_rel_tag`` at ``rsmp_rel``. Either sets ``frm_rel_seen`` and the cause RELEASE.
- Estimate latency: ``lat_count`` is 2 in the cycle after ``sad_frame_done`` and counts up to
  0xFFFF. At ``est_done`` it becomes ``frm_lat_last``, which is E - S + 1 for ``sad_frame_done``
  in cycle S and ``est_done`` in cycle E, because the pending slot holds the estimate from cycle
  E + 1. In the cycle after, ``frm_lat_max`` takes it if it is larger.
- Counters of 16 bits, saturating at 0xFFFF and cleared by ``rst``: ``frm_skip_warp``
  (``rsmp_skip``), ``frm_skip_search`` and ``frm_stray_count`` (``axi_stray``).
- ``frm_idle`` (registered) is high when no record waits, no search runs, no estimate is
  outstanding (from ``sad_frame_done`` to ``est_done``), the resampler's pending and active slots
  are empty, and ``wf_busy``, ``rf_busy`` and ``rfetch_busy`` are low.

**Cut frames** (section 7.4). ``blkx_cut`` comes in a ``blkx_sof`` cycle, and the event of cause 6
is ``blkx_cut``.

====================================  ===========================================================
case                                  outcome
====================================  ===========================================================
a record waits and a search runs      The waiting record is the cut frame's. It is dropped
(``cut_drop``)                        (``wait_valid`` cleared, unless the new frame is taken in
                                      the same cycle and loads the record) and counted as a
                                      skipped search once, also when the new frame is taken.
otherwise (``cut_stop``: the cut      ``ab_go`` rises for one cycle, and it is ``frm_abort``.
frame's search runs, or starts in     From the next cycle ``ab_run`` is high until
that cycle)                           ``frm_flush = ab_run & idle_q``.
====================================  ===========================================================

``idle_q`` is ``sad_idle & wf_idle`` registered. In the first ``ab_run`` cycle it reflects the
``frm_abort`` cycle, in which the SAD array still has its frame open, so the flush comes only
after both units have acted on the abort. ``frm_flush`` clears ``search_busy`` and ``ab_run``
and, like ``sad_frame_done``, releases the copy of the frame started before.
``frm_cut_busy = cut_q | ab_run`` (``cut_q`` is ``blkx_cut`` registered) is high from the cycle
after any cut until the stopped search, if any, has ended.

Assertions report a cut with neither a waiting record nor a search, a stop while a stopped search
has not ended, ``frm_flush`` with ``sad_frame_done``, ``sad_frame_done`` with no search running,
and ``est_done`` with no estimate outstanding.

14.5.10 Unit bench
~~~~~~~~~~~~~~~~~~

``tb/unit/regs_tb.sv`` (file list ``tb/unit/regs_tb.f``) holds ``eis_regs``, ``eis_frame`` and the
two reset synchronisers wired as in ``eis_top``. The bench is the APB master and plays the core
units. ``core_clk`` has a period of 0.888 ns and ``apb_pclk`` 10 ns, with a phase taken from the
seed. The bench drives its inputs at falling edges and judges the core outputs only after the
core reset has acted once. It runs ten cases:

1. power-on and defaults, with an access in the first ``apb_pclk`` cycle after ``apb_presetn``
   rises;
2. read-back of every configuration register, and writes to read-only and unmapped addresses;
3. a commit, with a write during the pending hand-over;
4. frames, tags, a replaced frame, releases, latency, estimate status, ``IRQ_ENABLE``,
   ``apb_irq`` and W1C;
5. two AXI errors four core cycles apart (one cause) and three stray beats;
6. a commit while a ``blkx_sof`` arrives in every core cycle, each record compared with the
   ``cfg_*`` of its take cycle;
7. ``STOP``;
8. a core reset alone: a short one without commit, after which the core receives the set again,
   and a long one during which a commit stays pending, with a ``blkx_sof`` in the first cycle
   after ``rst`` falls;
9. an APB reset alone with cause levels in flight, the first access in the first ``apb_pclk``
   cycle after ``apb_presetn`` rises, the defaults, the waiting frame still started, and frames
   refused until a new commit;
10. a commit as the first access after an APB reset, which must complete with one hand-over.

Monitors check in every cycle that each record equals the ``cfg_*`` of its take cycle, that
``frm_take`` equals ``cfg_valid & cfg_enable & ~cfg_stop``, that ``apb_pready`` is 0 while
``prst`` is high, and that ``apb_pslverr`` is 0 outside the last cycle of an access. The ``ID``
register is read right after reset and after a write, so a version byte other than 0x03 fails
cases 1 and 2 (a copy with version 0x01 gave "ID right after reset: read 0x45495301, expected
0x45495303").

Runs, from the repository root, each printing ``BENCH PASS`` or ``BENCH FAIL``:

- the four-state simulator on ``tb/unit/regs_tb.f`` (top ``regs_tb``) at seeds 1 to 12;
- ``verilator --binary --timing --top-module regs_tb -f tb/unit/regs_tb.f``, then the binary with
  ``+verilator+seed+N +verilator+rand+reset+2`` for N = 1 to 10, with
  ``+verilator+rand+reset+1`` and with no option.

The file list names neither the clock gate nor the revision wrapper. Each run adds
``rtl/eis_clk_gate.v``, the bench's copy of the kit's ``ICGx1_ASAP7_75t_L`` model
(``BUILD/bench/models/ICGx1_ASAP7_75t_L.v``, which ``make bench`` writes) and
``rtl/eis_revision.v`` (its constant form, which needs no model) after ``-f tb/unit/regs_tb.f``.

The bench fails (four-state simulator, seed 1) on each of these changes of the RTL, with the case
that catches it:

- ``IRQ_STATUS`` set without the ``armed`` qualifier (case 9);
- ``frm_take`` without ``cfg_stop`` (the monitor, case 7);
- ``cfg_need`` set during ``rst`` (case 8);
- configuration writes allowed while pending (cases 3 and 8);
- the latency counter started one lower (case 4);
- events during an acknowledge dropped, with ``c_pend`` held at 0 (case 5);
- searches skipped not counted (case 4);
- a quarter-scale release at the first search after a reset (case 8);
- ``cfg_valid`` kept during an APB reset (case 9).

The load without the ``~prst_c`` term passes. Case 10 then makes a load that ``prst_c`` keeps
from setting ``cfg_valid``, the core asks for the set again, and a second hand-over sets it
within the bench's polling of ``COMMIT``. The term saves one hand-over but changes no outcome
that the bench reads.

Not covered by the bench: a hand-over or snapshot cut by a reset at each possible phase (the
shadow stretch of 14.5.3 and the reset-free snapshot of 14.5.6 are argued, not simulated at every
phase), counter saturation, and tag wrap-around.

14.5.11 Size
~~~~~~~~~~~~

Most of the two units is wide register banks, each bit a flop with its load condition:

==========================================  =====
bank                                        bits
==========================================  =====
shadow set ``sh_*`` (APB side)              422
committed set ``cfg_*`` (core side)         422
frame record ``rec_*`` (``u_frame``)        421
status snapshot ``snap_c`` and ``snap_p``   306 each
held estimate ``eh_*``                      191
==========================================  =====

Synthesized alone on the LVT slow-corner libraries (periods of 0.888 ns and 10 ns, each register
kept at its own polarity), ``eis_regs`` gives 5,935 cells with 1,766 registers, and 4,935 cells
with its bank enables made clock gates. ``eis_frame`` gives 1,835 cells with 563 registers. Both
are above the estimates of section 3.1 (3,500 and 1,000 cells) because of these banks.

14.5.12 Clock gates
~~~~~~~~~~~~~~~~~~~

Seven gates of step 1 (section 10.1) clock the banks of ``eis_regs`` and ``eis_frame`` that are
idle most of the time. The gate's enable covers every load of the banks behind it, so the
next-state function and every port are those of the ungated units in every cycle. A bank whose
enable equals the gate's has no load multiplexer. A bank with a synchronous reset has ``rst`` (or
``prst``) in its gate's enable. The synchronisers (``eis_sync``) and the APB decode, interrupt
and hand-over registers stay on their clocks.

===============  ========  =============  ==========================================  ====================================
gate             clock     module         banks (bits)                                enable
===============  ========  =============  ==========================================  ====================================
``u_cg_shadow``  apb_pclk  ``eis_regs``   the shadow set ``sh_*`` (422)               ``prst_q | wr_ok``
``u_cg_snap_p``  apb_pclk  ``eis_regs``   ``snap_p`` (306)                            ``prst | (s_req_p & ~s_ack)``
``u_cg_cfg``     core_clk  ``eis_regs``   the committed set ``cfg_*`` (422, 396 read  ``load``
                                          by the units)
``u_cg_est``     core_clk  ``eis_regs``   the held estimate ``eh_*`` (191)            ``est_done | rst``
``u_cg_snap``    core_clk  ``eis_regs``   ``snap_c`` (306)                            ``~s_req & ~s_ack_c & ~prst_c``
``u_cg_rec``     core_clk  ``eis_frame``  the record ``rec_*`` (421, 395 read)        ``take_now``
``u_cg_stat``    core_clk  ``eis_frame``  ``tag_next``, ``tag_search``, ``started``,  ``cg_stat_en`` (below)
                                          ``search_seen``, ``lat_run``,
                                          ``lat_count``, ``frm_lat_last``,
                                          ``frm_lat_max``, ``frm_rel_*``,
                                          ``frm_skip_*``, ``frm_stray_count`` (132)
===============  ========  =============  ==========================================  ====================================

The bit counts are the RTL's. The elaboration drops the 26 bits of ``cfg_q_w`` and ``cfg_q_h``,
and of ``rec_q_w`` and ``rec_q_h``, that no unit reads.

``cg_stat_en = rst | frm_start | sad_frame_done | frm_flush | lat_run | lat_new | rsmp_rel |
rsmp_skip | blkx_sof | blkx_cut | axi_stray``. Together the terms cover every load of the banks
behind the gate: a skipped search needs ``blkx_sof`` or ``blkx_cut``, a quarter-scale release a
search's end, and a step of the latency count ``lat_run``. ``lat_new`` has its own process on
``core_clk``, since it must fall while the gate is closed.

Every enable comes from registers through at most three gate levels, well ahead of the gates'
lead over their registers' clock. ``sad_frame_done``, ``rsmp_rel``, ``rsmp_skip`` and
``axi_stray`` are registers of their units, ``load`` is an AND of three registers, ``take_now``
is ``blkx_sof`` (an AND of two registers) with the three ``cfg_*`` flags, and ``est_done`` is the
sequencer's registered end pulse. The two APB gates' enables come from the APB inputs at
100 MHz.

**Proofs** (``make gates-regs-proof``, ``make gates-frame-proof``; ``tests/proofs/gates_regs.mk``
and ``gates_frame.mk``). Each unit of ``rtl/``, its gates written as the enables that they are in
func mode, is compared with the ungated module (``tests/cases/proofs/release_1.1/``), flattened
with every register on a port. The miter (``tests/proofs/gates_regs_equiv.sv``,
``gates_frame_equiv.sv``) asserts every output and every register equal in every cycle, and
``sat -tempinduct`` proves it from a start of zeros with every input free in every cycle, ``rst``
and ``prst`` included and the modules' one-line assertions left out. Both clocks step together in
the proof. That covers any order of their edges, since every register is compared with its own
copy and the next-state functions are compared as functions.

=============================  ==========================================  ==================
proof                          size                                        induction length
=============================  ==========================================  ==================
``eis_regs`` with its          34 outputs, 82 registers                    1
synchronisers
``eis_frame``                  43 outputs, 13 registers besides the        1
                               output registers
=============================  ==========================================  ==================

The bad cases ``tests/cases/proofs/gates_regs_est_reset.patch`` (``u_cg_est`` without ``rst``)
and ``gates_frame_stat_reset.patch`` (``u_cg_stat`` without ``rst``) must each give a model of the
base case at step 2, a reset after a load that leaves the bank unreset. The gates' timing and the
scan shift mode (test enable 1) are left to sign-off, and the simulator's unknown values to the
unit bench's four-state runs.
