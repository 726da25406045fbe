#!/usr/bin/env python3
# ===========================================================================
# macro_map.py  Generator of the sky130 to IHP replacement map
# ===========================================================================

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

# Areas of the cells come from the Liberty that synthesis reads, the areas
# of the memories from the SIZE of their LEF.
KITS = {
    'sky130': {
        'liberty': ['sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib'],
        'lef':     ['sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef'],
    },
    'ihp': {
        'liberty': ['ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'],
        'lef':     ['ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef',
                    'ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef'],
    },
}

# Each IHP cell of a wrapper and the sky130 cells that it replaces
REPLACES = {
    'RM_IHPSG13_2P_256x32_c2_bm_bist': {'sky130_sram_1kbyte_1rw1r_32x256_8': 1},
    'RM_IHPSG13_1P_256x64_c2_bm_bist': {'sky130_sram_1kbyte_1rw1r_32x256_8': 2},
    'sg13g2_slgcp_1':                  {'sky130_fd_sc_hd__sdlclkp_1': 1},
}

# Register names of the kit wrappers sync_2ff and reset_sync
SYNCHRONIZER = re.compile(r'^(.+)\.(sync_meta|sync_out)(\[\d+\])?(\$.*)?$')
RESET_SYNC = re.compile(r'^(.+)\.(release_meta|release_out)(\$.*)?$')

LEVELS = ['fde_branch', 'fde_top']
KIT_NAMES = {'sky130': 'sky130', 'ihp': 'IHP'}
BRANCH_COPIES = 4
BRANCH_COPIES_TEXT = 'four'
COMMAND = 'make macro-map'
RULE = '.. ' + '=' * 75


class MapError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty and LEF
# ---------------------------------------------------------------------------

def read_liberty(path):
    cells = {}
    cell = None
    depth = 0
    cell_depth = 0
    pin = None
    pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
            if match:
                cell = {'area': None, 'gate': False, 'flop': False, 'latch': False, 'clock': None,
                        'gate_in': None, 'gate_out': None, 'inputs': [], 'outputs': []}
                cells[match.group(1)] = cell
                cell_depth = depth + 1
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
                if match and depth == cell_depth:
                    pin = match.group(1)
                    pin_depth = depth + 1
                elif depth == cell_depth and text.startswith('area'):
                    cell['area'] = float(text.split(':')[1].strip(' ;'))
                elif depth == cell_depth and text.startswith('clock_gating_integrated_cell'):
                    cell['gate'] = True
                elif depth == cell_depth and re.match(r'ff\s*\(', text):
                    cell['flop'] = True
                elif depth == cell_depth and re.match(r'latch\s*\(', text):
                    cell['latch'] = True
                elif pin is not None and depth == pin_depth:
                    if re.match(r'clock\s*:\s*"?true', text):
                        cell['clock'] = pin
                    elif re.match(r'clock_gate_clock_pin\s*:\s*"?true', text):
                        cell['gate_in'] = pin
                    elif re.match(r'clock_gate_out_pin\s*:\s*"?true', text):
                        cell['gate_out'] = pin
                    elif re.match(r'direction\s*:\s*"?input', text):
                        cell['inputs'].append(pin)
                    elif re.match(r'direction\s*:\s*"?output', text):
                        cell['outputs'].append(pin)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None

    # Buffers and inverters carry a clock tree or a reset tree. Cells
    # without an output, such as fill, decap and antenna diodes, are
    # layout cells and stay out of the standard cell area.
    for cell in cells.values():
        if cell['gate']:
            cell['kind'] = 'gate'
        elif cell['flop'] or cell['latch']:
            cell['kind'] = 'register'
        elif not cell['outputs']:
            cell['kind'] = 'layout'
        elif len(cell['inputs']) == 1 and len(cell['outputs']) == 1:
            cell['kind'] = 'buffer'
        else:
            cell['kind'] = 'logic'
    return cells


def read_lef_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == 'MACRO':
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == 'SIZE' and fields[2] == 'BY':
                sizes[macro] = float(fields[1]) * float(fields[3])
    return sizes


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);',
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r'^module\s+%s\b(.*?)^endmodule' % re.escape(top), text,
                       re.MULTILINE | re.DOTALL)
    if not module:
        raise MapError('%s: no module %s' % (path, top))
    instances = []
    for match in INSTANCE.finditer(module.group(1)):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances.append((cell, plain(name), pins))
    if not instances:
        raise MapError('%s: no instances in %s' % (path, top))
    return instances


