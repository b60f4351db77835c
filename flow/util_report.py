#!/usr/bin/env python3
"""Utilization and cell share report"""

import argparse
import os
import re
import sys

from spare_names import SettingError, matches, spare_pattern

HOLD_LIMIT_PCT = 10.0
SLVT_LIMIT_PCT = 28.0
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef",
                "asap7_tech_1x_201209.lef"]
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold\d+$")


class ReportError(Exception):
    pass


def read_lefs(paths):
    """Master and site sizes"""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"missing LEF {path}")
        name = None
        kind = None
        cls = None
        with open(path) as fh:
            for line in fh:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                    kind, name, cls = words[0], words[1], None
                elif words[0] == "CLASS" and kind == "MACRO" and len(words) >= 2:
                    cls = words[1]
                elif words[0] == "SIZE" and name and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name] = (size[0], size[1], cls == "BLOCK")
                    else:
                        sites[name] = size
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    # CLASS may follow SIZE, so the block flag is set at the end.
                    if kind == "MACRO" and name in masters:
                        w, h, _ = masters[name]
                        masters[name] = (w, h, cls == "BLOCK")
                    name = None
                    kind = None
    if not masters:
        raise ReportError("the LEF files name no cell")
    return masters, sites


def read_def(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing DEF {path}")
    units = None
    rows = []
    comps = []
    with open(path) as fh:
        text = fh.read()
    m = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not m:
        raise ReportError(f"{path}: no UNITS line")
    units = float(m.group(1))
    for m in re.finditer(r"^ROW .*$", text, re.M):
        line = m.group(0)
        r = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
        if not r:
            raise ReportError(f"{path}: unparsed row: {line}")
        rows.append((r.group(2), int(r.group(3)), int(r.group(4)), int(r.group(6)), int(r.group(7)),
                     int(r.group(8)), int(r.group(9))))
    block = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        raise ReportError(f"{path}: no COMPONENTS section")
    declared = int(block.group(1))
    for entry in block.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        c = re.match(r"^- (\S+) (\S+)(?: \+ .*)?$", entry)
        if not c:
            raise ReportError(f"{path}: unparsed component: {entry[:120]}")
        comps.append((c.group(1), c.group(2)))
    if len(comps) != declared:
        raise ReportError(f"{path}: COMPONENTS says {declared}, the section holds {len(comps)}")
    if not rows:
        raise ReportError(f"{path}: no rows")
    if not comps:
        raise ReportError(f"{path}: no components")
    return units, rows, comps


# Note that utilisation_pct counts taps, as sign-off does, and cells_macros_pct does not. Spare
# cells are included in cells and cell_um2.
def report(def_path, lefs):
    try:
        spare = spare_pattern()
    except SettingError as err:
        raise ReportError(str(err))
    masters, sites = read_lefs(lefs)
    units, rows, comps = read_def(def_path)
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, ox, oy, nx, ny, sx, sy in rows:
        if site not in sites:
            raise ReportError(f"row site {site} is in no LEF")
        w, h = sites[site]
        x0 = min(x0, ox / units)
        y0 = min(y0, oy / units)
        x1 = max(x1, ox / units + (nx - 1) * sx / units + w)
        y1 = max(y1, oy / units + (ny - 1) * sy / units + h)
    core = (x1 - x0) * (y1 - y0)
    cell_area = tap_area = fill_area = macro_area = hold_area = 0.0
    spare_area = 0.0
    cells = slvt = holds = macros = spares = 0
    for name, master in comps:
        if master not in masters:
            raise ReportError(f"component {name}: master {master} is in no LEF")
        w, h, is_block = masters[master]
        area = w * h
        if is_block:
            macros += 1
            macro_area += area
        elif TAP.match(master):
            tap_area += area
        elif FILL.match(master):
            fill_area += area
        else:
            cells += 1
            cell_area += area
            if master.endswith("_SL"):
                slvt += 1
            if matches(name, spare):
                spares += 1
                spare_area += area
            if HOLD_NAME.match(name) and master.startswith(("BUF", "HB")):
                holds += 1
                hold_area += area
    if cells == 0:
        raise ReportError("no standard cell in the DEF")
    figures = {
        "core_um2": core,
        "cell_um2": cell_area,
        "cells": cells,
        "tap_um2": tap_area,
        "filler_decap_um2": fill_area,
        "macro_um2": macro_area,
        "macros": macros,
        "utilisation_pct": 100.0 * (cell_area + tap_area + macro_area) / core,
        "cells_macros_pct": 100.0 * (cell_area + macro_area) / core,
        "hold_buffers": holds,
        "hold_um2": hold_area,
        "hold_pct": 100.0 * hold_area / cell_area,
        "slvt_cells": slvt,
        "slvt_pct": 100.0 * slvt / cells,
        "spare_cells": spares,
        "spare_um2": spare_area,
    }
    misses = []
    if figures["hold_pct"] >= HOLD_LIMIT_PCT:
        misses.append(f"hold buffers {figures['hold_pct']:.2f}% of cell area, limit under {HOLD_LIMIT_PCT:.0f}%")
    if figures["slvt_pct"] > SLVT_LIMIT_PCT:
        misses.append(f"SLVT cells {figures['slvt_pct']:.2f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return figures, misses


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF file (repeat); default: the platform's")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args(argv)
    lefs = args.lef or [os.path.join(PLATFORM, name) for name in DEFAULT_LEFS]
    try:
        figures, misses = report(args.def_file, lefs)
    except ReportError as err:
        print(f"util_report: FAIL: {err}", file=sys.stderr)
        return 1
    lines = [f"# Cell report of {args.def_file} (generated by flow/util_report.py)"]
    for key, value in figures.items():
        lines.append(f"{key} {value:.2f}" if isinstance(value, float) else f"{key} {value}")
    lines.append(f"# limits: hold buffers under {HOLD_LIMIT_PCT:.0f}% of cell area, SLVT at most {SLVT_LIMIT_PCT:.0f}% of cells")
    if misses:
        lines.append("# FAIL")
        lines.extend(f"# miss: {m}" for m in misses)
    else:
        lines.append("# PASS: every figure within its limit")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as fh:
            fh.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
