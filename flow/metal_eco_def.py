#!/usr/bin/env python3
"""Metal-only ECO DEF work"""

import argparse
import collections
import json
import re
import sys


class EcoError(Exception):
    pass


# TECHNOLOGY LEF

class Tech:
    def __init__(self, path):
        self.layers = []          # bottom to top
        self.kind = {}            # layer -> ROUTING or CUT
        self.width = {}           # DEF units, 1000 per um
        self.via_layers = {}      # layers of each via
        layer = None
        via = None
        with open(path) as fh:
            for raw in fh:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                    continue
                if words[0] == "VIA" and len(words) >= 2 and layer is None:
                    via = words[1]
                    self.via_layers[via] = []
                    continue
                if words[0] == "END" and len(words) == 2:
                    if layer is not None and words[1] == layer:
                        layer = None
                    elif via is not None and words[1] == via:
                        via = None
                    continue
                if layer is not None and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT") and layer not in self.kind:
                    self.layers.append(layer)
                    self.kind[layer] = words[1]
                elif layer is not None and words[0] == "WIDTH" and self.kind.get(layer) == "ROUTING" and layer not in self.width:
                    self.width[layer] = int(round(float(words[1]) * 1000))
                elif via is not None and words[0] == "LAYER":
                    self.via_layers[via].append(words[1])
        if not self.layers or not self.via_layers:
            raise EcoError(f"no layers or vias read from {path}")

    def split(self, span):
        """Fix and kept layers"""
        m = re.fullmatch(r"(\w+)-(\w+)", span)
        if not m or m.group(1) not in self.kind or m.group(2) not in self.kind:
            raise EcoError(f"layers {span!r}: not LOW-HIGH of the technology's routing layers")
        lo, hi = self.layers.index(m.group(1)), self.layers.index(m.group(2))
        if lo > hi or self.kind[self.layers[lo]] != "ROUTING" or self.kind[self.layers[hi]] != "ROUTING":
            raise EcoError(f"layers {span!r}: not LOW-HIGH of the technology's routing layers")
        return self.layers[lo:hi + 1], self.layers[hi + 1:]


# DEF SECTIONS

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS",
            "REGIONS", "GROUPS")


class Def:
    """DEF as sections and entries"""

    def __init__(self, path):
        self.path = path
        self.parts = []           # lines or section entries
        self.section = {}
        with open(path) as fh:
            lines = fh.read().split("\n")
        i = 0
        n = len(lines)
        while i < n:
            words = lines[i].split()
            if words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";":
                name = words[0]
                entries = []
                i += 1
                current = []
                while i < n and lines[i].split()[:2] != ["END", name]:
                    line = lines[i]
                    if not current and not line.strip():
                        i += 1
                        continue
                    if not current and not line.lstrip().startswith("- "):
                        raise EcoError(f"{path}:{i + 1}: unread line in {name}: {line.strip()[:80]}")
                    current.append(line)
                    if line.rstrip().endswith(";"):
                        entries.append(current)
                        current = []
                    i += 1
                if i >= n:
                    raise EcoError(f"{path}: section {name} has no END")
                if current:
                    raise EcoError(f"{path}: the last entry of {name} has no ';'")
                self.parts.append((name, entries))
                self.section[name] = entries
                i += 1
                continue
            self.parts.append(lines[i])
            i += 1

    def entries(self, name):
        return self.section.get(name, [])

    def write(self, path):
        with open(path, "w") as fh:
            out = []
            for part in self.parts:
                if isinstance(part, str):
                    out.append(part)
                    continue
                name, entries = part
                out.append(f"{name} {len(entries)} ;")
                for e in entries:
                    out.extend(e)
                out.append(f"END {name}")
            fh.write("\n".join(out))

    def set_entries(self, name, entries):
        for k, part in enumerate(self.parts):
            if not isinstance(part, str) and part[0] == name:
                self.parts[k] = (name, entries)
                self.section[name] = entries
                return
        raise EcoError(f"{self.path}: no section {name}")

    def header(self):
        """Die description lines"""
        keys = ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS")
        return [p.strip() for p in self.parts if isinstance(p, str) and p.split()[:1] and p.split()[0] in keys]


def tokens(entry):
    return " ".join(entry).split()


def entry_name(entry):
    t = entry[0].split()
    return t[1]


