# ===========================================================================
# fde_model.py  Bit-exact block-level model of the FDE equalizer
# ===========================================================================

import math

# ---------------------------------------------------------------------------
# Schedule constants (advance cycles from block start)
# ---------------------------------------------------------------------------

MAC_START    = 2150     # first MAC pass slot
BIN_CYCLES   = 8        # MAC pass cycles per bin
MAC_H_WRITE  = 12       # estimate write, from the bin's slot start
MAC_R_READ   = 21       # covariance read, from the bin's slot start
MAC_R_WRITE  = 25       # covariance write, from the bin's slot start
SOLVER_START = 8        # first solver slot
SOLVER_SLOT  = 68       # cycles per bin and lane
LANE_OFFSET  = 32       # lane 1 runs this much behind lane 0
SOLVER_H_READ = 4       # estimate read, from the slot start
SOLVER_W_WRITE = 140    # weight write, from the slot start
BURST_FIRST  = 1856     # estimate reads from here up to BURST_END move
BURST_END    = 2150     #   to a burst ahead of FFT stage 8's writes
BURST_STEP   = 2
BLOCK_CYCLES = 4472     # block done

LFSR_SEED    = 0xACE1
LFSR_TAPS    = 0xB400

# STATUS[10] reads 1 from this core cycle after a core reset, cycle 1 being
# the one that begins at the first clk_core edge that samples rst_core_n high
# at every synchronizer: two cycles of reset synchronizer, the zeroing pass,
# then the top's register of the branches' flags and its own
ZERO_PASS    = 256
ZEROED_CYCLE = 2 + ZERO_PASS + 2

# Memory self-test: March C- over seven backgrounds, one operation a cycle.
# Counted from the core cycle of the start write, MBIST_CTRL reads done from
# cycle MBIST_CYCLES and STATUS[10] reads 1 again from MBIST_ZEROED_CYCLES.
MBIST_BACKGROUNDS   = 7
MBIST_MARCH_OPS     = 10
MBIST_OPERATIONS    = MBIST_BACKGROUNDS * MBIST_MARCH_OPS * 256
MBIST_CHECK_FIRST   = 9 * 256
MBIST_CHECK_LAST    = 10 * 256 - 1
MBIST_CYCLES        = 17996
MBIST_ZEROED_CYCLES = 18253

# MBIST_FAIL bits, bit 3a + m for memory m of branch a, then the top's
MBIST_MEMORIES = ['branch{} {}'.format(a, kind) for a in range(4)
                  for kind in ('overlap-save buffer', 'FFT work memory', 'bin memory')]
MBIST_MEMORIES += ['covariance memory {}'.format(m) for m in range(4)]
MBIST_MEMORIES += ['weight memory 0', 'weight memory 1']
MBIST_ALL_FAIL = (1 << len(MBIST_MEMORIES)) - 1

# register reset values
DEFAULTS = dict(out_exp=4, mu=3, nu=4, w_exp=12, dload=64, pfloor=16)

# off-diagonal covariance terms in storage order
PAIRS = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def rshift_round(value, shift):
    """Arithmetic shift right with round half up; a negative shift is a left shift."""
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << (-shift)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat_flag(value, bits):
    clipped = sat(value, bits)
    return clipped, clipped != value


