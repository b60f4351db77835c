"""Procedural frames of the top-level bench, in integers; tb/eis_scene.svh has an equal of each."""

MASK32 = 0xFFFFFFFF

KIND_TEXTURE = 0
KIND_FLAT = 1
KIND_OBJECT = 2
WORDS_PER_FRAME = 16


def hash8(i, j):
    """A pseudo-random byte of the lattice point (i, j); i and j are any integers (32-bit wrap)."""
    v = (i * 0x9E3779B1 + j * 0x85EBCA77 + 0x165667B1) & MASK32
    v ^= v >> 15
    v = (v * 0x2C1B3C6D) & MASK32
    v ^= v >> 12
    v = (v * 0x297A2D39) & MASK32
    v ^= v >> 15
    return v & 0xFF


def texture(X, Y):
    """The scene at (X, Y), quarter-scale pixels in Q16; 0..255: a lattice of pseudo-random bytes,
    4 quarter-scale pixels apart, interpolated bilinearly with 8-bit weights."""
    gx = X >> 18
    gy = Y >> 18
    fx = (X >> 10) & 255
    fy = (Y >> 10) & 255
    h00 = hash8(gx, gy)
    h10 = hash8(gx + 1, gy)
    h01 = hash8(gx, gy + 1)
    h11 = hash8(gx + 1, gy + 1)
    s = (h00 * (256 - fx) * (256 - fy) + h10 * fx * (256 - fy)
         + h01 * (256 - fx) * fy + h11 * fx * fy)
    return s >> 16


class Frame:
    """One frame of the scene: its kind, its motion (a..f, Q16) and its number m (for the ramp).

    The quarter-scale pixel (x, y) shows the scene at (a x + b y + c, d x + e y + f); luma is the
    same scene at four times the resolution, so that q_pixel(x, y) = luma(4 x, 4 y); chroma is a
    ramp in u and v that moves with m. A flat frame (kind 1) is 128 in luma; in a frame with an
    object (kind 2) the quarter-scale rectangle (ox0, oy0) to (ox1, oy1), exclusive, shows the scene
    moved by (odx, ody), a moving object whose blocks are outliers of the frame's motion.
    """

    def __init__(self, m, kind, a, b, c, d, e, f, obj=(0, 0, 0, 0, 0, 0)):
        self.m, self.kind = m, kind
        self.a, self.b, self.c, self.d, self.e, self.f = a, b, c, d, e, f
        self.ox0, self.oy0, self.ox1, self.oy1, self.odx, self.ody = obj

    def q_pixel(self, x, y):
        if self.kind == KIND_FLAT:
            return 128
        X = self.a * x + self.b * y + self.c
        Y = self.d * x + self.e * y + self.f
        if self.kind == KIND_OBJECT and self.ox0 <= x < self.ox1 and self.oy0 <= y < self.oy1:
            X += self.odx
            Y += self.ody
        return texture(X, Y)

    def luma(self, x, y):
        if self.kind == KIND_FLAT:
            return 128
        X = (self.a * x + self.b * y + 4 * self.c) >> 2
        Y = (self.d * x + self.e * y + 4 * self.f) >> 2
        if (self.kind == KIND_OBJECT and 4 * self.ox0 <= x < 4 * self.ox1
                and 4 * self.oy0 <= y < 4 * self.oy1):
            X += self.odx
            Y += self.ody
        return texture(X, Y)

    def chroma(self, u, v):
        cb = (5 * u + 3 * v + 17 * self.m) & 255
        cr = (7 * u + 11 * v + 29 * self.m + 100) & 255
        return cb, cr

    def words(self):
        """The frame as the bench reads it: 16 64-bit two's complement words: kind, m, a..f,
        ox0, oy0, ox1, oy1, odx, ody and two zero words."""
        return [w & (2**64 - 1) for w in (self.kind, self.m, self.a, self.b, self.c,
                                          self.d, self.e, self.f, self.ox0, self.oy0,
                                          self.ox1, self.oy1, self.odx, self.ody, 0, 0)]


# Buffer kinds in DRAM, as the bench's memory model decodes them.
BUF_Q = 0   # quarter-scale copy of frame m (the reference of frame m + 1)
BUF_Y = 1   # full-resolution luma of frame m
BUF_C = 2   # full-resolution interleaved CbCr of frame m


def buffer_byte(frame, kind, stride, offset):
    """The byte at offset from a buffer's base."""
    y, x = divmod(offset, stride)
    if kind == BUF_Q:
        return frame.q_pixel(x, y)
    if kind == BUF_Y:
        return frame.luma(x, y)
    cb, cr = frame.chroma(x >> 1, y)
    return cr if x & 1 else cb
