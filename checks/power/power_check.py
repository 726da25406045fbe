#!/usr/bin/env python3
# ===========================================================================
# power_check.py  Idle share and full-load target of the standard cells
# ===========================================================================

import argparse
import gzip
import json
import os
import re
import sys

BLOCK_CYCLES = 4608
CORE_PERIOD_PS = 7233.8
CORNERS = (('typ', 'typ_1p20V_25C'), ('slow', 'slow_1p08V_125C'))
STD_GROUPS = ('Clock', 'Sequential', 'Combinational')
LEVELS = ('top', 'branch0', 'branch1', 'branch2', 'branch3')
CLASSES = ('clock tree', 'clock gates', 'flops', 'logic', 'physical')
MEMORIES = 18
SUM_TOLERANCE = 0.01
SHOWN = 12

WINDOW = re.compile(r'^POWER WINDOW (\S+) first (\d+) cycles (\d+) start_ps (\d+) end_ps (\d+) '
                    r'blocks (\d+) errors (\d+) scan_en (\d+) (OK|FAULT)\s*$')
COUNT = re.compile(r'^\s*(\S+)\s+(\d+)\s*$')
OPEN_BY_DESIGN = re.compile(r'^(spare_\d+_\w+|u_regs\.u_revision\d+\.u_(high|low))$')


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Results of one window
# ---------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        raise InputError('%s is missing' % path)
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def read_json(path):
    try:
        return json.loads(read_text(path))
    except ValueError as error:
        raise InputError('%s is no JSON: %s' % (path, error))


def read_window(folder):
    lines = [line for line in read_text(os.path.join(folder, 'window.txt')).splitlines() if line.strip()]
    if len(lines) != 1 or not WINDOW.match(lines[0]):
        raise InputError('%s/window.txt holds no window line' % folder)
    fields = WINDOW.match(lines[0]).groups()
    return dict(state=fields[0], first=int(fields[1]), cycles=int(fields[2]), start_ps=int(fields[3]),
                end_ps=int(fields[4]), blocks=int(fields[5]), errors=int(fields[6]), scan_en=int(fields[7]),
                status=fields[8])


def read_annotation(folder):
    path = os.path.join(folder, 'annotation.txt')
    counts = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith('wrote '):
            continue
        match = COUNT.match(line)
        if not match:
            raise InputError('%s: unparsed line: %s' % (path, line.strip()))
        counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    if 'unannotated' not in counts:
        raise InputError('%s holds no count of unannotated pins' % path)
    return counts


def read_parasitics(folder):
    path = os.path.join(folder, 'parasitics.txt')
    counts = {}
    pins = []
    for line in read_text(path).splitlines():
        match = re.match(r'^Found (\d+) (unannotated|partially unannotated) drivers\.\s*$', line)
        if match:
            counts[match.group(2)] = int(match.group(1))
        elif line.strip() and not line.startswith('wrote ') and not line.rstrip().endswith(':'):
            pins.append(line.strip())
    if set(counts) != {'unannotated', 'partially unannotated'}:
        raise InputError('%s holds no counts of drivers without parasitics' % path)
    if len(pins) != counts['unannotated'] + counts['partially unannotated']:
        raise InputError('%s lists %d drivers, counts %d' % (path, len(pins), sum(counts.values())))
    return pins


def read_groups(folder, corner):
    path = os.path.join(folder, 'groups_%s.json' % corner)
    groups = read_json(path)
    for group in STD_GROUPS + ('Macro', 'Pad', 'Total'):
        if group not in groups or 'total' not in groups[group]:
            raise InputError('%s has no group %s' % (path, group))
    return groups


def read_cells(folder):
    references = {}
    path = os.path.join(folder, 'cells.tsv.gz')
    for line in read_text(path).splitlines():
        parts = line.split('\t')
        if len(parts) != 2:
            raise InputError('%s: unparsed line: %s' % (path, line.strip()))
        references[parts[0]] = parts[1]
    cells = []
    # The power report escapes the brackets of a name, the cell list not
    for entry in read_json(os.path.join(folder, 'cells_typ.json.gz')):
        name = entry['name'].replace('\\', '')
        if name not in references:
            raise InputError('%s: the cell power names %s, which the cell list lacks' % (folder, name))
        cells.append((name, references[name], float(entry['total'])))
    if len(cells) != len(references):
        raise InputError('%s: %d cells with power, %d cells listed' % (folder, len(cells), len(references)))
    return cells


