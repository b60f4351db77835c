#!/usr/bin/env python3
"""Power by unit"""
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib

TOLERANCE = 0.005


class InputError(Exception):
    """Unparsed input"""


# LIBERTY

LIB_TOKEN = re.compile(
    r'(\w+)\s*\(([^()]*)\)\s*\{'                      # group header
    r'|\}'                                             # group end
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;'  # simple attribute
)
LIB_KEEP = re.compile(r'[{}]|\b(direction|clock|clock_gating_integrated_cell|is_macro_cell|is_memory_cell|is_pad)\b')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        lines = [line for line in handle if LIB_KEEP.search(line)]
    text = re.sub(r'/\*.*?\*/', ' ', ''.join(lines), flags=re.S)
    stack = []
    cell = None
    pin = None
    for match in LIB_TOKEN.finditer(text):
        if match.group(1):
            group, arg = match.group(1), match.group(2).strip().strip('"')
            parent = stack[-1][0] if stack else None
            stack.append((group, arg))
            if group == 'cell' and parent == 'library':
                cell = cells[arg] = {'pins': {}, 'state': False, 'icg': False, 'macro': False, 'pad': False}
            elif cell is not None and group in ('pin', 'bus', 'bundle') and parent == 'cell':
                pin = cell['pins'].setdefault(arg, {'dir': None, 'clock': False})
            elif cell is not None and group in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'):
                cell['state'] = True
            elif cell is not None and group == 'memory':
                cell['macro'] = True
        elif match.group(0) == '}':
            if not stack:
                raise InputError(f'{path}: unbalanced braces')
            group, _ = stack.pop()
            if group == 'cell':
                cell = None
            elif group in ('pin', 'bus', 'bundle') and stack and stack[-1][0] == 'cell':
                pin = None
        elif cell is not None:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if key == 'clock_gating_integrated_cell':
                cell['icg'] = True
            elif key in ('is_macro_cell', 'is_memory_cell') and value == 'true':
                cell['macro'] = True
            elif key == 'is_pad' and value == 'true':
                cell['pad'] = True
            elif pin is not None and stack[-1][0] in ('pin', 'bus', 'bundle') and stack[-2][0] == 'cell':
                if key == 'direction':
                    pin['dir'] = value
                elif key == 'clock' and value == 'true':
                    pin['clock'] = True
    if stack:
        raise InputError(f'{path}: unbalanced braces')


def liberty_paths(power_tcl):
    """Power run Liberty files"""
    with open(power_tcl) as handle:
        for line in handle:
            if line.startswith('set ::so::libs '):
                return re.findall(r'"([^"]+)"', line)
    raise InputError(f'{power_tcl}: no Liberty list (set ::so::libs)')


# NETLIST

INSTANCE = re.compile(r'(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
DECLARATION = re.compile(r'(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$', re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    statements = text.split(';')
    buses = {}
    ports = {}
    instances = {}
    head = statements[0].strip()
    if not head.startswith('module '):
        raise InputError(f'{path}: does not start with a module')
    for number, statement in enumerate(statements[1:], 2):
        statement = statement.strip()
        if not statement:
            continue
        if statement == 'endmodule' or statement.startswith('endmodule'):
            rest = statement[len('endmodule'):].strip()
            if rest:
                raise InputError(f'{path}: a second module ({rest[:40]}): only one flat module is read')
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, high, low, names = match.groups()
            for name in names.split(','):
                name = plain(name)
                if high is not None:
                    buses[name] = (int(high), int(low))
                if kind != 'wire':
                    ports[name] = kind
            continue
        if statement.startswith('assign '):
            raise InputError(f'{path}: statement {number} is an assign, which this reader does not follow')
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f'{path}: statement {number} cannot be parsed: {statement[:80]!r}')
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, expr in CONNECTION.findall(body):
            pins[pin] = expand(expr, buses)
        leftover = CONNECTION.sub('', body).replace(',', '').strip()
        if leftover:
            raise InputError(f'{path}: instance {name}: connection cannot be parsed: {leftover[:80]!r}')
        if name in instances:
            raise InputError(f'{path}: instance {name} twice')
        instances[name] = (cell, pins)
    port_bits = {}
    for name, kind in ports.items():
        for bit in expand(name, buses):
            port_bits[bit] = kind
    return instances, port_bits


def expand(expr, buses):
    """Connection nets, MSB first"""
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith('{'):
        if not expr.endswith('}'):
            raise InputError(f'connection cannot be parsed: {expr[:80]!r}')
        bits = []
        for part in expr[1:-1].split(','):
            bits.extend(expand(part, buses))
        return bits
    if re.match(r"\d+'[bhd]", expr):
        return [None]
    name = plain(expr)
    if name in buses and not name.endswith(']'):
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f'{name}[{i}]' for i in range(high, low + step, step)]
    return [name]


