"""Generator of the full-frame run: its case in tests/cases/top/fullframe/ and its expected encoder
beats, written to a file that --tiles names (under build/: about 53 MB, never committed).

Usage: python3 model/gen_fullframe.py --tiles build/fullframe/tiles.hex [--jobs 4]
"""

import argparse
import math
import os
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eis  # noqa: E402
import gen_top_cases as top  # noqa: E402
import rsmp  # noqa: E402
import sad  # noqa: E402
import scene  # noqa: E402

# Register defaults: source 4224 x 2376 with strides of 4224, quarter-scale frames of 1056 x 594,
# grid of 16 x 12 blocks from (40, 40) at a pitch of (64, 46), output 60 x 135 tiles (3840 x 2160),
# and the estimator's thresholds and filter settings. CLAMP_LIN is set by case_fullframe.
# line_gap is the gap after each line of the frames sent back to back. The run paces the others
# at the frame period (60 frames a second at 1.125 GHz).
FULL = top.layout(top.SMALL, q_w=1056, q_h=594, grid_x0=40, grid_y0=40, grid_px=64, grid_py=46,
                  grid_cols=16, grid_rows=12, ref_stride=1056, src_w=4224, src_h=2376,
                  src_y_stride=4224, src_c_stride=4224, out_tx=60, out_ty=135,
                  est_contrast_min=256, est_sad_max=8192, est_resid_max=32, est_min_inliers=24,
                  kf_q_t=0x0040, kf_r_t=0x0400, kf_q_l=0x0040, kf_r_l=0x0400, clamp_lin=0x0400,
                  line_gap=4, period=18_750_000)

N_FRAMES = 6
MEASURED = (3, 4)           # ISP frames warped whole (60 x 135 tiles)
ONE_TILE = (0, 1, 2, 5)     # ISP frames whose records output one tile
TURN = 0.03                 # camera turn a frame, radians
STEP = (16.0, 6.0)          # camera move a frame, quarter-scale pixels
CENTRE = (528.0, 297.0)     # centre of the turn, quarter-scale pixels

# Shared with the worker processes (set before the pool starts).
_frames = []
_rec = {}
_params = {}
_rec_of = {}


def camera_frames():
    """Frames -1 .. N_FRAMES - 1 of a camera that turns by TURN and moves by STEP every frame."""
    frames = []
    cx, cy = CENTRE
    for m in range(-1, N_FRAMES):
        th = TURN * (m + 1)
        ca, sa = math.cos(th), math.sin(th)
        tx = 3000.0 + STEP[0] * (m + 1)
        ty = 2000.0 + STEP[1] * (m + 1)
        c = tx + cx - (ca * cx - sa * cy)
        f = ty + cy - (sa * cx + ca * cy)
        q = lambda v: int(round(v * 65536))  # noqa: E731
        frames.append(scene.Frame(m, scene.KIND_TEXTURE, q(ca), q(-sa), q(c), q(sa), q(ca), q(f)))
    return frames


def _search(job):
    """One block of ISP frame j searched against frame j - 1 (model/sad.py)."""
    j, r, c = job
    cur, ref = _frames[j + 1], _frames[j]
    bx = _rec["grid_x0"] + c * _rec["grid_px"]
    by = _rec["grid_y0"] + r * _rec["grid_py"]
    block = [[cur.q_pixel(bx + i, by + y) for i in range(16)] for y in range(16)]
    window = [[ref.q_pixel(bx - 32 + i, by - 32 + y) for i in range(80)] for y in range(80)]
    return j, 16 * r + c, sad.vector_word(*sad.search_block(block, window, eis.SAD_COLS,
                                                            _rec["est_contrast_min"]))


def _tile(job):
    """The 192 beats of output tile (tx, ty) of ISP frame j, with warp_frame's box checks."""
    j, tx, ty = job
    params, rec = _params[j], _rec_of[j]
    box = rsmp.tile_box(params, tx, ty)
    assert box["fits"], f"frame {j} tile ({tx}, {ty}): box does not fit one cache set"
    assert box["x0"] >= 0 and box["y0"] >= 0, f"frame {j} tile ({tx}, {ty}): box leaves the source"
    assert box["x0"] + 32 * box["beats"] <= rec["src_w"] + 31
    assert box["y0"] + box["rows"] <= rec["src_h"]
    return rsmp.warp_tile(_frames[j + 1].luma, _frames[j + 1].chroma, params, tx, ty)


