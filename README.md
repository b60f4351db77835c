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

**Release 1.2 is commit `ca5da3b`**: the power recovery by clock gating, one layout signed off as
both speed grades. On a fresh clone of it with an empty build folder, `make release` (run
`20261222-0306-release-1.2`) ran `make signoff` with `--record` (03:06 to 04:05 UTC on
2026-12-22): the flow to the hand-off layout, every project script passing, then the whole
sign-off of each level, **SIGNOFF PASS for `eis` (1.125 GHz) and for `eis_1250` (1.25 GHz)**.
Its `signoff run --release` of both levels side by side then failed the faults check alone, with
no space left on the disk for the faults' copies of the project; with the disk cleared, the same
two release runs in the same clone (04:39 to 05:07) gave **SIGNOFF PASS** for each, 30 checks
([eis](runs/signoff/eis/release_verdict.txt), [eis_1250](runs/signoff/eis_1250/release_verdict.txt)). The standard cells (clock tree, registers
and logic: `cell_power_mw`) draw **21.81 mW at `eis`** (bound 24.0, release 1.1 34.37) and
**24.17 mW at `eis_1250`** (bound 26.6, release 1.1 38.12) at the bench's workload, 63.5% and
63.4% of release 1.1's, at the first attempt. Setup WNS at SS: **+157.5 ps** at 888 ps, **+69.5
ps** at 800 ps; die **263.034 x 166.050 um = 43,677 um2**. Nothing is on the pending list.

Since the release, main adds no change to the RTL, the flow, the constraints or the sign-off
files: the build rule of the index bench with the gate wrapper beside its locked file list (CI
stopped there on `ca5da3b`; run `20261222-0328-ci-clean-clone` passes with it), the power tables
and the 4K60 frame estimates written from the release run, the records and the documents.

**Release 1.1 is commit `dfd152c`** (run `20261221-1909-release-1.1`: SIGNOFF PASS at both levels
and with `--release`; setup +149.4 / +61.4 ps, die 44,079 um2), and **release 1.0 is commit
`6e5b249`** (1.125 GHz only, its own die of 43,543 um2; run `20261221-1424-release-1.0`). Each is
rebuilt by `git checkout` of its commit and `make release` (1.1) or `make signoff` (1.0) from an
empty build folder; their records are in [runs/records/](runs/records/).

Closed in release 1.2: the power of release 1.1 measured by unit and by register bank before any
change ([runs/power/](runs/power/README.rst)); 40 register clock gates written in the RTL at the
cause, each on banks that idle most of the workload or on a free pipeline while it holds no valid
data ([specification](doc/specification.rst), sections 10.1 and 16; [design review](doc/design_review.rst),
section 4), each changed unit proved against release 1.1's module with its bad cases
([tests/proofs](tests/proofs/README.rst), `make gate-proofs`), the locked bench and the full-frame
run with release 1.1's figures; the gates at one level of the clock tree with delay-matched free
buffers (insertion 262.3 ps, skew 62.6 ps at SS); shift-mode hold and the hold buffers' share
checked at placement; the outline, bump map, pin table and feed points sized again from the
smaller netlist; hand-off views of both grades with the view check now carrying the timer's
joint-input share measured per port; integration notes on what changed, the power by unit at
both levels and an estimate of a whole 4K60 frame's power.

