#!/usr/bin/env python3
"""Bit-exact reference model of the Quemado-PSF partition: fit, walk correction and result words."""

import argparse
import sys

PADS = 16
PHASES = 8
POINTS = 16
SHAPES = 2
WALK_BINS = 32

SAMPLE_W = 12
AMP_MAX = 8191
TIME_MASK = (1 << 20) - 1
ROUND = 1 << 14

OP_NOP = 0
OP_REG_WRITE = 1
OP_REG_READ = 2
OP_MEM_WRITE = 3
OP_MEM_READ = 4
OP_COLLECT = 5

REG_CTRL = 0x000
REG_STATUS = 0x001
REG_THRESH = 0x010
REG_SWITCH = 0x020

MEM_TPL_A = 0
MEM_TPL_B = 1
MEM_WALK = 2


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# fit arithmetic

def shape_select(targets, switch_level):
    return 1 if max(targets) >= switch_level else 0


def fit(targets, templates):
    """One pass: templates[f][k] of the chosen shape. Returns (phase, amplitude, pulse)."""
    best = 0
    best_corr = None
    for phase in range(PHASES):
        corr = sum(x * t for x, t in zip(targets, templates[phase]))
        if best_corr is None or corr > best_corr:
            best = phase
            best_corr = corr
    amplitude = min(max((best_corr + ROUND) >> 15, 0), AMP_MAX)
    pulse = [(amplitude * t + ROUND) >> 15 for t in templates[best]]
    return best, amplitude, pulse


def energy(residual):
    return sum(r * r for r in residual)


def subtract(a, b):
    return [x - y for x, y in zip(a, b)]


class FitResult:
    def __init__(self, phase1, amp1, phase2=0, amp2=0, flags=0, shape1=0, shape2=0,
                 energy1=0, energy4=0):
        self.phase1 = phase1
        self.amp1 = amp1
        self.phase2 = phase2
        self.amp2 = amp2
        self.flags = flags
        self.shape1 = shape1
        self.shape2 = shape2
        self.energy1 = energy1
        self.energy4 = energy4

    def __repr__(self):
        return ("FitResult(phase1=%d, amp1=%d, phase2=%d, amp2=%d, flags=%d, shapes=%d/%d, "
                "E1=%d, E4=%d)" % (self.phase1, self.amp1, self.phase2, self.amp2, self.flags,
                                   self.shape1, self.shape2, self.energy1, self.energy4))


def fit_window(samples, templates, thresh, switch_level):
    """samples[k] signed; templates[h][f][k]. Runs pass 1 and, on pileup, passes 2 to 4."""
    h1 = shape_select(samples, switch_level)
    f1, a1, q1 = fit(samples, templates[h1])
    e1 = energy(subtract(samples, q1))
    if e1 <= thresh:
        return FitResult(f1, a1, shape1=h1, energy1=e1)

    x2 = subtract(samples, q1)
    h2 = shape_select(x2, switch_level)
    f2, a2, q2 = fit(x2, templates[h2])
    f1, a1, q1 = fit(subtract(samples, q2), templates[h1])
    f2, a2, q2 = fit(subtract(samples, q1), templates[h2])
    e4 = energy(subtract(subtract(samples, q1), q2))
    flags = 1 | (2 if e4 > thresh else 0)
    return FitResult(f1, a1, f2, a2, flags, h1, h2, e1, e4)


# walk correction and times

def amp8(amplitude):
    return min(255, amplitude >> 4)


def walk_correction(walk, amp_byte):
    index = amp_byte >> 3
    fraction = amp_byte & 7
    if index == WALK_BINS - 1:
        return walk[WALK_BINS - 1]
    return walk[index] + (((walk[index + 1] - walk[index]) * fraction + 4) >> 3)


def raw_time(ts, phase):
    return (ts * 16 + 2 * phase) & TIME_MASK


def pulse_time(ts, phase, amplitude, walk):
    return (raw_time(ts, phase) - walk_correction(walk, amp8(amplitude))) & TIME_MASK


