#!/usr/bin/env python3
# ===========================================================================
# bad_activity.py  Activity dumps that match nothing in the design
# ===========================================================================

import argparse
import gzip
import shutil
import sys

BENCH_SCOPE = b'fde_power_top'
DUT_SCOPE = b'dut'
PREFIX = b'other_'


# The scope fault renames the bench's top scope, so the scope that the
# layout tool is given is missing. The names fault keeps every scope of the
# bench but renames each signal and branch scope below the design.
def rename_line(line, fault, depth):
    words = line.split()
    if words[:2] == [b'$scope', b'module']:
        name = words[2]
        if fault == 'scope' and depth == 0 and name == BENCH_SCOPE:
            words[2] = PREFIX + name
        elif fault == 'names' and depth >= 3:
            words[2] = PREFIX + name
        return b' '.join(words) + b'\n', depth + 1
    if words[:1] == [b'$upscope']:
        return line, depth - 1
    if words[:1] == [b'$var'] and fault == 'names' and depth >= 3:
        name = words[4]
        words[4] = b'\\' + PREFIX + name[1:] if name.startswith(b'\\') else PREFIX + name
        return b' '.join(words) + b'\n', depth
    return line, depth


def write_fault(source, target, fault):
    with gzip.open(source, 'rb') as reader, gzip.open(target, 'wb', compresslevel=1) as writer:
        depth = 0
        changed = 0
        for line in reader:
            new_line, depth = rename_line(line, fault, depth)
            changed += new_line != line
            writer.write(new_line)
            if line.startswith(b'$enddefinitions'):
                break
        if changed == 0:
            raise SystemExit('bad_activity: %s has no name that the %s fault changes' % (source, fault))
        shutil.copyfileobj(reader, writer, 1 << 22)
    return changed


def main():
    parser = argparse.ArgumentParser(description='Compressed activity dump with its names changed')
    parser.add_argument('--fault', choices=('scope', 'names'), required=True,
                        help='rename the bench scope, or every name below the design')
    parser.add_argument('source', help='dump of the idle window')
    parser.add_argument('target', help='dump to write')
    args = parser.parse_args()
    changed = write_fault(args.source, args.target, args.fault)
    print('bad_activity: %s written, %s fault, %d lines changed' % (args.target, args.fault, changed))
    return 0


if __name__ == '__main__':
    sys.exit(main())
