"""Bit-exact model of the zoom bank, the coefficient table and finalize."""

import math

SAMPLES = 1024
TABLE_SIZE = 256
ONE = 1 << 16


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def table():
    entries = []
    for t in range(TABLE_SIZE):
        angle = 2 * math.pi * t / SAMPLES
        entries.append((round(ONE * math.cos(angle)), round(ONE * math.sin(angle))))
    return entries


_TABLE = table()


def table_word(t):
    cos, sin = _TABLE[t]
    return (sin << 17) | cos


def coefficients(k):
    if not 4 <= k < 512:
        raise ValueError("fine bin out of range: %d" % k)
    if k < 256:
        return _TABLE[k]
    cos, sin = _TABLE[k - 256]
    return -sin, cos


def goertzel(samples, k):
    c = 2 * coefficients(k)[0]
    s1 = 0
    s2 = 0
    for x in samples:
        s1, s2 = wrap(x + ((c * s1) >> 16) - s2, 32), s1
    return s1, s2


def bin_power(s1, s2, k):
    cq, sq = coefficients(k)
    re = s1 - ((cq * s2) >> 16)
    im = (sq * s2) >> 16
    r = wrap(re >> 2, 24)
    i = wrap(im >> 2, 24)
    return r * r + i * i


def _fields(pixel_id, coarse_bin=0, fine_bin=0, fraction=0, exponent=0,
            mantissa=0, aborted=0, saturated=0, edge=0, empty=0):
    return ((pixel_id & 0xFFF) << 52 | coarse_bin << 46 | fine_bin << 37
            | (fraction & 0xFF) << 29 | exponent << 23 | mantissa << 7
            | aborted << 3 | saturated << 2 | edge << 1 | empty)


def exponent_mantissa(power):
    if power == 0:
        return 0, 0
    exponent = power.bit_length() - 1
    return exponent, ((power << 16) >> exponent) & 0xFFFF


def interpolate(powers):
    """Peak index and fraction in 1/256 bin of eight fine-bin powers."""
    peak = max(range(8), key=lambda p: (powers[p], p))
    if peak in (0, 7):
        return peak, 0, True
    below, centre, above = powers[peak - 1], powers[peak], powers[peak + 1]
    return peak, (128 * (above - below)) // (2 * centre - below - above), False


def resolve(samples, b, pixel_id, saturated):
    if not 1 <= b <= 63:
        raise ValueError("coarse bin out of range: %d" % b)
    first = 8 * b - 4
    powers = [bin_power(*goertzel(samples, first + p), first + p) for p in range(8)]
    peak, fraction, edge = interpolate(powers)
    exponent, mantissa = exponent_mantissa(powers[peak])
    return _fields(pixel_id, b, first + peak, fraction, exponent, mantissa,
                   saturated=int(bool(saturated)), edge=int(edge))


def empty_record(pixel_id, saturated):
    return _fields(pixel_id, saturated=int(bool(saturated)), empty=1)


def aborted_record(pixel_id):
    return _fields(pixel_id, aborted=1)


def tone(frequency, amplitude=30000, phase=0.0):
    """Samples of a real tone at a fine frequency, clipped to 16 bits."""
    samples = []
    for n in range(SAMPLES):
        value = round(amplitude * math.cos(2 * math.pi * frequency * n / SAMPLES + phase))
        samples.append(max(-32768, min(32767, value)))
    return samples


def fields(record):
    return {
        "pixel_id": record >> 52 & 0xFFF,
        "coarse_bin": record >> 46 & 0x3F,
        "fine_bin": record >> 37 & 0x1FF,
        "fraction": wrap(record >> 29 & 0xFF, 8),
        "exponent": record >> 23 & 0x3F,
        "mantissa": record >> 7 & 0xFFFF,
        "aborted": record >> 3 & 1,
        "saturated": record >> 2 & 1,
        "edge": record >> 1 & 1,
        "empty": record & 1,
    }


if __name__ == "__main__":
    assert table()[0] == (65536, 0) and table_word(44) == 0x888EF6BA
    assert resolve(tone(85.3), 11, 0x2A5, 0) == 0x2A52CAA1359DCD80
    assert fields(resolve(tone(84.5), 11, 0, 0))["fraction"] == -124
    assert fields(resolve([0] * SAMPLES, 11, 0, 1))["fine_bin"] == 91
    print("zoom model self-check passed")
