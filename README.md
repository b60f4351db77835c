# Revelstoke-EIS

Revelstoke-EIS is the electronic image stabilizer of a 4K security-camera SoC, implemented here as
one flat block (`eis_top`) in ASAP7 with 18 SRAM macros placed flat. One layout is signed off as
two speed grades of the same die: level `eis` at the requirements' 1.125 GHz core clock and level
`eis_1250` at 1.25 GHz. Each frame the block matches a 16 x 12 grid of blocks of the ISP's
quarter-scale luma against the previous frame, fits an affine motion by least squares with one
outlier-dropping refit, smooths the camera path with a Kalman filter, clamps the correction to the
crop margin, and warps the NV12 source frame into a 3840 x 2160 output with bilinear
interpolation. Ports: an AXI4 read master (north), an ISP AXI4-Stream input (west), an encoder
AXI4-Stream output (east), APB3 registers on their own clock (south).

![Routed layout of eis_top](runs/signoff/layout_small.png)

The routed layout (full size in [runs/signoff/layout.png](runs/signoff/layout.png)): window banks
(west) and source cache (east) in facing pairs in the north band, the block queue at the west end,
the vector table between the SAD array and the estimator, `core_clk` at the southwest corner.

## Status

**Release 1.1 is commit `dfd152c`.** On a fresh clone of it with an empty build folder,
`make release` (run `20261221-1909-release-1.1`) ran `make signoff` with `--record` (19:09 to
20:22 UTC on 2026-12-21): the flow to the hand-off layout, every project script passing,
then the whole sign-off of each level, **SIGNOFF PASS for `eis` (1.125 GHz) and for `eis_1250`
(1.25 GHz)**; then `signoff run --release` of both levels side by side (20:22 to 20:54), **SIGNOFF
PASS** for each ([eis](runs/signoff/eis/release_verdict.txt),
[eis_1250](runs/signoff/eis_1250/release_verdict.txt)). Setup WNS at SS: **+149.4 ps** at 888 ps
(`eis`), **+61.4 ps** at 800 ps (`eis_1250`). Nothing is on the pending list.

**Release 1.0 is commit `6e5b249`** (1.125 GHz only, on its own layout and die, 43,543 um2):
rebuild it with `git checkout 6e5b249` and `make signoff` from an empty build folder; its run and
figures are in [runs/records/20261221-1424-release-1.0.rst](runs/records/20261221-1424-release-1.0.rst).

Since the release, main adds tests and one sign-off setting, no change to the RTL or the
layout: the block queue's `macro_mw` raised so that it counts its whole figure (whole sign-off of
both levels on the release layout: SIGNOFF PASS, run `20261221-2138-signoff-macro-mw`), unit
benches for the survivors of the mutants check, and proofs of the RTL changes.

Closed: both levels signed off on one GDS; the RTL changes of the faster grade, each called for
by the propagated-clock timing of the released RTL at 800 ps and none adding a cycle
([design review](doc/design_review.rst), section 3), proved by induction to keep release 1.0's
function at the ports of the estimator, the window fetch and the source fetch (its request side
under two stated port rules, its cache write a cycle later by design), the interpolator compared
on 20,000,000 random cycles ([tests/proofs](tests/proofs/README.rst)); hand-off views of both
grades with a view check whose tolerance is computed per port from what a view cannot carry; the
integration notes' section on the grade; a unit bench that catches each survivor of the mutants
check, and a proof that one of them changes no output of its unit
([tests/survivors](tests/survivors/README.rst)).

