#!/usr/bin/env python3
# ===========================================================================
# bad_result.py  A full-load result whose standard cells draw more
# ===========================================================================

# Copies a result folder of the power check and scales every standard
# cell's power by one factor, in the groups of both corners and in the
# list of cells, so that the folder stays consistent in itself. The
# memories keep their power. The check must fail such a copy on the
# full-load target alone.

import argparse
import gzip
import json
import os
import shutil
import sys

STD_GROUPS = ('Clock', 'Sequential', 'Combinational')
FIELDS = ('internal', 'switching', 'leakage', 'total')
KEPT = ('window.txt', 'annotation.txt', 'parasitics.txt', 'cells.tsv.gz')


def scale_groups(path, factor):
    with open(path) as handle:
        groups = json.load(handle)
    for field in FIELDS:
        added = 0.0
        for group in STD_GROUPS:
            old = groups[group][field]
            groups[group][field] = old * factor
            added += old * (factor - 1.0)
        groups['Total'][field] += added
    return groups


def main():
    parser = argparse.ArgumentParser(description='Full-load result with scaled standard-cell power')
    parser.add_argument('--factor', type=float, required=True, help='factor on every standard cell')
    parser.add_argument('source', help='result folder of the full-load window')
    parser.add_argument('target', help='folder to write')
    args = parser.parse_args()
    if args.factor <= 1.0:
        sys.exit('bad_result.py: the factor must raise the power')

    os.makedirs(args.target, exist_ok=True)
    for name in KEPT:
        shutil.copy(os.path.join(args.source, name), os.path.join(args.target, name))
    for corner in ('typ', 'slow'):
        groups = scale_groups(os.path.join(args.source, 'groups_%s.json' % corner), args.factor)
        with open(os.path.join(args.target, 'groups_%s.json' % corner), 'w') as handle:
            json.dump(groups, handle, indent=1)

    with gzip.open(os.path.join(args.source, 'cells.tsv.gz'), 'rt') as handle:
        references = dict(line.rstrip('\n').split('\t') for line in handle if line.strip())
    with gzip.open(os.path.join(args.source, 'cells_typ.json.gz'), 'rt') as handle:
        cells = json.load(handle)
    scaled = 0
    for entry in cells:
        if not references.get(entry['name'].replace('\\', ''), '').startswith('RM_'):
            for field in FIELDS:
                entry[field] *= args.factor
            scaled += 1
    with gzip.open(os.path.join(args.target, 'cells_typ.json.gz'), 'wt', compresslevel=1) as handle:
        json.dump(cells, handle)
    print('bad_result.py: %d standard cells scaled by %.3f into %s' % (scaled, args.factor, args.target))


if __name__ == '__main__':
    main()