Open and weak points, each in [doc/status.rst](doc/status.rst) section 2: the gate proofs rest on
the enable model of the kit's gate and compose to the block's ports by argument; two enables are
deep (the AXI master's grant) and three start at ports, timed by sign-off; the hold buffers
doubled (6.0% of cell area) and take some of the saving back; the free buffers' delay matching
leaves the gate-level branches 20.7 ps apart; hold at FF passes by 8.0 ps; sign-off's mutants
check catches 29 of 30 and 15 of 20 (six survivors, each caught by a unit bench); the rtl check
rests some compare points on random cycles; DRC samples 92 of the die's windows; the power of a
whole 4K60 frame and in shift mode are the project's estimates, not sign-off figures; the
full-frame run leaves out back-pressure, other latencies, zoom and resets; the locked unit
benches' file lists do not name the gate wrapper (their runs add it).

## Targets against measured results

Figures from the release run `20261222-0306-release-1.2` (`make release` on a fresh clone of
`ca5da3b`, SIGNOFF PASS at both levels; its final DEF is byte-identical to that of run
`20261222-0216-r12-first`) unless another run is named; records in [runs/records/](runs/records/).

| target (requirements; grade's period for `eis_1250`) | `eis`, 1.125 GHz (888 ps) | `eis_1250`, 1.25 GHz (800 ps) | source |
|---|---|---|---|
| standard cells' power at the workload (`cell_power_mw`: clock tree + registers + logic) <= 24.0 mW / 26.6 mW (70% of release 1.1's) | **21.81 mW** (4.75 + 10.50 + 6.56); release 1.1 34.37 | **24.17 mW** (5.27 + 11.64 + 7.26); release 1.1 38.12 | [eis](runs/signoff/eis/figures.txt), [eis_1250](runs/signoff/eis_1250/figures.txt); [by unit](runs/power/unit_power_r12_eis.rst) |
| power at the workload, macros included (`power_mw`) | 81.79 mW (macros 59.98) | 90.74 mW (macros 66.57) | figures.txt of each level |
| setup at SS, 5% OCV, 25 ps uncertainty: slack >= 0 | +157.5 ps (func), +513.4 ps (shift); TNS 0 | +69.5 ps (func), +513.4 ps (shift); TNS 0 | [eis](runs/signoff/eis/slack.txt), [eis_1250](runs/signoff/eis_1250/slack.txt) |
| hold at FF and SS, 10 ps uncertainty: slack >= 0 | +8.0 ps at FF (a scan input of u_regs), +24.2 ps at SS (both modes); every group of ends >= 0 | the same ends | slack.txt, hold_groups.txt of each level |
| clock insertion <= 350 ps to every flop and macro clock pin | 262.3 ps at SS (flops: gated 262.3, free 260.4), 193.6-208.0 ps (macros) | the same tree | [clock_report.txt](runs/signoff/clock_report.txt) |
| skew <= 80 ps over all core_clk sinks | 62.6 ps at SS, 51.4 at TT, 46.5 at FF; gated and free flops' means 2.9 ps apart at SS | the same | clock report |
| macro clock pins lead the flops by 30-50 ps | 42.3 (256x64), 48.3 (256x128), 36.9 (256x32) ps at SS | the same | clock report |
| one-cycle reads, macro clock to capture register | window banks to SAD columns +173.0 ps setup SS; source cache to interpolator +306.1 ps; hold at FF +197.1 / +196.8 ps | +85.0 and +218.1 ps setup SS; hold as at `eis` | clock report |
| clock gates' enables (setup at SS, hold at FF) | register gates +158.1 / +67.0 ps, macro gates +200.1 / +115.5 ps | register gates +70.1 ps setup (`m_axi_rvalid` into `u_axi.u_cg_rdata`) | clock report |
| macro inputs, register to address/data/enable | setup >= +236.9 ps SS; hold >= +19.3 ps FF (project report), +15.7 ps (sign-off, macro inputs) | setup >= +148.9 ps SS | clock report, hold_groups.txt |
| static IR drop <= 3% per rail, macros at 3 / 4 / 2 mW (3.33 / 4.44 / 2.22 mW at 1.25 GHz) | VDD 1.03%, VSS 1.15% | VDD 1.15%, VSS 1.27% | [eis](runs/signoff/eis/ir.txt), [eis_1250](runs/signoff/eis_1250/ir.txt) |
| macro power per instance in the IR analysis | 2.001 (256x32), 4.000 (256x128), 3.000-3.730 (256x64) mW | 2.220 (256x32), 4.440 (256x128), 3.330-4.139 (256x64) mW | macro_power.txt of each level |
| hold buffers < 10% of cell area; SLVT <= 28% of cells | 6.05% (7,251 buffers); 8.61% | the same cells | [cell_report.txt](runs/signoff/cell_report.txt) |
| outline 1.6:1, starting utilisation 52%; die goal <= 44,200 um2 | core 258.71 x 161.73 um (1.60:1), die 263.034 x 166.050 um = 43,677 um2; 52.0% at the floorplan, 54.9% after routing | one die | floorplan log, figures.txt, cell report |
| signals on M1-M7, M8/M9 power | routing check passes with top_layer M7, top_supply_layer M9 | the same | verdict.txt of each level |
| about 50,000 logic cells at synthesis | 49,545 logic cells (SAD_COLS 12, its largest; the enable multiplexers gone: release 1.1 had 51,183) | the same netlist | [synth_cell_count.txt](runs/place/synth_cell_count.txt) |
| 4K60 sustained: >= 664 output samples per 1,000 cycles at 400-cycle reads | 972 over one row of 60 tiles (bench `workload`); 1,000 over two whole 3840 x 2160 frames, 12,441,593 cycles a frame against 18,750,000 (`make fullframe`, run `20261222-0317-fullframe-r12`) | the same cycles; a frame at 60/s is 20,833,333 cycles at 1.25 GHz | bench, `FIGURE out_samples_per_kcycle` |
| last motion vector to new parameters <= 2,000 cycles | 1,085 at most over the bench runs; 1,265 at the 16 x 12 grid (full frame) | the same cycles | bench, `FIGURE est_to_warp_cycles` |
| bench: lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.1% lines, 98.8% branches; 29 of 30 and 15 of 20 caught; every gate's enable seen both ways ([duty](runs/power/duty_gated_eis.rst)) | the same RTL and bench | figures.txt of each level |

## Test command

`make ci`, which `.ci/run` calls on a clean clone after installing what it uses: the documents,
the top-level bench, the index check, and sign-off's lock, design, bench, coverage and mutants
checks of level `eis` and the lock, design and bench checks of level `eis_1250`, the survivors'
unit benches, the proofs of release 1.1's RTL changes and of release 1.2's clock gates, the
interpolator's comparison and the source fetch's port-rule check (`make test`), then the flow to
placement with the project's placement checks (func at 888 and 800 ps, shift), floorplan,
bump-map and pin-table checks and their bad inputs, the equivalence of the synthesised netlist
with the RTL, and sign-off's early checks of both levels (details in
[doc/status.rst](doc/status.rst), section 4). On a clean clone of `cc94075` with an empty HOME it
passed in 18 min 29 s beside the release run (run `20261222-0328-ci-clean-clone`), and on `2452b88`, which records release 1.2, in 16 min 4 s (run `20261222-0512-ci-clean-clone`).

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
| `doc/` | [specification](doc/specification.rst) (section 15: the speed grade; section 16: the power recovery), [ports and registers](doc/interface.rst), [unit interfaces](doc/units.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [status](doc/status.rst) |
| `runs/` | the run table, a record of each run, excerpts of the placement and of each level's sign-off ([runs/README.rst](runs/README.rst)), the power tables by unit and register bank ([runs/power/](runs/power/README.rst)) |

`make results` rebuilds every result from the committed files (`make help` lists the stages;
`build/` may be a link to a folder elsewhere). Tools the project needs, all installed on the
machine: `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the tools of
synthesis, place and route, four-state simulation and equivalence ([tools/README.rst](tools/README.rst)
names them, their versions and the step each runs; `make tools-check` checks them), `openroad`
(layout pictures), Verilator, KLayout, ImageMagick, Python 3 with
docutils, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.
