"""Bit-exact reference model of the path estimator (eis_est)."""

QW = 26            # quotient magnitude bits of the divider (14.3.4)
MASK32 = (1 << 32) - 1
ONE22 = 1 << 22    # 1.0 in Q.22


def sx(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def w32(value):
    """A register file word: the low 32 bits, signed."""
    return sx(value, 32)


def div(num, den, shift):
    """Divider: (|num| << shift) / den, truncated, sign of num.

    Returns (quotient, overflow). Overflow when the quotient does not fit
    QW bits (including den <= 0); the quotient is then 0.
    """
    mag = abs(num) << shift
    if den <= 0 or (mag >> QW) >= den:
        return 0, True
    q = mag // den
    return (-q if num < 0 else q), False


def mulsh(x, y, sh):
    """One multiplier product shifted right arithmetically."""
    return (sx(x, 32) * sx(y, 18)) >> sh


def fields(word):
    """Vector word fields."""
    valid = (word >> 31) & 1
    dx = sx(word >> 24, 7)
    dy = sx(word >> 17, 7)
    sad = (word >> 1) & 0xFFFF
    edge = word & 1
    return valid, dx, dy, sad, edge


class Sums:
    """Normal-equation sums."""

    NAMES = ("n", "sx", "sy", "sxx", "sxy", "syy",
             "su", "sxu", "syu", "sv", "sxv", "syv")

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)

    def add(self, gx, gy, dx, dy, sign):
        self.n += sign
        self.sx += sign * gx
        self.sy += sign * gy
        self.sxx += sign * gx * gx
        self.sxy += sign * gx * gy
        self.syy += sign * gy * gy
        self.su += sign * dx
        self.sxu += sign * gx * dx
        self.syu += sign * gy * dx
        self.sv += sign * dy
        self.sxv += sign * gx * dy
        self.syv += sign * gy * dy


