#!/usr/bin/env python3
# ===========================================================================
# macro_map.py  Generator of the sky130 to IHP replacement map
# ===========================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap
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


# Input pins of each macro with their width, bus bits counted under one name
def read_lef_inputs(path):
    inputs = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == 'MACRO':
                macro = fields[1]
                inputs[macro] = defaultdict(int)
            elif macro and len(fields) >= 2 and fields[0] == 'PIN':
                pin = re.sub(r'\[\d+\]$', '', fields[1])
            elif macro and pin and len(fields) >= 2 and fields[0] == 'DIRECTION':
                if fields[1] == 'INPUT':
                    inputs[macro][pin] += 1
                pin = None
    return {macro: dict(pins) for macro, pins in inputs.items()}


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

    # Connections are traced from instance pins only
    if re.search(r'^\s*assign\b', module.group(1), re.MULTILINE):
        raise MapError('%s: %s holds assign statements, which the map does not trace' % (path, top))
    return instances


def connection_bits(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        text = text[1:-1]
    return [plain(bit) for bit in text.split(',') if bit.strip()]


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
        self.drivers = {}
        unknown = set()
        for cell, name, pins in self.instances:
            if cell in cells:
                for pin in cells[cell]['inputs']:
                    if pin in pins:
                        self.loads[pins[pin]].append((cell, name, pin, pins))
                for pin in cells[cell]['outputs'] + [cells[cell]['gate_out']]:
                    if pin in pins:
                        self.drivers[pins[pin]] = (cell, name, pins)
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

    def combinational(self, cell):
        return self.cells[cell]['kind'] in ('logic', 'buffer')

    # Registers and clock gates behind nets, through logic
    def sources(self, nets):
        registers = set()
        seen = set(nets)
        todo = list(nets)
        while todo:
            net = todo.pop()
            if net not in self.drivers:
                continue
            cell, name, pins = self.drivers[net]
            if not self.combinational(cell):
                registers.add(register_bit(name))
                continue
            for pin in self.cells[cell]['inputs']:
                if pins.get(pin) is not None and pins[pin] not in seen:
                    seen.add(pins[pin])
                    todo.append(pins[pin])
        return registers

    # Output nets of the registers and clock gates of the given names
    def outputs_of(self, registers):
        nets = []
        found = set()
        for cell, name, pins in self.instances:
            if cell in self.cells and register_bit(name) in registers:
                found.add(register_bit(name))
                for pin in self.cells[cell]['outputs'] + [self.cells[cell]['gate_out']]:
                    if pin in pins:
                        nets.append(pins[pin])
        return nets, registers - found

    # Logic, buffers and inverters that nets reach, up to the next register
    def reach(self, nets):
        found = set()
        seen = set(nets)
        todo = list(nets)
        while todo:
            for cell, name, pin, pins in self.loads.get(todo.pop(), []):
                if name in found or not self.combinational(cell):
                    continue
                found.add(name)
                for out in self.cells[cell]['outputs']:
                    if pins.get(out) is not None and pins[out] not in seen:
                        seen.add(pins[out])
                        todo.append(pins[out])
        return found

    # Cells of a reached set that lie behind nets: those on a path from the
    # start of the set to the nets
    def between(self, reached, nets):
        found = {}
        seen = set(nets)
        todo = list(nets)
        while todo:
            driver = self.drivers.get(todo.pop())
            if driver is None or driver[1] not in reached or driver[1] in found:
                continue
            cell, name, pins = driver
            found[name] = cell
            for pin in self.cells[cell]['inputs']:
                if pins.get(pin) is not None and pins[pin] not in seen:
                    seen.add(pins[pin])
                    todo.append(pins[pin])
        return found

    # Tie cell that drives a net, through buffers and inverters
    def tie_of(self, net):
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            cell, name, pins = self.drivers[net]
            if self.cells[cell]['kind'] == 'buffer':
                net = pins.get(self.cells[cell]['inputs'][0])
            elif not self.cells[cell]['inputs'] and self.combinational(cell):
                return cell, name
            else:
                return None
        return None


# ---------------------------------------------------------------------------
# Inventory of one netlist
# ---------------------------------------------------------------------------

def inventory(path, level, cells, macros, macro_inputs):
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
            'cell_area': cell_area, 'path': path, 'netlist': netlist, 'macro_inputs': macro_inputs}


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
        if kind == 'memory':
            rows += test_rows(sorted(memories), sky, ihp)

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
# Memory test path
# ---------------------------------------------------------------------------

