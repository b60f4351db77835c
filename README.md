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

**Release 1.3 is commit `9f91928`**: spare cells and the ID register's version byte in metal, so
that a fix after tape-out can change only M1 to M3; a metal-only ECO stage with a trial; the gated
tree's hold buffers recovered at their cause. One layout, signed off as both speed grades. On a
fresh clone of it with an empty build folder, `make release` (run `20261222-1123-release-1.3`)
gave **SIGNOFF PASS with `--release` for `eis` (1.125 GHz) and for `eis_1250` (1.25 GHz)**; the
machine was replaced before that run's log and build were read, and the same command on another
fresh clone of `9f91928` (run `20261222-1409-release-1.3-rebuild`, 14:09 to 15:50 UTC on
2026-12-22) gave SIGNOFF PASS at both levels with `--record` (29 checks each; `eis` to 14:45,
`eis_1250` to 15:15), the same recorded figures byte for byte, then **SIGNOFF PASS with
`--release`** for both side by side (15:15 to 15:50; 30 checks each, faults 9 of 9;
[eis](runs/signoff/eis/release_verdict.txt), [eis_1250](runs/signoff/eis_1250/release_verdict.txt)).
The lock's `tb/` is unchanged and nothing is on the pending list.

Release 1.3 against release 1.2 (figures of run `20261222-1409-release-1.3-rebuild`, equal to
those that run `20261222-1123-release-1.3` recorded, and of run `20261222-0306-release-1.2`):

| figure | release 1.2 (`ca5da3b`) | release 1.3 (`9f91928`) |
|---|---|---|
| hold buffers (share of the cell area) | 7,251 (6.05%); release 1.1: 3,440 (2.95%) | **3,049 (2.08%)**, 3,045 of them the kit's hold cells ([hold table](runs/hold/hold_table_r13.rst)) |
| spare cells by type | none | 603: inv 70, buf 35, nand2 70, nand3 35, nor2 35, nor3 35, ao21 35, ao22 35, oa21 35, oa22 35, xor2 35, dff 35, tiehi 35, tielo 35 (560 of the mix in 35 clusters, 1.12% of 49,824 logic cells), 35 input ties, 8 opposite revision ties ([spare report](runs/signoff/spare_report.txt)) |
| `cell_power_mw` (bound 24.0 / 26.6 mW) | 21.81 / 24.17 mW | **21.85 / 24.21 mW** (clock tree 5.09 / 5.65, registers 10.64 / 11.80, logic 6.11 / 6.77) |
| `power_mw` (macros included) | 81.79 / 90.74 mW | 81.84 / 90.79 mW |
| setup WNS at SS, func (`eis` / `eis_1250`) | +157.5 / +69.5 ps | **+159.6 / +71.6 ps** (shift +508.0 ps); TNS 0 |
| hold at FF, func and shift | +8.0 ps | **+7.7 ps** (+24.6 ps at SS) |
| `core_clk` skew at SS (all sinks) | 62.6 ps | 62.0 ps (TT 44.9, FF 38.6) |
| `core_clk` insertion at SS | 262.3 ps | 266.9 ps |
| static IR drop, VDD / VSS (`eis`; `eis_1250`) | 1.03 / 1.15%; 1.15 / 1.27% | 1.03 / 1.11%; 1.14 / 1.23% |
| die | 263.034 x 166.050 um = 43,677 um2 | 263.142 x 166.320 um = 43,766 um2 |

Closed in release 1.3 (design review, section 5; [doc/status.rst](doc/status.rst), section 1):
release 1.2's hold buffers traced to their ends ([runs/hold/](runs/hold/README.rst)), then the
scan chains stitched by clock branch (41 of 12,827 links across branches, from 2,991) and the
kit's hold cells in hold repair, with the hold margins unchanged: 3,049 buffers, below release
1.1's 3,440 (a third attempt, no hold repair at the tree, was not kept); a spare-cell plan in the
specification (section 17) and 603 spares placed after the stitch and the tie repair, the spare
flip-flops on `core_clk`'s tree; the version byte from eight kept ties in the register file, each
beside its opposite tie; the metal-only ECO stage (`make metal-eco`, integration notes, section
14) and the integration notes' section 15 on what changed.

**The trial metal-only ECO is not a release.** On a scratch copy of release 1.3's routed layout,
`make metal-eco-trial` moved version bit 1 to its high tie (version 0x03), put a spare buffer into
a real net and joined a spare flip-flop's D to another: five nets rewired on M2 and M3, 62,625 nets
held. Sign-off with the scratch configuration `trial/eis.toml` (level `eis`) in its own folder:
frozen (base layers, clock tree, pins, outline and every mask from V3 up: 0 changes), routing, the
timing checks, equiv and rtl against the 0x03 RTL, **12 of 12 PASS**; setup +159.6 ps at SS, hold
+7.7 ps at FF; only M2, V1, V2 and M3 differ in the GDS (run `20261222-1419-metal-eco-trial-r13`).

