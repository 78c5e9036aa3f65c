import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fdc_arith as arith  # noqa: E402

PAIRS = 8
SLOTS = 64
ROUNDS_FIRST = 12
ROUNDS_SECOND = 3
ROUND_TO_B = 3
ROUND_BACK_TO_A = 7
LOAD_SECOND_BLOCK = 8 * ROUND_TO_B + 2


def to_bits(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """Concatenates (value, bits) pairs, the first pair in the most significant bits."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | to_bits(value, bits)
    return word


def random_value(rng, bits, scale):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if scale == "full":
        choice = rng.random()
        if choice < 0.05:
            return low
        if choice < 0.10:
            return high
        return rng.randint(low, high)
    limit = {"medium": 1 << (bits - 3), "small": 1 << (bits - 7)}[scale]
    return rng.randint(-limit, limit)


def make_kernel(rng, partitions):
    """H[p][c][k] as (real, imag); slot 0 holds the real DC and Nyquist gains."""
    kernel = []
    for _ in range(partitions):
        scale = rng.choice(["full", "medium", "small"])
        lane = []
        for _ in range(16):
            lane.append([(random_value(rng, 16, scale), random_value(rng, 16, scale)) for _ in range(SLOTS)])
        kernel.append(lane)
    return kernel


def kernel_image(kernel, order):
    """Loader words in lane, word, quarter order."""
    lines = []
    for lane in kernel:
        for word in range(256):
            pair = word >> 5
            q = word & 31
            for quarter in range(4):
                odd = quarter & 1
                position = 2 * q + (quarter >> 1)
                real, imag = lane[2 * pair + odd][order[position]]
                lines.append(pack([(imag, 16), (real, 16)]))
    return lines


def make_input(rng, index):
    if index % 11 == 5:
        return [(rng.choice([-65536, 65535]), rng.choice([-65536, 65535])) for _ in range(arith.POINTS)]
    scale = rng.choice(["full", "full", "medium", "small"])
    return [(random_value(rng, 17, scale), random_value(rng, 17, scale)) for _ in range(arith.POINTS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partitions", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    partitions = args.partitions
    rng = random.Random(args.seed * 1000 + partitions)
    order = arith.slot_order()
    os.makedirs(args.out, exist_ok=True)

    kernels = [make_kernel(rng, partitions) for _ in range(3)]

    # BLOCK PLAN
    # Segment 1 ends in a block that is flushed part way. Segment 2 follows a sweep, so its history starts empty.
    blocks = []
    total_first = 8 * ROUNDS_FIRST
    for index in range(total_first + 1):
        number = index // PAIRS
        if number < ROUND_TO_B:
            image = 0
        elif number < ROUND_BACK_TO_A:
            image = 1
        else:
            image = 2
        blocks.append({"segment": 1, "pair": index % PAIRS, "number": number, "image": image})
    for index in range(8 * ROUNDS_SECOND):
        blocks.append({"segment": 2, "pair": index % PAIRS, "number": index // PAIRS, "image": 2})

    history = {}
    lines = {name: [] for name in ("input", "split", "sum", "merge")}
    tags = []
    saturated = {"split": 0, "sum high": 0, "sum low": 0}
    segment = 1
    for index, block in enumerate(blocks):
        if block["segment"] != segment:
            segment = block["segment"]
            history = {}
        pair = block["pair"]
        kernel = kernels[block["image"]]
        set_b = 1 if block["image"] == 1 else 0
        tag = pack([(set_b, 1), (block["number"] & 1, 1), (pair, 3)])
        tags.append(pack([(block["segment"], 4), (tag, 5)]))

        packed = make_input(rng, index)
        lines["input"] += [pack([(real, 17), (imag, 17)]) for real, imag in packed]
        first, second = arith.split(packed)
        spectra = (first, second)

        sums = []
        for odd in range(2):
            channel = 2 * pair + odd
            past = history.setdefault(channel, [])
            past.insert(0, spectra[odd])
            channel_sums = []
            for k in range(SLOTS):
                products = []
                for p in range(partitions):
                    spectrum = past[p][k] if p < len(past) else (0, 0)
                    products.append(arith.product(spectrum, kernel[p][channel][k], k))
                channel_sums.append(arith.bin_sum(products))
                for part in range(2):
                    scaled = (sum(product[part] for product in products) + 128) >> 8
                    if scaled > arith.saturate(scaled, arith.SUM_BITS):
                        saturated["sum high"] += 1
                    elif scaled < arith.saturate(scaled, arith.SUM_BITS):
                        saturated["sum low"] += 1
            del past[8:]
            sums.append(channel_sums)

        for m in range(SLOTS):
            k = order[m]
            for odd in range(2):
                real, imag = spectra[odd][k]
                lines["split"].append(pack([(odd, 1), (m, 6), (k, 6), (imag, 16), (real, 16)]))
                real, imag = sums[odd][k]
                lines["sum"].append(pack([(odd, 1), (k, 6), (imag, 24), (real, 24)]))
        lines["merge"] += [pack([(real, 25), (imag, 25)]) for real, imag in arith.merge(sums[0], sums[1])]

        for k in range(1, SLOTS):
            upper, mirror = packed[arith.bit_reverse(k)], packed[arith.bit_reverse(arith.POINTS - k)]
            if abs(arith.halve(upper[0] + mirror[0])) > 32767 or abs(arith.halve(upper[1] - mirror[1])) > 32767:
                saturated["split"] += 1

    def write(name, values, digits):
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("tags", tags, 3)
    write("input", lines["input"], 9)
    write("split", lines["split"], 12)
    write("sum", lines["sum"], 14)
    write("merge", lines["merge"], 13)
    for number, kernel in enumerate(kernels):
        write(f"kernel{number}", kernel_image(kernel, order), 8)
    write("plan", [total_first, len(blocks), LOAD_SECOND_BLOCK], 8)
    counts = ", ".join(f"{name} {count}" for name, count in saturated.items())
    print(f"{len(blocks)} blocks at P = {partitions}, saturated values: {counts}")


if __name__ == "__main__":
    main()