# SIGN-OFF POWER TABLES

INSTANCES_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


def read_instances(path, leakage=None):
    """Instance power in W"""
    rows = {}
    with open(path, newline='') as handle:
        text = handle.read()
    if not text:
        raise InputError(f'{path}: empty')
    lines = text.split('\n')
    if lines[-1] != '':
        raise InputError(f'{path}: line {len(lines)} cannot be parsed: it has no line end (file cut short?): '
                         f'{lines[-1][:80]!r}')
    lines.pop()
    if lines[0].split('\t') != INSTANCES_HEADER:
        raise InputError(f'{path}: line 1 cannot be parsed: not the header {" ".join(INSTANCES_HEADER)}')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise InputError(f'{path}: line {number} cannot be parsed: {len(fields)} fields, not 6: {line[:80]!r}')
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f'{path}: line {number} cannot be parsed: not a number: {line[:80]!r}') from None
        if any(value != value or abs(value) == float('inf') for value in values):
            raise InputError(f'{path}: line {number} cannot be parsed: not a finite number: {line[:80]!r}')
        internal, switching, leakage_value, total = values
        if abs(total - (internal + switching + leakage_value)) > 1e-6 * abs(total) + 1e-15:
            raise InputError(f'{path}: line {number} cannot be parsed: total_w is not internal + switching + '
                             f'leakage: {line[:80]!r}')
        if fields[0] in rows:
            raise InputError(f'{path}: line {number}: instance {fields[0]} a second time')
        rows[fields[0]] = (fields[1], total)
        if leakage is not None:
            leakage[fields[0]] = leakage_value
    return rows


def read_clocks(sdc):
    """Functional clocks"""
    clocks = {}
    with open(sdc) as handle:
        for line in handle:
            if line.startswith('create_clock '):
                match = re.match(r'create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?([^}\]\s]+)\}?\]',
                                 line)
                if not match:
                    raise InputError(f'{sdc}: create_clock cannot be parsed: {line.strip()[:80]!r}')
                clocks[match.group(1)] = (match.group(3), float(match.group(2)))
    if not clocks:
        raise InputError(f'{sdc}: no create_clock')
    return clocks


def read_macro_mw(commit, level):
    """Macro power from sign-off"""
    # Read the level file at the run's commit, because sign-off adds macro_mw to each macro.
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    path = f'signoff/{level}.toml'
    try:
        text = subprocess.run(['git', '-C', root, 'show', f'{commit}:{path}'], check=True,
                              capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f'{path} at {commit} cannot be read: {error}') from None
    return dict(tomllib.loads(text).get('power', {}).get('macro_mw', {})), f'{path} at {commit}'


# UNITS

# A register goes to the longest matching prefix. The rows u_sad and u_rsmp take what their named
# sub-units leave.

COLUMN = re.compile(r'^u_sad\.g_col\[(\d+)\]\.u_col\.')
TOP = 'top level'
CLOCK_MACROS = 'clock tree, macro branches'


def unit_rows(columns):
    rows = [f'u_sad.g_col[{column}].u_col' for column in columns]
    rows += ['u_sad.u_merge', 'u_sad.u_seq', 'u_sad', 'u_est',
             'u_rsmp.u_slot', 'u_rsmp.u_box', 'u_rsmp.u_step', 'u_rsmp.u_interp', 'u_rsmp.u_out', 'u_rsmp',
             'u_regs', 'u_frame', 'u_axi', 'u_rfetch', 'u_wfetch', 'u_blkx', TOP]
    return rows


def unit_of(name, rows):
    best = TOP
    for row in rows:
        if row != TOP and name.startswith(row + '.') and (best == TOP or len(row) > len(best)):
            best = row
    return best


# ANALYSIS

