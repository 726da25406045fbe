#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py  Solver unit vectors and expected weights from the model
# ===========================================================================

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import fde_model as model


# ---------------------------------------------------------------------------
# Covariance and estimate sets
# ---------------------------------------------------------------------------

def quantize(matrix):
    """16 stored terms of a Hermitian matrix, as the accumulator stores them."""
    terms = [min(max(int(round(matrix[i][i].real)), 0), 32767) for i in range(4)]
    for i, j in model.PAIRS:
        terms.append(model.sat(int(round(matrix[i][j].real)), 16))
        terms.append(model.sat(int(round(matrix[i][j].imag)), 16))
    return terms


def gram(rng, rank, level):
    vectors = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(rank)]
    matrix = [[0j] * 4 for _ in range(4)]
    for vector in vectors:
        for i in range(4):
            for j in range(4):
                matrix[i][j] += vector[i] * vector[j].conjugate()
    peak = max(matrix[i][i].real for i in range(4)) or 1.0
    return [[value * level / peak for value in row] for row in matrix]


def covariance_bin(rng, kind):
    if kind == 'zero':
        return [0] * 16
    if kind == 'garbage':
        return [rng.randint(0, 32767) for _ in range(4)] + [rng.randint(-32768, 32767) for _ in range(12)]
    if kind == 'singular':
        return quantize(gram(rng, 1, rng.choice([30, 3000, 32767])))
    if kind == 'tiny':
        return [rng.randint(0, 3) for _ in range(4)] + [rng.randint(-2, 2) for _ in range(12)]
    level = 10 ** rng.uniform(0, 4.5)
    matrix = gram(rng, rng.randint(1, 6), level)
    for i in range(4):
        matrix[i][i] += rng.uniform(0, level * 0.05)
    return quantize(matrix)


def estimate_bin(rng, kind):
    if kind == 'full':
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    if kind == 'edge':
        return [(rng.choice([-32768, 32767, 0]), rng.choice([-32768, 32767, 0])) for _ in range(4)]
    level = 10 ** rng.uniform(0, 4.3)
    return [(model.sat(int(rng.gauss(0, level)), 16), model.sat(int(rng.gauss(0, level)), 16))
            for _ in range(4)]


def block_set(rng, index):
    kinds = ['real', 'real', 'real', 'singular', 'garbage', 'zero', 'tiny', 'mixed']
    kind = kinds[index % len(kinds)] if index < 16 else rng.choice(kinds)
    config = dict(dload=rng.choice([0, 1, 16, 64, 64, rng.randint(0, 65535), 65535]),
                  pfloor=rng.choice([0, 1, 16, 16, rng.randint(0, 65535), 65535, rng.randint(0, 300)]),
                  w_exp=rng.randint(0, 15))
    if kind == 'zero':
        config['dload'] = rng.choice([0, 0, 1, 65535])
    covariance = []
    for _ in range(256):
        bin_kind = kind if kind != 'mixed' else rng.choice(['real', 'singular', 'garbage', 'zero', 'tiny'])
        covariance.append(covariance_bin(rng, bin_kind))
    estimate_kind = rng.choice(['real', 'real', 'full', 'edge'])
    estimates = [estimate_bin(rng, estimate_kind) for _ in range(256)]
    return config, covariance, estimates


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--blocks', type=int, default=8)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    blocks = [block_set(rng, index) for index in range(args.blocks)]

    with open(os.path.join(args.out, 'config.hex'), 'w') as handle:
        for config, _, _ in blocks:
            handle.write('%04x%04x%01x\n' % (config['dload'], config['pfloor'], config['w_exp']))
    with open(os.path.join(args.out, 'covariance.hex'), 'w') as handle:
        for _, covariance, _ in blocks:
            for terms in covariance:
                word = 0
                for term, value in enumerate(terms):
                    word |= (value & 0xFFFF) << (16 * term)
                handle.write('%064x\n' % word)
    with open(os.path.join(args.out, 'estimate.hex'), 'w') as handle:
        for _, _, estimates in blocks:
            for values in estimates:
                word = 0
                for antenna, (re, im) in enumerate(values):
                    word |= model.pack16(re, im) << (32 * antenna)
                handle.write('%032x\n' % word)
    with open(os.path.join(args.out, 'vectors.json'), 'w') as handle:
        json.dump([dict(config=c, covariance=r, estimates=h) for c, r, h in blocks], handle)


if __name__ == '__main__':
    main()
