Runs
====

This folder keeps the runs of the block: what was run, on which commit, what came out and what it
decided.

- ``runs.csv``: the table of the runs, one row a run, in the order of their start time.
- ``records/``: a short record of each run in the table, named by its ``run`` column
  (``records/<run>.rst``): what was run, on which commit, what came out, what it decided, and the
  source of each figure.
- ``place/``: excerpts of the placement (``make place``, ``make early``), written by
  ``flow/excerpt.sh``; the history of this folder holds each committed placement.
- ``signoff/`` and ``signoff.csv``: excerpts and the recorded figures of the signed-off runs
  (``make signoff``, ``make signoff-excerpt``): ``signoff/eis/`` and ``signoff/eis_1250/`` hold
  each level's verdict, slack, hold by group of ends, IR, macro power and figures, and
  ``release_verdict.txt``, the verdict of its release run (``signoff run signoff/LEVEL.toml
  --release``, written by ``flow/signoff_excerpt.py``); ``signoff/`` itself holds what both
  levels share: the clock report, the cell report, the spare report and the revision check of
  the hand-off layout (``spare_report.txt``, ``revision_check.txt``), the layout picture and the
  shift-mode power estimate (``power_shift_TT.txt``); ``signoff/post_release/LEVEL/`` the verdict, macro power and
  IR of each level's whole sign-off after the release with the block queue's ``macro_mw`` raised
  (run ``20261221-2138-signoff-macro-mw``).
- ``hold/``: hold-buffer tables (``make hold-table``, ``flow/hold.mk``): every hold buffer of a
  layout traced to the end it was inserted for, by end pin class, launch and capture clock branch and
  slack before repair, with the scan chains' links across branches; ``hold/hold_table_r12.rst`` is
  release 1.2's final layout and ``hold/hold_table_r13.rst`` release 1.3's (``hold/README.rst``).
- ``baseline_800/``: the released RTL of 1.0 built against the 800 ps constraints of the 1.25 GHz
  grade: its worst setup ends by unit after the clock tree and in sign-off's timing
  (``flow/ends_by_unit.py``), and its clock report at both periods; the reasons for the grade's
  RTL changes (design review, section 3).

All times are UTC. The runs listed so far are of 2026-12-21.

The table
---------

Columns of ``runs.csv``:

run
  ``YYYYMMDD-HHMM-name``: the date and the time the run started (or, where no start is kept, the
  time of its earliest surviving file), and a short name. ``sad8`` and ``sad12``: 8 or 12 columns
  of the SAD array (``SAD_COLS``).
commit
  The commit whose files the run read. For a sign-off run this is checked by comparing the source
  files that its report hashes (its ``inputs``) with the files of each commit. ``none (...)``: the
  hashed files equal those of no commit (the record names the nearest). ``not kept``: no surviving
  file ties the run to its sources.
stage reached
  The last flow stage or sign-off verdict of the run.
WNS (ps)
  Worst setup slack. Flow stages: the stage summary's ``setup_wns_ps``, functional mode with
  ``scan_en`` free, worst of the corners that the stage loads (placement: SS; routing and ECO: SS,
  TT and FF), 25 ps setup uncertainty, 5% derates (``flow/lib/eis.tcl``). Sign-off runs: the
  worst setup slack over both modes and the SS, TT and FF corners (``setup_slack_ns``; in every
  sign-off row here it is at func, SS).
TNS (ps)
  Sum of the negative setup slacks: the stage summary's ``setup_tns_ps``, or the sign-off excerpt
  ``slack.txt``. ``0 (no negative slack)``: the source gives no TNS, and every mode and corner has
  a worst setup slack of at least 0.
hold WNS (ps)
  Worst hold slack, 10 ps hold uncertainty. Flow stages: ``hold_wns_ps`` of the stage summary
  (placement rows are before the clock tree and the hold repair). Sign-off runs:
  ``hold_slack_ns``, the worst over modes and corners (at FF in every sign-off row here).
