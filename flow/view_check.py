#!/usr/bin/env python3
"""View check: the block's Liberty views against the flat final layout, port by port.

  prepare  writes the wrapper netlist (the block as one cell, every port wired through) from the
           hand-off netlist's port list, and from a hand-off SDC the SDC of the flat side and that of
           the wrapper
  compare  compares the port slacks of two runs of flow/view_check.tcl by port group:
           --rule view: a view against the flat layout, both with the same SDC; every timed port
           within its own tolerance (below), clock ports listed but not compared (their slack is that
           of the block's inner paths, which a view leaves out); with --joint-off-flat,
           --joint-off-view and --joint-on-view the hand-off view may also read lower by the model
           writer's measured share of joint switching beyond the flat timer's (below)
           --rule sdc: the flat layout with the hand-off SDC against the committed one; every input
           within the tolerance, and no output's slack above the committed one's (nor a clock port's,
           whose slack is the worst of the block's paths, output paths among them)
  summary  the verdict line of every comparison of every corner and mode

Both sides of a view comparison read the same SDC (port delays as numbers from the clock ports, driving
cells and loads as committed), so that a difference of setup slack at an input is a difference of the
view's setup time there, and one at an output a difference of its clock-to-output delay (hold likewise).

The tolerance of the view rule, port by port and check by check (setup, hold), from what a view cannot
carry:

  tol = rounding + E + |dD_data| + S_data * |dS_data| + |dD_clock| + S_clock * |dS_clock|

- rounding (make's VIEW_ROUNDING_PS): the view's tables hold two-decimal numbers, and what the terms
  below leave out; this is all where the view carries everything.
- E: the timer interpolates linearly between the index points of the view's tables. At the wrapper's
  slews and load x, between index points x0 and x1, the error is at most (x - x0)(x1 - x)/2 times the
  second derivative, estimated from the change of slope to the neighbouring segments (interpolation),
  summed over the axes of the port's arcs.
- A Liberty pin holds its net as one capacitance. The SDC's driving cell outside the block then drives
  the whole wire as a lump, where on the flat layout the wire's resistance shields its far end, so that
  the driving cell's delay and output slew differ. dD and dS are those differences (wrapper less flat)
  of the driving cell at the path's input port (data) and at its clock port (clock, for the launch or
  capture clock), read from both sides' worst path of the port (flow/view_check.tcl), computed by the
  timer from the port net's extracted resistance and capacitance on the flat side and from the view's
  pin capacitance in the wrapper. A different slew at a pin moves every arc that is indexed by it: S is
  the largest slope of the view's own tables at that port along that pin's slew, over the index
  segments between the two sides' slews. At an output the outside load sits at the far end of the port
  net on both sides (the view's tables are indexed by it), so dD_data and dS_data are 0 there.
The timer counts the inputs of a gate that carry one signal as switching together (its joint-input
treatment, on by default), which can switch that gate sooner than one input alone and so lowers hold
slack. The model writer applies it on some paths more than the flat timing of the same layout does
(on release 1.2's layout, the APB address inputs' hold paths into the shadow registers' write
multiplexers), so the hand-off view may read lower there: on the safe side, and by the timer's own
doing. The check carries this as a measured term, in two comparisons of each corner and mode:

- The joint-off view (written in the same session with the treatment off, not handed off) against the
  flat layout timed with it off: every port within its tolerance, either way, with no allowance. This
  shows that the view carries everything else.
- The hand-off view against the flat layout as timed (treatment on): every port within its tolerance,
  and below the flat by at most X more, the model writer's joint share beyond the flat timer's, port
  by port and check by check:

    X = max(0, (s_view_j0 - s_view_j1) - (s_flat_j0 - s_flat_j1))

  s_view_j0 and s_view_j1 are the slacks in the wrapper with the views of the timer's own files, with
  the treatment off and on (the raw views, completed alike, never the hand-off file, so that a changed
  arc of the hand-off view is not excused); s_flat_j0 and s_flat_j1 the flat layout's. A port where
  any of the four is untimed gets no allowance. Above the flat, the view gets the tolerance alone.
  This measured share replaces the earlier allowance of the largest cell delay at the three inputs
  that pass through the block (apb_psel, apb_penable, apb_pwrite), which rested on an inferred cause:
  their measured X is under 0.01 ps on release 1.2's layout.

The resets' bounds that ignore clock latency (set_max_delay -ignore_clock_latency from a port) cannot be
carried at all: the view folds the block's clock latency into its arcs. Both sides leave them out
(prepare) and time the reset inputs as clocked inputs.
"""

