#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases/ from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import coarse, courser, zoom  # noqa: E402

CASES = ROOT / "tests" / "cases"
NOISE = 1024
MARGIN = 2

# A DC level this high saturates the sum of bin 0
DC_SATURATES = 30000

# Idle cycles ahead of the pixel starts of the pauses case. CATCH_UP exceeds
# a zero segment and the lag that it leaves, so the FFT has caught up with the
# writer before each gap under test.
PAUSE_GAPS = (0, 4, 5, 6, 7, 8, 12, 24, 48, 80, 112, 130)
CATCH_UP = 300

# Pauses ahead of the multi-bin pixel of the pausebins cases, and its bins,
# one for each lane group
PAUSE_BIN_GAPS = (0, 4, 5, 6, 7, 8, 9, 10, 12, 14, 16, 18, 20, 24, 32, 48, 64, 68, 72, 96, 130)
PAUSE_BINS = {2: (40, 59), 3: (21, 40, 59)}

# Pairs of a two-tone pixel and an empty pixel in the fifofull case, enough to
# fill the detection FIFO's 128 entries and everything behind it
FIFO_FULL_PAIRS = 56

# Configuration writes of writes.memh. The offset counts clk_eng cycles from
# the edge that ends the cycle in which bin 0 of the pixel's last segment is
# written to the edge on which the engine takes the write. A negative offset
# applies the write to the pixel, zero or more to the next one.
WRITE_THRESHOLD = 1
WRITE_BIN_CAP = 2
BEFORE_PIXEL = -128


class CaseError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CaseError(message)


# Signals

def tone(f, amplitude, phase):
    step = 2 * math.pi * f / courser.PIXEL_SAMPLES
    return [amplitude * math.cos(step * n + phase) for n in range(courser.PIXEL_SAMPLES)]


def pixel_samples(rng, tones, noise=NOISE, level=0):
    # A tone is (f, amplitude) with a random phase, or (f, amplitude, phase)
    signal = [float(level)] * courser.PIXEL_SAMPLES
    for f, amplitude, *phase in tones:
        wave = tone(f, amplitude, phase[0] if phase else rng.uniform(0, 2 * math.pi))
        signal = [a + b for a, b in zip(signal, wave)]
    samples = []
    for value in signal:
        value = math.floor(value + rng.uniform(-noise, noise) + 0.5)
        samples.append(max(courser.SAMPLE_MIN, min(courser.SAMPLE_MAX, value)))
    return samples


def coarse_bin(f):
    # The flag rule puts the boundary between bins b and b+1 at 8b+3.5, so a
    # tone goes to the bin whose fine range 8b-4 to 8b+3 holds its nearest
    # fine bin.
    return math.floor((f + 4.5) / 8)


# Records

def fields(record):
    fraction = (record >> 29) & 0xFF
    return {
        "pixel_id": (record >> 52) & 0xFFF,
        "coarse_bin": (record >> 46) & 0x3F,
        "fine_bin": (record >> 37) & 0x1FF,
        "fraction": fraction - 256 if fraction & 0x80 else fraction,
        "exponent": (record >> 23) & 0x3F,
        "mantissa": (record >> 7) & 0xFFFF,
        "zero": (record >> 4) & 0x7,
        "aborted": (record >> 3) & 1,
        "saturated": (record >> 2) & 1,
        "edge": (record >> 1) & 1,
        "empty": record & 1,
    }


# Case building