Open and weak points, each in [doc/status.rst](doc/status.rst) section 2: hold at FF passes by
6.5 ps (at a scan input) at both levels; after the clock tree the worst ends at 800 ps are
+26.4 ps (the AR address register) and +32 to +33 ps (estimator, resampler box), since synthesis
spends spare time on area; the view check's hold allowance at three APB inputs that pass through
to `apb_pslverr` rests on an inferred cause; the interpolator's proof is undecided, and the port
rules that the source fetch's proof assumes are checked on the bench's runs, not proved; sign-off's mutants check
catches 29 of 30 and 17 of 20 (three of the four survivors show at no port of the top); the rtl
check rests some compare points on random cycles; DRC samples 92 of the die's windows; the
shift-mode power (14.3 mW on the release 1.1 layout) is the project's estimate, not a sign-off
figure; the full-frame run leaves out back-pressure, other latencies, zoom and resets.

## Targets against measured results

Figures from the release run `20261221-1909-release-1.1` (`make release` on a fresh clone of
`dfd152c`, SIGNOFF PASS at both levels) unless another run is named; records in
[runs/records/](runs/records/).

| target (requirements; grade's period for `eis_1250`) | `eis`, 1.125 GHz (888 ps) | `eis_1250`, 1.25 GHz (800 ps) | source |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty: slack >= 0 | +149.4 ps (func), +489.7 ps (shift); TNS 0 | +61.4 ps (func), +489.7 ps (shift); TNS 0 | [eis](runs/signoff/eis/slack.txt), [eis_1250](runs/signoff/eis_1250/slack.txt) |
| hold at FF and SS, 10 ps uncertainty: slack >= 0 | +6.5 ps at FF, +22.9 ps at SS (both modes); every group of ends >= 0 | +6.5 ps at FF, +22.9 ps at SS (the same ends); every group of ends >= 0 | slack.txt, hold_groups.txt of each level |
| clock insertion <= 350 ps to every flop and macro clock pin | 279.3 ps at SS (flops), 223.0-234.1 ps (macros) | the same tree | [clock_report.txt](runs/signoff/clock_report.txt) |
| skew <= 80 ps over all core_clk sinks | 56.0 ps at SS, 43.4 at TT, 36.9 at FF | the same | clock report |
| macro clock pins lead the flops by 30-50 ps | 43.8 (256x64), 46.4 (256x128), 43.1 (256x32) ps at SS | the same | clock report |
| one-cycle reads, macro clock to capture register | window banks to SAD columns +169.9 ps setup SS; source cache to interpolator +322.3 ps; hold at FF +194.8 / +197.4 ps | +81.9 and +234.3 ps setup SS; hold as at `eis` | clock report |
| macro inputs, register to address/data/enable | setup >= +213.8 ps SS; hold >= +19.0 ps FF (project report), +11.8 ps (sign-off, macro inputs) | setup >= +125.8 ps SS (source cache, +67.8 before the grade's change) | clock report, hold_groups.txt |
| static IR drop <= 3% per rail, macros at 3 / 4 / 2 mW (3.33 / 4.44 / 2.22 mW at 1.25 GHz) | VDD 1.10%, VSS 1.18% | VDD 1.22%, VSS 1.31% | [eis](runs/signoff/eis/ir.txt), [eis_1250](runs/signoff/eis_1250/ir.txt) |
| macro power per instance in the IR analysis | 2.001 (256x32), 3.997 (256x128; 4.000 after the release, run `20261221-2138-signoff-macro-mw`), 3.000-3.729 (256x64) mW | 2.221 (256x32), 4.432 (256x128; 4.440 after the release), 3.331-4.140 (256x64) mW | macro_power.txt of each level, [post_release](runs/signoff/post_release/) |
| hold buffers < 10% of cell area; SLVT <= 28% of cells | 2.95% (3,440 buffers); 6.17% | the same cells | [cell_report.txt](runs/signoff/cell_report.txt) |
| outline 1.6:1, starting utilisation 52%; die goal <= 44,200 um2 | core 259.848 x 162.54 um (1.60:1), die 264.168 x 166.86 um = 44,079 um2; 51.9% at the floorplan, 54.0% after routing | one die | floorplan log, figures.txt, cell report |
| signals on M1-M7, M8/M9 power | routing check passes with top_layer M7, top_supply_layer M9 | the same | verdict.txt of each level |
| about 50,000 logic cells at synthesis | 51,183 logic cells (SAD_COLS 12, synthesised at 800 ps) | the same netlist | [synth_cell_count.txt](runs/place/synth_cell_count.txt) |
| 4K60 sustained: >= 664 output samples per 1,000 cycles at 400-cycle reads | 972 over one row of 60 tiles (bench `workload`); 1,000 over two whole 3840 x 2160 frames, 12,441,593 cycles a frame against 18,750,000 (`make fullframe`, run `20261221-1813-final-grade-rtl`) | the same cycles; a frame at 60/s is 20,833,333 cycles at 1.25 GHz | bench, `FIGURE out_samples_per_kcycle` |
| last motion vector to new parameters <= 2,000 cycles | 1,085 at most over the bench runs; 1,265 at the 16 x 12 grid (full frame) | the same cycles | bench, `FIGURE est_to_warp_cycles` |
| bench: lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.2% lines, 98.8% branches; 29 of 30 and 17 of 20 caught | the same RTL and bench | figures.txt of each level |

## Test command

`make ci`, which `.ci/run` calls on a clean clone after installing what it uses: the documents,
the top-level bench and sign-off's lock, design, bench, coverage and mutants checks of level `eis`
and the lock, design and bench checks of level `eis_1250`, the survivors' unit benches, the
proofs of the RTL changes, the interpolator's comparison and the source fetch's port-rule check
(`make test`), then the flow to
placement with the project's placement checks (func at 888 and 800 ps, shift), floorplan,
bump-map and pin-table checks and their bad inputs, the equivalence of the synthesised netlist
with the RTL, and sign-off's early checks of both levels (details in
[doc/status.rst](doc/status.rst), section 4). On a clean clone of `6570e49` with an empty HOME it
passed in 13 min 46 s (run `20261221-2357-ci-clean-clone`), and on the release commit `dfd152c` in
13 min 22 s (run `20261221-1910-ci-clean-clone`, beside the release run).

## Where things are

| folder | what |
|---|---|
| `rtl/` | Verilog, one module a file; `eis_top.v` is the top |
| `tb/` | top-level bench and its runs ([tb/README.rst](tb/README.rst)), unit benches in `tb/unit/` |
| `model/` | bit-exact reference model (Python) and the generators of `tests/cases/` |
| `tests/` | generated cases, bad inputs of the checks, planted faults, the scan flush and four-state tests |
| `constraints/` | one SDC per mode and grade (`eis_func.sdc` at 888 ps, `eis_func_1250.sdc` at 800 ps, the shared `eis_shift.sdc`), in ps and fF |
| `flow/` | the layout's scripts and make files, the project's checks and reports |
| `tools/` | what names the tools of synthesis, place and route, simulation and equivalence: commands and options, the synthesis script, hooks, log excerpts ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration of each level (`eis.toml`, `eis_1250.toml`, with `design.json` and `design_1250.json`); `eis.limits.toml` and `eis_1250.limits.toml` are the locked specification |
| `doc/` | [specification](doc/specification.rst) (section 15: the speed grade), [ports and registers](doc/interface.rst), [unit interfaces](doc/units.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [status](doc/status.rst) |
| `runs/` | the run table, a record of each run, excerpts of the placement and of each level's sign-off ([runs/README.rst](runs/README.rst)) |

`make results` rebuilds every result from the committed files (`make help` lists the stages;
`build/` may be a link to a folder elsewhere). Tools the project needs, all installed on the
machine: `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the tools of
synthesis, place and route, four-state simulation and equivalence ([tools/README.rst](tools/README.rst)
names them, their versions and the step each runs; `make tools-check` checks them), `openroad`
(layout pictures), Verilator, KLayout, ImageMagick, Python 3 with
docutils, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.
