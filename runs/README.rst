Runs
====

This folder keeps the runs of ``eis_top`` that decided something, failed ones included, and the
report excerpts of the hand-off layout. All times are UTC.

- ``runs.csv`` is the table of the runs, one row a run, in the order of their start times.
- ``records/`` holds a short record of each run in the table, ``records/<run>.rst``.
- ``signoff.csv`` holds the recorded figures of each level. ``signoff run --record`` writes it, and
  the record check of ``--release`` compares a run's figures with it.
- ``signoff/`` holds the excerpts of the signed-off layouts, written by ``make
  signoff-excerpt`` (in ``make release-excerpts``). ``signoff/eis/`` and ``signoff/eis_1250/`` hold each level's verdict, release
  verdict (``release_verdict.txt``), slack, hold by group of ends, IR, macro power and figures
  (``flow/signoff_excerpt.py``). ``signoff/`` itself holds what both levels share: the clock and
  cell reports, the worst ends of the clock stage, the spare report, the revision check and the
  layout picture (``layout.txt`` names its source). ``power_shift_TT.txt`` is the shift-mode power
  estimate, and ``signoff/post_release/`` holds each level's verdict, macro power and IR from run
  ``20261221-2138-signoff-macro-mw``. The first line of each excerpt names the run or build it
  comes from. Release 1.4's excerpts of its fixed die are in the tree at commit ``9ae39a5``.
- ``place/`` holds the placement excerpts (``make place``, ``make early``), written by
  ``make place-excerpt`` (``flow/excerpt.sh``). The history of this folder holds each committed placement.
- ``hold/`` holds the hold-buffer tables (``hold/README.rst``).
- ``power/`` holds the power tables by unit and by register bank (``power/README.rst``).
- ``baseline_800/`` holds release 1.0's RTL built against the 800 ps constraints of the 1.25 GHz
  grade: its worst setup ends by unit after the clock tree and in sign-off's timing
  (``flow/ends_by_unit.py``), and its clock report at both periods. These ends are the reasons for
  the grade's RTL changes (design review, section 3).

The excerpts in ``signoff/`` are those of run ``20261223-1846-release-1.5``, written by ``make
release-excerpts``, and those in ``place/`` come from a build of the same commit whose layout
equals that run's by SHA-256, except where an excerpt's first line names another run. The figures
in ``signoff.csv`` and the release verdicts are those of run ``20261223-1846-release-1.5``.

The table
---------

A run name has the form ``YYYYMMDD-HHMM-name``: the date and time the run started (where no start
is kept, the time of its earliest surviving file) and a short name. In names, ``sad8`` and
``sad12`` mean 8 or 12 columns of the SAD array (``SAD_COLS``). The columns of ``runs.csv`` are
these.

run
  The run name.
commit
  The commit whose files the run read. For a sign-off run this is checked by comparing the source
  files that its report hashes (its ``inputs``) with the files of each commit. ``none (...)``
  means that the hashed files equal those of no commit, and the record names the nearest. ``not
  kept`` means that no surviving file ties the run to its sources.
stage reached
  The last flow stage or sign-off verdict of the run.
WNS (ps)
  Worst setup slack. For a flow stage this is ``setup_wns_ps`` of the stage summary, in the
  functional mode with ``scan_en`` free, the worst of the corners that the stage loads (SS at
  placement, SS, TT and FF at routing and ECO), with 25 ps setup uncertainty and 5% derates
  (``flow/lib/eis.tcl``). For a sign-off run it is ``setup_slack_ns``, the worst over both modes
  and the SS, TT and FF corners (at func, SS in every sign-off row of the table).
TNS (ps)
  Sum of the negative setup slacks, from ``setup_tns_ps`` of the stage summary or from the
  sign-off excerpt ``slack.txt``. ``0 (no negative slack)`` means that the source gives no TNS and
  every mode and corner has a worst setup slack of at least 0.
hold WNS (ps)
  Worst hold slack, with 10 ps hold uncertainty. For a flow stage this is ``hold_wns_ps`` of the
  stage summary (placement rows are before the clock tree and the hold repair). For a sign-off run
  it is ``hold_slack_ns``, the worst over modes and corners (at FF in every sign-off row of the table).
overflow
  For placement rows, the total overflow of the trial global route (the ``Total`` row, columns
  ``Max H / Max V / Total``, of the congestion report kept as ``place/place_congestion.txt``).
  Routing and ECO rows give the global route's overflow where the stage's log prints it, and
  otherwise ``not kept``. Sign-off reports no overflow, so sign-off rows give ``not kept``.
DRC count
  For routing and ECO rows, the design rule markers of the router's check after fill
  (``drc_markers`` of the stage's ``route.checks`` or ``eco.checks``). For sign-off rows, the
  violations of sign-off's DRC deck (``drc_violations``). The deck runs on 92 of the die's 459
  windows, and markers in the rules that stock blocks also break are counted apart and not judged.
  Where the run had no ``drc`` group, the cell gives the ``rules`` item of its ``routing`` group
  and says so.
die area (um2)
  The die, sign-off's ``die_area_um2`` or the area that the record gives. Where the record keeps
  only the width and height of the DEF's ``DIEAREA``, the cell gives their product.
cell area (um2)
  The standard-cell area without macros, taps, fill and decap cells (``area_um2`` of a stage
  summary, ``cell_um2`` of the cell report, ``cell_area_um2`` of sign-off). A row of several
  builds gives one figure a build, separated by slashes, in the order of the commit column. The
  core area is given in the records.

``not kept`` means that no committed file and no surviving log gives the figure, and ``not run``
that the run did not compute it. No figure is estimated or rebuilt.

Adding a run
------------

A run gets a row and a record when it gives a figure that the repository cites (README, ``doc/``,
a comment or a commit message), or when it decides something, such as a setting or a change taken
or dropped, or a failure that leads to a change. Failed runs are kept. The row is appended in the
order of the start times. A cell that no file gives is ``not kept``, never an estimate. The row,
the record and the run's excerpts, if any, go in one commit whose message names the run.

A record is brief and follows this layout:

- The title is the run's name, as in the file name and the table (for example
  ``20261222-0700-stitch-by-branch``).
- A paragraph says what was run (the command or stage, and any setting that differs from the
  committed flow), on which commit, and why.
- A paragraph gives the cause found and the fix that followed, or what the run decided. Where no
  file gives the reason, the record says so.
- A text block quotes a few lines from the reports, only lines that were read from the run's logs
  or that are committed under ``runs/``.
- A table gives the figures before and after, where the run changed something.
- A last line starting "Not checked:" names what failed, was not run or is not kept.

Each figure names its source, either a committed file at a commit (``git show COMMIT:path``) or a
log of the build folder that the run wrote, given by its path inside that folder. A build folder is
not part of the repository and a later run of the same stage writes over it, so a log is cited for
a run only where its time, and its cell or column count, place it in that run. Logs are quoted a
few lines at most and never committed.
