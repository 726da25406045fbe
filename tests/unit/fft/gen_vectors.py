#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py  FFT unit bench vectors from the reference model
# ===========================================================================

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from fde_model import fft256, output_shift, pack16  # noqa: E402

BLOCK_WORDS = 517


# ---------------------------------------------------------------------------
# Sample patterns, 256 (re, im) 12-bit pairs, oldest first
# ---------------------------------------------------------------------------

def clip12(value):
    return max(-2048, min(2047, value))


def random_samples(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
            for _ in range(256)]


def constant(re, im):
    return [(re, im)] * 256


def tone(frequency, amplitude, phase=0.0):
    samples = []
    for n in range(256):
        angle = 2.0 * math.pi * frequency * n / 256.0 + phase
        samples.append((clip12(int(round(amplitude * math.cos(angle)))),
                        clip12(int(round(amplitude * math.sin(angle))))))
    return samples


def impulse(position, re, im):
    samples = [(0, 0)] * 256
    samples[position] = (re, im)
    return samples


def alternating(high, low):
    return [(high, low) if n % 2 == 0 else (low, high) for n in range(256)]


# ---------------------------------------------------------------------------
# Block record
# ---------------------------------------------------------------------------

def word12(sample):
    re, im = sample
    return pack16(re, im)


def block_record(rng, samples, zero_old, out_exp):
    half = rng.randint(0, 1)
    older = samples[:128]
    newer = samples[128:]
    model_input = ([(0, 0)] * 128 if zero_old else older) + newer
    bins, exponent = fft256(model_input)
    shifted, saturated = output_shift(bins, exponent, out_exp)

    # buffer: older words 0 to 3 (and the whole older half when zeroed) hold
    # other samples, so the bench sees a read of the wrong source
    buffer = [0] * 256
    for i in range(128):
        buffer[(half << 7) | i] = word12(newer[i])
        stale = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        use_stale = zero_old or i < 4
        buffer[((1 - half) << 7) | i] = word12(stale if use_stale else older[i])
    if zero_old:
        early = [word12((rng.randint(-2048, 2047), rng.randint(-2048, 2047))) for _ in range(4)]
    else:
        early = [word12(older[i]) for i in range(4)]

    config = half | (zero_old << 1) | (out_exp << 4) | (exponent << 8) | (saturated << 12)
    record = [config] + buffer + early + [pack16(re, im) for re, im in shifted]
    assert len(record) == BLOCK_WORDS
    return record, exponent, saturated


# ---------------------------------------------------------------------------
# Case list
# ---------------------------------------------------------------------------

def cases(rng):
    sweep = [
        ('random full scale', lambda: random_samples(rng, 2048), 0),
        ('full-scale -2048', lambda: constant(-2048, -2048), 0),
        ('tone bin 5', lambda: tone(5, 2047), 0),
        ('random small', lambda: random_samples(rng, 4), 0),
        ('random, older zero', lambda: random_samples(rng, 2048), 1),
    ]
    for name, pattern, zero_old in sweep:
        for out_exp in range(16):
            yield name, pattern(), zero_old, out_exp

    singles = [
        ('dc', constant(1000, -500), 0),
        ('dc full scale I only', constant(-2048, 0), 0),
        ('full-scale -2048, older zero', constant(-2048, -2048), 1),
        ('zeros', constant(0, 0), 0),
        ('zeros, older zero', constant(0, 0), 1),
        ('impulse first', impulse(0, 2047, -2048), 0),
        ('impulse newer', impulse(200, -2048, -2048), 0),
        ('impulse early word', impulse(3, -2048, 2047), 0),
        ('nyquist', alternating(2047, -2048), 0),
        ('alternating -2048', alternating(-2048, -2048), 0),
        ('tone bin 0.5', tone(0.5, 2047), 0),
        ('tone bin 127', tone(127, 2047, 0.3), 0),
        ('tone bin 128', tone(128, 2047), 0),
        ('tone bin 255', tone(255, 2047, 1.1), 0),
        ('tone bin 64', tone(64, 2047), 1),
        ('older half zero data', [(0, 0)] * 128 + random_samples(rng, 2048)[:128], 0),
        ('newer half zero data', random_samples(rng, 2048)[:128] + [(0, 0)] * 128, 0),
    ]
    for name, samples, zero_old in singles:
        for out_exp in (rng.randint(0, 15), rng.randint(0, 15)):
            yield name, samples, zero_old, out_exp

    for _ in range(12):
        amplitude = rng.choice([16, 256, 1024, 2048])
        yield 'random mixed', random_samples(rng, amplitude), rng.randint(0, 1), rng.randint(0, 15)


def main():
    target = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    words = []
    exponents = set()
    saturating = 0
    count = 0
    for _name, samples, zero_old, out_exp in cases(rng):
        record, exponent, saturated = block_record(rng, samples, zero_old, out_exp)
        words += record
        exponents.add(exponent)
        saturating += saturated > 0
        count += 1
    with open(target, 'w') as handle:
        handle.write('{:08x}\n'.format(count))
        for word in words:
            handle.write('{:08x}\n'.format(word))
    print('blocks {} exponents {} saturating blocks {}'.format(count, sorted(exponents), saturating))


if __name__ == '__main__':
    main()
