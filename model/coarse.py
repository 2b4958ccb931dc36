"""Bit-exact model of the coarse spectrum: window, 128-point FFT, power and flags."""

import math

SEGMENT = 128
SEGMENTS = 8
PIXEL_SAMPLES = SEGMENT * SEGMENTS
BINS = 64

POWER_SHIFT = 15
POWER_BITS = 21
POWER_MAX = (1 << POWER_BITS) - 1

# Flag rule: beats(a) is 128 P[a] >= 151 P[a+1]
RATIO_NUM = 151
RATIO_DEN = 128

TWIDDLE_FRACTION = 12
TWIDDLE_HALF = 1 << (TWIDDLE_FRACTION - 1)
ROOT_HALF = 2896

# The FFT takes each windowed sample divided by 16, rounded half up, and
# every butterfly is exact
INPUT_SHIFT = 4

# Signed width of every node, checked as we go
WIDTHS = {
    "window": 16,
    "input": 12,
    "stage1": 13,
    "stage2": 14,
    "twiddle128": 14,
    "stage3": 15,
    "stage4": 16,
    "twiddle32": 16,
    "stage5": 17,
    "stage6": 18,
    "twiddle8": 18,
    "stage7": 18,
}


def _round_half_up(value):
    return math.floor(value + 0.5)