**Release 1.2 is commit `ca5da3b`** (run `20261222-0306-release-1.2`: SIGNOFF PASS at both levels
and with `--release`), **release 1.1 is commit `dfd152c`** (run `20261221-1909-release-1.1`: the
same; setup +149.4 / +61.4 ps, die 44,079 um2), and **release 1.0 is commit `6e5b249`** (1.125 GHz
only, its own die of 43,543 um2; run `20261221-1424-release-1.0`). Each is rebuilt by `git
checkout` of its commit and, from an empty build folder, `make release` (1.3, 1.2 and 1.1) or `make
signoff` (1.0); their records are in [runs/records/](runs/records/).

Open and weak points, each in [doc/status.rst](doc/status.rst) section 2: of the 3,049 hold
buffers, 2,226 end at data inputs between gated branches about 10 ps apart, 710 on paths from input
ports and 253 at macro inputs (10 in release 1.2), not traced further; the gated and free flops'
means are 6.2 ps apart at SS (2.9 in release 1.2); no spare flip-flop on `apb_pclk`; a fix routes a
cluster's whole tie net again; the trial was run at level `eis` only and its configuration copies
that level's sections by hand; hold at FF passes by 7.7 ps; sign-off's mutants check catches 29 of
30 and 15 of 20 (six survivors, each caught by a unit bench); the rtl check rests some compare
points on random cycles; DRC samples 92 of the die's windows; the power of a whole 4K60 frame and
in shift mode are the project's estimates (of releases 1.2 and 1.1), not sign-off figures, and
were not made again for release 1.3; the full-frame run
leaves out back-pressure, other latencies, zoom and resets; the locked unit benches' file lists do
not name the gate wrapper (their runs add it).

## Targets against measured results

Figures from run `20261222-1409-release-1.3-rebuild` (`make release` on a fresh clone of
`9f91928`, SIGNOFF PASS at both levels) unless another run is named; records in
[runs/records/](runs/records/).