def analyse(level_dir, instances_path, macro_mw):
    power_dir = os.path.join(level_dir, 'power')
    leakage = {}
    power = read_instances(instances_path, leakage)
    clocks = read_clocks(os.path.join(power_dir, 'mode.sdc'))
    cells = {}
    libraries = liberty_paths(os.path.join(power_dir, 'power.tcl'))
    for path in libraries:
        read_liberty(path, cells)
    netlist, ports = read_netlist(os.path.join(level_dir, 'layout', 'final.v'))
    problems = []

    # Drivers and loads
    driver = {}
    loads = {}
    for name, (cell, pins) in netlist.items():
        lib = cells.get(cell)
        if lib is None:
            continue
        for pin, nets in pins.items():
            info = lib['pins'].get(pin)
            if info is None:
                raise InputError(f'instance {name}: cell {cell} has no pin {pin} in Liberty')
            for net in nets:
                if net is None:
                    continue
                if info['dir'] == 'output':
                    if net in driver:
                        raise InputError(f'net {net} has two drivers: {driver[net][0]} and {name}')
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    for port, direction in ports.items():
        if direction == 'input':
            if port in driver:
                raise InputError(f'input port {port} is also driven by {driver[port][0]}')
            driver[port] = (None, port)
        else:
            loads.setdefault(port, []).append((None, port))

    def outputs(name):
        cell, pins = netlist[name]
        lib = cells[cell]
        return [net for pin, nets in pins.items() if lib['pins'][pin]['dir'] == 'output' for net in nets if net]

    # Clock network
    # A cell is in the clock group only when all its outputs are on the network, as sign-off counts.
    clock_nets = {}
    tree_children = {}
    register_sinks = {}
    macro_sinks = {}
    depth = {}
    root_of = {}
    clock_data_loads = []
    for clock, (port, _) in clocks.items():
        if port not in ports:
            raise InputError(f'clock {clock}: port {port} not in the netlist')
        stack = [(port, None, 0)]
        while stack:
            net, parent, level = stack.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = clock
            for name, pin in loads.get(net, []):
                if name is None:
                    continue
                cell, pins = netlist[name]
                lib = cells[cell]
                if lib['macro']:
                    macro_sinks.setdefault(parent, []).append(name)
                elif lib['icg'] and pin != 'CLK' or not lib['icg'] and lib['state'] and not lib['pins'][pin]['clock']:
                    clock_data_loads.append((name, pin))
                elif lib['state'] and not lib['icg']:
                    register_sinks.setdefault(parent, []).append(name)
                else:
                    if name not in depth:
                        depth[name] = level + 1
                        root_of[name] = clock
                        tree_children.setdefault(parent, []).append(name)
                        nets = pins.get('GCLK', []) if lib['icg'] else outputs(name)
                        stack.extend((out, name, level + 1) for out in nets if out)
    clock_cells = {name for name in depth if all(net in clock_nets for net in outputs(name))}

    # Registers behind clock gates
    parent_of = {}
    for parent, children in tree_children.items():
        for child in children:
            parent_of[child] = parent
    icgs = {name for name in depth if cells[netlist[name][0]]['icg']}

    def gate_above(name):
        while name is not None:
            if name in icgs:
                return name
            name = parent_of.get(name)
        return None
    flop_gate = {}
    for parent, sinks in register_sinks.items():
        gate = gate_above(parent)
        for flop in sinks:
            flop_gate[flop] = gate
    register_gates = {gate for gate in flop_gate.values() if gate is not None}
    cell_gate = {name: gate_above(parent_of.get(name)) for name in clock_cells}
    if clock_data_loads:
        problems.append(f'the clock reaches {len(clock_data_loads)} data pins, such as '
                        f'{clock_data_loads[0][0]}/{clock_data_loads[0][1]}')

    # Power groups by instance
    missing = [name for name, (cell, _) in netlist.items() if cell in cells and name not in power]
    if missing:
        problems.append(f'{len(missing)} instances of the netlist are not in instances.tsv, such as {missing[0]}')
    for name in missing:
        power[name] = (netlist[name][0], 0.0)
    kind = {}
    for name, (cell, total) in power.items():
        lib = cells.get(cell)
        if name not in netlist:
            if lib is not None or total != 0.0:
                problems.append(f'instance {name} ({cell}) of instances.tsv is not in the netlist')
            kind[name] = 'physical'
            continue
        if netlist[name][0] != cell:
            raise InputError(f'instance {name}: cell {cell} in instances.tsv, {netlist[name][0]} in the netlist')
        if lib is None:
            if total != 0.0:
                problems.append(f'instance {name}: cell {cell} has no Liberty but {total} W')
            kind[name] = 'physical'
        elif lib['macro']:
            kind[name] = 'macro'
        elif lib['pad']:
            kind[name] = 'pad'
        elif name in clock_cells:
            kind[name] = 'clock'
        elif lib['state']:
            kind[name] = 'register'
        else:
            kind[name] = 'logic'

    columns = sorted({int(m.group(1)) for m in map(COLUMN.match, netlist) if m})
    rows = unit_rows(columns)
    table = {row: {'registers': 0, 'clock': 0.0, 'register_w': 0.0, 'logic': 0.0, 'gated': 0, 'gated_w': 0.0}
             for row in rows + [CLOCK_MACROS]}

    # Registers by name
    flops = sorted((name for name, k in kind.items() if k == 'register'), key=lambda n: (rows.index(unit_of(n, rows)), n))
    flop_row = {name: unit_of(name, rows) for name in flops}
    top_prefixes = {}
    for name in flops:
        row = flop_row[name]
        table[row]['registers'] += 1
        table[row]['register_w'] += power[name][1]
        if flop_gate.get(name) is not None:
            table[row]['gated'] += 1
            table[row]['gated_w'] += power[name][1]
        if row == TOP:
            prefix = name.split('.')[0] if '.' in name else name
            top_prefixes[prefix] = top_prefixes.get(prefix, 0) + 1
    rest = {}
    for name in flops:
        row = flop_row[name]
        if row in ('u_sad', 'u_rsmp'):
            part = name[len(row) + 1:].split('.')
            label = f'{row}.{part[0]}' if len(part) > 1 else f'{row}\'s own'
            rest.setdefault(row, {})
            rest[row][label] = rest[row].get(label, 0) + 1
    bit = {name: index for index, name in enumerate(flops)}
    ranges = {}
    for index, name in enumerate(flops):
        low, high = ranges.get(flop_row[name], (index, index))
        ranges[flop_row[name]] = (min(low, index), max(high, index))

    def counts(reach):
        found = {}
        for row, (low, high) in ranges.items():
            count = ((reach >> low) & ((1 << (high - low + 1)) - 1)).bit_count()
            if count:
                found[row] = count
        return found

    # Logic to units
    # A cell goes to the unit whose registers it reaches most, with ties split evenly. A cell that
    # reaches no register goes by its driving registers, and failing that to the top level.
    logic = [name for name, k in kind.items() if k == 'logic']
    succ = {}
    pred = {}
    forward_bits = {}
    backward_bits = {}
    for name in logic:
        cell, pins = netlist[name]
        lib = cells[cell]
        after, bits = [], 0
        for net in outputs(name):
            for load, pin in loads.get(net, []):
                if load is None:
                    continue
                k = kind[load]
                if k == 'logic':
                    after.append(load)
                elif k == 'register':
                    bits |= 1 << bit[load]
        succ[name], forward_bits[name] = after, bits
        before, bits = [], 0
        for pin, nets in pins.items():
            if lib['pins'][pin]['dir'] == 'output':
                continue
            for net in nets:
                source = driver.get(net) if net else None
                if source is None or source[0] is None:
                    continue
                k = kind[source[0]]
                if k == 'logic':
                    before.append(source[0])
                elif k == 'register':
                    bits |= 1 << bit[source[0]]
        pred[name], backward_bits[name] = before, bits
    forward, loops_f = reach_all(logic, succ, forward_bits)
    backward, loops_b = reach_all(logic, pred, backward_bits)
    by_source = {}
    to_top = 0
    logic_rows = {}
    for name in logic:
        found = counts(forward[name])
        if not found:
            found = counts(backward[name])
            if found:
                by_source[name] = True
            else:
                found = {TOP: 1}
                to_top += 1
        most = max(found.values())
        winners = [row for row in rows if found.get(row) == most]
        logic_rows[name] = winners
        for row in winners:
            table[row]['logic'] += power[name][1] / len(winners)
    by_source_rows = {}
    for name in by_source:
        found = counts(backward[name])
        most = max(found.values())
        winners = [row for row in rows if found.get(row) == most]
        for row in winners:
            by_source_rows[row] = by_source_rows.get(row, 0) + 1 / len(winners)
    no_flop_w = sum(power[name][1] for name in logic if not forward[name])

    # Clock tree to units
    # A tree cell is shared by the register clock pins below it. Macro branches get their own row.
    below = {}

    def registers_below(name):
        if name in below:
            return below[name]
        found = {}
        for flop in register_sinks.get(name, []):
            found[flop_row[flop]] = found.get(flop_row[flop], 0) + 1
        for child in tree_children.get(name, []):
            for row, count in registers_below(child).items():
                found[row] = found.get(row, 0) + count
        below[name] = found
        return found

    sys.setrecursionlimit(max(10000, 4 * len(depth)))
    for name in sorted(clock_cells):
        found = registers_below(name)
        share = sum(found.values())
        if not share:
            table[CLOCK_MACROS]['clock'] += power[name][1]
            continue
        for row, count in found.items():
            table[row]['clock'] += power[name][1] * count / share

    # Tree by clock and level
    levels = {}
    for name in clock_cells:
        key = (root_of[name], depth[name])
        entry = levels.setdefault(key, {'cells': 0, 'w': 0.0, 'types': {}, 'registers': 0, 'macros': 0})
        entry['cells'] += 1
        entry['w'] += power[name][1]
        cell = re.sub(r'_ASAP7_75t_\w+$', '', netlist[name][0])
        entry['types'][cell] = entry['types'].get(cell, 0) + 1
        entry['registers'] += len(register_sinks.get(name, []))
        entry['macros'] += len(macro_sinks.get(name, []))

    groups = {}
    for name, k in kind.items():
        groups[k] = groups.get(k, 0.0) + power[name][1]
    macro_count = {}
    for name, k in kind.items():
        if k == 'macro':
            macro_count[power[name][0]] = macro_count.get(power[name][0], 0) + 1
    macro_added = sum(count * macro_mw.get(cell, 0.0) for cell, count in macro_count.items())
    return {
        'rows': rows, 'table': table, 'columns': columns, 'groups': groups, 'clocks': clocks,
        'macro_count': macro_count, 'macro_added_mw': macro_added, 'levels': levels,
        'problems': problems, 'top_prefixes': top_prefixes, 'flops': len(flops),
        'logic_count': len(logic), 'no_flop': len(by_source) + to_top, 'by_source': len(by_source),
        'by_source_rows': by_source_rows, 'to_top': to_top, 'no_flop_w': no_flop_w,
        'loops': loops_f + loops_b, 'clock_cells': len(clock_cells),
        'libraries': libraries, 'rest': rest, 'named_logic': sum(1 for name in logic if '.' in name),
        'register_gates': register_gates, 'macro_gates': icgs - register_gates, 'flop_gate': flop_gate,
        'cell_gate': cell_gate, 'clock_cell_names': clock_cells, 'logic_rows': logic_rows, 'kind': kind,
        'power': power, 'leakage': leakage, 'flop_row': flop_row, 'netlist_cells': {n: c for n, (c, _) in netlist.items()},
    }


