#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py  Stimulus and expected results for the top testbench
# ===========================================================================

import argparse
import cmath
import copy
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import fde_model  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases')
GENERATOR = 'tests/gen_cases.py'

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

ID          = 0x00
CTRL        = 0x01
ARM         = 0x02
CONFIG      = 0x03
DLOAD       = 0x04
PFLOOR      = 0x05
STATUS      = 0x06
BLOCK_COUNT = 0x07
SKIP_COUNT  = 0x08
BLOCK_EXP   = 0x09
SAT_COUNT   = 0x0A
MBIST_CTRL  = 0x0B
MBIST_FAIL  = 0x0C

ID_VALUE     = 0x0FDE0130
CONFIG_RESET = 0x0000C434
DLOAD_RESET  = 64
PFLOOR_RESET = 16

STATUS_SKEW    = 1 << 0
STATUS_LATE    = 1 << 1
STATUS_RADIO   = 1 << 2
STATUS_REFUSED = 1 << 3
STATUS_ARMED   = 1 << 8
STATUS_RUNNING = 1 << 9
STATUS_ZEROED  = 1 << 10

ARM_ARMED = 1 << 16

MBIST_START   = 1 << 0
MBIST_CHECK   = 1 << 1
MBIST_RUNNING = 1 << 0
MBIST_DONE    = 1 << 1
MBIST_CHECKED = 1 << 2

# registers whose value before a write the runs always know
KNOWN_RESET = {ID: ID_VALUE, CTRL: 0, CONFIG: CONFIG_RESET, DLOAD: DLOAD_RESET, PFLOOR: PFLOOR_RESET,
               MBIST_CTRL: 0, MBIST_FAIL: 0}

# bits that the register map defines; the others are not checked
FIELDS = {ID: 0xFFFFFFFF, CTRL: 0x1, ARM: 0x1FFFF, CONFIG: 0xF77F, DLOAD: 0xFFFF, PFLOOR: 0xFFFF,
          STATUS: 0x70F, BLOCK_COUNT: 0xFFFF, SKIP_COUNT: 0xFFFF, BLOCK_EXP: 0xFFFF,
          SAT_COUNT: 0xFFFFFFFF, MBIST_CTRL: 0x7, MBIST_FAIL: fde_model.MBIST_ALL_FAIL}

# ---------------------------------------------------------------------------
# Bench commands, kept equal to the opcodes in fde_top_tb.sv
# ---------------------------------------------------------------------------

OPS = dict(
    END=0x00, HEADER=0x01, WAIT_CORE=0x02, WAIT_CHIP=0x03, WAIT_OUT=0x04,
    REG_WR=0x05, REG_RD=0x06, REG_RD_EITHER=0x07, RST_CORE=0x08,
    RST_RADIO=0x09, RST_REG=0x0A, PIL_MODE=0x0C, PIL_SEEK=0x0D,
    READY_MODE=0x0E, MONITOR=0x0F, OPT_RESOLVE=0x10, MISS=0x11,
    PIL_LOW=0x12, NO_OUT=0x13, SPACING=0x14, FIGURE=0x15, R3GAP=0x16,
    GAPS=0x17, REG_SWEEP=0x18, RANDOM=0x19, CHIP_BELOW=0x1A, PHASE=0x1B,
    REG_RD_EDGE=0x1C, REG_MARK=0x1D, REG_RD_AT=0x1E,
)

PIL_OFF, PIL_ON, PIL_STOP_AT = 0, 1, 2
READY_HIGH, READY_RANDOM, READY_STALL = 0, 1, 2
SWEEP_REG_WRITE, SWEEP_ALL_WRITE, SWEEP_REG_READ = 0, 1, 2

CHIPS_PER_BLOCK = 128
CORE_PER_CHIP = 36

# ---------------------------------------------------------------------------
# Received signal
# ---------------------------------------------------------------------------