overflow
  Placement rows: the total overflow of the trial global route of the placement (the
  ``Total`` row, ``Max H / Max V / Total`` columns, of its congestion report, kept as
  ``runs/place/place_congestion.txt``). The routing and ECO stages keep no congestion report and
  their logs print no overflow figure, and sign-off reports none: ``not kept`` there.
DRC count
  Routing and ECO rows: the design rule markers of the router's check after fill (``drc_markers``
  of the stage's ``route.checks`` or ``eco.checks``). Sign-off rows: the violations of sign-off's
  DRC deck (``drc_violations``; the deck runs on 92 of the die's 459 windows, and markers in the
  rules that stock blocks also break are counted apart and not judged), or, where the run had no
  ``drc`` group, the ``rules`` item of its ``routing`` group, as the cell says.
area (um2)
  As the source gives it, named in the cell: ``cell``, the standard-cell area without macros,
  taps, fill and decap cells (``area_um2`` of a stage summary, ``cell_um2`` of the cell report,
  ``cell_area_um2`` of sign-off); ``core``, the core area (cell report ``core_um2`` or the
  floorplan log); ``die``, sign-off's ``die_area_um2``, or the width and height of the DEF's
  ``DIEAREA`` in um where that is all that is kept.

``not kept``: no committed file and no surviving log gives the figure. ``not run``: the run did
not compute it (no routing, or the group was not run). No figure is estimated or rebuilt.

Sources
-------

Each record names the source of each figure: a committed file at a commit (``git show
COMMIT:path``), or a log of the build folder in which the run wrote. The logs of the runs of
2026-12-21 are cited as "log of the earlier build, ``<stage>/<file>``, written HH:MM UTC", the
path taken inside that build folder; a later run's logs are cited the same way, with the date. A
build folder is not part of the repository and a later run of the same stage writes over it, so a
log is cited for a run only where its time, and its cell count or column count, place it in that
run. Logs are quoted a few lines at most and never committed.

Adding a run
------------

The table covers the runs up to commit 1685ddc. Later runs are added by these rules:

1. A run gets a row when it gives a figure that the repository cites (README, ``doc/``, a
   comment or a commit message), or when it decides something: a setting or a change taken or
   dropped, or a failure that leads to a change. Failed runs are kept.
2. The row is appended in the order of the start time, with the columns above; a cell that no
   file gives is ``not kept``, never an estimate.
3. The run's record, ``records/<run>.rst``, says in a few lines: what was run (the command or
   stage, and the settings that differ from the committed flow), on which commit, what came out
   (figures, each with its source), and what it decided and why. Where no file gives the reason,
   the record says that it does not say.
4. The row, the record and the run's committed excerpts (if any) go in one commit, whose message
   names the run.

Records
-------

=========================================  =======================================================
run                                        what
=========================================  =======================================================
``20261221-0639-route-sad8``               first routed layout (8 columns); its clock report fails
                                           on the vector table's clock lead
``20261221-0649-route-sad8-older-clock``   routing of an older clock-tree database; the router
                                           draws the wide trunk rule at least width (DRT-9973)
``20261221-0651-place-sad8``               first placement (8 columns), committed at d749db0
``20261221-0656-trunk-rule-trial-1``       clock-trunk rule trial: one Rect Only marker; dropped
``20261221-0713-trunk-rule-trial-2``       clock-trunk rule trial: no marker; taken into the flow
``20261221-0718-final-sad8``               first final layout built by the make targets (8
                                           columns)
``20261221-0719-signoff-sad8-six-groups``  sign-off of six groups: FAIL, 725 unlisted crossings
``20261221-0749-signoff-sad12-whole-1``    first whole sign-off (12 columns): FAIL
``20261221-0810-signoff-power-ir``         power and IR of the same layout: FAIL, 5.06% VDD drop
                                           at the vector table
``20261221-0828-signoff-sad12-whole-2``    second whole sign-off (12 columns, 85edfb0): FAIL in
                                           coverage and record
``20261221-0930-place-sad12``              placement at 12 columns, committed at e99fd89
``20261221-0932-signoff-e99fd89``          whole sign-off with ``--record``: SIGNOFF PASS
``20261221-1020-eco-hold-margin-12``       ECO with a 12 ps hold margin: not taken
``20261221-1023-rebuild-03992b7``          flow rebuilt at 03992b7: final DEF byte-identical to
                                           the signed-off one