def cell_level(name):
    match = re.match(r'u_branch(\d)/', name)
    return 'branch' + match.group(1) if match else 'top'


def cell_class(name, reference):
    leaf = name.split('/')[-1]
    if reference.startswith('RM_'):
        return 'memory'
    if re.search(r'gcp', reference):
        return 'clock gates'
    if leaf.startswith('clkbuf_') or leaf.startswith('clkload') or leaf.startswith('clkdly_'):
        return 'clock tree'
    if re.search(r'_(s?dfr|dfs|dlh|dll|sdf)', reference):
        return 'flops'
    if re.search(r'_(fill|decap|antenna|tiehi|tielo)', reference):
        return 'physical'
    return 'logic'


# The clock tree builder names each buffer after the net it drives from:
# a clock port, or a gated clock net of the netlist (a name starting with _).
# The layout's balancing chains are named after their side of the gates.
def tree_root(name):
    chain = re.match(r'^clkdly_(gated|clk_core)_', name.split('/')[-1])
    if chain:
        return 'gated clocks' if chain.group(1) == 'gated' else 'clk_core'
    match = re.match(r'^clkbuf_(?:leaf_)?\d+(?:_\d+)*(?:__f)?_(.+)$', name.split('/')[-1])
    if not match:
        return 'other'
    return 'gated clocks' if match.group(1).startswith('_') else match.group(1)


def load(folder):
    result = dict(folder=folder, window=read_window(folder), annotation=read_annotation(folder))
    result['groups'] = {corner: read_groups(folder, corner) for corner, _ in CORNERS}
    result['cells'] = read_cells(folder)
    result['parasitics'] = read_parasitics(folder)
    return result


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------

def mw(value):
    return value * 1e3


def std_power(groups):
    return sum(groups[group]['total'] for group in STD_GROUPS)


def breakdown(cells):
    table = {(level, kind): 0.0 for level in LEVELS for kind in CLASSES + ('memory',)}
    counts = {level: 0 for level in LEVELS}
    for name, reference, total in cells:
        level = cell_level(name)
        table[(level, cell_class(name, reference))] += total
        counts[level] += 1
    return table, counts