def fft(values):
    count = len(values)
    if count == 1:
        return list(values)
    even = fft(values[0::2])
    odd = fft(values[1::2])
    out = [0j] * count
    for k in range(count // 2):
        rotated = cmath.exp(-2j * math.pi * k / count) * odd[k]
        out[k] = even[k] + rotated
        out[k + count // 2] = even[k] - rotated
    return out


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


class Epoch:
    """Chips of one radio epoch: user signal through a channel, noise, an interferer."""

    def __init__(self, rnd, blocks, user=100.0, noise=40.0, interferer=(250.0, 37.3, 0),
                 step=None, index=0):
        self.index = index
        chips = CHIPS_PER_BLOCK * blocks
        self.tx = [complex(rnd.choice((-1, 1)), rnd.choice((-1, 1))) for _ in range(chips)]
        taps = [[complex(rnd.gauss(0, 1), rnd.gauss(0, 1)) / math.sqrt(2) * 0.6 ** lag
                 for lag in range(3)] for _ in range(4)]
        steering = [cmath.exp(2j * math.pi * rnd.random()) for _ in range(4)]
        self.rx = []
        for t in range(chips):
            row = []
            for a in range(4):
                value = user * sum(taps[a][lag] * self.tx[t - lag] for lag in range(3) if t >= lag)
                if interferer is not None and t >= interferer[2]:
                    value += interferer[0] * steering[a] * cmath.exp(2j * math.pi * interferer[1] * t / 256)
                value += complex(rnd.gauss(0, noise), rnd.gauss(0, noise))
                if step is not None and a == step[0] and t >= step[2]:
                    value *= step[1]
                row.append((clip12(value.real), clip12(value.imag)))
            self.rx.append(row)
        self.base = None

    def block(self, n):
        start = CHIPS_PER_BLOCK * n
        return [[self.rx[start + i][a] for i in range(CHIPS_PER_BLOCK)] for a in range(4)]

    def pilot(self, n):
        """Phase-only reference spectrum of the transmitted window of block n, Q15."""
        window = [self.tx[t] if 0 <= t < len(self.tx) else 0j
                  for t in range(CHIPS_PER_BLOCK * (n - 1), CHIPS_PER_BLOCK * (n + 1))]
        words = []
        for value in fft(window):
            size = abs(value)
            if size == 0:
                words.append((32767, 0))
            else:
                words.append((int(round(32767 * value.real / size)), int(round(32767 * value.imag / size))))
        return words


# ---------------------------------------------------------------------------
# Register fields
# ---------------------------------------------------------------------------


def config_word(out_exp=4, mu=3, nu=4, w_exp=12):
    return (w_exp << 12) | (nu << 8) | (mu << 4) | out_exp


def config_fields(word):
    return dict(out_exp=word & 0xF, mu=(word >> 4) & 0x7, nu=(word >> 8) & 0xF, w_exp=(word >> 12) & 0xF)


def pack_nibbles(values):
    return sum((v & 0xF) << (4 * i) for i, v in enumerate(values))


def pack_bytes(values):
    return sum((v & 0xFF) << (8 * i) for i, v in enumerate(values))


# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------


class Run:
    def __init__(self, name, number, title, lanes, seed):
        self.name = name
        self.number = number
        self.title = title
        self.lanes = lanes
        self.rnd = random.Random(seed)
        self.model = fde_model.FdeModel(lanes)
        self.samples = []
        self.pilot = []
        self.expected = []
        self.cmds = []
        self.notes = []
        self.regs = dict(config=CONFIG_RESET, dload=DLOAD_RESET, pfloor=PFLOOR_RESET)
        self.known = dict(KNOWN_RESET)
        self.fresh_core = True
        self.epoch = None
        self.epochs = 0
        self.episode = None
        self.started = []
        self.skipped = []
        self.chips_done = 0
        self.chip_now = 0
        self.chip_end = 0
        self.extra_cycles = 0
        self.alt_end = None
        self.block_start = {}
        self.mark_chip = None

    # commands
    def cmd(self, op, a=0, b=0, c=0, d=0, note=''):
        text = op.lower() if not note else '{} {}'.format(op.lower(), note)
        self.cmds.append((OPS[op], a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF, text))

    def phase(self, text):
        self.notes.append('phase {}: {}'.format(len(self.notes) + 1, text))
        self.cmd('PHASE', a=len(self.notes), note=text)

    def wait_chip(self, chip):
        # A step must not be planned before a wait that ends later.
        assert chip >= self.chip_now, '{}: chip {} planned after chip {:.0f}'.format(self.name, chip, self.chip_now)
        self.chip_now = chip
        self.cmd('WAIT_CHIP', b=chip, note=str(chip))

    def wait_core(self, cycles):
        self.extra_cycles += cycles
        self.cmd('WAIT_CORE', b=cycles)

    def wait_out(self, count, count_b=None):
        entry = self.expected[count - 1]
        if entry[1] in self.block_start:
            estimate = self.block_start[entry[1]] + 61 + 0.23 * entry[2]
            self.chip_now = max(self.chip_now, estimate)
        self.cmd('WAIT_OUT', b=count, c=count if count_b is None else count_b,
                 note=str(count))

    def reg_wr(self, addr, value):
        # A write returns the register's value before it, checked where known
        if addr in FIELDS:
            before = self.known.get(addr)
            mask = FIELDS[addr]
        else:
            before = 0
            mask = 0xFFFFFFFF
        if before is None:
            before = mask = 0
        self.cmd('REG_WR', a=addr, b=value, c=before & mask, d=mask,
                 note='0x{:02X} 0x{:X}'.format(addr, value))
        if addr in (CTRL, CONFIG, DLOAD, PFLOOR):
            self.known[addr] = value & FIELDS[addr]
        if addr == CONFIG:
            self.regs['config'] = value & 0xFFFF
        elif addr == DLOAD:
            self.regs['dload'] = value & 0xFFFF
        elif addr == PFLOOR:
            self.regs['pfloor'] = value & 0xFFFF
        elif addr == SAT_COUNT:
            self.model.sat_count = [0] * 4

    def reg_rd(self, addr, expect, mask=None, alt=0):
        if mask is None:
            mask = FIELDS.get(addr, 0xFFFFFFFF)
        self.cmd('REG_RD', a=addr, b=expect & mask, c=mask, d=alt,
                 note='0x{:02X} 0x{:X}'.format(addr, expect & mask))

    def reg_rd_edge(self, addr, old, new, mask, lead=4):
        """Read taken lead core cycles before the next block changes the register."""
        self.cmd('REG_RD_EDGE', a=(lead << 16) | addr, b=old, c=new, d=mask,
                 note='0x{:02X} 0x{:X} to 0x{:X}'.format(addr, old, new))

    def marked_write(self, addr, value):
        """Write whose core cycle is the reference of later timed reads."""
        mask = FIELDS[addr]
        self.cmd('REG_MARK', a=addr, b=value, c=self.known[addr] & mask, d=mask,
                 note='0x{:02X} 0x{:X}'.format(addr, value))
        self.mark_chip = self.chip_now

    def reg_rd_at(self, addr, expect, offset, width=0, mask=None):
        """Read in the first core cycle from mark + offset to mark + offset + width
        that a clk_reg edge reaches, else in cycle mark + offset."""
        if mask is None:
            mask = FIELDS[addr]
        assert offset > 0 and 0 <= width < 1 << 16
        self.cmd('REG_RD_AT', a=(width << 8) | addr, b=expect & mask, c=mask, d=offset,
                 note='0x{:02X} 0x{:X} at {}'.format(addr, expect & mask, offset))
        self.chip_now = max(self.chip_now, self.mark_chip + (offset + width) / CORE_PER_CHIP)

    def check_block_regs(self, alt=0):
        self.reg_rd(BLOCK_EXP, pack_nibbles(self.model.block_exp), 0xFFFF, alt)
        self.reg_rd(SAT_COUNT, pack_bytes(self.model.sat_count), alt=alt)

    # radio epochs
    def new_epoch(self, blocks, **scene):
        self.chips_done += max(self.chip_now, self.chip_end)
        self.chip_now = 0
        self.chip_end = 0
        epoch = Epoch(self.rnd, blocks + 2, index=self.epochs, **scene)
        epoch.base = len(self.samples)
        self.samples.extend(epoch.rx)
        self.epoch = epoch
        self.epochs += 1
        self.episode = None
        return epoch

    # pilot
    def arm(self, start, blocks):
        """Arms the pilot with start block S; the source restarts at bin 0 of S."""
        base = len(self.pilot)
        for n in range(start, start + blocks + 2):
            self.pilot.extend(self.epoch.pilot(n))
        self.episode = (base, start)
        self.cmd('PIL_LOW', a=0)
        self.cmd('PIL_SEEK', b=base)
        self.reg_wr(ARM, start)

    def pilot_index(self, n):
        base, start = self.episode
        return base + 256 * (n - start)

    # blocks
    def process(self, n, keep=256, target=None, late=None):
        """Block n of the epoch starts; returns the output count before its first bin.

        A block starts when it completes, at chip 128(n + 1), unless it waits for
        the previous block; late gives the start chip then, or False where the
        outputs come at an unknown time."""
        epoch = self.epoch
        self.model.configure(dload=self.regs['dload'], pfloor=self.regs['pfloor'],
                             **config_fields(self.regs['config']))
        older = [None] * 4 if (self.fresh_core or n == 0) else epoch.block(n - 1)
        base = self.pilot_index(n)
        pilot = self.pilot[base:base + 256]
        assert len(pilot) == 256
        outputs = self.model.block(epoch.block(n), older, pilot)
        self.fresh_core = False
        label = epoch.index * 1000 + n
        if late is None:
            self.block_start[label] = CHIPS_PER_BLOCK * (n + 1)
        elif late:
            self.block_start[label] = late
        self.chip_end = max(self.chip_end, CHIPS_PER_BLOCK * (n + 1) + 125)
        expected = self.expected if target is None else target
        first = len(expected)
        for k, re, im in outputs[:keep]:
            expected.append((base + k, label, k, re, im))
        self.started.append(label)
        return first

    def skip(self, n):
        self.skipped.append(self.epoch.index * 1000 + n)

    def memory_test(self):
        self.model.memory_test()
        self.fresh_core = True

    def core_reset(self):
        self.model.core_reset()
        self.regs = dict(config=CONFIG_RESET, dload=DLOAD_RESET, pfloor=PFLOOR_RESET)
        self.known = dict(KNOWN_RESET)
        self.fresh_core = True
        self.episode = None

    def startup(self, start=0, blocks=8, config=None, arm_chip=24):
        """Register set-up after the power-on reset, then the arm write."""
        self.wait_chip(arm_chip - 8)
        self.reg_rd(STATUS, STATUS_ZEROED, STATUS_ZEROED)
        if config is not None:
            self.reg_wr(CONFIG, config)
        self.reg_wr(CTRL, 1)
        self.wait_chip(arm_chip)
        self.cmd('PIL_MODE', a=PIL_ON)
        self.arm(start, blocks)

    # output files
    def watchdog(self):
        chips = self.chips_done + max(self.chip_now, self.chip_end) + 200
        return int(chips * CORE_PER_CHIP * 1.5 + self.extra_cycles * 1.5 + 40000)

    def write(self):
        end = len(self.expected) if self.alt_end is None else self.alt_end
        header = [(OPS['HEADER'], end, self.watchdog(), fde_model.ZEROED_CYCLE, self.number, 'header')]
        commands = header + self.cmds + [(OPS['END'], 0, 0, 0, 0, 'end')]
        assert len(commands) <= 4096 and len(self.samples) <= 8192
        assert len(self.pilot) <= 16384 and len(self.expected) <= 16384

        lines = ['{:02X}{:06X}{:08X}{:08X}{:08X}  // {}'.format(*c) for c in commands]
        self.write_file('cmd', 'bench commands', lines, self.notes)

        lines = []
        for row in self.samples:
            word = 0
            for a, (re, im) in enumerate(row):
                word |= (((re & 0xFFF) << 12) | (im & 0xFFF)) << (24 * a)
            lines.append('{:024X}'.format(word))
        self.write_file('smp', 'samples, antenna a in bits 24a+23 to 24a', lines)

        lines = ['{:08X}'.format(fde_model.pack16(re, im)) for re, im in self.pilot]
        self.write_file('pil', 'pilot words in stream order', lines)

        lines = []
        for index, label, k, re, im in self.expected:
            word = (index << 60) | (label << 44) | (k << 36) | ((re & 0x3FFFF) << 18) | (im & 0x3FFFF)
            lines.append('{:020X}'.format(word))
        self.write_file('exp', 'expected outputs: pilot index, block, bin, I, Q', lines)

    def write_file(self, kind, what, lines, notes=()):
        name = '{}.{}.hex'.format(self.name, kind)
        rule = '// ' + '=' * 75
        head = [rule, '// {}  Generated by {}, {}'.format(name, GENERATOR, what), rule]
        head += ['// ' + note for note in notes]
        with open(os.path.join(CASES, name), 'w') as handle:
            handle.write('\n'.join(head + lines) + '\n')

    def summary(self):
        return '{:2d} {:12s} started {:3d} skipped {:2d} outputs {:5d} chips {:5d} commands {}'.format(
            self.number, self.name, len(self.started), len(self.skipped), len(self.expected),
            int(self.chips_done + max(self.chip_now, self.chip_end)), len(self.cmds))


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Times are in chips of the current radio epoch, the samples captured since
# the last radio reset. Block n is complete at chip 128(n + 1), and a block
# that starts at once puts bin k out near chip 128(n + 1) + 60 + 0.22k. The
# model does not see handshakes, so which blocks start or are skipped is
# decided here from the sequencer rules, with the margin stated at each step.


def run_workload(r):
    # Four antennas at the chip rate, an interferer from chip 600 and a 12 dB
    # step on antenna 0 from chip 1000. Every block starts on time, since the
    # pilot is always offered and out_ready stays high.
    r.new_epoch(16, interferer=(250.0, 37.3, 600), step=(0, 4.0, 1000))
    r.phase('start-up, CONFIG with w_exp 10, arm block 0')
    r.startup(0, 16, config=config_word(w_exp=10))
    r.cmd('SPACING', a=1)
    r.cmd('FIGURE', a=1)
    r.phase('14 blocks with register checks in every MAC pass')
    for n in range(14):
        old_exp = pack_nibbles(r.model.block_exp)
        first = r.process(n)
        new_exp = pack_nibbles(r.model.block_exp)
        if n > 0 and new_exp != old_exp:
            r.reg_rd_edge(BLOCK_EXP, old_exp, new_exp, 0xFFFF)
        r.wait_out(first + 129)
        r.check_block_regs()
        if n == 3:
            r.reg_rd(STATUS, STATUS_ARMED | STATUS_RUNNING | STATUS_ZEROED, 0x70F)
            r.reg_rd(ARM, ARM_ARMED | 0, 0x1FFFF)
            r.reg_rd(BLOCK_COUNT, n + 1, 0xFFFF)
        if n == 10:
            r.reg_wr(SAT_COUNT, 0)
            r.reg_rd(SAT_COUNT, 0)
    r.wait_out(len(r.expected))
    r.reg_rd(SKIP_COUNT, 0, 0xFFFF)


def run_idle(r):
    r.new_epoch(8)
    r.phase('start-up, blocks 0 and 1')
    r.startup(0, 8)
    r.process(0)
    first = r.process(1)

    # Block 1 runs from chip 256 to 381; clearing the enable at chip 320
    # lets it finish. Block 2 completes at chip 384 with the enable clear.
    r.phase('enable cleared during block 1, idle over blocks 2 to 4')
    r.wait_chip(320)
    r.reg_wr(CTRL, 0)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))
    r.wait_chip(392)
    r.cmd('PIL_LOW', a=1)
    r.cmd('NO_OUT', a=1)
    r.wait_chip(448)
    r.reg_rd(STATUS, STATUS_ZEROED, 0x70F)
    r.reg_rd(ARM, 0, ARM_ARMED)
    r.reg_rd(CTRL, 0)
    r.wait_chip(576)
    r.reg_rd(BLOCK_COUNT, 4, 0xFFFF)

    # Re-arm at chip 672 with S = 5, 96 chips before block 5 completes.
    r.phase('enable set and block 5 armed')
    r.wait_chip(672)
    r.cmd('NO_OUT', a=0)
    r.reg_wr(CTRL, 1)
    r.arm(5, 3)
    r.process(5)
    first = r.process(6)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.reg_rd(SKIP_COUNT, 0, 0xFFFF)
    r.wait_out(len(r.expected))


