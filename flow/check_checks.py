#!/usr/bin/env python3
"""Back-end checks on spoiled inputs"""

import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def run(cmd):
    proc = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True)
    return proc.returncode, proc.stdout + proc.stderr


def lines_of(path):
    with open(path) as fh:
        return fh.read().splitlines(keepends=True)


def write(path, lines):
    with open(path, "w") as fh:
        fh.writelines(lines)
    return path


def shift_one_register(lines, corner, ps):
    out = []
    done = False
    for line in lines:
        words = line.split()
        if not done and len(words) == 6 and words[0] == corner and words[2] in ("gated_flops", "free_flops"):
            words[4] = f"{float(words[4]) + ps:.3f}"
            words[5] = f"{float(words[5]) + ps:.3f}"
            line = " ".join(words) + "\n"
            done = True
        out.append(line)
    return out


def spoil_path(lines, group, kind, check, field, value):
    """Path file, one field changed"""
    out = []
    for line in lines:
        words = line.split()
        if len(words) == 11 and words[1:4] == [group, kind, check]:
            words[field] = value
            line = " ".join(words) + "\n"
        out.append(line)
    return out


def clock_cases(stage_dir, out):
    files = {c: os.path.join(stage_dir, f"arrivals_{c}.txt") for c in ("SS", "TT", "FF")}
    paths = {c: os.path.join(stage_dir, f"paths_{c}.txt") for c in ("SS", "FF")}
    for path in list(files.values()) + list(paths.values()):
        if not os.path.isfile(path):
            raise SystemExit(f"check_checks: missing {path}: run make clock-report first")
    ss, tt = lines_of(files["SS"]), lines_of(files["TT"])
    paths_ss, paths_ff = lines_of(paths["SS"]), lines_of(paths["FF"])
    report = ["python3", "flow/clock_report.py", "--paths", f"SS={paths['SS']}", "--paths", f"FF={paths['FF']}"]
    cases = []
    cases.append(("clock report, FF not given", report + [f"SS={files['SS']}", f"TT={files['TT']}"],
                  r"no arrivals file given for corner FF"))
    cases.append(("clock report, TT file missing", report + [f"SS={files['SS']}", f"TT={out}/absent.txt", f"FF={files['FF']}"],
                  r"no arrivals file"))
    bad = write(f"{out}/arrivals_SS_no_vec.txt", [l for l in ss if " fakeram7_256x32 " not in l])
    cases.append(("clock report, fakeram7_256x32 missing", report + [f"SS={bad}", f"TT={files['TT']}", f"FF={files['FF']}"],
                  r"no sink of group fakeram7_256x32"))
    bad = write(f"{out}/arrivals_SS_unparsed.txt", ss + ["SS core_clk flops u_x/CLK 12.0\n"])
    cases.append(("clock report, unparsed line", report + [f"SS={bad}", f"TT={files['TT']}", f"FF={files['FF']}"],
                  r"unparsed line"))
    bad = write(f"{out}/arrivals_SS_late.txt", shift_one_register(ss, "SS", 400.0))
    cases.append(("clock report, insertion over 350 ps", report + [f"SS={bad}", f"TT={files['TT']}", f"FF={files['FF']}"],
                  r"insertion .* over 350"))
    bad = write(f"{out}/arrivals_TT_skew.txt", shift_one_register(tt, "TT", 100.0))
    cases.append(("clock report, skew over 80 ps", report + [f"SS={files['SS']}", f"TT={bad}", f"FF={files['FF']}"],
                  r"skew over all sinks .* over 80"))
    arrivals = [f"SS={files['SS']}", f"TT={files['TT']}", f"FF={files['FF']}"]
    base = ["python3", "flow/clock_report.py"] + arrivals
    bad = write(f"{out}/paths_SS_negative.txt", spoil_path(paths_ss, "window_banks", "read", "setup", 6, "-3.000"))
    cases.append(("clock report, window bank read with negative setup slack",
                  base + ["--paths", f"SS={bad}", "--paths", f"FF={paths['FF']}"],
                  r"window_banks read setup at SS: slack -3\.0 ps below 0"))
    bad = write(f"{out}/paths_FF_nopath.txt", [" ".join(l.split()[:4] + ["0", "0"] + ["-"] * 5) + "\n"
                                               if l.split()[1:4] == ["source_cache", "read", "hold"] else l for l in paths_ff])
    cases.append(("clock report, no source cache read found at FF",
                  base + ["--paths", f"SS={paths['SS']}", "--paths", f"FF={bad}"],
                  r"source_cache read hold at FF: no path found"))
    bad = write(f"{out}/paths_SS_unparsed.txt", spoil_path(paths_ss, "vector_table", "input", "hold", 6, "fast"))
    cases.append(("clock report, unparsed path line",
                  base + ["--paths", f"SS={bad}", "--paths", f"FF={paths['FF']}"],
                  r"unparsed line: SS vector_table input hold"))
    cases.append(("clock report, no FF paths given", base + ["--paths", f"SS={paths['SS']}"],
                  r"no paths file given for corner FF"))
    return cases


