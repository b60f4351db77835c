#!/usr/bin/env python3
"""Whole-frame average power"""
import argparse
import json
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_power  # noqa: E402

BUSY_NET = 'u_sad.u_seq.act'
SOURCES = ('core_clk', 'apb_pclk')
# Macro estimates, mW an instance
MACRO_FIGURES = (('256x128', 4.0), ('256x64', 3.0), ('256x32', 2.0))
TOLERANCE = 0.005


class DutyError(Exception):
    """Unusable duty log"""


def read_duty(path):
    """Duty log counts"""
    banks = {}
    edges = {}
    gates = {}
    nets = {}
    period = None
    frames = None
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('DUTY '):
                fields = line.split()
                if len(fields) != 7:
                    raise DutyError(f'{path}: line {number} cannot be parsed: {line.strip()[:80]!r}')
                _, name, kind, bits, clock, loads, count = fields
                try:
                    bits, loads, count = int(bits), int(loads), int(count)
                except ValueError:
                    raise DutyError(f'{path}: line {number} cannot be parsed: {line.strip()[:80]!r}') from None
                if loads > count:
                    raise DutyError(f'{path}: line {number}: {name} counts {loads}, more than the {count} edges '
                                    f'of its clock {clock}')
                if kind == 'net':
                    nets[name] = (loads, count)
                    continue
                if name in banks:
                    raise DutyError(f'{path}: line {number}: bank {name} a second time')
                banks[name] = (kind, bits, clock, loads)
                if edges.setdefault(clock, count) != count:
                    raise DutyError(f'{path}: line {number}: clock {clock} counts {count} edges here, '
                                    f'{edges[clock]} at another bank')
            elif line.startswith('GATE '):
                fields = line.split()
                if len(fields) != 3:
                    raise DutyError(f'{path}: line {number} cannot be parsed: {line.strip()[:80]!r}')
                gates[fields[1]] = fields[2]
            elif line.startswith('run '):
                match = re.search(r'core period ([\d.]+) ns', line)
                if match:
                    period = float(match.group(1))
            elif line.startswith('frames '):
                match = re.match(r'frames (\d+) to \d+ from cycle (\d+), one every (\d+) cycles', line)
                if match:
                    frames = (int(match.group(1)), int(match.group(2)), int(match.group(3)))
            elif 'the run ends at cycle' in line:
                end = int(re.search(r'the run ends at cycle (\d+)', line).group(1))
    if not banks:
        raise DutyError(f'{path}: no DUTY line of a register bank')
    if not gates:
        raise DutyError(f'{path}: no GATE line (the probe prints one a clock gate)')
    if period is None:
        raise DutyError(f'{path}: no core period (the bench\'s "run" line)')
    if 'core_clk' not in edges:
        raise DutyError(f'{path}: no bank on core_clk')
    for clock, count in edges.items():
        if clock in SOURCES:
            continue
        if clock not in gates:
            raise DutyError(f'{path}: gated clock {clock} has banks but no GATE line')
    duty = {}
    for gate, source in gates.items():
        # The printed clock may be another name of the same net.
        root = 'apb_pclk' if 'apb_pclk' in source else 'core_clk'
        if root not in edges:
            raise DutyError(f'{path}: gate {gate} on {root}, which no bank counts')
        if gate not in edges:
            continue  # macro gate, no bank
        if edges[gate] > edges[root]:
            raise DutyError(f'{path}: gated clock {gate} counts {edges[gate]} edges, more than the {edges[root]} '
                            f'of its source {root}')
        duty[gate] = (edges[gate], edges[root], root)
    if BUSY_NET not in nets:
        raise DutyError(f'{path}: no count of {BUSY_NET} (the SAD array\'s busy state)')
    if nets[BUSY_NET][1] != edges['core_clk']:
        raise DutyError(f'{path}: {BUSY_NET} counted over {nets[BUSY_NET][1]} edges, core_clk has {edges["core_clk"]}')
    return {'banks': banks, 'edges': edges, 'gates': gates, 'duty': duty, 'nets': nets, 'period': period,
            'frames': frames, 'end': end}


