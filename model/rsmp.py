"""Bit-exact reference model of the resampler (eis_rsmp) and its source fetch (eis_rfetch)."""

# Warp parameters a, b, d, e are signed Q2.22 and c, f signed Q14.22. The hardware steps
# xs = a x + b y + c and ys = d x + e y + f with exact additions, so the model evaluates them
# directly and gets the same integers. The integer part is the floor, and the weights are the top 6
# fractional bits.
FRAC = 22
ONE = 1 << FRAC

TILE_W = 64
TILE_H = 16
CTILE_PAIRS = 32
CTILE_ROWS = 8
BEATS_PER_TILE = 192


def chroma_offsets(params):
    """Return (cc, fc): the chroma plane's constant terms. A chroma pair (u, v) maps to
    us = a u + b v + cc, vs = d u + e v + fc; Cb and Cr of a pair share its position."""
    a = params["a"]
    b = params["b"]
    c = params["c"]
    d = params["d"]
    e = params["e"]
    f = params["f"]
    cc = (c >> 1) + ((a + b - ONE) >> 2)
    fc = (f >> 1) + ((d + e - ONE) >> 2)
    return cc, fc


def interpolate(p00, p10, p01, p11, wx, wy):
    """Bilinear interpolation with 6-bit weights, rounded as the interpolator does: the rounded sum
    of the four products with weights (64 - wx)(64 - wy), wx (64 - wy), (64 - wx) wy and wx wy over
    4096."""
    h0 = 64 * p00 + wx * (p10 - p00)
    h1 = 64 * p01 + wx * (p11 - p01)
    return (64 * h0 + wy * (h1 - h0) + 2048) >> 12


def _sample(get, xs, ys):
    ix = xs >> FRAC
    iy = ys >> FRAC
    wx = (xs >> (FRAC - 6)) & 63
    wy = (ys >> (FRAC - 6)) & 63
    p00 = get(ix, iy)
    p10 = get(ix + 1, iy)
    p01 = get(ix, iy + 1)
    p11 = get(ix + 1, iy + 1)
    return interpolate(p00, p10, p01, p11, wx, wy)


def _bounds(o, s_col, s_row, n_col, n_row):
    """Floor of the smallest and largest of o + {0, (n_col - 1) s_col} + {0, (n_row - 1) s_row}."""
    t = (n_col - 1) * s_col
    u = (n_row - 1) * s_row
    lo = o + min(0, t) + min(0, u)
    hi = o + max(0, t) + max(0, u)
    return lo >> FRAC, hi >> FRAC


def tile_box(params, tx, ty):
    """Source boxes of output tile (tx, ty).

    Returns a dict: luma x0 (multiple of 32), y0, beats, rows; chroma u0 (multiple of 16
    pairs), v0, cbeats, crows; cb (first chroma word in each bank); fits (the box fits
    one cache set). The box holds every sample's 2 x 2 neighbourhood: the four tile
    corners of each plane give the smallest and largest integer positions, plus one pixel.
    """
    a = params["a"]
    b = params["b"]
    d = params["d"]
    e = params["e"]
    cc, fc = chroma_offsets(params)
    ox = a * TILE_W * tx + b * TILE_H * ty + params["c"]
    oy = d * TILE_W * tx + e * TILE_H * ty + params["f"]
    cx = a * CTILE_PAIRS * tx + b * CTILE_ROWS * ty + cc
    cy = d * CTILE_PAIRS * tx + e * CTILE_ROWS * ty + fc
    xmin, xmax = _bounds(ox, a, b, TILE_W, TILE_H)
    ymin, ymax = _bounds(oy, d, e, TILE_W, TILE_H)
    umin, umax = _bounds(cx, a, b, CTILE_PAIRS, CTILE_ROWS)
    vmin, vmax = _bounds(cy, d, e, CTILE_PAIRS, CTILE_ROWS)
    x0 = xmin & ~31
    beats = ((xmax + 1) >> 5) - (xmin >> 5) + 1
    rows = ymax - ymin + 2
    u0 = umin & ~15
    cbeats = ((umax + 1) >> 4) - (umin >> 4) + 1
    crows = vmax - vmin + 2
    cb = ((rows + 1) >> 1) * 2 * beats
    words = cb + ((crows + 1) >> 1) * 2 * cbeats
    fits = beats <= 7 and rows <= 127 and cbeats <= 7 and crows <= 127 and words <= 256
    return {
        "x0": x0, "y0": ymin, "beats": beats, "rows": rows,
        "u0": u0, "v0": vmin, "cbeats": cbeats, "crows": crows,
        "cb": cb, "fits": fits,
        "origin": (ox, oy, cx, cy),
    }


def warp_tile(luma, chroma, params, tx, ty):
    """One output tile: 192 beats of 8 bytes as 64-bit ints (byte k in bits 8k+7:8k)."""
    a = params["a"]
    b = params["b"]
    c = params["c"]
    d = params["d"]
    e = params["e"]
    f = params["f"]
    cc, fc = chroma_offsets(params)
    samples = []
    for j in range(TILE_H):
        y = TILE_H * ty + j
        for i in range(TILE_W):
            x = TILE_W * tx + i
            samples.append(_sample(luma, a * x + b * y + c, d * x + e * y + f))

    def cb_of(u, v):
        return chroma(u, v)[0]

    def cr_of(u, v):
        return chroma(u, v)[1]

    for q in range(CTILE_ROWS):
        v = CTILE_ROWS * ty + q
        for p in range(CTILE_PAIRS):
            u = CTILE_PAIRS * tx + p
            us = a * u + b * v + cc
            vs = d * u + e * v + fc
            samples.append(_sample(cb_of, us, vs))
            samples.append(_sample(cr_of, us, vs))
    beats = []
    for k in range(0, len(samples), 8):
        word = 0
        for n in range(8):
            word |= samples[k + n] << (8 * n)
        beats.append(word)
    assert len(beats) == BEATS_PER_TILE
    return beats


def warp_frame(luma, chroma, params, out_tx, out_ty, src_w, src_h):
    """All tiles of a frame in output order (row of tiles by row of tiles)."""
    tiles = []
    for ty in range(out_ty):
        for tx in range(out_tx):
            box = tile_box(params, tx, ty)
            assert box["fits"], "tile box does not fit one cache set"
            assert box["x0"] >= 0 and box["y0"] >= 0, "tile box leaves the source frame"
            assert box["x0"] + 32 * box["beats"] <= src_w + 31
            assert box["y0"] + box["rows"] <= src_h
            tiles.append(warp_tile(luma, chroma, params, tx, ty))
    return tiles


def fetch_requests(box, y_base, y_stride, c_base, c_stride):
    """AXI read requests of one tile box, in the order the source fetch issues them.

    Each is (address, beats); a row that crosses a 4 KB boundary is split in two.
    """
    reqs = []
    planes = (
        (y_base, y_stride, box["x0"], box["y0"], box["beats"], box["rows"]),
        (c_base, c_stride, 2 * box["u0"], box["v0"], box["cbeats"], box["crows"]),
    )
    for base, stride, xbyte, y0, nb, nr in planes:
        for r in range(nr):
            addr = base + (y0 + r) * stride + xbyte
            room = (4096 - (addr % 4096)) // 32
            if room < nb:
                reqs.append((addr, room))
                reqs.append((addr + 32 * room, nb - room))
            else:
                reqs.append((addr, nb))
    return reqs