def judge(idle, full, limit, min_share, full_limit_mw):
    faults = []
    lines = []

    # Windows
    lines.append('1. Windows')
    lines.append('   %-9s %-9s %11s %7s %10s %6s %13s %8s' % ('run', 'state', 'first cycle', 'cycles', 'blocks out',
                                                             'errors', 'duration (us)', 'scan_en'))
    for role, result, state in (('idle', idle, 'idle'), ('full', full, 'workload')):
        window = result['window']
        duration = window['end_ps'] - window['start_ps']
        lines.append('   %-9s %-9s %11d %7d %10d %6d %13.3f %8d' % (role, window['state'], window['first'],
                                                                   window['cycles'], window['blocks'],
                                                                   window['errors'], duration / 1e6,
                                                                   window['scan_en']))
        if window['status'] != 'OK' or window['errors'] != 0:
            faults.append('%s window marked %s with %d bench errors' % (role, window['status'], window['errors']))
        if window['state'] != state:
            faults.append('%s result comes from a %s window, not from the %s state' % (role, window['state'], state))
        if window['cycles'] <= 0 or window['cycles'] % BLOCK_CYCLES != 0:
            faults.append('%s window of %d cycles is no whole number of block periods' % (role, window['cycles']))
        if abs(duration / max(window['cycles'], 1) - CORE_PERIOD_PS) > 1.0:
            faults.append('%s window lasts %d ps, not %d core cycles' % (role, duration, window['cycles']))
        expected_blocks = window['cycles'] // BLOCK_CYCLES if state == 'workload' else 0
        if window['state'] == state and window['blocks'] != expected_blocks:
            faults.append('%s window saw %d blocks out, expected %d' % (role, window['blocks'], expected_blocks))
    if idle['window']['cycles'] != full['window']['cycles']:
        faults.append('idle window of %d cycles and full-load window of %d differ in length'
                      % (idle['window']['cycles'], full['window']['cycles']))

    # Annotation
    lines.append('')
    lines.append('2. Pins with activity from the dump')
    for role, result in (('idle', idle), ('full', full)):
        counts = result['annotation']
        total = sum(counts.values())
        annotated = counts.get('vcd', 0)
        share = annotated / total if total else 0.0
        lines.append('   %-5s %9d of %9d  %6.2f%%' % (role, annotated, total, 100.0 * share))
        if share < min_share:
            faults.append('%s: %d of %d pins annotated from the activity file (%.1f%%), below %.0f%%'
                          % (role, annotated, total, 100.0 * share, 100.0 * min_share))

    # Drivers without parasitics, allowed only on outputs that are open by
    # design: unused memory outputs, the spare cells' outputs and the unused
    # cell of each revision tie pair
    lines.append('')
    lines.append('   Drivers without extracted parasitics, allowed on memory outputs without load,')
    lines.append('   spare cells and unused revision tie cells')
    for role, result in (('idle', idle), ('full', full)):
        memories = set(cell[0] for cell in result['cells'] if cell[1].startswith('RM_'))
        others = [pin for pin in result['parasitics'] if pin.rsplit('/', 1)[0] not in memories
                  and not OPEN_BY_DESIGN.match(pin.rsplit('/', 1)[0].rsplit('/', 1)[-1])]
        lines.append('   %-5s %9d' % (role, len(result['parasitics'])))
        if others:
            faults.append('%s: %d drivers without parasitics outside the memories, first %s'
                          % (role, len(others), others[0]))

    # Cell sums against the tool's groups
    for role, result in (('idle', idle), ('full', full)):
        cells = result['cells']
        memories = [cell for cell in cells if cell[1].startswith('RM_')]
        std_sum = sum(cell[2] for cell in cells if not cell[1].startswith('RM_'))
        memory_sum = sum(cell[2] for cell in memories)
        groups = result['groups']['typ']
        if len(memories) != MEMORIES:
            faults.append('%s: %d memories found, %d expected' % (role, len(memories), MEMORIES))
        for label, cell_sum, group_sum in (('standard-cell', std_sum, std_power(groups)),
                                           ('memory', memory_sum, groups['Macro']['total'])):
            if abs(cell_sum - group_sum) > SUM_TOLERANCE * group_sum + 1e-6:
                faults.append('%s: %s power summed by cell %.4f mW, by group %.4f mW'
                              % (role, label, mw(cell_sum), mw(group_sum)))
        if groups['Pad']['total'] != 0.0:
            faults.append('%s: pad power %.4f mW in a design without pads' % (role, mw(groups['Pad']['total'])))
        _, counts = breakdown(cells)
        branch_counts = [counts[level] for level in LEVELS[1:]]
        if counts['top'] == 0 or min(branch_counts) == 0 or len(set(branch_counts)) != 1:
            faults.append('%s: cells by level %s, expected the top and four equal branches' % (role, counts))

    # Groups and ratio at each corner
    ratios = {}
    section = 3
    for corner, name in CORNERS:
        lines.append('')
        lines.append('%d. Power by group at %s (mW)' % (section, name))
        section += 1
        lines.append('   %-22s %10s %10s' % ('group', 'idle', 'full load'))
        for group, label in (('Clock', 'clock'), ('Sequential', 'sequential'),
                             ('Combinational', 'combinational')):
            lines.append('   %-22s %10.3f %10.3f' % (label, mw(idle['groups'][corner][group]['total']),
                                                     mw(full['groups'][corner][group]['total'])))
        idle_std = std_power(idle['groups'][corner])
        full_std = std_power(full['groups'][corner])
        lines.append('   %-22s %10.3f %10.3f' % ('standard cells', mw(idle_std), mw(full_std)))
        lines.append('   %-22s %10.3f %10.3f' % ('macro', mw(idle['groups'][corner]['Macro']['total']),
                                                 mw(full['groups'][corner]['Macro']['total'])))
        lines.append('   %-22s %10.3f %10.3f' % ('total', mw(idle['groups'][corner]['Total']['total']),
                                                 mw(full['groups'][corner]['Total']['total'])))
        ratio = idle_std / full_std if full_std > 0 else float('inf')
        ratios[corner] = (idle_std, full_std, ratio)
        lines.append('   standard-cell idle power is %.1f%% of full load' % (100.0 * ratio))

    # Breakdown by level and class at the typical corner
    lines.append('')
    lines.append('%d. Standard-cell power by level and class at typ_1p20V_25C (mW, idle / full load)' % section)
    section += 1
    idle_table, _ = breakdown(idle['cells'])
    full_table, _ = breakdown(full['cells'])
    lines.append('   %-8s' % 'level' + ''.join('%17s' % kind for kind in CLASSES + ('total',)))
    for level in LEVELS:
        row = '   %-8s' % level
        for kind in CLASSES:
            row += '%17s' % ('%.3f / %.3f' % (mw(idle_table[(level, kind)]), mw(full_table[(level, kind)])))
        idle_level = sum(idle_table[(level, kind)] for kind in CLASSES)
        full_level = sum(full_table[(level, kind)] for kind in CLASSES)
        row += '%17s' % ('%.3f / %.3f' % (mw(idle_level), mw(full_level)))
        lines.append(row)

    # Clock tree by the net it starts from
    lines.append('')
    lines.append('%d. Clock tree power by root at typ_1p20V_25C (mW, idle / full load)' % section)
    section += 1
    trees = {}
    for role, result in (('idle', idle), ('full', full)):
        for name, reference, total in result['cells']:
            if cell_class(name, reference) == 'clock tree':
                key = ('top' if cell_level(name) == 'top' else 'branches', tree_root(name))
                trees.setdefault(key, {'idle': 0.0, 'full': 0.0})[role] += total
    for (level, root), power in sorted(trees.items()):
        lines.append('   %-9s %-14s %8.3f / %.3f' % (level, root, mw(power['idle']), mw(power['full'])))

    # Highest idle consumers
    lines.append('')
    lines.append('%d. Standard cells of highest idle power at typ_1p20V_25C (mW)' % section)
    std_cells = sorted((cell for cell in idle['cells'] if not cell[1].startswith('RM_')),
                       key=lambda cell: cell[2], reverse=True)
    for name, reference, total in std_cells[:SHOWN]:
        lines.append('   %8.4f  %-22s %s' % (mw(total), reference, name))

    # Verdict at the typical corner: the idle share, and full load against
    # its target
    idle_std, full_std, ratio = ratios['typ']
    summary = ('idle standard-cell power %.3f mW is %.1f%% of full load %.3f mW at typ_1p20V_25C'
               % (mw(idle_std), 100.0 * ratio, mw(full_std)))
    if ratio > limit:
        faults.append('%s, above the limit of %.0f%%' % (summary, 100.0 * limit))
    if mw(full_std) > full_limit_mw:
        faults.append('full-load standard-cell power %.3f mW at typ_1p20V_25C is above the target of %.3f mW'
                      % (mw(full_std), full_limit_mw))
    return lines, faults, summary, limit


