# Revelstoke-EIS

Revelstoke-EIS is the electronic image stabilizer of a 4K security-camera SoC, implemented here as
one flat block (level `eis`, top `eis_top`) in ASAP7 at a 1.125 GHz core clock (0.888 ns). Each
frame it takes the ISP scaler's quarter-scale luma, matches a 16 x 12 grid of 16 x 16 blocks
against the previous frame (plus or minus 32 pixels, 12 SAD columns), fits an affine motion to the
vectors by least squares with one outlier-dropping refit, smooths the camera path with a Kalman
filter, clamps the correction to the crop margin, and warps the full-resolution NV12 source frame
into a 3840 x 2160 output in 64 x 16 tiles with bilinear interpolation from a 2x2-interleaved
source cache. It has an AXI4 read master (north), an ISP AXI4-Stream input (west), an encoder
AXI4-Stream output (east), and APB3 registers on their own clock (south); 18 SRAM macros are placed
flat. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers [doc/interface.rst](doc/interface.rst), the unit interfaces
[doc/units.rst](doc/units.rst), the review table [doc/design_review.rst](doc/design_review.rst)
and the integration notes [doc/integration.rst](doc/integration.rst).

![Routed layout of eis_top](runs/signoff/layout_small.png)

The routed layout (drawn from the final DEF of the sign-off run below; full size in
[runs/signoff/layout.png](runs/signoff/layout.png)): the block queue and the window banks (west)
and the source cache (east) in facing pairs in the north band, the vector table between the SAD
array and the estimator, the core clock pin at the southwest corner.

## Status