def register_bit(instance):
    return re.sub(r'\$_.*$', '', instance)


def register_name(bit):
    return re.sub(r'\[\d+\]$', '', bit)


def wrapper_of(instance):
    if '.' not in instance:
        return None
    return instance.rsplit('.', 1)[0]


class Netlist:
    def __init__(self, path, level, cells, macros):
        self.path = path
        self.cells = cells
        self.instances = read_netlist(path, level)
        self.loads = defaultdict(list)
        unknown = set()
        for cell, name, pins in self.instances:
            if cell in cells:
                for pin in cells[cell]['inputs']:
                    if pin in pins:
                        self.loads[pins[pin]].append((cell, name, pin, pins))
            elif cell not in macros and cell not in LEVELS:
                unknown.add(cell)
        if unknown:
            raise MapError('%s: cells in no Liberty or LEF: %s' % (path, ' '.join(sorted(unknown))))

    # Loads behind a net, through buffers and inverters: (cell, name, pin)
    def fanout(self, net):
        found = []
        seen = {net}
        nets = [net]
        while nets:
            for cell, name, pin, pins in self.loads.get(nets.pop(), []):
                if self.cells[cell]['kind'] == 'buffer':
                    out_net = pins.get(self.cells[cell]['outputs'][0])
                    if out_net is not None and out_net not in seen:
                        seen.add(out_net)
                        nets.append(out_net)
                else:
                    found.append((cell, name, pin))
        return found


# ---------------------------------------------------------------------------
# Inventory of one netlist
# ---------------------------------------------------------------------------

def inventory(path, level, cells, macros):
    netlist = Netlist(path, level, cells, macros)
    wrappers = defaultdict(list)
    gates = {}
    macro_list = []
    cell_area = 0.0
    flops = {}
    synchronizers = defaultdict(list)
    reset_syncs = defaultdict(list)
    release_nets = {}

    for cell, name, pins in netlist.instances:
        if cell in macros:
            wrappers[wrapper_of(name)].append((cell, name, macros[cell]))
            macro_list.append((cell, name, macros[cell]))
        elif cell in cells:
            kind = cells[cell]['kind']
            if kind == 'layout':
                continue
            cell_area += cells[cell]['area']
            if kind == 'gate':
                gates[name] = (cell, pins.get(cells[cell]['gate_out']))
            elif cells[cell]['flop']:
                flops[name] = (cell, cells[cell]['area'])
                match = SYNCHRONIZER.match(name)
                if match:
                    synchronizers[match.group(1)].append((cell, name, cells[cell]['area']))
                match = RESET_SYNC.match(name)
                if match:
                    reset_syncs[match.group(1)].append((cell, name, cells[cell]['area']))
                    if match.group(2) == 'release_out':
                        release_nets[match.group(1)] = pins.get(cells[cell]['outputs'][0])

    # Register bits that each gate clocks, through the clock tree
    gated = {}
    for name, (cell, out_net) in gates.items():
        bits = set()
        for load_cell, load_name, pin in netlist.fanout(out_net):
            if cells[load_cell]['flop'] and pin == cells[load_cell]['clock']:
                bits.add(register_bit(load_name))
        if not bits:
            raise MapError('%s: clock gate %s clocks no register' % (path, name))
        gated[name] = bits

    # Gates placed by a wrapper, and gates that synthesis inferred
    inferred = {}
    for name, (cell, out_net) in gates.items():
        wrapper = wrapper_of(name)
        if wrapper is not None:
            wrappers[wrapper].append((cell, name, cells[cell]['area']))
        else:
            inferred[name] = (cell, cells[cell]['area'], gated[name])

    # The scan bypass of a reset synchronizer is the logic that its output
    # reaches first, past buffers. Scan data pins of the chain do not count.
    for path_name, net in release_nets.items():
        bypass = [(cell, name, cells[cell]['area']) for cell, name, pin in netlist.fanout(net)
                  if cells[cell]['kind'] == 'logic']
        if not bypass:
            raise MapError('%s: reset synchronizer %s has no bypass logic' % (path, path_name))
        reset_syncs[path_name] += bypass
    for path_name in reset_syncs:
        if path_name not in release_nets:
            raise MapError('%s: reset synchronizer %s has no release_out register' % (path, path_name))

    # Registers of the memory wrappers, such as the sky130 read hold
    memory_wrappers = {wrapper_of(name) for cell, name, area in macro_list}
    wrapper_flops = [(cell, name, area) for name, (cell, area) in flops.items()
                     if any(name.startswith(wrapper + '.') for wrapper in memory_wrappers)]

    gate_list = [(cell, name, cells[cell]['area']) for name, (cell, out_net) in gates.items()]
    sync_list = [entry for entries in synchronizers.values() for entry in entries]
    reset_list = [entry for entries in reset_syncs.values() for entry in entries]
    return {'wrappers': dict(wrappers), 'inferred': inferred, 'gated': gated, 'macros': macro_list,
            'gates': gate_list,
            'synchronizers': dict(synchronizers), 'reset_syncs': dict(reset_syncs),
            'sync_cells': sync_list, 'reset_cells': reset_list, 'wrapper_flops': wrapper_flops,
            'cell_area': cell_area, 'path': path}


