#!/usr/bin/env python3
"""Liberty view, one arc changed"""

import argparse
import re
import sys


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
    raise ValueError("a group is not closed")


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--lib", required=True)
    ap.add_argument("--pin", required=True)
    ap.add_argument("--related", required=True, help="related pin, or - for none")
    ap.add_argument("--type", required=True, help="timing_type")
    ap.add_argument("--change", required=True, help="ps to add, or remove")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    text = open(args.lib).read()
    m = re.search(r'\bpin\s*\(\s*"' + re.escape(args.pin) + r'"\s*\)\s*\{', text)
    if not m:
        print(f"bad_view: no pin {args.pin} in {args.lib}", file=sys.stderr)
        return 1
    start, end = m.end(), group_end(text, m.end() - 1)
    body = text[start:end]
    pieces = []
    last = 0
    changed = 0
    # Change every matching group, because an arc can be written as an early and a late group.
    for t in re.finditer(r"[ \t]*timing\s*\(\s*\)\s*\{", body):
        if t.start() < last:
            continue
        close = group_end(body, t.end() - 1)
        group = body[t.start():close]
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if (related.group(1) if related else "-") != args.related or not kind or kind.group(1) != args.type:
            continue
        pieces.append(body[last:t.start()])
        if args.change != "remove":
            delta = float(args.change)
            group = re.sub(r"values\s*\(([^)]*)\)", lambda v: "values(" + NUMBER.sub(
                lambda x: f"{float(x.group(0)) + delta:.2f}", v.group(1)) + ")", group)
            pieces.append(group)
        last = close
        changed += 1
    if not changed:
        print(f"bad_view: {args.pin} has no {args.type} group related to {args.related}", file=sys.stderr)
        return 1
    pieces.append(body[last:])
    text = text[:start] + "".join(pieces) + text[end:]
    text = text.replace("library (", f"/* Bad input of the view checks (tests/cases/views/bad_view.py): {args.pin}"
                        f" {args.type} from {args.related} {args.change}. */\nlibrary (", 1)
    with open(args.out, "w") as fh:
        fh.write(text)
    print(f"bad_view: {args.out}: {changed} timing groups of {args.pin} ({args.type}, {args.related}) {args.change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