import argparse
import math
import os
import re
import sys

# Port groups, by the interface: a port falls in the first group whose pattern matches.
GROUPS = [
    ("axi_in", r"m_axi_(arready|rid\[\d+\]|rdata\[\d+\]|rresp\[\d+\]|rlast|rvalid)"),
    ("axi_out", r"m_axi_(araddr|arlen|arsize|arburst|arid|arcache|arprot)\[\d+\]|m_axi_(arvalid|rready)"),
    ("isp_in", r"s_isp_(tdata\[\d+\]|tvalid|tlast|tuser)"),
    ("isp_out", r"s_isp_tready"),
    ("enc_in", r"m_enc_tready"),
    ("enc_out", r"m_enc_(tdata\[\d+\]|tvalid|tlast|tuser)"),
    ("apb_in", r"apb_(paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\])"),
    ("apb_out", r"apb_(prdata\[\d+\]|pready|pslverr|irq)"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("scan_en", r"scan_en"),
    ("resets", r"core_rst_n|apb_presetn"),
    ("clocks", r"core_clk|apb_pclk"),
]

# SDC lines that name objects inside the block, which the wrapper has not: the derates of the SRAM
# macros' library cells. The design-wide 5% derates stay: the views' delay arcs (clock to output,
# input to output) are nominal and take them at the wrapper as the flat layout's cells do, while the
# views' setup and hold checks already hold the block's derated paths (checks are not derated).
INNER = re.compile(r"get_lib_cells|get_pins|get_cells|get_nets")
# Bounds from an input port that ignore clock latency (the asynchronous resets): a view folds the
# block's clock latency into the input's setup arc, so that such a bound at the wrapper would count
# from the block's pin instead of from the register. Both sides of the check leave them out and time
# those inputs as clocked inputs.
UNCARRIED = re.compile(r"^\s*set_max_delay\b.*-ignore_clock_latency.*-from\s+\[get_ports\b")


class CheckError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise CheckError(f"port {port} is in no port group")


def netlist_ports(netlist, top):
    """[(direction, range or '', name)] of the module top's port declarations."""
    text = open(netlist).read()
    m = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not m:
        raise CheckError(f"{netlist}: no module {top}")
    ports = []
    for decl in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", m.group(1), re.M):
        ports.append((decl.group(1), (decl.group(2) or "").strip(), decl.group(3)))
    if not ports:
        raise CheckError(f"{netlist}: module {top} declares no port")
    return ports


def prepare(netlist, top, wrapper_top, out_v, sdc, out_flat, out_wrapper):
    ports = [p for p in netlist_ports(netlist, top) if p[2] not in ("VDD", "VSS")]
    lines = [f"// Wrapper of the view check: {top} as one library cell, every port wired through"
             f" (generated by flow/view_check.py from {netlist}).",
             f"module {wrapper_top} ({', '.join(p[2] for p in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {top} u_block (" + ", ".join(f".{p[2]}({p[2]})" for p in ports) + ");")
    lines.append("endmodule")
    with open(out_v, "w") as fh:
        fh.write("\n".join(lines) + "\n")
    source = open(sdc).read().split("\n")
    for out, side, drop in ((out_flat, "flat layout", (UNCARRIED,)), (out_wrapper, "wrapper", (UNCARRIED, INNER))):
        kept = [f"# SDC of the view check's {side} (generated by flow/view_check.py from {sdc}): the same, less the"
                " lines marked 'left out'.", ""]
        dropped = 0
        for line in source:
            if not line.lstrip().startswith("#") and any(p.search(line) for p in drop):
                kept.append("# (left out) " + line)
                dropped += 1
                continue
            kept.append(line)
        if not dropped:
            raise CheckError(f"{sdc}: no line left out for the {side}: the bounds of the reset inputs are missing")
        with open(out, "w") as fh:
            fh.write("\n".join(kept).rstrip("\n") + "\n")
        print(f"view_check: {out}: {dropped} lines of {sdc} left out")
    print(f"view_check: wrapper {out_v} ({len(ports)} ports)")


def read_slacks(path):
    """{port: (direction, setup, hold)}; inf where nothing is timed."""
    if not os.path.isfile(path):
        raise CheckError(f"no port slacks {path}")
    found = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 4:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            port, direction, setup, hold = words
            try:
                values = [math.inf if v.upper() == "INF" else float(v) for v in (setup, hold)]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            found[port] = (direction, *values)
    if not found:
        raise CheckError(f"{path}: no port")
    return found


OUTPUT_GROUPS = {name for name, _ in GROUPS if name.endswith("_out")}
CHECKS = ("setup", "hold")


def read_paths(path):
    """{(port, check): {"data": (pin, slew, delay) or None, "clock": (pin, slew, delay) or None,
    "stage": largest cell delay or None, "load": an output's load or None}} from flow/view_check.tcl's
    file of worst paths."""
    if not os.path.isfile(path):
        raise CheckError(f"no worst paths {path}")
    found = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 6 or words[1] not in CHECKS or words[2] not in ("data", "clock", "stage", "load"):
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            port, check, kind, pin, slew, delay = words
            entry = found.setdefault((port, check), {"data": None, "clock": None, "stage": None, "load": None})
            try:
                if kind in ("stage", "load"):
                    entry[kind] = None if delay == "-" else float(delay)
                else:
                    if entry[kind] is not None:
                        raise CheckError(f"{path}:{number}: a second {kind} port on the path of {port} {check}")
                    entry[kind] = (pin, float(slew), float(delay))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
    if not found:
        raise CheckError(f"{path}: no path")
    return found


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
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
    raise CheckError("a Liberty group is not closed")


def read_view(path):
    """The view's arcs as (pin, related pin, timing_type, [(axes, indexes, rows)]), axes naming each
    table's variables; a table without a template ('scalar') has no axis."""
    if not os.path.isfile(path):
        raise CheckError(f"no view {path}")
    text = open(path).read()
    templates = {}
    for m in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[m.end():group_end(text, m.end() - 1)]
        axes = [v for _, v in sorted(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))]
        indexes = [[float(x) for x in v.split(",")] for _, v in sorted(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body))]
        if len(axes) != len(indexes):
            raise CheckError(f"{path}: template {m.group(1)} has {len(axes)} variables and {len(indexes)} indexes")
        templates[m.group(1)] = (axes, indexes)
    arcs = []
    for m in re.finditer(r'\bpin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', text):
        body = text[m.end():group_end(text, m.end() - 1)]
        for g in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[g.end():group_end(body, g.end() - 1)]
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            tables = []
            for tab in re.finditer(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)", group):
                rows = [[float(x) for x in r.split(",")] for r in re.findall(r'"([^"]*)"', tab.group(3))]
                if tab.group(2) == "scalar":
                    tables.append(([], [], rows))
                    continue
                if tab.group(2) not in templates:
                    raise CheckError(f"{path}: pin {m.group(1)}: no template {tab.group(2)}")
                axes, indexes = templates[tab.group(2)]
                if len(indexes) == 2 and (len(rows) != len(indexes[0]) or any(len(r) != len(indexes[1]) for r in rows)):
                    raise CheckError(f"{path}: pin {m.group(1)}: a table of {tab.group(2)} does not fit its indexes")
                tables.append((axes, indexes, rows))
            arcs.append((m.group(1), related.group(1) if related else None, kind.group(1) if kind else None, tables))
    if not arcs:
        raise CheckError(f"{path}: no timing arc")
    return arcs