BIST_PIN = re.compile(r'^[AB]_BIST_')
BIST_DATA = re.compile(r'^[AB]_BIST_DIN$')
BIST_ENABLE = re.compile(r'^[AB]_BIST_EN$')
BIST_CLOCK = re.compile(r'^[AB]_BIST_CLK$')


# Input pins of a wrapper's macros, each as (instance, pin, nets)
def macro_pins(side, wrapper, selected=None):
    netlist = side['netlist']
    found = []
    for cell, name, pins in netlist.instances:
        if cell not in side['macro_inputs'] or wrapper_of(name) != wrapper:
            continue
        for pin, width in sorted(side['macro_inputs'][cell].items()):
            if selected is not None and not selected.match(pin):
                continue
            if pin not in pins:
                raise MapError('%s: input %s of macro %s is not connected' % (netlist.path, pin, name))
            nets = connection_bits(pins[pin])
            if len(nets) != width:
                raise MapError('%s: input %s of macro %s has %d nets for %d bits'
                               % (netlist.path, pin, name, len(nets), width))
            found.append((name, pin, nets))
    if not found:
        raise MapError('%s: wrapper instance %s has no macro inputs%s'
                       % (netlist.path, wrapper, '' if selected is None else ' of the BIST port'))
    return found


# The test sources are the registers and clock gates behind the BIST
# control pins of the IHP macros, past logic, without the reset
# synchronizers. The select is the part behind BIST_EN. Every BIST enable
# and clock must have a source of its own.
def test_sources(wrapper, ihp):
    netlist = ihp['netlist']
    pins = macro_pins(ihp, wrapper, BIST_PIN)
    unsourced = []
    for name, pin, nets in pins:
        if BIST_ENABLE.match(pin) or BIST_CLOCK.match(pin):
            if not all(any(not RESET_SYNC.match(source) for source in netlist.sources([net]))
                       for net in nets):
                unsourced.append('%s %s' % (name, pin))
    if unsourced:
        raise MapError('%s: wrapper instance %s has BIST enables or clocks that reach no register: %s'
                       % (netlist.path, wrapper, ', '.join(unsourced)))
    control = [net for name, pin, nets in pins if not BIST_DATA.match(pin) for net in nets]
    enable = [net for name, pin, nets in pins if BIST_ENABLE.match(pin) for net in nets]
    registers = {name for name in netlist.sources(control) if not RESET_SYNC.match(name)}
    select = {name for name in netlist.sources(enable) if not RESET_SYNC.match(name)}
    return registers, select


def logic_cells(netlist, names):
    return {name: cell for name, cell in names.items() if netlist.cells[cell]['kind'] == 'logic'}


