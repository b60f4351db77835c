#!/usr/bin/env python3
"""Placement checks on bad inputs"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join("tests", "cases", "place_checks")


def read_cases():
    path = os.path.join(ROOT, CASES, "cases.tsv")
    cases = []
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise SystemExit(f"place_checks_bad: {path} line {number}: 5 fields wanted, {len(words)} found")
            name, checks, mode, bad, expected = words
            if not os.path.isfile(os.path.join(ROOT, CASES, bad)):
                raise SystemExit(f"place_checks_bad: {path} line {number}: no file {bad}")
            cases.append((name, checks, mode, bad, re.compile(expected)))
    if not cases:
        raise SystemExit(f"place_checks_bad: no case in {path}")
    return cases


def run_case(case, pnr, odb, out):
    name, checks, mode, bad, expected = case
    env = dict(os.environ, EIS_IN=odb, EIS_OUT=os.path.join(out, f"{name}.rpt"), EIS_CHECKS=checks.replace(",", " "),
               EIS_MODE=mode)
    key = "EIS_SDC_EXTRA" if bad.endswith(".sdc") else "EIS_SPOIL"
    env[key] = os.path.join(CASES, bad)
    try:
        proc = subprocess.run(shlex.split(pnr) + ["flow/place_checks.tcl"], cwd=ROOT, env=env,
                              capture_output=True, text=True, timeout=600)
        text, code = proc.stdout + proc.stderr, proc.returncode
    except subprocess.TimeoutExpired:
        text, code = "time-out after 600 s", None
    with open(os.path.join(out, f"{name}.log"), "w") as fh:
        fh.write(text)
    fails = [l for l in text.splitlines() if l.startswith("place-checks: FAIL ")]
    hit = [l for l in fails if expected.search(l)]
    if code == 1 and hit:
        return True, f"{name}: fails as expected: {hit[0][len('place-checks: '):][:200]}"
    if code == 0:
        return False, f"{name}: the checks passed on the bad input {bad}"
    if code == 1:
        return False, f"{name}: failed, but without the expected message /{expected.pattern}/: {fails[:3]}"
    return False, f"{name}: the run ended with code {code}, not a check's failure (see {out}/{name}.log)"


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--pnr", required=True, help="the command that runs a layout Tcl script (from make)")
    ap.add_argument("--odb", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--jobs", type=int, default=4)
    args = ap.parse_args()
    if not os.path.isfile(os.path.join(ROOT, args.odb)):
        raise SystemExit(f"place_checks_bad: no placed database {args.odb} (make place)")
    os.makedirs(os.path.join(ROOT, args.out), exist_ok=True)
    cases = read_cases()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda c: run_case(c, args.pnr, args.odb, os.path.join(ROOT, args.out)), cases))
    passed = 0
    for ok, text in results:
        print(("ok    " if ok else "WRONG ") + text)
        passed += ok
    print(f"place-checks-bad: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
