# Revelstoke-EIS

Revelstoke-EIS is the electronic image stabilizer of a 4K security-camera SoC. It is one flat block
(`eis_top`) in ASAP7 with 18 SRAM macros. Each frame it matches a 16 x 12 grid of blocks of the
ISP's quarter-scale luma against the previous frame, fits an affine motion by least squares with
one outlier-dropping refit, smooths the camera path with a Kalman filter, clamps the correction to
the crop margin, and warps the NV12 source frame into a 3840 x 2160 output with bilinear
interpolation. It has an AXI4 read master (north), an ISP AXI4-Stream input (west), an encoder
AXI4-Stream output (east) and APB3 registers on their own clock (south). One layout is signed off
as two speed grades: level `eis` at the required 1.125 GHz and level `eis_1250` at 1.25 GHz.

![Routed layout of the fixed die of eis_top](runs/signoff/eco_layout_small.png)

The fixed die of release 1.4. Window banks (west) and source cache (east) face each other in the
north band, the block queue is at the west end, and `core_clk` enters at the southwest corner
([full size](runs/signoff/eco_layout.png)).

## Status

Release 1.4 is commit `9ae39a5`, a metal-only fix on release 1.3.1's die: the frame captured at
a beat that cuts a frame now gets identity motion, and the ID register reads `0x4549_5302`. Only
the masks V1, M2, V2 and M3 change. The frozen design is release 1.3.1's, so `make final` rebuilds
its database byte for byte, and the fix is a script on that database (`eco/cut_frame.tcl`) with
its RTL, model, bench and document changes in one patch (`eco/cut_frame.patch`) that make applies
to a copy. On a fresh clone with an empty build folder, one `make release` (run
`20261223-0434-release-1.4`) gave SIGNOFF PASS with `--record` and with `--release` for both base
levels and both ECO configurations (`eco/eis.toml`, `eco/eis_1250.toml`), with no step repeated.
Before the fix it found the rebuilt synthesis, placement and routed database equal to release
1.3.1's by SHA-256 (`eco/start_1.3.1.sha256`), and the fixed die's GDS differs from it on V1, M2,
V2 and M3 alone. The figures below are the fixed die's, from that run. Nothing is on the pending
list, and the locked `tb/` and `signoff/` are unchanged. An earlier release run of the same fix
(`20261223-0035-release-1.4`, on `e061a98`) passed too, after three of its `--release` runs were
repeated when the kernel stopped them for memory.

Open and weak points are listed in [doc/status.rst](doc/status.rst). The main ones are:
- Hold at FF passes by 7.7 ps, and 2,226 of the 3,049 hold buffers sit between gated branches
  about 10 ps apart.
- Macro-path and macro-power figures rest on the SRAMs' abstract, typical-only views and the
  requirements' power estimates, so they are estimates.
- The 1.3 die's erratum has a work-around only for a cut that software starts itself
  ([integration notes](doc/integration.rst), section 15.1).
- There is no spare flip-flop on `apb_pclk`.

## Targets and results

Figures of the fixed die (release 1.4). Clock, cell and macro-lead figures come from the
project's reports on the base layout, whose cells and tree the fix keeps.

