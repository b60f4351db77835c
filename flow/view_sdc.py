#!/usr/bin/env python3
"""Hand-off SDC writer"""

import argparse
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
REF_SET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)\s+(.+?)\s*$")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "{*}$", "-reference_pin", "sdc.tcl", "clock_arrival")


class ResolveError(Exception):
    pass


def read_refs(path, corner, mode):
    """Reference pin arrivals"""
    refs = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 6:
                raise ResolveError(f"{path}:{number}: unparsed line: {text}")
            file_corner, file_mode, clock, pin, early, late = words
            if (file_corner, file_mode) != (corner, mode):
                raise ResolveError(f"{path}:{number}: {file_corner} {file_mode} in the file of {corner} {mode}")
            try:
                refs[clock] = (pin, float(early), float(late))
            except ValueError:
                raise ResolveError(f"{path}:{number}: unparsed line: {text}")
    if not refs:
        raise ResolveError(f"{path}: no reference pin")
    return refs


def resolve(sdc_path, refs, corner, mode):
    """Resolved SDC lines"""
    # A budget counted from the reference pin becomes a number at the clock port:
    #   input  -max D -> D + late     input  -min D -> D + early
    #   output -max D -> D - early    output -min D -> D - late
    # An output then gets no reconvergence credit from the block's tree, so its slack reads lower.
    out = []
    names = {}
    count = 0
    with open(sdc_path) as fh:
        lines = fh.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{sdc_path}:{number}"
        if text.startswith("#") or not text:
            out.append(line)
            continue
        if text == f"source {HELPER}":
            out.append(f"# (the committed SDC sources {HELPER} here; its budgets follow as numbers)")
            continue
        m = REF_SET.match(text)
        if m:
            name, clock = m.groups()
            if clock not in refs:
                raise ResolveError(f"{where}: no reference arrival of {clock} at {corner} in {mode}")
            pin, early, late = refs[clock]
            names[name] = clock
            out.append(f"# {name}: {clock}'s mean arrival at the registers, at {corner}: its rising edge reaches")
            out.append(f"# {pin} (the register nearest the mean) {early:.3f} ps early, {late:.3f} ps late")
            continue
        m = DELAY.match(text)
        if m:
            kind, name, side, value, rest = m.groups()
            if name not in names:
                raise ResolveError(f"{where}: ${name} is not set from at_mean_arrival: {text}")
            clock = names[name]
            _, early, late = refs[clock]
            budget = float(value)
            sides = [side] if side else ["-max", "-min"]
            for s in sides:
                if kind == "input":
                    delay, base = (budget + late, "late") if s == "-max" else (budget + early, "early")
                    sign = "+"
                else:
                    delay, base = (budget - early, "early") if s == "-max" else (budget - late, "late")
                    sign = "-"
                out.append(f"set_{kind}_delay -clock {clock} {s} {delay:.3f} {rest}"
                           f" ;# {value} {sign} {base} arrival")
            count += 1
            continue
        for word in HELPER_WORDS:
            if word in text:
                raise ResolveError(f"{where}: a line with the helper's {word} that this script does not resolve: {text}")
        out.append(line)
    if not names:
        raise ResolveError(f"{sdc_path}: no budget set from at_mean_arrival")
    if not count:
        raise ResolveError(f"{sdc_path}: no port delay resolved")
    return out, count


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--sdc", required=True, help="the committed SDC of the mode")
    ap.add_argument("--refs", required=True, help="flow/view_refs.tcl's reference arrivals")
    ap.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    ap.add_argument("--mode", required=True, choices=("func", "func1250", "shift"))
    ap.add_argument("--source", required=True, help="what the arrivals were read on, for the header")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    try:
        refs = read_refs(args.refs, args.corner, args.mode)
        lines, count = resolve(args.sdc, refs, args.corner, args.mode)
    except (ResolveError, OSError) as err:
        print(f"view_sdc: FAIL: {err}", file=sys.stderr)
        return 1
    head = [
        f"# Constraints of eis_top for hand-off, mode {args.mode}, corner {args.corner} (generated by flow/view_sdc.py",
        f"# from {args.sdc}). Each port budget is a number from the clock's edge at its port: the committed",
        f"# budget plus or minus the arrival, at {args.corner}, of the clock at the register nearest its registers'",
        "# mean arrival (flow/view_refs.tcl), read on",
        f"# {args.source}.",
        "# The rest is as committed.",
        "",
    ]
    with open(args.out, "w") as fh:
        fh.write("\n".join(head + lines) + "\n")
    print(f"view_sdc: {args.out}: {count} port delays of {args.mode} resolved at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
