#!/usr/bin/env python3
"""Clock and macro path report"""

import argparse
import json
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
LEAD_MIN_PS = 30.0
LEAD_MAX_PS = 50.0
CORNERS = ("SS", "TT", "FF")

# SINK GROUPS

# The register groups need only be non-empty, while each macro group has a fixed pin count.
FLOP_GROUPS = ("gated_flops", "free_flops")
CORE_GROUPS = {"gated_flops": None, "free_flops": None, "fakeram_256x64": 16, "fakeram_256x128": 1, "fakeram7_256x32": 1}
OTHER_CLOCKS = {"apb_pclk": {"free_flops": None}}
# Optional groups
OPTIONAL_GROUPS = {"apb_pclk": ("gated_flops",)}

# MACRO PATH GROUPS
PATH_GROUPS = {
    "window_banks": (8, ("read", "input")),
    "source_cache": (8, ("read", "input")),
    "block_queue": (1, ("input",)),
    "vector_table": (1, ("input",)),
}
# Clock gate enables
GATE_GROUPS = {"register_gates": ("enable",), "macro_gates": ("enable",)}
# Checks by corner
PATH_CHECKS = (("SS", "setup"), ("FF", "hold"), ("SS", "hold"))
SLACK_MIN_PS = 0.0
# Sign-off levels
LEVEL_FILES = ("signoff/eis.toml", "signoff/eis_1250.toml")


class ReportError(Exception):
    pass


def read_levels():
    """SDC and period by level"""
    levels = {}
    for name in LEVEL_FILES:
        path = os.path.join(ROOT, name)
        level = os.path.splitext(os.path.basename(name))[0]
        try:
            with open(path, "rb") as fh:
                config = tomllib.load(fh)
        except (OSError, tomllib.TOMLDecodeError) as err:
            raise ReportError(f"level {level}: cannot read {name}: {err}")
        funcs = [m for m in config.get("mode", []) if m.get("name") == "func"]
        if len(funcs) != 1 or not isinstance(funcs[0].get("sdc"), list) or len(funcs[0]["sdc"]) != 1:
            raise ReportError(f"level {level}: {name} has no func mode with one SDC")
        design = config.get("design")
        try:
            with open(os.path.join(ROOT, design)) as fh:
                clocks = json.load(fh)["clocks"]
            periods = [c["period_ns"] for c in clocks if c.get("port") == "core_clk"]
        except (OSError, TypeError, KeyError, ValueError) as err:
            raise ReportError(f"level {level}: cannot read the design file {design} of {name}: {err}")
        if len(periods) != 1:
            raise ReportError(f"level {level}: the design file {design} gives no period of core_clk")
        levels[level] = (funcs[0]["sdc"][0], float(periods[0]) * 1000.0)
    return levels


def read_arrivals(path, corner):
    """Arrivals by clock and group"""
    if not os.path.isfile(path):
        raise ReportError(f"{corner}: no arrivals file {path}")
    found = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 6:
                raise ReportError(f"{path}:{number}: unparsed line: {text}")
            file_corner, clock, group, pin, early, late = words
            if file_corner != corner:
                raise ReportError(f"{path}:{number}: corner {file_corner} in the file of corner {corner}")
            try:
                early_ps = float(early)
                late_ps = float(late)
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line: {text}")
            if late_ps < early_ps:
                raise ReportError(f"{path}:{number}: late arrival {late_ps} before early {early_ps}")
            found.setdefault(clock, {}).setdefault(group, []).append((pin, early_ps, late_ps))
    if not found:
        raise ReportError(f"{corner}: {path} holds no arrival")
    return found


# Insertion is held to the largest late arrival. Skew and lead use the mid point of a pin's early
# and late arrival, so that the derates cancel.
def stats(entries):
    mids = [(e + l) / 2.0 for _, e, l in entries]
    return {
        "count": len(entries),
        "insertion": max(l for _, _, l in entries),
        "mid_min": min(mids),
        "mid_max": max(mids),
        "mid_mean": sum(mids) / len(mids),
        "skew": max(mids) - min(mids),
    }


def flops(groups):
    """All register sinks"""
    return [entry for group in FLOP_GROUPS for entry in groups.get(group, [])]