class Net:
    """Net entry"""

    def __init__(self, entry, where):
        t = tokens(entry)
        if t[0] != "-" or t[-1] != ";":
            raise EcoError(f"{where}: a net entry that does not start with '-' and end with ';'")
        self.entry = entry
        self.name = t[1]
        self.conns = []
        self.attrs = []
        self.routing = []
        i = 2
        end = len(t) - 1
        while i < end and t[i] == "(":
            j = t.index(")", i)
            self.conns.append(tuple(t[i + 1:j]))
            i = j + 1
        while i < end:
            if t[i] != "+":
                raise EcoError(f"{where}: net {self.name}: unread word {t[i]!r}")
            j = i + 1
            while j < end and t[j] != "+":
                j += 1
            key = t[i + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.routing.append(t[i + 1:j])
            else:
                self.attrs.append(tuple(t[i + 1:j]))
            i = j
        self.ndr = None
        self.use = None
        for a in self.attrs:
            if a[0] == "NONDEFAULTRULE":
                self.ndr = a[1]
            if a[0] == "USE":
                self.use = a[1]


def read_ndrs(d):
    """Non-default rule widths"""
    rules = {}
    for e in d.entries("NONDEFAULTRULES"):
        t = tokens(e)
        widths = {}
        for k in range(len(t) - 3):
            if t[k] == "LAYER" and t[k + 2] == "WIDTH":
                widths[t[k + 1]] = int(t[k + 3])
        rules[t[1]] = widths
    return rules


def def_via_layers(d, tech):
    """Via layers"""
    vias = dict(tech.via_layers)
    for e in d.entries("VIAS"):
        t = tokens(e)
        layers = []
        if "LAYERS" in t:
            k = t.index("LAYERS")
            layers = t[k + 1:k + 4]
        for k in range(len(t) - 1):
            if t[k] == "RECT" and t[k + 1] not in layers:
                layers.append(t[k + 1])
        vias[t[1]] = layers
    return vias


# WIRING AS SHAPES

def wire_shapes(net, tech, ndrs, vias, where):
    """Net shapes and lengths"""
    shapes = []
    length = collections.Counter()
    ndr = ndrs.get(net.ndr, {}) if net.ndr else {}
    for route in net.routing:
        t = route[1:]
        i = 0
        layer = None
        width = 0
        prev = None
        while i < len(t):
            w = t[i]
            if layer is None or w == "NEW":
                if w == "NEW":
                    i += 1
                layer = t[i]
                if layer not in tech.width:
                    raise EcoError(f"{where}: net {net.name}: {layer!r} is no routing layer")
                width = ndr.get(layer, tech.width[layer])
                prev = None
                i += 1
                continue
            if w == "TAPER":
                width = tech.width[layer]
                i += 1
            elif w == "(":
                j = t.index(")", i)
                vals = t[i + 1:j]
                if len(vals) not in (2, 3):
                    raise EcoError(f"{where}: net {net.name}: point {' '.join(vals)}")
                x = prev[0] if vals[0] == "*" else int(vals[0])
                y = prev[1] if vals[1] == "*" else int(vals[1])
                ext = int(vals[2]) if len(vals) == 3 else width // 2
                pt = (x, y, ext)
                if prev is not None and prev[3] == "point":
                    (x0, y0, e0) = prev[:3]
                    half = width // 2
                    if y0 == y and x0 != x:
                        (a, ea), (b, eb) = sorted([(x0, e0), (x, ext)])
                        shapes.append(("R", layer, a - ea, y - half, b + eb, y + half))
                        length[layer] += b - a
                    elif x0 == x and y0 != y:
                        (a, ea), (b, eb) = sorted([(y0, e0), (y, ext)])
                        shapes.append(("R", layer, x - half, a - ea, x + half, b + eb))
                        length[layer] += b - a
                    elif x0 == x and y0 == y:
                        e = max(e0, ext, half)
                        shapes.append(("R", layer, x - e, y - e, x + e, y + e))
                    else:
                        raise EcoError(f"{where}: net {net.name}: a diagonal segment")
                prev = (x, y, ext, "point")
                i = j + 1
            elif w == "RECT":
                if t[i + 1] != "(" or t[i + 6] != ")" or prev is None:
                    raise EcoError(f"{where}: net {net.name}: a RECT patch not after a point")
                dx1, dy1, dx2, dy2 = (int(v) for v in t[i + 2:i + 6])
                shapes.append(("R", layer, prev[0] + dx1, prev[1] + dy1, prev[0] + dx2, prev[1] + dy2))
                i += 7
            elif w in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                raise EcoError(f"{where}: net {net.name}: {w} is not read by this script")
            else:
                if w not in vias or prev is None:
                    raise EcoError(f"{where}: net {net.name}: unread word {w!r} in its wiring")
                shapes.append(("V", w, prev[0], prev[1]))
                metals = [v for v in vias[w] if tech.kind.get(v) == "ROUTING"]
                others = [v for v in metals if v != layer]
                if len(others) == 1:
                    layer = others[0]
                    width = ndr.get(layer, tech.width[layer])
                prev = (prev[0], prev[1], width // 2, "point")
                i += 1
    return shapes, length


def shape_layers(shapes, vias):
    found = set()
    for s in shapes:
        if s[0] == "R":
            found.add(s[1])
        else:
            found.update(vias[s[1]])
    return found


# HOLD

# Held nets become special wires, so that the router of the scratch session cannot move them.

def read_list(path):
    with open(path) as fh:
        return [w for line in fh for w in line.split()[:1] if not w.startswith("#")]


def cmd_hold(args, tech):
    d = Def(args.patched)
    touched = set(read_list(args.touched))
    ndrs = read_ndrs(d)
    vias = def_via_layers(d, tech)
    special_names = {entry_name(e) for e in d.entries("SPECIALNETS")}
    kept_regular = []
    held = []
    shapes_total = 0
    for e in d.entries("NETS"):
        net = Net(e, args.patched)
        if net.name in touched or net.name in special_names:
            # Touched nets stay regular and unrouted. Supply nets' regular entries only add
            # connections to their special nets.
            kept_regular.append(e)
            continue
        shapes, _ = wire_shapes(net, tech, ndrs, vias, args.patched)
        shapes_total += len(shapes)
        head = "    - " + net.name + "".join(f" ( {' '.join(c)} )" for c in net.conns)
        head += f" + USE {net.use or 'SIGNAL'}"
        lines = [head]
        rects = [s for s in shapes if s[0] == "R"]
        cuts = [s for s in shapes if s[0] == "V"]
        first = True
        for s in cuts:
            lower = [v for v in vias[s[1]] if tech.kind.get(v) == "ROUTING"][0]
            lines.append(f"      {'+ ROUTED' if first else 'NEW'} {lower} 0 ( {s[2]} {s[3]} ) {s[1]}")
            first = False
        for s in rects:
            lines.append(f"      + RECT {s[1]} ( {s[2]} {s[3]} ) ( {s[4]} {s[5]} )")
        lines[-1] += " ;"
        held.append(lines)
    missing = touched - {entry_name(e) for e in kept_regular}
    if missing:
        raise EcoError(f"hold: touched nets not in {args.patched}: {' '.join(sorted(missing)[:10])}")
    d.set_entries("SPECIALNETS", d.entries("SPECIALNETS") + held)
    d.set_entries("NETS", kept_regular)
    d.write(args.out)
    print(f"metal_eco: held {len(held)} nets as special wires ({shapes_total} shapes); "
          f"{len(touched)} touched nets left to route")


# SPLICE

def cmd_splice(args, tech):
    fix, _ = tech.split(args.layers)
    patched = Def(args.patched)
    routed = Def(args.routed)
    touched = set(read_list(args.touched))
    vias = def_via_layers(patched, tech)
    ndrs = read_ndrs(patched)
    new = {}
    for e in routed.entries("NETS"):
        name = entry_name(e)
        if name in touched:
            new[name] = e
    missing = touched - set(new)
    if missing:
        raise EcoError(f"splice: touched nets missing from {args.routed}: {' '.join(sorted(missing)[:10])}")
    entries = []
    done = set()
    for e in patched.entries("NETS"):
        name = entry_name(e)
        if name not in touched:
            entries.append(e)
            continue
        old = Net(e, args.patched)
        net = Net(new[name], args.routed)
        if sorted(old.conns) != sorted(net.conns):
            raise EcoError(f"splice: net {name} has other connections in {args.routed}")
        shapes, _ = wire_shapes(net, tech, ndrs, vias, args.routed)
        off = shape_layers(shapes, vias) - set(fix)
        if off:
            raise EcoError(f"splice: net {name} has wire on {' '.join(sorted(off))}, outside the fix's layers {args.layers}")
        if len(old.conns) > 1 and not shapes:
            raise EcoError(f"splice: net {name} was not routed")
        entries.append(new[name])
        done.add(name)
    if done != touched:
        raise EcoError(f"splice: touched nets missing from {args.patched}: {' '.join(sorted(touched - done)[:10])}")
    patched.set_entries("NETS", entries)
    patched.write(args.out)
    print(f"metal_eco: spliced the wiring of {len(done)} touched nets into {args.out}")


# COMPARE

def keyed(d, name, where):
    out = {}
    for e in d.entries(name):
        t = tokens(e)
        if t[1] in out and name not in ("FILLS", "BLOCKAGES"):
            raise EcoError(f"{where}: {name} names {t[1]} twice")
        out[t[1]] = " ".join(t)
    return out


def fill_key(e):
    t = tokens(e)
    # - LAYER M2 [+ MASK n] [+ OPC] RECT ( x y ) ( x y ) ... ;  or  - VIA name ... ;
    return t[2] if t[1] == "LAYER" else "VIA:" + t[2], " ".join(t)


def cmd_compare(args, tech):
    fix, kept = tech.split(args.layers)
    start = Def(args.start)
    final = Def(args.final)
    touched = set(read_list(args.touched))
    faults = []

    def fault(text):
        faults.append(text)

    if start.header() != final.header():
        fault("the die, rows or tracks differ")
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        a = keyed(start, name, args.start)
        b = keyed(final, name, args.final)
        if name == "BLOCKAGES":
            a, b = sorted(" ".join(tokens(e)) for e in start.entries(name)), sorted(" ".join(tokens(e)) for e in final.entries(name))
            if a != b:
                fault("the blockages differ")
            continue
        if name == "VIAS":
            lost = [k for k in a if k not in b or a[k] != b[k]]
            if lost:
                fault(f"vias of the start changed or missing: {' '.join(lost[:5])}")
            continue
        for k in sorted(set(a) | set(b)):
            if a.get(k) != b.get(k):
                what = {"COMPONENTS": "cell", "PINS": "pin", "SPECIALNETS": "supply net",
                        "NONDEFAULTRULES": "non-default rule"}[name]
                state = "missing" if k not in b else ("added" if k not in a else "differs")
                fault(f"{what} {k} {state}: start '{a.get(k, '')[:120]}', final '{b.get(k, '')[:120]}'")
                if len(faults) > 20:
                    break
    # Fill on kept layers
    fa = collections.Counter()
    fb = collections.Counter()
    for e in start.entries("FILLS"):
        layer, text = fill_key(e)
        if layer in kept or layer.startswith("VIA:"):
            fa[text] += 1
    for e in final.entries("FILLS"):
        layer, text = fill_key(e)
        if layer in kept or layer.startswith("VIA:"):
            fb[text] += 1
    if fa != fb:
        lost = sum((fa - fb).values())
        added = sum((fb - fa).values())
        fault(f"fill on the kept layers differs: {lost} shapes of the start missing, {added} added")
    # Held nets
    ndr_a, ndr_b = read_ndrs(start), read_ndrs(final)
    via_a, via_b = def_via_layers(start, tech), def_via_layers(final, tech)
    nets_a = {entry_name(e): e for e in start.entries("NETS")}
    nets_b = {entry_name(e): e for e in final.entries("NETS")}
    supply_b = {entry_name(e): Net(e, args.final) for e in final.entries("SPECIALNETS")}
    held = 0
    same_text = 0
    same_shapes = 0
    notes = []
    for name, e in nets_a.items():
        if name in touched:
            continue
        held += 1
        if name not in nets_b and name in supply_b:
            # A supply net's regular entry can come back folded into the special net's own
            # connections, such as ( * VDD ), so it is matched against those.
            na = Net(e, args.start)
            have = set(supply_b[name].conns)
            lost = [c for c in na.conns if c not in have and ("*", c[1]) not in have and c[0] != "PIN"]
            if lost or na.routing:
                fault(f"supply net {name}: connections {' '.join('/'.join(c) for c in lost[:5])} lost")
            else:
                notes.append(f"supply net {name}: its {len(na.conns)} regular connections are now the special net's")
            continue
        if name not in nets_b:
            fault(f"held net {name} missing")
            continue
        if " ".join(tokens(e)) == " ".join(tokens(nets_b[name])):
            same_text += 1
            continue
        na, nb = Net(e, args.start), Net(nets_b[name], args.final)
        if sorted(na.conns) != sorted(nb.conns):
            fault(f"held net {name}: connections differ")
            continue
        if sorted(na.attrs) != sorted(nb.attrs):
            fault(f"held net {name}: attributes differ")
            continue
        sa, _ = wire_shapes(na, tech, ndr_a, via_a, args.start)
        sb, _ = wire_shapes(nb, tech, ndr_b, via_b, args.final)
        if collections.Counter(sa) != collections.Counter(sb):
            moved = collections.Counter(sb) - collections.Counter(sa)
            gone = collections.Counter(sa) - collections.Counter(sb)
            fault(f"held net {name}: wiring differs ({sum(gone.values())} shapes of the start missing, "
                  f"{sum(moved.values())} added, first {next(iter(moved or gone))})")
        else:
            same_shapes += 1
    for name in nets_b:
        if name not in nets_a and name not in touched:
            fault(f"net {name} added but not among the touched nets")
    # Touched nets
    report = []
    for name in sorted(touched):
        if name in nets_a:
            na = Net(nets_a[name], args.start)
            sa, _ = wire_shapes(na, tech, ndr_a, via_a, args.start)
            kept_a = shape_layers(sa, via_a) - set(fix)
            if kept_a:
                fault(f"touched net {name} had wire on {' '.join(sorted(kept_a))} in the start, kept layers that its new wiring changes")
        if name not in nets_b:
            if name in nets_a:
                report.append(f"{name} removed")
                continue
            fault(f"touched net {name} is in neither DEF")
            continue
        nb = Net(nets_b[name], args.final)
        shapes, length = wire_shapes(nb, tech, ndr_b, via_b, args.final)
        off = shape_layers(shapes, via_b) - set(fix)
        if off:
            fault(f"touched net {name} has wire on {' '.join(sorted(off))}, outside the fix's layers {args.layers}")
        if len(nb.conns) > 1 and not shapes:
            fault(f"touched net {name} has no wiring")
        cuts = collections.Counter(s[1] for s in shapes if s[0] == "V")
        parts = [f"{layer} {length[layer] / 1000:.3f}" for layer in tech.layers if length.get(layer)]
        report.append(f"{name} ({len(nb.conns)} pins): " + (", ".join(parts) if parts else "no wire") + " um"
                      + ("; vias " + ", ".join(f"{v} {n}" for v, n in sorted(cuts.items())) if cuts else ""))
    for line in report:
        print(f"eis: metal_eco: touched net {line}")
    for line in notes:
        print(f"metal_eco: note: {line}")
    if faults:
        for f in faults[:25]:
            print(f"metal_eco: FAIL {f}")
        raise EcoError(f"{len(faults)} differences from {args.start} outside the touched nets "
                       f"(held nets compared: {held})")
    print(f"eis: metal_eco: compare PASS: {held} held nets ({same_text} written alike, {same_shapes} with the same shapes, {len(notes)} supply entries), every cell, pin and supply net, and the fill on "
          f"{' '.join(kept)} equal to {args.start}; {len(touched)} touched nets on {args.layers}")


# FILL RULES

def cmd_fill_rules(args, tech):
    fix, _ = tech.split(args.layers)
    with open(args.rules) as fh:
        rules = json.load(fh)
    layers = {k: v for k, v in rules["layers"].items() if v.get("name", k) in fix}
    rules["layers"] = layers
    with open(args.out, "w") as fh:
        json.dump(rules, fh, indent=1)
    print(f"metal_eco: fill rules of {' '.join(sorted(layers)) or 'no layer'} written to {args.out}")


def main(argv):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--lef", required=True, help="the technology LEF")
    ap.add_argument("--layers", default="M1-M3", help="the fix's routing layers, LOW-HIGH")
    sub = ap.add_subparsers(dest="cmd", required=True)
    p = sub.add_parser("hold")
    p.add_argument("patched")
    p.add_argument("touched")
    p.add_argument("out")
    p = sub.add_parser("splice")
    p.add_argument("patched")
    p.add_argument("routed")
    p.add_argument("touched")
    p.add_argument("out")
    p = sub.add_parser("compare")
    p.add_argument("start")
    p.add_argument("final")
    p.add_argument("touched")
    p = sub.add_parser("fill-rules")
    p.add_argument("rules")
    p.add_argument("out")
    args = ap.parse_args(argv)
    try:
        tech = Tech(args.lef)
        {"hold": cmd_hold, "splice": cmd_splice, "compare": cmd_compare, "fill-rules": cmd_fill_rules}[args.cmd](args, tech)
    except EcoError as e:
        print(f"metal_eco: ERROR: {e}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as e:
        print(f"metal_eco: ERROR: {type(e).__name__}: {e}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
