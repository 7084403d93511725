#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

import rapd_model as model

PREAMBLE_SEED = 0
PREAMBLE_LENGTH = 256
FULL_SCALE = 127
QUARTER_SCALE = 32
NOISE_SIGMA = 24
LIMIT_WRITTEN = 4


# PREAMBLE

def preamble_sequence():
    """Unit-modulus QPSK sequence, 256 symbols from a fixed seed."""
    symbols = np.random.default_rng(PREAMBLE_SEED).integers(0, 4, PREAMBLE_LENGTH)
    return np.exp(1j * np.pi * (2 * symbols + 1) / 4)


def round_vector(values):
    return np.array([model.rha(v) for v in values], dtype=np.int64)


def preamble_spectrum(sequence, largest):
    """512-point DFT scaled so that its largest component rounds to the given value."""
    spectrum = np.fft.fft(sequence, model.POINTS)
    scale = largest / max(np.max(np.abs(spectrum.real)), np.max(np.abs(spectrum.imag)))
    pre_re = round_vector(scale * spectrum.real)
    pre_im = round_vector(scale * spectrum.imag)
    assert pre_re.min() >= -128 and pre_re.max() <= 127 and pre_im.min() >= -128 and pre_im.max() <= 127
    return pre_re, pre_im


# SAMPLES

class Packet:
    def __init__(self, start, amplitude, shift, phase):
        self.start = start
        self.amplitude = amplitude
        self.shift = shift
        self.phase = phase

    def window_lag(self, window):
        lag = self.start - 256 * window
        return lag if 0 <= lag < model.COMPETING_LAGS else None


def packet_samples(sequence, packets, count, noise_seed):
    rng = np.random.default_rng(noise_seed)
    signal = NOISE_SIGMA * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    time = np.arange(PREAMBLE_LENGTH)
    for packet in packets:
        assert packet.start + PREAMBLE_LENGTH <= count
        doppler = np.exp(2j * np.pi * packet.shift * time / model.POINTS)
        signal[packet.start:packet.start + PREAMBLE_LENGTH] += (
            packet.amplitude * np.exp(1j * packet.phase) * sequence * doppler)
    re = round_vector(signal.real)
    im = round_vector(signal.imag)

    # packets are sized to stay inside 16 bits
    assert re.min() >= -32768 and re.max() <= 32767 and im.min() >= -32768 and im.max() <= 32767
    return words_from_components(re, im)


def words_from_components(re, im):
    return [(int(r) & 0xFFFF) | (int(i) & 0xFFFF) << 16 for r, i in zip(re, im)]


def segment_packets(segments, slots, amplitudes, seed, shifts=None, used=None):
    """Packets in slots of 256/slots samples, each slot with a fixed amplitude.

    A slot's lag never falls from one segment to the next, so a slot holds at most one packet at a
    time and the sum of the slot amplitudes bounds every sample.
    """
    rng = np.random.default_rng(seed)
    width = 256 // slots
    offsets = [sorted(int(v) for v in rng.choice(width - 8, segments, replace=False)) for _ in range(slots)]
    packets = []
    for segment in range(segments):
        for slot in range(slots):
            if used is not None and slot not in used[segment]:
                continue
            if shifts is None:
                shift = int(rng.integers(-4, 4))
            else:
                shift = shifts[(slot + segment) % len(shifts)]
            start = 256 * segment + slot * width + offsets[slot][segment]
            packets.append(Packet(start, amplitudes[slot], shift, float(rng.uniform(0, 2 * math.pi))))
    return packets


# ANALYSIS

def analyse(samples, pre_re, pre_im, recip, packets):
    """Peaks of every search with the threshold at zero, one search past the packets."""
    windows = model.run(samples, pre_re, pre_im, 0, 0, recip, window_limit=5)
    result = []
    for window, searches in enumerate(windows):
        expected = sorted((p.window_lag(window), model.shift_to_bin_code(p.shift))
                          for p in packets if p.window_lag(window) is not None)
        count = len(expected)
        found = sorted((entry["peak"].lag, entry["peak"].code) for entry in searches[:count])
        if found != expected:
            raise SystemExit("window %d finds %s, packets are %s" % (window, found, expected))
        mags = [entry["peak"].mag for entry in searches]
        result.append({"packets": count, "packet_mags": mags[:count], "residual": mags[count]})
    return result


def threshold_between(low, high):
    assert high > low, "no room for a threshold: %d above %d" % (low, high)
    return int(round(math.sqrt(low * high)))


