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

# Idle cycles ahead of the pixel starts of the pauses case. CATCH_UP exceeds
# a zero segment and the lag that it leaves, so the FFT has caught up with the
# writer before each gap under test.
PAUSE_GAPS = (0, 4, 5, 6, 7, 8, 12, 24, 48, 80, 112, 130)
CATCH_UP = 300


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
    signal = [float(level)] * courser.PIXEL_SAMPLES
    for f, amplitude in tones:
        wave = tone(f, amplitude, rng.uniform(0, 2 * math.pi))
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
    def __init__(self, name, seed, threshold, bin_cap=64, gaps=False):
        self.name = name
        self.rng = random.Random(seed)
        self.threshold = threshold
        self.bin_cap = bin_cap
        self.gaps = [] if gaps else None
        self.beats = []
        self.pixels = []
        self.aborts = 0
        self.dropped_samples = 0

    def pixel(self, pixel_id, tones, length=courser.PIXEL_SAMPLES, clip_at=(),
              stray_ids=False, level=0, gap=0):
        check(self.gaps is not None or gap == 0, f"{self.name}: gap ahead of pixel {pixel_id:#x} in a case without gaps")
        check(0 <= gap < 0xFFFF, f"{self.name}: gap {gap} out of range")
        if self.gaps is not None:
            self.gaps.append(gap)
        samples = pixel_samples(self.rng, tones, level=level)
        for index in clip_at:
            samples[index] = courser.SAMPLE_MIN if samples[index] < 0 else courser.SAMPLE_MAX
        samples = samples[:length]

        for index, sample in enumerate(samples):
            beat_id = pixel_id
            if index and stray_ids:
                beat_id = self.rng.randrange(1 << 12)
            self.beats.append((sample, index == 0, beat_id))

        if length == courser.PIXEL_SAMPLES:
            bins = sorted(coarse_bin(f) for f, _ in tones)
            check(len(set(bins)) == len(bins), f"{self.name}: two tones of pixel {pixel_id:#x} share a bin")
            self.pixels.append({
                "pixel_id": pixel_id,
                "tones": sorted(tones),
                "bins": bins,
                "saturated": any(s in (courser.SAMPLE_MIN, courser.SAMPLE_MAX) for s in samples),
                "level": level,
            })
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

    return cases


# Checks

def flag_margin(pixel, power):
    # Strongest bin that passes the shape test but is no tone, and weakest tone
    shaped, _ = coarse.flags(power, 0, courser.MAX_BINS)
    noise = max((power[b] for b in shaped if b not in pixel["bins"]), default=0)
    tone_power = min((power[b] for b in pixel["bins"]), default=None)
    return noise, tone_power


def check_case(case, engine):
    name = case.name
    counters = engine.counters()
    expected = {
        "PIXELS": len(case.pixels),
        "ABORTS": case.aborts,
        "DROPPED_SAMPLES": case.dropped_samples,
        "DROPPED_BINS": sum(max(0, len(p["bins"]) - courser.effective_bin_cap(case.bin_cap)) for p in case.pixels),
    }
    for counter, value in expected.items():
        check(counters[counter] == value, f"{name}: {counter} is {counters[counter]}, expected {value}")
    check(len(case.pixels) <= 25, f"{name}: {len(case.pixels)} pixels, at most 25 allowed")
    check(engine.coarse_bank is not None and len(engine.coarse_bank) == 64, f"{name}: no held coarse bank")
    check(0 <= case.threshold <= courser.THRESHOLD_MASK, f"{name}: threshold out of range")

    check(len(engine.closed) == len(case.pixels), f"{name}: {len(engine.closed)} pixels closed")
    stream = list(engine.records)
    noise_max = 0
    tone_min = None
    for pixel, closed in zip(case.pixels, engine.closed):
        label = f"{name}: pixel {pixel['pixel_id']:#05x}"
        check(closed.pixel_id == pixel["pixel_id"], f"{label}: model closed pixel {closed.pixel_id:#05x}")
        check(closed.saturated == pixel["saturated"], f"{label}: saturation {closed.saturated}")
        check(all(0 <= p <= (1 << 21) - 1 for p in closed.power), f"{label}: coarse power outside 21 bits")
        check(not pixel["level"] or closed.power[0] == coarse.POWER_MAX,
              f"{label}: DC level {pixel['level']} leaves bin 0 at {closed.power[0]}, below saturation")

        # One flagged bin per tone, none for noise
        flagged, dropped = coarse.flags(closed.power, case.threshold, courser.MAX_BINS)
        check(list(flagged) == pixel["bins"] and dropped == 0,
              f"{label}: flags {list(flagged)} at threshold {case.threshold:#x}, tones want {pixel['bins']}")
        noise, weakest = flag_margin(pixel, closed.power)
        noise_max = max(noise_max, noise)
        if weakest is not None:
            tone_min = weakest if tone_min is None else min(tone_min, weakest)

        # Records
        cap = courser.effective_bin_cap(case.bin_cap)
        kept = pixel["bins"][:cap]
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
            tone_f = next(t for t, _ in pixel["tones"] if coarse_bin(t) == b)
            check(f["coarse_bin"] == b and f["empty"] == 0, f"{label}: record {record:016x} for bin {b}")
            check(8 * b - 4 <= f["fine_bin"] <= 8 * b + 3, f"{label}: FINE_BIN {f['fine_bin']} outside bin {b}")
            check(abs(f["fine_bin"] - tone_f) <= 1, f"{label}: FINE_BIN {f['fine_bin']} for a tone at {tone_f:.2f}")
            edge = f["fine_bin"] in (8 * b - 4, 8 * b + 3)
            check(f["edge"] == int(edge), f"{label}: EDGE {f['edge']} at FINE_BIN {f['fine_bin']}")
            check(not edge or f["fraction"] == 0, f"{label}: edge peak with FRACTION {f['fraction']}")
            check(f["exponent"] <= 47, f"{label}: EXPONENT {f['exponent']}")

    # Keep the threshold well clear of both, so the case tests the threshold
    check(MARGIN * noise_max < case.threshold, f"{name}: noise reaches {noise_max} against threshold {case.threshold:#x}")
    check(tone_min is None or case.threshold * MARGIN < tone_min,
          f"{name}: weakest tone {tone_min} against threshold {case.threshold:#x}")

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
        engine = courser.Courser(threshold=case.threshold, bin_cap=case.bin_cap)
        engine.run(case.beats)
        noise_max, tone_min = check_case(case, engine)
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
