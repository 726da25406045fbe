#!/usr/bin/env python3
# ===========================================================================
# sim_report.py  Reports of the scan shift and four-state checks
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains

MIN_CORE_CYCLES = 2000
BLOCK_BINS = 256

CHAIN_LINE = re.compile(r'^SCAN chain (\d+) length (-?\d+) expected (\d+) pattern (\d+) bits wrong (\d+) '
                        r'unknown (\d+) result (PASS|FAIL)$')
ERROR_LINE = re.compile(r'^(ERROR|FATAL|Error|Fatal)\b.*|.*\b(ERROR|FATAL):.*')


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError:
        return []


def exit_text(status):
    if status == 'none':
        return 'not run'
    if status == '124':
        return 'time limit reached (exit 124)'
    return 'exit {}'.format(status)


def finish(out, lines, verdict, faults):
    """Report file and console summary; exit status of the check."""
    lines.append('')
    lines.extend('fault: ' + fault for fault in faults)
    lines.append(verdict)
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for fault in faults[:12]:
        print('fault: ' + fault)
    print(verdict)
    return 0 if verdict.startswith('PASS') else 1


# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

def scan_report(args):
    faults = []
    statuses = []
    trace = read_lines(args.trace)
    log = read_lines(args.log)

    if args.trace_status != '0':
        statuses.append('trace of the netlists: {}'.format(exit_text(args.trace_status)))
    faults.extend(line[len('TRACE FAULT '):] for line in trace if line.startswith('TRACE FAULT '))
    summary = [line for line in trace if re.match(r'^TRACE \d+ chains', line)]
    if not summary:
        faults.append('trace table {} missing or cut short'.format(args.trace))

    domains = []
    for line in trace:
        match = re.match(r'^(clk_\w+|all)\s+(\d+)\s+(\d+)$', line)
        if match:
            domains.append(match.groups())

    if args.sim_status != '0':
        statuses.append('shift simulation: {}'.format(exit_text(args.sim_status)))
    rows = {}
    for line in log:
        match = CHAIN_LINE.match(line)
        if match:
            rows[int(match.group(1))] = match.groups()
    for line in log:
        if ERROR_LINE.match(line) and not line.startswith('       '):
            faults.append('simulator: ' + line.strip())
    missing = [chain for chain in range(scan_chains.TOP_CHAINS) if chain not in rows]
    if args.sim_status != 'none' and missing:
        faults.append('no shift result for {} chains, first chain {}'.format(len(missing), missing[0]))

    lines = ['Scan shift through every chain of the die',
             'netlists: {}'.format(args.netlists),
             'run time: {} s'.format(args.seconds),
             '',
             'Each chain was flushed with zeros, its length measured with a marker one, and a random',
             'pattern shifted through it at 25 MHz with scan_en and scan_mode high and the resets held',
             'inactive. The expected length is the number of scan flops traced from scan_out back to',
             'scan_in through the netlists.',
             '',
             '{:>5}  {:<9} {:>6} {:>8} {:>12} {:>6} {:>8}  {}'.format(
                 'chain', 'clock', 'length', 'expected', 'pattern bits', 'wrong', 'unknown', 'result')]
    for chain in range(scan_chains.TOP_CHAINS):
        if chain in rows:
            number, length, expected, bits, wrong, unknown, result = rows[chain]
            length = 'none' if length == '-1' else length
        else:
            length, expected, bits, wrong, unknown, result = '-', '-', '-', '-', '-', 'not run'
        lines.append('{:>5}  {:<9} {:>6} {:>8} {:>12} {:>6} {:>8}  {}'.format(
            chain, scan_chains.chain_domain(chain), length, expected, bits, wrong, unknown, result))
        if result == 'FAIL':
            faults.append('chain {}: length {}, expected {}, {} pattern bits wrong, {} unknown'.format(
                chain, length, expected, wrong, unknown))
    lines.append('')
    lines.append('{:<10} {:>10} {:>10}'.format('clock', 'registers', 'on chains'))
    lines.extend('{:<10} {:>10} {:>10}'.format(*row) for row in domains)

    total = domains[-1][1] if domains and domains[-1][0] == 'all' else '?'
    faults += statuses
    if faults:
        verdict = 'FAIL scan-shift: {}'.format(faults[0])
    else:
        lengths = sorted(int(rows[chain][1]) for chain in rows)
        verdict = ('PASS scan-shift: {} chains of {} to {} flops shift unchanged, and each of the {} registers '
                   'lies on exactly one chain'.format(len(rows), lengths[0], lengths[-1], total))
    return finish(args.out, lines, verdict, faults)


# ---------------------------------------------------------------------------
# Four-state run
# ---------------------------------------------------------------------------

def four_state_report(args):
    faults = []
    statuses = []
    log = read_lines(args.log)

    if args.sim_status != '0':
        statuses.append('simulation: {}'.format(exit_text(args.sim_status)))
    for line in log:
        if ERROR_LINE.match(line) and not line.startswith('       '):
            faults.append('simulator: ' + line.strip())

    checked = bins = None
    notes = []
    for line in log:
        if line.startswith('FOURSTATE '):
            notes.append(line[len('FOURSTATE '):])
        match = re.match(r'^FOURSTATE checked (\d+) core cycles', line)
        if match:
            checked = int(match.group(1))
        match = re.match(r'^FOURSTATE (\d+) bins out', line)
        if match:
            bins = int(match.group(1))
    if checked is None:
        faults.append('no count of checked cycles in {}'.format(args.log))
    elif checked < MIN_CORE_CYCLES:
        faults.append('only {} core cycles checked, at least {} needed'.format(checked, MIN_CORE_CYCLES))
    if bins is None or bins < BLOCK_BINS:
        faults.append('no whole block delivered ({} bins)'.format(bins if bins is not None else 'no count of'))

    lines = ['Four-state run from an unknown start',
             'netlists: {}'.format(args.netlists),
             'run time: {} s'.format(args.seconds),
             '',
             'The resets were asserted together at power-on and each released after its minimum length,',
             'with scan_en and scan_mode low. pil_ready, out_valid and reg_ack were checked at every',
             'falling core edge once every domain had left reset, out_bin and out_data while out_valid',
             'was 1, and reg_rdata while reg_ack was 1.',
             '']
    lines.extend(notes)
    faults += statuses
    if faults:
        verdict = 'FAIL four-state: {}'.format(faults[0])
    else:
        verdict = ('PASS four-state: no control output unknown in {} core cycles after reset, {} bins out'.format(
            checked, bins))
    return finish(args.out, lines, verdict, faults)


def main():
    parser = argparse.ArgumentParser(description='Write the report of one simulation check')
    parser.add_argument('check', choices=['scan', 'four-state'])
    parser.add_argument('--log', required=True)
    parser.add_argument('--sim-status', required=True)
    parser.add_argument('--trace')
    parser.add_argument('--trace-status')
    parser.add_argument('--seconds', default='?')
    parser.add_argument('--netlists', default='?')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if args.check == 'scan':
        if args.trace is None or args.trace_status is None:
            parser.error('the scan report needs --trace and --trace-status')
        return scan_report(args)
    return four_state_report(args)


if __name__ == '__main__':
    sys.exit(main())
