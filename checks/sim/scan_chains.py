#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py  Scan chains traced through the routed netlists
# ===========================================================================

import argparse
import os
import re
import sys
from collections import Counter

BRANCH_MODULE = 'fde_branch'
TOP_MODULE = 'fde_top'
BRANCH_INSTANCES = ['u_branch0', 'u_branch1', 'u_branch2', 'u_branch3']
BRANCH_CHAINS = 6
TOP_CHAINS = 38
CHAIN_LIMIT = 600
SELECT_LATCH = 'u_mbist.select_latch'


class TraceError(Exception):
    pass


# ---------------------------------------------------------------------------
# Chain map
# ---------------------------------------------------------------------------

def chain_domain(chain):
    if chain < 24:
        return 'clk_radio' if chain % 6 == 5 else 'clk_core'
    if chain <= 35:
        return 'clk_core'
    return 'clk_radio' if chain == 36 else 'clk_reg'


def chain_owner(chain):
    if chain < 24:
        return BRANCH_INSTANCES[chain // 6], chain % 6
    return None, chain


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

DECLARATION = re.compile(r'^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);', re.M)
PRIMITIVE = re.compile(r'^\s*(buf|not|and|or|nand|nor|xor|xnor|bufif[01]|notif[01]|ihp_\w+)\s*\(([^;]*)\)\s*;', re.M)


def read_models(paths):
    """Pin directions and the kind of each cell of the kit's models."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule', text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            pins = {}
            for decl in DECLARATION.finditer(body):
                width = abs(int(decl.group(3)) - int(decl.group(4))) + 1 if decl.group(2) else 1
                msb = int(decl.group(3)) if decl.group(2) else None
                lsb = int(decl.group(4)) if decl.group(2) else None
                for pin in decl.group(5).split(','):
                    pins[pin.strip()] = (decl.group(1), width, msb, lsb)
            primitives = [(p.group(1), [s.strip() for s in p.group(2).split(',')])
                          for p in PRIMITIVE.finditer(body)]
            cells[name] = {'pins': pins, 'kind': model_kind(name, pins, primitives)}
    return cells


def model_kind(name, pins, primitives):
    kinds = [p[0] for p in primitives]
    inputs = [p for p, d in pins.items() if d[0] == 'input']
    outputs = [p for p, d in pins.items() if d[0] == 'output']
    if any(k.startswith('ihp_dff') for k in kinds):
        return 'scan_flop' if 'SCD' in pins and 'SCE' in pins else 'flop'
    if any(k.startswith('ihp_latch') for k in kinds):
        return 'clock_gate' if 'GCLK' in pins else 'latch'
    if len(inputs) == 1 and len(outputs) == 1 and kinds in (['buf'], ['not']):
        return 'buffer' if kinds == ['buf'] else 'inverter'
    return 'other'


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, mark = match.groups()
        if escaped is not None:
            yield ('name', escaped[1:])
        elif constant is not None:
            yield ('const', constant)
        elif word is not None:
            yield ('name', word)
        elif number is not None:
            yield ('number', number)
        elif mark is not None:
            yield ('mark', mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}


def read_netlist(path):
    """Modules of a structural netlist: ports, and each instance's pins as bit lists."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ('end', '')

    def take(value=None):
        nonlocal position
        token = peek()
        if token[0] == 'end' or (value is not None and token[1] != value):
            raise TraceError('{}: expected {!r}, found {!r} at token {}'.format(path, value, token[1], position))
        position += 1
        return token

    def read_range():
        take('[')
        msb = int(take()[1])
        take(':')
        lsb = int(take()[1])
        take(']')
        return msb, lsb

    def read_bits(module, bits):
        token = take()
        if token[1] == '{':
            while True:
                read_bits(module, bits)
                if take()[1] == '}':
                    return
        elif token[0] == 'const':
            width, value = token[1].split("'")
            digits = value[1:].replace('_', '')
            number = int(digits, 2 if value[0] in 'bB' else 16 if value[0] in 'hH' else 8 if value[0] in 'oO' else 10)
            for bit in reversed(range(int(width))):
                bits.append("1'b{}".format((number >> bit) & 1))
        elif token[0] == 'name':
            if peek()[1] == '[':
                take('[')
                index = int(take()[1])
                take(']')
                bits.append('{}[{}]'.format(token[1], index))
            elif token[1] in module.ports and module.ports[token[1]][1] is not None:
                direction, msb, lsb = module.ports[token[1]]
                step = -1 if msb >= lsb else 1
                bits.extend('{}[{}]'.format(token[1], i) for i in range(msb, lsb + step, step))
            else:
                bits.append(token[1])
        else:
            raise TraceError('{}: unreadable connection {!r} in module {}'.format(path, token[1], module.name))

    while peek()[0] != 'end':
        take('module')
        module = Module(take()[1])
        modules[module.name] = module
        while take()[1] != ';':
            pass
        while peek()[1] != 'endmodule':
            word = take()[1]
            if word in ('input', 'output', 'inout', 'wire'):
                msb = lsb = None
                if peek()[1] == '[':
                    msb, lsb = read_range()
                while True:
                    name = take()[1]
                    if word != 'wire':
                        module.ports[name] = (word, msb, lsb)
                    if take()[1] == ';':
                        break
            elif word == 'assign':
                raise TraceError('{}: assign statements are not read (module {})'.format(path, module.name))
            else:
                cell = word
                instance = take()[1]
                pins = {}
                take('(')
                while peek()[1] != ')':
                    take('.')
                    pin = take()[1]
                    take('(')
                    bits = []
                    if peek()[1] != ')':
                        read_bits(module, bits)
                    take(')')
                    pins[pin] = bits
                    if peek()[1] == ',':
                        take(',')
                take(')')
                take(';')
                module.instances[instance] = (cell, pins)
        take('endmodule')
    return modules


# ---------------------------------------------------------------------------
# Connectivity of one module
# ---------------------------------------------------------------------------

class Scope:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.driver = {}
        self.pin_net = {}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == 'input':
                for bit in port_bits(name, msb, lsb):
                    self.driver[bit] = ('port', bit, None)
        for instance, (cell, pins) in module.instances.items():
            pin_dirs = pin_directions(cell, cells, modules)
            for pin, bits in pins.items():
                if pin not in pin_dirs:
                    raise TraceError('{}: pin {} of {} ({}) not in its model'.format(module.name, pin, instance, cell))
                direction, names = pin_dirs[pin]
                if len(names) != len(bits):
                    raise TraceError('{}: pin {} of {} has {} bits, its model {}'.format(
                        module.name, pin, instance, len(bits), len(names)))
                for name, bit in zip(names, bits):
                    self.pin_net[(instance, name)] = bit
                    if direction == 'output' and not bit.startswith("1'b"):
                        if bit in self.driver:
                            raise TraceError('{}: net {} has two drivers'.format(module.name, bit))
                        self.driver[bit] = ('pin', instance, name)


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ['{}[{}]'.format(name, i) for i in range(msb, lsb + step, step)]


def pin_directions(cell, cells, modules):
    """Direction and bit names of each pin, MSB first."""
    if cell in modules:
        return {name: (d, port_bits(name, msb, lsb)) for name, (d, msb, lsb) in modules[cell].ports.items()}
    if cell not in cells:
        raise TraceError('cell {} has no model'.format(cell))
    return {name: (d, port_bits(name, msb, lsb)) for name, (d, width, msb, lsb) in cells[cell]['pins'].items()}


# ---------------------------------------------------------------------------
# Die view: the top and its four branch instances
# ---------------------------------------------------------------------------

class Die:
    def __init__(self, top_path, branch_path, model_paths):
        self.cells = read_models(model_paths)
        branch_modules = read_netlist(branch_path)
        top_modules = read_netlist(top_path)
        if BRANCH_MODULE not in branch_modules or TOP_MODULE not in top_modules:
            raise TraceError('netlists lack module {} or {}'.format(BRANCH_MODULE, TOP_MODULE))
        self.modules = {BRANCH_MODULE: branch_modules[BRANCH_MODULE], TOP_MODULE: top_modules[TOP_MODULE]}
        self.scopes = {name: Scope(module, self.cells, self.modules) for name, module in self.modules.items()}
        placed = sorted(i for i, (c, p) in self.modules[TOP_MODULE].instances.items() if c == BRANCH_MODULE)
        if placed != BRANCH_INSTANCES:
            raise TraceError('top holds branch instances {}, expected {}'.format(placed, BRANCH_INSTANCES))
        self.domain_memo = {}

    def cell_of(self, module, instance):
        return self.modules[module].instances[instance][0]

    def kind_of(self, module, instance):
        cell = self.cell_of(module, instance)
        if cell in self.modules:
            return 'block'
        return self.cells[cell]['kind']

    def flops(self, module):
        """Every register of a module, with its kind. Spare flops stay off
        the chains with their clock tied low, which check-spares checks. The
        memory test's select latch of each level is open while the clock is
        low and holds no state of its own, so it is no scan element."""
        found = {}
        for instance, (cell, pins) in self.modules[module].instances.items():
            kind = self.kind_of(module, instance)
            if kind not in ('scan_flop', 'flop', 'latch') or instance.startswith('spare_'):
                continue
            if kind == 'latch' and instance.startswith(SELECT_LATCH):
                continue
            found[instance] = kind
        return found

    # Path of a net back to its source, through buffers and across the boundary
    def source(self, path, net, parity):
        """(path, kind, detail, net, parity) of the first register, port or other cell behind a net."""
        for step in range(10000):
            module = BRANCH_MODULE if path else TOP_MODULE
            scope = self.scopes[module]
            if net.startswith("1'b"):
                return path, 'constant', net, net, parity
            driver = scope.driver.get(net)
            if driver is None:
                return path, 'undriven', net, net, parity
            if driver[0] == 'port':
                if not path:
                    return path, 'port', net, net, parity
                parent = self.scopes[TOP_MODULE]
                net = parent.pin_net[(path, net)]
                path = ''
                continue
            instance, pin = driver[1], driver[2]
            kind = self.kind_of(module, instance)
            if kind in ('buffer', 'inverter'):
                cell = self.cell_of(module, instance)
                input_pin = [p for p, d in self.cells[cell]['pins'].items() if d[0] == 'input'][0]
                net = scope.pin_net[(instance, input_pin)]
                parity ^= kind == 'inverter'
                continue
            if kind == 'block':
                path = instance
                net = pin
                continue
            return path, kind, instance, net, parity
        raise TraceError('net {} of {} loops through buffers'.format(net, path or TOP_MODULE))

    def domain(self, path, instance, pin):
        """Clock port of the top that reaches a register's clock pin."""
        module = BRANCH_MODULE if path else TOP_MODULE
        net = self.scopes[module].pin_net[(instance, pin)]
        key = (path, net)
        if key in self.domain_memo:
            return self.domain_memo[key]
        where, kind, detail, end, parity = self.source(path, net, False)
        if kind == 'port':
            result = detail
        elif kind == 'clock_gate':
            result = self.domain(where, detail, 'CLK')
        else:
            result = 'untraced ({} {})'.format(kind, detail)
        self.domain_memo[key] = result
        return result

    # One chain, from its scan output back to its scan input
    def trace_chain(self, chain):
        path, net, parity = '', 'scan_out[{}]'.format(chain), False
        members = []
        seen = set()
        while True:
            path, kind, detail, net, parity = self.source(path, net, parity)
            if kind == 'scan_flop':
                name = (path + '/' if path else '') + detail
                if name in seen:
                    return members[::-1], 'loop at {}'.format(name), parity
                seen.add(name)
                members.append(name)
                module = BRANCH_MODULE if path else TOP_MODULE
                net = self.scopes[module].pin_net[(detail, 'SCD')]
                continue
            if kind == 'port' and detail == 'scan_in[{}]'.format(chain):
                return members[::-1], None, parity
            return members[::-1], 'reaches {} {} in {}'.format(kind, detail, path or TOP_MODULE), parity


# ---------------------------------------------------------------------------
# Trace of all chains
# ---------------------------------------------------------------------------

def trace(die):
    chains = []
    faults = []
    on_chain = Counter()
    for chain in range(TOP_CHAINS):
        members, fault, parity = die.trace_chain(chain)
        owner, local = chain_owner(chain)
        domains = Counter()
        for name in members:
            path, instance = name.split('/') if '/' in name else ('', name)
            domains[die.domain(path, instance, 'CLK')] += 1
            on_chain[name] += 1
            if owner is not None and path != owner:
                faults.append('chain {} holds {}, outside {}'.format(chain, name, owner))
            if owner is None and path:
                faults.append('chain {} holds {}, inside a branch'.format(chain, name))
        if fault:
            faults.append('chain {}: {}'.format(chain, fault))
        if parity:
            faults.append('chain {} inverts its data'.format(chain))
        if set(domains) != {chain_domain(chain)}:
            faults.append('chain {} clocked by {}, expected {} only'.format(
                chain, dict(domains), chain_domain(chain)))
        if len(members) > CHAIN_LIMIT:
            faults.append('chain {} holds {} flops, more than {}'.format(chain, len(members), CHAIN_LIMIT))
        chains.append({'chain': chain, 'domain': chain_domain(chain), 'length': len(members),
                       'first': members[0] if members else '-', 'last': members[-1] if members else '-',
                       'fault': fault})

    # Every register on exactly one chain
    registers = {}
    for path in [''] + BRANCH_INSTANCES:
        module = BRANCH_MODULE if path else TOP_MODULE
        for instance, kind in die.flops(module).items():
            registers[(path + '/' if path else '') + instance] = (kind, path, instance)
    off_chain = [name for name in registers if on_chain[name] == 0]
    twice = [name for name in registers if on_chain[name] > 1]
    for name in sorted(registers):
        if registers[name][0] != 'scan_flop':
            faults.append('register {} is a {}, not a scan flop'.format(name, registers[name][0]))
    if off_chain:
        faults.append('{} registers on no chain, first {}'.format(len(off_chain), sorted(off_chain)[0]))
    if twice:
        faults.append('{} registers on two chains, first {}'.format(len(twice), sorted(twice)[0]))

    # Registers of each domain against the chains of that domain
    per_domain = Counter()
    for name, (kind, path, instance) in registers.items():
        per_domain[die.domain(path, instance, 'CLK')] += 1
    chained = Counter()
    for row in chains:
        chained[row['domain']] += row['length']
    return chains, faults, per_domain, chained, len(registers)


def write_results(out_dir, chains, faults, per_domain, chained, total):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, 'lengths.hex'), 'w') as handle:
        for row in chains:
            handle.write('{:04X}\n'.format(row['length']))
    lines = ['{:>5} {:<9} {:>6}  {:<48} {}'.format('chain', 'clock', 'flops', 'first', 'last')]
    for row in chains:
        lines.append('{:>5} {:<9} {:>6}  {:<48} {}'.format(
            row['chain'], row['domain'], row['length'], row['first'], row['last']))
    lines.append('')
    lines.append('{:<10} {:>10} {:>10}'.format('clock', 'registers', 'on chains'))
    for domain in sorted(set(per_domain) | set(chained)):
        lines.append('{:<10} {:>10} {:>10}'.format(domain, per_domain[domain], chained[domain]))
        if per_domain[domain] != chained[domain]:
            faults.append('{}: {} registers, {} on its chains'.format(domain, per_domain[domain], chained[domain]))
    lines.append('{:<10} {:>10} {:>10}'.format('all', total, sum(chained.values())))
    lines.append('')
    lines.extend('TRACE FAULT ' + fault for fault in faults)
    lines.append('TRACE {} chains, {} registers, {} faults'.format(len(chains), total, len(faults)))
    with open(os.path.join(out_dir, 'chains.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of the routed netlists')
    parser.add_argument('--top', required=True)
    parser.add_argument('--branch', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('models', nargs='+')
    args = parser.parse_args()

    try:
        die = Die(args.top, args.branch, args.models)
        chains, faults, per_domain, chained, total = trace(die)
    except (TraceError, OSError) as error:
        print('TRACE ERROR {}'.format(error))
        return 2
    lines = write_results(args.out, chains, faults, per_domain, chained, total)
    print('\n'.join(line for line in lines if line.startswith('TRACE')))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
