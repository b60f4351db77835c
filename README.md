# Revelstoke-EIS

Revelstoke-EIS is the electronic image stabilizer of a 4K security-camera SoC. It is one flat block
(`eis_top`) in ASAP7 with 18 SRAM macros. Each frame it matches a 16 x 12 grid of blocks of the
ISP's quarter-scale luma against the previous frame, fits an affine motion by least squares with
one outlier-dropping refit, smooths the camera path with a Kalman filter, clamps the correction to
the crop margin, and warps the NV12 source frame into a 3840 x 2160 output with bilinear
interpolation. It has an AXI4 read master (north), an ISP AXI4-Stream input (west), an encoder
AXI4-Stream output (east) and APB3 registers on their own clock (south). One layout is signed off
as two speed grades: level `eis` at the required 1.125 GHz and level `eis_1250` at 1.25 GHz.

![Routed layout of eis_top](runs/signoff/layout_small.png)

The routed layout of release 1.5. Window banks (west) and source cache (east) face each other in
the north band, the block queue is at the west end, and `core_clk` enters at the southwest corner
([full size](runs/signoff/layout.png)).

## Status

Release 1.5 is commit `c4c985d`, a new layout. Its RTL holds the cut rule that release 1.4 made
in metal (the frame captured at a beat that cuts a frame gets identity motion) and a new fix: the
estimator's lower crop limits are half a luma pixel higher, so every chroma sample of every tile
stays inside the CbCr plane and the source fetch never reads outside the frame's buffers. The ID
register reads `0x4549_5303`. The outline, pins and bump map are release 1.3.1's. On a fresh
clone with an empty build folder, one `make release` (run `20261223-1846-release-1.5`) gave
SIGNOFF PASS with `--record` and with `--release` at both levels. The figures below are from that
run. Nothing is on the pending list, and the locked files are unchanged.

Release 1.4's metal-only fix stays in the tree (`eco/`, `tests/cases/eco_start/`), outside the
build and CI. Its scripts and patch run at commit `9ae39a5`, where `make release` rebuilds the
fixed die.

Open and weak points are listed in [doc/status.rst](doc/status.rst). The main ones are:
- Hold at FF passes by 8.4 ps, and most of the 3,120 hold buffers sit between gated branches a
  few ps apart.
- Macro-path and macro-power figures rest on the SRAMs' abstract, typical-only views and the
  requirements' power estimates, so they are estimates.
- Dies before version 0x03 keep errata ([integration notes](doc/integration.rst), section 15):
  an unplanned cut has no work-around on 0x01, and the chroma reads on 0x01 and 0x02 are avoided
  only with `CLAMP_LIN` 0, which gives up the rotation and zoom correction.
- The chroma test shares the `geometry` run, since the bench holds at most twelve runs.
- There is no spare flip-flop on `apb_pclk`.

## Targets and results

| target | `eis` (888 ps) | `eis_1250` (800 ps) | run |
|---|---|---|---|
| setup slack at SS, 5% OCV, func / shift | +158.5 / +490.8 ps, TNS 0 | +70.5 / +490.8 ps, TNS 0 | `20261223-1846-release-1.5` |
| hold slack at FF / SS, both modes | +8.4 / +25.5 ps | +8.4 / +25.5 ps | `20261223-1846-release-1.5` |
| clock insertion <= 350 ps | 278.6 ps at SS (flops) | same tree | `20261223-1846-release-1.5` |
| skew <= 80 ps | 53.1 ps at SS over all sinks | same tree | `20261223-1846-release-1.5` |
| macro clock lead over the flops (estimate) | 37.7 to 42.0 ps | same tree | `20261223-1846-release-1.5` |
| static IR drop <= 3% per rail (macro power estimated) | VDD 1.08%, VSS 1.16% | VDD 1.20%, VSS 1.29% | `20261223-1846-release-1.5` |
| standard-cell power at the workload <= 24.0 / 26.6 mW | 21.83 mW | 24.20 mW | `20261223-1846-release-1.5` |
| power with macros (macro power estimated) | 81.81 mW | 90.77 mW | `20261223-1846-release-1.5` |
| hold buffers < 10% of cell area | 2.10% (3,120 buffers) | same cells | `20261223-1846-release-1.5` |
| SLVT <= 28% of cells | 12.24% | same cells | `20261223-1846-release-1.5` |
| outline 1.6:1 at 52% starting utilization | 263.142 x 166.320 um, 43,766 um2, 51.9% | same die | `20261223-1846-release-1.5` |
| signals on M1 to M7, M8 and M9 for power | routing check passes | same | `20261223-1846-release-1.5` |
| about 50,000 cells | 49,683 logic cells and 603 spares | same netlist | `20261223-1846-release-1.5` |
| 4K60: >= 664 output samples per 1,000 cycles | 972 (bench), 1,000 over two whole frames | same cycles | `20261223-1846-release-1.5`, `20261223-1715-fullframe-chroma` |
| estimate to warp <= 2,000 cycles | 1,085 (bench), 1,265 at the full grid | same cycles | `20261223-1846-release-1.5`, `20261223-1715-fullframe-chroma` |
| bench coverage and mutants | 99.1% lines, 98.8% branches, mutants 29 of 30 and 15 of 20 | same RTL | `20261223-1846-release-1.5` |