The RTL was frozen at commit `0cb4d2d`; from there an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The whole sign-off passes on it:
`signoff run signoff/eis.toml -j 8 --record --out build/signoff/eis` (2026-12-21, 09:32 to 10:13
UTC) gave **SIGNOFF PASS** in both modes, func and shift, with nothing on the pending list; its
figures are in [runs/signoff.csv](runs/signoff.csv), its excerpts in [runs/signoff/](runs/signoff/),
and the layout it read was built by the flow at commit `e99fd89`, whose RTL and constraints equal
those of `0cb4d2d` (the run's 51 source inputs were compared by hash). Since that run only bench
checks, a planted fault, documents and a byte-reproducible GDS header were added; those were run
with `.ci/run` (that is, `make test`) on a clean clone of `68986c5` with an empty HOME (design,
bench, coverage and mutants pass) and `signoff run signoff/eis.toml --only faults`, and the
flow rebuilt at `03992b7` gave a final DEF byte-identical to the one signed off.

### Targets against measured results

Each figure is from the sign-off run above (`e99fd89`) unless another run is named.

| target (requirements) | measured | run |
|---|---|---|
| setup at SS, 0.888 ns, 5% OCV, 25 ps uncertainty: slack >= 0 | +52.1 ps (func), +585.4 ps (shift); TNS 0 | sign-off slack, [slack.txt](runs/signoff/slack.txt) |
| hold at FF and SS, 10 ps uncertainty: slack >= 0 | +1.8 ps at FF, +9.5 ps at SS (both modes) | sign-off slack |
| clock insertion <= 350 ps to every flop and macro clock pin | 271.5 ps at SS (flops), 219.9-227.5 ps (macros) | [clock_report.txt](runs/signoff/clock_report.txt) |
| skew <= 80 ps over all core_clk sinks | 57.1 ps at SS, 40.6 at TT, 32.8 at FF | clock report |
| macro clock pins lead the flops' mean arrival by 30-50 ps | 43.2 (256x64), 41.9 (256x128), 35.7 (256x32) ps at SS | clock report |
| static IR drop <= 3% per rail (bump map as feed points) | VDD 1.05%, VSS 1.10% | sign-off ir, [ir.txt](runs/signoff/ir.txt) |
| hold buffers < 10% of cell area | 2.51% (2,835 buffers) | [cell_report.txt](runs/signoff/cell_report.txt) |
| SLVT <= 28% of cells | 8.01% | cell report |
| outline 1.6:1, starting utilisation 52% | core 258.9 x 162.0 um (1.60:1), die 263.2 x 166.3 um; 51.9% at the floorplan (synthesised cells with their scan twins, and macros), 53.99% after routing (cells, taps, macros) | `make floorplan` log (build/flow/floorplan), cell report |
| signals on M1-M7, M8/M9 power | routing check passes with top_layer M7, top_supply_layer M9 | sign-off routing |
| about 50,000 logic cells at synthesis (ceiling 100,000) | 51,784 logic cells at SAD_COLS 12 (51,897 synthesised cells) | [synth_cell_count.txt](runs/place/synth_cell_count.txt) |
| 4K60: >= 664 output samples per 1,000 cycles at 400-cycle reads | 972 | bench workload, `FIGURE out_samples_per_kcycle` |
| last motion vector to new parameters <= 2,000 cycles | 1,085 at most over all runs | bench, `FIGURE est_to_warp_cycles` |
| macro power 3 / 4 / 2 mW per instance in the IR analysis | 3.000-3.064 (cache), 3.703-3.735 (window banks), 3.999 (block queue), 2.001 (vector table) mW | [macro_power.txt](runs/signoff/macro_power.txt) |
| bench: lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.0% lines, 98.7% branches; 30 of 30 and 17 of 20 caught | sign-off coverage and mutants |

### SAD_COLS and the cell count

Logic cells (all standard cells but buffers and ties) of synthesis at 0.888 ns
(`tools/synth.tcl`, `flow/count_cells.py`), by column count:

| SAD_COLS | 6 | 7 | 8 | 9 | 10 | 12 |
|---|---|---|---|---|---|---|
| first synthesis sweep, RTL of 07:07 UTC (build folder only) | 43,126 | 44,281 | 45,423 | 46,574 | 47,914 | **49,766** |
| frozen RTL `0cb4d2d` (the synthesis script with SAD_COLS = N into `build/sweep/nN`, 10:25 UTC) | | | | | 47,642 | **51,784** |

12 came nearest 50,000 at the first synthesis and is still the nearest on the frozen RTL; it sets
6,240 cycles a block. The first placed synthesis, at 8 columns, is committed as it was then in the
history of [runs/place/](runs/place/) (commit `d749db0`: 45,423 logic cells, placed setup WNS
+67.7 ps, TNS 0 at SS); at 12 columns the placed setup WNS at SS is +70.7 ps, TNS 0
([runs/place/place_summary.txt](runs/place/place_summary.txt), `make place` at 09:41 UTC, and the
early sign-off of that placement in both modes, [early_signoff.txt](runs/place/early_signoff.txt)).

### Open and weak points

- Hold at FF passes by 1.8 ps, on top of the 10 ps hold uncertainty; the ECO stage repairs hold
  with a 2 ps margin. A 12 ps margin was tried (`make final` with a hold margin of 12 ps in the
  routed repair of `flow/eco.tcl`, 2026-12-21 about 10:20 UTC, not signed off): the stage's
  own hold WNS rose from 5.8 to 12.8 ps, but hold buffers went from 2,835 to 5,596 (2.5% to 4.6%
  of cell area), so it was not taken.
- Sign-off takes one `macro_mw` per macro type. It is set against the instance with the least
  Liberty power, so no instance counts less than its figure, and the window banks count 0.70 to
  0.74 mW over their 3 mW (60.0 mW for the 18 macros against 54 mW); see
  [doc/integration.rst](doc/integration.rst) section 7.4.
- Three mutants of the control draw survive (noted in [tb/README.rst](tb/README.rst) with the
  reason no port shows them); the mutants check cannot draw inside `eis_rsmp_out`, whose beat
  assembly its Yosys netlist misreads (`[[mutants.keep]]` in `signoff/eis.toml`, reason starting
  'tool:'). Standing in: two planted faults there, the ungated `m_enc_tvalid` and a byte-order
  swap in the beat assembly, which sign-off's faults check requires the bench to catch
  (`signoff run signoff/eis.toml --only faults`, 2026-12-21 about 10:40 UTC: 9 of 9 caught).
- The rtl check rests 205 of 39,205 compare points on random cycles rather than proof; the
  equivalence check runs without its control rule (two clocks). The three array reads that
  could pass the end of their arrays (`eis_rsmp_out.v`, `eis_rfetch_req.v`) are bounded and
  asserted (`make index-check`), and the equivalence job no longer reads x in the RTL as 'don't
  care'.
- DRC ran on 92 of the die's 459 windows (sign-off's sampling at this size); ASAP7's technology
  LEF has no antenna rules, so the antenna check has nothing to judge.