# result word

def pack_result(pad, time1, time2, amplitude1, amplitude2, flags):
    return ((flags & 3) << 62 | (amplitude2 & 0xFF) << 54 | (amplitude1 & 0xFF) << 46
            | (time2 & TIME_MASK) << 26 | (time1 & TIME_MASK) << 6 | (pad & 0x3F))


def unpack_result(word):
    return {
        "pad": word & 0x3F,
        "time1": (word >> 6) & TIME_MASK,
        "time2": (word >> 26) & TIME_MASK,
        "amplitude1": (word >> 46) & 0xFF,
        "amplitude2": (word >> 54) & 0xFF,
        "flags": (word >> 62) & 3,
    }


def result_word(part_id, pad, ts, result, walk):
    time1 = pulse_time(ts, result.phase1, result.amp1, walk)
    if result.flags & 1:
        time2 = pulse_time(ts, result.phase2, result.amp2, walk)
        amplitude2 = amp8(result.amp2)
    else:
        time2 = 0
        amplitude2 = 0
    return pack_result((part_id << 4) | pad, time1, time2, amp8(result.amp1), amplitude2,
                       result.flags)


def unresolved_next(unresolved, word=None, clear=False):
    """STATUS.UNRESOLVED after one clk cycle with an optional result word sent and an optional
    CTRL write with CLEAR_UNRESOLVED. A new unresolved result wins over a clear in the same cycle."""
    if word is not None and (word >> 63) & 1:
        return 1
    if clear:
        return 0
    return unresolved


def unresolved_after(cycles, unresolved=0):
    """STATUS.UNRESOLVED after a sequence of (result word or None, clear) pairs, one a clk cycle."""
    for word, clear in cycles:
        unresolved = unresolved_next(unresolved, word, clear)
    return unresolved


# window beats

def pack_window(ts, pad, samples, header_extra=0):
    """Returns the four 64-bit beats. header_extra fills the ignored header bits [63:20]."""
    assert len(samples) == POINTS
    header = (header_extra << 20 | (pad & 0xF) << 16 | (ts & 0xFFFF)) & ((1 << 64) - 1)
    vector = 0
    for k, sample in enumerate(samples):
        assert -2048 <= sample <= 2047, sample
        vector |= to_unsigned(sample, SAMPLE_W) << (12 * k)
    mask = (1 << 64) - 1
    return [header, vector & mask, (vector >> 64) & mask, (vector >> 128) & mask]


def unpack_window(beats):
    header, beat1, beat2, beat3 = beats
    ts = header & 0xFFFF
    pad = (header >> 16) & 0xF
    vector = beat3 << 128 | beat2 << 64 | beat1
    samples = [to_signed(vector >> (12 * k), SAMPLE_W) for k in range(POINTS)]
    return ts, pad, samples


# memory images

def tpl_address(pad, shape, point):
    return (pad << 5) | (shape << 4) | point


def tpl_word(templates, shape, first_phase, point):
    """One u_tpl_a (first_phase 0) or u_tpl_b (first_phase 4) word for templates[h][f][k]."""
    word = 0
    for lane in range(4):
        word |= to_unsigned(templates[shape][first_phase + lane][point], 16) << (16 * lane)
    return word


def walk_address(pad, word_index):
    return (pad << 4) | word_index


def walk_word(walk, word_index):
    return to_unsigned(walk[2 * word_index + 1], 16) << 16 | to_unsigned(walk[2 * word_index], 16)


def frame_header(node, op):
    return (node << 5) | (op << 2)


