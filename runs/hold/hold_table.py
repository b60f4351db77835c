#!/usr/bin/env python3
"""Hold-buffer table from the trace"""
import argparse
import os
import statistics
import sys

MARGIN = 6.0  # ps, ECO hold margin
CLASSES = ["scan", "data", "macro", "enable", "port", "other"]
CLASS_NAMES = {
    "scan": "scan input (SI of a scan flop)",
    "data": "data input (D of a flop)",
    "macro": "macro input (a pin of an SRAM macro)",
    "enable": "clock gate enable (ENA of a clock gate)",
    "port": "output port",
    "other": "other (a logic cell's input; its worst path's end gives the branch)",
}
KINDS = ["gated", "free", "macro", "apb", "trunk", "port", "none", "other"]
END_FIELDS = 16
LINK_FIELDS = 9


class TableError(Exception):
    pass


def slack(text, where):
    if text == "inf":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: slack '{text}' is no number")


def parse(path):
    """Trace dump as dicts"""
    if not os.path.isfile(path):
        raise TableError(f"no dump {path}")
    meta, buffers, ends, links, branches, counts = {}, {}, {}, [], {}, {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip() or line.startswith("#"):
                continue
            w = line.split("\t")
            key = w[0]
            if key == "meta" and len(w) == 3:
                meta[w[1]] = w[2]
            elif key == "buffer" and len(w) == 5:
                name, master, driver, served = w[1:]
                if name in buffers:
                    raise TableError(f"{where}: buffer {name} listed twice")
                if driver == "-":
                    raise TableError(f"{where}: buffer {name} cannot be traced: no pin drives its chain")
                if served == "-":
                    raise TableError(f"{where}: buffer {name} cannot be traced: its chain reaches no end pin")
                buffers[name] = (master, driver, served.split(","))
            elif key == "end" and len(w) == END_FIELDS:
                (pin, cls, cap, cap_kind, launch, launch_kind, start, endpoint, ep_class,
                 out_ff, out_tt, out_ss, in_est, in_ext, in_ext_ss) = w[1:]
                if cls not in CLASSES:
                    raise TableError(f"{where}: end {pin} has no known class ({cls})")
                for k in (cap_kind, launch_kind):
                    if k not in KINDS:
                        raise TableError(f"{where}: end {pin} has no known branch kind ({k})")
                ends[pin] = dict(cls=cls, cap=cap, cap_kind=cap_kind, launch=launch, launch_kind=launch_kind,
                                 start=start, endpoint=endpoint, ep_class=ep_class,
                                 out_ff=slack(out_ff, where), out_tt=slack(out_tt, where),
                                 out_ss=slack(out_ss, where), in_est=slack(in_est, where),
                                 in_ext=slack(in_ext, where), in_ext_ss=slack(in_ext_ss, where))
            elif key == "link" and len(w) == LINK_FIELDS:
                chain, index, src, dst, src_b, dst_b, src_k, dst_k = w[1:]
                if not (chain.isdigit() and index.isdigit()):
                    raise TableError(f"{where}: unparsed line: {line}")
                links.append(dict(chain=int(chain), index=int(index), src=src, dst=dst,
                                  src_b=src_b, dst_b=dst_b, src_k=src_k, dst_k=dst_k))
            elif key == "branch" and len(w) == 5:
                try:
                    branches[w[1]] = (w[2], int(w[3]), float(w[4]))
                except ValueError:
                    raise TableError(f"{where}: unparsed line: {line}")
            elif key == "count" and len(w) == 3 and w[2].isdigit():
                counts[w[1]] = int(w[2])
            else:
                raise TableError(f"{where}: unparsed line: {line}")
    for k in ("build", "layout", "chains", "rc_after", "scenes", "constraints"):
        if k not in meta:
            raise TableError(f"{path}: no meta line '{k}'")
    for what, have in (("buffers", len(buffers)), ("ends", len(ends)), ("links", len(links))):
        if what not in counts:
            raise TableError(f"{path}: no count line for {what} (the dump is cut short)")
        if counts[what] != have:
            raise TableError(f"{path}: {have} {what} read, the dump counts {counts[what]}")
    for name, (master, driver, served) in buffers.items():
        for e in served:
            if e not in ends:
                raise TableError(f"buffer {name} cannot be traced: its end {e} has no end line")
    return meta, buffers, ends, links, branches


def key_slack(value):
    return float("inf") if value is None else value


def fmt(value):
    return "--" if value is None else f"{value:.1f}"


def rst_table(header, rows):
    """Simple reStructuredText table"""
    cols = list(zip(*([header] + rows))) if rows else [[h] for h in header]
    widths = [max(len(str(c)) for c in col) for col in cols]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for r in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())
    out.append(rule)
    return out


