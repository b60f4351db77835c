#!/usr/bin/env python3
"""View check bad case resolver"""

import argparse
import re
import sys

sys.path.insert(0, "flow")
import view_check  # noqa: E402

# Slack change per arc ps
EFFECT = {
    ("setup_rising", "setup"): -1.0,
    ("hold_rising", "hold"): -1.0,
    ("rising_edge", "setup"): -1.0,
    ("rising_edge", "hold"): 1.0,
    ("combinational", "setup"): -1.0,
    ("combinational", "hold"): 1.0,
}


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--ports", required=True, help="the good comparison's table by port (view_ports.txt)")
    ap.add_argument("--pin", required=True, help="a port, or @GROUP")
    ap.add_argument("--type", required=True, help="timing_type of the arc that the case changes")
    ap.add_argument("--check", required=True, choices=("setup", "hold"))
    ap.add_argument("--change", required=True, help="ps, or tol+X or tol-X, with + or - before it for a side")
    args = ap.parse_args()
    rows = {}
    with open(args.ports) as fh:
        for number, line in enumerate(fh, 1):
            if line.startswith("#") or not line.strip():
                continue
            w = line.split()
            if len(w) not in (14, 17):
                print(f"bad_case: FAIL: {args.ports}:{number}: unparsed line", file=sys.stderr)
                return 1
            rows[(w[0], w[1])] = (float(w[4]), float(w[5]), float(w[6]))
    if not rows:
        print(f"bad_case: FAIL: {args.ports}: no port", file=sys.stderr)
        return 1
    pin = args.pin
    if pin.startswith("@"):
        group = pin[1:]
        found = [(tol + allow, port) for (port, check), (_, tol, allow) in rows.items()
                 if check == args.check and view_check.group_of(port) == group]
        if not found:
            print(f"bad_case: FAIL: no timed port of group {group} at {args.check}", file=sys.stderr)
            return 1
        pin = max(found)[1]
    if (pin, args.check) not in rows:
        print(f"bad_case: FAIL: {pin} {args.check} is not in {args.ports}", file=sys.stderr)
        return 1
    diff, tol, allow = rows[(pin, args.check)]
    m = re.fullmatch(r"([+-]?)tol([+-][0-9.]+)", args.change)
    if not m:
        try:
            change = float(args.change)
        except ValueError:
            print(f"bad_case: FAIL: change {args.change!r} is neither ps nor tol+X nor tol-X", file=sys.stderr)
            return 1
        print(pin, f"{change:.3f}", f"difference {diff:+.2f} ps, tolerance {tol:.2f} ps")
        return 0
    if (args.type, args.check) not in EFFECT:
        print(f"bad_case: FAIL: no rule for a change of {args.type} at {args.check}", file=sys.stderr)
        return 1
    if m.group(1):
        side = 1.0 if m.group(1) == "+" else -1.0
    else:
        side = 1.0 if diff >= 0 else -1.0
    bound = tol if side > 0 else tol + allow
    target = side * (bound + float(m.group(2)))
    change = (target - diff) / EFFECT[(args.type, args.check)]
    print(pin, f"{change:.3f}", f"difference {diff:+.2f} ps to {target:+.2f} ps, tolerance {tol:.2f} ps,"
          f" allowance below {allow:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
