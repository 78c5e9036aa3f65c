import math

import numpy as np

import fdc_arith as arith

CHANNELS = 16
PAIRS = CHANNELS // 2
BLOCK = 64
SLOTS = 64
FRAME = CHANNELS * BLOCK
PAIR_STAGGER = 8
FIRST_OUTPUT = 1648         # cycles from lock to the first correction sample
RELOCK_DRAIN = 3            # old lock's output continues this many cycles past a re-lock
RELOCK_HOLD = 300           # cycles after a re-lock in which samples are ignored
KERNEL_SCALE = 1 << 15


class Result:
    def __init__(self, length):
        self.outputs = [(0, 0, 0)] * length
        self.sync_errors = 0
        self.empty_cycles = 0
        self.relocks = 0
        self.locks = []          # (lock cycle, last cycle of its output)
        self.relock_cycles = []
        self.samples = []        # per lock, per channel, the samples taken
        self.corrections = []    # per lock, per channel, y[m]


# KERNEL SETS

def zero_set(partitions):
    return [[[(0, 0)] * SLOTS for _ in range(CHANNELS)] for _ in range(partitions)]


def quantize(taps, partitions):
    """Kernel spectra of one channel from its float taps, one list of slots per lane."""
    padded = np.zeros(partitions * BLOCK)
    padded[:len(taps)] = taps
    lanes = []
    for p in range(partitions):
        spectrum = np.fft.fft(padded[p * BLOCK:(p + 1) * BLOCK], arith.POINTS) * KERNEL_SCALE

        def word(value):
            return arith.saturate(math.floor(value + 0.5), arith.KERNEL_BITS)

        slots = [(word(spectrum[0].real), word(spectrum[64].real))]
        slots += [(word(spectrum[k].real), word(spectrum[k].imag)) for k in range(1, SLOTS)]
        lanes.append(slots)
    return lanes


def represented_taps(lanes):
    """Float taps that one channel's quantized lanes stand for, 128 per lane (the upper 64 are residue)."""
    rows = []
    for slots in lanes:
        spectrum = np.zeros(arith.POINTS, dtype=complex)
        spectrum[0] = slots[0][0]
        spectrum[64] = slots[0][1]
        for k in range(1, SLOTS):
            spectrum[k] = complex(*slots[k])
            spectrum[arith.POINTS - k] = complex(slots[k][0], -slots[k][1])
        rows.append(np.fft.ifft(spectrum).real / KERNEL_SCALE)
    return np.array(rows)


def kernel_set(channel_taps, partitions):
    """One kernel set from 16 channels' float taps (None for a zero channel)."""
    result = zero_set(partitions)
    for c, taps in enumerate(channel_taps):
        if taps is None:
            continue
        for p, slots in enumerate(quantize(taps, partitions)):
            result[p][c] = slots
    return result


def kernel_words(kernels):
    """Non-zero words of a set as (address, data) in address order."""
    words = []
    for p, lane in enumerate(kernels):
        for c, slots in enumerate(lane):
            for k, (real, imag) in enumerate(slots):
                if real or imag:
                    address = (p << 10) | (c << 6) | k
                    words.append((address, ((imag & 0xFFFF) << 16) | (real & 0xFFFF)))
    return words


# ONE BLOCK OF A PAIR

def pair_spectra(first, second, start):
    """Both channels' spectra of the block whose window starts at sample index start."""
    def sample(x, n):
        return x[n] if 0 <= n < len(x) else 0

    packed = [(sample(first, start + n), sample(second, start + n)) for n in range(arith.POINTS)]
    return arith.split(arith.forward_fft(packed))


def pair_correction(history, kernels, pair, partitions):
    """Both channels' 64 correction samples from the pair's newest spectra (history[0] is block b)."""
    sums = []
    for side in range(2):
        channel = 2 * pair + side
        bins = []
        for k in range(SLOTS):
            products = [arith.product(history[p][side][k], kernels[p][channel][k], k)
                        for p in range(min(partitions, len(history)))]
            bins.append(arith.bin_sum(products))
        sums.append(bins)
    return arith.correction(arith.inverse_fft(arith.merge(sums[0], sums[1])))


def lock_corrections(samples, last_index, kernels_for_block, partitions):
    """y[c][0 .. last_index] of one lock from its taken samples."""
    corrections = [[0] * (last_index + 1) for _ in range(CHANNELS)]
    if last_index < 0:
        return corrections
    for j in range(PAIRS):
        offset = PAIR_STAGGER * j
        # Spectra before block -1 are zero, and pair 0's block -1 has an all-zero window.
        history = []
        b = -1
        while offset + BLOCK * b <= last_index:
            start = offset + BLOCK * b
            history.insert(0, pair_spectra(samples[2 * j], samples[2 * j + 1], start - BLOCK))
            del history[partitions:]
            first, second = pair_correction(history, kernels_for_block(b), j, partitions)
            for r in range(BLOCK):
                m = start + r
                if 0 <= m <= last_index:
                    corrections[2 * j][m] = first[r]
                    corrections[2 * j + 1][m] = second[r]
            b += 1
    return corrections


# PORT TRACE

def take_samples(trace, result):
    """Lock, sync and re-lock rules over the input trace; returns (lock cycle, re-lock cycle or None, samples) per lock."""
    locks = []
    length = len(trace)
    waiting = True
    ignore_until = 0
    for t, (valid, channel, sample) in enumerate(trace):
        if waiting:
            if valid and channel == 0 and t >= ignore_until:
                waiting = False
                lock = t
                last_stray = None
                samples = [[0] * ((length - t) // CHANNELS + 1) for _ in range(CHANNELS)]
            else:
                continue
        phase = (t - lock) % CHANNELS
        index = (t - lock) // CHANNELS
        if not valid:
            result.empty_cycles += 1
            continue
        if channel != phase:
            result.sync_errors += 1
        if channel == 0 and phase != 0:
            if last_stray == t - CHANNELS:
                # The sample that triggers a re-lock is dropped, and the old lock drains for a few cycles.
                result.relocks += 1
                result.relock_cycles.append(t)
                locks.append((lock, t, samples))
                waiting = True
                ignore_until = t + RELOCK_HOLD
                continue
            last_stray = t
        samples[phase][index] = sample
    if not waiting:
        locks.append((lock, None, samples))
    return locks


def run(trace, kernels, swap_frame=0, partitions=6):
    """Output trace and counts for an input trace of (valid, channel, sample) per cycle.

    kernels is (first set, second set). With swap_frame > 0 the second set is used by blocks
    b >= swap_frame, and by every later lock if the re-lock came at or after that frame's start.
    """
    first_set, second_set = kernels
    result = Result(len(trace))
    swapped = False
    for lock, stop, samples in take_samples(trace, result):
        def chosen(b, start_set=second_set if swapped else first_set, swaps=swap_frame > 0 and not swapped):
            return second_set if swaps and b >= swap_frame else start_set

        if swap_frame > 0 and stop is not None and stop >= lock + FRAME * swap_frame:
            swapped = True
        end = len(trace) - 1 if stop is None else min(stop + RELOCK_DRAIN, len(trace) - 1)

        first_cycle = lock + FIRST_OUTPUT
        last_index = (end - first_cycle) // CHANNELS if end >= first_cycle else -1
        corrections = lock_corrections(samples, last_index, chosen, partitions)
        for t in range(first_cycle, end + 1):
            c = (t - lock) % CHANNELS
            result.outputs[t] = (1, c, corrections[c][(t - first_cycle) // CHANNELS])
        result.locks.append((lock, end))
        result.samples.append(samples)
        result.corrections.append(corrections)
    return result