class Case:
    def __init__(self, name, seed, threshold, bin_cap=64, gaps=False, writes=False, banks=False):
        self.name = name
        self.rng = random.Random(seed)
        self.threshold = threshold
        self.bin_cap = bin_cap
        self.gaps = [] if gaps else None
        self.writes = [] if writes else None
        self.banks = banks
        self.beats = []
        self.pixels = []
        self.aborts = 0
        self.dropped_samples = 0

    def pixel(self, pixel_id, tones, length=courser.PIXEL_SAMPLES, clip_at=(),
              stray_ids=False, level=0, gap=0, noise=NOISE, bins=None, write=None):
        check(self.gaps is not None or gap == 0, f"{self.name}: gap ahead of pixel {pixel_id:#x} in a case without gaps")
        check(0 <= gap < 0xFFFF, f"{self.name}: gap {gap} out of range")
        check(write is None or (self.writes is not None and length == courser.PIXEL_SAMPLES),
              f"{self.name}: write with pixel {pixel_id:#x}, which is not a closed pixel of a case with writes")
        if self.gaps is not None:
            self.gaps.append(gap)
        samples = pixel_samples(self.rng, tones, noise=noise, level=level)
        for index in clip_at:
            samples[index] = courser.SAMPLE_MIN if samples[index] < 0 else courser.SAMPLE_MAX
        samples = samples[:length]

        for index, sample in enumerate(samples):
            beat_id = pixel_id
            if index and stray_ids:
                beat_id = self.rng.randrange(1 << 12)
            self.beats.append((sample, index == 0, beat_id))

        if length == courser.PIXEL_SAMPLES:
            tone_bins = sorted(coarse_bin(t[0]) for t in tones)
            check(len(set(tone_bins)) == len(tone_bins), f"{self.name}: two tones of pixel {pixel_id:#x} share a bin")
            self.pixels.append({
                "pixel_id": pixel_id,
                "tones": sorted(tones),
                # The bins that the tones flag, unless the case says otherwise
                "bins": tone_bins if bins is None else sorted(bins),
                "saturated": any(s in (courser.SAMPLE_MIN, courser.SAMPLE_MAX) for s in samples),
                "level": level,
            })
            if self.writes is not None:
                self.writes.append(write)
        else:
            self.aborts += 1

    def loose(self, count):
        for _ in range(count):
            sample = math.floor(self.rng.uniform(-NOISE, NOISE) + 0.5)
            self.beats.append((sample, False, self.rng.randrange(1 << 12)))
        self.dropped_samples += count

    def random_pixels(self, first_id, count, gaps=None):
        # Stay 0.2 bin clear of the flag boundaries at 8b-4.5 and 8b+3.5
        for index in range(count):
            b = self.rng.randint(2, 61)
            f = 8 * b + self.rng.uniform(-4.3, 3.3)
            gap = gaps[index] if gaps else 0
            self.pixel(first_id + index, [(f, self.rng.randint(1000, 20000))], gap=gap)


def equal_pair_phase(f, amplitude, b):
    """First phase on a grid of 400 at which a noiseless tone gives P[b] = P[b+1]."""
    for step in range(400):
        phase = 2 * math.pi * step / 400
        samples = pixel_samples(random.Random(0), [(f, amplitude, phase)], noise=0)
        power = coarse.pixel_power(samples)
        if power[b] == power[b + 1]:
            return phase
    raise CaseError(f"no phase of a tone at {f} gives equal powers in bins {b} and {b + 1}")


