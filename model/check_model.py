#!/usr/bin/env python3
import sys
import time

import numpy as np

import fdc_model as model
import gen_cases

PARTITIONS = gen_cases.RELEASE_PARTITIONS
CHANNELS = model.CHANNELS
FULL_SCALE = gen_cases.FULL_SCALE

# The forward transform rounds half up in every halving, so its errors add coherently at
# sharp edges. A full-scale step gives up to about 45 LSB at the edge against the float
# result, while a slot or packing fault gives hundreds or thousands.
PEAK_LIMIT = 64
RMS_LIMIT = 8.0


# FLOAT REFERENCE

def channel_taps(kernels, channel):
    lanes = [kernels[p][channel] for p in range(len(kernels))]
    return model.represented_taps(lanes)[:, :model.BLOCK].reshape(-1)


def reference(samples, kernels, swap_frame):
    """Float direct convolution of every channel, with the set of each output's block."""
    first_set, next_set = kernels
    outputs = []
    for c, x in enumerate(samples):
        x = np.asarray(x, dtype=float)
        y = np.convolve(x, channel_taps(first_set, c))[:len(x)]
        if swap_frame:
            swapped = np.convolve(x, channel_taps(next_set, c))[:len(x)]
            block = (np.arange(len(x)) - model.PAIR_STAGGER * (c // 2)) // model.BLOCK
            y = np.where(block >= swap_frame, swapped, y)
        outputs.append(np.clip(y, -FULL_SCALE - 1, FULL_SCALE))
    return outputs


def compare(result, locks, kernels, swap_frame=0):
    """Port trace against the float reference; locks are (lock cycle, last output cycle, samples)."""
    expected = [None] * len(result.outputs)
    for lock, end, samples in locks:
        y = reference(samples, kernels, swap_frame)
        for t in range(lock + model.FIRST_OUTPUT, end + 1):
            c = (t - lock) % CHANNELS
            expected[t] = (c, y[c][(t - lock - model.FIRST_OUTPUT) // CHANNELS])
    errors = []
    framing = 0
    for t, (valid, channel, sample) in enumerate(result.outputs):
        if expected[t] is None:
            framing += (valid, channel, sample) != (0, 0, 0)
        elif not valid or channel != expected[t][0]:
            framing += 1
        else:
            errors.append(sample - expected[t][1])
    errors = np.abs(np.array(errors)) if errors else np.zeros(1)
    return framing, float(errors.max()), float(np.sqrt(np.mean(errors ** 2))), len(errors)


# TRACES

def stream_trace(samples, lock=0, length=None):
    count = min(len(x) for x in samples)
    length = length or lock + CHANNELS * count
    trace = [(0, 0, 0)] * length
    for t in range(lock, length):
        channel = (t - lock) % CHANNELS
        trace[t] = (1, channel, int(samples[channel][(t - lock) // CHANNELS]))
    return trace


def tail_set(seed, strength=1.0):
    rng = np.random.default_rng(seed)
    taps = []
    for _ in range(CHANNELS):
        channel = gen_cases.tail_taps(rng, PARTITIONS)
        n = np.arange(len(channel))
        channel += strength * rng.choice([-1, 1]) * rng.uniform(2e-4, 8e-4) * np.exp(-n / rng.uniform(100, 400))
        taps.append(channel)
    return model.kernel_set(taps, PARTITIONS)


def run_stream(samples, kernels, swap_frame=0, lock=3):
    trace = stream_trace(samples, lock)
    result = model.run(trace, kernels, swap_frame, PARTITIONS)
    end = len(trace) - 1
    return result, compare(result, [(lock, end, samples)], kernels, swap_frame)


# CHECKS

def figures(framing, peak, rms, count):
    return framing == 0 and peak <= PEAK_LIMIT and rms <= RMS_LIMIT, \
        f"peak {peak:.1f} LSB, rms {rms:.2f} LSB over {count} samples, {framing} framing errors"


def check_dc():
    levels = [0, 1, -1, 1000, -1000, 12345, -23456, FULL_SCALE, -FULL_SCALE - 1, 30000,
              -30000, 7, 500, -8000, 16384, -16384]
    samples = [np.full(500, level) for level in levels]
    kernels = (tail_set(11), model.zero_set(PARTITIONS))
    return figures(*run_stream(samples, kernels)[1])


def check_nyquist():
    amplitudes = [FULL_SCALE, -FULL_SCALE, 20000, -20000, 1, 1000, 5000, -5000,
                  32000, 100, -100, 12000, 0, 25000, -25000, 3]
    signs = np.where(np.arange(500) % 2 == 0, 1, -1)
    samples = [amplitude * signs for amplitude in amplitudes]
    kernels = (tail_set(12), model.zero_set(PARTITIONS))
    return figures(*run_stream(samples, kernels)[1])


def check_full_scale():
    rng = np.random.default_rng(13)
    samples = [np.where(rng.integers(0, 2, 500) == 1, FULL_SCALE, -FULL_SCALE - 1) for _ in range(CHANNELS)]
    kernels = (tail_set(13), model.zero_set(PARTITIONS))
    return figures(*run_stream(samples, kernels)[1])


def check_random():
    rng = np.random.default_rng(14)
    samples = list(gen_cases.flux_stream(rng, 700))
    kernels = (tail_set(14, 2.0), model.zero_set(PARTITIONS))
    return figures(*run_stream(samples, kernels)[1])


def check_slot_zero_gains():
    rng = np.random.default_rng(15)
    samples = [np.zeros(900, dtype=int) for _ in range(CHANNELS)]
    samples[0][:] = 1000
    taps = [None] * CHANNELS
    taps[0] = gen_cases.two_tap_taps(rng, 0.77, 0.49, PARTITIONS)
    kernels = (model.kernel_set(taps, PARTITIONS), model.zero_set(PARTITIONS))
    result, measured = run_stream(samples, kernels)
    settled = np.array(result.corrections[0][0][PARTITIONS * model.BLOCK + model.BLOCK:])
    passed, text = figures(*measured)
    steady = settled.min() >= 769 and settled.max() <= 771
    return passed and steady, f"settled to {settled.min()}..{settled.max()} over {len(settled)} samples, {text}"


def check_packed_full_scale():
    samples = []
    for _ in range(model.PAIRS):
        samples.append(gen_cases.full_scale_square(600, 128))
        samples.append(gen_cases.full_scale_square(600, 128, 32))
    kernels = (tail_set(16), model.zero_set(PARTITIONS))
    return figures(*run_stream(samples, kernels)[1])


def check_latency():
    # An impulse on every channel must show its direct path exactly 1648 cycles after its input cycle.
    samples = [np.zeros(300, dtype=int) for _ in range(CHANNELS)]
    for c in range(CHANNELS):
        samples[c][37 + 5 * c] = 16000
    taps = [np.array([0.5]) for _ in range(CHANNELS)]
    kernels = (model.kernel_set(taps, PARTITIONS), model.zero_set(PARTITIONS))
    lock = 9
    result = model.run(stream_trace(samples, lock), kernels, 0, PARTITIONS)
    late = []
    for c in range(CHANNELS):
        input_cycle = lock + CHANNELS * (37 + 5 * c) + c
        peak = max((t for t, out in enumerate(result.outputs) if out[1] == c), key=lambda t: abs(result.outputs[t][2]))
        if peak - input_cycle != model.FIRST_OUTPUT or abs(result.outputs[peak][2] - 8000) > PEAK_LIMIT:
            late.append((c, peak - input_cycle, result.outputs[peak][2]))
    return not late, f"impulse to output {model.FIRST_OUTPUT} cycles on every channel" if not late else f"off: {late}"


def check_swap():
    rng = np.random.default_rng(17)
    samples = list(gen_cases.flux_stream(rng, 450))
    kernels = (tail_set(17), tail_set(18, -1.0))
    passed, text = figures(*run_stream(samples, kernels, swap_frame=2)[1])
    return passed, f"frame 2, {text}"


def check_relock():
    rng = np.random.default_rng(19)
    stream = gen_cases.flux_stream(rng, 600)
    kernels = (tail_set(19), model.zero_set(PARTITIONS))
    lock, slip, length = 4, 2500, 9000
    trace = [(0, 0, 0)] * length
    for t in range(lock, length):
        element = t - lock - (t > slip)
        if t != slip:
            trace[t] = (1, element % CHANNELS, int(stream[element % CHANNELS][element // CHANNELS]))
    relock = next(t for t in range(slip + 1, length) if (t - lock) % CHANNELS == 1) + CHANNELS
    new_lock = relock + 304

    # old lock takes the stream up to the slip, the new one takes it from new_lock - 1
    old = [np.zeros(len(stream[0]), dtype=int) for _ in range(CHANNELS)]
    for t in range(lock, relock):
        if t != slip:
            old[(t - lock) % CHANNELS][(t - lock) // CHANNELS] = trace[t][2]
    start = new_lock - lock - 1
    new = [np.array([stream[c][(start + CHANNELS * n) // CHANNELS] for n in range((length - new_lock) // CHANNELS + 1)])
           for c in range(CHANNELS)]

    result = model.run(trace, kernels, 0, PARTITIONS)
    measured = compare(result, [(lock, relock + model.RELOCK_DRAIN, old), (new_lock, length - 1, new)], kernels)
    counts = (result.sync_errors, result.empty_cycles, result.relocks)
    passed, text = figures(*measured)
    planned = (relock - slip, 1, 1)
    return passed and counts == planned and result.relock_cycles == [relock], \
        f"re-lock at {result.relock_cycles}, new lock {result.locks[-1][0]}, counts {counts}, {text}"


def check_sync():
    rng = np.random.default_rng(20)
    samples = list(gen_cases.flux_stream(rng, 320))
    kernels = (tail_set(20), model.zero_set(PARTITIONS))
    lock = 2
    trace = stream_trace(samples, lock)
    taken = [x.copy() for x in samples]
    empty = wrong = 0
    for t in rng.choice(np.arange(lock + 1, len(trace)), 60, replace=False):
        c, n = (t - lock) % CHANNELS, (t - lock) // CHANNELS
        if rng.integers(0, 2):
            trace[t] = (0, c, 12345)
            taken[c][n] = 0
            empty += 1
        else:
            trace[t] = (1, (c + int(rng.integers(1, 15))) % CHANNELS or 1, trace[t][2])
            wrong += trace[t][1] != c
    result = model.run(trace, kernels, 0, PARTITIONS)
    passed, text = figures(*compare(result, [(lock, len(trace) - 1, taken)], kernels))
    counts = (result.sync_errors, result.empty_cycles, result.relocks)
    return passed and counts == (wrong, empty, 0), f"counts {counts}, {text}"


def check_case(build, partitions):
    case = build(partitions)
    result = case.run()
    locks = []
    for (lock, end), samples in zip(result.locks, result.samples):
        locks.append((lock, end, [np.array(x) for x in samples]))
    return figures(*compare(result, locks, case.kernels(), case.swap_frame))


CHECKS = [
    ("dc levels", check_dc),
    ("nyquist tones", check_nyquist),
    ("full-scale random", check_full_scale),
    ("band-limited random", check_random),
    ("slot 0 dc 0.77 nyquist 0.49", check_slot_zero_gains),
    ("packed full-scale squares", check_packed_full_scale),
    ("latency", check_latency),
    ("kernel swap", check_swap),
    ("re-lock after slip", check_relock),
    ("sync errors and empty cycles", check_sync),
] + [(f"case {build.__name__}, P = {partitions}", lambda build=build, partitions=partitions: check_case(build, partitions))
      for partitions in (PARTITIONS, gen_cases.DERIVATIVE_PARTITIONS) for build in gen_cases.builders(partitions)]


def main():
    start = time.time()
    passed = failed = 0
    for name, check in CHECKS:
        ok, text = check()
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        passed += ok
        failed += not ok
    print(f"run time {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