def bitrev8(value):
    return int('{:08b}'.format(value)[::-1], 2)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack16(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack16(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def lfsr_step(state):
    lsb = state & 1
    state >>= 1
    if lsb:
        state ^= LFSR_TAPS
    return state


# ---------------------------------------------------------------------------
# Twiddle table, W^n = exp(-2 pi i n / 256) in Q14
# ---------------------------------------------------------------------------

def twiddle(index):
    angle = 2.0 * math.pi * index / 256.0
    cos_q14 = int(math.floor(16384.0 * math.cos(angle) + 0.5))
    sin_q14 = int(math.floor(16384.0 * math.sin(angle) + 0.5))
    return cos_q14, sin_q14


TWIDDLE = [twiddle(n) for n in range(128)]


# ---------------------------------------------------------------------------
# FFT with block floating point
# ---------------------------------------------------------------------------

def stage_shift(stage, max_prev):
    if stage == 1:
        return 0
    if max_prev < (1 << 13):
        return 0
    if max_prev < (1 << 14):
        return 1
    return 2


def fft256(samples):
    """samples: 256 (re, im) 12-bit pairs, oldest first. Returns (natural-order bins, block exponent)."""
    data = [(re << 2, im << 2) for re, im in samples]
    exponent = 0
    max_prev = 0
    for stage in range(1, 9):
        half = 256 >> stage
        shift = stage_shift(stage, max_prev)
        out = [None] * 256
        max_out = 0
        for group in range(0, 256, 2 * half):
            for i in range(half):
                a_re, a_im = data[group + i]
                b_re, b_im = data[group + i + half]
                cos_q14, sin_q14 = TWIDDLE[i << (stage - 1)]
                sum_re = a_re + b_re
                sum_im = a_im + b_im
                dif_re = a_re - b_re
                dif_im = a_im - b_im
                rot_re = dif_re * cos_q14 + dif_im * sin_q14
                rot_im = dif_im * cos_q14 - dif_re * sin_q14
                upper = (rshift_round(sum_re, shift), rshift_round(sum_im, shift))
                lower = (rshift_round(rot_re, 14 + shift), rshift_round(rot_im, 14 + shift))
                for value in upper + lower:
                    assert -32768 <= value <= 32767
                    max_out = max(max_out, abs(value))
                out[group + i] = upper
                out[group + i + half] = lower
        data = out
        exponent += shift
        max_prev = max_out
    bins = [data[bitrev8(k)] for k in range(256)]
    return bins, exponent


def output_shift(bins, exponent, out_exp):
    """Shift from the block exponent to the programmed output exponent."""
    result = []
    saturated = 0
    for re, im in bins:
        re_out, re_sat = sat_flag(rshift_round(re, out_exp - exponent), 16)
        im_out, im_sat = sat_flag(rshift_round(im, out_exp - exponent), 16)
        result.append((re_out, im_out))
        if re_sat or im_sat:
            saturated += 1
    return result, saturated


# ---------------------------------------------------------------------------
# Bin MAC
# ---------------------------------------------------------------------------

def bin_mac(x, h_old, pilot, weight, mu, w_exp):
    x_re, x_im = x
    h_re, h_im = h_old
    p_re, p_im = pilot
    w_re, w_im = weight

    c_re = sat(rshift_round(x_re * p_re + x_im * p_im, 15), 16)
    c_im = sat(rshift_round(x_im * p_re - x_re * p_im, 15), 16)

    h_new_re = h_re + rshift_round(c_re - h_re, mu)
    h_new_im = h_im + rshift_round(c_im - h_im, mu)

    hp_re = h_new_re * p_re - h_new_im * p_im
    hp_im = h_new_re * p_im + h_new_im * p_re
    e_re = sat(x_re - rshift_round(hp_re, 15), 16)
    e_im = sat(x_im - rshift_round(hp_im, 15), 16)

    z_re = sat(rshift_round(w_re * x_re + w_im * x_im, w_exp), 16)
    z_im = sat(rshift_round(w_re * x_im - w_im * x_re, w_exp), 16)
    return (h_new_re, h_new_im), (e_re, e_im), (z_re, z_im)


# ---------------------------------------------------------------------------
# Covariance products
# ---------------------------------------------------------------------------

def covariance_terms(residuals):
    terms = []
    for i in range(4):
        e_re, e_im = residuals[i]
        terms.append(min(rshift_round(e_re * e_re + e_im * e_im, 15), 32767))
    for i, j in PAIRS:
        ei_re, ei_im = residuals[i]
        ej_re, ej_im = residuals[j]
        terms.append(sat(rshift_round(ei_re * ej_re + ei_im * ej_im, 15), 16))
        terms.append(sat(rshift_round(ei_im * ej_re - ei_re * ej_im, 15), 16))
    return terms


# ---------------------------------------------------------------------------
# Pivot reciprocal
# ---------------------------------------------------------------------------

def reciprocal(pivot, floor):
    """Returns (mantissa, exponent): 1/D ~ mantissa * 2^(-31 - exponent)."""
    value = max(pivot, max(floor, 1))
    length = value.bit_length()
    exponent = length - 16
    mantissa_in = rshift_floor(value, exponent)
    mantissa = min((1 << 31) // mantissa_in, 0xFFFF)
    return mantissa, exponent


def rshift_floor(value, shift):
    return value >> shift if shift >= 0 else value << (-shift)


# ---------------------------------------------------------------------------
# Solver: smoothed covariance plus loading, LDL^H, substitutions
# ---------------------------------------------------------------------------

def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


def solve_bin(r_prev, r_this, r_next, estimates, dload, pfloor, w_exp):
    """r_*: 16 terms each; estimates: four (re, im). Returns four 16-bit weights."""
    smooth = [r_prev[t] + r_this[t] + r_next[t] for t in range(16)]

    # full matrix, lower triangle and diagonal
    diag = [smooth[i] + dload for i in range(4)]
    lower = {}
    for p, (i, j) in enumerate(PAIRS):
        lower[(i, j)] = (smooth[4 + 2 * p], smooth[5 + 2 * p])

    # normalization to 2^16 <= max diagonal < 2^17
    peak = max(diag)
    if peak == 0:
        norm = 16
    else:
        norm = 17 - peak.bit_length()
        norm = max(-1, min(16, norm))
    a_diag = [rshift_round(d, -norm) for d in diag]
    a_low = {key: (sat(rshift_round(v[0], -norm), 19), sat(rshift_round(v[1], -norm), 19))
             for key, v in lower.items()}

    # LDL^H with V = L D
    v = {}
    l = {}
    recip = [None] * 4
    for j in range(4):
        for i in range(j, 4):
            if i == j:
                acc = (a_diag[j] << 14, 0)
            else:
                re, im = a_low[(i, j)]
                acc = (re << 14, im << 14)
            for k in range(j):
                prod = cmul(v[(i, k)], conj(l[(j, k)]))
                acc = (acc[0] - prod[0], acc[1] - prod[1])
            v[(i, j)] = (sat(rshift_round(acc[0], 14), 20), sat(rshift_round(acc[1], 14), 20))
        recip[j] = reciprocal(v[(j, j)][0], pfloor)
        mant, expo = recip[j]
        for i in range(j + 1, 4):
            re, im = v[(i, j)]
            l[(i, j)] = (sat(rshift_round(re * mant, 17 + expo), 24),
                         sat(rshift_round(im * mant, 17 + expo), 24))

    # forward substitution
    y = []
    for i in range(4):
        acc = (estimates[i][0] << 14, estimates[i][1] << 14)
        for j in range(i):
            prod = cmul(l[(i, j)], y[j])
            acc = (acc[0] - prod[0], acc[1] - prod[1])
        y.append((sat(rshift_round(acc[0], 14), 24), sat(rshift_round(acc[1], 14), 24)))

    # diagonal scaling, 16 fraction bits
    z = []
    for i in range(4):
        mant, expo = recip[i]
        z.append((sat(rshift_round(y[i][0] * mant, 15 + expo), 24),
                  sat(rshift_round(y[i][1] * mant, 15 + expo), 24)))

    # back substitution
    w = [None] * 4
    for i in range(3, -1, -1):
        acc = (z[i][0] << 14, z[i][1] << 14)
        for j in range(i + 1, 4):
            prod = cmul(conj(l[(j, i)]), w[j])
            acc = (acc[0] - prod[0], acc[1] - prod[1])
        w[i] = (sat(rshift_round(acc[0], 14), 24), sat(rshift_round(acc[1], 14), 24))

    # weight format
    shift = 16 - norm - w_exp
    return [(sat(rshift_round(re, shift), 16), sat(rshift_round(im, shift), 16)) for re, im in w]


# ---------------------------------------------------------------------------
# Solver slot timing
# ---------------------------------------------------------------------------

def solver_slots(lanes):
    """Per (lane, slot): start, estimate read, weight write, in advance cycles."""
    slots = []
    for lane in range(lanes):
        for j in range(64):
            start = SOLVER_START + lane * LANE_OFFSET + SOLVER_SLOT * j
            slots.append(dict(lane=lane, slot=j, start=start,
                              h_read=start + SOLVER_H_READ,
                              w_write=start + SOLVER_W_WRITE))
    moved = sorted((s for s in slots if BURST_FIRST <= s['h_read'] < BURST_END),
                   key=lambda s: s['h_read'])
    for n, s in enumerate(moved):
        s['h_read'] = BURST_FIRST + BURST_STEP * n
    return slots


def solver_bin(lanes, refresh, lane, slot):
    if lanes == 1:
        return 64 * (refresh % 4) + slot
    return 128 * (refresh % 2) + 64 * lane + slot


def mirror(k):
    if k < 0:
        return 1
    if k > 255:
        return 254
    return k


# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------

class FdeModel:
    def __init__(self, lanes=1, **config):
        self.lanes = lanes
        self.core_reset(**config)

    def core_reset(self, **config):
        """State after a core reset and the zeroing pass."""
        self.config = dict(DEFAULTS)
        self.config.update(config)
        self.estimate = [[(0, 0)] * 256 for _ in range(4)]
        self.covariance = [[0] * 16 for _ in range(256)]
        self.weights = [[(0, 0)] * 4 for _ in range(256)]
        self.lfsr = LFSR_SEED
        self.refresh = 0
        self.sat_count = [0] * 4
        self.block_exp = [0] * 4

    def configure(self, **config):
        self.config.update(config)

    def memory_test(self):
        """State after a memory test and its zeroing pass: the memories that
        the pass writes are zero, every register and count is kept."""
        self.estimate = [[(0, 0)] * 256 for _ in range(4)]
        self.covariance = [[0] * 16 for _ in range(256)]
        self.weights = [[(0, 0)] * 4 for _ in range(256)]

    def block(self, newer, older, pilot):
        """newer, older: per antenna 128 (re, im) samples, older None for zeros;
        pilot: 256 (re, im) words. Returns 256 output words (bin, re18, im18)."""
        cfg = self.config
        spectrum = []
        for a in range(4):
            old = older[a] if older[a] is not None else [(0, 0)] * 128
            bins, exponent = fft256(list(old) + list(newer[a]))
            shifted, saturated = output_shift(bins, exponent, cfg['out_exp'])
            spectrum.append(shifted)
            self.block_exp[a] = exponent
            self.sat_count[a] = min(255, self.sat_count[a] + saturated)

        events = []
        for k in range(256):
            base = MAC_START + BIN_CYCLES * k
            events.append((base, 'mac', k))
            events.append((base + MAC_H_WRITE, 'h_write', k))
            events.append((base + MAC_R_WRITE, 'r_write', k))
        for s in solver_slots(self.lanes):
            k = solver_bin(self.lanes, self.refresh, s['lane'], s['slot'])
            for n, kk in enumerate((k - 1, k, k + 1)):
                events.append((s['start'] + n, 'r_read', (k, n, mirror(kk))))
            events.append((s['h_read'], 'h_read', k))
            events.append((s['w_write'], 'w_write', k))
        events.sort(key=lambda e: e[0])
        times = [e[0] for e in events]
        assert BLOCK_CYCLES > max(times)

        pending_h = {}
        pending_r = {}
        solver_r = {}
        solver_h = {}
        outputs = []
        for _, kind, arg in events:
            if kind == 'mac':
                k = arg
                residuals = []
                total_re = 0
                total_im = 0
                for a in range(4):
                    h_new, e, z = bin_mac(spectrum[a][k], self.estimate[a][k], pilot[k],
                                          self.weights[k][a], cfg['mu'], cfg['w_exp'])
                    residuals.append(e)
                    total_re += z[0]
                    total_im += z[1]
                    pending_h[(a, k)] = h_new
                pending_r[k] = covariance_terms(residuals)
                outputs.append((k, total_re, total_im))
            elif kind == 'h_write':
                for a in range(4):
                    self.estimate[a][arg] = pending_h.pop((a, arg))
            elif kind == 'r_write':
                k = arg
                old = self.covariance[k]
                new = []
                for t in range(16):
                    dither = self.lfsr & ((1 << cfg['nu']) - 1)
                    self.lfsr = lfsr_step(self.lfsr)
                    new.append(old[t] + ((pending_r[k][t] - old[t] + dither) >> cfg['nu']))
                self.covariance[k] = new
                del pending_r[k]
            elif kind == 'r_read':
                k, n, kk = arg
                solver_r[(k, n)] = list(self.covariance[kk])
            elif kind == 'h_read':
                solver_h[arg] = [self.estimate[a][arg] for a in range(4)]
            elif kind == 'w_write':
                k = arg
                self.weights[k] = solve_bin(solver_r[(k, 0)], solver_r[(k, 1)], solver_r[(k, 2)],
                                            solver_h[k], cfg['dload'], cfg['pfloor'], cfg['w_exp'])
        self.refresh += 1
        return outputs


# ---------------------------------------------------------------------------
# Order table for the specification
# ---------------------------------------------------------------------------

def order_table(lanes=1):
    """Rows (bin, R reads vs MAC, h read vs MAC, W write vs MAC) over the refresh cycle."""
    rows = []
    refreshes = 4 if lanes == 1 else 2
    for refresh in range(refreshes):
        for s in solver_slots(lanes):
            k = solver_bin(lanes, refresh, s['lane'], s['slot'])
            reads = []
            for n, kk in enumerate((mirror(k - 1), k, mirror(k + 1))):
                write = MAC_START + BIN_CYCLES * kk + MAC_R_WRITE
                reads.append('after' if s['start'] + n > write else 'before')
            h_write = MAC_START + BIN_CYCLES * k + MAC_H_WRITE
            w_read = MAC_START + BIN_CYCLES * k
            rows.append((k, reads, 'after' if s['h_read'] > h_write else 'before',
                         'before' if s['w_write'] < w_read else 'after'))
    rows.sort()
    return rows


def print_order_table(lanes=1):
    rows = order_table(lanes)
    groups = []
    for k, reads, h_read, w_write in rows:
        key = (tuple(reads), h_read, w_write)
        if groups and groups[-1][2] == key and groups[-1][1] == k - 1:
            groups[-1][1] = k
        else:
            groups.append([k, k, key])
    line = '=========== ============================= ============ ============'
    print(line)
    print('Bins        R(k-1), R(k), R(k+1) reads    h(k) read    W(k) write')
    print(line)
    for first, last, (reads, h_read, w_write) in groups:
        span = '{}'.format(first) if first == last else '{} to {}'.format(first, last)
        print('{:<11} {:<29} {:<12} {:<12}'.format(span, ', '.join(reads), h_read, w_write))
    print(line)


if __name__ == '__main__':
    import argparse
    parser = argparse.ArgumentParser(description='FDE equalizer reference model')
    parser.add_argument('--order', action='store_true', help='print the solver and MAC order per bin')
    parser.add_argument('--lanes', type=int, default=1, choices=(1, 2))
    args = parser.parse_args()
    if args.order:
        print_order_table(args.lanes)
