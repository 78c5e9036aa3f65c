"""Bit-exact arithmetic of the corrector's datapath."""

import math

POINTS = 128
FORWARD_BITS = 17
INVERSE_BITS = 25
SPECTRUM_BITS = 16
KERNEL_BITS = 16
SUM_BITS = 24
SAMPLE_BITS = 16
TWIDDLE_FRAC = 14
SUM_SHIFT = 8


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def halve(value):
    # round half up
    return (value + 1) >> 1


def bit_reverse(index, bits=7):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def twiddle(exponent, size, inverse):
    angle = 2.0 * math.pi * exponent / size
    if not inverse:
        angle = -angle
    real = math.floor(math.cos(angle) * (1 << TWIDDLE_FRAC) + 0.5)
    imag = math.floor(math.sin(angle) * (1 << TWIDDLE_FRAC) + 0.5)
    return real, imag


def rotate(value, weight, bits):
    real, imag = value
    weight_real, weight_imag = weight
    half_lsb = 1 << (TWIDDLE_FRAC - 1)
    out_real = (real * weight_real - imag * weight_imag + half_lsb) >> TWIDDLE_FRAC
    out_imag = (real * weight_imag + imag * weight_real + half_lsb) >> TWIDDLE_FRAC
    return saturate(out_real, bits), saturate(out_imag, bits)


def times_minus_j(value, bits):
    real, imag = value
    return saturate(imag, bits), saturate(-real, bits)


def times_plus_j(value, bits):
    real, imag = value
    return saturate(-imag, bits), saturate(real, bits)


def butterfly(first, second, bits):
    total = (saturate(halve(first[0] + second[0]), bits), saturate(halve(first[1] + second[1]), bits))
    difference = (saturate(halve(first[0] - second[0]), bits), saturate(halve(first[1] - second[1]), bits))
    return total, difference


def butterfly_stage(data, span, bits):
    out = list(data)
    for base in range(0, POINTS, 2 * span):
        for offset in range(span):
            top = base + offset
            bottom = top + span
            out[top], out[bottom] = butterfly(data[top], data[bottom], bits)
    return out


def quarter_rotation(data, span, bits, inverse):
    # positions in the last quarter of each group of 4 x span
    out = list(data)
    for position in range(POINTS):
        if position % (4 * span) >= 3 * span:
            if inverse:
                out[position] = times_plus_j(data[position], bits)
            else:
                out[position] = times_minus_j(data[position], bits)
    return out


def twiddle_exponent(position, span):
    group = position % (4 * span)
    offset = group % span
    lower = (group // span) % 2
    upper = group // (2 * span)
    return offset * (upper + 2 * lower)


def twiddle_stage(data, span, bits, inverse):
    out = list(data)
    for position in range(POINTS):
        exponent = twiddle_exponent(position, span)
        out[position] = rotate(data[position], twiddle(exponent, 4 * span, inverse), bits)
    return out


def forward_fft(samples):
    """Radix-2^2 decimation in frequency: natural order in, bit-reversed order out, scaled by 1/128."""
    bits = FORWARD_BITS
    data = [(saturate(re, bits), saturate(im, bits)) for re, im in samples]
    for first_span in (64, 16, 4):
        span = first_span // 2
        data = butterfly_stage(data, first_span, bits)
        data = quarter_rotation(data, span, bits, inverse=False)
        data = butterfly_stage(data, span, bits)
        data = twiddle_stage(data, span, bits, inverse=False)
    data = butterfly_stage(data, 1, bits)
    return data


def inverse_fft(spectrum):
    """Radix-2^2 decimation in time: bit-reversed order in, natural order out, scaled by 1/128."""
    bits = INVERSE_BITS
    data = [(saturate(re, bits), saturate(im, bits)) for re, im in spectrum]
    data = butterfly_stage(data, 1, bits)
    for span in (2, 8, 32):
        data = twiddle_stage(data, span, bits, inverse=True)
        data = butterfly_stage(data, span, bits)
        data = quarter_rotation(data, span, bits, inverse=True)
        data = butterfly_stage(data, 2 * span, bits)
    return data


def slot_order():
    """Slots in the order in which both their bins have left the forward transform."""
    position = {bit_reverse(p): p for p in range(POINTS)}
    completion = []
    for slot in range(64):
        first, second = (0, 64) if slot == 0 else (slot, POINTS - slot)
        completion.append((max(position[first], position[second]), slot))
    return [slot for _, slot in sorted(completion)]


def split(bit_reversed):
    """Two real spectra from one packed transform; slot 0 holds DC (real) and Nyquist (imaginary)."""
    z = [None] * POINTS
    for p in range(POINTS):
        z[bit_reverse(p)] = bit_reversed[p]
    bits = SPECTRUM_BITS
    first = [None] * 64
    second = [None] * 64
    first[0] = (saturate(z[0][0], bits), saturate(z[64][0], bits))
    second[0] = (saturate(z[0][1], bits), saturate(z[64][1], bits))
    for k in range(1, 64):
        upper = z[k]
        mirror = z[POINTS - k]
        first[k] = (saturate(halve(upper[0] + mirror[0]), bits), saturate(halve(upper[1] - mirror[1]), bits))
        second[k] = (saturate(halve(upper[1] + mirror[1]), bits), saturate(halve(mirror[0] - upper[0]), bits))
    return first, second


def product(spectrum, kernel, slot):
    if slot == 0:
        return spectrum[0] * kernel[0], spectrum[1] * kernel[1]
    real = spectrum[0] * kernel[0] - spectrum[1] * kernel[1]
    imag = spectrum[0] * kernel[1] + spectrum[1] * kernel[0]
    return real, imag


def bin_sum(products):
    real = sum(p[0] for p in products)
    imag = sum(p[1] for p in products)
    half_lsb = 1 << (SUM_SHIFT - 1)
    return saturate((real + half_lsb) >> SUM_SHIFT, SUM_BITS), saturate((imag + half_lsb) >> SUM_SHIFT, SUM_BITS)


def merge(first, second):
    """Packed spectrum in bit-reversed order from two channels' 64 slots."""
    bits = INVERSE_BITS
    w = [None] * POINTS
    w[0] = (first[0][0], second[0][0])
    w[64] = (first[0][1], second[0][1])
    for k in range(1, 64):
        a = first[k]
        b = second[k]
        w[k] = (saturate(a[0] - b[1], bits), saturate(a[1] + b[0], bits))
        w[POINTS - k] = (saturate(a[0] + b[1], bits), saturate(b[0] - a[1], bits))
    return [w[bit_reverse(p)] for p in range(POINTS)]


def correction(time_domain):
    """The kept half of the inverse transform as two channels' 64 samples."""
    bits = SAMPLE_BITS
    first = [saturate(time_domain[n][0], bits) for n in range(64, POINTS)]
    second = [saturate(time_domain[n][1], bits) for n in range(64, POINTS)]
    return first, second
