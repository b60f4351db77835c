#!/usr/bin/env python3
"""Floorplan and scan targets check"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import util_report  # noqa: E402
from spare_names import matches, spare_pattern  # noqa: E402

# TARGETS

# The tolerances allow for the core being rounded up to whole rows and sites.
ASPECT = 1.6
CORE_ASPECT_TOL = 0.01          # fraction of ASPECT
DIE_ASPECT_TOL = 0.02           # even margin lowers aspect
DIE_AREA_MAX_UM2 = 44200.0      # sign-off's die_area_um2 goal
START_UTIL_PCT = 52.0
START_UTIL_TOL = 0.5            # percentage points
CLOCK_CORNER_UM = 10.0          # southwest corner distance
CHANNEL_MIN_UM = 8.0            # narrowest bank channel
FRONT_REACH_UM = 30.0           # nearer macro closes a channel
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
MACRO_COUNTS = {"fakeram_256x64": 16, "fakeram_256x128": 1, "fakeram7_256x32": 1}
PIN_SIDES = [("core_clk", "southwest"), ("core_rst_n", "south"), ("m_axi_*", "north"), ("s_isp_*", "west"),
             ("m_enc_*", "east"), ("apb_*", "south"), ("scan_*", "south")]
CHAINS = {k: "core_clk" for k in range(8)}
CHAINS[8] = "apb_pclk"
GROUPS = ["outline", "halo", "pins", "macros", "scan", "layers"]
EPS = 0.0015                    # under the 1 nm grid


class CheckError(Exception):
    pass


# READING

def section(text, name):
    m = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return m.group(1) if m else None


def entries(body):
    for entry in body.split(";"):
        entry = " ".join(entry.split())
        if entry:
            yield entry


_DEFS = {}


def read_def(path):
    """DEF contents"""
    key = (os.path.abspath(path), os.path.getmtime(path)) if os.path.isfile(path) else None
    if key and key in _DEFS:
        return _DEFS[key]
    d = parse_def(path)
    _DEFS[key] = d
    return d


def parse_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    with open(path) as fh:
        text = fh.read()
    m = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not m:
        raise CheckError(f"{path}: no UNITS line")
    u = float(m.group(1))
    d = {"path": path, "units": u}
    m = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not m:
        raise CheckError(f"{path}: no DIEAREA")
    pts = [(int(a) / u, int(b) / u) for a, b in re.findall(r"\( (-?\d+) (-?\d+) \)", m.group(1))]
    d["die_points"] = pts
    xs, ys = [p[0] for p in pts], [p[1] for p in pts]
    d["die"] = (min(xs), min(ys), max(xs), max(ys))
    d["rows"] = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        r = re.match(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
        if not r:
            raise CheckError(f"{path}: unparsed row: {line}")
        d["rows"].append((r.group(2), int(r.group(3)) / u, int(r.group(4)) / u, int(r.group(6)), int(r.group(7)),
                          int(r.group(8)) / u, int(r.group(9)) / u))
    d["comps"] = {}
    body = section(text, "COMPONENTS")
    if body is not None:
        for e in entries(body):
            c = re.match(r"^- (\S+) (\S+)(.*)$", e)
            if not c:
                raise CheckError(f"{path}: unparsed component: {e[:120]}")
            p = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", c.group(3))
            place = (p.group(1), int(p.group(2)) / u, int(p.group(3)) / u, p.group(4)) if p else ("UNPLACED", 0, 0, "N")
            d["comps"][c.group(1)] = (c.group(2),) + place
    d["pins"] = {}
    body = section(text, "PINS")
    if body is not None:
        for e in entries(body):
            c = re.match(r"^- (\S+) \+ NET (\S+)(.*)$", e)
            if not c:
                raise CheckError(f"{path}: unparsed pin: {e[:120]}")
            use = re.search(r"\+ USE (\S+)", e)
            rects = []
            for port in c.group(3).split("+ PORT")[1:]:
                p = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not p:
                    raise CheckError(f"{path}: pin {c.group(1)} has a port without a placement")
                if p.group(4) != "N":
                    raise CheckError(f"{path}: pin {c.group(1)}: orientation {p.group(4)} is not read by this check")
                ox, oy = int(p.group(2)), int(p.group(3))
                for layer, a, b, cc, dd in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    rects.append((layer, (ox + int(a)) / u, (oy + int(b)) / u, (ox + int(cc)) / u, (oy + int(dd)) / u))
            if not rects:
                raise CheckError(f"{path}: pin {c.group(1)} has no shape")
            d["pins"][c.group(1)] = {"net": c.group(2), "use": use.group(1) if use else "SIGNAL", "rects": rects}
    d["blockages"] = []
    body = section(text, "BLOCKAGES")
    if body is not None:
        for e in entries(body):
            r = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", e)
            if not r:
                raise CheckError(f"{path}: unparsed blockage: {e[:120]}")
            kind = "placement" if e.startswith("- PLACEMENT") else "layer"
            d["blockages"].append((kind, "+ SOFT" in e, tuple(int(v) / u for v in r.groups())))
    d["special"] = {}
    body = section(text, "SPECIALNETS")
    if body is not None:
        for e in entries(body):
            c = re.match(r"^- (\S+)", e)
            d["special"][c.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", e))
    d["nets"] = None
    body = section(text, "NETS")
    if body is not None:
        nets = {}
        routed = {}
        for e in entries(body):
            c = re.match(r"^- (\S+)(.*)$", e)
            if not c:
                raise CheckError(f"{path}: unparsed net: {e[:120]}")
            head, _, tail = c.group(2).partition(" + ")
            nets[c.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
            routed[c.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", tail))
        d["nets"] = nets
        d["routed"] = routed
    return d


def read_macro_pins(paths):
    """Macro sizes and pin edges"""
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = size = cls = pin = use = None
        rects = {}
        with open(path) as fh:
            for line in fh:
                w = line.split()
                if not w:
                    continue
                if w[0] == "MACRO":
                    macro, size, cls, rects = w[1], None, None, {}
                elif macro and w[0] == "CLASS" and pin is None:
                    cls = w[1]
                elif macro and w[0] == "SIZE":
                    size = (float(w[1]), float(w[3]))
                elif macro and w[0] == "PIN":
                    pin, use = w[1], "SIGNAL"
                elif pin and w[0] == "USE":
                    use = w[1]
                elif pin and w[0] == "RECT" and use == "SIGNAL":
                    rects.setdefault(pin, []).append(tuple(float(v) for v in w[1:5]))
                elif w[0] == "END" and len(w) > 1 and pin and w[1] == pin:
                    pin = None
                elif w[0] == "END" and len(w) > 1 and macro and w[1] == macro:
                    if cls == "BLOCK" and size:
                        edges = set()
                        for boxes in rects.values():
                            x0, y0, x1, y1 = boxes[0]
                            edges.add("west" if abs(x0) < EPS else "east" if abs(x1 - size[0]) < EPS
                                      else "south" if abs(y0) < EPS else "north" if abs(y1 - size[1]) < EPS else "inside")
                        found[macro] = {"size": size, "edges": edges}
                    macro = None
    return found


# Edges by orientation
ORIENT_EDGES = {
    "N": {"west": "west", "east": "east", "south": "south", "north": "north"},
    "FN": {"west": "east", "east": "west", "south": "south", "north": "north"},
    "FS": {"west": "west", "east": "east", "south": "north", "north": "south"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
}
ORIENT_NAME = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def read_tcl_settings(path, names):
    if not os.path.isfile(path):
        raise CheckError(f"missing settings file {path}")
    with open(path) as fh:
        text = fh.read()
    values = {}
    for name in names:
        m = re.search(rf"^set {name} (\S+|\{{.*?\}})\s*$", text, re.M)
        if not m:
            raise CheckError(f"{path}: no 'set {name}'")
        values[name] = m.group(1).strip("{}")
    return values


# GEOMETRY

def core_box(d, sites):
    if not d["rows"]:
        raise CheckError(f"{d['path']}: no rows")
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, ox, oy, nx, ny, sx, sy in d["rows"]:
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF")
        w, h = sites[site]
        x0, y0 = min(x0, ox), min(y0, oy)
        x1, y1 = max(x1, ox + (nx - 1) * sx + w), max(y1, oy + (ny - 1) * sy + h)
    return x0, y0, x1, y1


def row_boxes(d, sites):
    for site, ox, oy, nx, ny, sx, sy in d["rows"]:
        w, h = sites[site]
        yield (ox, oy, ox + (nx - 1) * sx + w, oy + (ny - 1) * sy + h)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPS and min(a[3], b[3]) - max(a[1], b[1]) > EPS


def grow(b, m):
    return (b[0] - m, b[1] - m, b[2] + m, b[3] + m)


def macros_of(d, masters, pins_of):
    found = {}
    for name, (master, status, x, y, orient) in d["comps"].items():
        if master not in masters:
            raise CheckError(f"component {name}: master {master} is in no LEF")
        w, h, is_block = masters[master]
        if not is_block:
            continue
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
            edges = {"rotated"}
        else:
            edges = {ORIENT_EDGES[orient][e] for e in pins_of[master]["edges"]} if master in pins_of else {"unknown"}
        found[name] = {"master": master, "box": (x, y, x + w, y + h), "orient": orient, "status": status,
                       "edge": edges.pop() if len(edges) == 1 else "mixed"}
    return found


def in_front(m, macros, reach):
    """Macro in front of pins"""
    b = m["box"]
    best = None
    for name, o in macros.items():
        ob = o["box"]
        if o is m or min(b[3], ob[3]) - max(b[1], ob[1]) <= EPS:
            continue
        gap = ob[0] - b[2] if m["edge"] == "east" else b[0] - ob[2] if m["edge"] == "west" else None
        if gap is None or gap < -EPS or gap > reach:
            continue
        if best is None or gap < best[1]:
            best = (name, gap)
    return best


# CHECKS

class Checks:
    def __init__(self, args):
        self.args = args
        self.results = []
        masters, sites = util_report.read_lefs(args.lef)
        self.masters, self.sites = masters, sites
        self.pins_of = read_macro_pins(args.lef)

    def dfile(self, path):
        return read_def(path)

    def outline(self):
        faults, notes = [], []
        d = self.dfile(self.args.defn)
        if len(d["die_points"]) != 2:
            faults.append(f"the die is a polygon of {len(d['die_points'])} points, not a rectangle")
        cx0, cy0, cx1, cy1 = core_box(d, self.sites)
        dx0, dy0, dx1, dy1 = d["die"]
        core_aspect = (cx1 - cx0) / (cy1 - cy0)
        die_aspect = (dx1 - dx0) / (dy1 - dy0)
        notes.append(f"core {cx1 - cx0:.3f} x {cy1 - cy0:.3f} um ({core_aspect:.3f}:1), die {dx1 - dx0:.3f} x {dy1 - dy0:.3f} um ({die_aspect:.3f}:1)")
        if abs(core_aspect / ASPECT - 1) > CORE_ASPECT_TOL:
            faults.append(f"core aspect {core_aspect:.3f}:1, not within {100 * CORE_ASPECT_TOL:.0f}% of {ASPECT}:1 (requirements; specification, section 9.1)")
        if abs(die_aspect / ASPECT - 1) > DIE_ASPECT_TOL:
            faults.append(f"die aspect {die_aspect:.3f}:1, not within {100 * DIE_ASPECT_TOL:.0f}% of {ASPECT}:1")
        die_area = (dx1 - dx0) * (dy1 - dy0)
        notes.append(f"die area {die_area:.0f} um2 (at most {DIE_AREA_MAX_UM2:.0f})")
        if die_area > DIE_AREA_MAX_UM2:
            faults.append(f"die area {die_area:.0f} um2, over {DIE_AREA_MAX_UM2:.0f} um2 (sign-off's die_area_um2)")
        s = read_tcl_settings(self.args.floorplan, ["target_util", "aspect"])
        if abs(float(s["target_util"]) - START_UTIL_PCT / 100) > 1e-9:
            faults.append(f"floorplan setting target_util {s['target_util']}, not the specification's {START_UTIL_PCT / 100:.2f}")
        if abs(float(s["aspect"]) - ASPECT) > 1e-9:
            faults.append(f"floorplan setting aspect {s['aspect']}, not the specification's {ASPECT}")
        # Starting utilization counts standard cells with their scan twins and the macros, but no
        # tap, filler or decap cells.
        for label, path in (("start", self.args.start_def), ("placed", self.args.defn)):
            sd = self.dfile(path)
            sx0, sy0, sx1, sy1 = core_box(sd, self.sites)
            cells = macros = 0.0
            for name, (master, *_rest) in sd["comps"].items():
                if master not in self.masters:
                    raise CheckError(f"{path}: component {name}: master {master} is in no LEF")
                w, h, is_block = self.masters[master]
                if is_block:
                    macros += w * h
                elif not (util_report.TAP.match(master) or util_report.FILL.match(master)):
                    cells += w * h
            util = 100.0 * (cells + macros) / ((sx1 - sx0) * (sy1 - sy0))
            notes.append(f"{label} utilisation {util:.2f}% ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros, {os.path.basename(path)})")
            if label == "start" and abs(util - START_UTIL_PCT) > START_UTIL_TOL:
                faults.append(f"starting utilisation {util:.2f}%, not within {START_UTIL_TOL} points of {START_UTIL_PCT:.0f}% (specification, section 9.1)")
        return faults, notes

    def halo(self):
        faults, notes = [], []
        d = self.dfile(self.args.defn)
        s = read_tcl_settings(self.args.floorplan, ["halo", "mouth_in"])
        halo, mouth_in = float(s["halo"]), float(s["mouth_in"])
        macros = macros_of(d, self.masters, self.pins_of)
        if not macros:
            raise CheckError(f"{d['path']}: no macro")
        near = 0
        for r in row_boxes(d, self.sites):
            for name, m in macros.items():
                if overlap(r, grow(m["box"], halo - EPS)):
                    near += 1
                    if near <= 5:
                        faults.append(f"a row ({r[0]:.3f}, {r[1]:.3f}) to ({r[2]:.3f}, {r[3]:.3f}) comes within the {halo} um halo of {name}")
        if near > 5:
            faults.append(f"{near} rows come within the halo of a macro in all")
        # Bank channels
        channels = {}
        for name, m in macros.items():
            if m["edge"] not in ("east", "west"):
                continue
            front = in_front(m, macros, FRONT_REACH_UM)
            if not front:
                continue
            o = macros[front[0]]["box"]
            b = m["box"]
            x0, x1 = (b[2], o[0]) if m["edge"] == "east" else (o[2], b[0])
            # Channel mouth
            side = [q["box"][1] for q in macros.values() if abs(q["box"][2] - x0) < EPS or abs(q["box"][0] - x1) < EPS]
            channels[(round(x0, 3), round(x1, 3))] = min(side)
        soft = [b for kind, is_soft, b in d["blockages"] if kind == "placement" and is_soft]
        for (x0, x1), mouth in sorted(channels.items()):
            hit = [b for b in soft if abs(b[0] - x0) < 0.01 and abs(b[2] - x1) < 0.01
                   and abs(b[1] - mouth) < 0.05 and b[3] - mouth >= mouth_in - 0.05]
            if not hit:
                faults.append(f"the channel from x {x0:.3f} to {x1:.3f} um has no soft placement blockage over its mouth "
                              f"(y {mouth:.3f} to {mouth + mouth_in:.3f} um, flow/floorplan.tcl mouth_in)")
        notes.append(f"halo {halo} um, mouth keep-out {mouth_in} um (flow/floorplan.tcl); {len(channels)} channels in front of pin edges")
        return faults, notes

    def pins(self):
        faults, notes = [], []
        d = self.dfile(self.args.defn)
        if not d["pins"]:
            raise CheckError(f"{d['path']}: no PINS section")
        dx0, dy0, dx1, dy1 = d["die"]
        macros = macros_of(d, self.masters, self.pins_of)
        win = [m["box"] for n, m in macros.items() if n.startswith("u_win_")]
        src = [m["box"] for n, m in macros.items() if n.startswith("u_src_")]
        band = [m["box"] for n, m in macros.items() if n.startswith(("u_win_", "u_src_", "u_blkq"))]
        if not (win and src and band):
            raise CheckError(f"{d['path']}: the window and cache banks and the block queue are not all there")
        axi_lo, axi_hi = max(b[2] for b in win), min(b[0] for b in src)
        band_bottom = min(b[1] for b in band)
        counts = {}
        for name, p in sorted(d["pins"].items()):
            if p["use"] in ("POWER", "GROUND"):
                continue
            rule = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
            if rule is None:
                faults.append(f"port {name} has no side in the specification's pin plan (section 9.2)")
                continue
            _, x0, y0, x1, y1 = p["rects"][0]
            edges = [e for e, hit in (("west", abs(x0 - dx0) < EPS), ("east", abs(x1 - dx1) < EPS),
                                      ("south", abs(y0 - dy0) < EPS), ("north", abs(y1 - dy1) < EPS)) if hit]
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            counts[rule] = counts.get(rule, 0) + 1
            if rule == "southwest":
                if not set(edges) & {"south", "west"} or cx - dx0 > CLOCK_CORNER_UM or cy - dy0 > CLOCK_CORNER_UM:
                    faults.append(f"{name} at ({cx:.3f}, {cy:.3f}) um is not at the southwest corner (within {CLOCK_CORNER_UM} um)")
                continue
            if rule not in edges:
                faults.append(f"{name} at ({cx:.3f}, {cy:.3f}) um is on the {'/'.join(edges) or 'no'} edge, not the {rule} edge")
                continue
            if rule == "north" and not axi_lo - EPS <= cx <= axi_hi + EPS:
                faults.append(f"{name} at x {cx:.3f} um is not over the AXI master, between the bank groups ({axi_lo:.3f} to {axi_hi:.3f} um)")
            if rule in ("west", "east") and cy > band_bottom:
                faults.append(f"{name} at y {cy:.3f} um is beside the north band (from y {band_bottom:.3f} um), not below it")
        notes.append("ports by side: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
        return faults, notes

    def macros(self):
        faults, notes = [], []
        d = self.dfile(self.args.defn)
        macros = macros_of(d, self.masters, self.pins_of)
        count = {}
        for m in macros.values():
            count[m["master"]] = count.get(m["master"], 0) + 1
        if count != MACRO_COUNTS:
            faults.append(f"macros by master {count}, not the specification's {MACRO_COUNTS} (section 4.1)")
        cx0, cy0, cx1, cy1 = core_box(d, self.sites) if d["rows"] else d["die"]
        win = [m["box"] for n, m in macros.items() if n.startswith("u_win_")]
        src = [m["box"] for n, m in macros.items() if n.startswith("u_src_")]
        pairs = 0
        for name, m in sorted(macros.items()):
            orient = ORIENT_NAME.get(m["orient"], m["orient"])
            if m["orient"] not in ("N", "FN"):
                faults.append(f"{name} is {orient}: only R0 and MY keep the pins on a vertical edge, the right way up")
                continue
            if m["edge"] not in ("east", "west"):
                faults.append(f"{name} ({orient}) has its pins on the {m['edge']} edge, not one vertical edge")
                continue
            b = m["box"]
            if (m["edge"] == "east" and abs(b[2] - cx1) < EPS) or (m["edge"] == "west" and abs(b[0] - cx0) < EPS):
                faults.append(f"{name} ({orient}) turns its pins to the core edge")
                continue
            front = in_front(m, macros, FRONT_REACH_UM)
            if m["master"] == "fakeram_256x64":
                # Facing bank pairs
                o = macros.get(front[0]) if front else None
                if not o or o["master"] != m["master"] or abs(o["box"][1] - b[1]) > EPS or o["edge"] == m["edge"]:
                    faults.append(f"{name} ({orient}, pins {m['edge']}) does not face a bank's pins across a channel"
                                  + (f": {front[0]} ({ORIENT_NAME.get(o['orient'])}, pins {o['edge']}) stands in front" if o else ""))
                    continue
                if front[1] < CHANNEL_MIN_UM - EPS:
                    faults.append(f"{name}: the channel to {front[0]} is {front[1]:.3f} um, under {CHANNEL_MIN_UM} um")
                x0, x1 = (b[2], o["box"][0]) if m["edge"] == "east" else (o["box"][2], b[0])
                low = min(b[1], o["box"][1])
                below = [n for n, q in macros.items() if q["box"][3] <= low + EPS and min(x1, q["box"][2]) - max(x0, q["box"][0]) > EPS
                         and q["box"][3] > low - FRONT_REACH_UM]
                if below:
                    faults.append(f"the channel of {name} and {front[0]} is closed to the south by {below[0]}")
                pairs += 1
            elif m["master"] == "fakeram_256x128":
                if m["edge"] != "east":
                    faults.append(f"{name} ({orient}) has its pins on the {m['edge']} edge; the block queue's pins face east, toward the SAD array (section 9.2)")
            elif m["master"] == "fakeram7_256x32":
                if win and src and not (min(q[0] for q in win) <= b[0] and b[2] <= min(q[0] for q in src)):
                    faults.append(f"{name} is not between the window group (SAD array) and the cache group (section 9.2)")
                if front and front[1] < CHANNEL_MIN_UM:
                    faults.append(f"{name}: {front[0]} stands {front[1]:.3f} um in front of its pins")
        notes.append(f"{len(macros)} macros; {pairs} banks in facing pairs with channels open to the south")
        return faults, notes

    def scan(self):
        faults, notes = [], []
        d = self.dfile(self.args.defn)
        if d["nets"] is None:
            raise CheckError(f"{d['path']}: no NETS section")
        setup = read_tcl_settings(self.args.setup, ["eis_scan_exclude"])
        exclude = setup["eis_scan_exclude"].split()
        chains = {}
        declared = {}
        path = self.args.chains
        if not os.path.isfile(path):
            raise CheckError(f"missing chain list {path}")
        with open(path) as fh:
            for number, line in enumerate(fh, 1):
                w = line.split()
                if not w or w[0].startswith("#"):
                    continue
                if w[0] == "chain" and len(w) == 4 and w[1].isdigit() and w[3].isdigit():
                    declared[int(w[1])] = (w[2], int(w[3]))
                    chains.setdefault(int(w[1]), [])
                elif len(w) == 3 and w[0].isdigit() and w[1].isdigit() and int(w[0]) in chains:
                    if int(w[1]) != len(chains[int(w[0])]):
                        raise CheckError(f"{path} line {number}: flop index {w[1]} out of order")
                    chains[int(w[0])].append(w[2])
                else:
                    raise CheckError(f"{path} line {number}: unparsed: {line.strip()[:100]}")
        if sorted(declared) != sorted(CHAINS):
            faults.append(f"chains {sorted(declared)}, not the nine chains 0 to 8 (specification, section 12)")
        conn = {}
        for net, pins in d["nets"].items():
            for inst, pin in pins:
                conn[(inst, pin)] = net
        comps = d["comps"]

        def master(inst):
            return comps[inst][0] if inst in comps else ""

        def clock_of(inst):
            net = conn.get((inst, "CLK"))
            for _ in range(16):
                if net is None:
                    return "no clock net"
                ports = [p for i, p in d["nets"][net] if i == "PIN"]
                if ports:
                    return ports[0]
                drivers = [(i, p) for i, p in d["nets"][net] if (p == "GCLK" and master(i).startswith("ICG"))
                           or (p == "Y" and master(i).startswith(("BUF", "HB", "INV", "CKINV")))]
                if len(drivers) != 1:
                    return f"net {net} without one clock driver"
                i, p = drivers[0]
                net = conn.get((i, "CLK" if p == "GCLK" else "A"))
            return "a clock path of more than 16 cells"

        def parities(net, target, depth=8, odd=0):
            """Inversion parities to the target"""
            found = set()
            for inst, pin in d["nets"].get(net, []):
                if (inst, pin) == target:
                    found.add(odd)
                elif depth and pin == "A" and master(inst).startswith(("BUF", "HB", "INV")) and (inst, "Y") in conn:
                    found |= parities(conn[(inst, "Y")], target, depth - 1, odd ^ master(inst).startswith("INV"))
            return found

        port_net = {}
        for net, pins in d["nets"].items():
            for inst, pin in pins:
                if inst == "PIN":
                    port_net[pin] = net
        seen = {}
        lengths = {}
        for k in sorted(declared):
            clock, length = declared[k]
            flops = chains[k]
            lengths[k] = len(flops)
            if len(flops) != length:
                faults.append(f"chain {k} declares {length} flops and lists {len(flops)}")
            if k in CHAINS and clock != CHAINS[k]:
                faults.append(f"chain {k} is on {clock}; the specification (sections 8.1 and 12) puts it on {CHAINS[k]}")
            wrong = []
            for f in flops:
                if f in seen:
                    faults.append(f"{f} is in chains {seen[f]} and {k}")
                seen[f] = k
                if f not in comps:
                    faults.append(f"chain {k}: {f} is not in the layout")
                    continue
                if not master(f).startswith("SDF"):
                    faults.append(f"chain {k}: {f} is a {master(f)}, not a scan flop")
                if any(fnmatch.fnmatchcase(f.replace("\\", ""), p) for p in exclude):
                    faults.append(f"chain {k}: {f} is a synchroniser that stays out of the chains (flow/setup.tcl eis_scan_exclude)")
                c = clock_of(f)
                if k in CHAINS and c != CHAINS[k]:
                    wrong.append(f"{f} ({c})")
            if wrong:
                faults.append(f"chain {k}: {len(wrong)} flops not clocked by {CHAINS.get(k)} in the netlist, first {wrong[0]}")
            # Stitching in the netlist
            breaks = []
            links = [(port_net.get(f"scan_in[{k}]"), (flops[0], "SI"))] if flops else []
            links += [(conn.get((a, "QN")), (b, "SI")) for a, b in zip(flops, flops[1:])]
            if flops:
                links.append((conn.get((flops[-1], "QN")), ("PIN", f"scan_out[{k}]")))
            inverted = []
            for net, target in links:
                found = parities(net, target) if net else set()
                if not found:
                    breaks.append(f"{target[0]} {target[1]}")
                elif 0 not in found:
                    inverted.append(f"{target[0]} {target[1]}")
            if breaks:
                faults.append(f"chain {k}: {len(breaks)} links not joined in the layout, first at {breaks[0]}")
            if inverted:
                faults.append(f"chain {k}: {len(inverted)} links through an odd number of inverters, which the chain list does not count, first at {inverted[0]}")
        # Spare flops stay unchained
        spare = spare_pattern()
        scan_flops = {n for n, c in comps.items() if c[0].startswith("SDF") and not matches(n, spare)}
        missing = scan_flops - set(seen)
        if missing:
            faults.append(f"{len(missing)} scan flops are in no chain, first {sorted(missing)[0]}")
        core = [lengths[k] for k in range(8) if k in lengths]
        if core and max(core) - min(core) > 1:
            faults.append(f"core_clk chains of {min(core)} to {max(core)} flops: not balanced to one flop")
        notes.append(f"{len(declared)} chains, lengths {[lengths[k] for k in sorted(lengths)]}; {len(seen)} flops listed, "
                     f"{len(scan_flops)} scan flops in the layout; clocks traced and links followed in the layout's netlist")
        return faults, notes

    def layers(self):
        faults, notes = [], []
        setup = read_tcl_settings(self.args.setup, ["eis_signal_layers", "eis_clock_layers"])
        used = []
        for name, value in setup.items():
            used.append((f"flow/setup.tcl {name}", value))
        for tcl in sorted(os.listdir(self.args.flow_dir)):
            if not tcl.endswith(".tcl"):
                continue
            with open(os.path.join(self.args.flow_dir, tcl)) as fh:
                for number, line in enumerate(fh, 1):
                    for m in re.finditer(r"(?:set_routing_layers|set_net_routing)\b.*", line):
                        for v in re.findall(r"-(?:signal|clock|layers) (\S+)", m.group(0)):
                            if not v.startswith("$"):
                                used.append((f"{tcl} line {number}", v))
        for where, value in used:
            m = re.fullmatch(r"M(\d+)-M(\d+)", value)
            if not m:
                faults.append(f"{where}: layer range {value} is not read by this check")
            elif int(m.group(2)) > TOP_SIGNAL_LAYER or int(m.group(1)) < 1:
                faults.append(f"{where}: signals on {value}; the specification puts signals on M1 to M{TOP_SIGNAL_LAYER} (section 9.2)")
        d = self.dfile(self.args.defn)
        for name, p in sorted(d["pins"].items()):
            layers = {r[0] for r in p["rects"]}
            if p["use"] in ("POWER", "GROUND"):
                if not layers <= SUPPLY_LAYERS:
                    faults.append(f"supply pin {name} on {sorted(layers)}, not only on M8 and M9")
            elif any(int(l[1:]) > TOP_SIGNAL_LAYER for l in layers if re.fullmatch(r"M\d+", l)):
                faults.append(f"signal pin {name} on {sorted(layers)}, above M{TOP_SIGNAL_LAYER}")
        for net in ("VDD", "VSS"):
            if net not in d["special"]:
                faults.append(f"no special net {net}")
            elif not SUPPLY_LAYERS <= d["special"][net]:
                faults.append(f"the grid of {net} has no {' or '.join(sorted(SUPPLY_LAYERS - d['special'][net]))}")
        for net, layers in d["special"].items():
            if net not in ("VDD", "VSS") and layers & SUPPLY_LAYERS:
                faults.append(f"special net {net} uses {sorted(layers & SUPPLY_LAYERS)}, which carry only the power grid")
        high = [n for n, layers in (d.get("routed") or {}).items() if layers & SUPPLY_LAYERS]
        if high:
            faults.append(f"{len(high)} signal nets routed on M8 or M9, first {high[0]}")
        notes.append(f"{len(used)} routing layer settings read; "
                     f"VDD on {sorted(d['special'].get('VDD', []))}, VSS on {sorted(d['special'].get('VSS', []))}")
        return faults, notes


def run_cases(path, common):
    """Bad-input cases"""
    import contextlib
    import io
    import shlex
    if not os.path.isfile(path):
        print(f"targets-check-bad: no case table {path}")
        return 1
    results = []
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                print(f"targets-check-bad: {path} line {number}: 4 fields wanted, {len(words)} found")
                return 1
            name, group, options, expected = words
            out = io.StringIO()
            with contextlib.redirect_stdout(out):
                code = main(common + ["--only", group] + shlex.split(options))
            fails = [l for l in out.getvalue().splitlines() if l.startswith(f"targets-check: FAIL {group}: ")]
            hit = [l for l in fails if re.search(expected, l)]
            if code == 1 and hit:
                results.append((True, f"{name}: fails as expected: {hit[0][len('targets-check: '):][:200]}"))
            elif code == 0:
                results.append((False, f"{name}: the {group} check passed on its bad input ({options})"))
            else:
                results.append((False, f"{name}: failed without the expected message /{expected}/: {fails[:3]}"))
    if not results:
        print(f"targets-check-bad: no case in {path}")
        return 1
    for ok, text in results:
        print(("ok    " if ok else "WRONG ") + text)
    passed = sum(ok for ok, _ in results)
    print(f"targets-check-bad: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def main(argv):
    if "--cases" in argv:
        i = argv.index("--cases")
        return run_cases(argv[i + 1], argv[:i] + argv[i + 2:])
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--def", dest="defn", default="build/flow/place/place.def", help="the placed DEF")
    ap.add_argument("--start-def", default="build/flow/scan/scan.def",
                    help="the DEF before placement (scan twins in), for the starting utilisation")
    ap.add_argument("--chains", default="build/flow/place/scan_chains.txt")
    ap.add_argument("--setup", default="flow/setup.tcl")
    ap.add_argument("--floorplan", default="flow/floorplan.tcl")
    ap.add_argument("--flow-dir", default="flow", help="the folder of the layout scripts, for their routing layers")
    ap.add_argument("--lef", action="append", help="LEF file (repeat); default: the kit's cells and macros")
    ap.add_argument("--only", default=",".join(GROUPS), help="groups: " + ", ".join(GROUPS))
    ap.add_argument("--out", help="also write the report to this file")
    ap.add_argument("--cases", help="a table of bad inputs (tests/cases/targets/cases.tsv): each must fail as it says")
    args = ap.parse_args(argv)
    args.lef = args.lef or [os.path.join(util_report.PLATFORM, n) for n in util_report.DEFAULT_LEFS]
    groups = [g for g in args.only.split(",") if g]
    for g in groups:
        if g not in GROUPS:
            ap.error(f"no group {g}")
    lines = []
    failed = 0
    try:
        checks = Checks(args)
    except (CheckError, util_report.ReportError) as err:
        print(f"targets-check: FAIL: {err}")
        return 1
    for g in groups:
        try:
            faults, notes = getattr(checks, g)()
        except (CheckError, util_report.ReportError, OSError) as err:
            faults, notes = [f"the check could not run: {err}"], []
        for n in notes:
            lines.append(f"targets-check: {g}: {n}")
        for f in faults:
            lines.append(f"targets-check: FAIL {g}: {f}")
        lines.append(f"targets-check: {g}: {'FAIL' if faults else 'pass'}")
        failed += bool(faults)
    lines.append(f"targets-check: {len(groups) - failed} passed, {failed} failed")
    print("\n".join(lines))
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as fh:
            fh.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
