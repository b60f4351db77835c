#!/usr/bin/env python3
"""IR feed point check"""

import argparse
import sys
import tomllib

TOL_UM = 0.0005


def feed_points(path):
    with open(path, "rb") as fh:
        data = tomllib.load(fh)
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{path}: no [power] sources")
    points = {}
    for net, entries in sources.items():
        found = set()
        for e in entries:
            if len(e) != 3 or not isinstance(e[0], str):
                raise ValueError(f"{path}: sources.{net}: unread entry {e}")
            found.add((e[0], round(float(e[1]) / TOL_UM / 2), round(float(e[2]) / TOL_UM / 2)))
        points[net] = found
    return points


def show(point):
    return f"[{point[0]}, {point[1] * 2 * TOL_UM:.3f}, {point[2] * 2 * TOL_UM:.3f}]"


def main(argv):
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("written", help="the power-grid step's file (build/flow/pdn/power_sources.toml)")
    ap.add_argument("committed", help="the file that sign-off reads (signoff/eis.power.toml)")
    args = ap.parse_args(argv)
    try:
        written = feed_points(args.written)
        committed = feed_points(args.committed)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as err:
        print(f"power-sources-check: FAIL: {err}")
        return 1
    faults = []
    for net in sorted(set(written) | set(committed)):
        w, c = written.get(net, set()), committed.get(net, set())
        if w != c:
            only_c, only_w = sorted(c - w), sorted(w - c)
            faults.append(f"{net}: {len(only_c)} feed points only in {args.committed}"
                          + (f" (first {show(only_c[0])})" if only_c else "")
                          + f", {len(only_w)} only in {args.written}"
                          + (f" (first {show(only_w[0])})" if only_w else ""))
    if faults:
        for f in faults:
            print(f"power-sources-check: FAIL {f}")
        print(f"power-sources-check: {args.committed} no longer matches the bump map of the current die; "
              "make power-sources copies the power-grid step's file")
        return 1
    counts = ", ".join(f"{net} {len(p)}" for net, p in sorted(written.items()))
    print(f"power-sources-check: {args.committed} holds the feed points that the power-grid step writes ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
