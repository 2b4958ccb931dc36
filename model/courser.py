"""Reference model of courser_fft at its ports, without cycle timing."""

from dataclasses import dataclass

from . import coarse, zoom

PIXEL_SAMPLES = 1024
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
MAX_BINS = 64
THRESHOLD_MASK = (1 << 21) - 1
COUNTER_MASK = (1 << 32) - 1


@dataclass
class Pixel:
    pixel_id: int
    saturated: bool
    power: list
    bins: list
    dropped_bins: int
    records: list


def effective_bin_cap(bin_cap):
    # The register field is 7 bits, and 0 or anything above 64 means no cap.
    cap = bin_cap & 0x7F
    if cap == 0 or cap > MAX_BINS:
        return MAX_BINS
    return cap


class Courser:
    """Ingress, coarse flags and records of the engine after a reset.

    THRESHOLD and BIN_CAP are read when a pixel closes, which is where the
    engine samples them for the pixel's scan.
    """

    def __init__(self, threshold=0x400, bin_cap=64):
        self.threshold = threshold
        self.bin_cap = bin_cap

        self.pixel_count = 0
        self.abort_count = 0
        self.dropped_samples = 0
        self.dropped_bins = 0

        self.records = []
        self.closed = []
        self.coarse_bank = None

        self.open_id = None
        self.open_samples = []
        self.open_saturated = False

    def beat(self, sample, start=False, pixel_id=0):
        sample = ((sample + 0x8000) & 0xFFFF) - 0x8000

        if start:
            self.abort()
            self.open_id = pixel_id & 0xFFF
            self.open_samples = []
            self.open_saturated = False
        elif self.open_id is None:
            self.dropped_samples += 1
            return

        self.open_samples.append(sample)
        if sample in (SAMPLE_MIN, SAMPLE_MAX):
            self.open_saturated = True
        if len(self.open_samples) == PIXEL_SAMPLES:
            self._close()

    def run(self, beats):
        for sample, start, pixel_id in beats:
            self.beat(sample, start, pixel_id)

    def abort(self):
        if self.open_id is None:
            return
        self.abort_count += 1
        self.open_id = None
        self.open_samples = []

    def _close(self):
        pixel_id = self.open_id
        samples = self.open_samples
        saturated = self.open_saturated
        self.open_id = None
        self.open_samples = []
        self.pixel_count += 1

        # Coarse power and flags
        power = list(coarse.pixel_power(samples))
        self.coarse_bank = power
        bins, dropped = coarse.flags(power, self.threshold & THRESHOLD_MASK,
                                     effective_bin_cap(self.bin_cap))
        bins = list(bins)
        self.dropped_bins += dropped

        # Records, last one closes the pixel
        if bins:
            records = [zoom.resolve(samples, b, pixel_id, saturated) for b in bins]
        else:
            records = [zoom.empty_record(pixel_id, saturated)]
        for index, record in enumerate(records):
            self.records.append((record, index == len(records) - 1))

        self.closed.append(Pixel(pixel_id, saturated, power, bins, dropped, records))

    def counters(self):
        values = {
            "PIXELS": self.pixel_count,
            "ABORTS": self.abort_count,
            "DROPPED_SAMPLES": self.dropped_samples,
            "DROPPED_BINS": self.dropped_bins,
            "RECORDS": len(self.records),
        }
        return {name: value & COUNTER_MASK for name, value in values.items()}
