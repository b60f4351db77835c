#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import contextlib
import io
import os
import re
import shlex
import sys

import numpy as np

import def_read
from spare_names import SettingError, matches, revision_pattern, spare_pattern

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARES_TCL = os.path.join(ROOT, "flow", "spares.tcl")
# Clock tree cells
TREE_CELLS = ("BUF", "HB", "INV", "CKINV", "ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Cells that are not logic
NOT_LOGIC = re.compile(r"^(BUF|HB|TIE)")


class ReportError(Exception):
    pass


def read_mix(path=SPARES_TCL):
    """Cluster mix"""
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    with open(path) as fh:
        m = re.search(r"variable mix \{\n(.*?)\n\s*\}", fh.read(), re.S)
    if not m:
        raise ReportError(f"{path}: no 'variable mix {{...}}'")
    mix = {}
    for line in m.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit():
            raise ReportError(f"{path}: unparsed line of the mix: {line.strip()}")
        mix[words[0]] = int(words[2])
    if not mix:
        raise ReportError(f"{path}: the mix is empty")
    return mix


def spare_kind(name, types):
    """Spare cluster and type"""
    plain = name.replace("\\", "")
    m = re.fullmatch(r"spare_rev(\d+)_(hi|lo)", plain)
    if m:
        return None, f"rev_{m.group(2)}"
    m = re.fullmatch(r"spare_c(\d+)_tiein", plain)
    if m:
        return int(m.group(1)), "tiein"
    for t in sorted(types, key=len, reverse=True):
        m = re.fullmatch(rf"spare_c(\d+)_{re.escape(t)}(\d+)", plain)
        if m:
            return int(m.group(1)), t
    return None


def clock_on_tree(d, masters, drivers, net, port="core_clk", limit=64):
    port_net = d["pins"].get(port)
    for _ in range(limit):
        if net is None:
            return False
        if net == port_net:
            return True
        drv = drivers.get(net)
        if drv is None or drv[0] == "PIN":
            return False
        inst = drv[0]
        master = d["components"][inst]["master"]
        if not master.startswith(TREE_CELLS):
            return False
        pin = "CLK" if master.startswith("ICG") else "A"
        net = d["conn"].get((inst, pin))
    return False


def moves(d, placed_path, pattern, revision):
    """Moves since placement"""
    try:
        p = def_read.read_def(placed_path)
    except def_read.DefError as err:
        raise ReportError(str(err))
    faults = []
    far, who, count = 0.0, "-", 0
    for name, comp in p["components"].items():
        if not (matches(name, pattern) or matches(name, revision)):
            continue
        count += 1
        now = d["components"].get(name)
        if now is None:
            faults.append(f"{name} of the placement {placed_path} is missing from this layout")
            continue
        if comp["x"] is None or now["x"] is None:
            faults.append(f"{name} is not placed in {placed_path} or in this layout")
            continue
        move = abs(now["x"] - comp["x"]) + abs(now["y"] - comp["y"])
        if move > far:
            far, who = move, name
    return count, far, who, faults


def report(def_path, lefs, cell_count=None, placed=None):
    try:
        pattern = spare_pattern()
    except SettingError as err:
        raise ReportError(str(err))
    mix = read_mix()
    try:
        masters = def_read.read_lefs(lefs)
        d = def_read.read_def(def_path)
    except def_read.DefError as err:
        raise ReportError(str(err))
    d["conn"] = def_read.connections(d)
    # Net drivers
    drivers = {}
    for net, pins in d["nets"].items():
        for inst, pin in pins:
            try:
                direction = def_read.pin_direction(d, masters, inst, pin)
            except def_read.DefError as err:
                raise ReportError(str(err))
            if direction in ("OUTPUT", "PORT_INPUT"):
                drivers.setdefault(net, (inst, pin))

    faults = []
    spares = {}
    logic_xy = []
    logic_cells = 0
    for name, comp in d["components"].items():
        master = comp["master"]
        if master not in masters:
            raise ReportError(f"component {name}: master {master} is in no LEF")
        m = masters[master]
        if m["class"] == "BLOCK" or PHYSICAL.match(master):
            continue
        w, h = m["size"]
        if comp["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        centre = (comp["x"] + w / 2, comp["y"] + h / 2)
        if matches(name, pattern):
            kind = spare_kind(name, mix)
            if kind is None:
                faults.append(f"{name} ({master}) matches {pattern} but follows no spare name form")
                continue
            spares[name] = (kind[0], kind[1], master, centre)
        else:
            logic_xy.append(centre)
            if not NOT_LOGIC.match(master):
                logic_cells += 1
    if not spares:
        raise ReportError(f"no instance matches {pattern}: the layout has no spare cells")

    # A net named like an instance cannot be written to a Verilog netlist, so it is refused.
    for net in d["nets"]:
        if matches(net, pattern) and net in d["components"]:
            faults.append(f"net {net} has the name of an instance, which a Verilog netlist cannot hold")

    # Spare connections
    for name, (cluster, kind, master, _) in sorted(spares.items()):
        for pin, direction in sorted(masters[master]["pins"].items()):
            net = d["conn"].get((name, pin))
            if direction == "INPUT":
                if net is None:
                    faults.append(f"{name} ({master}): input {pin} floats (on no net)")
                elif net not in drivers:
                    faults.append(f"{name} ({master}): input {pin} floats (net {net} has no driver)")
                elif master.startswith(("SDF", "DFF")) and pin == "CLK":
                    if not clock_on_tree(d, masters, drivers, net):
                        faults.append(f"{name} ({master}): clock pin on net {net}, which is not on core_clk's tree")
            elif direction == "OUTPUT" and net is not None and kind != "tiein":
                others = [p for p in d["nets"][net] if p != (name, pin)]
                if others:
                    faults.append(f"{name} ({master}): output {pin} drives {len(others)} pins on net {net}, first {others[0][0]} {others[0][1]}")

    # Moves and lost spares
    if placed:
        try:
            revision = revision_pattern()
        except SettingError as err:
            raise ReportError(str(err))
        count, far, who, lost = moves(d, placed, pattern, revision)
        faults.extend(lost)

    # Cluster mix
    clusters = {}
    for name, (cluster, kind, master, centre) in spares.items():
        if cluster is not None:
            clusters.setdefault(cluster, []).append((kind, centre))
    for k in sorted(clusters):
        have = {kind for kind, _ in clusters[k]}
        missing = [t for t in mix if t not in have]
        if missing:
            faults.append(f"cluster {k} has no spare of type {', '.join(missing)}")

    # Distance to nearest spare
    lines = [f"# Spare cells of {def_path} (generated by flow/spare_report.py)"]
    fix_spares = [n for n, v in spares.items() if v[1] in mix]
    lines.append(f"# spares: instances named {pattern}; mix of a cluster from flow/spares.tcl: "
                 + ", ".join(f"{t} {n}" for t, n in mix.items()))
    lines.append(f"spare_cells {len(spares)}   (all instances named {pattern})")
    lines.append(f"fix_spares {len(fix_spares)}   (the mix's types, without the clusters' input ties and the revision ties)")
    lines.append(f"clusters {len(clusters)}")
    lines.append(f"logic_cells {logic_cells}   (layout standard cells but buffers, ties, spares and physical cells)")
    lines.append(f"fix_spares_pct {100.0 * len(fix_spares) / max(logic_cells, 1):.2f}   (fix spares over the layout's logic cells)")
    if cell_count:
        lines.append(f"fix_spares_pct_synthesis {100.0 * len(fix_spares) / cell_count:.2f}   (over the synthesis count's {cell_count} logic cells)")
    if placed:
        lines.append(f"largest_move_um {far:.3f}   ({who}; of the {count} spares and revision ties of {placed}, since that placement)")
    lines.append("# type count largest_distance_um (from any logic cell to the nearest spare of the type)")
    cells = np.array(logic_xy)
    kinds = sorted({v[1] for v in spares.values()}, key=lambda t: (t not in mix, t))
    for t in kinds:
        pts = np.array([v[3] for v in spares.values() if v[1] == t])
        if t not in mix:
            lines.append(f"type {t:8s} {len(pts):5d}        -   (not a type of the mix: the clusters' input ties or the revision ties)")
            continue
        best = np.full(len(cells), np.inf)
        for chunk in range(0, len(pts), 64):
            p = pts[chunk:chunk + 64]
            dist = np.abs(cells[:, None, 0] - p[None, :, 0]) + np.abs(cells[:, None, 1] - p[None, :, 1])
            best = np.minimum(best, dist.min(axis=1))
        reach = float(best.max()) if len(cells) else 0.0
        lines.append(f"type {t:8s} {len(pts):5d} {reach:8.1f}")
    lines.append("# cluster K: spares, centre x y (um, mean of the spares' centres), spread (largest distance of a spare from it, um)")
    for k in sorted(clusters):
        xy = np.array([c for _, c in clusters[k]])
        cx, cy = xy.mean(axis=0)
        spread = float((np.abs(xy[:, 0] - cx) + np.abs(xy[:, 1] - cy)).max())
        lines.append(f"cluster {k:3d} {len(clusters[k]):4d} {cx:8.2f} {cy:8.2f} {spread:6.2f}")
    return lines, faults


def run_cases(table):
    """Bad-input cases"""
    if not os.path.isfile(table):
        print(f"spare_report: no case table {table}")
        return 1
    passed = failed = 0
    with open(table) as fh:
        for number, line in enumerate(fh, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                print(f"spare_report: {table}:{number}: 3 fields wanted, {len(words)} found")
                return 1
            name, arguments, expected = words
            out = io.StringIO()
            with contextlib.redirect_stdout(out), contextlib.redirect_stderr(out):
                code = main(shlex.split(arguments))
            text = out.getvalue()
            if expected == "PASS":
                ok = code == 0 and "# PASS" in text
                said = "passes as it must" if ok else f"NOT passed (exit {code})"
            else:
                hit = [l for l in text.splitlines() if re.search(expected, l)]
                ok = code == 1 and bool(hit)
                said = f"fails as it must ({hit[0].strip()})" if ok else f"NOT caught (exit {code}; expected /{expected}/)"
            print(f"spare_report case {name}: {said}")
            if not ok:
                print(text[-2000:])
            passed += ok
            failed += not ok
    if passed + failed == 0:
        print(f"spare_report: no case in {table}")
        return 1
    print(f"spare-report-bad: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", action="append", help="LEF file (repeat); default: the platform's cells and macros")
    parser.add_argument("--cell-count", help="the synthesis cell count (flow/count_cells.py's output) for the share")
    parser.add_argument("--placed", help="the placement's DEF: the spares' largest move since, and a spare lost since fails")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--cases", help="a table of cases (tests/cases/spares/cases.tsv), each run as it says")
    args = parser.parse_args(argv)
    if args.cases:
        return run_cases(args.cases)
    if not args.def_file:
        parser.error("a DEF file or --cases is needed")
    lefs = args.lef or def_read.default_lefs()
    try:
        count = None
        if args.cell_count:
            if not os.path.isfile(args.cell_count):
                raise ReportError(f"missing cell count {args.cell_count}")
            with open(args.cell_count) as fh:
                m = re.search(r"^logic_cells\s+(\d+)", fh.read(), re.M)
            if not m:
                raise ReportError(f"{args.cell_count}: no logic_cells line")
            count = int(m.group(1))
        lines, faults = report(args.def_file, lefs, count, args.placed)
    except ReportError as err:
        print(f"spare_report: FAIL: {err}")
        return 1
    if faults:
        lines.append("# FAIL")
        lines.extend(f"spare_report: FAIL: {f}" for f in faults)
    else:
        lines.append("# PASS: every cluster holds every type; every spare input tied, every output open; every spare flop on core_clk's tree")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as fh:
            fh.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
