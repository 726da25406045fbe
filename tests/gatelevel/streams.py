#!/usr/bin/env python3
# ===========================================================================
# streams.py  Output transfer logs of gate-level runs and their comparison
# ===========================================================================

import argparse
import re
import sys

TRANSFER = re.compile(r'^TRANSFER (\S+) (\S+) (\S+)\s*$')
COUNT = re.compile(r'^TRANSFERS (\d+)\s*$')
HEADER = '# core_cycle out_bin out_data'
SHOWN = 10


class StreamError(Exception):
    pass


# ---------------------------------------------------------------------------
# Transfer log from the simulator's output
# ---------------------------------------------------------------------------

def extract(run_log, transfer_log):
    transfers = []
    counted = None
    passed = False
    with open(run_log) as handle:
        for line in handle:
            match = TRANSFER.match(line)
            if match:
                cycle, out_bin, out_data = match.groups()
                if re.search(r'[^0-9a-fA-F]', out_bin + out_data) or not cycle.isdigit():
                    raise StreamError('%s: transfer with an unknown value: %s' % (run_log, line.strip()))
                transfers.append((int(cycle), out_bin.lower(), out_data.lower()))
                continue
            match = COUNT.match(line)
            if match:
                counted = int(match.group(1))
            elif line.strip() == 'BENCH PASS':
                passed = True

    if not passed:
        raise StreamError('%s: no BENCH PASS, the run failed or did not finish' % run_log)
    if counted is None:
        raise StreamError('%s: no transfer count, the run did not end normally' % run_log)
    if counted != len(transfers):
        raise StreamError('%s: %d transfers counted, %d logged' % (run_log, counted, len(transfers)))
    if not transfers:
        raise StreamError('%s: no output transfer' % run_log)

    with open(transfer_log, 'w') as handle:
        handle.write(HEADER + '\n')
        for cycle, out_bin, out_data in transfers:
            handle.write('%d %s %s\n' % (cycle, out_bin, out_data))
    print('streams: %s holds %d transfers, core cycles %d to %d'
          % (transfer_log, len(transfers), transfers[0][0], transfers[-1][0]))


# ---------------------------------------------------------------------------
# Cycle-for-cycle comparison of two logs
# ---------------------------------------------------------------------------

def read_log(path):
    transfers = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise StreamError('%s: not a transfer log' % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() \
                or re.search(r'[^0-9a-f]', fields[1] + fields[2]):
            raise StreamError('%s:%d: malformed line: %s' % (path, number, line))
        transfers.append((int(fields[0]), fields[1], fields[2]))
    if not transfers:
        raise StreamError('%s: no transfers' % path)
    return transfers


def compare(reference_path, other_path):
    reference = read_log(reference_path)
    other = read_log(other_path)
    differences = []
    for index in range(max(len(reference), len(other))):
        left = reference[index] if index < len(reference) else None
        right = other[index] if index < len(other) else None
        if left != right:
            differences.append((index, left, right))

    if differences:
        print('streams: FAILED, %d of %d transfers differ' % (len(differences), len(reference)),
              file=sys.stderr)
        print('  %-8s %-24s %-24s' % ('transfer', reference_path.split('/')[-2], other_path.split('/')[-2]),
              file=sys.stderr)
        for index, left, right in differences[:SHOWN]:
            print('  %-8d %-24s %-24s' % (index, ' '.join(map(str, left)) if left else 'none',
                                         ' '.join(map(str, right)) if right else 'none'), file=sys.stderr)
        if len(differences) > SHOWN:
            print('  and %d more' % (len(differences) - SHOWN), file=sys.stderr)
        return 1

    print('streams: %d transfers identical in cycle, bin and data, core cycles %d to %d'
          % (len(reference), reference[0][0], reference[-1][0]))
    return 0


# ---------------------------------------------------------------------------
# Faulty copies of a transfer log
# ---------------------------------------------------------------------------

# One change to the middle transfer, or to the log as a whole
FAULTS = ('cycle', 'bit', 'order', 'drop', 'empty')


def alter(fault, source_path, target_path):
    original = read_log(source_path)
    transfers = list(original)
    middle = len(transfers) // 2
    if len(transfers) < 2:
        raise StreamError('%s: too few transfers to alter' % source_path)
    cycle, out_bin, out_data = transfers[middle]
    if fault == 'cycle':
        transfers[middle] = (cycle + 1, out_bin, out_data)
    elif fault == 'bit':
        flipped = int(out_data, 16) ^ 1
        transfers[middle] = (cycle, out_bin, '%0*x' % (len(out_data), flipped))
    elif fault == 'order':
        following = transfers[middle + 1]
        transfers[middle] = (cycle, following[1], following[2])
        transfers[middle + 1] = (following[0], out_bin, out_data)
    elif fault == 'drop':
        transfers.pop()
    elif fault == 'empty':
        transfers = []
    if transfers == original:
        raise StreamError('%s: fault %s leaves the log as it was' % (source_path, fault))
    with open(target_path, 'w') as handle:
        handle.write(HEADER + '\n')
        for entry in transfers:
            handle.write('%d %s %s\n' % entry)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='output transfer logs of gate-level runs')
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('extract')
    command.add_argument('run_log')
    command.add_argument('transfer_log')
    command = commands.add_parser('compare')
    command.add_argument('reference_log')
    command.add_argument('other_log')
    command = commands.add_parser('alter')
    command.add_argument('fault', choices=FAULTS)
    command.add_argument('source_log')
    command.add_argument('target_log')
    args = parser.parse_args()

    try:
        if args.command == 'extract':
            extract(args.run_log, args.transfer_log)
            return 0
        if args.command == 'alter':
            alter(args.fault, args.source_log, args.target_log)
            return 0
        return compare(args.reference_log, args.other_log)
    except (StreamError, OSError) as error:
        print('streams: FAILED, %s' % error, file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
