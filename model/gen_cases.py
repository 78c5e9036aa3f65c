#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

import fdc_arith as arith
import fdc_model as model

RELEASE_PARTITIONS = 6
DERIVATIVE_PARTITIONS = 8
CHANNELS = model.CHANNELS
FULL_SCALE = 32767

# Every APB write takes about 60 ns in the bench, so a set of 2,000 lines and its address writes
# loads in about 130 us of a case run's 200 us watchdog.
KERNEL_LINE_LIMIT = 2000
NEXT_LINE_LIMIT = 40        # loaded over APB during the run, before frame F - 1 ends

# In all_lanes bits 0 to 3 of every lane's full-scale products, real and imaginary, must each move this
# many checked bin sums. Without the trims none move, because bits 0 to 6 of a lone product never
# change its rounding.
LANE_MOVED_SUMS = 12


class Case:
    def __init__(self, name, length, partitions):
        self.name = name
        self.length = length
        self.partitions = partitions
        self.trace = [(0, 0, 0)] * length
        self.taps = [None] * CHANNELS
        self.next_taps = [None] * CHANNELS
        self.swap_frame = 0
        self.lock = None
        self.relock = None
        self.counts = (0, 0, 0)    # sync errors, empty cycles, re-locks
        self.checked_blocks = None  # per pair, the block whose bin sums sit on their rounding boundary

    def kernels(self):
        return (model.kernel_set(self.taps, self.partitions), model.kernel_set(self.next_taps, self.partitions))

    def run(self):
        return model.run(self.trace, self.kernels(), self.swap_frame, self.partitions)


# SIGNALS

def band_limited(rng, length, deviation, taps=24):
    noise = rng.standard_normal(length + taps)
    window = np.hanning(taps)
    smooth = np.convolve(noise, window / np.sqrt(np.sum(window ** 2)), mode="valid")[:length]
    return smooth * deviation


def square_pulses(rng, length, count):
    pulses = np.zeros(length)
    for _ in range(count):
        start = rng.integers(0, length - 8)
        width = rng.integers(8, 97)
        pulses[start:start + width] += rng.choice([-1, 1]) * rng.uniform(4000, 16000)
    return pulses