def segments(index, lo, hi):
    """Indices j of the segments [index[j], index[j+1]] that the interval [lo, hi] meets (beyond the
    ends the timer extends the end segments)."""
    found = [j for j in range(len(index) - 1) if index[j] <= hi and index[j + 1] >= lo]
    if lo < index[0]:
        found.append(0)
    if hi > index[-1]:
        found.append(len(index) - 2)
    return sorted(set(found))


def slope(tables, axis, lo, hi):
    """Largest slope, ps per ps, of the tables along the named axis over the segments between lo and hi,
    in every row of the other axis."""
    best = 0.0
    for axes, indexes, rows in tables:
        if axis not in axes or len(indexes[axes.index(axis)]) < 2:
            continue
        k = axes.index(axis)
        index = indexes[k]
        for j in segments(index, lo, hi):
            step = index[j + 1] - index[j]
            if len(axes) == 1:
                pairs = [(rows[0][j], rows[0][j + 1])]
            elif k == 0:
                pairs = [(rows[j][i], rows[j + 1][i]) for i in range(len(rows[j]))]
            else:
                pairs = [(row[j], row[j + 1]) for row in rows]
            for a, b in pairs:
                best = max(best, abs(b - a) / step)
    return best


def interpolation(tables, axis, x):
    """Largest error, ps, of the timer's linear interpolation at x along the named axis: (x - x0)(x1 - x)/2
    times the second derivative, estimated from the change of slope between the segment of x and its
    neighbours, in every row of the other axis (0 at an index point or beyond the ends)."""
    worst = 0.0
    for axes, indexes, rows in tables:
        if axis not in axes or len(indexes[axes.index(axis)]) < 3:
            continue
        k = axes.index(axis)
        index = indexes[k]
        j = next((i for i in range(len(index) - 1) if index[i] <= x <= index[i + 1]), None)
        if j is None:
            continue
        if len(axes) == 1:
            lines = [rows[0]]
        elif k == 0:
            lines = [[rows[i][c] for i in range(len(rows))] for c in range(len(rows[0]))]
        else:
            lines = rows
        span = (x - index[j]) * (index[j + 1] - x) / 2
        for line in lines:
            slopes = [(line[i + 1] - line[i]) / (index[i + 1] - index[i]) for i in range(len(index) - 1)]
            second = 0.0
            for n in (j - 1, j + 1):
                if 0 <= n < len(slopes):
                    lo, hi = min(n, j), max(n, j)
                    second = max(second, abs(slopes[hi] - slopes[lo]) / ((index[hi + 1] - index[lo]) / 2))
            worst = max(worst, span * second)
    return worst