# ---------------------------------------------------------------------------
# Pairing of the two kits
# ---------------------------------------------------------------------------

def describe_registers(bits):
    registers = defaultdict(int)
    for bit in bits:
        registers[register_name(bit)] += 1
    names = sorted(registers)
    if not names:
        return 'no registers'
    if len(names) <= 2:
        return ', '.join('``%s`` (%d bits)' % (name, registers[name]) for name in names)
    return '``%s`` and %d more registers (%d bits)' % (names[0], len(names) - 1, len(bits))


def owner_wrapper(bits, wrappers):
    for wrapper in wrappers:
        if bits and all(bit.startswith(wrapper + '.') for bit in bits):
            return wrapper
    return None


def gate_order(name):
    match = re.search(r'(\d+)$', name)
    return (re.sub(r'\d+$', '', name), int(match.group(1)) if match else 0)


def gate_clusters(sky, ihp):
    # Gates of either kit that clock a common register bit join one cluster
    gates = [('sky', name) for name in sky] + [('ihp', name) for name in ihp]
    parent = {gate: gate for gate in gates}

    def root(gate):
        while parent[gate] != gate:
            parent[gate] = parent[parent[gate]]
            gate = parent[gate]
        return gate

    first_gate = {}
    for side, inferred in (('sky', sky), ('ihp', ihp)):
        for name, (cell, area, bits) in inferred.items():
            for bit in bits:
                if bit in first_gate:
                    parent[root((side, name))] = root(first_gate[bit])
                else:
                    first_gate[bit] = (side, name)

    clusters = defaultdict(lambda: {'sky': [], 'ihp': [], 'bits': set()})
    for side, name in gates:
        inferred = sky if side == 'sky' else ihp
        cell, area, bits = inferred[name]
        cluster = clusters[root((side, name))]
        cluster[side].append((cell, name, area))
        cluster['bits'] |= bits
    return sorted(clusters.values(), key=cluster_order)


def cluster_order(cluster):
    first = min((name for cell, name, area in cluster['sky'] or cluster['ihp']), key=gate_order)
    return (not cluster['sky'], gate_order(first))


def check_wrappers(level, sky, ihp):
    problems = []
    for wrapper in sorted(set(sky['wrappers']) - set(ihp['wrappers'])):
        problems.append('%s: wrapper instance %s is in the sky130 netlist %s but not in the IHP netlist %s'
                        % (level, wrapper, sky['path'], ihp['path']))
    for wrapper in sorted(set(ihp['wrappers']) - set(sky['wrappers'])):
        problems.append('%s: wrapper instance %s is in the IHP netlist %s but not in the sky130 netlist %s'
                        % (level, wrapper, ihp['path'], sky['path']))

    # Same wrapper content on both sides
    for wrapper in sorted(set(sky['wrappers']) & set(ihp['wrappers'])):
        expected = defaultdict(int)
        for cell, name, area in ihp['wrappers'][wrapper]:
            if cell not in REPLACES:
                problems.append('%s: wrapper instance %s holds %s, which has no sky130 counterpart'
                                % (level, wrapper, cell))
                continue
            for sky_cell, count in REPLACES[cell].items():
                expected[sky_cell] += count
        found = defaultdict(int)
        for cell, name, area in sky['wrappers'][wrapper]:
            found[cell] += 1
        if dict(expected) != dict(found):
            problems.append('%s: wrapper instance %s holds %s in the sky130 netlist %s, its IHP cells need %s'
                            % (level, wrapper, dict(found), sky['path'], dict(expected)))

    # Synchronizers keep their width and reset synchronizers their two stages
    for key, label in (('synchronizers', 'synchronizer'), ('reset_syncs', 'reset synchronizer')):
        for name in sorted(set(sky[key]) | set(ihp[key])):
            if name not in sky[key] or name not in ihp[key]:
                kit, other = ('sky130', ihp) if name in sky[key] else ('IHP', sky)
                problems.append('%s: %s %s is only in the %s netlist, not in %s'
                                % (level, label, name, kit, other['path']))
                continue
            counts = [sum(1 for cell, entry, area in side[key][name] if entry.startswith(name + '.'))
                      for side in (sky, ihp)]
            if counts[0] != counts[1]:
                problems.append('%s: %s %s has %d registers in sky130 and %d in IHP'
                                % (level, label, name, counts[0], counts[1]))
    if problems:
        raise MapError('\n'.join(problems))