class Estimator:
    """Path estimator: fit, residual pass, refit, path filter, clamp."""

    # The crop's lower bounds take Ws - LOW_MARGIN and Hs - LOW_MARGIN. The half luma pixel that
    # 2 leaves below the least luma position keeps every chroma pair inside the CbCr plane.
    LOW_MARGIN = 2

    def __init__(self):
        self.reset()

    def reset(self):
        # Kept across frames: corrections e_c, e_f (Q.18 px),
        # e_a, e_b, e_d, e_e (Q.22), and the two filter variances (Q.8).
        self.e = {"c": 0, "f": 0, "a": 0, "b": 0, "d": 0, "e": 0}
        self.p_t = 0
        self.p_l = 0

    # 3 x 3 solve for both triples
    @staticmethod
    def solve(s, min_inliers):
        if s.n < min_inliers:
            return None
        c00 = w32(s.sxx * s.syy - s.sxy * s.sxy)
        c01 = w32(s.sxy * s.sy - s.sx * s.syy)
        c02 = w32(s.sx * s.sxy - s.sxx * s.sy)
        c11 = w32(s.n * s.syy - s.sy * s.sy)
        c12 = w32(s.sx * s.sy - s.n * s.sxy)
        c22 = w32(s.n * s.sxx - s.sx * s.sx)
        det = s.n * c00 + s.sx * c01 + s.sy * c02
        if det <= 0:
            return None     # every division would overflow (14.3.3, 14.3.4)
        cof = ((c00, c01, c02), (c01, c11, c12), (c02, c12, c22))
        out = []
        ovf = False
        for rhs in ((s.su, s.sxu, s.syu), (s.sv, s.sxv, s.syv)):
            for row in cof:
                num = row[0] * rhs[0] + row[1] * rhs[1] + row[2] * rhs[2]
                q, o = div(num, det, 20)
                ovf = ovf or o
                out.append(q)
        if ovf:
            return None
        return out          # p0, p1, p2, q0, q1, q2 (Q.20 quarter px, per grid unit)

    def frame(self, vectors, rec):
        cols = rec["grid_cols"]
        rows = rec["grid_rows"]
        s = Sums()
        used = {}
        for r in range(rows):
            for c in range(cols):
                word = vectors.get(16 * r + c)
                if word is None:
                    continue
                valid, dx, dy, sad, edge = fields(word)
                if valid and not edge:
                    gx = 2 * c - (cols - 1)
                    gy = 2 * r - (rows - 1)
                    s.add(gx, gy, dx, dy, 1)
                    used[(r, c)] = (gx, gy, dx, dy, sad)
        n_valid = s.n
        ident = False
        par = self.solve(s, rec["est_min_inliers"])
        if par is None:
            ident = True
        else:
            # residual pass, then refit
            p0, p1, p2, q0, q1, q2 = par
            bx = w32(p0 - w32(p1 * (cols - 1) + p2 * (rows - 1)))
            by = w32(q0 - w32(q1 * (cols - 1) + q2 * (rows - 1)))
            thr = rec["est_resid_max"] << 16
            for (r, c), (gx, gy, dx, dy, sad) in sorted(used.items()):
                px = bx + 2 * c * p1 + 2 * r * p2
                py = by + 2 * c * q1 + 2 * r * q2
                ex = (dx << 20) - px
                ey = (dy << 20) - py
                if max(abs(ex), abs(ey)) > thr or sad > rec["est_sad_max"]:
                    s.add(gx, gy, dx, dy, -1)
            par = self.solve(s, rec["est_min_inliers"])
            if par is None:
                ident = True
        # frame motion in full-resolution units
        if not ident:
            p0, p1, p2, q0, q1, q2 = par
            ma, o1 = div(p1, rec["grid_px"], 3)
            mb, o2 = div(p2, rec["grid_py"], 3)
            md, o3 = div(q1, rec["grid_px"], 3)
            me, o4 = div(q2, rec["grid_py"], 3)
            if o1 or o2 or o3 or o4:
                ident = True
            m = {"c": p0, "f": q0, "a": ma, "b": mb, "d": md, "e": me}
        if ident:
            m = {k: 0 for k in "cfabde"}
        # path filter
        self.p_t, k_t = self.gain(self.p_t, rec["kf_q_t"], rec["kf_r_t"])
        self.p_l, k_l = self.gain(self.p_l, rec["kf_q_l"], rec["kf_r_l"])
        for key in "cfabde":
            k = k_t if key in "cf" else k_l
            inno = w32(m[key] - self.e[key])
            self.e[key] = w32(mulsh(inno, k, 16) - inno)
        out = self.clamp(rec)
        out.update(ident=int(ident), inliers=s.n, valid=n_valid, cycles=None)
        return out

    @staticmethod
    def gain(p, q, r):
        pm = w32(p + (q << 8))
        rr = r << 8
        k, _ = div(pm, w32(pm + rr), 16)
        p_new = w32(mulsh(rr, k, 16))
        return p_new, k

    def clamp(self, rec):
        """Clamp of the correction and the warp A..F."""
        e = self.e
        lim = rec["clamp_lin"] << 6
        for key in "abde":
            e[key] = min(max(e[key], -lim), lim)
        ws = rec["src_w"]
        hs = rec["src_h"]
        wo1 = (rec["out_tx"] << 6) - 1
        ho1 = (rec["out_ty"] << 4) - 1
        linzero = False
        while True:
            a = w32(e["a"] + ONE22)
            b = e["b"]
            d = e["d"]
            ee = w32(e["e"] + ONE22)
            aa, ab, ad, ae = abs(a), abs(b), abs(d), abs(ee)
            bl = (((w32(mulsh(aa, 63, 0) + mulsh(ab, 15, 0)) >> 22) + 33) >> 5) + 1
            hl2 = ((w32(mulsh(ad, 63, 0) + mulsh(ae, 15, 0)) >> 22) + 4) >> 1
            bc = (((w32(mulsh(aa, 31, 0) + mulsh(ab, 7, 0)) >> 22) + 17) >> 4) + 1
            hc2 = ((w32(mulsh(ad, 31, 0) + mulsh(ae, 7, 0)) >> 22) + 4) >> 1
            half_words = w32(bl * hl2 + bc * hc2)
            exx = w32(mulsh(aa, wo1, 5) + mulsh(ab, ho1, 5) + 2)
            eyy = w32(mulsh(ad, wo1, 5) + mulsh(ae, ho1, 5) + 2)
            lo_x = w32(exx - ((ws - self.LOW_MARGIN) << 17))
            hi_x = w32(((ws - 3) << 17) - exx)
            lo_y = w32(eyy - ((hs - self.LOW_MARGIN) << 17))
            hi_y = w32(((hs - 3) << 17) - eyy)
            bad = half_words > 128 or lo_x > hi_x or lo_y > hi_y
            if bad and not linzero:
                linzero = True
                for key in "abde":
                    e[key] = 0
                continue
            break
        e["c"] = min(max(e["c"], lo_x), hi_x)
        e["f"] = min(max(e["f"], lo_y), hi_y)
        c = mulsh((ws - 1) << 16, 32, 0) + mulsh(e["c"], 16, 0) - mulsh(a, wo1, 1) \
            - mulsh(b, ho1, 1)
        f = mulsh((hs - 1) << 16, 32, 0) + mulsh(e["f"], 16, 0) - mulsh(d, wo1, 1) \
            - mulsh(ee, ho1, 1)
        return {"a": a, "b": b, "c": sx(c, 37), "d": d, "e": ee, "f": sx(f, 37),
                "linzero": int(linzero)}