def run_core_reset(r):
    # Each reset starts 0, 3 or 6 core cycles after a read of ID is raised,
    # so the request is in flight, and it must be acknowledged after release.
    r.new_epoch(10)
    r.phase('start-up, block 0')
    r.startup(0, 4)
    r.process(0)

    # Bin 0 of block 1 leaves near chip 316. After the reset the sequencer
    # passes blocks 0 and 1 over, so n = 2; block 2 completes at chip 384.
    r.phase('core reset after bin 0 of block 1, ID read raised 0 cycles before')
    first = r.process(1, keep=1)
    r.wait_out(first + 1)
    r.cmd('RST_CORE', b=8, c=1)
    r.core_reset()
    r.reg_rd(CTRL, 0)
    r.reg_rd(CONFIG, CONFIG_RESET)
    r.wait_chip(330)
    r.reg_rd(BLOCK_COUNT, 2, 0xFFFF)
    r.reg_rd(STATUS, STATUS_ZEROED, 0x70F)
    r.reg_wr(CTRL, 1)
    r.arm(2, 4)
    r.process(2)

    # Bin 100 of block 3 leaves near chip 594. Block 4 completes at chip
    # 640, 30 chips after the arm write.
    r.phase('core reset after bin 100 of block 3, ID read raised 3 cycles before')
    first = r.process(3, keep=101)
    r.wait_out(first + 101)
    r.cmd('RST_CORE', b=8, c=1 | (3 << 8))
    r.core_reset()
    r.wait_chip(606)
    r.reg_rd(BLOCK_COUNT, 4, 0xFFFF)
    r.reg_wr(CTRL, 1)
    r.arm(4, 4)
    r.process(4)

    # Bin 255 of block 5 leaves near chip 885; block 6 completes at 896
    # unarmed and is passed over, so the arm at chip 940 takes S = 7.
    r.phase('core reset after bin 255 of block 5, ID read raised 6 cycles before')
    first = r.process(5)
    r.wait_out(first + 256)
    r.cmd('RST_CORE', b=8, c=1 | (6 << 8))
    r.core_reset()
    r.wait_chip(936)
    r.reg_rd(BLOCK_COUNT, 7, 0xFFFF)
    r.reg_rd(SAT_COUNT, 0)
    r.reg_rd(BLOCK_EXP, 0)
    r.reg_wr(CTRL, 1)
    r.arm(7, 3)
    r.process(7)
    first = r.process(8)
    r.wait_out(first + 129)
    r.check_block_regs()

    # Bin 200 of block 9 leaves near chip 1387. out_ready then stays low for
    # 300 cycles, so the output register and the four entries fill and the
    # MAC pass holds; the reset comes 150 cycles into the stall. No bin may
    # be offered after the release until block 11, armed at chip 1424.
    r.phase('core reset while the output queue holds bins of block 9')
    first = r.process(9, keep=201)
    r.wait_out(first + 201)
    r.cmd('READY_MODE', a=READY_STALL, b=300)
    r.wait_core(150)
    r.cmd('RST_CORE', b=8)
    r.core_reset()
    r.cmd('NO_OUT', a=1)
    r.wait_chip(1424)
    r.reg_rd(BLOCK_COUNT, 11, 0xFFFF)
    r.reg_wr(CTRL, 1)
    r.arm(11, 0)
    r.cmd('NO_OUT', a=0)
    first = r.process(11)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))