def reach_all(nodes, edges, bits):
    """Reachable bits per node"""
    # An edge that closes a loop is left out and counted.
    reach = {}
    state = {}
    loops = 0
    for start in nodes:
        if start in reach:
            continue
        stack = [(start, iter(edges[start]))]
        state[start] = 1
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if child in reach:
                    continue
                if state.get(child) == 1:
                    loops += 1
                    continue
                state[child] = 1
                stack.append((child, iter(edges[child])))
                advanced = True
                break
            if advanced:
                continue
            stack.pop()
            value = bits[node]
            for child in edges[node]:
                value |= reach.get(child, 0)
            reach[node] = value
            state[node] = 2
    return reach, loops


# OUTPUT

def mw(value_w):
    return value_w * 1e3


def table_lines(result, split=False):
    """Table rows"""
    rows, table = result['rows'], result['table']

    def line(label, names):
        registers = sum(table[n]['registers'] for n in names)
        clock = sum(table[n]['clock'] for n in names)
        register_w = sum(table[n]['register_w'] for n in names)
        logic = sum(table[n]['logic'] for n in names)
        per_flop = f'{register_w / registers * 1e6:.3f}' if registers else ''
        values = [label, str(registers), f'{mw(clock):.3f}', f'{mw(register_w):.3f}', f'{mw(logic):.3f}',
                  f'{mw(clock + register_w + logic):.3f}', per_flop]
        if split:
            gated = sum(table[n]['gated'] for n in names)
            gated_w = sum(table[n]['gated_w'] for n in names)
            values += [str(gated), f'{mw(gated_w):.3f}', str(registers - gated), f'{mw(register_w - gated_w):.3f}']
        return values

    columns = [r for r in rows if COLUMN.match(r + '.')]
    rsmp = [r for r in rows if r == 'u_rsmp' or r.startswith('u_rsmp.')]
    sad = [r for r in rows if r == 'u_sad' or r.startswith('u_sad.')]
    out = []
    for row in rows:
        if row == 'u_sad':
            out.append(line(f'u_sad.g_col[*].u_col, sum of the {len(columns)} columns', columns))
            out.append(line('u_sad.u_merge', ['u_sad.u_merge']))
            out.append(line('u_sad.u_seq', ['u_sad.u_seq']))
            out.append(line('u_sad, the rest', ['u_sad']))
            out.append(line('u_sad, all', sad))
        elif row in ('u_sad.u_merge', 'u_sad.u_seq'):
            continue
        elif row == 'u_rsmp':
            out.append(line('u_rsmp, the rest', ['u_rsmp']))
            out.append(line('u_rsmp, all', rsmp))
        elif row == TOP:
            out.append(line('top level (synchronisers, etc.)', [TOP]))
        else:
            out.append(line(row, [row]))
    out.append(line('clock tree, macro branches and clock gates', [CLOCK_MACROS]))
    out.append(line('all', rows + [CLOCK_MACROS]))
    return out