def odd_comb(amplitude):
    # A tone at the centre of every odd bin. Neighbouring tones are in
    # opposite phase, so their leakage cancels in the even bin between them.
    return [(8 * b, amplitude, math.pi * ((b // 2) % 2)) for b in range(1, 64, 2)]


def build_cases():
    cases = []

    # Sustained workload
    case = Case("workload", seed=1001, threshold=0x100)
    case.random_pixels(0x000, 20)
    cases.append(case)

    # Pixel order and contiguity around empty pixels
    # BIN_CAP 65 acts as 64, so every bin of the three-tone pixel is kept
    case = Case("multibin", seed=1002, threshold=0x800, bin_cap=65)
    case.pixel(0x200, [(8 * 5 + 1.3, 6000), (8 * 22 - 2.1, 6000), (8 * 47 + 0.6, 6000)])
    for index in range(3):
        case.pixel(0x201 + index, [])
    case.pixel(0x204, [(8 * 13 + 2.2, 8000), (8 * 40 - 1.7, 8000)])
    case.pixel(0x205, [])
    # Two bins in one group of eight coarse bins (24 and 30)
    case.pixel(0x206, [(8 * 24 + 0.4, 7000), (8 * 30 - 0.3, 7000)])
    cases.append(case)

    # Two-bin pixel while the groups are staggered
    case = Case("stagger", seed=1003, threshold=0x100, bin_cap=0)
    case.random_pixels(0x300, 8)
    case.pixel(0x308, [(8 * 9 - 0.8, 7000), (8 * 33 + 1.6, 7000)])
    case.random_pixels(0x309, 2)
    cases.append(case)

    # Flag rule at bin centres, between bins and near the 8b+3.5 boundary
    case = Case("flagrule", seed=1004, threshold=0x2000)
    rule = [(160.0, 20), (164.0, 21), (162.0, 20), (83.8, 11), (84.0, 11), (83.4, 10)]
    for index, (f, b) in enumerate(rule):
        check(coarse_bin(f) == b, f"flagrule: a tone at {f} belongs to bin {b}, not {coarse_bin(f)}")
        case.pixel(0x400 + index, [(f, 12000)])
    cases.append(case)

    # Bin cap
    case = Case("cap", seed=1005, threshold=0x800, bin_cap=2)
    case.pixel(0x500, [(8 * 6 + 0.5, 5000), (8 * 19 - 1.0, 5000), (8 * 35 + 2.0, 5000), (8 * 52 - 3.0, 5000)])
    case.pixel(0x501, [(8 * 27 + 1.1, 9000)])
    # Near full scale, so that finalize squares a real part above 2^21 and
    # every Booth digit of the square carries weight
    case.pixel(0x502, [(8 * 10 - 0.5, 31000)])
    cases.append(case)

    # Ingress edge cases
    case = Case("edges", seed=1006, threshold=0x400)
    case.loose(1)
    case.pixel(0xA5C, [(8 * 17 + 0.4, 9000)], length=500, clip_at=[300], stray_ids=True)
    case.pixel(0xA5D, [(8 * 30 - 1.2, 9000)], stray_ids=True)
    case.loose(7)
    case.pixel(0xFFF, [(8 * 44 + 1.7, 33000)], stray_ids=True)  # clips at the peaks
    # Aborted before its first segment is complete
    case.pixel(0xB10, [(8 * 25 + 0.8, 9000)], length=100, stray_ids=True)
    case.pixel(0x001, [(8 * 12 - 2.5, 15000)], stray_ids=True)
    # A DC level this high saturates the sum of bin 0
    case.pixel(0x7C0, [], stray_ids=True, level=30000)
    cases.append(case)

    # Workload for back-pressure and sample gaps
    case = Case("backpressure", seed=1007, threshold=0x100)
    case.random_pixels(0x800, 8)
    cases.append(case)

    # Every pixel buffer in use: an eight-tone pixel holds both groups for four
    # rounds while later pixels fill the other buffers, and an empty pixel frees
    # its buffer for reuse while the older ones still wait.
    case = Case("buffers", seed=1008, threshold=0x800)
    case.pixel(0x600, [(8 * b + 0.7, 4000) for b in (3, 11, 19, 27, 35, 43, 51, 59)])
    case.pixel(0x601, [(8 * 7 - 1.4, 6000), (8 * 40 + 2.3, 6000)])
    case.pixel(0x602, [(8 * 14 + 1.9, 6000), (8 * 50 - 3.1, 6000)])
    case.pixel(0x603, [(8 * 35 - 0.6, 6000), (8 * 58 + 1.2, 6000)])
    case.pixel(0x604, [(8 * 5 + 2.8, 6000), (8 * 29 - 2.2, 6000)])
    case.pixel(0x605, [(8 * 21 - 3.6, 6000), (8 * 44 + 0.3, 6000)])
    case.pixel(0x606, [])
    case.pixel(0x607, [(8 * 12 + 1.5, 6000), (8 * 27 - 0.9, 6000), (8 * 55 + 2.6, 6000)])
    case.pixel(0x608, [(8 * 9 - 1.8, 6000), (8 * 36 + 3.0, 6000)])
    case.pixel(0x609, [(8 * 47 + 0.2, 8000)])
    case.pixel(0x60A, [(8 * 19 - 2.7, 8000)])
    cases.append(case)

    # Three pixels that the bench repeats around fabric resets: the two-bin
    # pixel's passes start about 1,000 cycles apart, because group 1 still
    # serves the pixel before it
    case = Case("flush", seed=1009, threshold=0x800)
    case.pixel(0x700, [(8 * 20 + 0.4, 7000)])
    case.pixel(0x701, [(8 * 44 - 1.3, 7000)])
    case.pixel(0x702, [(8 * 13 + 2.1, 7000), (8 * 38 - 0.5, 7000)])
    cases.append(case)

    # Pauses ahead of pixel starts in full-rate traffic. Each gap follows a
    # pixel that itself starts after a long pause, so the FFT runs one segment
    # behind the writer, as in the sustained workload, when the gap begins.
    # Gaps of a few cycles let the FFT start a zero segment just before the
    # next pixel's first segment completes.
    case = Case("pauses", seed=1010, threshold=0x100, gaps=True)
    for index, gap in enumerate(PAUSE_GAPS):
        case.random_pixels(0x900 + 2 * index, 2, gaps=[CATCH_UP, gap])
    cases.append(case)

    # An empty pixel after a long pause, a pause, a pixel that flags one bin
    # for each lane group, and an empty pixel at full rate
    for groups, bins in PAUSE_BINS.items():
        case = Case(f"pausebins{groups}", seed=1012 + groups, threshold=0x400, gaps=True)
        first_id = 0x940 if groups == 2 else 0x980
        for index, gap in enumerate(PAUSE_BIN_GAPS):
            pixel_id = first_id + 3 * index
            tones = [(8 * b + 0.6 - 0.7 * (n % 2), 7000) for n, b in enumerate(bins)]
            case.pixel(pixel_id, [], gap=CATCH_UP)
            case.pixel(pixel_id + 1, tones, gap=gap)
            case.pixel(pixel_id + 2, [])
        cases.append(case)

    # Flag rule on the last segment: bins 63 and 1, the DC bin, equal powers,
    # BIN_CAP around bins 30 to 32 and 62, an abort one sample before the
    # end, and all 32 odd bins flagged. The testbench sends each closed pixel
    # alone and makes the BIN_CAP writes ahead of it.
    case = Case("lastsegment", seed=1011, threshold=0x200, writes=True, banks=True)
    case.pixel(0xC00, [(8 * 63 + 0.3, 9000)])
    case.pixel(0xC01, [(8 * 1 + 0.5, 9000)])
    # Bin 0 is stronger than bin 1 in both, but beats it only in the second
    case.pixel(0xC02, [(8 * 1, 5000)], level=3500)
    case.pixel(0xC03, [(8 * 1, 5000)], level=3600, bins=[])
    case.pixel(0xC04, [(84.0, 12000, equal_pair_phase(84.0, 12000, 10))], noise=0)
    case.pixel(0xC05, [(8 * 10 - 1.2, 7000), (8 * 63 - 0.8, 7000)], write=(WRITE_BIN_CAP, 1, BEFORE_PIXEL))
    case.pixel(0xC06, [(8 * 5 + 0.5, 7000), (8 * 31 - 1.5, 7000), (8 * 50 + 2.1, 7000)],
               write=(WRITE_BIN_CAP, 2, BEFORE_PIXEL))
    case.pixel(0xC07, [(8 * 10 + 1.0, 7000), (8 * 17 - 2.6, 7000), (8 * 30 + 0.7, 7000)])
    case.pixel(0xC08, [(8 * 32 - 0.4, 7000), (8 * 62 + 1.9, 7000)], write=(WRITE_BIN_CAP, 1, BEFORE_PIXEL))
    # Aborted by the next start with 1,023 of its samples in
    case.pixel(0xC09, [(8 * 40 + 0.2, 9000)], length=courser.PIXEL_SAMPLES - 1)
    case.pixel(0xC0A, [(8 * 20 - 2.3, 9000)], write=(WRITE_BIN_CAP, 32, BEFORE_PIXEL))
    case.pixel(0xC0B, odd_comb(1500), noise=512)
    case.pixel(0xC0C, odd_comb(1500), noise=512, write=(WRITE_BIN_CAP, 45, BEFORE_PIXEL))
    cases.append(case)

    # THRESHOLD and BIN_CAP written during a pixel's last segment, timed by the
    # testbench to the edge that the offset gives. The weak tone is flagged
    # only under the low threshold, so each write changes the records.
    case = Case("sampling", seed=1012, threshold=0x200, writes=True)
    writes = [(WRITE_THRESHOLD, 0x4000, -40), (WRITE_THRESHOLD, 0x200, -1),
              (WRITE_THRESHOLD, 0x4000, 0), (WRITE_THRESHOLD, 0x200, 40),
              (WRITE_BIN_CAP, 1, -40), (WRITE_BIN_CAP, 64, -1),
              (WRITE_BIN_CAP, 1, 0), (WRITE_BIN_CAP, 64, 120), None]
    for index, write in enumerate(writes):
        case.pixel(0xD00 + index, [(8 * 8 + 0.6, 2000), (8 * 20 - 1.1, 9000), (8 * 40 + 1.4, 9000)], write=write)
    cases.append(case)

    # Full-rate pixels for COARSE reads around each bank swap. Every other
    # pixel has a DC level and a tone in bin 63, so the words of bins 0 and 63
    # differ between neighbouring pixels in most of their bits.
    case = Case("swap", seed=1013, threshold=0x800, banks=True)
    for index in range(12):
        if index % 2:
            case.pixel(0xE00 + index, [])
        else:
            case.pixel(0xE00 + index, [(8 * 63 - 0.6, 6000)], level=6000)
    cases.append(case)

    # Two-tone pixels, each followed by an empty pixel, at full rate while the
    # testbench holds the stream off
    case = Case("fifofull", seed=1016, threshold=0x400)
    for index in range(FIFO_FULL_PAIRS):
        low = case.rng.randint(2, 29)
        high = case.rng.randint(low + 8, 61)
        tones = [(8 * b + case.rng.uniform(-4.3, 3.3), case.rng.randint(4000, 12000)) for b in (low, high)]
        case.pixel(0x100 + 2 * index, tones)
        case.pixel(0x101 + 2 * index, [])
    cases.append(case)

    return cases


# Checks

def pixel_configs(case):
    """THRESHOLD and BIN_CAP of each closed pixel, after the case's writes."""
    config = {WRITE_THRESHOLD: case.threshold, WRITE_BIN_CAP: case.bin_cap}
    configs = []
    for write in case.writes if case.writes is not None else [None] * len(case.pixels):
        later = None
        if write is not None:
            register, value, offset = write
            check(register in config and -128 <= offset <= 127, f"{case.name}: bad write {write}")
            check(offset == BEFORE_PIXEL or -64 <= offset <= 125,
                  f"{case.name}: write offset {offset} outside the pixel's last segment")
            if offset < 0:
                config[register] = value
            else:
                later = (register, value)
        configs.append((config[WRITE_THRESHOLD], config[WRITE_BIN_CAP]))
        if later is not None:
            config[later[0]] = later[1]
    return configs


def run_engine(case, configs):
    # The model reads THRESHOLD and BIN_CAP as a pixel closes
    engine = courser.Courser(threshold=case.threshold, bin_cap=case.bin_cap)
    for sample, start, pixel_id in case.beats:
        if engine.pixel_count < len(configs):
            engine.threshold, engine.bin_cap = configs[engine.pixel_count]
        engine.beat(sample, start, pixel_id)
    return engine


def check_case(case, engine, configs):
    name = case.name
    counters = engine.counters()
    flagged_counts = []
    for pixel, closed, (threshold, _) in zip(case.pixels, engine.closed, configs):
        flagged_counts.append(sum(1 for b in pixel["bins"] if closed.power[b] > threshold))
    expected = {
        "PIXELS": len(case.pixels),
        "ABORTS": case.aborts,
        "DROPPED_SAMPLES": case.dropped_samples,
        "DROPPED_BINS": sum(max(0, count - courser.effective_bin_cap(bin_cap))
                            for count, (_, bin_cap) in zip(flagged_counts, configs)),
    }
    for counter, value in expected.items():
        check(counters[counter] == value, f"{name}: {counter} is {counters[counter]}, expected {value}")
    check(len(case.pixels) <= 128, f"{name}: {len(case.pixels)} pixels, at most 128 allowed")
    check(engine.coarse_bank is not None and len(engine.coarse_bank) == 64, f"{name}: no held coarse bank")
    check(all(0 <= threshold <= courser.THRESHOLD_MASK for threshold, _ in configs), f"{name}: threshold out of range")

    check(len(engine.closed) == len(case.pixels), f"{name}: {len(engine.closed)} pixels closed")
    stream = list(engine.records)
    noise_max = 0
    tone_min = None
    for pixel, closed, (threshold, bin_cap) in zip(case.pixels, engine.closed, configs):
        label = f"{name}: pixel {pixel['pixel_id']:#05x}"
        power = closed.power
        check(closed.pixel_id == pixel["pixel_id"], f"{label}: model closed pixel {closed.pixel_id:#05x}")
        check(closed.saturated == pixel["saturated"], f"{label}: saturation {closed.saturated}")
        check(all(0 <= p <= (1 << 21) - 1 for p in power), f"{label}: coarse power outside 21 bits")
        check(pixel["level"] < DC_SATURATES or power[0] == coarse.POWER_MAX,
              f"{label}: DC level {pixel['level']} leaves bin 0 at {power[0]}, below saturation")

        # One flagged bin per tone above THRESHOLD, none for noise. Without
        # writes every tone is above it.
        above = [b for b in pixel["bins"] if power[b] > threshold]
        check(case.writes is not None or above == pixel["bins"],
              f"{label}: tones {pixel['bins']}, of which {above} are above threshold {threshold:#x}")
        flagged, _ = coarse.flags(power, threshold, courser.MAX_BINS)
        check(list(flagged) == above,
              f"{label}: flags {list(flagged)} at threshold {threshold:#x}, tones want {above}")

        # Keep the threshold well clear of noise and of every tone, so the
        # case tests the threshold
        shaped, _ = coarse.flags(power, 0, courser.MAX_BINS)
        noise = max((power[b] for b in shaped if b not in pixel["bins"]), default=0)
        check(MARGIN * noise < threshold, f"{label}: noise reaches {noise} against threshold {threshold:#x}")
        for b in pixel["bins"]:
            check(power[b] > MARGIN * threshold or MARGIN * power[b] < threshold,
                  f"{label}: bin {b} at {power[b]} is too close to threshold {threshold:#x}")
        noise_max = max(noise_max, noise)
        for b in above:
            tone_min = power[b] if tone_min is None else min(tone_min, power[b])

        # Records
        kept = above[:courser.effective_bin_cap(bin_cap)]
        check(closed.bins == kept, f"{label}: kept bins {closed.bins}, expected {kept}")

        # The pixel's records leave together, tlast on the last one only
        count = max(1, len(kept))
        records = [record for record, _ in stream[:count]]
        last_flags = [last for _, last in stream[:count]]
        stream = stream[count:]
        check(len(records) == count and last_flags == [False] * (count - 1) + [True],
              f"{label}: tlast {last_flags} over {count} records")
        for record in records:
            f = fields(record)
            check(f["pixel_id"] == pixel["pixel_id"], f"{label}: record PIXEL_ID {f['pixel_id']:#05x}")
            check(f["saturated"] == int(pixel["saturated"]), f"{label}: record SATURATED {f['saturated']}")
            check(f["aborted"] == 0 and f["zero"] == 0, f"{label}: record {record:016x} has reserved or ABORTED bits")
        if not kept:
            check(records[0] & ~((0xFFF << 52) | 0x4) == 1, f"{label}: empty record {records[0]:016x}")
            continue
        for b, record in zip(kept, records):
            f = fields(record)
            tone_f = next(t[0] for t in pixel["tones"] if coarse_bin(t[0]) == b)
            check(f["coarse_bin"] == b and f["empty"] == 0, f"{label}: record {record:016x} for bin {b}")
            check(8 * b - 4 <= f["fine_bin"] <= 8 * b + 3, f"{label}: FINE_BIN {f['fine_bin']} outside bin {b}")
            check(abs(f["fine_bin"] - tone_f) <= 1, f"{label}: FINE_BIN {f['fine_bin']} for a tone at {tone_f:.2f}")
            edge = f["fine_bin"] in (8 * b - 4, 8 * b + 3)
            check(f["edge"] == int(edge), f"{label}: EDGE {f['edge']} at FINE_BIN {f['fine_bin']}")
            check(not edge or f["fraction"] == 0, f"{label}: edge peak with FRACTION {f['fraction']}")
            check(f["exponent"] <= 47, f"{label}: EXPONENT {f['exponent']}")

    check(not stream, f"{name}: {len(stream)} records beyond the last pixel")
    return noise_max, tone_min


# Files

def case_files(case, engine):
    beats = [f"{(int(start) << 28) | (pixel_id << 16) | (sample & 0xFFFF):08x}"
             for sample, start, pixel_id in case.beats]
    records = [f"{(int(last) << 64) | record:017x}" for record, last in engine.records]
    counters = engine.counters()
    config = [case.threshold, case.bin_cap, len(beats), len(records),
              counters["PIXELS"], counters["ABORTS"], counters["DROPPED_SAMPLES"], counters["DROPPED_BINS"]]
    files = {
        f"{case.name}/beats.memh": beats,
        f"{case.name}/records.memh": records,
        f"{case.name}/config.memh": [f"{value:08x}" for value in config],
        f"{case.name}/coarse.memh": [f"{p:06x}" for p in engine.coarse_bank],
    }
    if case.gaps is not None:
        starts = sum(1 for _, start, _ in case.beats if start)
        check(len(case.gaps) == starts, f"{case.name}: {len(case.gaps)} gaps for {starts} pixel starts")
        files[f"{case.name}/gaps.memh"] = [f"{gap:04x}" for gap in case.gaps]
    if case.writes is not None:
        lines = []
        for write in case.writes:
            register, value, offset = write if write is not None else (0, 0, 0)
            lines.append(f"{((offset & 0xFF) << 24) | (register << 21) | value:08x}")
        files[f"{case.name}/writes.memh"] = lines
    if case.banks:
        files[f"{case.name}/banks.memh"] = [f"{p:06x}" for closed in engine.closed for p in closed.power]
    return files


def table_lines():
    words = [zoom.table_word(t) for t in range(256)]
    check(all(0 <= w < (1 << 34) for w in words), "table word outside 34 bits")
    for t, (cos, sin) in enumerate(zoom.table()):
        check(words[t] == ((sin << 17) | cos), f"table word {t} is not (sin << 17) | cos")
    return [f"{w:09x}" for w in words]


def generate():
    files = {"table.memh": table_lines()}
    summary = []
    for case in build_cases():
        configs = pixel_configs(case)
        engine = run_engine(case, configs)
        noise_max, tone_min = check_case(case, engine, configs)
        files.update(case_files(case, engine))
        summary.append((case, engine, noise_max, tone_min))
    return files, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases/ instead of writing them")
    args = parser.parse_args()

    try:
        files, summary = generate()
    except CaseError as error:
        print(f"gen_cases: FAIL {error}", file=sys.stderr)
        return 1

    print(f"{'case':14} {'beats':>6} {'pixels':>6} {'records':>7} {'threshold':>9} {'noise max':>9} {'tone min':>9}")
    for case, engine, noise_max, tone_min in summary:
        print(f"{case.name:14} {len(case.beats):6} {engine.pixel_count:6} {len(engine.records):7} "
              f"{case.threshold:#9x} {noise_max:9} {tone_min if tone_min is not None else '-':>9}")

    stale = []
    for relative, lines in sorted(files.items()):
        path = CASES / relative
        text = "\n".join(lines) + "\n"
        if args.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(relative)
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)

    if stale:
        print(f"gen_cases: FAIL {len(stale)} files differ from the model: {' '.join(stale)}", file=sys.stderr)
        return 1
    print(f"gen_cases: {'checked' if args.check else 'wrote'} {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
