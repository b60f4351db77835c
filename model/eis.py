"""Chain model of eis_top: block search, path estimate and warp of each captured frame."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import est  # noqa: E402
import rsmp  # noqa: E402
import sad  # noqa: E402

# Each grid block of quarter-scale frame j is searched in the 80 x 80 window at (bx - 32, by - 32)
# of the copy that REF_BASE names, which is frame j - 1 in every run of the bench. The path state
# of the estimator runs from the last core reset.
SAD_COLS = 8

# A frame captured at the beat that cuts the frame before it is searched against a copy written
# only down to the cut. The frame sequencer sets bits 7 to 5 of that frame's EST_MIN_INLIERS, more
# than the blocks of any grid, so its motion is identity, as after a failed fit.
CUT_CAPTURE_MIN_INLIERS = 0xE0


def block_search(cur, ref, rec, n_cols=SAD_COLS):
    """Search of every grid block of quarter-scale frame cur against the copy ref:
    dict entry -> (valid, dx, dy, min_sad, edge, max_sad) of model/sad.py."""
    results = {}
    for r in range(rec["grid_rows"]):
        for c in range(rec["grid_cols"]):
            bx = rec["grid_x0"] + c * rec["grid_px"]
            by = rec["grid_y0"] + r * rec["grid_py"]
            block = [[cur.q_pixel(bx + i, by + j) for i in range(16)] for j in range(16)]
            window = [[ref.q_pixel(bx - 32 + i, by - 32 + j) for i in range(80)]
                      for j in range(80)]
            results[16 * r + c] = sad.search_block(block, window, n_cols, rec["est_contrast_min"])
    return results


def block_vectors(cur, ref, rec, n_cols=SAD_COLS):
    """The vector table of quarter-scale frame cur searched against the copy ref."""
    return {entry: sad.vector_word(*result)
            for entry, result in block_search(cur, ref, rec, n_cols).items()}


class Chain:
    """The estimator's state across frames; reset() stands for a core reset."""

    def __init__(self):
        self.estimator = est.Estimator()

    def reset(self):
        self.estimator.reset()

    def estimate(self, cur, ref, rec, vectors=None, cut_capture=False):
        """Search and estimate of one captured frame; returns the estimator's result dict
        (ident, a..f, inliers, valid) with the vector table under 'vectors'. cut_capture is
        true for a frame captured at the beat that cut the frame before it."""
        if cut_capture:
            rec = dict(rec, est_min_inliers=rec["est_min_inliers"] | CUT_CAPTURE_MIN_INLIERS)
        if vectors is None:
            vectors = block_vectors(cur, ref, rec)
        result = self.estimator.frame(vectors, rec)
        result["vectors"] = vectors
        return result


def params_of(result):
    return {key: result[key] for key in "abcdef"}


def warp(frame, result, rec):
    """The output tiles of frame warped with an estimate: a list of tiles of 192 beats."""
    return rsmp.warp_frame(frame.luma, frame.chroma, params_of(result), rec["out_tx"],
                           rec["out_ty"], rec["src_w"], rec["src_h"])


def largest_box_words(result, rec):
    """The largest number of cache words (per bank, parity-0 banks) of any tile's box."""
    words = 0
    for ty in range(rec["out_ty"]):
        for tx in range(rec["out_tx"]):
            box = rsmp.tile_box(params_of(result), tx, ty)
            total = ((box["rows"] + 1) >> 1) * 2 * box["beats"] \
                + ((box["crows"] + 1) >> 1) * 2 * box["cbeats"]
            words = max(words, total)
    return words