CHECK_AXES = {"data": "constrained_pin_transition", "clock": "related_pin_transition"}
LOAD_AXIS = "total_output_net_capacitance"
DELAY_AXIS = "input_net_transition"


def port_tolerance(port, direction, check, flat_path, view_path, arcs, clocks, rounding):
    """(tolerance, terms): the tolerance either way and the terms of the formula, for one port and check."""
    terms = {"dD_data": 0.0, "S_data": 0.0, "dS_data": 0.0, "dD_clock": 0.0, "S_clock": 0.0, "dS_clock": 0.0,
             "E": 0.0}
    if direction == "input" and (flat_path["data"] is None or view_path["data"] is None):
        raise CheckError(f"{port} {check}: a worst path from the input without its driving cell's line"
                         f" ({flat_path['data']} against {view_path['data']})")
    for kind in ("data", "clock"):
        f, v = flat_path[kind], view_path[kind]
        if direction == "output" and kind == "data":
            if f is not None or v is not None:
                if f is None or v is None or f[0] != v[0]:
                    raise CheckError(f"{port} {check}: the worst paths start at different inputs ({f} against {v})")
                # An input-to-output path: the input's driving cell sees its port net as at an input.
            else:
                continue
        if f is None and v is None:
            continue
        if f is None or v is None or f[0] != v[0]:
            raise CheckError(f"{port} {check}: the {kind} port of the worst path differs between the sides"
                             f" ({f} against {v})")
        lo, hi = sorted((f[1], v[1]))
        terms[f"dD_{kind}"] = abs(v[2] - f[2])
        terms[f"dS_{kind}"] = hi - lo
        if direction == "input":
            tables = [t for pin, rel, _, tabs in arcs if pin == port and rel in clocks for t in tabs]
            axis = CHECK_AXES[kind]
            if kind == "data":
                through = [t for pin, rel, kind_, tabs in arcs if rel == port and kind_ == "combinational" for t in tabs]
                s = max(slope(tables, axis, lo, hi), slope(through, DELAY_AXIS, lo, hi))
                e = max(interpolation(tables, axis, v[1]), interpolation(through, DELAY_AXIS, v[1]))
            else:
                s = slope(tables, axis, lo, hi)
                e = interpolation(tables, axis, v[1])
        else:
            # An output's arcs from the path's clock or input, indexed by that pin's slew and the load.
            tables = [t for pin, rel, _, tabs in arcs if pin == port and rel == f[0] for t in tabs]
            s = slope(tables, DELAY_AXIS, lo, hi)
            e = interpolation(tables, DELAY_AXIS, v[1])
            if view_path["load"] is not None:
                e += interpolation(tables, LOAD_AXIS, view_path["load"])
        terms[f"S_{kind}"] = s
        terms["E"] += e
    tolerance = (rounding + terms["E"] + terms["dD_data"] + terms["S_data"] * terms["dS_data"]
                 + terms["dD_clock"] + terms["S_clock"] * terms["dS_clock"])
    return tolerance, terms


