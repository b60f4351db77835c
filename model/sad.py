"""Bit-exact reference of one block search of the SAD array (eis_sad), in integers."""

SEARCH = 65          # offsets 0..64 in each direction
BLOCK = 16           # block size in pixels
WINDOW = 80          # window size in pixels
RANGE = 32           # vector = offset - RANGE


def candidate_order(n_cols):
    """Yield (dy, dx) in the order the array merges them for n_cols columns: groups of n_cols
    offsets dx0 = 0, n_cols, ... (dx > 64 left out) for dy = 0..64, each group in increasing dx,
    which is the order (dy, dx) whatever n_cols is."""
    if n_cols < 1:
        raise ValueError("n_cols must be at least 1")
    for dy in range(SEARCH):
        for dx0 in range(0, SEARCH, n_cols):
            for c in range(n_cols):
                dx = dx0 + c
                if dx < SEARCH:
                    yield dy, dx


def block_sad(cur, win, dx, dy):
    """Sum of absolute differences of the block against the candidate at (dx, dy)."""
    total = 0
    for j in range(BLOCK):
        crow = cur[j]
        wrow = win[dy + j]
        for i in range(BLOCK):
            total += abs(wrow[dx + i] - crow[i])
    return total


def search_block(cur, win, n_cols, contrast_min):
    """Search one block.

    cur: 16 rows of 16 pixels (0..255); win: 80 rows of 80 pixels.
    Returns (valid, dx, dy, min_sad, edge, max_sad) with dx, dy in -32..32. A later candidate
    replaces the best only with a strictly smaller SAD, so a tie keeps the first in (dy, dx)
    order; valid when the largest SAD less the smallest is at least contrast_min; edge when the
    best offset is 0 or 64 in x or y (|vector| = 32).
    """
    if len(cur) != BLOCK or any(len(r) != BLOCK for r in cur):
        raise ValueError("cur must be 16 rows of 16 pixels")
    if len(win) != WINDOW or any(len(r) != WINDOW for r in win):
        raise ValueError("win must be 80 rows of 80 pixels")
    best = None
    best_dx = 0
    best_dy = 0
    largest = 0
    for dy, dx in candidate_order(n_cols):
        s = block_sad(cur, win, dx, dy)
        if best is None or s < best:
            best = s
            best_dx = dx
            best_dy = dy
        if s > largest:
            largest = s
    valid = 1 if largest - best >= contrast_min else 0
    edge = 1 if best_dx in (0, SEARCH - 1) or best_dy in (0, SEARCH - 1) else 0
    return valid, best_dx - RANGE, best_dy - RANGE, best, edge, largest


def vector_word(valid, dx, dy, min_sad, edge, max_sad=None):
    """Pack the 32-bit vector word: {valid, dx[6:0], dy[6:0], min_sad[15:0], edge}.

    max_sad is accepted so that the tuple of search_block can be passed whole;
    it is not part of the word.
    """
    if not -RANGE <= dx <= RANGE or not -RANGE <= dy <= RANGE:
        raise ValueError("vector out of range")
    if not 0 <= min_sad <= 0xFFFF:
        raise ValueError("min_sad out of range")
    return ((valid & 1) << 31) | ((dx & 0x7F) << 24) | ((dy & 0x7F) << 17) \
        | ((min_sad & 0xFFFF) << 1) | (edge & 1)


def unpack_word(word):
    """Inverse of vector_word: (valid, dx, dy, min_sad, edge)."""
    def signed7(v):
        return v - 128 if v & 0x40 else v
    return ((word >> 31) & 1, signed7((word >> 24) & 0x7F), signed7((word >> 17) & 0x7F),
            (word >> 1) & 0xFFFF, word & 1)


def window_bank_words(win):
    """Window words as the banks hold them: dict (bank, address) -> 64-bit word.

    Window word i = 10 r + w holds pixels 8 w .. 8 w + 7 of row r, pixel k in
    bits 8k+7:8k; it sits in bank i mod 4 at address i div 4.
    """
    words = {}
    for r in range(WINDOW):
        for w in range(WINDOW // 8):
            i = 10 * r + w
            value = 0
            for k in range(8):
                value |= (win[r][8 * w + k] & 0xFF) << (8 * k)
            words[(i % 4, i // 4)] = value
    return words


def block_queue_word(cur_row):
    """128-bit block-queue word of one block row: pixel i in bits 8i+7:8i."""
    value = 0
    for i in range(BLOCK):
        value |= (cur_row[i] & 0xFF) << (8 * i)
    return value
