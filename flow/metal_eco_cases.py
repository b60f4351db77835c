#!/usr/bin/env python3
"""Metal-only ECO check cases"""

import argparse
import os
import re
import subprocess
import sys
import tempfile


def gds_pair(folder, moved):
    """GDS pair, one layer moved"""
    try:
        import pya
    except ImportError:
        import klayout.db as pya
    paths = []
    for name, shift in (("start.gds", 0), ("final.gds", 200)):
        layout = pya.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("eco_case")
        for ld in ((20, 0), (40, 0), (30, 5), (40, 5)):
            dx = shift if "%d/%d" % ld == moved else 0
            top.shapes(layout.layer(*ld)).insert(pya.Box(1000 + dx, 1000, 3000 + dx, 1024))
        path = os.path.join(folder, name)
        layout.write(path)
        paths.append(path)
    return paths


def main(argv):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--lef", required=True, help="the technology LEF")
    ap.add_argument("--lyp", required=True, help="the platform's KLayout layer properties")
    ap.add_argument("table", help="tests/cases/metal_eco/cases.tsv")
    args = ap.parse_args(argv)
    folder = os.path.dirname(args.table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "metal_eco_def.py")
    gds_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "metal_eco_gds.py")
    wrong = 0
    rows = 0
    with open(args.table) as fh:
        for line in fh:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                print(f"metal-eco cases: unread row {line.strip()!r}")
                return 1
            case, final, touched, expected = fields
            rows += 1
            if final.startswith("gds:"):
                with tempfile.TemporaryDirectory() as tmp:
                    start_gds, final_gds = gds_pair(tmp, final[4:])
                    run = subprocess.run([sys.executable, gds_script, "--lef", args.lef, "--lyp", args.lyp,
                                          "--layers", "M1-M3", start_gds, final_gds], capture_output=True, text=True)
            else:
                run = subprocess.run([sys.executable, script, "--lef", args.lef, "--layers", "M1-M3", "compare",
                                      os.path.join(folder, "start.def"), os.path.join(folder, final),
                                      os.path.join(folder, touched)], capture_output=True, text=True)
            text = run.stdout + run.stderr
            if expected == "PASS":
                ok = run.returncode == 0 and re.search(r"(compare|GDS check) PASS", text) is not None
            else:
                ok = run.returncode != 0 and re.search(expected, text) is not None
            print(f"metal-eco cases: {case}: {'as expected' if ok else 'NOT as expected'} "
                  f"(exit {run.returncode}, expected {expected})")
            if not ok:
                wrong += 1
                print(text)
    if rows == 0:
        print("metal-eco cases: the table has no case")
        return 1
    print(f"metal-eco cases: {rows - wrong} of {rows} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
