#!/usr/bin/env python3
# ===========================================================================
# check_events.py  Solver bench log against the reference model
# ===========================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import fde_model as model


def expected_events(lanes, refresh, config, covariance, estimates):
    reads = set()
    estimate_reads = set()
    writes = {}
    for slot in model.solver_slots(lanes):
        k = model.solver_bin(lanes, refresh, slot['lane'], slot['slot'])
        for n, neighbour in enumerate((k - 1, k, k + 1)):
            reads.add((slot['start'] + n, model.mirror(neighbour)))
        estimate_reads.add((slot['h_read'], k))
        r = [covariance[model.mirror(neighbour)] for neighbour in (k - 1, k, k + 1)]
        weights = model.solve_bin(r[0], r[1], r[2], [tuple(h) for h in estimates[k]],
                                  config['dload'], config['pfloor'], config['w_exp'])
        word = 0
        for antenna, (re, im) in enumerate(weights):
            word |= model.pack16(re, im) << (32 * antenna)
        writes[(slot['w_write'], k)] = word
    return reads, estimate_reads, writes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lanes', type=int, default=1)
    parser.add_argument('--vectors', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--blocks', type=int, required=True)
    args = parser.parse_args()

    with open(os.path.join(args.vectors, 'vectors.json')) as handle:
        blocks = json.load(handle)[:args.blocks]

    seen = [dict(R=set(), H=set(), W={}) for _ in blocks]
    bench_errors = None
    with open(args.log) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == 'E':
                bench_errors = int(fields[1])
            elif fields[0] == 'W':
                seen[int(fields[1])]['W'][(int(fields[2]), int(fields[3]))] = int(fields[4], 16)
            else:
                seen[int(fields[1])][fields[0]].add((int(fields[2]), int(fields[3])))

    passed = 0
    failed = 0
    for index, block in enumerate(blocks):
        reads, estimate_reads, writes = expected_events(args.lanes, index, block['config'],
                                                        block['covariance'], block['estimates'])
        if seen[index]['R'] != reads:
            print('block %d: covariance reads differ: %s' % (index, sorted(reads ^ seen[index]['R'])[:6]))
            failed += 1
        if seen[index]['H'] != estimate_reads:
            print('block %d: estimate reads differ: %s' % (index, sorted(estimate_reads ^ seen[index]['H'])[:6]))
            failed += 1
        for key, word in writes.items():
            got = seen[index]['W'].get(key)
            if got == word:
                passed += 1
            else:
                failed += 1
                if failed < 20:
                    print('block %d cycle %d bin %d: expected %032x got %s' % (
                        index, key[0], key[1], word, 'none' if got is None else '%032x' % got))
        extra = set(seen[index]['W']) - set(writes)
        if extra:
            failed += 1
            print('block %d: unexpected writes %s' % (index, sorted(extra)[:6]))
    if bench_errors is None or bench_errors:
        print('bench reported errors: %s' % bench_errors)
        failed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