def check_groups(corner, clock, groups, expected, misses):
    for group, count in expected.items():
        if group not in groups:
            raise ReportError(f"{corner}: {clock} has no sink of group {group}")
        if count is not None and len(groups[group]) != count:
            raise ReportError(f"{corner}: {clock} reaches {len(groups[group])} clock pins of {group}, expected {count}")
    for group in groups:
        if group not in expected and group not in OPTIONAL_GROUPS.get(clock, ()):
            raise ReportError(f"{corner}: {clock} reaches sinks of an unknown group {group}")


def read_paths(path, corner, levels):
    """Path file pins and rows"""
    if not os.path.isfile(path):
        raise ReportError(f"{corner}: no paths file {path}")
    pins = {}
    rows = {}
    seen = []
    level = None
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            where = f"{path}:{number}"
            if len(words) >= 2 and words[1] == "level":
                if words[0] != corner:
                    raise ReportError(f"{where}: corner {words[0]} in the file of corner {corner}")
                try:
                    if len(words) != 5:
                        raise ValueError
                    period = float(words[3])
                except ValueError:
                    raise ReportError(f"{where}: unparsed line: {text}")
                level, sdc = words[2], words[4]
                if level not in levels:
                    raise ReportError(f"{where}: a section of level {level}, which is none of {', '.join(levels)}")
                if level in seen:
                    raise ReportError(f"{where}: a second section of level {level}")
                want_sdc, want_period = levels[level]
                if sdc != want_sdc:
                    raise ReportError(f"{where}: level {level} timed with {sdc}, not its {want_sdc}")
                if abs(period - want_period) > 0.001:
                    raise ReportError(f"{where}: level {level} timed at a core_clk period of {period:g} ps, not its {want_period:g} ps")
                seen.append(level)
                continue
            kinds = {**{g: k for g, (_, k) in PATH_GROUPS.items()}, **GATE_GROUPS}
            if len(words) < 3 or words[1] not in kinds:
                raise ReportError(f"{where}: unparsed line: {text}")
            if words[0] != corner:
                raise ReportError(f"{where}: corner {words[0]} in the file of corner {corner}")
            group, kind = words[1], words[2]
            if kind == "pin":
                if len(words) != 4 or group not in PATH_GROUPS:
                    raise ReportError(f"{where}: unparsed line: {text}")
                pins.setdefault(group, []).append(words[3])
                continue
            if len(words) != 11 or kind not in kinds[group] or words[3] not in ("setup", "hold"):
                raise ReportError(f"{where}: unparsed line: {text}")
            check = words[3]
            if (corner, check) not in PATH_CHECKS:
                raise ReportError(f"{where}: a {check} line in the file of corner {corner}, which reports no {check}")
            if level is None:
                raise ReportError(f"{where}: a path line before the first level's section: {text}")
            try:
                ends, others = int(words[4]), int(words[5])
                figures = [None if w == "-" else float(w) for w in words[6:9]]
            except ValueError:
                raise ReportError(f"{where}: unparsed line: {text}")
            slack, gain, skew = figures
            if ends < 0 or others < 0 or others > ends or (ends > 0) != (slack is not None) or \
                    (ends == 0 and words[9:] != ["-", "-"]) or (gain is None) != (skew is None):
                raise ReportError(f"{where}: unparsed line: {text}")
            if (level, group, kind, check) in rows:
                raise ReportError(f"{where}: a second line for {group} {kind} {check} at level {level}")
            rows[(level, group, kind, check)] = {"ends": ends, "others": others, "slack": slack, "gain": gain,
                                                 "skew": skew, "start": words[9], "end": words[10]}
    for level, (sdc, period) in levels.items():
        if level not in seen:
            raise ReportError(f"{corner}: {path} has no section of level {level} ({period:g} ps, {sdc})")
    return pins, rows


def ps_text(value, width):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.1f}"