def joint_share(port, check, flat, share):
    """(X, f0, v0, v1): the model writer's share of joint switching beyond the flat timer's at one port and
    check, X = max(0, (v0 - v1) - (f0 - f1)), with the slacks it is taken from; X is 0 where any of them
    is untimed or no share files are given."""
    if share is None:
        return 0.0, math.nan, math.nan, math.nan
    k = 1 if check == "setup" else 2
    f1 = flat[port][k]
    f0, v0, v1 = (share[name][port][k] for name in ("flat_j0", "view_j0", "view_j1"))
    if any(math.isinf(x) for x in (f1, f0, v0, v1)):
        return 0.0, f0, v0, v1
    return max(0.0, (v0 - v1) - (f0 - f1)), f0, v0, v1


def compare_view(flat_path, model_path, flat_paths, model_paths, view, rounding, label, out, ports_out,
                 share_paths=None):
    """The view rule: each timed port and check within its own tolerance (port_tolerance), and, where
    share_paths names the slack files of the joint-off flat side and of the wrapper with the raw views
    (flat_j0, view_j0, view_j1), below the flat by at most the measured joint share more (joint_share).
    Writes the table by port group (out) and the table by port (ports_out); True if it passes."""
    flat = read_slacks(flat_path)
    other = read_slacks(model_path)
    if set(flat) != set(other):
        only_flat = sorted(set(flat) - set(other))
        only_other = sorted(set(other) - set(flat))
        raise CheckError(f"{label}: the ports differ: only in {flat_path} {only_flat[:5]}, only in {model_path} {only_other[:5]}")
    share = None
    if share_paths is not None:
        share = {name: read_slacks(path) for name, path in share_paths.items()}
        for name, path in share_paths.items():
            if set(share[name]) != set(flat):
                raise CheckError(f"{label}: the ports of {path} differ from those of {flat_path}")
    fpaths = read_paths(flat_paths)
    vpaths = read_paths(model_paths)
    arcs = read_view(view)
    clocks = {"core_clk", "apb_pclk"}
    misses = []
    rows = {}
    port_lines = [f"# {label}: by port and check, ps: slack of the flat layout and with the view, their"
                  " difference, the tolerance either way, the further allowance below (the measured joint"
                  " share X, 0 without share files), the terms of the tolerance, and the slacks that X is"
                  " taken from: flat layout with joint inputs off, wrapper with the raw views off and on"
                  " (nan without share files; flow/view_check.py)",
                  "# port check flat view diff tol allowance E dD_data S_data dS_data dD_clock S_clock dS_clock"
                  " flat_j0 view_j0 view_j1"]
    for port in sorted(flat):
        fdir, fs, fh_ = flat[port]
        odir, os_, oh = other[port]
        if fdir != odir:
            misses.append(f"{port}: direction {fdir} against {odir}")
        group = group_of(port)
        for check, f, o in (("setup", fs, os_), ("hold", fh_, oh)):
            row = rows.setdefault((group, check), {"ports": 0, "timed": 0, "worst": None, "tol": None, "margin": None})
            row["ports"] += 1
            if group == "clocks":
                row["listed"] = True
                continue
            if math.isinf(f) and math.isinf(o):
                continue
            if math.isinf(f) != math.isinf(o):
                misses.append(f"{port} {check}: timed on one side only ({f} against {o})")
                continue
            for side, paths in (("flat", fpaths), ("view", vpaths)):
                if (port, check) not in paths:
                    raise CheckError(f"{label}: no worst path of {port} {check} on the {side} side")
            tol, terms = port_tolerance(port, fdir, check, fpaths[(port, check)], vpaths[(port, check)],
                                        arcs, clocks, rounding)
            allowance, f0, v0, v1 = joint_share(port, check, flat, share)
            row["timed"] += 1
            diff = o - f
            margin = (tol + allowance + diff) if diff < 0 else (tol - diff)
            if row["worst"] is None or abs(diff) > abs(row["worst"][0]):
                row["worst"] = (diff, port, f, o)
            if row["tol"] is None or tol + allowance > row["tol"][0]:
                row["tol"] = (tol + allowance, port)
            if row["margin"] is None or margin < row["margin"][0]:
                row["margin"] = (margin, port, tol, allowance)
            port_lines.append(f"{port} {check} {f:.3f} {o:.3f} {diff:+.3f} {tol:.3f} {allowance:.3f} "
                              + " ".join(f"{terms[k]:.3f}" for k in ("E", "dD_data", "S_data", "dS_data", "dD_clock",
                                                                    "S_clock", "dS_clock"))
                              + f" {f0:.3f} {v0:.3f} {v1:.3f}")
            if margin < 0:
                bound = f"-{tol + allowance:.2f} to +{tol:.2f}" if allowance >= 0.005 else f"{tol:.2f}"
                misses.append(f"{port} {check}: {o:.2f} ps against {f:.2f} ps ({diff:+.2f} ps, tolerance {bound} ps)")
    allowed = ("; below by the measured joint share X more ('tol' +X)" if share is not None
               else "; no allowance")
    head = (f"# {label}: slack with the view less slack of the flat layout, by port group, ps; each port within its"
            f" own tolerance ({rounding} ps of rounding and the driving cells' change at the lumped port nets;"
            f" flow/view_check.py){allowed}; the largest in the group and the port with the least margin")
    lines = [head,
             f"{'group':<9} {'check':<6} {'ports':>5} {'timed':>5} {'largest':>8} {'port':<18} {'tol max':>8}"
             f" {'margin':>7} {'tol':>6}  port (least margin)"]
    largest = 0.0
    order = [g for g, _ in GROUPS]
    for (group, check), row in sorted(rows.items(), key=lambda kv: (order.index(kv[0][0]), kv[0][1] != "setup")):
        if row.get("listed"):
            lines.append(f"{group:<9} {check:<6} {row['ports']:>5} {'-':>5} {'-':>8} {'-':<18} {'-':>8} {'-':>7} {'-':>6}"
                         "  not compared: the block's inner paths")
            continue
        if row["worst"] is None:
            lines.append(f"{group:<9} {check:<6} {row['ports']:>5} {0:>5} {'-':>8} {'-':<18} {'-':>8} {'-':>7} {'-':>6}"
                         "  none timed on either side")
            continue
        diff, port, _, _ = row["worst"]
        largest = max(largest, abs(diff))
        margin, mport, mtol, mallow = row["margin"]
        tol_text = f"{mtol:.2f}" + (f"+{mallow:.2f}" if mallow >= 0.005 else "")
        lines.append(f"{group:<9} {check:<6} {row['ports']:>5} {row['timed']:>5} {diff:>+8.2f} {port:<18}"
                     f" {row['tol'][0]:>8.2f} {margin:>7.2f} {tol_text:>6}  {mport}")
    verdict = "PASS" if not misses else "FAIL"
    lines.append(f"# {verdict} {label}: largest difference {largest:.2f} ps, {len(misses)} beyond the tolerance")
    lines += [f"# miss: {m}" for m in misses[:50]]
    if len(misses) > 50:
        lines.append(f"# ... and {len(misses) - 50} more")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as fh:
        fh.write(text)
    with open(ports_out, "w") as fh:
        fh.write("\n".join(port_lines) + "\n")
    print(text, end="")
    return not misses