def radio_rearm(r, flag_chip, start, blocks):
    """After a radio reset: flag set, pilot disarmed, flag cleared, new arm."""
    r.wait_chip(flag_chip)
    r.cmd('PIL_LOW', a=1)
    r.reg_rd(STATUS, STATUS_RADIO | STATUS_ZEROED, 0x70F)
    r.reg_rd(ARM, 0, ARM_ARMED)
    r.reg_wr(STATUS, STATUS_RADIO)
    r.reg_rd(STATUS, STATUS_ZEROED, 0x70F)
    r.reg_rd(BLOCK_COUNT, start, 0xFFFF)
    r.arm(start, blocks)


def run_radio_reset(r):
    # Epoch 0: block 1 runs from chip 256 to 381 and is still running when
    # the radio reset starts at chip 320. It must finish with its own pilot.
    r.new_epoch(4)
    r.phase('epoch 0, radio reset while block 1 runs')
    r.startup(0, 4)
    r.process(0)
    r.process(1)
    r.wait_chip(320)
    epoch = r.new_epoch(3)
    r.cmd('RST_RADIO', a=0, b=4, c=epoch.base)

    # Block 1 of epoch 0 ends near chip 60 of epoch 1.
    r.phase('epoch 1, radio reset two chips before block 1 completes')
    radio_rearm(r, 72, 0, 3)
    r.process(0)
    r.wait_out(len(r.expected))
    r.wait_chip(254)
    epoch = r.new_epoch(3)
    r.cmd('RST_RADIO', a=0, b=4, c=epoch.base)

    # The reset starts 8 radio cycles (36 core cycles) after block 1's count
    # change; the block starts within 14 cycles of it and must run whole.
    r.phase('epoch 2, radio reset 8 radio cycles after block 1 completes')
    radio_rearm(r, 16, 0, 3)
    r.process(0)
    r.process(1)
    r.wait_chip(256)
    epoch = r.new_epoch(4)
    r.cmd('RST_RADIO', a=8, b=4, c=epoch.base)

    # Block 1 of epoch 2 ends near chip 123 of epoch 3; S = 1.
    r.phase('epoch 3, radio reset on the edge that completes block 2')
    radio_rearm(r, 136, 1, 3)
    r.process(1)
    r.wait_out(len(r.expected))
    r.wait_chip(384)

    # Block 2 completes on the edge before the reset starts, so it may start
    # or not, and if it starts it must run whole. The expected outputs hold
    # block 2 and the continuation after it, then the continuation without it.
    without = copy.deepcopy(r)
    first = r.process(2)
    epoch = r.new_epoch(3)
    r.cmd('RST_RADIO', a=0, b=4, c=epoch.base)
    r.phase('epoch 4, block 2 of epoch 3 whole or not at all, then block 1')
    r.wait_chip(136)
    r.cmd('OPT_RESOLVE')
    resolve = len(r.cmds) - 1
    radio_rearm(r, 136, 1, 3)
    without.epoch = epoch
    without.episode = r.episode
    without.pilot = r.pilot
    r.process(1)
    end_a = len(r.expected)
    without.process(1, target=r.expected)
    end_b = len(r.expected)
    r.cmds[resolve] = (OPS['OPT_RESOLVE'], 0, first, end_a, end_b, 'opt_resolve block 2')
    r.cmd('WAIT_OUT', b=end_a - 127, c=end_b - 127)
    r.check_block_regs(alt=1)
    r.reg_rd(BLOCK_EXP, pack_nibbles(without.model.block_exp), alt=2)
    r.reg_rd(SAT_COUNT, pack_bytes(without.model.sat_count), alt=2)
    r.cmd('WAIT_OUT', b=end_a, c=end_b)
    r.alt_end = end_a


def run_reg_reset(r):
    # Block 1 runs from chip 256 to 381; every sweep ends before chip 370,
    # so DLOAD is back to 64 when block 2 copies it at chip 384.
    r.new_epoch(5)
    r.phase('start-up, block 0')
    r.startup(0, 5)
    r.process(0)
    r.process(1)
    r.phase('register reset in each cycle of a DLOAD write and an ID read')
    r.wait_chip(262)
    for offset in range(12):
        value = 0x1000 + 0x111 * offset
        r.cmd('REG_SWEEP', a=(SWEEP_REG_WRITE << 16) | DLOAD, b=value, c=offset)
        r.known[DLOAD] = None
        r.cmd('REG_RD_EITHER', a=DLOAD, b=DLOAD_RESET, c=value, d=FIELDS[DLOAD])
        r.reg_wr(DLOAD, DLOAD_RESET)
        r.reg_rd(DLOAD, DLOAD_RESET)
    for offset in range(0, 12, 3):
        r.cmd('REG_SWEEP', a=(SWEEP_REG_READ << 16) | ID, c=offset)
        r.reg_rd(ID, ID_VALUE)
    r.cmd('CHIP_BELOW', b=370)
    r.phase('register contents kept, blocks 2 and 3')
    r.reg_rd(CTRL, 1)
    r.reg_rd(ARM, ARM_ARMED, 0x1FFFF)
    r.reg_rd(CONFIG, CONFIG_RESET)
    r.reg_rd(PFLOOR, PFLOOR_RESET)
    r.process(2)
    first = r.process(3)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))