def flux_stream(rng, length):
    """Per-channel band-limited random waveforms with square flux pulses."""
    signals = []
    for _ in range(CHANNELS):
        wave = band_limited(rng, length, rng.uniform(1500, 5000))
        wave += square_pulses(rng, length, max(1, length // 120))
        signals.append(wave)
    return clip(np.array(signals))


def periodic_squares(rng, length, amplitude):
    """One block of random +-amplitude squares for each channel, repeated."""
    patterns = np.where(rng.integers(0, 2, (CHANNELS, model.BLOCK)) == 1, amplitude, -amplitude)
    return np.array([np.resize(pattern, length) for pattern in patterns])


def clip(values):
    return np.clip(np.rint(values), -FULL_SCALE - 1, FULL_SCALE).astype(int)


def full_scale_square(length, period, offset=0):
    phase = ((np.arange(length) + offset) // (period // 2)) % 2
    return np.where(phase == 0, FULL_SCALE, -FULL_SCALE - 1)


def place_stream(case, lock, signals):
    """Round-robin stream of the signals from the lock cycle on, channel 0 first."""
    for t in range(lock, case.length):
        channel = (t - lock) % CHANNELS
        case.trace[t] = (1, channel, int(signals[channel][(t - lock) // CHANNELS]))
    case.lock = lock


# KERNELS

def tail_taps(rng, partitions):
    """Direct path, a short tail inside lane 0 and a long exponential tail over every lane."""
    n = np.arange(partitions * model.BLOCK)
    short_tail = rng.choice([-1, 1]) * rng.uniform(5e-4, 2e-3) * np.exp(-n / rng.uniform(4, 16))
    short_tail[model.BLOCK:] = 0

    # Keep the long tail near 5e-6 per tap, so every lane after lane 0 rounds to a few
    # non-zero slots and a whole set stays under the kernel file limit.
    long_tail = rng.choice([-1, 1]) * rng.uniform(2.5e-6, 5e-6) * np.exp(-n / rng.uniform(150, 600))
    taps = short_tail + long_tail
    taps[0] += rng.uniform(0.80, 0.95)
    return taps


def two_tap_taps(rng, dc, nyquist, partitions):
    """Lane 0 holds a two-tap kernel of the given DC and Nyquist gains, later lanes small band-pass bumps."""
    taps = np.zeros(partitions * model.BLOCK)
    taps[0] = (dc + nyquist) / 2
    taps[1] = (dc - nyquist) / 2
    n = np.arange(model.BLOCK)
    for p in range(1, partitions):
        centre = rng.integers(8, 57)
        bump = np.kaiser(model.BLOCK, 6) * np.cos(2 * np.pi * centre * n / 128 + rng.uniform(0, np.pi))
        taps[p * model.BLOCK:(p + 1) * model.BLOCK] = bump / np.abs(bump).sum() * 2e-3
    return taps


def bump_taps(lane, gain, partitions):
    """Low-pass Kaiser bump in one lane."""
    taps = np.zeros(partitions * model.BLOCK)
    window = np.kaiser(model.BLOCK, 5)
    taps[lane * model.BLOCK:(lane + 1) * model.BLOCK] = window / window.sum() * gain
    return taps


def impulse_taps(rng, lane, partitions):
    """A unit impulse at a random tap of one lane, so every bin of that lane is full scale."""
    taps = np.zeros(partitions * model.BLOCK)
    taps[lane * model.BLOCK + rng.integers(0, model.BLOCK)] = rng.choice([-1, 1]) * FULL_SCALE / model.KERNEL_SCALE
    return taps


TRIM_RANGE = np.arange(-128, 128)


def trim_word(spectrum, rest, slot, boundary):
    """Smallest kernel word whose product brings rest to the given residue of the bin sum, both halves where possible."""
    real = TRIM_RANGE[:, None]
    imag = TRIM_RANGE[None, :]
    product = arith.product(spectrum, (real, imag), slot)
    on_real = (rest[0] + product[0]) % (1 << arith.SUM_SHIFT) == boundary
    on_imag = (rest[1] + product[1]) % (1 << arith.SUM_SHIFT) == boundary
    cost = np.abs(real) + np.abs(imag)
    for hits in (on_real & on_imag, on_real, on_imag):
        if hits.any():
            row, column = np.unravel_index(np.argmin(np.where(hits, cost, cost.max() + 1)), cost.shape)
            return int(TRIM_RANGE[row]), int(TRIM_RANGE[column])
    return 0, 0


def trim_taps(spectrum, rest_of, side):
    """Trim filter of one lane whose products put each even bin sum on its rounding boundary, 128 for side 0 and 127 for side 1."""
    boundary = (1 << (arith.SUM_SHIFT - 1)) - side
    words = np.zeros(model.BLOCK // 2 + 1, dtype=complex)
    for k in range(0, model.SLOTS, 2):
        real, imag = trim_word(spectrum[k], rest_of(k), k, boundary)
        if k == 0:
            words[0] = real
            words[-1] = imag
        else:
            words[k // 2] = complex(real, imag)
    return np.fft.irfft(words, model.BLOCK) / model.KERNEL_SCALE


# CASES

# Whole frames of streaming after every lane reaches the output, over which sign-off takes power
POWER_FRAMES = 4


def workload_length(partitions, lock):
    # Every lane of every pair is in the output from the first output of block P of pair 0 on (pair 7's
    # block P - 1, whose last lane multiplies block 0, ends there). The run streams POWER_FRAMES whole
    # frames from that cycle and ends with them, at every P.
    return lock + model.FIRST_OUTPUT + model.FRAME * (partitions + POWER_FRAMES)


def workload(partitions):
    lock = 7
    case = Case("workload", workload_length(partitions, lock), partitions)
    rng = np.random.default_rng(1001)
    case.taps = [tail_taps(rng, partitions) for _ in range(CHANNELS)]
    signals = flux_stream(rng, case.length // CHANNELS + 1)
    for t in range(lock):
        case.trace[t] = (1, 9 + t, int(rng.integers(-2000, 2000)))
    place_stream(case, lock, signals)
    return case


def short(partitions):
    # Lines 0 to 14 carry channels 1 to 15 before the first channel-0 sample, so that
    # dropping the first k lines (k = 0 to 15) starts the stream at every phase.
    case = Case("short", 3800, partitions)
    rng = np.random.default_rng(1002)
    case.taps = [tail_taps(rng, partitions) for _ in range(CHANNELS)]
    signals = flux_stream(rng, case.length // CHANNELS + 1)
    for t in range(15):
        case.trace[t] = (1, t + 1, int(signals[t + 1][0]))
    place_stream(case, 15, signals)
    return case


def review(partitions):
    case = Case("review", 6000, partitions)
    rng = np.random.default_rng(1003)
    length = case.length // CHANNELS + 1
    signals = np.zeros((CHANNELS, length), dtype=int)

    # slot 0 gains and packed full scale
    signals[0] = 1000
    signals[1] = -2000
    signals[2] = full_scale_square(length, 128)
    signals[3] = full_scale_square(length, 128, 32)
    case.taps[0] = two_tap_taps(rng, 0.77, 0.49, partitions)
    case.taps[1] = two_tap_taps(rng, 0.49, 0.77, partitions)
    case.taps[2] = tail_taps(rng, partitions)
    case.taps[3] = tail_taps(rng, partitions)

    # Nyquist tones and constants
    alternate = np.where(np.arange(length) % 2 == 0, 1, -1)
    signals[4] = 20000 * alternate
    signals[5] = -12000
    signals[6] = FULL_SCALE * alternate
    signals[7] = FULL_SCALE
    for c in range(4, 8):
        case.taps[c] = two_tap_taps(rng, rng.uniform(0.3, 0.9), rng.uniform(-0.9, 0.9), partitions)

    # full-scale inputs
    signals[8] = np.where(rng.integers(0, 2, length) == 1, FULL_SCALE, -FULL_SCALE - 1)
    signals[9] = np.where(rng.integers(0, 2, length) == 1, FULL_SCALE, -FULL_SCALE - 1)
    signals[10] = clip(FULL_SCALE * np.sin(2 * np.pi * 5 * np.arange(length) / 128))
    signals[11] = clip(FULL_SCALE * np.cos(2 * np.pi * 37 * np.arange(length) / 128))
    signals[12] = full_scale_square(length, 16)
    signals[13] = full_scale_square(length, 16, 3)
    signals[14] = full_scale_square(length, 128, 64)
    signals[15] = full_scale_square(length, 128, 96)
    for c in range(8, CHANNELS):
        case.taps[c] = tail_taps(rng, partitions)

    # A DC gain above one drives channel 15 into output saturation.
    case.taps[15] += bump_taps(1, 0.5, partitions)

    place_stream(case, 3, signals)
    return case


def swap(partitions):
    # The next set has a few words on one channel of every pair, short enough to load over
    # APB while running. Every other channel drops to zero correction from frame F on.
    case = Case("swap", 7300, partitions)
    rng = np.random.default_rng(1004)
    case.taps = [tail_taps(rng, partitions) for _ in range(CHANNELS)]
    for j in range(model.PAIRS):
        case.next_taps[2 * j + j % 2] = bump_taps(j % partitions, (-1) ** j * 1e-3, partitions)
    case.swap_frame = 3
    signals = flux_stream(rng, case.length // CHANNELS + 1)
    place_stream(case, 2, signals)
    return case


def relock(partitions, name="relock", length=9000, seed=1005, slip=3000):
    # One empty cycle at the slip, after which each channel arrives one cycle late.
    case = Case(name, length, partitions)
    rng = np.random.default_rng(seed)
    case.taps = [tail_taps(rng, partitions) for _ in range(CHANNELS)]
    signals = flux_stream(rng, case.length // CHANNELS + 1)
    lock = 5
    for t in range(case.length):
        element = t - lock if t < slip else t - lock - 1
        if t == slip or element < 0:
            continue
        index = element // CHANNELS
        if index < signals.shape[1]:
            case.trace[t] = (1, element % CHANNELS, int(signals[element % CHANNELS][index]))
    case.lock = lock
    first_stray = next(t for t in range(slip + 1, case.length) if (t - lock) % CHANNELS == 1)
    case.relock = first_stray + CHANNELS
    case.counts = (case.relock - slip, 1, 1)
    return case


def relock_late(partitions):
    # The re-lock comes 2065 cycles after the lock, 17 modulo 128, so its flush meets
    # the inverse transform early in a block instead of past its middle.
    return relock(partitions, "relock_late", 5200, 1007, 2048)


def sync(partitions):
    case = Case("sync", 5000, partitions)
    rng = np.random.default_rng(1006)
    case.taps = [tail_taps(rng, partitions) for _ in range(CHANNELS)]
    signals = flux_stream(rng, case.length // CHANNELS + 1)
    lock = 1
    place_stream(case, lock, signals)

    # Single out-of-phase channel-0 samples, one pair of them 32 cycles apart (two rounds
    # apart, not one), none of them re-lock.
    strays = [base + (lock + 5 - base) % CHANNELS for base in (900, 2000, 2032, 3500)]
    for t in strays:
        case.trace[t] = (1, 0, case.trace[t][2])
    free = [t for t in range(lock + 1, case.length) if t not in strays]
    chosen = rng.choice(free, 54, replace=False)

    # empty cycles, some with stale data on the bus
    empty = sorted(int(t) for t in chosen[:24])
    for t in empty:
        stale = int(rng.integers(0, 2))
        case.trace[t] = (0, int(rng.integers(0, 16)) * stale, int(rng.integers(-32768, 32768)) * stale)

    # wrong channel numbers
    wrong = sorted(int(t) for t in chosen[24:])
    for t in wrong:
        due = (t - lock) % CHANNELS
        channel = int(rng.choice([c for c in range(1, CHANNELS) if c != due]))
        case.trace[t] = (1, channel, case.trace[t][2])

    case.counts = (len(wrong) + len(strays), len(empty), 0)
    return case


def last_lane(partitions):
    # The run ends with block P - 1 of the last pair. In that block the last lane multiplies the
    # spectra of block 0, and every other lane the steady spectra of the periodic input.
    lock = 4
    length = lock + model.FIRST_OUTPUT + CHANNELS * (partitions * model.BLOCK + (model.PAIRS - 1) * model.PAIR_STAGGER)
    case = Case("last_lane", length, partitions)
    case.checked_blocks = [partitions - 1] * model.PAIRS
    rng = np.random.default_rng(1008)
    last = partitions - 1

    # Inputs stay below full scale because the trim filters add up to about 300 LSB, and a
    # saturated output would hide a changed product bit.
    signals = periodic_squares(rng, length // CHANNELS + 1, 32000)
    case.taps = [impulse_taps(rng, partitions - 1, partitions) for _ in range(CHANNELS)]
    full = model.kernel_set(case.taps, partitions)[last]

    # In random data a product LSB moves the rounded bin sum about once in 256 bins, so a lost low
    # bit seldom reaches the output. A trim filter in lane c mod (P - 1) puts every even bin sum of
    # block P - 1 on its rounding boundary instead, at 128 on even channels (a lower product moves
    # it) and 127 on odd ones (a higher product does). The odd bins of the periodic input are zero,
    # and the even bins of a 64-tap filter are free kernel words.
    for j in range(model.PAIRS):
        steady = model.pair_spectra(signals[2 * j], signals[2 * j + 1], model.PAIR_STAGGER * j)
        first = model.pair_spectra(signals[2 * j], signals[2 * j + 1], model.PAIR_STAGGER * j - model.BLOCK)
        for side in range(2):
            c = 2 * j + side
            lane = c % last
            case.taps[c][lane * model.BLOCK:(lane + 1) * model.BLOCK] = trim_taps(
                steady[side], lambda k: arith.product(first[side][k], full[c][k], k), side)

    place_stream(case, lock, signals)
    return case


def full_lanes(partitions):
    """Lane of each pair's full-scale impulse, the last lane on pair 1 and lanes P - 2 downwards in turn on pairs 0, 2, 3 and onwards."""
    lanes = [partitions - 1] * model.PAIRS
    for index, j in enumerate([0] + list(range(2, model.PAIRS))):
        lanes[j] = (partitions - 2 - index) % (partitions - 1)
    return lanes


def all_lanes(partitions):
    # Lane P - 1 meets its first non-zero spectrum in block P - 2 of pair 1, whose block -1 window
    # holds the pair's first eight samples. The run ends with that block, so pair 0 is checked in
    # block P - 2 as well and pairs 2 to 7 in block P - 3, the last block they complete.
    lock = 1
    length = lock + model.FIRST_OUTPUT + CHANNELS * (model.PAIR_STAGGER + (partitions - 1) * model.BLOCK)
    case = Case("all_lanes", length, partitions)
    case.checked_blocks = [partitions - 2 if j < 2 else partitions - 3 for j in range(model.PAIRS)]
    rng = np.random.default_rng(1009)
    signals = periodic_squares(rng, length // CHANNELS + 1, 32000)
    lanes = full_lanes(partitions)
    case.taps = [impulse_taps(rng, lanes[c // 2], partitions) for c in range(CHANNELS)]
    full = model.kernel_set(case.taps, partitions)

    # The trims work as in last_lane, on the checked block of each pair, and must sit in a lane
    # below the block number to meet the steady spectrum. They never share the full-scale lane,
    # because a lone product trimmed onto the boundary has its low bits fixed at 0 or 1.
    for j, block in enumerate(case.checked_blocks):
        spectra = [model.pair_spectra(signals[2 * j], signals[2 * j + 1], model.PAIR_STAGGER * j + model.BLOCK * (block - p - 1))
                   for p in range(partitions)]
        for side in range(2):
            c = 2 * j + side
            trim_lane = c % block if c % block != lanes[j] else (c + 1) % block

            def rest_of(k):
                products = [arith.product(spectra[p][side][k], full[p][c][k], k) for p in range(partitions)]
                return (sum(real for real, _ in products), sum(imag for _, imag in products))

            case.taps[c][trim_lane * model.BLOCK:(trim_lane + 1) * model.BLOCK] += trim_taps(spectra[trim_lane][side], rest_of, side)

    place_stream(case, lock, signals)
    return case


CASES = [workload, short, review, swap, relock, relock_late, sync]


def builders(partitions):
    # The release keeps the cases it was signed off with and adds all_lanes, which needs P of 5 or more.
    if partitions == DERIVATIVE_PARTITIONS:
        return CASES + [last_lane, all_lanes]
    return CASES + [all_lanes] if partitions >= 5 else CASES


# FILES

def word(valid, channel, sample):
    return (valid << 20) | (channel << 16) | (sample & 0xFFFF)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(line + "\n" for line in lines)


def check_coverage(case, first_words, next_words):
    lanes = {address >> 10 for address, _ in first_words}
    channels = {(address >> 6) & 0xF for address, _ in first_words}
    slots = {address & 0x3F for address, _ in first_words + next_words}
    problems = []
    if len(first_words) > KERNEL_LINE_LIMIT:
        problems.append(f"kernel.hex has {len(first_words)} lines")
    if len(next_words) > NEXT_LINE_LIMIT:
        problems.append(f"kernel_next.hex has {len(next_words)} lines")
    if lanes != set(range(case.partitions)) or channels != set(range(CHANNELS)) or len(slots) != model.SLOTS:
        problems.append("a lane, channel or slot has no coefficient")
    return problems


def checked_products(case, samples):
    """Products and kernel words of every lane in the checked block of each pair, per channel and slot."""
    kernels = case.kernels()[0]
    rows = []
    for j, block in enumerate(case.checked_blocks):
        spectra = [model.pair_spectra(samples[2 * j], samples[2 * j + 1], model.PAIR_STAGGER * j + model.BLOCK * (block - p - 1))
                   for p in range(case.partitions)]
        for side in range(2):
            c = 2 * j + side
            rows.append([([arith.product(spectra[p][side][k], kernels[p][c][k], k) for p in range(case.partitions)],
                          [kernels[p][c][k] for p in range(case.partitions)]) for k in range(model.SLOTS)])
    return rows


def moved_sums(rows, lane, bit, half=0, smallest=1):
    """Checked bin sums that move when one bit of a lane's real (half 0) or imaginary product is inverted."""
    moved = 0
    for channel in rows:
        for products, words in channel:
            # Only kernel words with a half of at least smallest in magnitude count.
            if max(abs(words[lane][0]), abs(words[lane][1])) < smallest:
                continue
            word = list(products[lane])
            word[half] ^= 1 << bit
            inverted = products[:lane] + [tuple(word)] + products[lane + 1:]
            moved += arith.bin_sum(products) != arith.bin_sum(inverted)
    return moved


def check_result(case, result):
    problems = []
    if case.name == "last_lane":
        moved = moved_sums(checked_products(case, result.samples[0]), case.partitions - 1, 0)
        if moved < CHANNELS * model.SLOTS // 8:
            problems.append(f"bit 0 of lane {case.partitions - 1} moves only {moved} bin sums of block {case.partitions - 1}")
    if case.name == "all_lanes":
        products = checked_products(case, result.samples[0])
        for lane in range(case.partitions):
            for bit in range(4):
                for half, part in enumerate(("real", "imaginary")):
                    moved = moved_sums(products, lane, bit, half, FULL_SCALE // 2)
                    if moved < LANE_MOVED_SUMS:
                        problems.append(f"bit {bit} of lane {lane}'s {part} product moves only {moved} checked bin sums")
    if case.name in ("workload", "last_lane", "all_lanes"):
        for c in range(CHANNELS):
            if not any(out[2] for out in result.outputs if out[0] and out[1] == c):
                problems.append(f"channel {c} output is all zero")
        without_last = model.run(case.trace, case.kernels(), case.swap_frame, case.partitions - 1)
        if without_last.outputs == result.outputs:
            problems.append(f"lane {case.partitions - 1} never reaches the output")
    if case.lock is not None and (not result.locks or result.locks[0][0] != case.lock):
        problems.append(f"first lock at {result.locks[0][0] if result.locks else None}, not {case.lock}")
    if case.relock is not None:
        new_lock = case.relock + model.RELOCK_HOLD + (-model.RELOCK_HOLD) % CHANNELS
        if result.relock_cycles != [case.relock] or len(result.locks) != 2 or result.locks[1][0] != new_lock:
            problems.append(f"re-lock at {result.relock_cycles}, locks {result.locks}")
    counts = (result.sync_errors, result.empty_cycles, result.relocks)
    if counts != case.counts:
        problems.append(f"counts {counts}, planned {case.counts}")
    return problems


def write_case(case, result, folder):
    first_set, next_set = case.kernels()
    first_words = model.kernel_words(first_set)
    next_words = model.kernel_words(next_set)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "input.hex"), [f"{word(*cycle):06x}" for cycle in case.trace])
    write_lines(os.path.join(folder, "expected.hex"), [f"{word(*cycle):06x}" for cycle in result.outputs])
    write_lines(os.path.join(folder, "kernel.hex"), [f"{(a << 32) | d:012x}" for a, d in first_words])
    write_lines(os.path.join(folder, "kernel_next.hex"), [f"{(a << 32) | d:012x}" for a, d in next_words])
    params = [case.length, len(first_words), len(next_words), case.swap_frame, case.partitions,
              result.sync_errors, result.empty_cycles, result.relocks]
    write_lines(os.path.join(folder, "params.hex"), [f"{value:08x}" for value in params])
    return first_words, next_words


def main():
    parser = argparse.ArgumentParser()
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", help="tests/cases at P = 6 and tests/cases/pN at other P unless given")
    parser.add_argument("--partitions", type=int, default=RELEASE_PARTITIONS, choices=range(2, 9))
    arguments = parser.parse_args()

    folder = os.path.join(repository, "tests", "cases")
    if arguments.out:
        folder = arguments.out
    elif arguments.partitions != RELEASE_PARTITIONS:
        folder = os.path.join(folder, f"p{arguments.partitions}")

    start = time.time()
    failed = False
    for build in builders(arguments.partitions):
        case = build(arguments.partitions)
        result = case.run()
        first_words, next_words = write_case(case, result, os.path.join(folder, case.name))
        problems = check_coverage(case, first_words, next_words) + check_result(case, result)
        valid = sum(out[0] for out in result.outputs)
        print(f"{case.name:11s} {case.length:6d} cycles  {valid:5d} valid out  kernel {len(first_words):4d}+{len(next_words):2d}"
              f"  sync {result.sync_errors:3d}  empty {result.empty_cycles:3d}  relocks {result.relocks}"
              f"  locks {[lock for lock, _ in result.locks]}")
        for problem in problems:
            print(f"  {case.name}: {problem}")
        failed = failed or bool(problems)
    print(f"{time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
