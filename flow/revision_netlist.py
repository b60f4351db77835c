#!/usr/bin/env python3
"""Revision ties in the netlist"""
import argparse
import gzip
import re
import subprocess
import sys
from collections import defaultdict

BITS = 8
PREFIX = 'u_regs.u_rev.u_bit'
READ_FLOP = 'u_regs.rd_q'
# Read path search depth
MAX_DEPTH = 12
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0',
            'supply1'}
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')
CONCAT = re.compile(r'\s*,\s*')


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def setup_libraries():
    """Liberty files from setup"""
    script = 'source flow/setup.tcl\nputs [join [concat [eis_corner_libs SS] $eis_macro_libs] "\\n"]\n'
    out = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if out.returncode != 0 or not out.stdout.strip():
        raise SystemExit('revision-netlist: FAIL: flow/setup.tcl gave no Liberty files: ' + out.stderr.strip())
    return out.stdout.split()


def read_liberty(files):
    """Pin directions and state cells"""
    directions, sequential = {}, set()
    token = re.compile(r'\b(cell|pin|bus|direction|ff|latch|statetable|clock_gating_integrated_cell|memory)\b'
                       r'\s*(?:\(\s*"?([^")]*?)"?\s*\)|:\s*"?(\w+)"?)')
    for f in files:
        opener = gzip.open if f.endswith('.gz') else open
        try:
            with opener(f, 'rt') as handle:
                text = handle.read()
        except OSError as err:
            raise SystemExit(f'revision-netlist: FAIL: cannot read Liberty file {f}: {err}')
        cell = pin = None
        for m in token.finditer(text):
            word = m.group(1)
            if word == 'cell':
                cell, pin = m.group(2), None
                directions.setdefault(cell, {})
            elif word in ('pin', 'bus') and cell is not None:
                pin = m.group(2)
            elif word == 'direction' and cell is not None and pin is not None:
                directions[cell][pin] = m.group(3)
            elif cell is not None and word not in ('direction', 'pin', 'bus'):
                sequential.add(cell)
    if not directions:
        raise SystemExit('revision-netlist: FAIL: no cell in the Liberty files')
    return directions, sequential


def read_netlist(path):
    """Instances, drivers and loads"""
    try:
        text = open(path).read()
    except OSError as err:
        raise SystemExit(f'revision-netlist: FAIL: cannot read netlist {path}: {err}')
    return text, [(m.group(1), plain(m.group(2)), m.group(3)) for m in INSTANCE.finditer(text)
                  if m.group(1) not in KEYWORDS]


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('netlist')
    ap.add_argument('--version', default='0x01', help='the expected version byte')
    ap.add_argument('--liberty', nargs='+', help='Liberty files in place of those of flow/setup.tcl')
    args = ap.parse_args()
    version = int(args.version, 0)
    if not 0 <= version < 1 << BITS:
        raise SystemExit(f'revision-netlist: FAIL: version {args.version} is not a byte')

    directions, sequential = read_liberty(args.liberty or setup_libraries())
    _, raw = read_netlist(args.netlist)
    if not raw:
        raise SystemExit(f'revision-netlist: FAIL: no instance in {args.netlist}')

    cells, drivers, loads = {}, defaultdict(list), defaultdict(list)
    unknown = set()
    for cell, name, body in raw:
        pins = {p: plain(n) for p, n in PIN.findall(body)}
        cells[name] = (cell, pins)
        if cell not in directions:
            unknown.add(cell)
            continue
        for p, net in pins.items():
            d = directions[cell].get(p)
            if d is None:
                raise SystemExit(f'revision-netlist: FAIL: pin {p} of {cell} ({name}) is not in the Liberty files')
            # Concatenated bus nets
            for n in CONCAT.split(net.strip('{}')) if net.startswith('{') else [net]:
                n = plain(n)
                if n and not re.match(r"\d*'[bhd]", n):
                    (drivers if d == 'output' else loads)[n].append((name, p))

    failures, value = [], 0
    seen_nets = {}
    for bit in range(BITS):
        want = (version >> bit) & 1
        inst = f'{PREFIX}{bit}'
        if inst not in cells:
            failures.append(f'bit {bit}: no instance {inst}')
            continue
        cell, pins = cells[inst]
        if cell.startswith('TIEHI'):
            got = 1
        elif cell.startswith('TIELO'):
            got = 0
        else:
            failures.append(f'bit {bit}: {inst} is a {cell}, not a tie cell')
            continue
        value |= got << bit
        if got != want:
            failures.append(f'bit {bit}: {inst} is a {cell} (gives {got}), the version {version:#04x} needs {want}')
        outs = [n for p, n in pins.items() if directions.get(cell, {}).get(p) == 'output' and n]
        if len(outs) != 1:
            failures.append(f'bit {bit}: {inst} ({cell}) has {len(outs)} connected outputs, not 1')
            continue
        net = outs[0]
        if net in seen_nets:
            failures.append(f'bit {bit}: {inst} shares its net {net} with bit {seen_nets[net]}')
        seen_nets[net] = bit
        if net.startswith("1'b"):
            failures.append(f'bit {bit}: {inst} drives a constant, not a net')
            continue
        if len(drivers[net]) != 1:
            others = ', '.join(f'{i}/{p}' for i, p in drivers[net] if i != inst)
            failures.append(f'bit {bit}: net {net} of {inst} has other drivers: {others}')
        if not loads[net]:
            failures.append(f'bit {bit}: {inst} drives nothing (net {net} has no load)')
            continue
        # Trace to the read flop
        target = f'{READ_FLOP}[{bit}]'
        frontier, visited, found, depth = [net], {net}, None, 0
        while frontier and found is None and depth < MAX_DEPTH:
            depth += 1
            nxt = []
            for n in frontier:
                for name, pin in loads[n]:
                    lcell, lpins = cells[name]
                    if lcell in sequential:
                        if pin == 'D' and (name == target or name.startswith(target + '$')):
                            found = (name, depth)
                        continue
                    if lcell in unknown:
                        continue
                    for p, out in lpins.items():
                        if directions[lcell].get(p) == 'output' and out not in visited:
                            visited.add(out)
                            nxt.append(out)
            frontier = nxt
        first = ', '.join(f'{i}/{p}' for i, p in loads[net][:3])
        if found is None:
            failures.append(f'bit {bit}: {inst} ({cell}, net {net}, loads {first}) does not reach '
                            f'{target}/D within {MAX_DEPTH} cells')
        else:
            print(f'bit {bit}: {inst} {cell} -> net {net} ({len(loads[net])} loads: {first}) -> '
                  f'{found[0]}/D after {found[1]} cells')

    if unknown:
        print(f'note: {len(unknown)} cell types not in the Liberty files, not crossed: {", ".join(sorted(unknown)[:5])}')
    for f in failures:
        print(f'FAIL {f}')
    if failures:
        print(f'revision-netlist: FAIL ({len(failures)} faults in {args.netlist})')
        return 1
    print(f'revision-netlist: PASS: eight tie cells give version {value:#04x} in {args.netlist}, '
          f'each alone on its net and read by the ID register\'s read path')
    return 0


if __name__ == '__main__':
    sys.exit(main())
