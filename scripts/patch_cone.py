#!/usr/bin/env python3
# ===========================================================================
# patch_cone.py  Logic cone of some registers, from a netlist into a patch
# ===========================================================================

# Reads a synthesized netlist and writes, as Tcl lists for the patch stage,
# the gates that feed the data pins of the named registers, back to
# registers, ports and blocks. Each net at the cone's edge is given by the
# cell and pin of the base netlist that drives it: registers pair by their
# RTL names in the two register records, ports and blocks by name. The
# output is a build file, written by this script from the two netlists.

import argparse
import re
import sys

OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'Z', 'GCLK', 'L_HI', 'L_LO'}
INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+|fde_branch)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')
SEQUENTIAL = re.compile(r'^(sg13g2_(s?df|dl[hl]|s?lgcp)|RM_|fde_branch$)')


def clean(name):
    return name.strip().lstrip('\\')


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin.group(1): clean(pin.group(2)) for pin in PIN.finditer(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not cells:
        sys.exit('patch_cone.py: no cells in %s' % path)
    return cells, drivers


def read_registers(path):
    by_source = {}
    by_instance = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('patch_cone.py: %s: unreadable line: %s' % (path, line.strip()))
            source, fate, instance, pin, polarity = fields[:5]
            if fate != 'kept':
                continue
            by_source[source] = (instance, pin, polarity)
            by_instance[(instance, pin)] = (source, polarity)
    return by_source, by_instance


def tcl_list(words):
    return '{' + ' '.join('{%s}' % word for word in words) + '}'


def main():
    parser = argparse.ArgumentParser(description='Logic cone of registers for the patch stage')
    parser.add_argument('--netlist', required=True, help='synthesized netlist that holds the new cone')
    parser.add_argument('--registers', required=True, help='register record of that netlist')
    parser.add_argument('--base-registers', required=True, help='register record of the base netlist')
    parser.add_argument('--targets', required=True, help='regular expression of the RTL names of the registers')
    parser.add_argument('--out', required=True, help='Tcl file to write')
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    new_by_source, new_by_instance = read_registers(args.registers)
    base_by_source, _ = read_registers(args.base_registers)

    targets = sorted(source for source in new_by_source if re.fullmatch(args.targets, source))
    if not targets:
        sys.exit('patch_cone.py: no register matches %s' % args.targets)

    # The cone, from each target's data pin back to sequential cells
    cone = {}
    edge = set()
    stack = []
    for source in targets:
        instance = new_by_source[source][0]
        if source not in base_by_source or base_by_source[source][0] != instance:
            sys.exit('patch_cone.py: register %s is %s here and %s in the base' %
                     (source, instance, base_by_source.get(source, ('none',))[0]))
        stack.append(cells[instance][1]['D'])
    while stack:
        net = stack.pop()
        if net not in drivers:
            edge.add(net)
            continue
        name, _ = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            edge.add(net)
            continue
        if name in cone:
            continue
        cone[name] = (master, pins)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS)

    # Each edge net by the base's driver: a register's output pin, or a
    # port or a block's pin of the same name
    inputs = []
    for net in sorted(edge):
        if net in drivers:
            name, pin = drivers[net]
            master = cells[name][0]
            if master == 'fde_branch':
                inputs.append((net, 'pin', name, pin))
                continue
            if (name, pin) not in new_by_instance:
                sys.exit('patch_cone.py: %s/%s drives the cone but is in no register record' % (name, pin))
            source, polarity = new_by_instance[(name, pin)]
            if source not in base_by_source:
                sys.exit('patch_cone.py: register %s is not in the base' % source)
            base_instance, base_pin, base_polarity = base_by_source[source]
            if base_polarity != polarity:
                sys.exit('patch_cone.py: register %s is %s here and %s in the base' % (source, polarity, base_polarity))
            inputs.append((net, 'pin', base_instance, base_pin))
        else:
            inputs.append((net, 'port', net, '-'))

    with open(args.out, 'w') as handle:
        handle.write('# Generated by scripts/patch_cone.py from %s: the logic of %d registers\n'
                     % (args.netlist, len(targets)))
        handle.write('set cone_targets %s\n' % tcl_list(new_by_source[source][0] for source in targets))
        handle.write('set cone_cells {\n')
        for name in sorted(cone):
            master, pins = cone[name]
            words = []
            for pin, net in sorted(pins.items()):
                words += [pin, net]
            handle.write('  {%s} %s %s\n' % (name, master, tcl_list(words)))
        handle.write('}\n')
        handle.write('set cone_inputs {\n')
        for net, kind, owner, pin in inputs:
            handle.write('  {%s} %s {%s} %s\n' % (net, kind, owner, pin))
        handle.write('}\n')
        handle.write('set cone_outputs {\n')
        for source in targets:
            instance = new_by_source[source][0]
            handle.write('  {%s} D {%s}\n' % (instance, cells[instance][1]['D']))
        handle.write('}\n')
    print('patch_cone.py: %d registers, %d gates, %d edge nets' % (len(targets), len(cone), len(inputs)))


if __name__ == '__main__':
    main()