def _window_rom():
    return [_round_half_up(32768 * (0.5 - 0.5 * math.cos(2 * math.pi * m / SEGMENT)))
            for m in range(SEGMENT // 2 + 1)]


WINDOW_ROM = _window_rom()


def window_coefficient(m):
    return WINDOW_ROM[m] if m <= SEGMENT // 2 else WINDOW_ROM[SEGMENT - m]


def twiddle(e, n):
    """Q1.12 cosine and sine of 2 pi e / n, so W = c - j s."""
    angle = 2 * math.pi * e / n
    return (_round_half_up((1 << TWIDDLE_FRACTION) * math.cos(angle)),
            _round_half_up((1 << TWIDDLE_FRACTION) * math.sin(angle)))


def _check(name, values):
    bits = WIDTHS[name]
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    for re, im in values:
        if not (low <= re <= high and low <= im <= high):
            raise OverflowError("%s out of %d bits: %d %d" % (name, bits, re, im))
    return values


def to_signed16(x):
    return ((x + 0x8000) & 0xFFFF) - 0x8000


def window(samples):
    """Top 12 bits of each sample times the Hann window, 16-bit result."""
    out = []
    for m, x in enumerate(samples):
        a = to_signed16(x) >> 4
        out.append((a * window_coefficient(m) + 1024) >> 11)
    _check("window", [(v, 0) for v in out])
    return out


def _rotate(x, c, s):
    re, im = x
    return ((re * c + im * s + TWIDDLE_HALF) >> TWIDDLE_FRACTION,
            (im * c - re * s + TWIDDLE_HALF) >> TWIDDLE_FRACTION)


def _eighth(x, e):
    # W8 uses one constant, 1/sqrt(2) in Q1.12, on the sum and difference
    re, im = x
    if e == 0:
        return re, im
    if e == 2:
        return im, -re
    total = (ROOT_HALF * (re + im) + TWIDDLE_HALF) >> TWIDDLE_FRACTION
    diff = (ROOT_HALF * (im - re) + TWIDDLE_HALF) >> TWIDDLE_FRACTION
    if e == 1:
        return total, diff
    return diff, -total


def _butterfly(data, span, rotate):
    """One stage: pairs (i, i + span) in blocks of 2 span.

    With rotate set (BF2II) the lower input of the second half of every
    4 span block is multiplied by -j first.
    """
    out = list(data)
    for base in range(0, SEGMENT, 2 * span):
        for i in range(span):
            a = data[base + i]
            b = data[base + i + span]
            if rotate and (base // (2 * span)) & 1:
                b = (b[1], -b[0])
            out[base + i] = (a[0] + b[0], a[1] + b[1])
            out[base + i + span] = (a[0] - b[0], a[1] - b[1])
    return out


_GROUP_FACTOR = (0, 2, 1, 3)


def _twiddle_exponent(p, block):
    quarter = block // 4
    return (p % quarter) * _GROUP_FACTOR[(p % block) // quarter]


_TWIDDLE128 = [twiddle(_twiddle_exponent(p, 128), 128) for p in range(SEGMENT)]
_TWIDDLE32 = [twiddle(_twiddle_exponent(p, 32), 32) for p in range(32)]


def fft_nodes(y):
    """Every stage of the 128-point FFT in natural stage order.

    Returns a dict from stage name to the list of 128 (re, im) values, with
    position p as the FFT produces it (bit-reversed at the output).
    """
    nodes = {}
    half = 1 << (INPUT_SHIFT - 1)
    data = nodes["input"] = _check("input", [((v + half) >> INPUT_SHIFT, 0) for v in y])
    data = nodes["stage1"] = _check("stage1", _butterfly(data, 64, False))
    data = nodes["stage2"] = _check("stage2", _butterfly(data, 32, True))
    data = nodes["twiddle128"] = _check(
        "twiddle128", [_rotate(x, *_TWIDDLE128[p]) for p, x in enumerate(data)])
    data = nodes["stage3"] = _check("stage3", _butterfly(data, 16, False))
    data = nodes["stage4"] = _check("stage4", _butterfly(data, 8, True))
    data = nodes["twiddle32"] = _check(
        "twiddle32", [_rotate(x, *_TWIDDLE32[p % 32]) for p, x in enumerate(data)])
    data = nodes["stage5"] = _check("stage5", _butterfly(data, 4, False))
    data = nodes["stage6"] = _check("stage6", _butterfly(data, 2, True))
    data = nodes["twiddle8"] = _check(
        "twiddle8", [_eighth(x, _twiddle_exponent(p, 8)) for p, x in enumerate(data)])
    data = nodes["stage7"] = _check("stage7", _butterfly(data, 1, False))
    return nodes


def bit_reverse(value, bits):
    out = 0
    for _ in range(bits):
        out = (out << 1) | (value & 1)
        value >>= 1
    return out


def segment_fft(samples):
    """Bins 0 to 63 of one 128-sample segment as (re, im), 18 bits each."""
    if len(samples) != SEGMENT:
        raise ValueError("a segment is %d samples" % SEGMENT)
    out = fft_nodes(window(samples))["stage7"]
    return [out[bit_reverse(k, 7)] for k in range(BINS)]


def power_term(re, im):
    return (re * re + im * im) >> POWER_SHIFT


def pixel_power(samples):
    """Summed power of bins 0 to 63 over the eight segments of one pixel."""
    if len(samples) != PIXEL_SAMPLES:
        raise ValueError("a pixel is %d samples" % PIXEL_SAMPLES)
    total = [0] * BINS
    for s in range(SEGMENTS):
        bins = segment_fft(samples[s * SEGMENT:(s + 1) * SEGMENT])
        for k, (re, im) in enumerate(bins):
            total[k] = min(total[k] + power_term(re, im), POWER_MAX)
    return total


def beats(power, a):
    if a == BINS - 1:
        return True
    return RATIO_DEN * power[a] >= RATIO_NUM * power[a + 1]


def flags(power, threshold, bin_cap):
    """Flagged bins in ascending order, kept by the cap, and the dropped count."""
    cap = bin_cap if 0 < bin_cap <= BINS else BINS
    flagged = [b for b in range(1, BINS)
               if power[b] > threshold and beats(power, b) and not beats(power, b - 1)]
    return flagged[:cap], len(flagged) - len(flagged[:cap])


def tone(fine, amplitude=16384.0, phase=0.0, offset=0.0):
    """A pixel of one tone at fine frequency `fine` (cycles per 1,024 samples)."""
    out = []
    for n in range(PIXEL_SAMPLES):
        value = offset + amplitude * math.cos(2 * math.pi * fine * n / PIXEL_SAMPLES + phase)
        out.append(max(-32768, min(32767, _round_half_up(value))))
    return out