def wrapper_test_path(wrapper, sky, ihp):
    registers, select = test_sources(wrapper, ihp)

    # IHP: logic in front of the BIST pins, and their tie cells. A control
    # pin that is not tied must come from a test source.
    netlist = ihp['netlist']
    start = netlist.outputs_of(registers)[0]
    nets = []
    ihp_cells = {}
    unsourced = []
    for name, pin, bits in macro_pins(ihp, wrapper, BIST_PIN):
        missed = 0
        for net in bits:
            tie = netlist.tie_of(net)
            if tie is not None:
                ihp_cells[tie[1]] = tie[0]
            elif net not in netlist.drivers or (not BIST_DATA.match(pin) and
                                                not netlist.sources([net]) & registers):
                missed += 1
        if missed:
            unsourced.append('%s %s (%d of %d bits)' % (name, pin, missed, len(bits)))
        nets += bits
    if unsourced:
        raise MapError('%s: wrapper instance %s has BIST inputs without a driver or test source: %s'
                       % (netlist.path, wrapper, ', '.join(unsourced)))
    tied = len(ihp_cells)
    ihp_cells.update(logic_cells(netlist, netlist.between(netlist.reach(start), nets)))

    # sky130: every macro input that is not tied must come through the select
    netlist = sky['netlist']
    start, missing = netlist.outputs_of(registers)
    if missing:
        raise MapError('%s: test sources of wrapper instance %s are not in the sky130 netlist: %s'
                       % (netlist.path, wrapper, ', '.join(sorted(missing))))
    selected = netlist.reach(netlist.outputs_of(select)[0])
    nets = []
    unreached = []
    for name, pin, bits in macro_pins(sky, wrapper):
        open_bits = [net for net in bits if netlist.tie_of(net) is None]
        missed = [net for net in open_bits if netlist.drivers.get(net, (None, None))[1] not in selected]
        if missed:
            unreached.append('%s %s (%d of %d bits)' % (name, pin, len(missed), len(bits)))
        nets += open_bits
    if unreached:
        raise MapError('%s: wrapper instance %s has macro inputs that the test select %s does not reach: %s'
                       % (netlist.path, wrapper, ', '.join(sorted(select)), ', '.join(unreached)))
    sky_cells = logic_cells(netlist, netlist.between(netlist.reach(start), nets))

    if not sky_cells or not ihp_cells:
        raise MapError('wrapper instance %s: no test path found in %s'
                       % (wrapper, sky['path'] if not sky_cells else ihp['path']))
    return {'sky': sky_cells, 'ihp': ihp_cells, 'bits': len(nets), 'tied': tied, 'sources': registers}


# One row a wrapper with the cells of its own path, and one row with the
# cells that the paths of several wrappers share
def test_rows(wrappers, sky, ihp):
    paths = {wrapper: wrapper_test_path(wrapper, sky, ihp) for wrapper in wrappers}
    owners = {'sky': defaultdict(set), 'ihp': defaultdict(set)}
    for wrapper, path in paths.items():
        for side in owners:
            for name in path[side]:
                owners[side][name].add(wrapper)

    rows = []
    for wrapper in wrappers:
        row = {'kind': 'memory test', 'instance': '``%s``' % wrapper,
               'note': '%d macro input bits multiplexed in sky130, %d BIST pin bits tied in IHP'
                       % (paths[wrapper]['bits'], paths[wrapper]['tied'])}
        for side, inventory in (('sky', sky), ('ihp', ihp)):
            row[side] = sorted((cell, name, inventory['netlist'].cells[cell]['area'])
                               for name, cell in paths[wrapper][side].items()
                               if len(owners[side][name]) == 1)
        rows.append(row)

    sharing = set()
    row = {'kind': 'memory test', 'note': 'cells on the paths of two or more of these wrappers'}
    for side, inventory in (('sky', sky), ('ihp', ihp)):
        cells = {}
        for wrapper, path in paths.items():
            for name, cell in path[side].items():
                if len(owners[side][name]) > 1:
                    cells[name] = cell
                    sharing |= owners[side][name]
        row[side] = sorted((cell, name, inventory['netlist'].cells[cell]['area'])
                           for name, cell in cells.items())
    if sharing:
        row['instance'] = ', '.join('``%s``' % wrapper for wrapper in sorted(sharing))
        rows.append(row)

    # Every cell once for the totals
    for side, inventory in (('sky', sky), ('ihp', ihp)):
        cells = {}
        for path in paths.values():
            cells.update(path[side])
        inventory['test_cells'] = sorted((cell, name, inventory['netlist'].cells[cell]['area'])
                                         for name, cell in cells.items())
    ihp['test_sources'] = set().union(*(path['sources'] for path in paths.values()))
    return rows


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