HEADINGS = ['unit', 'registers', 'clock mW', 'registers mW', 'logic mW', 'total mW', 'uW a register']
SPLIT_HEADINGS = ['gated', 'gated mW', 'free', 'free mW']


def rst_table(headings, lines, text_columns=(0,)):
    widths = [max(len(str(x)) for x in column) for column in zip(headings, *lines)]
    rule = '  '.join('=' * w for w in widths)

    def fmt(values):
        return '  '.join(str(v).ljust(w) if i in text_columns else str(v).rjust(w)
                         for i, (v, w) in enumerate(zip(values, widths))).rstrip()
    return [rule, fmt(headings), rule] + [fmt(line) for line in lines] + [rule]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('level_dir', help='a sign-off level folder (with power/, layout/ and report.json)')
    parser.add_argument('--run', required=True, help='the name of the run that made the folder')
    parser.add_argument('--commit', required=True, help='the commit that the run signed off')
    parser.add_argument('--out', required=True, help='output prefix: writes PREFIX.rst and PREFIX.tsv')
    parser.add_argument('--instances', help='read this table in place of LEVEL_DIR/power/instances.tsv')
    parser.add_argument('--release', default='1.1', help='the release named in the title (default 1.1)')
    args = parser.parse_args(argv)
    command = 'python3 runs/power/unit_power.py ' + ' '.join(argv if argv is not None else sys.argv[1:])
    try:
        with open(os.path.join(args.level_dir, 'report.json')) as handle:
            report = json.load(handle)
        level = report['name']
        figures = report['figures']
        macro_mw, macro_mw_source = read_macro_mw(args.commit, level)
        instances = args.instances or os.path.join(args.level_dir, 'power', 'instances.tsv')
        result = analyse(args.level_dir, instances, macro_mw)
    except (OSError, KeyError, ValueError, InputError) as error:
        print(f'unit_power: FAIL: {error}', file=sys.stderr)
        return 1

    groups = result['groups']
    checks = [
        ('clock tree', 'clock', 'clock_power_mw', mw(groups.get('clock', 0.0))),
        ('registers', 'register', 'sequential_power_mw', mw(groups.get('register', 0.0))),
        ('logic', 'logic', 'combinational_power_mw', mw(groups.get('logic', 0.0))),
        ('macros', 'macro', 'macro_power_mw', mw(groups.get('macro', 0.0)) + result['macro_added_mw']),
        ('pads', 'pad', 'pad_power_mw', mw(groups.get('pad', 0.0))),
        ('all', None, 'power_mw', mw(sum(groups.values())) + result['macro_added_mw']),
    ]
    failed = list(result['problems'])
    check_lines = []
    for label, _, figure, ours in checks:
        theirs = figures.get(figure)
        if theirs is None:
            failed.append(f'report.json has no {figure}')
            continue
        diff = (ours - theirs) / theirs if theirs else (0.0 if ours == 0 else float('inf'))
        verdict = 'PASS' if abs(diff) <= TOLERANCE else 'FAIL'
        check_lines.append([label, f'{ours:.4f}', figure, f'{theirs:.4f}', f'{100 * diff:+.4f}%', verdict])
        if verdict == 'FAIL':
            failed.append(f'{label}: the group sums to {ours:.4f} mW, sign-off\'s {figure} is {theirs:.4f} mW '
                          f'({100 * diff:+.2f}%, more than {100 * TOLERANCE:.1f}%)')
    # Columns against groups
    split = bool(result['register_gates'])
    lines = table_lines(result, split)
    total = lines[-1]
    for index, group in ((2, 'clock'), (3, 'register'), (4, 'logic')):
        if abs(float(total[index]) - mw(groups.get(group, 0.0))) > 0.0015:
            failed.append(f'the table\'s {HEADINGS[index]} column adds up to {total[index]}, not the group\'s '
                          f'{mw(groups.get(group, 0.0)):.3f}')
    for label, ours, figure, theirs, diff, verdict in check_lines:
        print(f'unit_power: {level}: {label} {ours} mW, {figure} {theirs} mW, {diff} {verdict}')
    if failed:
        for problem in failed:
            print(f'unit_power: FAIL: {problem}', file=sys.stderr)
        return 1

    write_outputs(args, command, level, report, result, lines, check_lines, macro_mw_source, split)
    print(f'unit_power: {level}: wrote {args.out}.rst and {args.out}.tsv')
    return 0