def path_report(path_files, arrivals, lines, misses):
    """Macro path rows"""
    levels = read_levels()
    lines.append("# One-cycle paths at the SRAM macros (flow/lib/macro_paths.tcl, macro_paths::write), worst slack by group, ps,")
    lines.append("# at each sign-off level, timed with its functional constraints:")
    for level, (sdc, period) in levels.items():
        lines.append(f"#   level {level}: core_clk {period:g} ps ({sdc})")
    lines.append("# read: macro clock pin to capture register (window banks through the aligner into the SAD")
    lines.append("# columns, source cache through the 2 x 2 select into the interpolator); input: register to the")
    lines.append("# macros' address, data and enable pins. ends: path ends; clk_gain: the part of the slack that the")
    lines.append("# clock arrivals give as timed (capture less launch for setup, launch less capture for hold);")
    lines.append("# skew: capture less launch clock pin's mid arrival (positive helps setup, negative hold);")
    lines.append(f"# lead: as above, of the group's clock pins at the row's corner. limit: slack >= {SLACK_MIN_PS:.0f} at every level.")
    lines.append(f"{'group':12} {'path':5} {'corner':6} {'check':5} {'level':8} {'period':>6} {'ends':>5} {'slack':>7} {'clk_gain':>8} {'skew':>6} {'lead':>6}  worst path")
    parsed = {}
    for corner in sorted({c for c, _ in PATH_CHECKS}):
        if corner not in path_files:
            raise ReportError(f"no paths file given for corner {corner}")
        parsed[corner] = read_paths(path_files[corner], corner, levels)
    leads = {}
    for corner, (pins, rows) in parsed.items():
        core = arrivals[corner]["core_clk"]
        by_pin = {pin: (e, l) for group in CORE_GROUPS if group not in FLOP_GROUPS for pin, e, l in core[group]}
        reg_mean = stats(flops(core))["mid_mean"]
        for group, (count, kinds) in PATH_GROUPS.items():
            found = pins.get(group, [])
            if len(found) != count:
                raise ReportError(f"{corner}: {path_files[corner]} names {len(found)} clock pins of {group}, expected {count}")
            missing = [p for p in found if p not in by_pin]
            if missing:
                raise ReportError(f"{corner}: clock pin {missing[0]} of {group} is no macro sink of core_clk in the arrivals")
            s = stats([(p,) + by_pin[p] for p in found])
            leads[(corner, group)] = reg_mean - s["mid_mean"]
    for group, (count, kinds) in PATH_GROUPS.items():
        for kind in kinds:
            for corner, check in PATH_CHECKS:
                rows = parsed[corner][1]
                for level, (sdc, period) in levels.items():
                    if (level, group, kind, check) not in rows:
                        raise ReportError(f"{corner}: {path_files[corner]} has no line for {group} {kind} {check} at level {level}")
                    r = rows[(level, group, kind, check)]
                    name = f"{group} {kind} {check} at {corner}"
                    at = f"at level {level} ({period:g} ps)"
                    worst = "-" if r["ends"] == 0 else f"{r['start']} -> {r['end']}"
                    lines.append(f"{group:12} {kind:5} {corner:6} {check:5} {level:8} {period:6g} {r['ends']:5d} {ps_text(r['slack'], 7)} "
                                 f"{ps_text(r['gain'], 8)} {ps_text(r['skew'], 6)} {leads[(corner, group)]:6.1f}  {worst}")
                    if r["ends"] == 0:
                        misses.append(f"{name}: no path found {at}")
                        continue
                    if r["slack"] < SLACK_MIN_PS:
                        misses.append(f"{name}: slack {r['slack']:.1f} ps below {SLACK_MIN_PS:.0f} {at} ({worst})")
                    if r["others"]:
                        where = "at no capture register of the group" if kind == "read" else "at no register"
                        misses.append(f"{name}: {r['others']} of {r['ends']} path ends {'end' if kind == 'read' else 'start'} {where}, {at}")
    lines.append("# The clock gates' enables (ENA pins, the gate's clock-gating check against its CLK pin), worst slack by class of")
    lines.append("# gates: register gates and macro gates; clk_gain and skew as above, the capture pin being the gate's CLK pin")
    lines.append("# (- where the worst enable starts at a port).")
    for group, kinds in GATE_GROUPS.items():
        for kind in kinds:
            for corner, check in PATH_CHECKS:
                rows = parsed[corner][1]
                for level, (sdc, period) in levels.items():
                    if (level, group, kind, check) not in rows:
                        raise ReportError(f"{corner}: {path_files[corner]} has no line for {group} {kind} {check} at level {level}")
                    r = rows[(level, group, kind, check)]
                    name = f"{group} {kind} {check} at {corner}"
                    at = f"at level {level} ({period:g} ps)"
                    worst = "-" if r["ends"] == 0 else f"{r['start']} -> {r['end']}"
                    lines.append(f"{group:14} {kind:6} {corner:6} {check:5} {level:8} {period:6g} {r['ends']:5d} {ps_text(r['slack'], 7)} "
                                 f"{ps_text(r['gain'], 8)} {ps_text(r['skew'], 6)}  {worst}")
                    if r["ends"] == 0:
                        misses.append(f"{name}: no path found {at}")
                        continue
                    if r["slack"] < SLACK_MIN_PS:
                        misses.append(f"{name}: slack {r['slack']:.1f} ps below {SLACK_MIN_PS:.0f} {at} ({worst})")
                    if r["others"]:
                        lines.append(f"#   {name} {at}: {r['others']} of {r['ends']} enables start at a port (timed against its budget)")


