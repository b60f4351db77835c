#!/usr/bin/env python3
"""Wire by layer of the touched nets, and the GDS XOR by layer"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import metal_eco_def  # noqa: E402
import metal_eco_gds  # noqa: E402


# WIRE BY LAYER
def wire_table(tech, def_path, touched_path):
    d = metal_eco_def.Def(def_path)
    nets = {metal_eco_def.entry_name(e): e for e in d.entries("NETS")}
    ndrs = metal_eco_def.read_ndrs(d)
    vias = metal_eco_def.def_via_layers(d, tech)
    lines = []
    for name in sorted(metal_eco_def.read_list(touched_path)):
        if name not in nets:
            raise metal_eco_def.EcoError(f"touched net {name} is not in {def_path}")
        net = metal_eco_def.Net(nets[name], def_path)
        shapes, length = metal_eco_def.wire_shapes(net, tech, ndrs, vias, def_path)
        cuts = {}
        for shape in shapes:
            if shape[0] == "V":
                cuts[shape[1]] = cuts.get(shape[1], 0) + 1
        lines.append((name, len(net.conns), length, cuts))
    return lines


# GDS XOR BY LAYER
def xor_table(pya, start, final, threads):
    layouts = []
    for path in (start, final):
        if not os.path.isfile(path):
            raise metal_eco_def.EcoError(f"missing GDS {path}")
        layout = pya.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            raise metal_eco_def.EcoError(f"{path} has {len(layout.top_cells())} top cells, not one")
        layouts.append(layout)
    a, b = layouts
    if abs(a.dbu - b.dbu) > 1e-12:
        raise metal_eco_def.EcoError(f"database units differ ({a.dbu}, {b.dbu})")
    store = pya.DeepShapeStore()
    store.threads = threads
    keys = sorted({(i.layer, i.datatype) for i in a.layer_infos()} | {(i.layer, i.datatype) for i in b.layer_infos()})
    rows = []
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(pya.LayerInfo(*key))
            top = layout.top_cell()
            regions.append(pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region())
        diff = regions[0] ^ regions[1]
        rows.append((key, diff.count(), diff.area() * a.dbu * a.dbu))
    return rows


def main(argv):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--lef", required=True, help="the technology LEF")
    ap.add_argument("--lyp", required=True, help="the platform's KLayout layer properties")
    ap.add_argument("--layers", default="M1-M3", help="the fix's routing layers, LOW-HIGH")
    ap.add_argument("--threads", type=int, default=4, help="threads of the XOR")
    ap.add_argument("--wire", required=True, help="table of the touched nets' wire by layer, written")
    ap.add_argument("--xor", required=True, help="table of the GDS XOR by layer, written")
    ap.add_argument("start_gds")
    ap.add_argument("final_gds")
    ap.add_argument("final_def")
    ap.add_argument("touched")
    args = ap.parse_args(argv)
    import klayout.db as pya
    try:
        tech = metal_eco_def.Tech(args.lef)
        fix, kept = tech.split(args.layers)
        names = metal_eco_gds.lyp_names(args.lyp)
        wires = wire_table(tech, args.final_def, args.touched)
        rows = xor_table(pya, args.start_gds, args.final_gds, args.threads)
    except (metal_eco_def.EcoError, OSError, RuntimeError) as e:
        print(f"eco_figures: ERROR: {e}")
        return 1

    routing = [layer for layer in tech.layers if tech.kind[layer] == "ROUTING"]
    used = [layer for layer in routing if any(length.get(layer) for _, _, length, _ in wires)]
    with open(args.wire, "w") as fh:
        fh.write(f"# Routed wire of each touched net of {args.final_def}, um by layer, and vias (eco/figures.py)\n")
        fh.write("\t".join(["net", "pins"] + used + ["vias"]) + "\n")
        for name, pins, length, cuts in wires:
            cells = [f"{length.get(layer, 0) / 1000:.3f}" for layer in used]
            via_text = " ".join(f"{v}:{n}" for v, n in sorted(cuts.items())) or "-"
            fh.write("\t".join([name, str(pins)] + cells + [via_text]) + "\n")
        totals = [f"{sum(length.get(layer, 0) for _, _, length, _ in wires) / 1000:.3f}" for layer in used]
        fh.write("\t".join(["total", "-"] + totals + ["-"]) + "\n")

    faults = []
    with open(args.xor, "w") as fh:
        fh.write(f"# XOR of {args.final_gds} against {args.start_gds} by GDS layer (eco/figures.py);"
                 f" the fix's masks are {' '.join(fix)}\n")
        fh.write("layer\tmask\tclass\tshapes\tarea_um2\n")
        for key, count, area in rows:
            mask = names.get(key, "unnamed")
            kind = "fix" if mask in fix else "kept"
            fh.write(f"{key[0]}/{key[1]}\t{mask}\t{kind}\t{count}\t{area:.6f}\n")
            if count and kind == "kept":
                faults.append(f"{key[0]}/{key[1]} ({mask}): {count} shapes")
    changed = [f"{key[0]}/{key[1]} ({names.get(key, 'unnamed')}) {count}" for key, count, _ in rows if count]
    print(f"eco_figures: wire of {len(wires)} touched nets in {args.wire}")
    print(f"eco_figures: XOR of {len(rows)} layers in {args.xor}; shapes by changed layer: {', '.join(changed) or 'none'}")
    if faults:
        print(f"eco_figures: FAIL: {len(faults)} layers outside the fix's masks differ: {'; '.join(faults)}")
        return 1
    print(f"eco_figures: PASS: every layer outside {' '.join(fix)} is empty in the XOR")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