| target | `eis` (888 ps) | `eis_1250` (800 ps) | run |
|---|---|---|---|
| setup slack at SS, 5% OCV, func / shift | +159.7 / +508.1 ps, TNS 0 | +71.7 / +508.1 ps, TNS 0 | `20261223-0434-release-1.4` |
| hold slack at FF / SS, both modes | +7.7 / +24.6 ps | +7.7 / +24.6 ps | `20261223-0434-release-1.4` |
| clock insertion <= 350 ps | 266.9 ps at SS | same tree | `20261223-0434-release-1.4` |
| skew <= 80 ps | 62.0 ps at SS | same tree | `20261223-0434-release-1.4` |
| macro clock lead over the flops (estimate) | 38.5 to 41.4 ps | same tree | `20261223-0434-release-1.4` |
| static IR drop <= 3% per rail (macro power estimated) | VDD 1.03%, VSS 1.11% | VDD 1.14%, VSS 1.23% | `20261223-0434-release-1.4` |
| standard-cell power at the workload <= 24.0 / 26.6 mW | 21.85 mW | 24.21 mW | `20261223-0434-release-1.4` |
| power with macros (macro power estimated) | 81.84 mW | 90.79 mW | `20261223-0434-release-1.4` |
| hold buffers < 10% of cell area | 2.08% (3,049 buffers) | same cells | `20261223-0434-release-1.4` |
| SLVT <= 28% of cells | 10.89% | same cells | `20261223-0434-release-1.4` |
| outline 1.6:1 at 52% starting utilization | 263.142 x 166.320 um, 43,766 um2 | same die | `20261223-0434-release-1.4` |
| signals on M1 to M7, M8 and M9 for power | routing check passes | same | `20261223-0434-release-1.4` |
| about 50,000 cells | 49,824 logic cells and 603 spares, 4 of them used by the fix | same netlist | `20261223-0434-release-1.4` |
| 4K60: >= 664 output samples per 1,000 cycles | 972 (bench), 1,000 over two whole frames | same cycles | `20261223-0434-release-1.4`, `20261222-0317-fullframe-r12` |
| estimate to warp <= 2,000 cycles | 1,085 (bench), 1,265 at the full grid | same cycles | `20261223-0434-release-1.4`, `20261222-0317-fullframe-r12` |
| bench coverage and mutants (patched copy) | 99.1% lines, 98.8% branches, mutants 29 of 30 and 15 of 20 | same RTL |
| metal-only fix: cells added, moved or resized | none (base layers 0 changes; 4 spares and 2 revision ties reconnected) | same die | `20261223-0434-release-1.4` |

Excerpts of the sign-off reports are in [runs/signoff/](runs/signoff/), and each run has a record
in [runs/records/](runs/records/).

## Releases

| release | commit | what changed | release run | verdict |
|---|---|---|---|---|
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
placed netlist with the RTL (and its failure on a planted fault), the synthesized netlist and
placed DEF held to release 1.3.1's by SHA-256, sign-off's early checks of both levels, and the
ECO's checks on the patched copy (the stall run before and after the fix, the proof of the record
load, and the ECO configurations' lock, design and bench checks). The parts run side by side, and
a clean clone passed in 8 min 25 s beside a release run (run `20261223-0434-ci-clean-clone`) and
in 6 min 50 s alone (run `20261223-0755-ci-clean-clone`).

| command | result |
|---|---|
| `make ci` | the test command, as CI runs it |
| `make final` | the flow from synthesis to the routed layout (`build/backend/final/`) |
| `make signoff` | the flow, the metal-only fix, the project's checks and the whole sign-off of both levels and both ECO configurations |
| `make release` | the same with `--record`, then sign-off's release bars of each level and ECO configuration, then the excerpts in `runs/signoff/` |
| `make eco-copy`, `eco-layout` | the patched copy (`build/eco/copy/`) and the metal-only fix (`build/eco/metal_eco/`) |
| `make results` | every result from the committed files |
| `make help` | every stage |

`build/` may be a link to a folder elsewhere. The project needs `signoff` (its sign-off: only
SIGNOFF PASS is signed off), the tools of synthesis, place and route, simulation and equivalence
(see [tools/README.rst](tools/README.rst) for their versions and steps), Verilator, KLayout,
ImageMagick, Python 3 with docutils, and the ASAP7 kit.

The documents are in [doc/](doc/): the [specification](doc/specification.rst), the
[ports and registers](doc/interface.rst), the [unit interfaces](doc/units.rst), the
[design review](doc/design_review.rst), the [integration notes](doc/integration.rst) and the
[status](doc/status.rst). The fixed die's versions of the specification and the ports and
registers are the patched copies that `make eco-copy` writes to `build/eco/copy/doc/`.
