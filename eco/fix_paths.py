#!/usr/bin/env python3
import argparse
import os
import sys

# Record bits that the fix drives
ENDS = [f"u_frame.rec_est_min_inliers[{bit}]$_DFF_P_/D" for bit in (5, 6, 7)]
CORNERS = ("SS", "FF")


def read_slacks(path):
    found = {}
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: a slack line with {len(fields)} fields: {line.strip()}")
            check, value, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            if end in ENDS and check in ("setup", "hold"):
                found[(check, end)] = (value, start)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders (LABEL=FOLDER)")
    args = parser.parse_args()
    failed = False
    print(f"{'run':<16} {'corner':<6} {'check':<6} {'end':<44} {'slack (ps)':>10}  startpoint")
    for item in args.runs:
        label, _, folder = item.partition("=")
        if not folder:
            label, folder = os.path.basename(item.rstrip("/")), item
        for corner in CORNERS:
            path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
            if not os.path.isfile(path):
                print(f"fix_paths: missing {path}")
                failed = True
                continue
            try:
                found = read_slacks(path)
            except ValueError as error:
                print(f"fix_paths: {error}")
                failed = True
                continue
            for check in ("setup", "hold"):
                for end in ENDS:
                    if (check, end) not in found:
                        print(f"fix_paths: {path} times no {check} path to {end}")
                        failed = True
                        continue
                    value, start = found[(check, end)]
                    print(f"{label:<16} {corner:<6} {check:<6} {end:<44} {1000 * value:>10.1f}  {start}")
                    if value < 0:
                        failed = True
    if failed:
        print("fix_paths: FAIL")
        return 1
    print("fix_paths: PASS: every path of the fix is timed, with no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