def run_all_resets(r):
    # Random traffic gives a random state; its outputs are not checked.
    r.new_epoch(3, interferer=None, noise=300.0)
    r.phase('random traffic from block 0')
    r.cmd('MONITOR', a=0)
    r.wait_chip(16)
    r.reg_wr(CTRL, 1)
    r.cmd('PIL_MODE', a=PIL_ON)
    r.arm(0, 2)
    r.wait_chip(200)
    r.cmd('RANDOM', b=6000)
    r.extra_cycles += 6000

    r.phase('all resets at minimum length in each cycle of a DLOAD write')
    epoch = r.new_epoch(3)
    r.core_reset()
    for offset in range(36):
        r.cmd('REG_SWEEP', a=(SWEEP_ALL_WRITE << 16) | DLOAD, b=0x2000 + offset, c=offset, d=epoch.base)
        r.reg_rd(DLOAD, DLOAD_RESET)
        r.reg_rd(CTRL, 0)
    r.extra_cycles += 36 * 600

    # The last sweep's radio release starts epoch 1; arm block 0 at chip 24.
    r.phase('clean start after the last reset, blocks 0 and 1')
    r.cmd('MONITOR', a=1, b=0)
    r.cmd('READY_MODE', a=READY_HIGH)
    r.cmd('GAPS', b=0)
    r.startup(0, 3, arm_chip=24)
    r.process(0)
    first = r.process(1)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.reg_rd(SKIP_COUNT, 0, 0xFFFF)
    r.wait_out(len(r.expected))


def run_gaps(r):
    # Short pilot gaps and out_ready stalls take at most 40 cycles each per
    # 4,608 cycles, and one long pilot gap per block holds the MAC pass for
    # about 30 cycles: about 110 held cycles per block against the 264 at
    # which the next block would be skipped.
    r.new_epoch(7)
    r.phase('start-up')
    r.startup(0, 7)
    r.cmd('GAPS', b=40)
    r.cmd('READY_MODE', a=READY_RANDOM, b=40)
    r.cmd('R3GAP', a=1)
    r.phase('six blocks with pilot gaps and output stalls')
    for n in range(6):
        first = r.process(n)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))
    r.reg_rd(SKIP_COUNT, 0, 0xFFFF)


def run_long_stalls(r):
    r.new_epoch(9)
    r.phase('start-up')
    r.startup(0, 9)

    # out_ready low for 1,000 cycles from bin 50 of block 0 holds it for
    # about 950 cycles, so it is done near 5,430 cycles after its start.
    # Block 1 completed 4,608 cycles after block 0 and is about 820 cycles
    # old by then, far past 128: skipped. Block 2 starts on completion.
    r.phase('1,000-cycle output stall in block 0')
    first = r.process(0)
    r.wait_out(first + 51)
    r.cmd('READY_MODE', a=READY_STALL, b=1000)
    r.extra_cycles += 1000
    r.skip(1)
    first = r.process(2)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.reg_rd(SKIP_COUNT, 1, 0xFFFF)

    # A 10,000-cycle stall from bin 50 of block 3 ends that block near
    # 14,450 cycles after its start. Blocks 4 and 5 are skipped behind later
    # complete blocks; block 6, complete at 13,824, is about 620 cycles old
    # and skipped too. Block 7 completes 4,000 cycles later and starts.
    r.phase('10,000-cycle output stall in block 3')
    first = r.process(3)
    r.wait_out(first + 51)
    r.cmd('READY_MODE', a=READY_STALL, b=10000)
    r.extra_cycles += 10000
    for n in (4, 5, 6):
        r.skip(n)
    first = r.process(7)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.reg_rd(SKIP_COUNT, 4, 0xFFFF)
    r.reg_wr(SKIP_COUNT, 0)
    r.reg_rd(SKIP_COUNT, 0, 0xFFFF)
    r.process(8)
    r.wait_out(len(r.expected))


def run_skew(r):
    # A missed valid in the middle of a block makes that stream trail by one
    # more chip from that block on. Chips count on antenna 0. First antenna 1
    # and then antenna 3 lead by one chip, then the streams are in step, then
    # antenna 3 trails. Up to three chips (108 cycles) the blocks start within
    # the 128-cycle tolerance; four chips (144 cycles) make every block skip
    # with the skew flag set.
    r.new_epoch(11)
    r.phase('start-up, antenna 1 ahead by one chip in block 0')
    r.startup(0, 12)
    r.wait_chip(64)
    for antenna in (0, 2, 3):
        r.cmd('MISS', a=antenna, b=1)
    r.process(0)
    r.phase('antenna 3 ahead by one chip in block 1')
    r.wait_chip(128 + 64)
    for antenna, count in ((0, 1), (1, 2), (2, 1)):
        r.cmd('MISS', a=antenna, b=count)
    r.process(1)
    r.phase('streams in step from block 2')
    r.wait_chip(256 + 64)
    r.cmd('MISS', a=3, b=1)
    r.process(2)
    for trail, blocks in ((1, (3,)), (2, (4,)), (3, (5, 6))):
        r.phase('antenna 3 trails by {} chips'.format(trail))
        r.wait_chip(128 * blocks[0] + 64)
        r.cmd('MISS', a=3, b=1)
        for n in blocks:
            first = r.process(n)
    r.wait_chip(128 * 7 + 32)
    r.reg_rd(STATUS, 0, STATUS_SKEW)
    r.reg_rd(SKIP_COUNT, 0, 0xFFFF)

    # Blocks 7, 8 and 9 are skipped for age by chip 128 * 10 + 4.
    r.phase('antenna 3 trails by 4 chips, every block skipped')
    r.wait_chip(128 * 7 + 64)
    r.cmd('MISS', a=3, b=1)
    r.wait_out(first + 129)
    r.check_block_regs()
    for n in (7, 8, 9):
        r.skip(n)
    r.wait_chip(128 * 10 + 64)
    r.reg_rd(STATUS, STATUS_SKEW | STATUS_ARMED, STATUS_SKEW | STATUS_ARMED)
    r.reg_rd(SKIP_COUNT, 3, 0xFFFF)
    r.reg_wr(STATUS, STATUS_SKEW)
    r.reg_rd(STATUS, 0, STATUS_SKEW)

    # Antennas 0 and 1 now fall back to antenna 3, so antenna 2 alone leads
    # by four chips. Its count is the first to show each block, and blocks
    # 10 and 11 age out before the other three complete them.
    r.phase('antenna 2 ahead by 4 chips, every block skipped')
    r.wait_chip(128 * 10 + 80)
    r.cmd('NO_OUT', a=1)
    for antenna in (0, 1):
        r.cmd('MISS', a=antenna, b=4)
    for n in (10, 11):
        r.skip(n)
    r.wait_chip(128 * 12 + 32)
    r.reg_rd(STATUS, STATUS_SKEW | STATUS_ARMED, STATUS_SKEW | STATUS_ARMED)
    r.reg_rd(SKIP_COUNT, 5, 0xFFFF)
    r.wait_out(len(r.expected))