- The bump map (`signoff/eis.power.toml`) is regenerated by hand (`make power-sources`) when the
  die changes; `make signoff` first compares it with what the power-grid step writes
  (`make power-sources-check`) and stops if they differ.
- The Liberty views (both modes, SS, TT and FF) carry no bound that ignores clock latency (the reset
  inputs'), and at `scan_in[6]` and `scan_in[7]`, whose nets run far, they read hold up to 4.5 ps
  better than the flat layout (`make view-check`; integration notes, section 8).
- The bench runs use frame and grid sizes smaller than the defaults (set through the registers);
  the workload run covers a full row of 60 tiles. No run checks a tag wrap-around, counter
  saturation other than STRAY_COUNT, or a skip in the same cycle as the active frame's last beat.
- A frame shorter than its grid is ended by the next frame's `s_isp_tuser` (cause CUT,
  specification section 7.4); the frame after it is searched against the quarter-scale copy
  that its `REF_BASE` names, which the ISP wrote only in part, and a frame that lacks lines
  with no next frame still waits for them.
- u_regs (5,935 cells) and u_frame (1,835) are over the specification's estimates (section 3.1:
  3,500 and 1,000).

## Test command

`make ci` — this is what `.ci/run` calls on a clean clone. It runs `make test`: the specification
documents must parse (`make docs-check`), the top-level bench is built in Verilator and its
twelve runs run (`make bench`), then sign-off's lock, design, bench, coverage and mutants checks
(`signoff run signoff/eis.toml --only lock,design,bench,coverage,mutants --out
build/signoff-function`). Then it builds the flow to placement (`make place`) and runs the
placement checks with their bad inputs (`make place-checks targets-check power-sources-check
checks-bad`, described in `flow/checks.mk`; `checks-bad` also runs the clock report on its cases,
`make clock-report-bad`), the equivalence of the synthesised netlist with the
RTL (`make eqcheck`) and sign-off's early checks on the placement (`make ci-early`). `.ci/run` on a
clean clone of `c7fe2ae`, held to 4 cores (2026-12-21, 11:23 UTC): 1,022 s in all, of which
`make test` 718 s (mutants 462 s), `make place` 42 s, the checks and their bad inputs 24 s,
equivalence 28 s, early sign-off 209 s.

## Rebuilding

`make results` rebuilds every result from the committed files: synthesis, floorplan, power grid,
scan, placement, clock tree, routing, ECO and the hand-off layout (`build/backend/final`), the
hand-off views (`make views`: GDS, LEF, netlist, SPEF, and Liberty and standalone SDC for each
mode at SS/TT/FF in `build/views`; `make view-check` compares them with the flat layout), the
equivalence proofs (`make equiv equiv-final`), the whole sign-off
(`make signoff`) and the excerpts in `runs/`. Each stage saves its database under `build/` and is
redone only when its inputs' content changes. `build/` may be a link to a folder elsewhere; it is
never committed. `make help` lists the stages.

Tools the project needs, all installed on the machine: `signoff` (the project's sign-off: only
SIGNOFF PASS is signed off), the tools of synthesis, place and route, four-state simulation and
equivalence ([tools/README.rst](tools/README.rst) names them, their versions and the step each
runs; `make tools-check` checks them), `openroad` (layout pictures), Verilator (the bench),
KLayout, Python 3 with docutils, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | what |
|---|---|
| `rtl/` | Verilog, one module a file; `eis_top.v` is the top |
| `tb/` | top-level bench (`eis_tb.sv`, runs in `eis_runs.svh`, notes in [tb/README.rst](tb/README.rst)), unit benches in `tb/unit/` |
| `model/` | bit-exact reference model (Python) and the generators of `tests/cases/` |
| `tests/` | generated cases, planted faults, the scan flush test |
| `constraints/` | one SDC per mode (`eis_func.sdc`, `eis_shift.sdc`), in ps and fF |
| `flow/` | the Tcl library and block scripts, make files of the flow |
| `tools/` | the tools of synthesis, place and route, simulation and equivalence: their commands and options (`tools.mk`), the synthesis script, the equivalence job writer, the layout hooks, log excerpts ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration; `eis.limits.toml` is the locked specification |
| `doc/` | specification, interface, unit interfaces, review table, integration notes |
| `runs/` | committed excerpts of the runs: placement, sign-off, the layout picture |
