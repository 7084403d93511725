#!/usr/bin/env python3

import math
import os
import sys
from collections import Counter

import numpy as np

# Vectors are int64. The widest intermediate is the cancel twiddle product
# (18 x 16 bits, complex, 35 bits), so nothing wraps.

POINTS = 512
STAGES = 9
COMPETING_LAGS = 256
PRODUCT_SHIFT = 5
CORDIC_STEPS = 14
CORDIC_SCALE = 19898

# saturation events per site, for case statistics
saturations = Counter()


# ARITHMETIC

def rha(value):
    """Round half away from zero."""
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits, site=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        if site is not None:
            saturations[site] += int(np.count_nonzero((value < low) | (value > high)))
        return np.clip(value, low, high)
    if site is not None and (value < low or value > high):
        saturations[site] += 1
    return min(max(value, low), high)


def sat_unsigned(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev9(value):
    result = 0
    for bit in range(STAGES):
        result |= ((value >> bit) & 1) << (STAGES - 1 - bit)
    return result


BITREV = np.array([bitrev9(p) for p in range(POINTS)], dtype=np.int64)


# TWIDDLES AND CORDIC ANGLES

TWIDDLE_RE = np.array([rha(32767 * math.cos(2 * math.pi * m / POINTS)) for m in range(POINTS)],
                      dtype=np.int64)
TWIDDLE_IM = np.array([-rha(32767 * math.sin(2 * math.pi * m / POINTS)) for m in range(POINTS)],
                      dtype=np.int64)
CORDIC_ANGLES = [rha(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(CORDIC_STEPS)]


def twiddle(index, inverse=False):
    index = index % POINTS
    sign = -1 if inverse else 1
    return TWIDDLE_RE[index], sign * TWIDDLE_IM[index]


# BUTTERFLY AND TRANSFORM

def butterfly(a_re, a_im, b_re, b_im, w_re, w_im):
    sum_re = sat(rnd(a_re + b_re, 1), 16, "butterfly_sum")
    sum_im = sat(rnd(a_im + b_im, 1), 16, "butterfly_sum")
    d_re = a_re - b_re
    d_im = a_im - b_im
    diff_re = sat(rnd(d_re * w_re - d_im * w_im, 16), 16, "butterfly_diff")
    diff_im = sat(rnd(d_re * w_im + d_im * w_re, 16), 16, "butterfly_diff")
    return sum_re, sum_im, diff_re, diff_im


def dif_stage(re, im, stage, inverse):
    """One in-place stage on position-ordered arrays."""
    span = 256 >> stage
    blocks = 1 << stage
    re = re.reshape(blocks, 2, span)
    im = im.reshape(blocks, 2, span)
    w_re, w_im = twiddle((np.arange(span, dtype=np.int64) << stage), inverse)
    sum_re, sum_im, diff_re, diff_im = butterfly(re[:, 0, :], im[:, 0, :], re[:, 1, :], im[:, 1, :],
                                                 w_re, w_im)
    out_re = np.stack([sum_re, diff_re], axis=1).reshape(POINTS)
    out_im = np.stack([sum_im, diff_im], axis=1).reshape(POINTS)
    return out_re, out_im


def dif(re, im, inverse, stage_outputs=None):
    """Nine stages. Input in natural order, output position p holds bin bitrev9(p)."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for stage in range(STAGES):
        re, im = dif_stage(re, im, stage, inverse)
        if stage_outputs is not None:
            stage_outputs.append((re.copy(), im.copy()))
    return re, im


# CORRELATOR

def bin_code_to_shift(code):
    return code if code < 4 else code - 8


def shift_to_bin_code(shift):
    return shift & 7


def hypothesis_product(x_re, x_im, pre_re, pre_im, shift):
    """Y[k] = X[(k + d) mod 512] * conj(P[k]), natural order k."""
    k = np.arange(POINTS, dtype=np.int64)
    position = BITREV[(k + shift) % POINTS]
    xr = x_re[position]
    xi = x_im[position]
    y_re = sat(rnd(xr * pre_re + xi * pre_im, PRODUCT_SHIFT), 16, "product")
    y_im = sat(rnd(xi * pre_re - xr * pre_im, PRODUCT_SHIFT), 16, "product")
    return y_re, y_im


def magnitude(y_re, y_im):
    return (y_re * y_re + y_im * y_im) >> 3


class Peak:
    def __init__(self, mag, lag, code, y_re, y_im):
        self.mag = int(mag)
        self.lag = int(lag)
        self.code = int(code)
        self.y_re = int(y_re)
        self.y_im = int(y_im)


def search(x_re, x_im, pre_re, pre_im, trace=None, competing_lags=COMPETING_LAGS):
    """Eight hypotheses, plane fold and running peak. Returns the peak and the plane."""
    plane_mag = np.zeros(POINTS, dtype=np.int64)
    plane_code = np.zeros(POINTS, dtype=np.int64)
    peak = None
    for code in range(8):
        shift = bin_code_to_shift(code)
        y_re, y_im = hypothesis_product(x_re, x_im, pre_re, pre_im, shift)
        stage_outputs = [] if trace is not None else None
        out_re, out_im = dif(y_re, y_im, True, stage_outputs)

        # position p holds lag bitrev9(p)
        lag_re = out_re[BITREV]
        lag_im = out_im[BITREV]
        mag = magnitude(lag_re, lag_im)

        # plane fold
        if code == 0:
            plane_mag = mag.copy()
            plane_code[:] = 0
        else:
            better = mag > plane_mag
            plane_mag = np.where(better, mag, plane_mag)
            plane_code = np.where(better, code, plane_code)

        # running peak, first of equals wins
        lag = int(np.argmax(mag[:competing_lags]))
        if peak is None or mag[lag] > peak.mag:
            peak = Peak(mag[lag], lag, code, lag_re[lag], lag_im[lag])

        if trace is not None:
            trace["product_%d" % code] = (y_re, y_im)
            trace["inverse_%d" % code] = (out_re, out_im)
            if code == 0:
                for stage, (stage_re, stage_im) in enumerate(stage_outputs):
                    trace["inverse_0_stage%d" % (stage + 1)] = (stage_re, stage_im)
    plane = (plane_code << 29) | plane_mag
    return peak, plane


# ESTIMATE

def cordic(gain_re, gain_im):
    """Vectoring mode. Returns (x, z) with z the 16-bit angle."""
    x = gain_re
    y = gain_im
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        z &= 0xFFFF
        assert -(1 << 25) <= x < (1 << 25) and -(1 << 25) <= y < (1 << 25)
    return x, z


def estimate(peak, recip):
    gain_re = sat(rnd(peak.y_re * recip, 8), 24, "gain")
    gain_im = sat(rnd(peak.y_im * recip, 8), 24, "gain")
    x, z = cordic(gain_re, gain_im)
    amplitude = sat_unsigned(rnd(x * CORDIC_SCALE, 19), 16)
    phase = to_signed(z, 16)
    return {"gain_re": gain_re, "gain_im": gain_im, "amplitude": amplitude, "phase": phase}


def pack_record(lag, code, iteration, phase, amplitude, window_number):
    return ((lag & 0x1FF)
            | (code & 7) << 9
            | (iteration & 3) << 12
            | (phase & 0xFFFF) << 16
            | (amplitude & 0xFFFF) << 32
            | (window_number & 0xFFFF) << 48)


def unpack_record(record):
    return {
        "lag": record & 0x1FF,
        "code": (record >> 9) & 7,
        "iteration": (record >> 12) & 3,
        "phase": to_signed(record >> 16, 16),
        "amplitude": (record >> 32) & 0xFFFF,
        "window": (record >> 48) & 0xFFFF,
    }


# CANCELLATION

def cancel(x_re, x_im, pre_re, pre_im, gain_re, gain_im, shift, lag):
    k = np.arange(POINTS, dtype=np.int64)
    q = (k - shift) % POINTS
    p_re = pre_re[q]
    p_im = pre_im[q]
    t1_re = sat(rnd(gain_re * p_re - gain_im * p_im, 8), 18, "cancel_t1")
    t1_im = sat(rnd(gain_re * p_im + gain_im * p_re, 8), 18, "cancel_t1")
    w_re, w_im = twiddle((q * lag) % POINTS)
    t_re = rnd(t1_re * w_re - t1_im * w_im, 15)
    t_im = rnd(t1_re * w_im + t1_im * w_re, 15)
    out_re = x_re.copy()
    out_im = x_im.copy()
    position = BITREV[k]
    out_re[position] = sat(x_re[position] - t_re, 16, "cancel_out")
    out_im[position] = sat(x_im[position] - t_im, 16, "cancel_out")
    return out_re, out_im


# REGISTERS

def clamp_limit(written):
    written &= 0xFFFFFFFF
    if written == 0:
        return 1
    return min(written, 4)


# WINDOW AND STREAM

def process_window(window_re, window_im, pre_re, pre_im, threshold, limit, recip, window_number,
                   trace=None, competing_lags=COMPETING_LAGS):
    """One window. limit is the clamped iteration count. Returns one entry per search."""
    threshold &= (1 << 29) - 1
    stage_outputs = [] if trace is not None else None
    x_re, x_im = dif(window_re, window_im, False, stage_outputs)
    if trace is not None:
        for stage, (stage_re, stage_im) in enumerate(stage_outputs):
            trace["forward_stage%d" % (stage + 1)] = (stage_re, stage_im)
        trace["spectrum"] = (x_re, x_im)

    searches = []
    for iteration in range(limit):
        first = trace if (trace is not None and iteration == 0) else None
        peak, plane = search(x_re, x_im, pre_re, pre_im, first, competing_lags)
        entry = {"iteration": iteration, "peak": peak, "detected": peak.mag > threshold}
        searches.append(entry)
        if first is not None:
            trace["plane"] = plane
            trace["peak"] = peak
        if not entry["detected"]:
            break

        est = estimate(peak, recip)
        entry["estimate"] = est
        entry["record"] = pack_record(peak.lag, peak.code, iteration, est["phase"], est["amplitude"],
                                      window_number)
        if first is not None:
            trace["estimate"] = est
            trace["record"] = entry["record"]

        if iteration < limit - 1:
            x_re, x_im = cancel(x_re, x_im, pre_re, pre_im, est["gain_re"], est["gain_im"],
                                bin_code_to_shift(peak.code), peak.lag)
            if first is not None:
                trace["cancel"] = (x_re, x_im)
    return searches


def split_samples(words):
    words = np.asarray(words, dtype=np.int64)
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    re = np.where(re >= 0x8000, re - 0x10000, re)
    im = np.where(im >= 0x8000, im - 0x10000, im)
    return re, im


def window_count(sample_count):
    if sample_count < POINTS:
        return 0
    return (sample_count - POINTS) // 256 + 1


def run(sample_words, pre_re, pre_im, threshold, limit_written, recip, window_limit=None,
        competing_lags=COMPETING_LAGS):
    """All windows of a stream from a cleared capture. Returns the searches of each window."""
    limit = clamp_limit(limit_written) if window_limit is None else window_limit
    re, im = split_samples(sample_words)
    windows = []
    for window in range(window_count(len(sample_words))):
        start = 256 * window
        searches = process_window(re[start:start + POINTS], im[start:start + POINTS], pre_re, pre_im,
                                  threshold, limit, recip, window & 0xFFFF,
                                  competing_lags=competing_lags)
        windows.append(searches)
    return windows


def records_of(windows):
    return [entry["record"] for searches in windows for entry in searches if entry["detected"]]


# PREAMBLE WORDS

def preamble_from_words(words):
    pre_re = np.zeros(POINTS, dtype=np.int64)
    pre_im = np.zeros(POINTS, dtype=np.int64)
    for j, word in enumerate(words):
        pre_re[2 * j] = to_signed(word, 8)
        pre_im[2 * j] = to_signed(word >> 8, 8)
        pre_re[2 * j + 1] = to_signed(word >> 16, 8)
        pre_im[2 * j + 1] = to_signed(word >> 24, 8)
    return pre_re, pre_im


def words_from_preamble(pre_re, pre_im):
    words = []
    for j in range(POINTS // 2):
        words.append((int(pre_re[2 * j]) & 0xFF)
                     | (int(pre_im[2 * j]) & 0xFF) << 8
                     | (int(pre_re[2 * j + 1]) & 0xFF) << 16
                     | (int(pre_im[2 * j + 1]) & 0xFF) << 24)
    return words


def preamble_energy(pre_re, pre_im):
    return int(np.sum(pre_re * pre_re + pre_im * pre_im))


def recip_for_energy(energy):
    return (2 ** 30 + energy // 2) // energy


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip()]


def write_hex(path, values, digits=8):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value) & mask))


def load_case(case_dir):
    pre_re, pre_im = preamble_from_words(read_hex(os.path.join(case_dir, "preamble.hex")))
    samples = read_hex(os.path.join(case_dir, "samples.hex"))
    config = read_hex(os.path.join(case_dir, "config.hex"))
    return {"pre_re": pre_re, "pre_im": pre_im, "samples": samples, "threshold": config[0],
            "limit": config[1], "recip": config[2], "sample_count": config[3], "record_count": config[4]}


# DUMP

def complex_words(re, im):
    return [(int(r) & 0xFFFF) | (int(i) & 0xFFFF) << 16 for r, i in zip(re, im)]


def dump(case_dir, out_dir):
    case = load_case(case_dir)
    samples = case["samples"][:case["sample_count"]]
    re, im = split_samples(samples[:POINTS])
    os.makedirs(out_dir, exist_ok=True)

    trace = {}
    process_window(re, im, case["pre_re"], case["pre_im"], case["threshold"], clamp_limit(case["limit"]),
                   case["recip"], 0, trace=trace)

    write_hex(os.path.join(out_dir, "window.hex"), samples[:POINTS])
    for stage in range(1, STAGES + 1):
        name = "forward_stage%d" % stage
        write_hex(os.path.join(out_dir, name + ".hex"), complex_words(*trace[name]))
    write_hex(os.path.join(out_dir, "spectrum.hex"), complex_words(*trace["spectrum"]))
    for code in range(8):
        write_hex(os.path.join(out_dir, "product_%d.hex" % code), complex_words(*trace["product_%d" % code]))
        write_hex(os.path.join(out_dir, "inverse_%d.hex" % code), complex_words(*trace["inverse_%d" % code]))
    for stage in range(1, STAGES + 1):
        name = "inverse_0_stage%d" % stage
        write_hex(os.path.join(out_dir, name + ".hex"), complex_words(*trace[name]))
    write_hex(os.path.join(out_dir, "plane.hex"), trace["plane"])

    peak = trace["peak"]
    write_hex(os.path.join(out_dir, "peak.hex"), [peak.mag, peak.lag, peak.code, peak.y_re, peak.y_im])
    if "estimate" in trace:
        est = trace["estimate"]
        write_hex(os.path.join(out_dir, "estimate.hex"),
                  [est["gain_re"], est["gain_im"], est["amplitude"], est["phase"]])
        write_hex(os.path.join(out_dir, "record.hex"), [trace["record"]], digits=16)
    if "cancel" in trace:
        write_hex(os.path.join(out_dir, "cancel.hex"), complex_words(*trace["cancel"]))

    windows = run(samples, case["pre_re"], case["pre_im"], case["threshold"], case["limit"], case["recip"])
    write_hex(os.path.join(out_dir, "records.hex"), records_of(windows), digits=16)


def check(case_dir):
    """Recompute a case's records and compare them with its expected.hex."""
    case = load_case(case_dir)
    windows = run(case["samples"][:case["sample_count"]], case["pre_re"], case["pre_im"], case["threshold"],
                  case["limit"], case["recip"])
    expected = read_hex(os.path.join(case_dir, "expected.hex"))
    records = records_of(windows)
    if records != expected or len(records) != case["record_count"]:
        print("MISMATCH %s: model %d records, expected.hex %d" % (case_dir, len(records), len(expected)))
        return False
    print("match %s: %d records" % (case_dir, len(records)))
    return True


def selftest():
    """Vector transform against a loop written from the stage definition, full-scale inputs included."""
    rng = np.random.default_rng(7)
    failures = 0
    for trial in range(6):
        limit = 32768 if trial % 2 else 4096
        re = rng.integers(-limit, limit, POINTS)
        im = rng.integers(-limit, limit, POINTS)
        if trial == 5:
            re = np.where(np.arange(POINTS) < 256, 32767, -32767)
            im = re.copy()
        for inverse in (False, True):
            loop_re = [int(v) for v in re]
            loop_im = [int(v) for v in im]
            for stage in range(STAGES):
                span = 256 >> stage
                for i in range(POINTS):
                    if (i >> (8 - stage)) & 1:
                        continue
                    w_re, w_im = twiddle((i % span) << stage, inverse)
                    result = butterfly(loop_re[i], loop_im[i], loop_re[i + span], loop_im[i + span],
                                       int(w_re), int(w_im))
                    loop_re[i], loop_im[i], loop_re[i + span], loop_im[i + span] = result
            vector_re, vector_im = dif(re, im, inverse)
            if list(vector_re) != loop_re or list(vector_im) != loop_im:
                print("selftest: transform mismatch, trial %d, inverse %s" % (trial, inverse))
                failures += 1
    print("selftest: %s" % ("FAIL" if failures else "pass"))
    return failures == 0


def main(argv):
    if len(argv) == 4 and argv[1] == "dump":
        dump(argv[2], argv[3])
        return 0
    if len(argv) >= 3 and argv[1] == "check":
        results = [check(case_dir) for case_dir in argv[2:]]
        return 0 if all(results) else 1
    if len(argv) == 2 and argv[1] == "selftest":
        return 0 if selftest() else 1
    print("usage: rapd_model.py dump CASE_DIR OUT_DIR | check CASE_DIR... | selftest", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