def run_startup(r):
    r.new_epoch(10)
    r.phase('register reset values and unused addresses')
    r.wait_chip(8)
    r.reg_rd(ID, ID_VALUE)
    r.reg_rd(CTRL, 0)
    r.reg_rd(ARM, 0)
    r.reg_rd(CONFIG, CONFIG_RESET)
    r.reg_rd(DLOAD, DLOAD_RESET)
    r.reg_rd(PFLOOR, PFLOOR_RESET)
    r.reg_rd(STATUS, STATUS_ZEROED)
    r.reg_rd(BLOCK_COUNT, 0)
    r.reg_rd(SKIP_COUNT, 0)
    r.reg_rd(BLOCK_EXP, 0)
    r.reg_rd(SAT_COUNT, 0)
    r.reg_wr(0x0D, 0xFFFFFFFF)
    r.reg_rd(0x0D, 0)
    r.reg_wr(0xFF, 0xFFFFFFFF)
    r.reg_rd(0xFF, 0)
    r.reg_wr(ID, 0)
    r.reg_rd(ID, ID_VALUE)
    r.reg_wr(CONFIG, config_word(w_exp=10))
    r.reg_rd(CONFIG, config_word(w_exp=10))
    r.reg_wr(DLOAD, 0)
    r.reg_rd(DLOAD, 0)

    r.phase('blocks 0 and 1 from unwritten memories')
    r.startup(0, 10, arm_chip=48)
    r.process(0)
    r.process(1)

    # Block 2 runs from chip 384 and waits for pilot word 100 near chip 466.
    # Resuming at chip 662 ends it near chip 704, when block 4 (complete at
    # 640) is 64 chips old: blocks 3 and 4 are skipped, block 5 starts at
    # 768. The 64-chip margins are 2,300 cycles each.
    r.phase('pilot stops at word 100 of block 2, resumes at chip 662')
    r.wait_chip(300)
    r.cmd('PIL_MODE', a=PIL_STOP_AT, b=r.pilot_index(2) + 100)
    r.process(2)
    r.wait_chip(600)
    r.reg_rd(STATUS, STATUS_ARMED | STATUS_RUNNING | STATUS_ZEROED, 0x70F)
    r.wait_chip(662)
    r.cmd('PIL_MODE', a=PIL_ON)
    r.skip(3)
    r.skip(4)
    first = r.process(5)

    # Block 5 runs from 768 to 892; the enable is cleared at 832. Block 6
    # completes at 896 with the enable clear and is passed over.
    r.phase('idle entry during block 5 and exit with S = 7')
    r.wait_chip(832)
    r.reg_wr(CTRL, 0)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.reg_rd(SKIP_COUNT, 2, 0xFFFF)
    r.wait_chip(904)
    r.cmd('PIL_LOW', a=1)
    r.cmd('NO_OUT', a=1)
    r.reg_rd(STATUS, STATUS_ZEROED, 0x70F)
    r.wait_chip(928)
    r.cmd('NO_OUT', a=0)
    r.reg_wr(CTRL, 1)
    r.arm(7, 2)
    first = r.process(7)

    # w_exp = 4 from block 8, written 30 chips into block 7
    r.phase('w_exp 4 in blocks 8 and 9')
    r.wait_chip(1024 + 30)
    r.reg_wr(CONFIG, config_word(w_exp=4))
    r.wait_out(first + 129)
    r.check_block_regs()
    r.process(8)
    first = r.process(9)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))


def run_arming(r):
    # The 12 dB step on antenna 2 from chip 1,152 only reaches blocks 9 and 10
    r.new_epoch(9, step=(2, 4.0, 1152))
    dummy = len(r.pilot)
    r.pilot.extend(r.epoch.pilot(0) * 2)

    # S = 0x7FFF with n = 0: n - S mod 65,536 is 32,769, so blocks are passed
    # over and nothing is late.
    r.phase('arm S = 0x7FFF, blocks 0 to 2 passed over')
    r.cmd('NO_OUT', a=1)
    r.wait_chip(8)
    r.reg_wr(CTRL, 1)
    r.cmd('PIL_SEEK', b=dummy)
    r.cmd('PIL_MODE', a=PIL_ON)
    r.cmd('PIL_LOW', a=0)
    r.reg_wr(ARM, 0x7FFF)
    r.wait_chip(140)
    r.reg_rd(ARM, ARM_ARMED | 0x7FFF, 0x1FFFF)
    r.reg_rd(STATUS, STATUS_ARMED | STATUS_ZEROED, 0x70F)
    r.wait_chip(300)
    r.reg_rd(BLOCK_COUNT, 2, 0xFFFF)
    r.reg_wr(CTRL, 0)
    r.wait_core(40)
    r.cmd('PIL_LOW', a=1)
    r.reg_rd(ARM, 0, ARM_ARMED)
    r.reg_wr(CTRL, 1)

    # The arm write with S = n = 3 lands 6 chips (216 cycles) before block 3
    # completes. Block 3 is the first block since the core reset.
    r.phase('arm S = 3 just before block 3 completes')
    r.wait_chip(128 * 4 - 6)
    r.cmd('NO_OUT', a=0)
    r.arm(3, 6)
    r.process(3)

    # Writes 30 chips into a block land before its FFT stage 8 and MAC pass
    # and take effect at the next block.
    r.phase('CONFIG, DLOAD and PFLOOR written during block 3')
    r.wait_chip(512 + 30)
    r.reg_wr(CONFIG, config_word(out_exp=5, mu=2, nu=3, w_exp=8))
    r.reg_wr(DLOAD, 200)
    r.reg_wr(PFLOOR, 40)
    first = r.process(4)
    r.phase('CONFIG, DLOAD and PFLOOR written during block 4')
    r.wait_chip(640 + 30)
    r.reg_wr(CONFIG, config_word(out_exp=2, mu=5, nu=0, w_exp=11))
    r.reg_wr(DLOAD, 0)
    r.reg_wr(PFLOOR, 0)
    r.wait_out(first + 129)
    r.check_block_regs()
    first = r.process(5)

    # Block 5 runs until chip 892; block 6 completes at 896 disabled, so
    # n = 7 at chip 928 and S = 6 is behind.
    r.phase('arm with S behind n')
    r.wait_chip(832)
    r.reg_wr(CTRL, 0)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.reg_rd(PFLOOR, 0)
    r.wait_chip(928)
    r.cmd('PIL_LOW', a=1)
    r.cmd('NO_OUT', a=1)
    r.reg_wr(CTRL, 1)
    r.reg_wr(ARM, 6)
    r.reg_rd(STATUS, STATUS_LATE | STATUS_ZEROED, 0x70F)
    r.reg_rd(ARM, 0, ARM_ARMED)
    r.reg_wr(STATUS, STATUS_LATE)
    r.reg_rd(STATUS, STATUS_ZEROED, 0x70F)
    r.reg_rd(BLOCK_COUNT, 7, 0xFFFF)

    r.phase('arm S = 8')
    r.wait_chip(960)
    r.cmd('NO_OUT', a=0)
    r.arm(8, 1)
    first = r.process(8)

    # Output exponent 0 drives the spectra into saturation and nu = 0 takes
    # each covariance term whole, so with no loading the largest smoothed
    # diagonal of a bin spans 10 to 17 bits. A loading of 0xFFFF in block 10
    # puts it at 17 and 18 bits. Run 10 covers the short lengths.
    r.phase('out_exp 0, nu 0, DLOAD 0 in block 9 and 0xFFFF in block 10')
    r.wait_chip(1152 + 30)
    r.reg_wr(CONFIG, config_word(out_exp=0, mu=3, nu=0, w_exp=12))
    r.reg_wr(DLOAD, 0)
    r.wait_out(first + 129)
    r.check_block_regs()
    first = r.process(9)
    r.wait_chip(1280 + 30)
    r.reg_wr(DLOAD, 0xFFFF)
    r.wait_out(first + 129)
    r.check_block_regs()
    first = r.process(10)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))


def arm_after(r, chip, blocks):
    """Arms the first block whose samples all follow chip: S = n + 2."""
    count = chip // CHIPS_PER_BLOCK
    if chip > CHIPS_PER_BLOCK * (count + 1) - 16:
        count += 1
        chip = CHIPS_PER_BLOCK * count + 4
    chip = max(chip, CHIPS_PER_BLOCK * count + 4)
    r.wait_chip(chip)
    r.reg_rd(BLOCK_COUNT, count, 0xFFFF)
    r.cmd('NO_OUT', a=0)
    r.arm(count + 2, blocks)
    return count + 2