def gate_clock(instance):
    """Gated clock of a gate"""
    match = re.match(r'^(?:(.*)\.)?u_cg_(\w+)\.u_icg$', instance)
    if not match:
        raise DutyError(f'clock gate {instance}: not named PATH.u_cg_NAME.u_icg, as the clock-gate wrapper is')
    return (match.group(1) + '.' if match.group(1) else '') + 'gclk_' + match.group(2)


def mw(value_w):
    return value_w * 1e3


def estimate(level_dir, workload, fullframe):
    result = unit_power.analyse(level_dir, os.path.join(level_dir, 'power', 'instances.tsv'), {})
    if result['problems']:
        raise DutyError('; '.join(result['problems']))
    power, leakage, kind = result['power'], result['leakage'], result['kind']

    def dynamic(name):
        return power[name][1] - leakage[name]

    # Both logs of one RTL
    work_banks = {name: (k, bits, clock) for name, (k, bits, clock, _) in workload['banks'].items()}
    full_banks = {name: (k, bits, clock) for name, (k, bits, clock, _) in fullframe['banks'].items()}
    if work_banks != full_banks:
        differ = sorted(set(work_banks.items()) ^ set(full_banks.items()))
        raise DutyError(f'the two logs\' register banks differ ({len(differ)} entries, such as {differ[0][0]}): '
                        'not the same RTL')
    if workload['gates'] != fullframe['gates']:
        raise DutyError('the two logs\' GATE lines differ: not the same RTL')

    # Register clock gates
    gates = {}
    for instance in sorted(result['register_gates']):
        clock = gate_clock(instance)
        if clock not in workload['duty']:
            raise DutyError(f'register clock gate {instance}: its clock {clock} has no register bank in the logs')
        gates[instance] = clock
    unmatched = sorted(set(workload['duty']) - set(gates.values()))
    if unmatched:
        raise DutyError(f'gated clock {unmatched[0]} of the logs has no register clock gate in the netlist')

    rows = []
    scaled = {}
    for instance, clock in sorted(gates.items(), key=lambda item: item[1]):
        w_edges, w_source, root = workload['duty'][clock]
        f_edges, f_source, _ = fullframe['duty'][clock]
        d_work, d_full = w_edges / w_source, f_edges / f_source
        if w_edges == 0:
            raise DutyError(f'gated clock {clock} never opens in the workload run: its power there cannot be scaled')
        factor = d_full / d_work
        flops = [name for name, gate in result['flop_gate'].items() if gate == instance]
        tree = [name for name, gate in result['cell_gate'].items() if gate == instance]
        work = frame = 0.0
        for name in flops + tree:
            work += power[name][1]
            frame += leakage[name] + dynamic(name) * factor
            scaled[name] = True
        rows.append({'gate': clock, 'source': root, 'registers': len(flops), 'tree': len(tree), 'work_duty': d_work,
                     'full_duty': d_full, 'work_w': work, 'frame_w': frame,
                     'registers_w': sum(power[n][1] for n in flops), 'tree_w': sum(power[n][1] for n in tree)})

    # SAD columns by busy duty
    busy_work = workload['nets'][BUSY_NET][0] / workload['nets'][BUSY_NET][1]
    busy_full = fullframe['nets'][BUSY_NET][0] / fullframe['nets'][BUSY_NET][1]
    if busy_work == 0:
        raise DutyError(f'{BUSY_NET} is never high in the workload run')
    busy_factor = busy_full / busy_work
    sad_work = sad_frame = 0.0
    sad_cells = 0
    for name, winners in result['logic_rows'].items():
        share = sum(1 for row in winners if unit_power.COLUMN.match(row + '.')) / len(winners)
        if share:
            sad_cells += 1
            sad_work += power[name][1] * share
            sad_frame += (leakage[name] + dynamic(name) * busy_factor) * share

    # Unscaled power
    kept = {'free registers': 0.0, 'clock tree above the gates, the gates and the macro branches': 0.0,
            'other logic': 0.0}
    counts = {key: 0 for key in kept}
    for name, k in kind.items():
        if name in scaled:
            continue
        if k == 'register':
            key = 'free registers'
        elif k == 'clock':
            key = 'clock tree above the gates, the gates and the macro branches'
        elif k == 'logic':
            key = 'other logic'
        else:
            continue
        kept[key] += power[name][1]
        counts[key] += 1
    kept['other logic'] -= sad_work
    counts['other logic'] -= sad_cells

    groups = result['groups']
    cell_w = sum(groups.get(group, 0.0) for group in ('clock', 'register', 'logic'))
    frame_w = sum(row['frame_w'] for row in rows) + sad_frame + sum(kept.values())
    work_sum = sum(row['work_w'] for row in rows) + sad_work + sum(kept.values())
    if abs(work_sum - cell_w) > 1e-9 + 1e-6 * cell_w:
        raise DutyError(f'the parts sum to {mw(work_sum):.4f} mW, the cells to {mw(cell_w):.4f} mW')
    macros = {}
    for name, k in kind.items():
        if k == 'macro':
            cell = power[name][0]
            figure = next((value for size, value in MACRO_FIGURES if size in cell), None)
            if figure is None:
                raise DutyError(f'macro {name} ({cell}): no figure in the requirements for its type')
            # The figures are given at 0.888 ns and scale with the clock period.
            figure = round(figure * 0.888 / workload['period'], 2)
            macros.setdefault(cell, [0, figure])[0] += 1
    return {'result': result, 'rows': rows, 'busy': (busy_work, busy_full, workload['nets'][BUSY_NET],
            fullframe['nets'][BUSY_NET]), 'sad': (sad_cells, sad_work, sad_frame), 'kept': kept, 'counts': counts,
            'cell_w': cell_w, 'frame_w': frame_w, 'macros': macros}