def report(files, lead_corner, path_files):
    lines = []
    misses = []
    lines.append("# Revelstoke-EIS clock report (generated by flow/clock_report.py), ps.")
    lines.append("# insertion: largest late arrival (derated); skew: largest less smallest mid arrival;")
    lines.append("# lead: registers' mean mid arrival less the group's mean mid arrival. flops: gated_flops and free_flops")
    lines.append("# together (registers behind a register clock gate, and on the ungated tree).")
    lines.append(f"# limits: insertion <= {INSERTION_LIMIT_PS:.0f}, skew over all core_clk sinks <= {SKEW_LIMIT_PS:.0f}, "
                 f"SRAM lead {LEAD_MIN_PS:.0f} to {LEAD_MAX_PS:.0f} at {lead_corner}")
    lines.append("# These figures hold at every sign-off level: the levels' functional constraints differ only in")
    lines.append("# core_clk's period and in the bounds of the crossings and resets, and neither moves a clock")
    lines.append("# arrival; they are timed once, with the layout's functional constraints, and checked once.")
    lines.append(f"{'corner':6} {'clock':8} {'group':16} {'pins':>6} {'insertion':>9} {'mid_min':>8} {'mid_mean':>8} {'mid_max':>8} {'skew':>6} {'lead':>6}")
    arrivals = {}
    for corner in CORNERS:
        if corner not in files:
            raise ReportError(f"no arrivals file given for corner {corner}")
        data = read_arrivals(files[corner], corner)
        arrivals[corner] = data
        if "core_clk" not in data:
            raise ReportError(f"{corner}: no core_clk sinks")
        core = data["core_clk"]
        check_groups(corner, "core_clk", core, CORE_GROUPS, misses)
        reg = stats(flops(core))
        lines.append(f"{corner:6} {'core_clk':8} {'flops':16} {reg['count']:6d} {reg['insertion']:9.1f} {reg['mid_min']:8.1f} "
                     f"{reg['mid_mean']:8.1f} {reg['mid_max']:8.1f} {reg['skew']:6.1f}")
        for group in CORE_GROUPS:
            s = stats(core[group])
            lead = reg["mid_mean"] - s["mid_mean"]
            lead_text = "" if group in FLOP_GROUPS else f"{lead:6.1f}"
            lines.append(f"{corner:6} {'core_clk':8} {group:16} {s['count']:6d} {s['insertion']:9.1f} {s['mid_min']:8.1f} "
                         f"{s['mid_mean']:8.1f} {s['mid_max']:8.1f} {s['skew']:6.1f} {lead_text:>6}")
            if s["insertion"] > INSERTION_LIMIT_PS:
                misses.append(f"{corner} core_clk {group}: insertion {s['insertion']:.1f} ps over {INSERTION_LIMIT_PS:.0f}")
            if group not in FLOP_GROUPS and corner == lead_corner and not (LEAD_MIN_PS <= lead <= LEAD_MAX_PS):
                misses.append(f"{corner} core_clk {group}: lead {lead:.1f} ps outside {LEAD_MIN_PS:.0f} to {LEAD_MAX_PS:.0f}")
        everything = [entry for group in CORE_GROUPS for entry in core[group]]
        s = stats(everything)
        lines.append(f"{corner:6} {'core_clk':8} {'all':16} {s['count']:6d} {s['insertion']:9.1f} {s['mid_min']:8.1f} "
                     f"{s['mid_mean']:8.1f} {s['mid_max']:8.1f} {s['skew']:6.1f}")
        gated, free = stats(core["gated_flops"]), stats(core["free_flops"])
        lines.append(f"{corner:6} core_clk gated less free flops' mean mid arrival {gated['mid_mean'] - free['mid_mean']:.1f} ps")
        if s["skew"] > SKEW_LIMIT_PS:
            misses.append(f"{corner} core_clk: skew over all sinks {s['skew']:.1f} ps over {SKEW_LIMIT_PS:.0f}")
        for clock, expected in OTHER_CLOCKS.items():
            if clock not in data:
                raise ReportError(f"{corner}: no {clock} sinks")
            check_groups(corner, clock, data[clock], expected, misses)
            s = stats([entry for group in data[clock] for entry in data[clock][group]])
            lines.append(f"{corner:6} {clock:8} {'all':16} {s['count']:6d} {s['insertion']:9.1f} {s['mid_min']:8.1f} "
                         f"{s['mid_mean']:8.1f} {s['mid_max']:8.1f} {s['skew']:6.1f}")
            if s["insertion"] > INSERTION_LIMIT_PS:
                misses.append(f"{corner} {clock}: insertion {s['insertion']:.1f} ps over {INSERTION_LIMIT_PS:.0f}")
            if s["skew"] > SKEW_LIMIT_PS:
                misses.append(f"{corner} {clock}: skew {s['skew']:.1f} ps over {SKEW_LIMIT_PS:.0f}")
        unknown = set(data) - {"core_clk"} - set(OTHER_CLOCKS)
        if unknown:
            raise ReportError(f"{corner}: sinks of unknown clocks {sorted(unknown)}")
    path_report(path_files, arrivals, lines, misses)
    if misses:
        lines.append("# FAIL")
        lines.extend(f"# miss: {m}" for m in misses)
    else:
        lines.append("# PASS: every figure within its limit")
    return lines, misses