``20261221-1108-rebuild-5880c70``          flow rebuilt before the tools moved: final DEF
                                           byte-identical to the signed-off one; hold by group
``20261221-1114-rebuild-tools-move``       flow rebuilt after the move into ``tools/``: the same
                                           netlist and DEFs
``20261221-1144-ci-clean-clone``           ``.ci/run`` with the flow to placement: passes in 11
                                           minutes
``20261221-1144-eco-hold-margin-6``        ECO with a 6 ps hold margin: FF hold +7.9 ps; taken
``20261221-1223-final-review-rtl``         first layout of the reviewed RTL: nine macros 12 nm
                                           outside the core
``20261221-1229-final-floorplan-fix``      north band brought down a track pitch: checks pass;
                                           ECO setup 14.2 ps
``20261221-1234-eco-setup-margin-30``      ECO aiming at 30 ps of setup: 28.7 ps; taken
``20261221-1238-signoff-margin-30``        whole sign-off of the reviewed RTL: PASS, setup +35.4 ps
``20261221-1248-eco-setup-margins``        ECO setup margins of 50, 70 and 100 ps: 70 taken
``20261221-1320-signoff-margin-70``        whole sign-off from an empty build: PASS, setup
                                           +75.5 ps, hold +7.7 ps at FF
``20261221-1332-clock-report-paths``       clock report with the one-cycle macro paths: all
                                           positive, the lead helps reads and inputs
``20261221-1342-views``                    Liberty views and SDC of both modes: view against
                                           flat within 5.2 ps
``20261221-1357-fullframe``                full-frame bench run at 60 frames/s: 1,000 samples per
                                           1,000 cycles, 12,441,593 cycles a frame; PASS
``20261221-1412-ci-clean-clone``           ``.ci/run`` after the hand-off work: passes in 10
                                           minutes
``20261221-1424-release-1.0``              release 1.0 from a fresh clone: make signoff and
                                           ``--release`` both PASS
``20261221-1544-mutants-keep-retry``       mutants check without the 'tool:' keep: still
                                           fails on the unmutated RTL; keep kept
``20261221-1549-ci-clean-clone``           ``.ci/run`` after release 1.0: passes in 9 minutes
``20261221-1656-base-800``                 released RTL built at 800 ps with the release's layout
                                           constraints: sign-off timing +53.7 ps
``20261221-1703-scan-en-untimed``          clock stage with scan_en untimed: its tree too deep;
                                           not taken
``20261221-1706-base-800-scan-en``         scan_en timed but not into the APB side: ECO +50.0 ps;
                                           taken
``20261221-1710-signoff-1250-base``        whole sign-off of eis_1250 on the released RTL: 29
                                           pass, record not yet written
``20261221-1724-base-800-frozen-outline``  released RTL at 800 ps in the release outline: the
                                           reference ends of the RTL changes
``20261221-1737-lock-pending-rows``        lock with a pending row of each level: eis fails,
                                           eis_1250 passes
``20261221-1757-synth-derate``             synthesis derate 5% over the layout's: +1.5 ps after
                                           the tree; not taken
``20261221-1800-final-est``                final checks on the estimator's change: ECO +63.3 ps
``20261221-1813-final-grade-rtl``          final checks, bench and full frame on the grade's whole
                                           RTL
``20261221-1823-signoff-rtl-try``          sign-off timing, power and IR before the release:
                                           eis_1250 +66.9 ps
``20261221-1841-release-stopped``          first release run, stopped when CI failed on the
                                           outline
``20261221-1849-ci-clean-clone``           CI FAIL: 52.59% starting utilisation in the release 1.0
                                           outline
``20261221-1909-release-1.1``              release 1.1 from a fresh clone: both levels SIGNOFF
                                           PASS, then --release PASS
``20261221-1910-ci-clean-clone``           CI on the release commit: passes in 13 minutes
``20261221-2109-ci-clean-clone``           CI after the release's excerpts: passes in 10 minutes
``20261221-2136-mutants-keep-retry``       mutants check without the 'tool:' keep, on release
                                           1.1's RTL: still fails unmutated; keep kept