def main():
    parser = argparse.ArgumentParser(description='Idle against full-load standard-cell power')
    parser.add_argument('--idle', required=True, help='result folder of the idle window')
    parser.add_argument('--full', required=True, help='result folder of the full-load window')
    parser.add_argument('--limit', type=float, required=True, help='largest idle share of full load')
    parser.add_argument('--min-share', type=float, required=True, help='least share of annotated pins')
    parser.add_argument('--full-reference', type=float, required=True,
                        help='full-load standard-cell power of the reference release in mW')
    parser.add_argument('--full-margin', type=float, required=True,
                        help='largest rise of full-load power over the reference, as a share')
    parser.add_argument('--report', required=True, help='report to write')
    args = parser.parse_args()

    full_limit_mw = args.full_reference * (1.0 + args.full_margin)
    header = ['check-idle-power  idle: %s  full load: %s' % (args.idle, args.full), '']
    try:
        lines, faults, summary, limit = judge(load(args.idle), load(args.full), args.limit, args.min_share,
                                              full_limit_mw)
    except (InputError, KeyError, TypeError, ValueError) as error:
        lines, faults, summary, limit = ['input fault: %s' % error], ['input fault: %s' % error], '', args.limit

    text = header + lines + ['']
    text += ['FAIL %s' % fault for fault in faults]
    if faults:
        text.append('FAIL check-idle-power: %s' % faults[0])
    else:
        text.append('PASS check-idle-power: %s, limit %.0f%%, full-load target %.3f mW'
                    % (summary, 100.0 * limit, full_limit_mw))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(text) + '\n')
    print('\n'.join(text))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
