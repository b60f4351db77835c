#!/usr/bin/env python3
"""Metal-only ECO mask check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco_def  # noqa: E402

FILL_DATATYPE = 5


def lyp_names(path):
    """Mask names by layer"""
    names = {}
    with open(path) as fh:
        for m in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", fh.read()):
            names[(int(m.group(1)), int(m.group(2)))] = m.group(3)
    if not names:
        raise metal_eco_def.EcoError(f"no layer names read from {path}")
    # The DEF reader writes metal fill on datatype 5, which the layer properties leave unnamed. Fill
    # is drawn on its layer's own mask, so it takes the name of that layer's drawing.
    for (layer, datatype), name in list(names.items()):
        if datatype == 0:
            names.setdefault((layer, FILL_DATATYPE), name)
    return names


def main(argv):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--lef", required=True, help="the technology LEF")
    ap.add_argument("--lyp", required=True, help="the platform's KLayout layer properties")
    ap.add_argument("--layers", default="M1-M3", help="the fix's routing layers, LOW-HIGH")
    ap.add_argument("start")
    ap.add_argument("final")
    args = ap.parse_args(argv)
    try:
        import pya
    except ImportError:
        import klayout.db as pya
    try:
        fix, kept = metal_eco_def.Tech(args.lef).split(args.layers)
        names = lyp_names(args.lyp)
        layouts = []
        for path in (args.start, args.final):
            if not os.path.isfile(path):
                raise metal_eco_def.EcoError(f"missing GDS {path}")
            layout = pya.Layout()
            layout.read(path)
            if len(layout.top_cells()) != 1:
                raise metal_eco_def.EcoError(f"{path} has {len(layout.top_cells())} top cells, not one")
            layouts.append(layout)
    except (metal_eco_def.EcoError, OSError, RuntimeError) as e:
        print(f"metal_eco_gds: ERROR: {e}")
        return 1
    a, b = layouts
    if abs(a.dbu - b.dbu) > 1e-12:
        print(f"metal_eco_gds: ERROR: database units differ ({a.dbu}, {b.dbu})")
        return 1
    store = pya.DeepShapeStore()
    keys = sorted({(i.layer, i.datatype) for i in a.layer_infos()} | {(i.layer, i.datatype) for i in b.layer_infos()})
    changed_fix = []
    changed_kept = []
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(pya.LayerInfo(*key))
            top = layout.top_cell()
            regions.append(pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region())
        diff = regions[0] ^ regions[1]
        count = diff.count()
        if not count:
            continue
        mask = names.get(key, "unnamed")
        line = f"{key[0]}/{key[1]} ({mask}): {count} polygons, {diff.area() * a.dbu * a.dbu:.6f} um2 differ"
        if mask in fix:
            changed_fix.append(line)
        else:
            changed_kept.append(line)
    for line in changed_fix:
        print(f"metal_eco_gds: fix layer {line}")
    for line in changed_kept:
        print(f"metal_eco_gds: FAIL kept layer {line}")
    if changed_kept:
        print(f"metal_eco_gds: FAIL: {len(changed_kept)} layers outside the fix's masks {' '.join(fix)} differ from {args.start}")
        return 1
    print(f"eis: metal_eco: GDS check PASS: {len(keys)} layers compared, {len(changed_fix)} of the fix's masks "
          f"({' '.join(fix)}) changed, every other layer equal to {args.start}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