def margin_db(high, low):
    return 10 * math.log10(high / max(low, 1))


# CASES

class Case:
    def __init__(self, name, samples, pre_re, pre_im, threshold, limit, recip, packets, note, counts=None):
        self.name = name
        self.samples = samples
        self.pre_re = pre_re
        self.pre_im = pre_im
        self.threshold = threshold
        self.limit = limit
        self.recip = recip
        self.packets = packets
        self.note = note
        self.counts = counts
        self.records = []
        self.saturations = {}

    def predict(self):
        model.saturations.clear()
        windows = model.run(self.samples, self.pre_re, self.pre_im, self.threshold, self.limit, self.recip)
        self.saturations = {site: count for site, count in model.saturations.items() if count}
        self.records = model.records_of(windows)
        self.windows = windows
        return windows

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        model.write_hex(os.path.join(folder, "preamble.hex"), model.words_from_preamble(self.pre_re, self.pre_im))
        model.write_hex(os.path.join(folder, "samples.hex"), self.samples)
        model.write_hex(os.path.join(folder, "config.hex"),
                        [self.threshold, self.limit, self.recip, len(self.samples), len(self.records)])
        model.write_hex(os.path.join(folder, "expected.hex"), self.records, digits=16)


def check_detections(case):
    """Every packet gives one record, in the window where its lag is 0..255, and nothing else does."""
    unmatched = list(case.packets)
    for record in case.records:
        fields = model.unpack_record(record)
        match = [p for p in unmatched
                 if p.window_lag(fields["window"]) == fields["lag"]
                 and model.shift_to_bin_code(p.shift) == fields["code"]]
        if len(match) != 1:
            raise SystemExit("%s: record %016x matches no packet" % (case.name, record))
        unmatched.remove(match[0])
    return unmatched


