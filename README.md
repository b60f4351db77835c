# Revelstoke-EIS

Revelstoke-EIS is the electronic image stabilizer of a 4K security-camera SoC, implemented here as
one flat block (`eis_top`) in ASAP7 at a 1.125 GHz core clock, with 18 SRAM macros placed flat.
Each frame it matches a 16 x 12 grid of blocks of the ISP's quarter-scale luma against the
previous frame, fits an affine motion by least squares with one outlier-dropping refit, smooths
the camera path with a Kalman filter, clamps the correction to the crop margin, and warps the
NV12 source frame into a 3840 x 2160 output with bilinear interpolation. Ports: an AXI4 read
master (north), an ISP AXI4-Stream input (west), an encoder AXI4-Stream output (east), APB3
registers on their own clock (south).

![Routed layout of eis_top](runs/signoff/layout_small.png)

The routed layout (full size in [runs/signoff/layout.png](runs/signoff/layout.png)): window banks
(west) and source cache (east) in facing pairs in the north band, the block queue at the west end,
the vector table between the SAD array and the estimator, `core_clk` at the southwest corner.

## Status

**Release 1.0 is commit `6e5b249` (tag `v1.0`).** On a fresh clone of it with an empty build
folder, `make signoff` (14:24 to 15:08 UTC on 2026-12-21, 43.7 minutes) ran every project script
to a pass and gave **SIGNOFF PASS** in both modes, func and shift; then `signoff run
signoff/eis.toml --release` (15:08 to 15:42, 33.7 minutes) gave **SIGNOFF PASS** with the release
bars (run `20261221-1424-release-1.0`; [release_verdict.txt](runs/signoff/release_verdict.txt),
[verdict.txt](runs/signoff/verdict.txt)). Nothing is on the pending list. `make release`, added after
the tag, repeats both runs.

Closed: the whole sign-off passes on the RTL after its review, with the project's own checks of
the hand-off layout, the hand-off views and the integration notes
([doc/status.rst](doc/status.rst), section 1). Open and weak points, each in
[doc/status.rst](doc/status.rst) section 2: the Liberty views leave out the resets' bounds and read
hold up to 4.5 ps optimistic at two far scan inputs; hold at FF passes by 7.7 ps; sign-off's one
`macro_mw` per macro type counts the window banks up to 0.74 mW over their figure; three mutants
of the control draw survive and none can be drawn in `eis_rsmp_out` (a 'tool:' keep, with planted
faults standing in); the rtl check rests 206 of 39,253 points on random cycles; DRC samples 92 of
459 windows; the shift-mode power is an estimate;
the full-frame run leaves out encoder back-pressure, other read latencies, zoom and resets.

## Targets against measured results

Figures from the release run `20261221-1424-release-1.0` (`make signoff` on a fresh clone of
`6e5b249`, SIGNOFF PASS; the same figures and a byte-identical final DEF as run
`20261221-1320-signoff-margin-70` at `c217973`) unless another run is named; records in
[runs/records/](runs/records/).