def rst_table(headings, lines, text_columns=(0,)):
    return unit_power.rst_table(headings, lines, text_columns)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('level_dir', help='a sign-off level folder (power/, layout/, report.json)')
    parser.add_argument('--run', required=True, help='the sign-off run that made the folder')
    parser.add_argument('--commit', required=True, help='the commit that the sign-off run built')
    parser.add_argument('--workload', required=True, help='duty log of the workload run')
    parser.add_argument('--workload-run', required=True, help='name and commit of the workload duty run')
    parser.add_argument('--fullframe', required=True, help='duty log of the full-frame run of the same RTL')
    parser.add_argument('--fullframe-run', required=True, help='name and commit of the full-frame duty run')
    parser.add_argument('--out', required=True, help='output prefix: writes PREFIX.rst')
    parser.add_argument('--note', default='', help='a sentence for the head (the levels estimated, say)')
    args = parser.parse_args(argv)
    command = 'python3 runs/power/frame_power.py ' + shlex.join(argv if argv is not None else sys.argv[1:])
    try:
        workload = read_duty(args.workload)
        fullframe = read_duty(args.fullframe)
        with open(os.path.join(args.level_dir, 'report.json')) as handle:
            report = json.load(handle)
        level = report['name']
        figure = report['figures']['cell_power_mw']
        clocks = unit_power.read_clocks(os.path.join(args.level_dir, 'power', 'mode.sdc'))
        core_period = clocks['core_clk'][1]
        for label, log in (('workload', workload), ('full-frame', fullframe)):
            if abs(log['period'] - core_period) > 1e-6:
                raise DutyError(f'the {label} log ran at {log["period"]:.3f} ns, level {level}\'s core_clk is '
                                f'{core_period:.3f} ns')
        est = estimate(args.level_dir, workload, fullframe)
    except (OSError, KeyError, ValueError, unit_power.InputError, DutyError) as error:
        print(f'frame_power: FAIL: {error}', file=sys.stderr)
        return 1
    diff = (mw(est['cell_w']) - figure) / figure
    if abs(diff) > TOLERANCE:
        print(f'frame_power: FAIL: the cells sum to {mw(est["cell_w"]):.4f} mW, report.json\'s cell_power_mw is '
              f'{figure:.4f} mW ({100 * diff:+.2f}%)', file=sys.stderr)
        return 1
    write(args, command, level, report, clocks, workload, fullframe, est)
    macro_mw = sum(count * value for count, value in est['macros'].values())
    print(f'frame_power: {level}: standard cells {mw(est["cell_w"]):.3f} mW in the workload, '
          f'{mw(est["frame_w"]):.3f} mW estimated over a 4K60 frame; macros {macro_mw:.1f} mW; wrote {args.out}.rst')
    return 0


