# ===========================================================================
# gen_branch.py  Stimulus and expected results for the branch bench
# ===========================================================================

import argparse
import math
import os
import random
import sys

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument('--blocks', type=int, default=6)
parser.add_argument('--seed', type=int, default=1)
parser.add_argument('--model', default='model')
parser.add_argument('--resets', action='store_true')
parser.add_argument('--radio-at-start', action='store_true',
                    help='radio resets at the start of blocks 1 and 3, 0 and 4 core cycles after the start cycle')
parser.add_argument('--out', default='.')
args = parser.parse_args()

sys.path.insert(0, args.model)
import fde_model as model
rng = random.Random(args.seed)
BLOCKS = args.blocks


def word16(re, im):
    return model.pack16(re, im)


def random_complex(bits):
    top = (1 << (bits - 1))
    return rng.randrange(-top, top), rng.randrange(-top, top)


# ---------------------------------------------------------------------------
# Samples: noise of a per-block level plus a tone
# ---------------------------------------------------------------------------

samples = []
for block in range(2 * BLOCKS + 4):
    level = rng.choice([8, 60, 400, 1500, 2047])
    tone = rng.choice([0, 0, 1000, 2000])
    frequency = rng.randrange(256)
    for n in range(128):
        angle = 2 * math.pi * frequency * (128 * block + n) / 256
        re = int(rng.uniform(-level, level) + tone * math.cos(angle))
        im = int(rng.uniform(-level, level) + tone * math.sin(angle))
        samples.append((model.sat(re, 12), model.sat(im, 12)))

# ---------------------------------------------------------------------------
# Blocks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Plan: per started block the radio block, its first sample, zero older half
# and the reset made during it (1 core at cycle 3000, 2 radio at cycle 1000,
# 3 radio requested the given number of core cycles after the start cycle).
# A block with a radio reset runs whole on the samples it started with.
# ---------------------------------------------------------------------------

RESUME = 128 * (BLOCKS + 1)
plan = []
radio_block = 0
first = 0
zero_old = True
clear_estimate = False
for block in range(BLOCKS):
    event = 0
    delay = 0
    if args.resets and block == 2:
        event = 1
    if args.resets and block == 4:
        event = 2
    if args.radio_at_start and block in (1, 3):
        event = 3
        delay = 0 if block == 1 else 4
    plan.append(dict(radio=radio_block, first=first, zero_old=zero_old, event=event, delay=delay,
                     clear=clear_estimate))
    zero_old = False
    clear_estimate = False
    radio_block += 1
    first += 128
    if event == 1:
        # the block after the reset is the next to complete, with zeros before it
        zero_old = True
        clear_estimate = True
    if event in (2, 3):
        radio_block = 0
        first = RESUME
        zero_old = True

slots = model.solver_slots(2)
estimate = [(0, 0)] * 256
lines = dict(samples=[], pilot=[], weight=[], cfg=[], res=[], prod=[], est=[], blk=[], plan=[])
lines['plan'].append('%06x' % RESUME)
for entry in plan:
    lines['plan'].append('%02x%01x%01x%02x' % (entry['radio'], entry['zero_old'], entry['event'], entry['delay']))

for re, im in samples:
    lines['samples'].append('%06x' % (((re & 0xFFF) << 12) | (im & 0xFFF)))

for block in range(BLOCKS):
    out_exp = rng.randrange(0, 12)
    mu = rng.randrange(0, 8)
    w_exp = rng.randrange(0, 16)
    lines['cfg'].append('%03x' % ((out_exp << 8) | (mu << 4) | w_exp))

    pilot = [random_complex(16) for _ in range(256)]
    weight = [random_complex(rng.choice([4, 10, 16])) for _ in range(256)]
    if block == 1:
        pilot = [(-32768, -32768)] * 256
    for p in pilot:
        lines['pilot'].append('%08x' % word16(*p))
    for w in weight:
        lines['weight'].append('%08x' % word16(*w))

    entry = plan[block]
    if entry['clear']:
        estimate = [(0, 0)] * 256
    newer = samples[entry['first']:entry['first'] + 128]
    older = samples[entry['first'] - 128:entry['first']] if not entry['zero_old'] else [(0, 0)] * 128
    bins, exponent = model.fft256(list(older) + list(newer))
    spectrum, saturated = model.output_shift(bins, exponent, out_exp)
    lines['blk'].append('%04x' % ((exponent << 12) | saturated))

    # events in the model's order: MAC visits, estimate writes, estimate reads
    events = []
    for k in range(256):
        base = model.MAC_START + model.BIN_CYCLES * k
        events.append((base, 'mac', k))
        events.append((base + model.MAC_H_WRITE, 'h_write', k))
    for s in slots:
        k = model.solver_bin(2, block, s['lane'], s['slot'])
        events.append((s['h_read'], 'h_read', k))
    events.sort(key=lambda e: e[0])

    pending = {}
    reads = []
    for time, kind, k in events:
        if kind == 'mac':
            h_new, e, z = model.bin_mac(spectrum[k], estimate[k], pilot[k], weight[k], mu, w_exp)
            pending[k] = h_new
            lines['res'].append('%08x' % word16(*e))
            lines['prod'].append('%08x' % word16(*z))
        elif kind == 'h_write':
            estimate[k] = pending.pop(k)
        else:
            reads.append((time, k, estimate[k]))
    reads.sort()
    for time, k, h in reads:
        lines['est'].append('%04x%02x%08x' % (time, k, word16(*h)))

for name, content in lines.items():
    with open(os.path.join(args.out, name + '.hex'), 'w') as handle:
        handle.write('\n'.join(content) + '\n')
print('blocks %d, est reads per block %d' % (BLOCKS, len(slots)))
