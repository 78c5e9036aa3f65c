import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fdc_arith as arith  # noqa: E402

POINTS = arith.POINTS


# CORNER TRANSFORMS

def corner_transforms(bits):
    largest = (1 << (bits - 1)) - 1
    smallest = -(1 << (bits - 1))
    transforms = {
        "zero": [(0, 0)] * POINTS,
        "dc_largest": [(largest, largest)] * POINTS,
        "dc_smallest": [(smallest, smallest)] * POINTS,
        "dc_mixed": [(largest, smallest)] * POINTS,
        "nyquist": [(largest, smallest) if n % 2 == 0 else (smallest, largest) for n in range(POINTS)],
        "nyquist_real": [(largest if n % 2 == 0 else smallest, 0) for n in range(POINTS)],
        "halves": [(largest, largest) if n < POINTS // 2 else (smallest, smallest) for n in range(POINTS)],
        "halves_crossed": [(largest, smallest) if n < POINTS // 2 else (smallest, largest) for n in range(POINTS)],
        "impulse_first": [(largest, smallest) if n == 0 else (0, 0) for n in range(POINTS)],
        "impulse_last": [(smallest, largest) if n == POINTS - 1 else (0, 0) for n in range(POINTS)],
        "ramp": [((n * 1021) % (1 << bits) + smallest, (n * 3571) % (1 << bits) + smallest) for n in range(POINTS)],
    }
    # alternating extremes at every span, which saturate the differences of that stage
    for span in (64, 32, 16, 8, 4, 2, 1):
        transforms["alternating_%d" % span] = [
            (largest, smallest) if (n // span) % 2 == 0 else (smallest, largest) for n in range(POINTS)
        ]
    # a single tone at every eighth bin, full scale
    for tone in range(0, POINTS, 8):
        transforms["tone_%d" % tone] = [
            (
                arith.saturate(int(round(largest * math.cos(2 * math.pi * tone * n / POINTS))), bits),
                arith.saturate(int(round(largest * math.sin(2 * math.pi * tone * n / POINTS))), bits),
            )
            for n in range(POINTS)
        ]
    # complex square waves, which put values in the corners of the square where twiddles saturate
    extreme = lambda value: largest if value >= 0 else smallest
    for tone in range(0, POINTS, 4):
        for phase in (0, 1):
            angles = [2 * math.pi * tone * n / POINTS + phase * math.pi / 4 for n in range(POINTS)]
            transforms["square_%d_%d" % (tone, phase)] = [
                (extreme(math.cos(angle)), extreme(math.sin(angle))) for angle in angles
            ]
    return transforms


def random_transform(generator, bits, kind):
    largest = (1 << (bits - 1)) - 1
    smallest = -(1 << (bits - 1))
    if kind == "uniform":
        return [(generator.randint(smallest, largest), generator.randint(smallest, largest)) for _ in range(POINTS)]
    if kind == "extremes":
        return [(generator.choice((smallest, largest)), generator.choice((smallest, largest))) for _ in range(POINTS)]
    if kind == "near_extremes":
        pick = lambda: generator.choice((smallest, smallest + 1, largest - 1, largest, 0, -1))
        return [(pick(), pick()) for _ in range(POINTS)]
    if kind == "small":
        return [(generator.randint(-8, 8), generator.randint(-8, 8)) for _ in range(POINTS)]
    raise ValueError(kind)


# SATURATION COVERAGE
# The model's functions are wrapped so that every clamp is counted against the stage that caused it.

class Coverage:
    def __init__(self):
        self.counts = {}
        self.stage = None
        self.original = {}

    def install(self):
        self.original = {
            name: getattr(arith, name)
            for name in ("saturate", "butterfly_stage", "quarter_rotation", "twiddle_stage")
        }
        saturate = self.original["saturate"]

        def counted_saturate(value, bits):
            result = saturate(value, bits)
            if result != value and self.stage is not None:
                self.counts[self.stage] = self.counts.get(self.stage, 0) + 1
            return result

        def wrap(name, label):
            function = self.original[name]

            def wrapped(data, span, bits, *rest, **options):
                self.stage = "%s %d" % (label, span)
                try:
                    return function(data, span, bits, *rest, **options)
                finally:
                    self.stage = None
            return wrapped

        arith.saturate = counted_saturate
        arith.butterfly_stage = wrap("butterfly_stage", "butterfly")
        arith.quarter_rotation = wrap("quarter_rotation", "rotation")
        arith.twiddle_stage = wrap("twiddle_stage", "twiddle")

    def remove(self):
        for name, function in self.original.items():
            setattr(arith, name, function)


# STREAM BUILDING

class Stream:
    """Cycle-by-cycle stimulus with the transforms that must come out."""

    def __init__(self, bits, generator):
        self.bits = bits
        self.generator = generator
        self.cycles = []        # (reset, flush, valid, first, real, imag)
        self.transforms = []    # (name, first cycle, input samples)

    def noise(self):
        return self.generator.randint(-(1 << (self.bits - 1)), (1 << (self.bits - 1)) - 1)

    def idle(self, count, reset=0):
        for _ in range(count):
            self.cycles.append((reset, 0, 0, 0, self.noise(), self.noise()))

    def transform(self, name, samples, flush_at=None):
        """Send one transform; flush_at cuts it off at that position."""
        first_cycle = len(self.cycles)
        for position, (real, imag) in enumerate(samples):
            if position == flush_at:
                self.cycles.append((0, 1, 1, 0, real, imag))
                return
            self.cycles.append((0, 0, 1, 1 if position == 0 else 0, real, imag))
        self.transforms.append((name, first_cycle, samples))

    def flush(self, count=1):
        for _ in range(count):
            self.cycles.append((0, 1, 0, 0, self.noise(), self.noise()))


def build_stream(bits, inverse, seed, random_count):
    generator = random.Random(seed)
    stream = Stream(bits, generator)
    corners = corner_transforms(bits)
    kinds = ("uniform", "extremes", "near_extremes", "small")

    # reset, idle, then corners back to back
    stream.idle(4, reset=1)
    stream.idle(7)
    for name, samples in corners.items():
        stream.transform(name, samples)

    # random transforms back to back
    for index in range(random_count):
        kind = kinds[index % len(kinds)]
        stream.transform("%s_%d" % (kind, index), random_transform(generator, bits, kind))

    # flush in the middle of a transform, idle, clean restart
    stream.transform("before_flush", random_transform(generator, bits, "uniform"))
    stream.transform("cut", random_transform(generator, bits, "uniform"), flush_at=57)
    stream.idle(23)
    for index in range(3):
        stream.transform("after_flush_%d" % index, random_transform(generator, bits, "extremes"))

    # flush right after a transform, restart in the next cycle
    stream.transform("before_second_flush", random_transform(generator, bits, "uniform"))
    stream.flush()
    for index in range(3):
        stream.transform("after_second_flush_%d" % index, random_transform(generator, bits, "uniform"))

    # valid input without a first position after a flush is ignored
    stream.transform("cut_again", random_transform(generator, bits, "uniform"), flush_at=100)
    for _ in range(40):
        stream.cycles.append((0, 0, 1, 0, stream.noise(), stream.noise()))
    stream.transform("after_orphan", random_transform(generator, bits, "near_extremes"))

    # reset in the middle of the stream, then restart
    stream.transform("before_reset", random_transform(generator, bits, "uniform"))
    stream.idle(2, reset=1)
    for index in range(2):
        stream.transform("after_reset_%d" % index, random_transform(generator, bits, "uniform"))
    stream.idle(300)
    return stream


# FILES

def write_files(stream, inverse, folder, prefix):
    bits = stream.bits
    mask = (1 << bits) - 1
    digits = (bits + 3) // 4
    transform = arith.inverse_fft if inverse else arith.forward_fft

    with open(os.path.join(folder, prefix + "_stimulus.txt"), "w") as handle:
        for reset, flush, valid, first, real, imag in stream.cycles:
            handle.write("%d %d %d %d %0*x %0*x\n" % (reset, flush, valid, first, digits, real & mask, digits, imag & mask))

    with open(os.path.join(folder, prefix + "_expected.txt"), "w") as handle:
        for number, (name, first_cycle, samples) in enumerate(stream.transforms):
            result = transform(samples)
            for position, (real, imag) in enumerate(result):
                handle.write("%d %d %d %0*x %0*x\n" % (number, first_cycle + position, position,
                                                       digits, real & mask, digits, imag & mask))

    with open(os.path.join(folder, prefix + "_names.txt"), "w") as handle:
        for number, (name, first_cycle, samples) in enumerate(stream.transforms):
            handle.write("%d %s\n" % (number, name))


def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected outputs of the FFT unit testbench.")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=160)
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    for inverse, prefix, bits in ((False, "forward", arith.FORWARD_BITS), (True, "inverse", arith.INVERSE_BITS)):
        stream = build_stream(bits, inverse, options.seed + (1000 if inverse else 0), options.random)
        coverage = Coverage()
        coverage.install()
        try:
            write_files(stream, inverse, options.folder, prefix)
        finally:
            coverage.remove()
        summary = ", ".join("%s: %d" % (stage, count) for stage, count in sorted(coverage.counts.items()))
        print("%s: %d transforms, %d cycles; saturations %s" % (prefix, len(stream.transforms), len(stream.cycles), summary or "none"))


if __name__ == "__main__":
    main()