def source_text(names):
    registers = defaultdict(int)
    for name in names:
        registers[register_name(name)] += 1
    texts = [('``%s`` (%d bits)' % (name, registers[name])) if registers[name] > 1 else '``%s``' % name
             for name in sorted(registers)]
    return texts[0] if len(texts) == 1 else '%s and %s' % (', '.join(texts[:-1]), texts[-1])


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
          ('Reset synchronizer cells', 'reset_cells'), ('Memory wrapper registers', 'wrapper_flops'),
          ('Memory test path cells', 'test_cells')]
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
             'memory macro, memory test path, clock gate, synchronizer and reset',
             'synchronizer of the sky130 reference netlists with its replacement in the',
             'IHP netlists after routing, with instance counts and areas on each side.',
             'It is generated by ``%s``, which runs ``scripts/macro_map.py``,' % COMMAND,
             'and is not edited by hand.', '',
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
    paragraph = ('Each memory has a self-test path. The IHP wrappers drive the BIST pins of their macros, '
                 'while the sky130 wrappers place multiplexers in front of their macros, switched by the test '
                 'select. The netlists are flat, so the cells of this path are found by their connections. '
                 'The test sources are the registers and clock gates that the BIST enable, clock, address and '
                 'access pins of the IHP macros reach through logic, other than the reset synchronizers. The '
                 'BIST data pins are left out, because the test words come from the compare units on both '
                 'kits. The same registers are found by name in the sky130 netlists. A cell is on the test '
                 'path of a wrapper when it lies in the fan-out of a test source and in the fan-in of an input '
                 'pin of the wrapper\'s macros, with no register between. A cell in which synthesis merged a '
                 'test multiplexer with functional logic counts whole. Only the BIST pins count on IHP, and '
                 'the tie cells that drive them are added. Buffers, inverters and delay cells are passed '
                 'through and not counted, because on IHP most of them are placed by the layout. The map is '
                 'not written unless every sky130 macro input that is not tied is reached from the test '
                 'select (the source behind the BIST enable of the IHP macro), and every BIST enable and '
                 'clock of the IHP macros comes from a register.')
    lines += textwrap.wrap(paragraph, 75, break_long_words=False, break_on_hyphens=False) + ['']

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
        paragraph = ('The table below pairs every item of ``%s`` in the sky130 reference with its '
                     'replacement in IHP. Wrappers, synchronizers and reset synchronizers are named by '
                     'their instance path. Gates that synthesis inferred from register enables are paired '
                     'by the register bits that they clock, traced through the clock tree on the IHP side. '
                     'A reset synchronizer row holds its two flops and the scan bypass logic that its output '
                     'reaches. A memory test row holds the test path of one memory wrapper, from the test '
                     'sources %s. Cells on the paths of several wrappers are given once, in the last memory '
                     'test row.' % (level, source_text(inventories[level]['ihp']['test_sources'])))
        lines += textwrap.wrap(paragraph, 75, break_long_words=False, break_on_hyphens=False) + ['']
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
                  'synthesis infers for it. Memory test path cells are those of the memory',
                  'test rows, each counted once.', '']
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
            macro_inputs = {}
            for path in views['lef']:
                macros.update(read_lef_sizes(os.path.join(args.pdk_root, path)))
                macro_inputs.update(read_lef_inputs(os.path.join(args.pdk_root, path)))
            if not cells or not macros or set(macros) - set(macro_inputs):
                raise MapError('%s: no cells, no macros or macros without pins read from the kit' % kit)
            for level in LEVELS:
                inventories[level][kit] = inventory(netlists[kit][level], level, cells, macros, macro_inputs)

        paired = {level: pair_level(level, inventories[level]['sky130'], inventories[level]['ihp'])
                  for level in LEVELS}
        for level in LEVELS:
            kinds = {row['kind'] for row in paired[level] if row['sky']}
            for kind in ('memory', 'memory test', 'clock gate', 'synchronizer', 'reset synchronizer'):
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