class Partition:
    """Configuration state of one partition, written by ring frames, and its fit results."""

    def __init__(self, part_id):
        self.part_id = part_id
        self.node = part_id + 1
        self.enable = 0
        self.unresolved = 0
        self.thresh = [0xFFFFFFFF] * PADS
        self.switch = [0x7FFF] * PADS
        self.tpl_a = [0] * 512
        self.tpl_b = [0] * 512
        self.walk_mem = [0] * 256

    def apply_frame(self, header, address, data):
        node = header >> 5
        op = (header >> 2) & 7
        if node != self.node:
            return
        if op == OP_REG_WRITE:
            if address == REG_CTRL:
                self.enable = data & 1
                self.unresolved = unresolved_next(self.unresolved, clear=bool(data & 2))
            elif REG_THRESH <= address < REG_THRESH + PADS:
                self.thresh[address - REG_THRESH] = data & 0xFFFFFFFF
            elif REG_SWITCH <= address < REG_SWITCH + PADS:
                self.switch[address - REG_SWITCH] = data & 0xFFFF
        elif op == OP_MEM_WRITE:
            space = (address >> 10) & 3
            if space == MEM_TPL_A:
                self.tpl_a[address & 0x1FF] = data
            elif space == MEM_TPL_B:
                self.tpl_b[address & 0x1FF] = data
            elif space == MEM_WALK:
                self.walk_mem[address & 0xFF] = data & 0xFFFFFFFF

    def templates(self, pad):
        table = [[[0] * POINTS for _ in range(PHASES)] for _ in range(SHAPES)]
        for shape in range(SHAPES):
            for point in range(POINTS):
                word_a = self.tpl_a[tpl_address(pad, shape, point)]
                word_b = self.tpl_b[tpl_address(pad, shape, point)]
                for lane in range(4):
                    table[shape][lane][point] = to_signed(word_a >> (16 * lane), 16)
                    table[shape][4 + lane][point] = to_signed(word_b >> (16 * lane), 16)
        return table

    def walk_table(self, pad):
        table = []
        for word_index in range(WALK_BINS // 2):
            word = self.walk_mem[walk_address(pad, word_index)]
            table.append(to_signed(word, 16))
            table.append(to_signed(word >> 16, 16))
        return table

    def process(self, beats):
        ts, pad, samples = unpack_window(beats)
        result = fit_window(samples, self.templates(pad), self.thresh[pad],
                            to_signed(self.switch[pad], 16))
        word = result_word(self.part_id, pad, ts, result, self.walk_table(pad))
        self.unresolved = unresolved_next(self.unresolved, word)
        return word, result


# self-test

def delta_templates(scale=32767):
    """Phase f has a single point at k = f + 4, for hand-worked cases."""
    shape = [[scale if k == phase + 4 else 0 for k in range(POINTS)] for phase in range(PHASES)]
    return [shape, [row[:] for row in shape]]


def selftest(flip_bit=None):
    walk = [40 - 8 * b if b < 4 else 8 - b for b in range(WALK_BINS)]
    walk[31] = -100
    templates = delta_templates()
    checks = []

    def check(name, got, expected):
        checks.append((name, got, expected))

    # single pulse, walk interpolation with a negative slope
    samples = [0] * POINTS
    samples[6] = 100
    result = fit_window(samples, templates, 1000, 0x7FFF)
    check("single phase", result.phase1, 2)
    check("single amplitude", result.amp1, 100)
    check("single flags", result.flags, 0)
    check("walk bin 0 fraction 6", walk_correction(walk, amp8(100)), 34)
    word = result_word(1, 3, 0x1234, result, walk)
    expected_word = pack_result(0x13, 0x12322, 0, 6, 0, 0)
    check("single word", word, expected_word)
    check("single word hex", word, 0x000180000048C893)

    # 20-bit wrap below zero
    check("wrap below zero", pulse_time(0, 0, 100, walk), 0xFFFDE)

    # wrap above 2^20 with a negative correction
    check("wrap above", pulse_time(0xFFFF, 7, 4095, walk), 0x00062)

    # bin 31 takes no neighbour, bin 30 interpolates towards 31
    check("bin 31 at 255", walk_correction(walk, 255), -100)
    check("bin 31 at 248", walk_correction(walk, 248), -100)
    check("bin 30 fraction 7", walk_correction(walk, 247), -90)

    # equal correlations pick the smaller phase
    samples = [0] * POINTS
    samples[5] = 64
    samples[9] = 64
    check("tie phase", fit(samples, templates[0])[0], 1)

    # negative pulse clamps to zero, pulse of zero
    samples = [0] * POINTS
    samples[7] = -300
    phase, amplitude, pulse = fit(samples, templates[0])
    check("clamp at zero", (phase, amplitude, max(pulse)), (0, 0, 0))

    # large correlation clamps at 8191
    flat = [[[16384] * POINTS for _ in range(PHASES)] for _ in range(SHAPES)]
    check("clamp at 8191", fit([2047] * POINTS, flat[0])[1], 8191)

    # pair: 100 at phase 2 and 50 at phase 5
    samples = [0] * POINTS
    samples[6] = 100
    samples[9] = 50
    result = fit_window(samples, templates, 1000, 0x7FFF)
    check("pair fields", (result.phase1, result.amp1, result.phase2, result.amp2, result.flags),
          (2, 100, 5, 50, 1))
    check("pair energies", (result.energy1, result.energy4), (2500, 0))

    # unresolved: a third pulse stays in the residual
    samples[11] = 40
    result = fit_window(samples, templates, 1000, 0x7FFF)
    check("unresolved flags", result.flags, 3)

    # STATUS.UNRESOLVED over results and clears
    single = pack_result(3, 0, 0, 6, 0, 0)
    pair = pack_result(3, 0, 0, 6, 3, 1)
    unresolved = pack_result(3, 0, 0, 6, 3, 3)
    check("unresolved after single and pair", unresolved_after([(single, False), (pair, False)]), 0)
    check("unresolved set", unresolved_after([(pair, False), (unresolved, False)]), 1)
    check("unresolved held", unresolved_after([(unresolved, False), (single, False), (pair, False),
                                               (None, False)]), 1)
    check("unresolved cleared", unresolved_after([(unresolved, False), (None, True)]), 0)
    check("unresolved set wins", unresolved_after([(None, True), (unresolved, True)]), 1)
    check("unresolved set after clear", unresolved_after([(None, True), (unresolved, False)]), 1)
    partition = Partition(2)
    partition.unresolved = 1
    partition.apply_frame(frame_header(3, OP_REG_WRITE), REG_CTRL, 1)
    check("clear bit 0 keeps unresolved", (partition.unresolved, partition.enable), (1, 1))
    partition.apply_frame(frame_header(3, OP_REG_WRITE), REG_CTRL, 2)
    check("clear bit 1 ends unresolved", (partition.unresolved, partition.enable), (0, 0))

    # shape switch on the peak
    check("shape at switch", shape_select([0] * 15 + [500], 500), 1)
    check("shape below switch", shape_select([0] * 15 + [499], 500), 0)

    # beats round trip and sample packing
    samples = [(-1) ** k * (k * 131) for k in range(POINTS)]
    samples[0] = -2048
    samples[15] = 2047
    beats = pack_window(0xBEEF, 15, samples, header_extra=0xABC)
    check("unpack", unpack_window(beats), (0xBEEF, 15, samples))
    check("beat 1 low sample", beats[1] & 0xFFF, 0x800)
    check("beat 3 high sample", beats[3] >> 52, 0x7FF)
    check("header", beats[0] & 0xFFFFF, 0xFBEEF)

    if flip_bit is not None:
        name, got, expected = checks[4]
        checks[4] = (name, got, expected ^ (1 << flip_bit))

    failures = 0
    for name, got, expected in checks:
        if got != expected:
            failures += 1
            if isinstance(expected, int):
                print("FAIL %s: got 0x%x, expected 0x%x" % (name, got, expected))
            else:
                print("FAIL %s: got %r, expected %r" % (name, got, expected))
    print("selftest: %d checks, %d failed" % (len(checks), failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--flip-bit", type=int, default=None,
                        help="flip one bit of an expected result word (the self-test must fail)")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest(args.flip_bit) else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