def run_mbist(r):
    # A test takes about 500 chips. The start write is marked, and the reads
    # at the rise of done and of zeroing done fall in exact core cycles after
    # it, the cycle before each rise in the first full test and the cycle of
    # the rise in the second.
    done = fde_model.MBIST_CYCLES
    zeroed = fde_model.MBIST_ZEROED_CYCLES
    test_chips = math.ceil(zeroed / CORE_PER_CHIP)

    # With the compare check every memory fails in M5 of background 0. Its
    # reads come after the first 2,304 operations, which start after cycle
    # A + 1, and end at least 15,360 operations before done, so every fail
    # bit reads 0 in cycles 2,150 to 2,250 and 1 from done - 15,000.
    all_fail = fde_model.MBIST_ALL_FAIL
    clear_from = 2150
    set_from = done - 15000
    assert clear_from + 100 < 2 + fde_model.MBIST_CHECK_FIRST
    assert set_from > done - (fde_model.MBIST_OPERATIONS - 1 - fde_model.MBIST_CHECK_LAST)

    r.new_epoch(22)
    r.phase('reset values, writes that start no test')
    r.wait_chip(8)
    r.reg_rd(ID, ID_VALUE)
    r.reg_rd(MBIST_CTRL, 0)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd(STATUS, STATUS_ZEROED)
    r.reg_wr(MBIST_CTRL, 0xFFFE)
    r.reg_wr(MBIST_FAIL, all_fail)
    r.reg_rd(MBIST_CTRL, 0)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd(STATUS, STATUS_ZEROED)

    # CONFIG, DLOAD and PFLOOR change from block 1 and must outlast the tests
    r.phase('blocks 0 to 2, start refused while block 2 runs')
    r.startup(0, 3, arm_chip=40)
    r.process(0)
    r.wait_chip(128 + 30)
    r.reg_wr(CONFIG, config_word(out_exp=2, mu=2, nu=3, w_exp=10))
    r.reg_wr(DLOAD, 200)
    r.reg_wr(PFLOOR, 40)
    r.process(1)
    first = r.process(2)
    r.wait_chip(384 + 30)
    r.reg_wr(CTRL, 0)
    r.reg_wr(MBIST_CTRL, MBIST_START)
    r.reg_rd(STATUS, STATUS_REFUSED | STATUS_ARMED | STATUS_RUNNING | STATUS_ZEROED)
    r.reg_rd(MBIST_CTRL, 0)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_wr(STATUS, STATUS_REFUSED)
    r.reg_rd(STATUS, STATUS_ARMED | STATUS_RUNNING | STATUS_ZEROED)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))

    # Block 3 completes at chip 512 with the enable clear and is passed over
    r.wait_chip(520)
    r.cmd('PIL_LOW', a=1)
    r.cmd('NO_OUT', a=1)
    r.reg_rd(STATUS, STATUS_ZEROED)

    r.phase('test with the compare check, register reset, starts refused')
    r.wait_chip(524)
    r.marked_write(MBIST_CTRL, MBIST_START | MBIST_CHECK)
    start = r.mark_chip
    r.known[MBIST_CTRL] = MBIST_RUNNING | MBIST_CHECKED
    r.reg_rd(MBIST_CTRL, MBIST_RUNNING | MBIST_CHECKED)
    r.reg_rd(STATUS, 0)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_wr(MBIST_CTRL, MBIST_START)
    r.reg_rd(STATUS, STATUS_REFUSED)
    r.reg_rd(MBIST_CTRL, MBIST_RUNNING | MBIST_CHECKED)
    r.reg_wr(STATUS, STATUS_REFUSED)
    r.reg_rd(STATUS, 0)
    r.reg_rd_at(MBIST_FAIL, 0, clear_from, 100)
    r.reg_rd_at(MBIST_FAIL, all_fail, set_from, 100)
    r.cmd('RST_REG', b=4)
    r.reg_rd(MBIST_CTRL, MBIST_RUNNING | MBIST_CHECKED)
    r.reg_rd(MBIST_FAIL, all_fail)
    r.reg_rd_at(MBIST_CTRL, MBIST_RUNNING | MBIST_CHECKED, done - 1)

    # The next access falls early in the zeroing pass
    r.known[MBIST_CTRL] = MBIST_DONE | MBIST_CHECKED
    r.known[MBIST_FAIL] = all_fail
    r.reg_wr(MBIST_CTRL, MBIST_START)
    r.reg_rd_at(STATUS, STATUS_REFUSED, zeroed - 1)
    r.memory_test()
    r.reg_rd(STATUS, STATUS_REFUSED | STATUS_ZEROED)
    r.reg_rd(MBIST_CTRL, MBIST_DONE | MBIST_CHECKED)
    r.reg_rd(MBIST_FAIL, all_fail)
    r.reg_wr(MBIST_FAIL, 0)
    r.reg_rd(MBIST_FAIL, all_fail)

    # STATUS[3] clears on a write of 1 to its own bit only
    r.reg_wr(STATUS, 0)
    r.reg_rd(STATUS, STATUS_REFUSED | STATUS_ZEROED)
    r.reg_wr(STATUS, STATUS_SKEW | STATUS_LATE | STATUS_RADIO)
    r.reg_rd(STATUS, STATUS_REFUSED | STATUS_ZEROED)
    r.reg_wr(STATUS, STATUS_REFUSED)
    r.reg_rd(STATUS, STATUS_ZEROED)

    r.phase('start refused while the enable is set')
    r.reg_wr(CTRL, 1)
    r.reg_wr(MBIST_CTRL, MBIST_START)
    r.reg_rd(STATUS, STATUS_REFUSED | STATUS_ZEROED)
    r.reg_rd(MBIST_CTRL, MBIST_DONE | MBIST_CHECKED)
    r.reg_rd(MBIST_FAIL, all_fail)
    r.reg_wr(STATUS, STATUS_REFUSED)
    r.reg_wr(CTRL, 0)
    r.reg_rd(STATUS, STATUS_ZEROED)

    r.phase('test of fault-free memories, enable set while it runs')
    r.wait_chip(start + test_chips + 24)
    r.marked_write(MBIST_CTRL, MBIST_START)
    start = r.mark_chip
    r.known[MBIST_CTRL] = MBIST_RUNNING
    r.reg_rd(MBIST_CTRL, MBIST_RUNNING)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd(STATUS, 0)
    r.reg_wr(MBIST_CTRL, MBIST_START | MBIST_CHECK)
    r.reg_rd(STATUS, STATUS_REFUSED)
    r.reg_rd(MBIST_CTRL, MBIST_RUNNING)
    r.reg_wr(STATUS, STATUS_REFUSED)
    r.reg_wr(CTRL, 1)
    r.reg_rd(CTRL, 1)
    r.reg_rd(STATUS, 0)
    r.reg_rd_at(MBIST_FAIL, 0, set_from, 100)
    r.reg_rd_at(MBIST_CTRL, MBIST_DONE, done)
    r.reg_rd_at(STATUS, STATUS_ZEROED, zeroed)
    r.known[MBIST_CTRL] = MBIST_DONE
    r.memory_test()
    r.reg_rd(STATUS, STATUS_ZEROED)
    r.reg_rd(MBIST_CTRL, MBIST_DONE)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd(CTRL, 1)
    r.reg_rd(CONFIG, r.regs['config'])
    r.reg_rd(DLOAD, r.regs['dload'])
    r.reg_rd(PFLOOR, r.regs['pfloor'])
    r.check_block_regs()

    # The first block after the test takes zeros for its older half and
    # starts from zeroed memories, with the counts and the covariance
    # dither kept
    r.phase('blocks after the test and its zeroing pass')
    block = arm_after(r, start + test_chips + 16, 3)
    r.process(block)
    first = r.process(block + 1)
    r.wait_out(first + 129)
    r.check_block_regs()
    first = r.process(block + 2)
    r.wait_chip(CHIPS_PER_BLOCK * (block + 3) + 30)
    r.reg_wr(CTRL, 0)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))

    r.phase('core reset during a test with the compare check')
    r.wait_chip(CHIPS_PER_BLOCK * (block + 3) + 132)
    r.cmd('PIL_LOW', a=1)
    r.cmd('NO_OUT', a=1)
    r.reg_rd(STATUS, STATUS_ZEROED)
    r.marked_write(MBIST_CTRL, MBIST_START | MBIST_CHECK)
    r.reg_rd(MBIST_CTRL, MBIST_RUNNING | MBIST_CHECKED)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd_at(MBIST_FAIL, all_fail, set_from, 100)
    r.cmd('RST_CORE', b=8, c=(1 << 16) | (1 << 17))
    r.core_reset()
    reset_chip = math.ceil(r.chip_now) + 1
    r.reg_rd(MBIST_CTRL, 0)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd(STATUS, STATUS_ZEROED)
    r.reg_rd(CTRL, 0)
    r.reg_rd(CONFIG, CONFIG_RESET)

    # The block tracking climbs back to the radio count within 43 chips
    r.phase('block after the core reset')
    r.wait_chip(reset_chip + 48)
    r.reg_wr(CTRL, 1)
    block = arm_after(r, reset_chip + 52, 1)
    first = r.process(block)
    r.wait_chip(CHIPS_PER_BLOCK * (block + 1) + 30)
    r.reg_wr(CTRL, 0)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))

    # Armed with the enable clear, no block running and the zeroing pass
    # done. The queue takes words of a spare pilot region, and setting and
    # clearing the enable disarms the pilot and flushes them.
    r.phase('start refused while the pilot is armed')
    r.wait_chip(CHIPS_PER_BLOCK * (block + 2) + 8)
    r.cmd('PIL_LOW', a=1)
    r.cmd('NO_OUT', a=1)
    r.reg_rd(STATUS, STATUS_ZEROED)
    spare = len(r.pilot)
    r.pilot.extend(r.epoch.pilot(0) * 2)
    r.cmd('PIL_SEEK', b=spare)
    r.cmd('PIL_LOW', a=0)
    ahead = block + 100
    r.reg_wr(ARM, ahead)
    r.reg_rd(STATUS, STATUS_ARMED | STATUS_ZEROED)
    r.reg_wr(MBIST_CTRL, MBIST_START | MBIST_CHECK)
    r.reg_rd(STATUS, STATUS_REFUSED | STATUS_ARMED | STATUS_ZEROED)
    r.reg_rd(MBIST_CTRL, 0)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd(ARM, ARM_ARMED | ahead)
    r.reg_wr(STATUS, STATUS_REFUSED)
    r.reg_rd(STATUS, STATUS_ARMED | STATUS_ZEROED)
    r.reg_wr(CTRL, 1)
    r.reg_wr(CTRL, 0)
    r.wait_core(40)
    r.cmd('PIL_LOW', a=1)
    r.reg_rd(ARM, ahead)
    r.reg_rd(STATUS, STATUS_ZEROED)

    # The radio reset follows a read 9,000 cycles into the test. The radio
    # side runs past the samples of epoch 0 before it, and those chips are
    # lost to the test. The early-word copies wait while the test runs, so
    # n stays at its value at the start until the reset restarts it. The
    # test keeps its own cycles and a clean result, and the radio flag stays
    # clear because the pilot was disarmed.
    r.phase('radio reset during a test of fault-free memories')
    r.wait_chip(CHIPS_PER_BLOCK * (block + 2) + 40)
    r.marked_write(MBIST_CTRL, MBIST_START)
    count = r.mark_chip // CHIPS_PER_BLOCK
    assert CHIPS_PER_BLOCK * count + 16 < r.mark_chip < CHIPS_PER_BLOCK * (count + 1) - 16
    r.known[MBIST_CTRL] = MBIST_RUNNING
    r.reg_rd(MBIST_CTRL, MBIST_RUNNING)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd(STATUS, 0)
    r.reg_rd_at(MBIST_CTRL, MBIST_RUNNING, 9000)
    r.reg_rd(BLOCK_COUNT, count, 0xFFFF)
    reset_chip = math.ceil(r.chip_now) + 1
    epoch = r.new_epoch(6)

    # Mark in chips of the new epoch
    r.mark_chip -= reset_chip
    r.cmd('RST_RADIO', a=0, b=4, c=epoch.base)
    r.reg_rd(BLOCK_COUNT, 0, 0xFFFF)
    r.reg_rd(MBIST_CTRL, MBIST_RUNNING)
    r.reg_rd(STATUS, 0)
    r.reg_rd_at(MBIST_CTRL, MBIST_RUNNING, done - 1)
    r.known[MBIST_CTRL] = MBIST_DONE
    r.reg_rd(MBIST_CTRL, MBIST_DONE)
    r.reg_rd(MBIST_FAIL, 0)
    r.reg_rd_at(STATUS, STATUS_ZEROED, zeroed)
    r.memory_test()

    r.phase('block after the test and the radio reset')
    r.reg_wr(CTRL, 1)
    block = arm_after(r, r.mark_chip + test_chips + 16, 1)
    first = r.process(block)
    r.wait_out(first + 129)
    r.check_block_regs()
    r.wait_out(len(r.expected))