| target (requirements; grade's period for `eis_1250`) | `eis`, 1.125 GHz (888 ps) | `eis_1250`, 1.25 GHz (800 ps) | source |
|---|---|---|---|
| standard cells' power at the workload (`cell_power_mw`: clock tree + registers + logic) <= 24.0 mW / 26.6 mW (70% of release 1.1's) | **21.85 mW** (5.09 + 10.64 + 6.11); release 1.1 34.37 | **24.21 mW** (5.65 + 11.80 + 6.77); release 1.1 38.12 | [eis](runs/signoff/eis/figures.txt), [eis_1250](runs/signoff/eis_1250/figures.txt) |
| power at the workload, macros included (`power_mw`) | 81.84 mW (macros 59.99) | 90.79 mW (macros 66.58) | figures.txt of each level |
| setup at SS, 5% OCV, 25 ps uncertainty: slack >= 0 | +159.6 ps (func), +508.0 ps (shift); TNS 0 | +71.6 ps (func), +508.0 ps (shift); TNS 0 | [eis](runs/signoff/eis/slack.txt), [eis_1250](runs/signoff/eis_1250/slack.txt) |
| hold at FF and SS, 10 ps uncertainty: slack >= 0 | +7.7 ps at FF (a scan input of u_regs), +24.6 ps at SS (both modes); every group of ends >= 0 | the same ends | slack.txt, hold_groups.txt of each level |
| clock insertion <= 350 ps to every flop and macro clock pin | 266.9 ps at SS (flops: gated 266.9, free 250.6), 206.5-217.5 ps (macros) | the same tree | [clock_report.txt](runs/signoff/clock_report.txt) |
| skew <= 80 ps over all core_clk sinks | 62.0 ps at SS, 44.9 at TT, 38.6 at FF; gated and free flops' means 6.2 ps apart at SS | the same | clock report |
| macro clock pins lead the flops by 30-50 ps | 40.1 (256x64), 38.5 (256x128), 41.4 (256x32) ps at SS | the same | clock report |
| one-cycle reads, macro clock to capture register | window banks to SAD columns +219.8 ps setup SS; source cache to interpolator +319.1 ps; hold at FF +202.1 / +193.8 ps | +131.8 and +231.1 ps setup SS; hold as at `eis` | clock report |
| clock gates' enables (setup at SS, hold at FF) | register gates +162.4 / +63.3 ps, macro gates +250.7 / +116.6 ps | register gates +74.4 ps setup (`m_axi_rvalid` into `u_axi.u_cg_rdata`) | clock report |
| macro inputs, register to address/data/enable | setup >= +207.0 ps SS; hold >= +20.1 ps FF (project report), +13.7 ps (sign-off, macro inputs) | setup >= +119.0 ps SS | clock report, hold_groups.txt |
| static IR drop <= 3% per rail, macros at 3 / 4 / 2 mW (3.33 / 4.44 / 2.22 mW at 1.25 GHz) | VDD 1.03%, VSS 1.11% | VDD 1.14%, VSS 1.23% | [eis](runs/signoff/eis/ir.txt), [eis_1250](runs/signoff/eis_1250/ir.txt) |
| hold buffers < 10% of cell area; SLVT <= 28% of cells | 2.08% (3,049 buffers); 10.89% | the same cells | [cell_report.txt](runs/signoff/cell_report.txt) |
| outline 1.6:1, starting utilisation 52%; die goal <= 44,200 um2 | core 258.82 x 162.00 um (1.60:1), die 263.142 x 166.320 um = 43,766 um2; 51.9% at the floorplan, 54.1% after routing | one die | floorplan log, figures.txt, cell report |
| signals on M1-M7, M8/M9 power | routing check passes with top_layer M7, top_supply_layer M9 | the same | verdict.txt of each level |
| about 50,000 logic cells at synthesis | 49,824 logic cells (SAD_COLS 12, its largest; release 1.2 49,545, release 1.1 51,183); the 603 spares are a layout provision, not counted | the same netlist | [synth_cell_count.txt](runs/place/synth_cell_count.txt) |
| 4K60 sustained: >= 664 output samples per 1,000 cycles at 400-cycle reads | 972 over one row of 60 tiles (bench `workload`); 1,000 over two whole 3840 x 2160 frames on release 1.2's RTL, 12,441,593 cycles a frame against 18,750,000 (`make fullframe`, run `20261222-0317-fullframe-r12`) | the same cycles; a frame at 60/s is 20,833,333 cycles at 1.25 GHz | bench, `FIGURE out_samples_per_kcycle` |
| last motion vector to new parameters <= 2,000 cycles | 1,085 at most over the bench runs; 1,265 at the 16 x 12 grid (full frame, release 1.2's RTL) | the same cycles | bench, `FIGURE est_to_warp_cycles` |
| bench: lines and branches >= 90%, mutants 26 of 30 and 14 of 20 | 99.1% lines, 98.8% branches; 29 of 30 and 15 of 20 caught | the same RTL and bench | figures.txt of each level |

## Test command

`make ci`, which `.ci/run` calls on a clean clone after installing what it uses: the documents,
the top-level bench, the index check, and sign-off's lock, design, bench, coverage and mutants
checks of level `eis` and the lock, design and bench checks of level `eis_1250`, the survivors'
unit benches, the proofs of release 1.1's RTL changes and of release 1.2's clock gates, the
interpolator's comparison and the source fetch's port-rule check (`make test`), then the flow to
placement with the project's placement checks (func at 888 and 800 ps, shift), floorplan,
bump-map and pin-table checks and their bad inputs, the revision check of the synthesised
netlist, the spare report, the revision check and the metal-only ECO's comparison on their bad
inputs, the equivalence of the synthesised netlist with the RTL, and sign-off's early checks of
both levels (details in [doc/status.rst](doc/status.rst), section 4). On a clean clone of
`222a512`, main with release 1.3's records and documents, with an empty HOME it passed in 20 min
39 s (run `20261222-1556-ci-clean-clone`; the commits after it add records and this line), and on
`5f2adfb` in 23 min 6 s beside two sign-off runs (run `20261222-1455-ci-clean-clone`).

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
| `runs/` | the run table, a record of each run, excerpts of the placement and of each level's sign-off ([runs/README.rst](runs/README.rst)), the power tables by unit and register bank ([runs/power/](runs/power/README.rst)), the hold-buffer tables ([runs/hold/](runs/hold/README.rst)) |
| `trial/` | the scratch sign-off configuration of level `eis` for the trial metal-only ECO (`make metal-eco-trial`; never a release) |

`make results` rebuilds every result from the committed files (`make help` lists the stages;
`build/` may be a link to a folder elsewhere). Tools the project needs, all installed on the
machine: `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the tools of
synthesis, place and route, four-state simulation and equivalence ([tools/README.rst](tools/README.rst)
names them, their versions and the step each runs; `make tools-check` checks them), `openroad`
(layout pictures), Verilator, KLayout, ImageMagick, Python 3 with
docutils, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.
