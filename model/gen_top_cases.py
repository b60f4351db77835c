"""Generator of the top-level bench's cases in tests/cases/top/NAME/ (arguments: the NAMEs, or all)."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eis  # noqa: E402
import scene  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases", "top")
M64 = (1 << 64) - 1

# Register addresses
REG = {
    "SRC_STRIDE": 0x058, "SRC_SIZE": 0x060, "Q_SIZE": 0x064, "GRID_ORIGIN": 0x068,
    "GRID_PITCH": 0x06C, "GRID_COUNT": 0x070, "OUT_TILES": 0x074, "EST_CONTRAST": 0x078,
    "EST_SAD_MAX": 0x07C, "EST_RESID_MAX": 0x080, "EST_MIN_INLIERS": 0x084, "KF_T": 0x088,
    "KF_L": 0x08C, "CLAMP_LIN": 0x090,
}

# Run parameters (P_* of tb/eis_setup.svh)
P_NAMES = ("frames", "q_w", "q_h", "out_tx", "out_ty", "period", "line_gap", "ref_stride",
           "src_y_stride", "src_c_stride", "src_h", "src_w", "n_out", "n_est", "max_cycles",
           "grid_x0", "grid_y0", "enable")

# A small layout: a 2 x 2 grid whose rows are far apart, so that the search of grid row 0
# ends before the ISP reaches grid row 1 and the stream never waits.
SMALL = {
    "q_w": 136, "q_h": 280, "grid_x0": 40, "grid_y0": 32, "grid_px": 48, "grid_py": 200,
    "grid_cols": 2, "grid_rows": 2, "ref_stride": 160,
    "src_w": 512, "src_h": 256, "src_y_stride": 512, "src_c_stride": 512,
    "out_tx": 2, "out_ty": 2,
    "est_contrast_min": 256, "est_sad_max": 8192, "est_resid_max": 32, "est_min_inliers": 3,
    "kf_q_t": 0x0040, "kf_r_t": 0x0400, "kf_q_l": 0x0040, "kf_r_l": 0x0400,
    "clamp_lin": 0x0400,
    "line_gap": 100, "period": 52000,
}


def layout(base, **changes):
    rec = dict(base)
    rec.update(changes)
    return rec


def check_layout(rec):
    assert rec["grid_x0"] >= 32 and rec["grid_y0"] >= 32 and rec["grid_x0"] % 8 == 0
    assert rec["grid_x0"] + (rec["grid_cols"] - 1) * rec["grid_px"] + 48 <= rec["q_w"]
    assert rec["grid_y0"] + (rec["grid_rows"] - 1) * rec["grid_py"] + 48 <= rec["q_h"]
    assert rec["q_w"] % 8 == 0 and rec["ref_stride"] % 32 == 0 and rec["ref_stride"] >= rec["q_w"]
    assert rec["src_y_stride"] % 32 == 0 and rec["src_y_stride"] >= rec["src_w"]
    assert rec["src_c_stride"] % 32 == 0 and rec["src_c_stride"] >= rec["src_w"]


def registers(rec):
    """The static register settings of a layout: (address, data) pairs."""
    return [
        (REG["SRC_STRIDE"], rec["src_y_stride"] | rec["src_c_stride"] << 16),
        (REG["SRC_SIZE"], rec["src_w"] | rec["src_h"] << 16),
        (REG["Q_SIZE"], rec["q_w"] | rec["q_h"] << 16),
        (REG["GRID_ORIGIN"], rec["grid_x0"] | rec["grid_y0"] << 16),
        (REG["GRID_PITCH"], rec["grid_px"] | rec["grid_py"] << 8),
        (REG["GRID_COUNT"], rec["grid_cols"] | rec["grid_rows"] << 8),
        (REG["OUT_TILES"], rec["out_tx"] | rec["out_ty"] << 8),
        (REG["EST_CONTRAST"], rec["est_contrast_min"]),
        (REG["EST_SAD_MAX"], rec["est_sad_max"]),
        (REG["EST_RESID_MAX"], rec["est_resid_max"]),
        (REG["EST_MIN_INLIERS"], rec["est_min_inliers"]),
        (REG["KF_T"], rec["kf_q_t"] | rec["kf_r_t"] << 16),
        (REG["KF_L"], rec["kf_q_l"] | rec["kf_r_l"] << 16),
        (REG["CLAMP_LIN"], rec["clamp_lin"]),
    ]


def motion_frames(n, rng, kind=scene.KIND_TEXTURE, step=3.0, angle=0.004, zoom=0.0,
                  centre=(64.0, 140.0), obj=None, first_angle=None):
    """Frames -1 .. n - 1 of a camera that wanders: each frame moves by up to step quarter
    pixels, turns by up to angle radians and zooms by up to zoom about centre (quarter-scale
    pixels). first_angle, if given, is the turn from frame -1 to frame 0."""
    frames = []
    tx, ty, th, z = 3000.0, 2000.0, 0.0, 1.0
    for m in range(-1, n):
        if m >= 0:
            tx += rng.uniform(-step, step)
            ty += rng.uniform(-step, step)
            th += first_angle if (m == 0 and first_angle is not None) else rng.uniform(-angle, angle)
            z *= 1.0 + rng.uniform(-zoom, zoom)
        ca, sa = z * math.cos(th), z * math.sin(th)
        cx, cy = centre
        # The scene point shown at (x, y): rotate and zoom about the centre, then translate.
        a, b = ca, -sa
        d, e = sa, ca
        c = tx + cx - (a * cx + b * cy)
        f = ty + cy - (d * cx + e * cy)
        q = lambda v: int(round(v * 65536))  # noqa: E731
        o = (0, 0, 0, 0, 0, 0)
        if obj is not None and m >= 0:
            x0, y0, x1, y1, speed = obj
            o = (x0, y0, x1, y1, q(speed * (m + 1)), q(-speed * (m + 1) / 2.0))
        frames.append(scene.Frame(m, kind if (obj is None or m >= 0) else scene.KIND_TEXTURE,
                                  q(a), q(b), q(c), q(d), q(e), q(f), o))
    return frames


def camera_moves(start, moves, centre):
    """The frames after start of a camera that makes one move a frame: (dx, dy, la, lb, ld, le)
    scales, shears or turns the view by the linear map (la lb; ld le) about centre and pans it by
    (dx, dy), quarter-scale pixels."""
    q = lambda v: int(round(v * 65536))  # noqa: E731
    a, b, c, d, e, f = (v / 65536.0 for v in (start.a, start.b, start.c, start.d, start.e, start.f))
    cx, cy = centre
    frames = []
    for m, (dx, dy, la, lb, ld, le) in enumerate(moves, start.m + 1):
        tx = cx + dx - (la * cx + lb * cy)
        ty = cy + dy - (ld * cx + le * cy)
        a, b, c, d, e, f = (a * la + b * ld, a * lb + b * le, a * tx + b * ty + c,
                            d * la + e * ld, d * lb + e * le, d * tx + e * ty + f)
        frames.append(scene.Frame(m, scene.KIND_TEXTURE, q(a), q(b), q(c), q(d), q(e), q(f)))
    return frames


class LumaOnlyCrop(eis.est.Estimator):
    """The clamp with lower crop bounds that keep only the luma positions inside the source."""
    LOW_MARGIN = 1


def buffer_bases(n, rec, region=0x10_0000_0000, step=0x0400_0000, ref_offset=0):
    """Distinct buffers for every frame: base addresses change every frame."""
    bases = []
    for j in range(n):
        slot = region + j * step
        bases.append({
            "ref": slot + 0x0000_0000 + ref_offset,
            "y": slot + 0x0100_0000 + 32 * j,
            "c": slot + 0x0200_0000 + 64 * j,
        })
    return bases


class Case:
    generator = "model/gen_top_cases.py"     # the script named in the files' header

    def __init__(self, name, rec, frames, n_frames, period=None, max_cycles=None, enable=1):
        check_layout(rec)
        self.name, self.rec, self.frames, self.n_frames = name, rec, frames, n_frames
        self.period = period or rec["period"]
        self.max_cycles = max_cycles or (n_frames + 3) * self.period + 300000
        self.enable = enable
        self.bases = buffer_bases(n_frames, rec)
        self.ref_strides = [rec["ref_stride"]] * n_frames
        self.frame_regs = [{} for _ in range(n_frames)]    # record fields set per frame
        self.cut_lines = {}     # ISP frame -> lines sent, for a frame that the ISP cuts short
        self.estimates = []     # (ISP frame, result)
        self.outputs = []       # (ISP frame, tiles)
        self.chain = eis.Chain()
        self.results = {}

    def frame(self, m):
        return self.frames[m + 1]

    def rec_of(self, j):
        rec = dict(self.rec)
        rec["ref_stride"] = self.ref_strides[j]
        rec.update(self.frame_regs[j])
        return rec

    def tight_thresholds(self, j, variant):
        """EST_SAD_MAX and EST_CONTRAST of frame j at the margins of its blocks, so that a
        change of one in any block's smallest or largest SAD changes the estimate: variant 0
        sets EST_SAD_MAX to the largest smallest-SAD of a block (kept) and EST_CONTRAST to the
        smallest contrast of a block (valid); variant 1 sets them one lower and one higher
        (that block dropped, that block invalid)."""
        rec = self.rec_of(j)
        found = eis.block_search(self.frame(j), self.frame(j - 1), dict(rec, est_contrast_min=0))
        worst_min = max(result[3] for result in found.values())
        least_span = min(result[5] - result[3] for result in found.values())
        self.frame_regs[j]["est_sad_max"] = worst_min - variant
        self.frame_regs[j]["est_contrast_min"] = least_span + variant
        print(f"  {self.name}: frame {j}: EST_SAD_MAX {worst_min - variant}, EST_CONTRAST {least_span + variant}")

    def estimate(self, j, reset=False):
        """Frame j is captured and searched to its estimate. A frame captured at the beat that
        cuts frame j - 1 short has the cut rule applied; after a core reset nothing is cut."""
        if reset:
            self.chain.reset()
        cut_capture = (j - 1) in self.cut_lines and not reset
        result = self.chain.estimate(self.frame(j), self.frame(j - 1), self.rec_of(j),
                                     cut_capture=cut_capture)
        self.results[j] = result
        self.estimates.append((j, result))
        v = result["vectors"]
        print(f"  {self.name}: frame {j}: ident {result['ident']}, inliers {result['inliers']} of "
              f"{result['valid']} valid, A {result['a']} B {result['b']} C {result['c']} "
              f"D {result['d']} E {result['e']} F {result['f']}; vectors "
              + " ".join(f"{(w >> 24) & 127 if not (w >> 30) & 1 else ((w >> 24) & 127) - 128},"
                         f"{((w >> 17) & 127) - (128 if (w >> 23) & 1 else 0)}{'' if w >> 31 else '!'}"
                         for _, w in sorted(v.items())))
        return result

    def output(self, j):
        """The warp of frame j is output."""
        tiles = eis.warp(self.frame(j), self.results[j], self.rec_of(j))
        self.outputs.append((j, tiles))

    # The files of a case, all $readmemh text of 64-bit words, generated (edit this script, not them):
    # setup.hex, {key[63:56], index[55:44], value[43:0]} words ended by a zero word (keys at load_case
    # in tb/eis_setup.svh); frames.hex, 16 words a frame (scene.Frame.words), frame -1 first; est.hex,
    # 8 words an estimate: A to F (two's complement), ident, and inliers | valid << 8 | 1 << 16
    # (inliers given) | 1 << 17 (valid given); tiles.hex, the beats of every output frame, 192 a
    # tile, tiles in output order. Each case's story is the one its task in tb/eis_runs.svh follows.
    def write(self, with_tiles=True):
        """Writes the case's files; with_tiles False leaves out tiles.hex (a case whose expected
        beats are written elsewhere, too large to commit)."""
        folder = os.path.join(OUT, self.name)
        os.makedirs(folder, exist_ok=True)
        words = []

        def put(key, index, value):
            assert 0 <= index < 4096 and 0 <= value < (1 << 44)
            words.append(key << 56 | index << 44 | value)

        for addr, data in registers(self.rec):
            put(1, addr, data)
        for j, b in enumerate(self.bases):
            put(2, j, b["ref"])
            put(3, j, b["y"])
            put(4, j, b["c"])
            put(8, j, self.ref_strides[j])
        for j, lines in sorted(self.cut_lines.items()):
            put(10, j, lines)
        # A register that any frame sets is written for every frame.
        static = dict(registers(self.rec))
        varied = sorted({addr for j in range(self.n_frames)
                         for addr, data in registers(self.rec_of(j)) if data != static[addr]})
        for j in range(self.n_frames):
            regs = dict(registers(self.rec_of(j)))
            for addr in varied:
                put(9, j << 8 | addr >> 2, regs[addr])
        params = {
            "frames": self.n_frames, "period": self.period, "n_out": len(self.outputs),
            "n_est": len(self.estimates), "max_cycles": self.max_cycles, "enable": self.enable,
        }
        for i, name in enumerate(P_NAMES):
            put(5, i, params[name] if name in params else self.rec[name])
        for n, (j, _) in enumerate(self.outputs):
            put(6, n, j)
        for n, (j, _) in enumerate(self.estimates):
            put(7, n, j)
        header = f"// Generated by {self.generator} (case {self.name}); do not edit.\n"
        with open(os.path.join(folder, "setup.hex"), "w") as out:
            out.write(header)
            out.writelines(f"{w:016x}\n" for w in words)
            out.write(f"{0:016x}\n")
        with open(os.path.join(folder, "frames.hex"), "w") as out:
            out.write(header)
            for fr in self.frames:
                out.writelines(f"{w:016x}\n" for w in fr.words())
        with open(os.path.join(folder, "est.hex"), "w") as out:
            out.write(header)
            for _, r in self.estimates:
                flags = (r["inliers"] & 255) | (r["valid"] & 255) << 8 | 1 << 16 | 1 << 17
                for w in (r["a"], r["b"], r["c"], r["d"], r["e"], r["f"], r["ident"], flags):
                    out.write(f"{w & M64:016x}\n")
            if not self.estimates:
                out.write(f"{0:016x}\n")
        if not with_tiles:
            return
        with open(os.path.join(folder, "tiles.hex"), "w") as out:
            out.write(header)
            for _, tiles in self.outputs:
                for tile in tiles:
                    out.writelines(f"{beat:016x}\n" for beat in tile)
            if not self.outputs:
                out.write(f"{0:016x}\n")


# RUNS

def case_workload():
    """One full row of 60 tiles at the largest box the clamp allows, the next frame's search
    (12 blocks) running meanwhile.

    The camera turns by 0.12 radian every frame; the path filter's correction grows over the
    frames, and CLAMP_LIN is chosen so that at frame 3, the measured frame, the correction
    gives the largest tile box that still fits one cache set. Frames 0 to 2 search a 2 x 2
    grid and output one tile; frames 3 and 4 search 4 x 3 blocks and output 60 tiles. Frame 4
    has other source strides; frame 5 (committed while frame 4 waits for its search, never
    sent) another grid, strides and tiles: each frame keeps its own settings."""
    rec = layout(SMALL, q_w=232, q_h=144, grid_cols=4, grid_rows=3, grid_px=48, grid_py=32,
                 ref_stride=256, src_w=4224, src_h=2376, src_y_stride=4224, src_c_stride=4224,
                 out_tx=60, out_ty=1, line_gap=4, period=150000, est_min_inliers=4)
    rng = random.Random(11)
    frames = motion_frames(6, rng, step=1.0, angle=0.0, centre=(112.0, 80.0))
    turned = []
    for fr in frames:
        th = 0.12 * (fr.m + 1)
        ca, sa = math.cos(th), math.sin(th)
        cx, cy = 112.0, 80.0
        c = fr.c / 65536.0 + cx - (ca * cx - sa * cy)
        f = fr.f / 65536.0 + cy - (sa * cx + ca * cy)
        q = lambda v: int(round(v * 65536))  # noqa: E731
        turned.append(scene.Frame(fr.m, fr.kind, q(ca), q(-sa), q(c), q(sa), q(ca), q(f)))
    case = Case("workload", rec, turned, 6, max_cycles=1200000)
    small = {"grid_x0": 88, "grid_cols": 2, "grid_rows": 2, "grid_py": 48, "out_tx": 1, "out_ty": 1}
    case.frame_regs = [
        dict(small), dict(small), dict(small), {},
        {"src_y_stride": 4256, "src_c_stride": 4288},
        {"src_y_stride": 4320, "src_c_stride": 4352, "grid_cols": 3, "grid_rows": 2,
         "out_tx": 30, "out_ty": 2},
    ]
    # Frames 3 and 4: thresholds at the margins of their blocks.
    case.tight_thresholds(3, 0)
    case.tight_thresholds(4, 0)
    # CLAMP_LIN: the largest tile box of frame 3 that still fits one set.
    vectors = [eis.block_vectors(case.frame(j), case.frame(j - 1), case.rec_of(j)) for j in range(5)]
    best = None
    for clamp in list(range(0x400, 0x10000, 0x200)) + [0xFFFF]:
        estimator = eis.est.Estimator()
        for j in range(4):
            result = estimator.frame(vectors[j], dict(case.rec_of(j), clamp_lin=clamp))
        if result["linzero"] or result["ident"]:
            continue
        words = eis.largest_box_words(result, case.rec_of(3))
        if best is None or words > best[0]:
            best = (words, clamp)
    assert best is not None, "no clamp setting keeps the linear terms"
    print(f"  workload: CLAMP_LIN 0x{best[1]:04x} gives boxes of up to {best[0]} words a bank "
          f"(256 fit one set)")
    case.rec["clamp_lin"] = best[1]
    for j in range(5):
        case.chain_vectors = vectors[j]
        result = case.chain.estimate(case.frame(j), case.frame(j - 1), case.rec_of(j), vectors[j])
        case.results[j] = result
        case.estimates.append((j, result))
        print(f"  workload: frame {j}: ident {result['ident']}, inliers {result['inliers']}, "
              f"A {result['a']} B {result['b']} D {result['d']} E {result['e']}, linzero {result['linzero']}")
        case.output(j)
    return case


def case_geometry():
    """Stride 4224 for luma, CbCr and the reference (windows and rows across 4 KB
    boundaries), rotation 0.2 degree and zoom 1.005 between frames, an object that moves on
    its own (an outlier block), the chroma ramp.

    Frames 2 and 3 take the translation correction to the lower end of its range where the crop
    margin is narrowest. Frame 2 outputs 15 x 1 tiles (a margin of 32 pixels on each side
    across), pans by (25, 25) quarter-scale pixels, turns by 0.01 radian and scales the view by
    1.015 across and 1.005 down: A + B < 1, and the least luma corner (0, 0) lies half a pixel
    inside the left edge. Frame 3 outputs 1 x 31 tiles (8 rows on each side down), pans, turns
    by -0.02 radian and scales by 0.995 across and 1.02 down: D + E < 1, and corner (0, 0) lies
    half a row inside the top edge. With lower bounds of Ws - 1 and Hs - 1 the chroma box of
    frame 2 would start at pair -16 and that of frame 3 at row -1, before SRC_C_BASE; the
    generator checks both."""
    rec = layout(SMALL, q_w=184, grid_cols=3, ref_stride=4224, src_w=1024, src_h=512,
                 src_y_stride=4224, src_c_stride=4224, out_tx=3, out_ty=2, line_gap=130,
                 period=72000, est_min_inliers=4)
    rng = random.Random(12)
    frames = motion_frames(2, rng, step=3.0, angle=0.0, centre=(88.0, 140.0))
    # 0.2 degree and zoom 1.005 from each frame to the next.
    out = [frames[0]]
    for m in range(0, 2):
        prev = frames[m + 1]
        th = math.radians(0.2) * (m + 1)
        z = 1.005 ** (m + 1)
        ca, sa = z * math.cos(th), z * math.sin(th)
        cx, cy = 88.0, 140.0
        a, b, d, e = ca, -sa, sa, ca
        c = prev.c / 65536.0 + cx - (a * cx + b * cy)
        f = prev.f / 65536.0 + cy - (d * cx + e * cy)
        q = lambda v: int(round(v * 65536))  # noqa: E731
        speed = 5.0
        obj = (128, 216, 160, 264, q(speed * (m + 1)), q(-speed * (m + 1)))
        out.append(scene.Frame(m, scene.KIND_OBJECT, q(a), q(b), q(c), q(d), q(e), q(f), obj))
    out += camera_moves(out[-1], [(25.0, 25.0, 1.015, -0.01, 0.01, 1.005),
                                  (25.0, 25.0, 0.995, 0.02, -0.02, 1.02)], centre=(88.0, 140.0))
    case = Case("geometry", rec, out, 4)
    case.frame_regs[2] = {"out_tx": 15, "out_ty": 1}
    case.frame_regs[3] = {"out_tx": 1, "out_ty": 31}
    luma_only = LumaOnlyCrop()
    starts = []
    for j in range(4):
        if j < 2:
            case.tight_thresholds(j, 0)
        result = case.estimate(j)
        case.output(j)
        rec_j = case.rec_of(j)
        p = eis.params_of(result)
        # Chroma samples whose left source pair is pair 7 of a word group (u mod 8 = 7) with a
        # fractional weight. Their right neighbour lies in the next word of the same column parity.
        cc, fc = eis.rsmp.chroma_offsets(p)
        n = sum(1 for v in range(8 * rec_j["out_ty"]) for u in range(32 * rec_j["out_tx"])
                if ((p["a"] * u + p["b"] * v + cc) >> 22) % 8 == 7
                and ((p["a"] * u + p["b"] * v + cc) >> 16) & 63)
        print(f"  geometry: frame {j}: {n} chroma samples at source pair u mod 8 = 7 with a fractional weight")
        # Every tile's box inside the source; the lower bounds of Ws - 1 and Hs - 1 for comparison.
        assert not result["ident"] and not result["linzero"]
        tiles = [(tx, ty) for ty in range(rec_j["out_ty"]) for tx in range(rec_j["out_tx"])]
        for tx, ty in tiles:
            box = eis.rsmp.tile_box(p, tx, ty)
            assert min(box["x0"], box["y0"], box["u0"], box["v0"]) >= 0 and box["fits"]
        other = luma_only.frame(result["vectors"], rec_j)
        boxes = [eis.rsmp.tile_box(eis.params_of(other), tx, ty) for tx, ty in tiles]
        assert min(min(box["x0"], box["y0"]) for box in boxes) >= 0
        starts.append((min(box["u0"] for box in boxes), min(box["v0"] for box in boxes)))
        print(f"  geometry: frame {j}: with lower bounds of Ws - 1 and Hs - 1, C {other['c']} "
              f"F {other['f']}, chroma boxes from pair {starts[j][0]}, row {starts[j][1]}")
    assert starts[2][0] < 0 and starts[2][1] >= 0, "frame 2's chroma box does not start left of the plane"
    assert starts[3][1] < 0 and starts[3][0] >= 0, "frame 3's chroma box does not start above the plane"
    return case


def case_buffers():
    """Every base address, the strides, the output tiles and the grid change every frame
    (frame 1's grid has one row: a singular fit, identity motion); frame 3 is sent with
    CTRL.STOP set and is not captured."""
    rec = layout(SMALL)
    rng = random.Random(13)
    frames = motion_frames(4, rng)
    case = Case("buffers", rec, frames, 4)
    case.ref_strides = [160, 192, 224, 256]
    case.frame_regs = [
        {"src_y_stride": 512, "src_c_stride": 544, "out_tx": 2, "out_ty": 2},
        {"src_y_stride": 576, "src_c_stride": 512, "out_tx": 3, "out_ty": 1, "grid_rows": 1},
        {"src_y_stride": 640, "src_c_stride": 608, "out_tx": 1, "out_ty": 3},
        {"src_y_stride": 704, "src_c_stride": 672, "out_tx": 2, "out_ty": 1},
    ]
    for j in range(3):
        case.estimate(j)
        case.output(j)
    return case


def contrast_edge(case, frames):
    """One more than the smallest contrast (largest SAD less smallest SAD) of the blocks of
    the given frames: as EST_CONTRAST it leaves exactly that block invalid, by a margin of 1."""
    spans = []
    for j in frames:
        rec = case.rec_of(j)
        cur, ref = case.frame(j), case.frame(j - 1)
        for r in range(rec["grid_rows"]):
            for c in range(rec["grid_cols"]):
                bx = rec["grid_x0"] + c * rec["grid_px"]
                by = rec["grid_y0"] + r * rec["grid_py"]
                block = [[cur.q_pixel(bx + i, by + y) for i in range(16)] for y in range(16)]
                window = [[ref.q_pixel(bx - 32 + i, by - 32 + y) for i in range(80)] for y in range(80)]
                valid, dx, dy, smin, edge, smax = eis.sad.search_block(block, window, 8, 0)
                spans.append(smax - smin)
    return min(spans) + 1


def case_core_reset():
    """Frames 0 and 1; a core reset during the search of frame 1; frame 2 after it."""
    rec = layout(SMALL)
    rng = random.Random(14)
    frames = motion_frames(3, rng)
    case = Case("core_reset", rec, frames, 3)
    case.tight_thresholds(0, 1)
    case.tight_thresholds(2, 0)
    case.estimate(0)
    case.output(0)
    case.estimate(2, reset=True)
    case.output(2)
    return case


def case_reset_alone():
    """Frame 0; core reset; frame 1 offered at the first edge after release (not captured);
    frames 2, 3, 4; APB reset after the estimate of frame 4; core reset; frame 5."""
    rec = layout(SMALL)
    rng = random.Random(15)
    frames = motion_frames(6, rng)
    case = Case("reset_alone", rec, frames, 6)
    case.estimate(0)
    case.output(0)
    for j in (2, 3, 4):
        case.estimate(j, reset=(j == 2))
        case.output(j)
    case.estimate(5, reset=True)
    case.output(5)
    return case


def case_reset_edges():
    """Frames back to back with three core resets at random points; protocol checks only."""
    rec = layout(SMALL, line_gap=0)
    rng = random.Random(16)
    frames = motion_frames(10, rng)
    return Case("reset_edges", rec, frames, 10, max_cycles=700000)


def case_stall():
    """Four frames of 4 x 2 tiles; m_enc_tready slowed, then low for 20,000 cycles. Then three
    frames that the ISP cuts short and a whole one, sent while frame 3 (4 x 3 tiles) is output:
    frame 4 ends after 60 lines, inside the gap after grid row 0 (rows at lines 32 and 232), so
    its search stops with row 0 under way; frames 5 and 6 end after 16 and 8 lines, before grid
    row 0; frame 7 is whole. Frames 4 to 6 give no estimate and leave the estimator's path as
    it was. Frame 7 is captured at the beat that cuts frame 6, and its REF_BASE names frame 6's
    quarter-scale copy, written only down to the cut: its motion is identity, filtered from
    frame 3's state."""
    rec = layout(SMALL, out_tx=4, out_ty=2)
    rng = random.Random(17)
    frames = motion_frames(8, rng)
    case = Case("stall", rec, frames, 8)
    # Frames 2 and 3 have other output tiles: the pending estimate of frame 2 arrives while
    # frame 1 is warped and must not change frame 1's tiles.
    case.frame_regs = [{}, {}, {"out_tx": 3, "out_ty": 1}, {"out_tx": 4, "out_ty": 3}, {}, {}, {},
                       {"out_tx": 3, "out_ty": 2}]
    case.cut_lines = {4: 60, 5: 16, 6: 8}
    # EST_CONTRAST just above the smallest contrast of any block of frames 0 to 3: that block
    # is invalid.
    case.rec["est_contrast_min"] = contrast_edge(case, range(4))
    print(f"  stall: EST_CONTRAST {case.rec['est_contrast_min']}")
    for j in (0, 1, 2, 3, 7):
        case.estimate(j)
        case.output(j)
    return case


def case_skip():
    """Four frames of 4 x 2 tiles; m_enc_tready low for 1.2 frame periods: frame 2's warp
    is skipped."""
    rec = layout(SMALL, out_tx=4, out_ty=2)
    rng = random.Random(18)
    frames = motion_frames(4, rng)
    case = Case("skip", rec, frames, 4)
    for j in range(4):
        case.estimate(j)
    for j in (0, 1, 3):
        case.output(j)
    return case


def case_axi_errors():
    """Two frames; two error responses with correct data and a stray beat in traffic."""
    rec = layout(SMALL)
    rng = random.Random(19)
    frames = motion_frames(2, rng)
    case = Case("axi_errors", rec, frames, 2)
    for j in range(2):
        case.tight_thresholds(j, j % 2)
        case.estimate(j)
        case.output(j)
    return case


def case_flat():
    """A uniform scene: no valid vector, identity motion."""
    rec = layout(SMALL)
    rng = random.Random(20)
    frames = motion_frames(2, rng, kind=scene.KIND_FLAT)
    frames[0] = scene.Frame(-1, scene.KIND_FLAT, 65536, 0, 0, 0, 65536, 0)
    case = Case("flat", rec, frames, 2)
    for j in range(2):
        case.estimate(j)
        case.output(j)
    return case


def case_apb_reset():
    """Frames 0 and 1; APB reset during frame 1's search; frame 2 not captured; new
    settings and a commit; frame 3."""
    rec = layout(SMALL)
    rng = random.Random(21)
    frames = motion_frames(4, rng)
    # Frame 3 is frame 2 moved up by exactly 32 quarter-scale lines: every vector lies on the edge
    # of the search range, none is used, and the motion is identity.
    f2 = frames[3]
    frames[4] = scene.Frame(3, f2.kind, f2.a, f2.b, f2.c - 32 * f2.b, f2.d, f2.e, f2.f - 32 * f2.e)
    case = Case("apb_reset", rec, frames, 4)
    for j in (0, 1, 3):
        case.estimate(j)
        case.output(j)
    return case


def case_slot():
    """Three frames that each move by (27.3, -6.8) quarter-scale pixels; output tiles 2 x 2,
    3 x 1 and 1 x 2.

    Search: the best candidate of every block is offset (59, 25), vector (27, -7). With
    SAD_COLS = 12 the groups start at dx0 = 0, 12, ..., 60, so offset 59 is the last column of
    its group (column 11); the match is not exact (a fractional motion), so column 11's
    absolute differences reach the smallest SAD, and EST_SAD_MAX at the largest smallest SAD
    makes a change of that SAD change the estimate. The first candidates of a block (dy 0,
    group 0) are searched first: had they the SAD of another candidate, a tie would keep
    them, and every vector would lie on the edge of the range.
    Pending slot: the run holds output frame 0 until the search of frame 2 has ended, so that
    frame 1's estimate is taken from the pending slot while frame 2 is estimated; frame 1's
    tiles (3 x 1) differ from frame 2's (1 x 2)."""
    rec = layout(SMALL)
    q = lambda v: int(round(v * 65536))  # noqa: E731
    frames = [scene.Frame(m, scene.KIND_TEXTURE, 65536, 0, q(3000.0 + 27.3 * (m + 1)), 0, 65536,
                          q(2000.0 - 6.8 * (m + 1))) for m in range(-1, 3)]
    case = Case("slot", rec, frames, 3)
    case.frame_regs = [{"out_tx": 2, "out_ty": 2}, {"out_tx": 3, "out_ty": 1}, {"out_tx": 1, "out_ty": 2}]
    for j in range(3):
        case.tight_thresholds(j, 0)
        case.estimate(j)
        case.output(j)
    return case


CASES = {
    "workload": case_workload, "geometry": case_geometry, "buffers": case_buffers,
    "core_reset": case_core_reset, "reset_alone": case_reset_alone,
    "reset_edges": case_reset_edges, "stall": case_stall, "skip": case_skip,
    "axi_errors": case_axi_errors, "flat": case_flat, "apb_reset": case_apb_reset,
    "slot": case_slot,
}


def main(names):
    for name in names or CASES:
        print(f"case {name}")
        CASES[name]().write()


if __name__ == "__main__":
    main(sys.argv[1:])
