"""Generator of the estimator's unit-bench cases in tests/cases/est/frames.hex."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from est import Estimator, sx  # noqa: E402

FIELDS = ("grid_cols", "grid_rows", "grid_px", "grid_py", "est_sad_max", "est_resid_max",
          "est_min_inliers", "kf_q_t", "kf_r_t", "kf_q_l", "kf_r_l", "clamp_lin",
          "src_w", "src_h", "out_tx", "out_ty", "src_y_base_lo", "src_y_base_hi",
          "src_c_base_lo", "src_c_base_hi", "src_y_stride", "src_c_stride", "tag")
EXPECT = ("ident", "a", "b", "c_lo", "c_hi", "d", "e", "f_lo", "f_hi", "inliers", "valid",
          "case")
# Each frame is a block of 320 32-bit words (read by tb/unit/est_tb.sv with $readmemh): word 0
# control (bit 0 core reset before the frame, bit 1 the last frame, bit 2 core reset 600 cycles
# after sad_frame_done: no est_done); words 1..23 the record fields (FIELDS), then the frame tag;
# words 24..35 the expected outputs (EXPECT, from model/est.py), then the case number; words 64..319
# the vector table, entry i at word 64 + i. The file is generated: edit this script, not it.
BLOCK = 320

DEFAULT = {
    "grid_cols": 16, "grid_rows": 12, "grid_px": 64, "grid_py": 46,
    "est_sad_max": 8192, "est_resid_max": 32, "est_min_inliers": 24,
    "kf_q_t": 0x0040, "kf_r_t": 0x0400, "kf_q_l": 0x0040, "kf_r_l": 0x0400,
    "clamp_lin": 0x0400, "src_w": 4224, "src_h": 2376, "out_tx": 60, "out_ty": 135,
    "src_y_base": 0x12_3456_7800, "src_c_base": 0x45_6789_A000,
    "src_y_stride": 4224, "src_c_stride": 4224,
}


def word(valid, dx, dy, sad, edge=None):
    if edge is None:
        edge = int(abs(dx) == 32 or abs(dy) == 32)
    return ((valid & 1) << 31) | ((dx & 0x7F) << 24) | ((dy & 0x7F) << 17) | \
        ((sad & 0xFFFF) << 1) | (edge & 1)


def affine_field(rec, t, lin, rng, noise=0):
    """Vectors of an affine motion: displacement (quarter px) at each block centre.

    t = (tx, ty) quarter px at the grid centre; lin = (a, b, d, e) per quarter px.
    """
    cols, rows = rec["grid_cols"], rec["grid_rows"]
    vec = {}
    for r in range(rows):
        for c in range(cols):
            x = (2 * c - (cols - 1)) * rec["grid_px"] / 2.0
            y = (2 * r - (rows - 1)) * rec["grid_py"] / 2.0
            dx = t[0] + lin[0] * x + lin[1] * y
            dy = t[1] + lin[2] * x + lin[3] * y
            if noise:
                dx += rng.uniform(-noise, noise)
                dy += rng.uniform(-noise, noise)
            dx = max(-32, min(32, int(round(dx))))
            dy = max(-32, min(32, int(round(dy))))
            vec[16 * r + c] = word(1, dx, dy, rng.randrange(300, 3000))
    return vec


def rot_zoom(deg, zoom):
    a = math.radians(deg)
    return (zoom * math.cos(a) - 1.0, -zoom * math.sin(a),
            zoom * math.sin(a), zoom * math.cos(a) - 1.0)


def build():
    rng = random.Random(20261221)
    frames = []          # (case number, reset, rec, vectors, abort)

    def add(case, reset, vec, abort=False, **over):
        rec = dict(DEFAULT)
        rec.update(over)
        frames.append((case, reset, rec, vec, abort))

    base = dict(DEFAULT)
    # case 1: pure translation, three frames
    for k in range(3):
        add(1, k == 0, affine_field(base, (5, -3), (0, 0, 0, 0), rng))
    # case 2: rotation plus zoom, two frames
    for k in range(2):
        add(2, k == 0, affine_field(base, (2, 1), rot_zoom(0.8, 1.01), rng, noise=0.4))
    # case 3: outliers that the refit drops (wrong vectors, one large SAD, edge and
    # invalid blocks that are never used)
    vec = affine_field(base, (-4, 6), rot_zoom(-0.3, 1.0), rng, noise=0.3)
    keys = sorted(vec)
    for i in rng.sample(keys, 30):
        vec[i] = word(1, rng.randrange(-31, 32), rng.randrange(-31, 32), 1000)
    for i in rng.sample(keys, 4):
        vec[i] = word(1, -4, 6, 9000)
    for i in rng.sample(keys, 4):
        vec[i] = word(1, 32, 3, 500)
    for i in rng.sample(keys, 6):
        vec[i] = word(0, -4, 6, 700)
    add(3, True, vec)
    # case 4: too few inliers (identity)
    vec = affine_field(base, (3, 3), (0, 0, 0, 0), rng)
    for i, key in enumerate(sorted(vec)):
        if i % 12:
            vec[key] = word(0, 3, 3, 800)
    add(4, True, vec)
    # case 5: a singular system: every used block in one grid row (identity)
    vec = affine_field(base, (1, -2), (0, 0, 0, 0), rng)
    for key in vec:
        if key // 16 != 5:
            vec[key] = word(0, 1, -2, 800)
    add(5, True, vec, est_min_inliers=8)
    # case 6: a Kalman sequence over eight frames with shake and a slow pan
    for k in range(8):
        t = (rng.randrange(-6, 7) + k // 2, rng.randrange(-6, 7))
        lin = rot_zoom(rng.uniform(-0.4, 0.4), 1.0 + rng.uniform(-0.004, 0.004))
        add(6, k == 0, affine_field(base, t, lin, rng, noise=0.5),
            kf_q_t=0x0100, kf_r_t=0x0800, kf_q_l=0x0020, kf_r_l=0x0800)
    # case 7: clamped corrections: a small crop margin, large jumps and a small clamp_lin
    for k in range(3):
        add(7, k == 0, affine_field(base, (28 - 20 * k, -25), rot_zoom(1.5, 1.02), rng),
            src_w=3872, src_h=2184, clamp_lin=0x0080, kf_q_t=0x0001, kf_r_t=0x4000,
            kf_q_l=0x0001, kf_r_l=0x4000)
    # case 8: a correction whose tile box would not fit the cache set: the linear
    # correction is cleared
    add(8, True, affine_field(base, (0, 0), rot_zoom(-2.5, 1.0), rng),
        clamp_lin=0xFFFF, kf_q_l=0x0001, kf_r_l=0x0001, kf_q_t=0x0001, kf_r_t=0x0001,
        src_w=4224, src_h=2376, out_tx=60, out_ty=135, grid_px=16, grid_py=16,
        grid_cols=16, grid_rows=12)
    # case 9: a small grid (4 x 3) and other pitches
    add(9, True, affine_field(dict(base, grid_cols=4, grid_rows=3, grid_px=120, grid_py=96),
                              (-7, 2), rot_zoom(0.6, 0.99), rng),
        grid_cols=4, grid_rows=3, grid_px=120, grid_py=96, est_min_inliers=6,
        out_tx=30, out_ty=64, src_w=2112, src_h=1188)
    # case 10: three used blocks whose exact fit needs a slope beyond the quotient's range
    # (divider overflow in the solve: identity)
    vec = {16 * r + c: word(0, 0, 0, 900) for r in range(12) for c in range(16)}
    vec[16 * 11 + 2] = word(1, 0, 0, 100)
    vec[16 * 7 + 2] = word(1, -31, 0, 100)
    vec[16 * 4 + 4] = word(1, 0, 0, 100)
    add(10, True, vec, est_min_inliers=3)
    # case 11: a grid row pitch of 0 (divider overflow in the slope conversion: identity),
    # after a frame that leaves a correction to decay
    add(11, True, affine_field(base, (6, 4), rot_zoom(0.3, 1.0), rng))
    add(11, False, affine_field(base, (6, 4), rot_zoom(0.3, 1.0), rng), grid_py=0)
    # case 12: a source no larger than the output (a configuration fault): no correction
    # range exists even without the linear terms; the translation goes to the upper bound
    add(12, True, affine_field(base, (3, -2), rot_zoom(0.2, 1.0), rng),
        src_w=3840, src_h=2160)
    # case 13: a core reset in the middle of an estimate, then a frame whose start comes in the
    # first cycle after the reset ends (the state starts from the reset values)
    add(13, True, affine_field(base, (4, 4), (0, 0, 0, 0), rng))
    add(13, False, affine_field(base, (-9, 5), rot_zoom(0.5, 1.0), rng), abort=True)
    add(13, False, affine_field(base, (-9, 5), rot_zoom(0.5, 1.0), rng))
    return frames


def main():
    frames = build()
    est = Estimator()
    words = []
    for n, (case, reset, rec, vec, abort) in enumerate(frames):
        if reset:
            est.reset()
        res = est.frame(vec, rec)
        if abort:
            est.reset()
            res = {key: 0 for key in res}
        blk = [0] * BLOCK
        blk[0] = int(reset) | (int(n == len(frames) - 1) << 1) | (int(abort) << 2)
        vals = dict(rec)
        vals["src_y_base_lo"] = rec["src_y_base"] & 0xFFFFFFFF
        vals["src_y_base_hi"] = rec["src_y_base"] >> 32
        vals["src_c_base_lo"] = rec["src_c_base"] & 0xFFFFFFFF
        vals["src_c_base_hi"] = rec["src_c_base"] >> 32
        vals["tag"] = n & 0xFF
        for i, name in enumerate(FIELDS):
            blk[1 + i] = vals[name]
        c = res["c"] & ((1 << 37) - 1)
        f = res["f"] & ((1 << 37) - 1)
        exp = {"ident": res["ident"], "a": res["a"] & 0x1FFFFFF, "b": res["b"] & 0x1FFFFFF,
               "c_lo": c & 0xFFFFFFFF, "c_hi": c >> 32,
               "d": res["d"] & 0x1FFFFFF, "e": res["e"] & 0x1FFFFFF,
               "f_lo": f & 0xFFFFFFFF, "f_hi": f >> 32,
               "inliers": res["inliers"], "valid": res["valid"], "case": case}
        for i, name in enumerate(EXPECT):
            blk[24 + i] = exp[name]
        for key, w in vec.items():
            blk[64 + key] = w
        words.extend(blk)
        if not abort:
            check_corners(res, rec)
        print("case %d frame %d: ident %d inliers %d/%d linzero %d a %d b %d c %.3f d %d e %d f %.3f"
              % (case, n, res["ident"], res["inliers"], res["valid"], res["linzero"],
                 sx(res["a"], 25), res["b"], res["c"] / 2**22, res["d"], sx(res["e"], 25),
                 res["f"] / 2**22))
    out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                       "est", "frames.hex")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as fh:
        fh.write("// generated by model/est_cases.py from model/est.py; do not edit\n")
        for i in range(0, len(words), 8):
            fh.write(" ".join("%08x" % w for w in words[i:i + 8]) + "\n")
    print("wrote %d frames to %s" % (len(frames), os.path.normpath(out)))


def check_corners(res, rec):
    """Clamp (a): every output corner maps inside [1/2, size - 2] of the luma plane, and every
    chroma corner inside [0, size/2 - 5/4] of the CbCr plane.

    Not checked when the source is not larger than the output (a configuration fault).
    """
    wo, ho = 64 * rec["out_tx"], 16 * rec["out_ty"]
    if rec["src_w"] <= wo or rec["src_h"] <= ho:
        return
    a, b, c, d, e, f = (res[k] for k in "abcdef")
    for x in (0, wo - 1):
        for y in (0, ho - 1):
            xs = a * x + b * y + c
            ys = d * x + e * y + f
            assert 1 << 21 <= xs <= (rec["src_w"] - 2) << 22, ("x", x, y, xs / 2**22)
            assert 1 << 21 <= ys <= (rec["src_h"] - 2) << 22, ("y", x, y, ys / 2**22)
    cc = (c >> 1) + ((a + b - (1 << 22)) >> 2)
    fc = (f >> 1) + ((d + e - (1 << 22)) >> 2)
    for u in (0, wo // 2 - 1):
        for v in (0, ho // 2 - 1):
            us = a * u + b * v + cc
            vs = d * u + e * v + fc
            assert 0 <= us <= (2 * rec["src_w"] - 5) << 20, ("u", u, v, us / 2**22)
            assert 0 <= vs <= (2 * rec["src_h"] - 5) << 20, ("v", u, v, vs / 2**22)

if __name__ == "__main__":
    main()