RUNS = [
    ('workload', 'sustained workload, R1 level step and interferer', run_workload),
    ('idle', 'enable cleared while samples arrive, then re-armed', run_idle),
    ('core_reset', 'core reset alone at bins 0, 100 and 255', run_core_reset),
    ('radio_reset', 'radio reset alone at four phases', run_radio_reset),
    ('reg_reset', 'register reset alone in each cycle of a transfer', run_reg_reset),
    ('all_resets', 'all resets together from a random state', run_all_resets),
    ('gaps', 'random pilot gaps and output stalls', run_gaps),
    ('long_stalls', 'output stalls of 1,000 and 10,000 cycles', run_long_stalls),
    ('skew', 'antenna 3 trailing by 0 to 4 chips', run_skew),
    ('startup', 'start-up, pilot stop, idle entry and exit', run_startup),
    ('arming', 'start block, late arm, configuration changes', run_arming),
    ('mbist', 'memory test, refused starts, resets during a test', run_mbist),
]


def main():
    parser = argparse.ArgumentParser(description='Writes tests/cases for the fde_top testbench.')
    parser.add_argument('--lanes', type=int, default=1, help='SOLVER_LANES of fde_top')
    parser.add_argument('--only', nargs='*', help='runs to write')
    args = parser.parse_args()

    os.makedirs(CASES, exist_ok=True)
    for number, (name, title, build) in enumerate(RUNS, 1):
        if args.only and name not in args.only:
            continue
        run = Run(name, number, title, args.lanes, seed=1000 + number)
        build(run)
        run.write()
        print(run.summary())


if __name__ == '__main__':
    main()
