#!/usr/bin/env python3
"""Clock tree arcs of views"""

import argparse
import re
import sys

CLOCKS = ("core_clk", "apb_pclk")
# The first table entry is at zero slew, because the session had no driving cell, so it is compared
# with the flat nominal latency.
TOLERANCE_PS = 0.5


class LibError(Exception):
    pass


def read_latencies(path, corner, mode):
    """Latencies by derate and group"""
    found = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 10:
                raise LibError(f"{path}:{number}: unparsed line: {text}")
            if (words[0], words[1]) != (corner, mode):
                raise LibError(f"{path}:{number}: {words[0]} {words[1]} in the file of {corner} {mode}")
            derate, clock, group = words[2:5]
            try:
                times = tuple(float(w) for w in words[6:10])
            except ValueError:
                raise LibError(f"{path}:{number}: unparsed line: {text}")
            found.setdefault(derate, {}).setdefault(clock, {}).setdefault(group, []).append(times)
    for derate in ("sdc", "none"):
        for clock in CLOCKS:
            if not found.get(derate, {}).get(clock):
                raise LibError(f"{path}: no latency of {clock} ({derate} derates)")
    return found


def group_end(text, start):
    depth = 0
    i = start
    while i < len(text):
        c = text[i]
        if c == "/" and text.startswith("/*", i):
            i = text.index("*/", i) + 2
            continue
        if c == '"':
            i = text.index('"', i + 1) + 1
            continue
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise LibError("a group is not closed")


def templates(text):
    """First index of each template"""
    found = {}
    for m in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[m.end():group_end(text, m.end() - 1)]
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        found[m.group(1)] = float(index.group(1).split(",")[0]) if index else None
    return found


def clock_pin(text, clock):
    """Clock pin group span"""
    m = re.search(r'\bpin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)\s*\{', text)
    if not m:
        raise LibError(f"the view has no pin {clock}")
    return m.end(), group_end(text, m.end() - 1)


def tree_arcs(body, tables):
    """Clock tree arcs, zero slew"""
    arcs = {}
    for m in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = body[m.end():group_end(body, m.end() - 1)]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        side = kind.group(1)[:3]
        values = []
        for table in ("cell_rise", "cell_fall"):
            t = re.search(table + r'\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"', group)
            if not t:
                raise LibError(f"the {kind.group(1)} arc has no {table} table")
            template, first = t.group(1), float(t.group(2).split(",")[0])
            if template != "scalar" and tables.get(template) not in (0.0,):
                raise LibError(f"the {kind.group(1)} arc's template {template} does not start at zero slew")
            values.append(first)
        if side in arcs:
            raise LibError(f"two {kind.group(1)} arcs")
        arcs[side] = tuple(values)
    return arcs


def flat_figures(latencies, clock):
    """Flat latencies and pin comment"""
    nominal = [t for times in latencies["none"][clock].values() for t in times]
    least = (min(t[0] for t in nominal), min(t[2] for t in nominal))
    largest = (max(t[1] for t in nominal), max(t[3] for t in nominal))
    lines = []
    for derate, words in (("none", "nominal (no derate)"), ("sdc", "with the SDC's derates")):
        for group in sorted(latencies[derate][clock], key=lambda g: (g != "flops", g)):
            times = latencies[derate][clock][group]
            mids = [(t[0] + t[1]) / 2 for t in times]
            name = "registers" if group == "flops" else group
            count = f"{len(times)} pin{'s' if len(times) != 1 else ''}"
            lines.append(f"{words}, {name} ({count}): rising edge {min(t[0] for t in times):.2f} early"
                         f" to {max(t[1] for t in times):.2f} late, mean of early and late {sum(mids) / len(mids):.2f};"
                         f" falling edge {min(t[2] for t in times):.2f} to {max(t[3] for t in times):.2f}")
    return least, largest, lines


def complete(text, latencies, corner, mode, source):
    tables = templates(text)
    notes = []
    # Insert from the end of the file, so that earlier offsets stay valid.
    spans = sorted(((clock,) + clock_pin(text, clock) for clock in CLOCKS), key=lambda s: -s[1])
    for clock, start, end in spans:
        body = text[start:end]
        arcs = tree_arcs(body, tables)
        least, largest, lines = flat_figures(latencies, clock)
        added = []
        for side, flat in (("min", least), ("max", largest)):
            if side not in arcs:
                added.append(side)
                continue
            for edge, view_ps, flat_ps in zip(("rise", "fall"), arcs[side], flat):
                if abs(view_ps - flat_ps) > TOLERANCE_PS:
                    raise LibError(f"{clock}: {side}_clock_tree_path {edge} {view_ps:.2f} ps at zero slew,"
                                   f" the flat layout's {flat_ps:.2f} ps (tolerance {TOLERANCE_PS} ps)")
        comment = [f"Insertion of {clock} at {corner}, mode {mode}, on {source} with no driving cell, ps"
                   f" (added by flow/view_lib.py):"]
        if added:
            comment.append(f"the timer wrote no {' and no '.join(s + '_clock_tree_path' for s in added)} arc:"
                           " added below as scalar arcs, from the flat layout's nominal latency.")
        else:
            comment.append("the timer's clock tree arcs below (nominal, least and largest over all sinks, by the slew"
                           f" at the pin) equal the flat layout's at zero slew within {TOLERANCE_PS} ps.")
        comment += lines
        block = "      /* " + "\n         ".join(comment) + " */\n"
        arcs_text = ""
        for side in added:
            rise, fall = least if side == "min" else largest
            arcs_text += ("      timing() {\n"
                          "        timing_sense : positive_unate;\n"
                          f"        timing_type : {side}_clock_tree_path;\n"
                          f'        cell_rise(scalar) {{ values("{rise:.2f}"); }}\n'
                          f'        cell_fall(scalar) {{ values("{fall:.2f}"); }}\n'
                          "      }\n")
        close = text.rindex("\n", start, text.rindex("}", start, end)) + 1
        text = text[:close] + arcs_text + text[close:]
        line_end = text.index("\n", start) + 1 if text[start] != "\n" else start + 1
        text = text[:line_end] + block + text[line_end:]
        notes.append(f"{clock}: {'added ' + ', '.join(added) if added else 'checked'}; nominal"
                     f" {least[0]:.2f} to {largest[0]:.2f} ps (rising edge)")
    return text, notes


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--lib", required=True, help="the view as write_timing_model wrote it")
    ap.add_argument("--latencies", required=True, help="flow/views.tcl's clock latencies of the same session")
    ap.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    ap.add_argument("--mode", required=True, choices=("func", "func1250", "shift"))
    ap.add_argument("--source", required=True, help="what the view was written from, for its comments")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    try:
        text = open(args.lib).read()
        latencies = read_latencies(args.latencies, args.corner, args.mode)
        m = re.search(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\n", text)
        if not m:
            raise LibError(f"{args.lib}: no library group")
        text, notes = complete(text, latencies, args.corner, args.mode, args.source)
        head = (f"  /* Timing view of eis_top, mode {args.mode}, corner {args.corner}: written by write_timing_model on"
                f" {args.source}\n     (flow/views.tcl), its clock tree arcs checked or completed by flow/view_lib.py;"
                " see the integration notes, section 'Hand-off views and constraints'. */\n")
        text = text[:m.end()] + head + text[m.end():]
    except (LibError, OSError, ValueError) as err:
        print(f"view_lib: FAIL: {args.lib}: {err}", file=sys.stderr)
        return 1
    with open(args.out, "w") as fh:
        fh.write(text)
    for note in notes:
        print(f"view_lib: {args.out}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