def compare(flat_path, model_path, tolerance, rule, label, out):
    """Writes the table of the sdc rule's comparison; True if it passes. 'flat' is the reference side,
    'other' the hand-off SDC."""
    flat = read_slacks(flat_path)
    other = read_slacks(model_path)
    if set(flat) != set(other):
        only_flat = sorted(set(flat) - set(other))
        only_other = sorted(set(other) - set(flat))
        raise CheckError(f"{label}: the ports differ: only in {flat_path} {only_flat[:5]}, only in {model_path} {only_other[:5]}")
    misses = []
    rows = {}
    for port in sorted(flat):
        fdir, fs, fh_ = flat[port]
        odir, os_, oh = other[port]
        if fdir != odir:
            misses.append(f"{port}: direction {fdir} against {odir}")
        group = group_of(port)
        for check, f, o in (("setup", fs, os_), ("hold", fh_, oh)):
            row = rows.setdefault((group, check), {"ports": 0, "timed": 0, "worst": None})
            row["ports"] += 1
            if rule == "view" and group == "clocks":
                row["listed"] = True
                continue
            if math.isinf(f) and math.isinf(o):
                continue
            if math.isinf(f) != math.isinf(o):
                misses.append(f"{port} {check}: timed on one side only ({f} against {o})")
                continue
            row["timed"] += 1
            diff = o - f
            if row["worst"] is None or abs(diff) > abs(row["worst"]):
                row.update(worst=diff, port=port, flat=f, other=o)
            if rule == "sdc" and (group in OUTPUT_GROUPS or group == "clocks"):
                bad = diff > tolerance
            else:
                bad = abs(diff) > tolerance
            if bad:
                misses.append(f"{port} {check}: {o:.2f} ps against {f:.2f} ps ({diff:+.2f} ps)")
    if rule == "view":
        head = (f"# {label}: slack with the view less slack of the flat layout, by port group, ps; tolerance"
                f" {tolerance} ps either way")
        names = ("flat", "view")
    else:
        head = (f"# {label}: slack with the hand-off SDC less slack with the committed SDC, flat layout, ps;"
                f" tolerance {tolerance} ps either way, at outputs and clocks {tolerance} ps upward only")
        names = ("committed", "hand-off")
    lines = [head,
             f"{'group':<9} {'check':<6} {'ports':>5} {'timed':>5} {'largest':>8} {names[0]:>9} {names[1]:>9}  port"]
    largest = 0.0
    lowered = 0.0
    order = [g for g, _ in GROUPS]
    for (group, check), row in sorted(rows.items(), key=lambda kv: (order.index(kv[0][0]), kv[0][1] != "setup")):
        if row.get("listed"):
            lines.append(f"{group:<9} {check:<6} {row['ports']:>5} {'-':>5} {'-':>8} {'-':>9} {'-':>9}"
                         "  not compared: the block's inner paths")
            continue
        if row["worst"] is None:
            lines.append(f"{group:<9} {check:<6} {row['ports']:>5} {0:>5} {'-':>8} {'-':>9} {'-':>9}  none timed on either side")
            continue
        if rule == "sdc" and (group in OUTPUT_GROUPS or group == "clocks"):
            lowered = max(lowered, -row["worst"])
        else:
            largest = max(largest, abs(row["worst"]))
        lines.append(f"{group:<9} {check:<6} {row['ports']:>5} {row['timed']:>5} {row['worst']:>+8.2f}"
                     f" {row['flat']:>9.2f} {row['other']:>9.2f}  {row['port']}")
    verdict = "PASS" if not misses else "FAIL"
    if rule == "view":
        lines.append(f"# {verdict} {label}: largest difference {largest:.2f} ps, {len(misses)} beyond the tolerance")
    else:
        lines.append(f"# {verdict} {label}: largest difference {largest:.2f} ps at the inputs; outputs up to"
                     f" {lowered:.2f} ps lower; {len(misses)} beyond the tolerance")
    lines += [f"# miss: {m}" for m in misses[:50]]
    if len(misses) > 50:
        lines.append(f"# ... and {len(misses) - 50} more")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as fh:
        fh.write(text)
    print(text, end="")
    return not misses