def corner_files(items):
    files = {}
    for item in items:
        if "=" not in item:
            raise ReportError(f"argument {item} is not CORNER=FILE")
        corner, path = item.split("=", 1)
        if corner not in CORNERS:
            raise ReportError(f"unknown corner {corner} in {item}")
        files[corner] = path
    return files


def run_cases(table):
    """Bad-input cases"""
    import contextlib
    import io
    import re
    import shlex
    if not os.path.isfile(table):
        print(f"clock_report: no case table {table}")
        return 1
    passed = failed = 0
    with open(table) as fh:
        for number, line in enumerate(fh, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                print(f"clock_report: {table}:{number}: 3 fields wanted, {len(words)} found")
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
            print(f"clock_report case {name}: {said}")
            if not ok:
                print(text[-2000:])
            passed += ok
            failed += not ok
    if passed + failed == 0:
        print(f"clock_report: no case in {table}")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="CORNER=FILE of the arrivals for each of SS, TT and FF")
    parser.add_argument("--paths", action="append", default=[], metavar="CORNER=FILE",
                        help="the macro paths of SS and of FF, each with a section a level (flow/clock_arrivals.tcl, EIS_PATHS)")
    parser.add_argument("--lead-corner", default="SS", choices=CORNERS)
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--cases", help="a table of cases (tests/cases/clock_report/cases.tsv), each run as it says")
    args = parser.parse_args(argv)
    if args.cases:
        return run_cases(args.cases)
    try:
        files = corner_files(args.files)
        path_files = corner_files(args.paths)
        lines, misses = report(files, args.lead_corner, path_files)
    except ReportError as err:
        print(f"clock_report: FAIL: {err}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as fh:
            fh.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