``20261221-2137-power-shift``              shift-mode power estimate on the release 1.1 layout:
                                           14.3 mW at TT
``20261221-2138-signoff-macro-mw``         whole sign-off of both levels with the block queue's
                                           macro_mw raised: PASS and PASS
``20261221-2254-ci-clean-clone``           CI with the survivors' benches and the proofs: passes
                                           in 12 minutes
``20261221-2339-ci-clean-clone``           CI with the fetch units' proofs and the interpolator's
                                           comparison: passes in 12 minutes
``20261221-2357-ci-clean-clone``           CI with the source fetch's port-rule check: passes in
                                           14 minutes
``20261222-0205-power-duty``               release 1.1's banks' load duty in the workload run:
                                           the reason for each clock gate
``20261222-0216-r12-first``                release 1.2's first layout and sign-off: every check
                                           but ``record`` passes; cell power 21.8 / 24.2 mW
``20261222-0225-power-duty-gated``         the open duty of every clock gate of release 1.2
``20261222-0301-fullframe-duty``           the gates' and banks' counts over the full-frame run
                                           at 0.888 ns, for the 4K60 frame estimate
``20261222-0306-release-1.2``              release 1.2: make release on a fresh clone of
                                           ca5da3b, both levels SIGNOFF PASS and --release PASS
                                           (the release runs again after a full disk)
``20261222-0317-fullframe-r12``            the full-frame run on release 1.2's RTL: passes, with
                                           release 1.1's figures
``20261222-0328-ci-clean-clone``           CI on release 1.2's candidate: passes in 18 minutes
``20261222-0328-fullframe-duty-1250``      the same at 0.800 ns
``20261222-0512-ci-clean-clone``           CI after release 1.2: passes in 16 minutes
``20261222-0700-stitch-by-branch``         hold recovery 1: chains stitched by clock branch:
                                           hold buffers 7,251 -> 3,992
``20261222-0720-hold-delay-cells``         hold recovery 2: the kit's delay cells for hold
                                           repair: 3,282 (kept)
``20261222-0740-hold-once-routed``         hold recovery 3: no hold repair at the tree: 3,102
                                           (not kept)
``20261222-0605-metal-eco-r12``            metal-only ECO on release 1.2's layout, five nets
                                           rerouted: frozen and routing PASS; ``layers`` names
                                           the kept masks
``20261222-0615-trial-no-revision``        trial without the revision edit: spares need
                                           dont_touch lifted; tie cell and tie net share names
``20261222-0619-trial-tie-names``          whole trial: 8 checks pass, 4 stop on the shared
                                           names
``20261222-0641-metal-eco-trial-1``        trial: 11 checks pass, frozen fails on a rerouted tie
                                           net's via on V3 and M4
``20261222-0654-metal-eco-trial-2``        trial after that change: 12 of 12 checks pass
``20261222-0707-trial-rtl-0x01``           the trial's result against the 0x01 RTL: rtl fails on
                                           ``u_regs.rd_q[1]`` alone
``20261222-0724-metal-eco-gds``            mask check: only M1 to M3 and their vias differ in the
                                           trial's GDS and the stand-in fix's
``20261222-1123-release-1.3``              release 1.3: make release on a fresh clone of
                                           9f91928, both levels --release PASS (recorded
                                           figures and verdicts kept, not the log)
``20261222-1409-release-1.3-rebuild``      the same on another fresh clone after the machine
                                           was replaced: the same figures, the excerpts, times
``20261222-1419-hold-table-r13``           release 1.3's hold-buffer table: 3,049 buffers, 41
                                           chain links across branches
``20261222-1419-metal-eco-trial-r13``      the trial on release 1.3's layout: 12 of 12 checks
                                           pass, only M2, V1, V2, M3 changed
``20261222-1455-ci-clean-clone``           CI after release 1.3: passes in 23 minutes beside
                                           two sign-off runs
``20261222-1556-ci-clean-clone``           CI on main with release 1.3's documents: passes in
                                           21 minutes
=========================================  =======================================================