def util_cases(def_path, out):
    if not os.path.isfile(def_path):
        raise SystemExit(f"check_checks: missing {def_path}")
    text = open(def_path).read()
    head, rest = text.split("\nCOMPONENTS ", 1)
    count_line, rest = rest.split("\n", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    entries = body.split(";\n")
    std = [i for i, e in enumerate(entries) if re.search(r"_ASAP7_75t_L\b", e) and not re.search(r"TAPCELL|FILLER|DECAP", e)]
    rng = random.Random(7)

    def rebuild(new_entries):
        return head + "\nCOMPONENTS " + count_line + "\n" + ";\n".join(new_entries) + "\nEND COMPONENTS" + tail

    report = ["python3", "flow/util_report.py"]
    cases = [("cell report, no DEF", report + [f"{out}/absent.def"], r"missing DEF")]

    e = list(entries)
    e[std[0]] = re.sub(r"(\S+)_ASAP7_75t_L\b", "NOSUCHCELLx1_ASAP7_75t_L", e[std[0]], count=1)
    cases.append(("cell report, unknown master", report + [write(f"{out}/unknown_master.def", [rebuild(e)])], r"is in no LEF"))

    e = list(entries)
    e[std[1]] = "    - " + e[std[1]].split()[1]
    cases.append(("cell report, unparsed component", report + [write(f"{out}/unparsed.def", [rebuild(e)])], r"unparsed component"))

    e = list(entries)
    for i in rng.sample(std, int(0.30 * len(std))):
        e[i] = re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", e[i], count=1)
    cases.append(("cell report, SLVT over 28%", report + [write(f"{out}/slvt.def", [rebuild(e)])], r"miss: SLVT cells .* limit 28%"))

    e = list(entries)
    for n, i in enumerate(rng.sample(std, int(0.20 * len(std)))):
        e[i] = re.sub(r"^(\s*- )(\S+) (\S+)", lambda m: f"{m.group(1)}hold{9000000 + n} BUFx12f_ASAP7_75t_L", e[i], count=1)
    cases.append(("cell report, hold buffers over 10%", report + [write(f"{out}/hold.def", [rebuild(e)])], r"miss: hold buffers .* limit under 10%"))
    return cases


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="DIR/STAGE: STAGE.odb, STAGE.def and arrivals_*.txt in DIR")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    stage_dir = os.path.dirname(args.stage)
    cases = clock_cases(stage_dir, args.out) + util_cases(args.stage + ".def", args.out)
    cases.append(("scan flush, chain 3 broken at flop 700",
                  ["python3", "tests/scan_flush/run_flush.py", "--odb", args.stage + ".odb", "--chains", args.chains,
                   "--out", os.path.join(args.out, "flush_broken"), "--break", "3:700"],
                  r"chain 3: .* FAIL"))
    passed = failed = 0
    for name, cmd, reason in cases:
        rc, text = run(cmd)
        if rc != 0 and re.search(reason, text):
            passed += 1
            first = next((l for l in text.splitlines() if re.search(reason, l)), "")
            print(f"check_checks: {name}: fails as it must ({first.strip()})")
        else:
            failed += 1
            print(f"check_checks: {name}: NOT caught (exit {rc}; expected a failure matching '{reason}')")
            print(text[-2000:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