def case_fullframe(jobs):
    """Frames 0 to 2, sent back to back, set up the camera path: the camera turns by 0.03 radian
    and moves by (16, 6) quarter-scale pixels every frame, and their records output one tile, so
    that the path's correction grows past what the crop margin allows. Frames 3, 4 and 5 follow at
    the frame period: frames 3 and 4 are warped whole (60 x 135 tiles), each while the next
    frame is searched, at the largest linear correction that the clamp keeps for both (CLAMP_LIN
    below: the turn then stops at the crop margin, and the translation is clamped to the edge of
    its range); frame 5 is searched while frame 4 is warped, and its record outputs one tile.
    Every frame searches the whole 16 x 12 grid."""
    global _frames, _rec
    frames = camera_frames()
    case = top.Case("fullframe", dict(FULL), frames, N_FRAMES, period=FULL["period"],
                    max_cycles=64_000_000)
    case.generator = "model/gen_fullframe.py"
    case.frame_regs = [{"out_tx": 1, "out_ty": 1} if j in ONE_TILE else {} for j in range(N_FRAMES)]
    _frames, _rec = frames, FULL
    t0 = time.time()
    vectors = [{} for _ in range(N_FRAMES)]
    with Pool(jobs) as pool:
        for j, entry, word in pool.map(_search, [(j, r, c) for j in range(N_FRAMES)
                                                 for r in range(FULL["grid_rows"])
                                                 for c in range(FULL["grid_cols"])]):
            vectors[j][entry] = word
    print(f"  fullframe: search of {N_FRAMES} frames of 192 blocks in {time.time() - t0:.0f} s")
    # CLAMP_LIN: the largest setting at which both measured frames keep their linear terms with
    # each linear correction at the setting's limit (the clamp bites).
    best = None
    for clamp in range(0x100, 0x4000):
        estimator = eis.est.Estimator()
        keep = True
        for j in range(N_FRAMES):
            result = estimator.frame(vectors[j], dict(case.rec_of(j), clamp_lin=clamp))
            if j in MEASURED:
                keep = keep and not result["linzero"] and not result["ident"] \
                    and abs(result["b"]) == clamp << 6 and abs(result["d"]) == clamp << 6
        if keep:
            best = clamp
    assert best is not None, "no CLAMP_LIN keeps the linear terms of the measured frames"
    case.rec["clamp_lin"] = best
    for j in range(N_FRAMES):
        result = case.chain.estimate(case.frame(j), case.frame(j - 1), case.rec_of(j), vectors[j])
        case.results[j] = result
        case.estimates.append((j, result))
        case.outputs.append((j, None))
        p = eis.params_of(result)
        print(f"  fullframe: frame {j}: ident {result['ident']}, inliers {result['inliers']} of "
              f"{result['valid']}, linzero {result['linzero']}; A {p['a']} B {p['b']} C {p['c']} "
              f"D {p['d']} E {p['e']} F {p['f']}; turn "
              f"{math.degrees(math.atan2(p['d'], p['a'])):.4f} degree, source of output (0, 0) at "
              f"({p['c'] / 2 ** 22:.6f}, {p['f'] / 2 ** 22:.6f})")
    print(f"  fullframe: CLAMP_LIN 0x{best:04x} (0x{best + 1:04x} clears the linear terms of a "
          f"measured frame)")
    for j in MEASURED:
        rec = case.rec_of(j)
        p = eis.params_of(case.results[j])
        corners = []
        for x, y in ((0, 0), (3839, 0), (0, 2159), (3839, 2159)):
            corners.append(((p["a"] * x + p["b"] * y + p["c"]) / 2 ** 22,
                            (p["d"] * x + p["e"] * y + p["f"]) / 2 ** 22))
        print(f"  fullframe: frame {j}: output corners in the source "
              + ", ".join(f"({u:.3f}, {v:.3f})" for u, v in corners)
              + f"; source {rec['src_w']} x {rec['src_h']}; boxes of up to "
              f"{eis.largest_box_words(case.results[j], rec)} words a bank (256 fit one set)")
    return case


def write_tiles(case, path, jobs):
    """The expected beats of every output frame, in output order, one 64-bit word a line."""
    global _params, _rec_of
    _params = {j: eis.params_of(case.results[j]) for j, _ in case.outputs}
    _rec_of = {j: case.rec_of(j) for j, _ in case.outputs}
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    t0 = time.time()
    words = 0
    tmp = path + ".part"
    with open(tmp, "w") as out, Pool(jobs) as pool:
        out.write("// Generated by model/gen_fullframe.py (case fullframe): expected encoder beats; "
                  "do not edit.\n")
        for j, _ in case.outputs:
            rec = _rec_of[j]
            jobs_j = [(j, tx, ty) for ty in range(rec["out_ty"]) for tx in range(rec["out_tx"])]
            for beats in pool.imap(_tile, jobs_j, chunksize=30):
                out.writelines(f"{beat:016x}\n" for beat in beats)
                words += len(beats)
    os.replace(tmp, path)
    print(f"  fullframe: {words} beats of {len(case.outputs)} output frames in {path} "
          f"({time.time() - t0:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tiles", required=True, help="file for the expected encoder beats")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    args = parser.parse_args()
    print("case fullframe")
    case = case_fullframe(args.jobs)
    case.write(with_tiles=False)
    write_tiles(case, args.tiles, args.jobs)


if __name__ == "__main__":
    main()