def pair_level(level, sky, ihp):
    check_wrappers(level, sky, ihp)
    memories = {wrapper_of(name) for cell, name, area in sky['macros']}
    rows = []
    for kind, selected in (('memory', True), ('clock gate', False)):
        for wrapper in sorted(name for name in sky['wrappers'] if (name in memories) == selected):
            rows.append({'kind': kind, 'instance': '``%s``' % wrapper,
                         'sky': sorted(sky['wrappers'][wrapper]),
                         'ihp': sorted(ihp['wrappers'][wrapper]),
                         'note': wrapper_note(wrapper, sky, ihp)})

    # Inferred gates are paired by the register bits that they clock. The
    # read hold gates of one sky130 wrapper share a row.
    hold_rows = {}
    for cluster in gate_clusters(sky['inferred'], ihp['inferred']):
        names = [entry[1] for entry in cluster['sky'] or cluster['ihp']]
        owner = owner_wrapper(cluster['bits'], sky['wrappers'])
        registers = describe_registers(cluster['bits'])
        if not cluster['ihp'] and owner is not None:
            if owner in hold_rows:
                hold_rows[owner]['sky'] += cluster['sky']
                hold_rows[owner]['names'] += names
                continue
            note = 'read hold of ``%s``, which the IHP macro does not need' % owner
        elif not cluster['ihp']:
            note = '%s, held by an enable in IHP' % registers
        elif not cluster['sky']:
            note = '%s, held by an enable in sky130' % registers
        else:
            note = registers
        if cluster['sky'] and cluster['ihp']:
            note = '%s, IHP %s' % (note, gate_names([entry[1] for entry in cluster['ihp']]))
        row = {'kind': 'clock gate', 'names': names, 'sky': cluster['sky'], 'ihp': cluster['ihp'],
               'note': note}
        if not cluster['ihp'] and owner is not None:
            hold_rows[owner] = row
        rows.append(row)
    for row in rows:
        if 'names' in row:
            row['instance'] = gate_names(row.pop('names'))
            row['sky'] = sorted(row['sky'], key=lambda entry: gate_order(entry[1]))
            row['ihp'] = sorted(row['ihp'], key=lambda entry: gate_order(entry[1]))

    for name in sorted(sky['synchronizers']):
        stages = len(sky['synchronizers'][name])
        rows.append({'kind': 'synchronizer', 'instance': '``%s``' % name,
                     'sky': sky['synchronizers'][name], 'ihp': ihp['synchronizers'][name],
                     'note': 'two stages of %d bit%s' % (stages // 2, '' if stages == 2 else 's')})
    for name in sorted(sky['reset_syncs']):
        rows.append({'kind': 'reset synchronizer', 'instance': '``%s``' % name,
                     'sky': sky['reset_syncs'][name], 'ihp': ihp['reset_syncs'][name],
                     'note': 'two flops and the scan bypass'})
    return rows


def wrapper_note(wrapper, sky, ihp):
    if not any(name.startswith(wrapper + '.') for cell, name, area in sky['macros']):
        bits = [sum(len(side['gated'][name]) for cell, name, area in side['wrappers'][wrapper])
                for side in (sky, ihp)]
        return '{:,} register bits in sky130, {:,} in IHP'.format(*bits)
    sky_flops = sum(1 for cell, name, area in sky['wrapper_flops'] if name.startswith(wrapper + '.'))
    ihp_flops = sum(1 for cell, name, area in ihp['wrapper_flops'] if name.startswith(wrapper + '.'))
    return '%d wrapper flops in sky130, %d in IHP' % (sky_flops, ihp_flops)


def gate_names(names):
    names = sorted(names, key=gate_order)
    numbers = [gate_order(name)[1] for name in names]
    prefix = {gate_order(name)[0] for name in names}
    if len(names) > 2 and len(prefix) == 1 and numbers == list(range(numbers[0], numbers[0] + len(numbers))):
        return '``%s`` to ``%s``' % (names[0], names[-1])
    return ', '.join('``%s``' % name for name in names)


# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

def cells_text(entries):
    if not entries:
        return 'none'
    counts = defaultdict(int)
    for cell, name, area in entries:
        counts[cell] += 1
    return ', '.join(('%d x ``%s``' % (count, cell)) if count > 1 else '``%s``' % cell
                     for cell, count in sorted(counts.items()))


def area_sum(entries):
    return sum(area for cell, name, area in entries)


def table(header, body, widths):
    lines = ['.. list-table::', '   :header-rows: 1', '   :widths: ' + ' '.join(str(w) for w in widths), '']
    for row in [header] + body:
        for index, value in enumerate(row):
            lines.append(('   * - ' if index == 0 else '     - ') + value)
    lines.append('')
    return lines


TOTALS = [('Memory macros', 'macros'), ('Clock gates', 'gates'), ('Synchronizer flops', 'sync_cells'),
          ('Reset synchronizer cells', 'reset_cells'), ('Memory wrapper registers', 'wrapper_flops')]
TOTALS_HEADER = ['Item', 'sky130 count', 'sky130 area (um2)', 'IHP count', 'IHP area (um2)']
TOTALS_WIDTHS = [28, 12, 16, 12, 16]
MAP_HEADER = ['No', 'Kind', 'Instance', 'sky130', 'Area (um2)', 'IHP', 'Area (um2)', 'Remark']
MAP_WIDTHS = [4, 10, 18, 20, 9, 20, 9, 22]


def totals_rows(figures):
    rows = []
    for label, key in TOTALS:
        sky_count, sky_area, ihp_count, ihp_area = figures[key]
        rows.append([label, '{:,}'.format(sky_count), '%.1f' % sky_area,
                     '{:,}'.format(ihp_count), '%.1f' % ihp_area])
    sky_area, ihp_area = figures['cell_area']
    rows.append(['All standard cells', '-', '%.1f' % sky_area, '-', '%.1f' % ihp_area])
    return rows


def level_figures(sky, ihp):
    figures = {}
    for label, key in TOTALS:
        figures[key] = (len(sky[key]), area_sum(sky[key]), len(ihp[key]), area_sum(ihp[key]))
    figures['cell_area'] = (sky['cell_area'], ihp['cell_area'])
    return figures


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()[:12]


def write_document(path, paired, inventories, netlists):
    title = 'FDE equalizer: sky130 to IHP replacement map'
    lines = [RULE, '.. macro_map.rst  Kit replacement map, generated by scripts/macro_map.py', RULE, '',
             '=' * len(title), title, '=' * len(title), '',
             'The equalizer was first built with the sky130 kit. This map lists every',
             'memory macro, clock gate, synchronizer and reset synchronizer of the',
             'sky130 reference netlists with its replacement in the IHP netlists after',
             'routing, with instance counts and areas on each side. It is generated by',
             '``%s``, which runs ``scripts/macro_map.py``, and is not edited' % COMMAND,
             'by hand.', '',
             'The map was made from the netlists in the table below, given with the',
             'first twelve digits of their SHA-256.', '']
    body = []
    for kit in ('sky130', 'ihp'):
        for level in LEVELS:
            stage = 'synthesis' if kit == 'sky130' else 'routed'
            body.append([KIT_NAMES[kit], '``%s``' % level, stage, '``%s``' % netlists[kit][level],
                         '``%s``' % file_hash(netlists[kit][level])])
    lines += table(['Kit', 'Level', 'Stage', 'Netlist', 'SHA-256'], body, [8, 12, 10, 50, 14])
    lines += ['Memory areas are the SIZE of each macro\'s LEF, and cell areas are those',
              'of the slow-corner Liberty of each kit. The sky130 netlists come straight',
              'from synthesis, while the IHP netlists also hold the scan flops, clock',
              'tree, repair buffers, hold delay cells and tie cells of the layout.',
              'Cells without an output (fill, decap and antenna diodes) are left out of',
              'the standard cell area.', '']

    titles = {'fde_branch': 'Branch partition', 'fde_top': 'Top level'}
    figures = {}
    section = 0
    for level in LEVELS:
        section += 1
        heading = '%d. %s' % (section, titles[level])
        lines += [heading, '=' * len(heading), '']
        if level == 'fde_branch':
            lines += ['The branch is hardened once and placed %s times, so every row stands once'
                      % BRANCH_COPIES_TEXT,
                      'in each of ``u_branch0`` to ``u_branch3``. Areas are for one copy.', '']
        else:
            lines += ['The top level holds the shared memories and units. The branch instances',
                      'are given in the section above.', '']
        lines += ['The table below pairs every item of ``%s`` in the sky130 reference' % level,
                  'with its replacement in IHP. Wrappers, synchronizers and reset',
                  'synchronizers are named by their instance path. Gates that synthesis',
                  'inferred from register enables are paired by the register bits that they',
                  'clock, traced through the clock tree on the IHP side. A reset',
                  'synchronizer row holds its two flops and the scan bypass logic that its',
                  'output reaches.', '']
        body = []
        for number, row in enumerate(paired[level], 1):
            body.append([str(number), row['kind'], row['instance'], cells_text(row['sky']),
                         '%.1f' % area_sum(row['sky']), cells_text(row['ihp']), '%.1f' % area_sum(row['ihp']),
                         row['note']])
        lines += table(MAP_HEADER, body, MAP_WIDTHS)

        figures[level] = level_figures(inventories[level]['sky130'], inventories[level]['ihp'])
        lines += ['The totals of ``%s`` follow. Memory wrapper registers are the flops' % level,
                  'inside the memory wrappers. The IHP macros register their read data, so',
                  'only the sky130 wrappers hold a read register, with the clock gates that',
                  'synthesis infers for it.', '']
        lines += table(TOTALS_HEADER, totals_rows(figures[level]), TOTALS_WIDTHS)

    section += 1
    heading = '%d. Whole equalizer' % section
    lines += [heading, '=' * len(heading), '',
              'The whole equalizer holds the top level and %s copies of the branch. Its' % BRANCH_COPIES_TEXT,
              'totals on both kits are given below.', '']
    chip = {}
    for key, value in figures['fde_top'].items():
        chip[key] = tuple(top + BRANCH_COPIES * branch for top, branch in zip(value, figures['fde_branch'][key]))
    figures['chip'] = chip
    lines += table(TOTALS_HEADER, totals_rows(chip), TOTALS_WIDTHS)

    with open(path, 'w') as handle:
        handle.write('\n'.join(lines).rstrip('\n') + '\n')
    return figures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='sky130 to IHP replacement map')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT', '/opt/pdk'))
    parser.add_argument('--output', required=True)
    parser.add_argument('sky130_branch')
    parser.add_argument('sky130_top')
    parser.add_argument('ihp_branch')
    parser.add_argument('ihp_top')
    args = parser.parse_args()

    netlists = {'sky130': {'fde_branch': args.sky130_branch, 'fde_top': args.sky130_top},
                'ihp':    {'fde_branch': args.ihp_branch, 'fde_top': args.ihp_top}}

    try:
        inventories = defaultdict(dict)
        for kit, views in KITS.items():
            cells = {}
            for path in views['liberty']:
                cells.update(read_liberty(os.path.join(args.pdk_root, path)))
            macros = {}
            for path in views['lef']:
                macros.update(read_lef_sizes(os.path.join(args.pdk_root, path)))
            if not cells or not macros:
                raise MapError('%s: no cells or no macros read from the kit' % kit)
            for level in LEVELS:
                inventories[level][kit] = inventory(netlists[kit][level], level, cells, macros)

        paired = {level: pair_level(level, inventories[level]['sky130'], inventories[level]['ihp'])
                  for level in LEVELS}
        for level in LEVELS:
            kinds = {row['kind'] for row in paired[level] if row['sky']}
            for kind in ('memory', 'clock gate', 'synchronizer', 'reset synchronizer'):
                if kind not in kinds:
                    raise MapError('%s: no %s found' % (level, kind))
        figures = write_document(args.output, paired, inventories, netlists)
    except (MapError, OSError) as error:
        print('macro map: FAILED', file=sys.stderr)
        print(str(error), file=sys.stderr)
        return 1

    for level in LEVELS + ['chip']:
        for label, key in TOTALS:
            sky_count, sky_area, ihp_count, ihp_area = figures[level][key]
            print('macro map: %-10s %-25s sky130 %4d %10.1f um2   IHP %4d %10.1f um2'
                  % (level, label, sky_count, sky_area, ihp_count, ihp_area))
        sky_area, ihp_area = figures[level]['cell_area']
        print('macro map: %-10s %-25s sky130      %10.1f um2   IHP      %10.1f um2'
              % (level, 'All standard cells', sky_area, ihp_area))
    print('macro map: wrote %s' % args.output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