def summary(folder, runs, out):
    """The verdict line of each comparison, from the tables that compare wrote."""
    lines = ["# View check by corner and mode (generated by flow/view_check.py from the tables beside it)"]
    for run in runs:
        for name in ("sdc", "view_j0", "view"):
            path = os.path.join(folder, run, f"{name}.txt")
            if not os.path.isfile(path):
                raise CheckError(f"no table {path}")
            verdict = [line for line in open(path).read().splitlines() if re.match(r"^# (PASS|FAIL) ", line)]
            if len(verdict) != 1:
                raise CheckError(f"{path}: no verdict line")
            lines.append(verdict[0][2:])
    with open(out, "w") as fh:
        fh.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = ap.add_subparsers(dest="what", required=True)
    p = sub.add_parser("prepare")
    p.add_argument("--netlist", required=True)
    p.add_argument("--top", default="eis_top")
    p.add_argument("--wrapper-top", default="eis_view_wrapper")
    p.add_argument("--out-v", required=True)
    p.add_argument("--sdc", required=True)
    p.add_argument("--out-flat-sdc", required=True)
    p.add_argument("--out-wrapper-sdc", required=True)
    c = sub.add_parser("compare")
    c.add_argument("--rule", required=True, choices=("view", "sdc"))
    c.add_argument("--flat", required=True, help="the reference side's port slacks")
    c.add_argument("--model", required=True, help="the other side's port slacks")
    c.add_argument("--tolerance", type=float, help="ps (rule sdc)")
    c.add_argument("--rounding", type=float, help="ps, the tolerance's part where the view carries everything (rule view)")
    c.add_argument("--flat-paths", help="the flat side's worst paths by port (rule view)")
    c.add_argument("--model-paths", help="the wrapper's worst paths by port (rule view)")
    c.add_argument("--view", help="the Liberty view under check (rule view)")
    c.add_argument("--ports-out", help="the table by port (rule view)")
    c.add_argument("--joint-off-flat", help="port slacks of the flat layout with joint inputs off (rule view, hand-off)")
    c.add_argument("--joint-off-view", help="port slacks with the raw view written with joint inputs off (rule view, hand-off)")
    c.add_argument("--joint-on-view", help="port slacks with the raw view written with joint inputs on (rule view, hand-off)")
    c.add_argument("--label", required=True)
    c.add_argument("--out", required=True)
    m = sub.add_parser("summary")
    m.add_argument("--dir", required=True)
    m.add_argument("--runs", required=True)
    m.add_argument("--out", required=True)
    args = ap.parse_args()
    try:
        if args.what == "prepare":
            prepare(args.netlist, args.top, args.wrapper_top, args.out_v, args.sdc, args.out_flat_sdc,
                    args.out_wrapper_sdc)
            return 0
        if args.what == "summary":
            summary(args.dir, args.runs.split(), args.out)
            return 0
        if args.rule == "view":
            for name in ("rounding", "flat_paths", "model_paths", "view", "ports_out"):
                if getattr(args, name) is None:
                    raise CheckError(f"rule view needs --{name.replace('_', '-')}")
            given = [args.joint_off_flat, args.joint_off_view, args.joint_on_view]
            if any(given) and not all(given):
                raise CheckError("the joint share needs --joint-off-flat, --joint-off-view and --joint-on-view")
            share = (dict(zip(("flat_j0", "view_j0", "view_j1"), given)) if all(given) else None)
            return 0 if compare_view(args.flat, args.model, args.flat_paths, args.model_paths, args.view,
                                     args.rounding, args.label, args.out, args.ports_out, share) else 1
        if args.tolerance is None:
            raise CheckError("rule sdc needs --tolerance")
        return 0 if compare(args.flat, args.model, args.tolerance, args.rule, args.label, args.out) else 1
    except (CheckError, OSError, ValueError) as err:
        print(f"view_check: FAIL: {err}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