def build_cases():
    sequence = preamble_sequence()
    pre_re, pre_im = preamble_spectrum(sequence, FULL_SCALE)
    energy = model.preamble_energy(pre_re, pre_im)
    recip = model.recip_for_energy(energy)
    assert 2 ** 14 < energy <= 2 ** 24
    cases = []
    facts = {"energy": energy, "recip": recip}

    # workload and the cases cut from it
    workload_packets = segment_packets(5, 4, [9600, 5600, 9000, 5800], seed=11)
    workload_samples = packet_samples(sequence, workload_packets, 1536, noise_seed=12)
    peaks = analyse(workload_samples, pre_re, pre_im, recip, workload_packets)
    weakest = min(min(w["packet_mags"]) for w in peaks)
    residual = max(w["residual"] for w in peaks)
    threshold = threshold_between(residual, weakest)
    facts["workload_margins"] = (margin_db(weakest, threshold), margin_db(threshold, residual))
    cases.append(Case("workload", workload_samples, pre_re, pre_im, threshold, LIMIT_WRITTEN, recip,
                      workload_packets, "four packets a segment"))

    head = workload_samples[:768]
    head_packets = [p for p in workload_packets if p.start + PREAMBLE_LENGTH <= 768 and p.start < 512]
    for name, written, count in (("limit_0", 0, 1), ("limit_5", 5, 4), ("limit_max", 0xFFFFFFFF, 4)):
        cases.append(Case(name, head, pre_re, pre_im, threshold, written, recip, head_packets,
                          "LIMIT written 0x%x" % written, counts=[count, count]))

    head_peaks = peaks[:2]
    second = min(sorted(w["packet_mags"], reverse=True)[1] for w in head_peaks)
    third = max(sorted(w["packet_mags"], reverse=True)[2] for w in head_peaks)
    high = threshold_between(third, second)
    facts["threshold_high_margins"] = (margin_db(second, high), margin_db(high, third))
    cases.append(Case("threshold_high", head, pre_re, pre_im, high, LIMIT_WRITTEN, recip, head_packets,
                      "THRESHOLD between second and third packet", counts=[2, 2]))

    # smaller streams
    for name, per_segment, amplitudes, seed, note in (
            ("short", 2, [14000, 11000], 21, "two packets a segment"),
            ("realrate", None, [14000, 11000], 31, "one or two packets a segment")):
        if per_segment is None:
            packets = segment_packets(3, 2, amplitudes, seed, used=[(0,), (0, 1), (1,)])
        else:
            packets = segment_packets(3, per_segment, amplitudes, seed)
        samples = packet_samples(sequence, packets, 1024, noise_seed=seed + 100)
        peaks = analyse(samples, pre_re, pre_im, recip, packets)
        weakest = min(min(w["packet_mags"]) for w in peaks)
        residual = max(w["residual"] for w in peaks)
        threshold = threshold_between(residual, weakest)
        facts[name + "_margins"] = (margin_db(weakest, threshold), margin_db(threshold, residual))
        cases.append(Case(name, samples, pre_re, pre_im, threshold, LIMIT_WRITTEN, recip, packets, note))

    # Doppler extremes
    packets = segment_packets(2, 3, [11000, 9500, 8000], 41, shifts=[-4, 3, -1])
    samples = packet_samples(sequence, packets, 768, noise_seed=141)
    peaks = analyse(samples, pre_re, pre_im, recip, packets)
    weakest = min(min(w["packet_mags"]) for w in peaks)
    residual = max(w["residual"] for w in peaks)
    threshold = threshold_between(residual, weakest)
    facts["doppler_margins"] = (margin_db(weakest, threshold), margin_db(threshold, residual))
    cases.append(Case("doppler", samples, pre_re, pre_im, threshold, LIMIT_WRITTEN, recip, packets,
                      "d = -4, +3, -1"))

    # preamble energy
    packets = segment_packets(2, 2, [14000, 11000], 51)
    samples = packet_samples(sequence, packets, 768, noise_seed=151)
    for name, largest in (("energy_low", QUARTER_SCALE), ("energy_high", FULL_SCALE)):
        scaled_re, scaled_im = preamble_spectrum(sequence, largest)
        scaled_energy = model.preamble_energy(scaled_re, scaled_im)
        assert 2 ** 14 < scaled_energy <= 2 ** 24
        scaled_recip = model.recip_for_energy(scaled_energy)
        peaks = analyse(samples, scaled_re, scaled_im, scaled_recip, packets)
        weakest = min(min(w["packet_mags"]) for w in peaks)
        residual = max(w["residual"] for w in peaks)
        threshold = threshold_between(residual, weakest)
        facts[name + "_margins"] = (margin_db(weakest, threshold), margin_db(threshold, residual))
        facts[name + "_energy"] = (scaled_energy, scaled_recip)
        cases.append(Case(name, samples, scaled_re, scaled_im, threshold, LIMIT_WRITTEN, scaled_recip, packets,
                          "preamble at %d of 127, E = %d" % (largest, scaled_energy)))

    # packet seen whole in window 1 and in part at lag 300 of window 0
    packets = [Packet(300, 14000, 1, 0.7)]
    samples = packet_samples(sequence, packets, 768, noise_seed=161)
    peaks = analyse(samples, pre_re, pre_im, recip, packets)
    weakest = min(min(w["packet_mags"]) for w in peaks if w["packets"])
    residual = max(w["residual"] for w in peaks)
    threshold = threshold_between(residual, weakest)
    facts["duplicate_margins"] = (margin_db(weakest, threshold), margin_db(threshold, residual))
    cases.append(Case("duplicate", samples, pre_re, pre_im, threshold, LIMIT_WRITTEN, recip, packets,
                      "one packet at sample 300"))

    # full scale input and -128 coefficients
    fs_re, fs_im = pre_re.copy(), pre_im.copy()
    for k in (3, 100, 257, 400, 511):
        fs_re[k] = -128
        fs_im[k] = -128
    fs_energy = model.preamble_energy(fs_re, fs_im)
    fs_recip = model.recip_for_energy(fs_energy)
    level = np.array([32767 if (i % 512) < 256 else -32767 for i in range(768)], dtype=np.int64)
    fs_samples = words_from_components(level, level)
    cases.append(Case("fullscale", fs_samples, fs_re, fs_im, 0x2000, LIMIT_WRITTEN, fs_recip, None,
                      "+-32767(1+j) square wave, five -128 coefficients"))

    # one search of the last window of short, whose first record turns on one LSB of the spectrum
    short = next(case for case in cases if case.name == "short")
    rounding_packets = [Packet(p.start - 512, p.amplitude, p.shift, p.phase)
                        for p in short.packets if p.start >= 512]
    facts["rounding_margins"] = facts["short_margins"]
    cases.append(Case("rounding", short.samples[512:], pre_re, pre_im, short.threshold, 1, recip, rounding_packets,
                      "window 2 of short alone, LIMIT written 1", counts=[1]))
    return cases, facts