def pct(n, total):
    return f"{100.0 * n / total:.1f}" if total else "--"


def build_table(dump, run):
    meta, buffers, ends, links, branches = parse(dump)
    total = len(buffers)
    # Count each buffer once, at the end with the least FF slack before repair, because a buffer
    # chain can serve several ends.
    target = {}
    for name, (master, driver, served) in buffers.items():
        target[name] = min(sorted(served), key=lambda e: key_slack(ends[e]["out_ff"]))
    by_end = {}
    for name, e in target.items():
        by_end.setdefault(e, []).append(name)
    mean = {b: v[2] for b, v in branches.items()}
    rc = "extracted" if meta["rc_after"].startswith("extracted") else "estimated"

    L = []
    L.append(f".. generated by runs/hold/hold_table.py from {dump}, the dump of flow/hold_trace.tcl on "
             f"{meta['layout']} (build {meta['build']}), run {run}; do not edit.")
    L.append("")
    title = "Hold buffers traced to their ends"
    L += [title, "=" * len(title), ""]
    L.append(f"Layout ``{meta['layout']}`` of build ``{meta['build']}``; scan chains "
             f"``{meta['chains']}``; run ``{run}`` (``make hold-table``). Timing: {meta['constraints']}; "
             f"scenes {meta['scenes']}. Hold slack is that of the worst hold path through the end pin, "
             "10 ps hold uncertainty included. *Before repair*: the hold buffers removed from a copy of "
             "the layout in memory, parasitics estimated from the placement. *After*: the layout as it "
             f"is, parasitics {meta['rc_after']} (and, for comparison, estimated from the placement as "
             "before repair).")
    L.append("")
    L.append("Each hold buffer is counted once, at the end it was inserted for: of the end pins that its "
             "chain of hold buffers serves (the first pins that are not a hold buffer's input), the one "
             "with the least slack at FF before repair. Capture branch: the register clock gate, free "
             "buffer (``clk_free*``), macro gate or apb_pclk tree that clocks the end's flop or macro (a "
             "clock gate's enable: the trunk at its own clock pin; a logic cell's input: the end of its "
             "worst path); launch branch: that of the start of the worst hold path at FF before repair.")
    L.append("")
    masters = {}
    for m, _, _ in buffers.values():
        masters[m] = masters.get(m, 0) + 1
    wns = {k: meta.get(f"hold_wns_{k}_all_scenes", "--") for k in ("out_est", "in_est", "in_ext")}
    L += rst_table(["figure", "value"], [
        ["hold buffers", total],
        ["by cell", ", ".join(f"{m} {n}" for m, n in sorted(masters.items(), key=lambda x: -x[1]))],
        ["end pins served", len(ends)],
        ["ends that some buffer was inserted for", len(by_end)],
        ["buffers whose chain serves more than one end", sum(1 for v in buffers.values() if len(v[2]) > 1)],
        ["worst hold slack, all scenes, before repair (estimated), ps", wns["out_est"]],
        [f"worst hold slack, all scenes, after (estimated / {rc}), ps", f"{wns['in_est']} / {wns['in_ext']}"],
    ])
    L.append("")

    # By end class
    sec = "Buffers by end pin class"
    L += [sec, "-" * len(sec), ""]
    rows = []
    for c in CLASSES:
        bs = [b for b, e in target.items() if ends[e]["cls"] == c]
        es = [e for e in by_end if ends[e]["cls"] == c]
        rows.append([CLASS_NAMES[c], len(bs), pct(len(bs), total), len(es),
                     f"{len(bs) / len(es):.2f}" if es else "--"])
    rows.append(["all", total, "100.0", len(by_end), f"{total / len(by_end):.2f}" if by_end else "--"])
    L += rst_table(["end pin class", "buffers", "%", "ends", "buffers an end"], rows)
    L.append("")
    others = {}
    for b, e in target.items():
        if ends[e]["cls"] == "other":
            k = ends[e]["ep_class"]
            others[k] = others.get(k, 0) + 1
    if others:
        L.append("The class *other*'s buffers by the class of the end of their worst path: " +
                 ", ".join(f"{k} {n}" for k, n in sorted(others.items(), key=lambda x: -x[1])) + ".")
        L.append("")

    # Launch and capture branch
    sec = "Launch branch against capture branch"
    L += [sec, "-" * len(sec), ""]
    same = diff = port = none = 0
    for b, e in target.items():
        d = ends[e]
        if d["launch_kind"] == "port":
            port += 1
        elif d["launch_kind"] == "none" or d["cap_kind"] == "none":
            none += 1
        elif d["launch"] == d["cap"]:
            same += 1
        else:
            diff += 1
    L += rst_table(["launch and capture", "buffers", "%"], [
        ["the same branch", same, pct(same, total)],
        ["different branches", diff, pct(diff, total)],
        ["launched at an input port", port, pct(port, total)],
        ["no timed path or no branch", none, pct(none, total)],
    ])
    L.append("")
    rows = []
    for c in CLASSES:
        cnt = [0, 0, 0, 0]
        for b, e in target.items():
            d = ends[e]
            if d["cls"] != c:
                continue
            if d["launch_kind"] == "port":
                cnt[2] += 1
            elif d["launch_kind"] == "none" or d["cap_kind"] == "none":
                cnt[3] += 1
            elif d["launch"] == d["cap"]:
                cnt[0] += 1
            else:
                cnt[1] += 1
        if sum(cnt):
            rows.append([c] + cnt)
    L += rst_table(["end pin class", "same branch", "different branches", "input port", "none"], rows)
    L.append("")
    sec = "Buffers by pair of branch kinds"
    L += [sec, "-" * len(sec), ""]
    pairs = {}
    for b, e in target.items():
        d = ends[e]
        k = (d["launch_kind"], d["cap_kind"], d["launch"] == d["cap"])
        pairs[k] = pairs.get(k, 0) + 1
    rows = [[lk, ck, "yes" if s else "no", n, pct(n, total)]
            for (lk, ck, s), n in sorted(pairs.items(), key=lambda x: -x[1])]
    L += rst_table(["launch kind", "capture kind", "same branch", "buffers", "%"], rows)
    L.append("")
    L.append("Kinds: gated, a register clock gate on core_clk; free, a free buffer (``clk_free*``); macro, a "
             "macro clock gate; apb, apb_pclk's tree or a gate on it; trunk, core_clk's trunk (a clock gate's "
             "own clock pin); port, an input or output port.")
    L.append("")

    sec = "The ten branch pairs with the most buffers"
    L += [sec, "-" * len(sec), ""]
    bp = {}
    for b, e in target.items():
        d = ends[e]
        k = (d["launch"], d["cap"])
        bp[k] = bp.get(k, 0) + 1
    rows = []
    for (lb, cb), n in sorted(bp.items(), key=lambda x: (-x[1], x[0]))[:10]:
        ml, mc = mean.get(lb), mean.get(cb)
        gap = f"{mc - ml:+.1f}" if ml is not None and mc is not None else "--"
        rows.append([f"``{lb}``", f"``{cb}``", n, fmt(ml), fmt(mc), gap])
    L += rst_table(["launch branch", "capture branch", "buffers", "launch mean", "capture mean", "capture - launch"], rows)
    L.append("")
    L.append("Means: the mean mid arrival (between early and late) of the clock at the branch's sinks at FF, "
             f"buffers in, parasitics {rc}, ps. A capture branch later than the launch branch takes that "
             "much from every hold path between them.")
    L.append("")

    # Slack before repair
    sec = "Hold slack before repair by end pin class"
    L += [sec, "-" * len(sec), ""]
    rows = []
    for c in CLASSES:
        es = [e for e in by_end if ends[e]["cls"] == c]
        ff = [ends[e]["out_ff"] for e in es if ends[e]["out_ff"] is not None]
        other = [min(x for x in (ends[e]["out_tt"], ends[e]["out_ss"]) if x is not None)
                 for e in es if ends[e]["out_tt"] is not None or ends[e]["out_ss"] is not None]
        after = [ends[e]["in_ext"] for e in es if ends[e]["in_ext"] is not None]
        rows.append([c, len(es), fmt(min(ff)) if ff else "--", fmt(statistics.median(ff)) if ff else "--",
                     sum(1 for x in ff if x < 0), sum(1 for x in ff if x < MARGIN),
                     sum(1 for e in es if ends[e]["out_ff"] is None),
                     fmt(min(other)) if other else "--", fmt(min(after)) if after else "--",
                     fmt(statistics.median(after)) if after else "--"])
    L += rst_table(["class", "ends", "least FF", "median FF", "FF < 0", f"FF < {MARGIN:g}", "untimed",
                    "least TT/SS", "least after", "median after"], rows)
    L.append("")
    L.append("Ends that some buffer was inserted for; slacks in ps. Before repair at FF (estimated) but for "
             f"*least TT/SS* (the least of TT and SS before repair) and *after* (FF, {rc}, buffers in).")
    L.append("")
    above = [b for b, e in target.items()
             if all(x is None or x >= MARGIN for x in (ends[e]["out_ff"], ends[e]["out_tt"], ends[e]["out_ss"]))]
    est_bias = [ends[e]["in_ext"] - ends[e]["in_est"] for e in by_end
                if ends[e]["in_ext"] is not None and ends[e]["in_est"] is not None]
    bias = (f"{statistics.mean(est_bias):+.1f} ps on average (least {min(est_bias):+.1f}, largest "
            f"{max(est_bias):+.1f})") if est_bias else "-- (no end timed both ways)"
    L.append(f"Buffers whose end meets the {MARGIN:g} ps margin before repair at FF, TT and SS by this "
             f"estimate: {len(above)} of {total} ({pct(len(above), total)}%). With the buffers in, the "
             f"{rc} parasitics give the ends that buffers were inserted for a slack at FF that differs from "
             f"the placement estimate's by {bias}.")
    L.append("")
    gains = [(ends[e]["in_ext"] - ends[e]["out_ff"], len(by_end[e])) for e in by_end
             if ends[e]["in_ext"] is not None and ends[e]["out_ff"] is not None]
    if gains:
        L.append(f"Slack gained at FF per end (after, {rc}, less before): median "
                 f"{statistics.median(g for g, _ in gains):.1f} ps; ends with 1, 2 and 3 or more buffers: "
                 f"{sum(1 for _, n in gains if n == 1)}, {sum(1 for _, n in gains if n == 2)}, "
                 f"{sum(1 for _, n in gains if n >= 3)}.")
        L.append("")

    # Scan chains
    sec = "Scan chain links across branches"
    L += [sec, "-" * len(sec), ""]
    by_chain = {}
    cross_pairs = {}
    link_to = {}
    for l in links:
        c = by_chain.setdefault(l["chain"], [0, 0])
        c[0] += 1
        crossing = l["src_b"] != l["dst_b"]
        if crossing:
            c[1] += 1
            k = (l["src_k"], l["dst_k"])
            cross_pairs[k] = cross_pairs.get(k, 0) + 1
        link_to[l["dst"]] = l
    rows = [[k, v[0], v[1], pct(v[1], v[0])] for k, v in sorted(by_chain.items())]
    n_links = sum(v[0] for v in by_chain.values())
    n_cross = sum(v[1] for v in by_chain.values())
    rows.append(["all", n_links, n_cross, pct(n_cross, n_links)])
    L += rst_table(["chain", "links", "across branches", "%"], rows)
    L.append("")
    L.append("Links across branches by kinds (from, to): " +
             ", ".join(f"{a} to {b} {n}" for (a, b), n in sorted(cross_pairs.items(), key=lambda x: -x[1])) + ".")
    L.append("")
    on_cross = on_within = on_none = 0
    ends_cross = ends_within = 0
    scan_ends = [e for e in by_end if ends[e]["cls"] == "scan"]
    for e in scan_ends:
        inst = e.rsplit("/", 1)[0]
        l = link_to.get(inst)
        n = len(by_end[e])
        if l is None:
            on_none += n
        elif l["src_b"] != l["dst_b"]:
            on_cross += n
            ends_cross += 1
        else:
            on_within += n
            ends_within += 1
    n_within = n_links - n_cross
    L += rst_table(["scan inputs", "links", "links with a buffer", "buffers", "buffers a link"], [
        ["link across branches", n_cross, ends_cross, on_cross, f"{on_cross / n_cross:.2f}" if n_cross else "--"],
        ["link within one branch", n_within, ends_within, on_within, f"{on_within / n_within:.2f}" if n_within else "--"],
        ["no flop-to-flop link (chain head)", "--", "--", on_none, "--"],
    ])
    L.append("")

    # Cross-branch links
    sec = "Links across branches by the gap between the branches' mean arrivals"
    L += [sec, "-" * len(sec), ""]
    bins = [(-1e9, -5.0, "capture earlier by 5 ps or more"), (-5.0, 0.0, "capture earlier by under 5 ps"),
            (0.0, 5.0, "capture later by under 5 ps"), (5.0, 10.0, "capture later by 5 to 10 ps"),
            (10.0, 1e9, "capture later by 10 ps or more")]
    counts_bins = {b[2]: [0, 0, 0] for b in bins}
    unknown = 0
    for l in links:
        if l["src_b"] == l["dst_b"]:
            continue
        ms, md = mean.get(l["src_b"]), mean.get(l["dst_b"])
        if ms is None or md is None:
            unknown += 1
            continue
        gap = md - ms
        for lo, hi, name in bins:
            if lo <= gap < hi:
                counts_bins[name][0] += 1
                e = l["dst"] + "/SI"
                if e in by_end:
                    counts_bins[name][1] += 1
                    counts_bins[name][2] += len(by_end[e])
                break
    rows = [[name, v[0], v[1], v[2]] for (_, _, name), v in zip(bins, counts_bins.values())]
    L += rst_table(["capture branch mean less launch branch mean (FF)", "links", "links with a buffer", "buffers"], rows)
    L.append("")
    if unknown:
        L.append(f"Links between branches with no mean arrival: {unknown}.")
        L.append("")

    # Branches
    sec = "Branches"
    L += [sec, "-" * len(sec), ""]
    cap_n, launch_n = {}, {}
    for b, e in target.items():
        cap_n[ends[e]["cap"]] = cap_n.get(ends[e]["cap"], 0) + 1
        launch_n[ends[e]["launch"]] = launch_n.get(ends[e]["launch"], 0) + 1
    rows = [[f"``{name}``", kind, n, f"{m:.1f}", cap_n.get(name, 0), launch_n.get(name, 0)]
            for name, (kind, n, m) in sorted(branches.items(), key=lambda x: (x[1][0], x[0]))]
    L += rst_table(["branch", "kind", "sinks", "mean FF", "buffers captured", "buffers launched"], rows)
    L.append("")
    L.append("Sinks: the clock pins of the registers (and, for a macro gate, the SRAMs) that the branch "
             f"clocks; mean FF: their mean mid arrival at FF in ps (buffers in, parasitics {rc}).")
    L.append("")
    return "\n".join(L) + "\n"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", nargs="?", help="the dump of flow/hold_trace.tcl")
    parser.add_argument("--run", help="the run's name, for the table's first line")
    parser.add_argument("--out", help="write the table here (else to the standard output)")
    parser.add_argument("--cases", help="a table of cases (tests/cases/hold_table/cases.tsv), each run as it says")
    args = parser.parse_args(argv)
    if args.cases:
        return run_cases(args.cases)
    if not args.dump or not args.run:
        print("hold_table: FAIL: a dump and --run are needed", file=sys.stderr)
        return 1
    try:
        text = build_table(args.dump, args.run)
    except TableError as err:
        print(f"hold_table: FAIL: {err}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as fh:
            fh.write(text)
        print(f"hold_table: PASS: {args.out} written")
    else:
        sys.stdout.write(text)
        print("hold_table: PASS", file=sys.stderr)
    return 0


def run_cases(table):
    """Bad-input cases"""
    import contextlib
    import io
    import re
    import shlex
    if not os.path.isfile(table):
        print(f"hold_table: no case table {table}")
        return 1
    passed = failed = 0
    with open(table) as fh:
        for number, line in enumerate(fh, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                print(f"hold_table: {table}:{number}: 3 fields wanted, {len(words)} found")
                return 1
            name, arguments, expected = words
            out = io.StringIO()
            with contextlib.redirect_stdout(out), contextlib.redirect_stderr(out):
                code = main(shlex.split(arguments))
            text = out.getvalue()
            if expected == "PASS":
                ok = code == 0 and "hold_table: PASS" in text
                said = "passes as it must" if ok else f"NOT passed (exit {code}): {text.strip()[-200:]}"
            else:
                hit = [l for l in text.splitlines() if re.search(expected, l)]
                ok = code == 1 and bool(hit)
                said = f"fails as it must: {hit[0]}" if ok else f"did NOT fail with /{expected}/ (exit {code}): {text.strip()[-200:]}"
            print(f"{name}: {said}")
            if ok:
                passed += 1
            else:
                failed += 1
    print(f"hold-table cases: {passed} as listed, {failed} not")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