def gate_table(result, level):
    """Register clock gate table"""
    power, flop_gate, cell_gate = result['power'], result['flop_gate'], result['cell_gate']
    lines = []
    for gate in sorted(result['register_gates']):
        flops = [name for name, above in flop_gate.items() if above == gate]
        tree = [name for name, above in cell_gate.items() if above == gate]
        lines.append([gate, re.sub(r'_ASAP7_75t_\w+$', '', power[gate][0]), str(len(flops)),
                      f'{mw(sum(power[name][1] for name in flops)):.3f}', str(len(tree)),
                      f'{mw(sum(power[name][1] for name in tree)):.3f}', f'{mw(power[gate][1]):.3f}'])
    out = ['', f'.. table:: The register clock gates at {level}: the registers behind each and their power, the '
           'tree cells below each (between its GCLK and the register clock pins) and theirs, and the gate\'s own '
           'power, in mW.', '']
    out += ['   ' + line for line in rst_table(['gate', 'cell', 'registers', 'registers mW', 'tree cells',
                                                 'tree mW', 'gate mW'], lines, (0, 1))]
    return out


def write_outputs(args, command, level, report, result, lines, check_lines, macro_mw_source, split):
    clocks = ', '.join(f'{name} {period:.3f} ns' for name, (_, period) in sorted(result['clocks'].items()))
    tops = ', '.join(f'{prefix} ({count})' for prefix, count in sorted(result['top_prefixes'].items()))
    rests = '; '.join(f'{row}, the rest: ' + ', '.join(f'{label} ({count})' for label, count in sorted(parts.items()))
                      for row, parts in sorted(result['rest'].items()))
    sources = ', '.join(f'{row} {count:g}' for row, count in
                        sorted(result['by_source_rows'].items(), key=lambda item: (-item[1], item[0])))
    macros = ', '.join(f'{count} {cell}' for cell, count in sorted(result['macro_count'].items()))
    cell_mw = sum(mw(result['groups'].get(group, 0.0)) for group in ('clock', 'register', 'logic'))
    generated = (f'Generated file, do not edit: written by ``{command}`` (``make -f runs/power/power.mk '
                 f'power-tables``) from the sign-off outputs of run {args.run} (commit {args.commit}), level '
                 f'``{level}`` ({clocks}), in {os.path.abspath(args.level_dir)}.')
    rules = [
        ('Source', 'power/instances.tsv of that run: the internal, switching and leakage power of each leaf cell '
         'at TT over the bench\'s workload run (test=workload), with the netlist it was computed on '
         '(layout/final.v), the Liberty files that its power step read, the clocks of power/mode.sdc, and '
         'the figures of report.json.'),
        ('Groups', 'as sign-off forms them: a cell is clock tree when every output of it is on the clock '
         'network, the nets that the clock ports reach through buffers, inverters and the integrated clock '
         'gates (CLK to GCLK) up to the register and macro clock pins, so that the '
         + ('clock gates, of registers and of macros, count' if split else 'macros\' clock gates count')
         + ' as clock tree though each holds a latch; otherwise a cell with a flip-flop or latch is a register, '
         'a memory is a macro, and every other cell is logic (fill, tap and decap cells have no Liberty and '
         f'no power). Macros: {macros}, their Liberty power plus the macro_mw of {macro_mw_source} on each, '
         'as sign-off adds it; they are outside the table.'),
        ('Check', 'each group\'s sum against the figure of report.json, within 0.5% or the generator '
         f'fails; clock tree, registers and logic together: {cell_mw:.3f} mW.'),
        ('Registers', f'the {result["flops"]:,} flip-flops, each in the unit that is the longest prefix of its '
         'hierarchical instance name (the SAD columns are u_sad.g_col[N].u_col; a "rest" row holds what the '
         f'named sub-units do not: {rests}); the top level holds {tops}. "registers mW" is their own power, clock '
         'pin included; "uW a register" is that divided by the count.'
         + (f' "gated" counts the registers behind one of the {len(result["register_gates"])} register clock '
            'gates (their clock pin\'s net is reached from the gate\'s GCLK through buffers and inverters) and '
            '"gated mW" is their power; "free" counts the others, clocked on every edge of their clock, and '
            f'"free mW" theirs. The other {len(result["macro_gates"])} gates drive only macro clock pins.'
            if split else '')),
        ('Logic', f'the {result["logic_count"]:,} combinational cells (logic, repair and hold buffers, tie '
         f'cells; flat names, but for {result["named_logic"]} tie cells named after a register), each given to the unit whose registers it reaches most, walking forward from '
         'its outputs through combinational cells to register inputs (D, SI, SE), output ports, macro inputs '
         'and clock-gate enables, and counting the distinct registers reached in each unit; a tie is split '
         f'evenly among the tied units. {result["no_flop"]:,} cells ({mw(result["no_flop_w"]):.3f} mW) reach '
         f'no register: {result["by_source"]:,} of them (those that drive only output ports, macro inputs or '
         'clock-gate enables) go by the same rule walking backward, to the unit whose registers drive them '
         f'most ({sources}); {result["to_top"]} that no register drives either go to the top level.'
         + (f' {result["loops"]} edges that close a combinational loop were left out.' if result['loops'] else '')),
        ('Clock', f'the {result["clock_cells"]} cells of the clock tree (the buffers of the core_clk and apb_pclk '
         + ('nets, the register clock gates with the buffers below them, and the macros\' clock gates); the power'
            if split else 'nets and the macros\' clock gates); the power')
         + ' of each goes to the units in proportion to the '
         'register clock pins below it, driven directly or through the tree cells further down. Macro clock '
         'pins count for none, so the cells with no register below them, the macros\' branches and clock '
         'gates, form the row "clock tree, macro branches and clock gates".'),
    ]
    title = f'Power by unit, release {args.release}, level {level}'
    rst = [title, '=' * len(title), '', generated, '']
    for name, text in rules:
        rst += [f':{name}: {text}']
    rst += ['', f'.. table:: The groups\' sums against report.json at level {level}, in mW.', '']
    rst += ['   ' + line for line in rst_table(['group', 'sum here', 'figure', 'report.json', 'difference',
                                               'check'], check_lines, (0, 2, 5))]
    rst += ['', f'.. table:: Power by unit at level {level}, in mW (run {args.run}).', '']
    rst += ['   ' + line for line in rst_table(HEADINGS + (SPLIT_HEADINGS if split else []), lines)]
    if split:
        rst += gate_table(result, level)
    tree_head = ['clock', 'level', 'cells', 'cell types', 'register pins', 'macro pins', 'mW']
    tree_lines = []
    for (clock, depth_), entry in sorted(result['levels'].items()):
        types = ', '.join(f'{count} {cell}' for cell, count in sorted(entry['types'].items()))
        tree_lines.append([clock, str(depth_), str(entry['cells']), types, str(entry['registers']),
                           str(entry['macros']), f'{mw(entry["w"]):.3f}'])
    rst += ['', f'.. table:: The clock tree by level at {level}: cells at each depth below the clock port '
            '(level 1 is driven by the port), the register and macro clock pins they drive directly, and '
            'their power in mW.', '']
    rst += ['   ' + line for line in rst_table(tree_head, tree_lines, (0, 3))]
    with open(args.out + '.rst', 'w') as handle:
        handle.write('\n'.join(rst) + '\n')

    tsv = ['# ' + title, '# ' + generated.replace('``', '')]
    for name, text in rules:
        tsv.append(f'# {name}: {text}')
    for label, ours, figure, theirs, diff, verdict in check_lines:
        tsv.append(f'# Check: {label} {ours} mW, {figure} {theirs} mW, {diff} {verdict}')
    tsv.append('\t'.join(['unit', 'registers', 'clock_mw', 'registers_mw', 'logic_mw', 'total_mw', 'register_uw_each']
                         + (['gated_registers', 'gated_mw', 'free_registers', 'free_mw'] if split else [])))
    tsv += ['\t'.join(line) for line in lines]
    with open(args.out + '.tsv', 'w') as handle:
        handle.write('\n'.join(tsv) + '\n')

if __name__ == '__main__':
    sys.exit(main())