# COUNTER-CHECKS

def counter_checks(cases):
    """Faults that each special case must expose, as record counts."""
    found = {case.name: case for case in cases}
    lines = []

    case = found["duplicate"]
    windows = model.run(case.samples, case.pre_re, case.pre_im, case.threshold, case.limit, case.recip,
                        competing_lags=model.POINTS)
    lines.append("duplicate with all 512 lags competing: %d records (model: %d)"
                 % (len(model.records_of(windows)), len(case.records)))

    for name in ("energy_low", "energy_high"):
        case = found[name]
        windows = model.run(case.samples, case.pre_re, case.pre_im, case.threshold, case.limit, 0x0400)
        records = model.records_of(windows)
        lines.append("%s with RECIP at its reset value 0x0400: %d records (model: %d), %s"
                     % (name, len(records), len(case.records),
                        "same" if records == case.records else "different"))

    case = found["doppler"]
    product = model.hypothesis_product
    model.hypothesis_product = lambda x_re, x_im, pre_re, pre_im, shift: product(x_re, x_im, pre_re, pre_im,
                                                                                 -shift)
    try:
        windows = model.run(case.samples, case.pre_re, case.pre_im, case.threshold, case.limit, case.recip)
    finally:
        model.hypothesis_product = product
    found_bins = [(model.unpack_record(r)["lag"], model.unpack_record(r)["code"]) for r in case.records]
    mirrored_bins = [(model.unpack_record(r)["lag"], model.unpack_record(r)["code"])
                     for r in model.records_of(windows)]
    lines.append("doppler (lag, bin) records: %s" % found_bins)
    lines.append("doppler with the product reading X[k - d]: %s" % mirrored_bins)

    case = found["rounding"]
    window_re, window_im = model.split_samples(case.samples)
    x_re, x_im = model.dif(window_re, window_im, False)
    first = first_record(x_re, x_im, case)
    bins = []
    for position in range(model.POINTS):
        lowered = x_re.copy()
        lowered[position] -= 1
        if first_record(lowered, x_im, case) != first:
            bins.append(model.bitrev9(position))
    lines.append("rounding: the record changes when any one of spectrum bins %s has its real part one lower"
                 % ", ".join(str(k) for k in sorted(bins)))
    return lines


def first_record(x_re, x_im, case):
    """Record of the first search of window 0 from a given spectrum."""
    peak, _ = model.search(x_re, x_im, case.pre_re, case.pre_im)
    est = model.estimate(peak, case.recip)
    return model.pack_record(peak.lag, peak.code, 0, est["phase"], est["amplitude"], 0)


def main(argv):
    root = argv[1] if len(argv) > 1 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                       "tests", "cases")
    cases, facts = build_cases()
    print("preamble energy E = %d (2^%.2f), RECIP = %d" % (facts["energy"], math.log2(facts["energy"]),
                                                           facts["recip"]))
    print()
    print("%-15s %7s %7s %7s %7s %10s %10s %6s  %s" % ("case", "samples", "windows", "packets", "records",
                                                     "THRESHOLD", "LIMIT", "RECIP", "margins, saturations"))
    for case in cases:
        case.predict()
        per_window = [sum(1 for e in searches if e["detected"]) for searches in case.windows]
        if case.packets is not None:
            missed = check_detections(case)
            counts = case.counts
            if counts is None:
                counts = [sum(1 for p in case.packets if p.window_lag(w) is not None)
                          for w in range(len(case.windows))]
                if missed:
                    raise SystemExit("%s: packets without a record at %s" % (case.name, [p.start for p in missed]))
            if per_window != counts:
                raise SystemExit("%s: %s records a window, planned %s" % (case.name, per_window, counts))
        margins = facts.get(case.name + "_margins")
        if case.name.startswith("limit_"):
            margins = facts["workload_margins"]
        text = "-" if margins is None else "+%.1f dB / -%.1f dB" % margins
        if case.saturations:
            text += ", " + " ".join("%s %d" % item for item in sorted(case.saturations.items()))
        print("%-15s %7d %7d %7s %7d %10s %10s %6d  %s" % (
            case.name, len(case.samples), len(case.windows),
            "-" if case.packets is None else len(case.packets), len(case.records),
            "0x%08x" % case.threshold, "0x%x" % case.limit, case.recip, text))
        print("%-15s records a window %s, %s" % ("", per_window, case.note))
        case.write(root)
    print()
    for line in counter_checks(cases):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