def write(args, command, level, report, clocks, workload, fullframe, est):
    rows, kept, counts = est['rows'], est['kept'], est['counts']
    sad_cells, sad_work, sad_frame = est['sad']
    busy_work, busy_full, busy_w_counts, busy_f_counts = est['busy']
    core_period = clocks['core_clk'][1]
    lines = []
    for row in rows:
        lines.append([row['gate'], row['source'], str(row['registers']), str(row['tree']), f'{row["work_duty"]:.4f}',
                      f'{row["full_duty"]:.4f}', f'{mw(row["work_w"]):.3f}', f'{mw(row["frame_w"]):.3f}'])
    gated_work = sum(row['work_w'] for row in rows)
    gated_frame = sum(row['frame_w'] for row in rows)
    lines.append([f'all {len(rows)} register clock gates', '', str(sum(r['registers'] for r in rows)),
                  str(sum(r['tree'] for r in rows)), '', '', f'{mw(gated_work):.3f}', f'{mw(gated_frame):.3f}'])
    summary = [['registers and tree below the register clock gates', f'{len(rows)} gates', 'open duty',
                f'{mw(gated_work):.3f}', f'{mw(gated_frame):.3f}'],
               ['SAD columns\' logic', f'{sad_cells:,} cells', f'busy {busy_work:.4f} to {busy_full:.4f}',
                f'{mw(sad_work):.3f}', f'{mw(sad_frame):.3f}']]
    for key, value in kept.items():
        summary.append([key, f'{counts[key]:,} cells', 'kept', f'{mw(value):.3f}', f'{mw(value):.3f}'])
    summary.append(['standard cells', '', '', f'{mw(est["cell_w"]):.3f}', f'{mw(est["frame_w"]):.3f}'])
    macro_lines = []
    macro_mw = 0.0
    for cell, (count, value) in sorted(est['macros'].items()):
        macro_lines.append(f'{count} {cell} at {value:g} mW')
        macro_mw += count * value
    summary.append(['macros (the requirements\' figures)', f'{sum(c for c, _ in est["macros"].values())} macros',
                    'figures', f'{report["figures"]["macro_power_mw"]:.3f}', f'{macro_mw:.3f}'])
    summary.append(['block', '', '', f'{mw(est["cell_w"]) + report["figures"]["macro_power_mw"]:.3f}',
                    f'{mw(est["frame_w"]) + macro_mw:.3f}'])

    frames = fullframe['frames']
    end = fullframe['end']
    span = ''
    if frames and end:
        first, start, period = frames
        span = (f' The full-frame run lasts {end:,} cycles: ISP frames 0 to {first - 1} sent as fast as the block '
                f'takes them as it starts ({start:,} cycles, {100 * start / end:.1f}% of the run), then one frame '
                f'every {period:,} cycles '
                '(the 4K60 frame period at 1.125 GHz) with two whole output frames; its counts cover the whole '
                'run, the start included.')
    title = f'Estimate of the power over a whole 4K60 frame, level {level}'
    head = [
        title, '=' * len(title), '',
        f'Generated file, do not edit: written by ``{command}`` (``make -f runs/power/power.mk power-frame``) from '
        f'the sign-off outputs of run {args.run} (commit {args.commit}), level ``{level}`` (core_clk '
        f'{core_period:.3f} ns), in {os.path.abspath(args.level_dir)}, and the duty logs '
        f'{os.path.abspath(args.workload)} (workload: {args.workload_run}) and '
        f'{os.path.abspath(args.fullframe)} (full frame: {args.fullframe_run}).', '',
        f'This is an estimate, not a sign-off figure: sign-off measures the power over the bench\'s workload run '
        f'only (report.json: cell_power_mw {report["figures"]["cell_power_mw"]:.3f} mW, macro_power_mw '
        f'{report["figures"]["macro_power_mw"]:.3f} mW), and this scales that run\'s power of each cell by the '
        'duty that the full-frame run counts on the same RTL.' + (' ' + args.note if args.note else ''), '',
        f':Method: each cell\'s power in power/instances.tsv (TT, the workload run) is split into leakage, kept, '
        'and internal plus switching power, which scales. The registers behind a register clock gate and the '
        'clock-tree cells between its GCLK and their clock pins scale by the gate\'s open duty in the full-frame '
        'run over that in the workload run (a gate\'s duty: its gated clock\'s edges over its source clock\'s, '
        f'core_clk or apb_pclk). The SAD columns\' logic (the {sad_cells:,} combinational cells that '
        'runs/power/unit_power.py gives to the columns, a shared cell by the columns\' share) scales by the '
        f'array\'s busy duty, ``{BUSY_NET}`` high at {busy_w_counts[0]:,} of {busy_w_counts[1]:,} edges in the '
        f'workload run and {busy_f_counts[0]:,} of {busy_f_counts[1]:,} in the full-frame run. The rest is kept '
        'as in the workload run: the free registers, the tree above the gates, the gates themselves and the '
        'macros\' branches (clocked on every edge in both runs), and all other logic, whose data activity the '
        'duty logs do not count.',
        f':Macros: at the requirements\' figures for IR analysis (3, 4 and 2 mW at 1.125 GHz, scaled with the clock), {", ".join(macro_lines)}: {macro_mw:g} mW, in '
        'place of the macro views\' power over the workload. The macros\' own clock gates have GATE lines but '
        'no counted bank behind them, so the logs give no macro access duty to scale by.',
        ':Runs: the workload run is the bench\'s ``+test=workload``; the full-frame run is the case of ``make '
        'fullframe`` (two whole 3840 x 2160 output frames). Both ran on the RTL as Yosys elaborates it; on that '
        'elaboration the encoder beats differ from the model (a known misreading of a part-select of '
        'eis_rsmp_out), so the runs\' beat checks fail and only their counts are used.' + span,
        ':Leaves out: the data activity of logic outside the SAD columns and of the free registers in the full '
        'frame (the resampler\'s and the fetch units\' logic work more of the frame than in the workload); the '
        'start of the full-frame run in its duty; glitch and wire power that do not follow the duty; the '
        'macros\' access duty.', '',
    ]
    out = list(head)
    out += [f'.. table:: The estimate at level {level}, in mW: each part\'s power in the workload run '
            '(sign-off\'s figures) and over a 4K60 frame (estimated).', '']
    out += ['   ' + line for line in rst_table(['part', 'size', 'scaled by', 'workload mW', 'frame mW'],
                                               summary, (0, 1, 2))]
    out += ['', f'.. table:: The register clock gates at level {level}: registers and tree cells behind each, the '
            'open duty in the workload and the full-frame run, and their power (registers and tree, leakage '
            'included) in mW.', '']
    out += ['   ' + line for line in rst_table(['gated clock', 'source', 'registers', 'tree cells', 'duty workload',
                                                 'duty frame', 'workload mW', 'frame mW'], lines, (0, 1))]
    with open(args.out + '.rst', 'w') as handle:
        handle.write('\n'.join(out) + '\n')


if __name__ == '__main__':
    sys.exit(main())