| target (requirements) | measured | source |
|---|---|---|
| setup at SS, 0.888 ns, 5% OCV, 25 ps uncertainty: slack >= 0 | +75.5 ps (func), +593.2 ps (shift); TNS 0 | [slack.txt](runs/signoff/slack.txt) |
| hold at FF and SS, 10 ps uncertainty: slack >= 0 | +7.7 ps at FF, +23.6 ps at SS (both modes) | slack.txt, [hold_groups.txt](runs/signoff/hold_groups.txt) |
| clock insertion <= 350 ps to every flop and macro clock pin | 265.2 ps at SS (flops), 219.0-225.2 ps (macros) | [clock_report.txt](runs/signoff/clock_report.txt) |
| skew <= 80 ps over all core_clk sinks | 52.7 ps at SS, 36.4 at TT, 29.4 at FF | clock report |
| macro clock pins lead the flops by 30-50 ps (for the one-cycle reads) | 38.7 (256x64), 36.4 (256x128), 31.0 (256x32) ps at SS | clock report |
| one-cycle reads, macro clock to capture register | window banks to SAD columns +185.2 ps setup SS, +203.8 ps hold FF; source cache to interpolator +318.0 / +206.1 ps; macro inputs hold >= +18.6 ps FF | clock report |
| static IR drop <= 3% per rail (bump map as feed points) | VDD 1.44%, VSS 1.11% (1.56% / 1.89% left for the levels above) | [ir.txt](runs/signoff/ir.txt) |
| hold buffers < 10% of cell area; SLVT <= 28% of cells | 2.89% (3,322 buffers); 8.67% | [cell_report.txt](runs/signoff/cell_report.txt) |
| outline 1.6:1, starting utilisation 52%; die goal <= 44,200 um2 | core 258.336 x 161.46 um (1.60:1), die 262.656 x 165.78 um = 43,543 um2; 52.0% at the floorplan (synthesised cells with their scan twins, and macros), 54.1% after routing | floorplan log, figures.txt, cell report |
| signals on M1-M7, M8/M9 power | routing check passes with top_layer M7, top_supply_layer M9 | [verdict.txt](runs/signoff/verdict.txt) |
| about 50,000 logic cells at synthesis | 50,384 logic cells (SAD_COLS 12) | [synth_cell_count.txt](runs/place/synth_cell_count.txt) |
| 4K60 sustained: >= 664 output samples per 1,000 cycles at 400-cycle reads | 972 over one row of 60 tiles (bench `workload`, CI); 1,000 over each of two whole 3840 x 2160 frames at the clamp's largest turn: 12,441,593 cycles a frame against 18,750,000 for 60 frames a second (`make fullframe`, run `20261221-1357-fullframe`) | bench, `FIGURE out_samples_per_kcycle` |
| last motion vector to new parameters <= 2,000 cycles | 1,085 at most over the CI bench runs; 1,265 at the full frame's 16 x 12 grid (run `20261221-1357-fullframe`) | bench, `FIGURE est_to_warp_cycles` |
| macro power 3 / 4 / 2 mW per instance in the IR analysis | 3.000-3.736 (256x64), 4.002 (256x128), 2.001 (256x32) mW | [macro_power.txt](runs/signoff/macro_power.txt) |
| bench: lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.1% lines, 98.8% branches; 30 of 30 and 17 of 20 caught | [figures.txt](runs/signoff/figures.txt) |

## Test command

`make ci`, which `.ci/run` calls on a clean clone after installing what it uses: the documents,
the top-level bench and sign-off's lock, design, bench, coverage and mutants checks (`make test`),
then the flow to placement with the project's placement, floorplan, bump-map and pin-table checks
and their bad inputs, the equivalence of the synthesised netlist with the RTL, and sign-off's early
checks (details in [doc/status.rst](doc/status.rst), section 4). On a clean clone of `a15f0ec`
with an empty HOME it passed in 9 min 9 s (run `20261221-1549-ci-clean-clone`).

## Where things are

| folder | what |
|---|---|
| `rtl/` | Verilog, one module a file; `eis_top.v` is the top |
| `tb/` | top-level bench and its runs ([tb/README.rst](tb/README.rst)), unit benches in `tb/unit/` |
| `model/` | bit-exact reference model (Python) and the generators of `tests/cases/` |
| `tests/` | generated cases, bad inputs of the checks, planted faults, the scan flush and four-state tests |
| `constraints/` | one SDC per mode (`eis_func.sdc`, `eis_shift.sdc`), in ps and fF |
| `flow/` | the layout's scripts and make files, the project's checks and reports |
| `tools/` | what names the tools of synthesis, place and route, simulation and equivalence: commands and options, the synthesis script, hooks, log excerpts ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration; `eis.limits.toml` is the locked specification |
| `doc/` | [specification](doc/specification.rst), [ports and registers](doc/interface.rst), [unit interfaces](doc/units.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [status](doc/status.rst) |
| `runs/` | the run table, a record of each run, excerpts of the placement and of the sign-off ([runs/README.rst](runs/README.rst)) |

`make results` rebuilds every result from the committed files (`make help` lists the stages;
`build/` may be a link to a folder elsewhere). Tools the project needs, all installed on the
machine: `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the tools of
synthesis, place and route, four-state simulation and equivalence ([tools/README.rst](tools/README.rst)
names them, their versions and the step each runs; `make tools-check` checks them), `openroad`
(layout pictures), Verilator, KLayout, ImageMagick, Python 3 with
docutils, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.