Excerpts of the sign-off reports are in [runs/signoff/](runs/signoff/), and each run has a record
in [runs/records/](runs/records/).

## Releases

| release | commit | what changed | release run | verdict |
|---|---|---|---|---|
| 1.5 | `c4c985d` | new layout: the cut rule in the RTL, chroma kept inside the CbCr plane by the crop limits, ID `0x4549_5303`, outline and pins held | `20261223-1846-release-1.5` | SIGNOFF PASS, both levels, `--release` |
| 1.4 | `9ae39a5` | metal-only fix of the frame captured at a cutting beat on 1.3.1's die: masks V1, M2, V2 and M3 changed, ID `0x4549_5302` | `20261223-0434-release-1.4` | SIGNOFF PASS, both levels and both ECO configurations, `--release` |
| 1.3.1 | `00dbebe` | comments and documents rewritten as a hand-off, layout byte-equal to 1.3's | `20261222-1843-release-1.3.1` | SIGNOFF PASS, both levels, `--release` |
| 1.3 | `9f91928` | spare cells, revision byte in metal, metal-only ECO stage, hold buffers cut to 3,049 | `20261222-1123-release-1.3`, rebuilt by `20261222-1409-release-1.3-rebuild` | SIGNOFF PASS, both levels, `--release` |
| 1.2 | `ca5da3b` | clock gating, cell power 21.81 / 24.17 mW | `20261222-0306-release-1.2` | SIGNOFF PASS, both levels, `--release` |
| 1.1 | `dfd152c` | the 1.25 GHz speed grade on one layout | `20261221-1909-release-1.1` | SIGNOFF PASS, both levels, `--release` |
| 1.0 | `6e5b249` | first sign-off at 1.125 GHz | `20261221-1424-release-1.0` | SIGNOFF PASS, `--release` |

A release is rebuilt by checking out its commit and running `make release` (`make signoff` for 1.0)
from an empty build folder.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the documents check,
the top-level testbench, sign-off's lock, design, bench, coverage and mutants checks, the unit
benches and proofs, the flow through placement with the placement checks, equivalence of the
placed netlist with the RTL (and its failure on a planted fault) and sign-off's early checks of
both levels. The parts run side by side, and a clean clone of `c4c985d` passed in 10 min 16 s
beside a release run (run `20261223-1846-ci-clean-clone`) and one of `76c36b2` in 7 min 2 s alone
(run `20261223-2041-ci-clean-clone`).

| command | result |
|---|---|
| `make ci` | the test command, as CI runs it |
| `make final` | the flow from synthesis to the routed layout (`build/backend/final/`) |
| `make signoff` | the flow, the project's checks of the hand-off layout and the whole sign-off of both levels |
| `make release` | the same with `--record`, then sign-off's release bars of each level, then the excerpts in `runs/signoff/` |
| `make metal-eco METAL_ECO_FIX=F` | a metal-only fix on M1 to M3 of the hand-off layout (`build/metal_eco/`) |
| `make results` | every result from the committed files |
| `make help` | every stage |

`build/` may be a link to a folder elsewhere. The project needs `signoff` (its sign-off: only
SIGNOFF PASS is signed off), the tools of synthesis, place and route, simulation and equivalence
(see [tools/README.rst](tools/README.rst) for their versions and steps), Verilator, KLayout,
ImageMagick, Python 3 with docutils, and the ASAP7 kit.

The documents are in [doc/](doc/): the [specification](doc/specification.rst), the
[ports and registers](doc/interface.rst), the [unit interfaces](doc/units.rst), the
[design review](doc/design_review.rst), the [integration notes](doc/integration.rst) and the
[status](doc/status.rst).
