# ===========================================================================
# gen_covacc.py  Vectors for the covariance accumulator unit bench
# ===========================================================================

import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / 'model'))

import fde_model  # noqa: E402

EXTREMES = [-32768, -32767, -16384, -1, 0, 1, 16383, 32766, 32767]


def residual_component(rng, style):
    if style == 'extreme':
        return rng.choice(EXTREMES)
    if style == 'small':
        return rng.randint(-300, 300)
    if style == 'mixed':
        return rng.choice([rng.choice(EXTREMES), rng.randint(-32768, 32767), rng.randint(-200, 200)])
    return rng.randint(-32768, 32767)


def bin_residuals(rng):
    style = rng.choice(['full', 'full', 'extreme', 'small', 'mixed'])
    return [(residual_component(rng, style), residual_component(rng, style)) for _ in range(4)]


def pack_residuals(residuals):
    word = 0
    for antenna, (re, im) in enumerate(residuals):
        word |= fde_model.pack16(re, im) << (32 * antenna)
    return word


def pack_terms(terms):
    word = 0
    for index, value in enumerate(terms):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--blocks', type=int, default=12)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # initial memory contents, any 16-bit values
    covariance = [[rng.choice([rng.randint(-32768, 32767), rng.choice(EXTREMES)]) for _ in range(16)]
                  for _ in range(256)]
    initial = [pack_terms(terms) for terms in covariance]

    # every nu in the first eight blocks, a core reset before block 9
    nus = list(range(8)) + [rng.randint(0, 7) for _ in range(args.blocks - 8)]
    resets = [1 if block == 9 else 0 for block in range(args.blocks)]

    lfsr = fde_model.LFSR_SEED
    residual_words = []
    expected_words = []
    for block in range(args.blocks):
        if resets[block]:
            lfsr = fde_model.LFSR_SEED
        nu = nus[block]
        for k in range(256):
            residuals = bin_residuals(rng)
            target = fde_model.covariance_terms(residuals)
            old = covariance[k]
            new = []
            for t in range(16):
                dither = lfsr & ((1 << nu) - 1)
                lfsr = fde_model.lfsr_step(lfsr)
                new.append(old[t] + ((target[t] - old[t] + dither) >> nu))
            covariance[k] = new
            residual_words.append(pack_residuals(residuals))
            expected_words.append(pack_terms(new))

    (out / 'cov_init.hex').write_text(''.join('%064x\n' % w for w in initial))
    (out / 'residual.hex').write_text(''.join('%032x\n' % w for w in residual_words))
    (out / 'expected.hex').write_text(''.join('%064x\n' % w for w in expected_words))
    (out / 'nu.hex').write_text(''.join('%x\n' % n for n in nus))
    (out / 'reset.hex').write_text(''.join('%x\n' % r for r in resets))


if __name__ == '__main__':
    main()
