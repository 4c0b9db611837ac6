#!/usr/bin/env python3
# Guyandotte-DMR reference model

import sys

import numpy as np

COLUMNS = 1024
PAIRS = 512
FIRST_OUT_COLUMN = 32
LAST_OUT_COLUMN = 991
OUT_COLUMNS = LAST_OUT_COLUMN - FIRST_OUT_COLUMN + 1
SAMPLE_MAX = 1023
MIN_LINES = 8
WINDOWS = (4, 8, 12, 16)

SCALE_OFFSET = 8
ORIENT_OFFSET = 16
SCORE_SHIFT = 2

MOIRE_SCORE = 128
MOIRE_COUNT_BITS = 22

ORIENTATIONS = ("LH", "HL", "HH")
THRESHOLD_NAMES = ("T_LH1", "T_HL1", "T_HH1", "T_LH2", "T_HL2", "T_HH2")
THRESHOLD_MAX = 4095

# Faults that the checks must catch, chosen only by check_model.py --fault
FAULTS = {
    "dilation": "LH2 highpass taps at c - 1 and c + 1 instead of c - 2 and c + 2",
    "mirror": "level-2 bottom substitution newest := oldest at n = H + 1",
    "compression": "level-1 magnitude taken without the factor 16",
    "shrink": "threshold not scaled by the score",
}


class Plane:
    """Rows of one signal over all 1,024 columns, with the columns that hold a defined value."""

    def __init__(self, values, valid):
        self.values = np.asarray(values, dtype=np.int64)
        self.valid = np.asarray(valid, dtype=bool)

    def shifted(self, offset):
        """Return the plane read at column c + offset for every column c."""
        values = np.zeros_like(self.values)
        valid = np.zeros(COLUMNS, dtype=bool)
        if offset >= 0:
            values[..., :COLUMNS - offset] = self.values[..., offset:]
            valid[:COLUMNS - offset] = self.valid[offset:]
        else:
            values[..., -offset:] = self.values[..., :COLUMNS + offset]
            valid[-offset:] = self.valid[:COLUMNS + offset]
        return Plane(values, valid)


def combine(values, *planes):
    """Make a plane that is valid where every input plane is valid, and zero elsewhere."""
    valid = np.logical_and.reduce([plane.valid for plane in planes])
    return Plane(np.where(valid, values, 0), valid)


def lowpass(plane, step):
    left, right = plane.shifted(-step), plane.shifted(step)
    return combine(left.values + 2 * plane.values + right.values, left, plane, right)


def highpass(plane, step):
    left, right = plane.shifted(-step), plane.shifted(step)
    return combine(2 * plane.values - left.values - right.values, left, plane, right)


def check_width(name, plane, bits, signed):
    """Fail when a defined sample does not fit the specification's word width."""
    values = plane.values[..., plane.valid]
    if values.size == 0:
        return
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if values.min() < low or values.max() > high:
        raise AssertionError(f"{name} leaves {bits} bits {'signed' if signed else 'unsigned'}:"
                             f" range {values.min()} to {values.max()}")


def leading_one(values):
    """Return floor(log2 v) for v > 0, and 0 for v = 0."""
    exponent = np.zeros_like(values)
    for bit in range(1, 40):
        exponent += (values >> bit) > 0
    return exponent


def compress(magnitude):
    """Compress a scale-256 magnitude to q = (8 + f) * 2^e."""
    exponent = leading_one(magnitude)
    mantissa = ((8 * magnitude) >> exponent) - 8
    return np.where(magnitude > 0, (8 + mantissa) << exponent, 0)


def log_energy(energy):
    """Convert a window energy to eighths of an octave, L(E) = 8 (t - 2) + u."""
    octave = leading_one(energy)
    fraction = ((8 * energy) >> octave) - 8
    return np.where(energy > 0, 8 * (octave - 2) + fraction, 0)


def window_weights(window):
    offsets = np.arange(-window // 2, window // 2)
    weights = np.where((offsets >= -window // 4) & (offsets < window // 4), 2, 1)
    return offsets, weights


def check_arguments(frame, thresholds, window):
    frame = np.asarray(frame, dtype=np.int64)
    if frame.ndim != 2 or frame.shape[1] != COLUMNS:
        raise ValueError(f"frame must be H x {COLUMNS}, got {frame.shape}")
    if frame.shape[0] < MIN_LINES:
        raise ValueError(f"frame has {frame.shape[0]} lines; its output is specified from {MIN_LINES} lines")
    if frame.min() < 0 or frame.max() > SAMPLE_MAX:
        raise ValueError("frame samples must be 10-bit unsigned")
    if window not in WINDOWS:
        raise ValueError(f"CLS_WINDOW must be one of {WINDOWS}, got {window}")
    thresholds = tuple(int(value) for value in thresholds)
    if len(thresholds) != 6 or min(thresholds) < 0 or max(thresholds) > THRESHOLD_MAX:
        raise ValueError("six 12-bit thresholds are needed, in the order " + ", ".join(THRESHOLD_NAMES))
    return frame, thresholds


def line_buffer_taps(frame, fault=None, garbage_seed=1):
    """Emulate the line-buffer taps of every step line n = 0 .. H + 2 and the mirroring substitutions.

    Lines before the frame hold garbage (random values), the replay's live input is 0, and
    only rows 0 .. H - 1 are kept, which must then depend on the frame alone.
    """
    lines = frame.shape[0]
    rng = np.random.default_rng(garbage_seed)
    everything = np.ones(COLUMNS, dtype=bool)

    # Build the input history, garbage before the frame and zero in the replay
    def x_line(k):
        if k < 0:
            return rng.integers(0, SAMPLE_MAX + 1, COLUMNS)
        if k >= lines:
            return np.zeros(COLUMNS, dtype=np.int64)
        return frame[k]

    history = {k: x_line(k) for k in range(-4, lines + 3)}
    ll1_rows = {k: Plane(rng.integers(0, 1 << 14, COLUMNS), everything) for k in range(-5, -1)}
    vl_rows, dl_rows, dh_rows, v2l_rows, v2h_rows = {}, {}, {}, {}, {}

    for n in range(lines + 3):

        # Filter the live LL1 row r = n - 1
        newest, middle, oldest = history[n], history[n - 1], history[n - 2]
        if n == 1:
            oldest = newest
        if n == lines:
            newest = oldest
        vl = Plane(newest + 2 * middle + oldest, everything)
        ll1_rows[n - 1] = lowpass(vl, 1)
        vl_rows[n - 1] = vl

        # Filter the level-1 details of output row m = n - 3
        m = n - 3
        newest, middle, oldest = history[n - 2], history[n - 3], history[n - 4]
        if n == 3:
            oldest = newest
        if n == lines + 2:
            newest = oldest
        dl_rows[m] = Plane(newest + 2 * middle + oldest, everything)
        dh_rows[m] = Plane(2 * middle - newest - oldest, everything)

        # Filter level 2 vertically on LL1(n-1), LL1(n-3), LL1(n-5)
        newest, middle, oldest = ll1_rows[n - 1], ll1_rows[n - 3], ll1_rows[n - 5]
        if n == 3:
            oldest = newest
        if n == 4:
            oldest = middle
        if n == lines + 1:
            newest = oldest if fault == "mirror" else middle
        if n == lines + 2:
            newest = oldest
        v2l_rows[m] = combine(newest.values + 2 * middle.values + oldest.values, newest, middle, oldest)
        v2h_rows[m] = combine(2 * middle.values - newest.values - oldest.values, newest, middle, oldest)

    # Keep rows 0 .. H - 1
    def stack(rows):
        planes = [rows[k] for k in range(lines)]
        valid = np.logical_and.reduce([plane.valid for plane in planes])
        return Plane(np.stack([plane.values for plane in planes]), valid)

    return {
        "VL": stack(vl_rows),
        "LL1": stack(ll1_rows),
        "DL": stack(dl_rows),
        "DH": stack(dh_rows),
        "V2L": stack(v2l_rows),
        "V2H": stack(v2h_rows),
    }


def run_frame(frame, thresholds=(0,) * 6, bypass=False, window=8, signals=False,
              fault=None, garbage_seed=1):
    """Return the output frame (H x 960), and with signals=True also a dict of every signal.

    Every signal is a Plane of H rows by 1,024 columns, indexed by its own row: LL1 and VL by
    LL1 row r (filtered during step line r + 1), every other signal by output row m (filtered
    during step line m + 3). Plane.valid marks the columns whose windows lie inside the line.
    """
    frame, thresholds = check_arguments(frame, thresholds, window)
    if fault is not None and fault not in FAULTS:
        raise ValueError(f"unknown fault {fault}")
    out = {}

    # Filter vertically with the line-buffer taps
    taps = line_buffer_taps(frame, fault, garbage_seed)
    out.update(taps)

    # Filter level 1 horizontally
    out["LH1"] = highpass(taps["DL"], 1)
    out["HL1"] = lowpass(taps["DH"], 1)
    out["HH1"] = highpass(taps["DH"], 1)

    # Filter level 2 horizontally, dilated by two
    level2_step = 1 if fault == "dilation" else 2
    out["LL2"] = lowpass(taps["V2L"], 2)
    out["LH2"] = highpass(taps["V2L"], level2_step)
    out["HL2"] = lowpass(taps["V2H"], 2)
    out["HH2"] = highpass(taps["V2H"], 2)

    # Check the word widths
    for name, bits, signed in (("VL", 12, False), ("DL", 12, False), ("DH", 12, True),
                               ("LL1", 14, False), ("LH1", 14, True), ("HL1", 14, True),
                               ("HH1", 14, True), ("V2L", 16, False), ("V2H", 16, True),
                               ("LL2", 18, False), ("LH2", 18, True), ("HL2", 18, True),
                               ("HH2", 18, True)):
        check_width(name, out[name], bits, signed)

    # Compress every detail magnitude at scale 256
    level1_factor = 1 if fault == "compression" else 16
    details = {}
    for o, name in enumerate(ORIENTATIONS):
        details[1, o] = out[name + "1"]
        details[2, o] = out[name + "2"]
    q = {}
    for (level, o), plane in details.items():
        magnitude = np.abs(plane.values) * (level1_factor if level == 1 else 1)
        check_width(f"magnitude {ORIENTATIONS[o]}{level}", Plane(magnitude, plane.valid), 17, False)
        q[level, o] = Plane(compress(magnitude), plane.valid)
        check_width(f"q {ORIENTATIONS[o]}{level}", q[level, o], 20, False)

    # Sum the weighted window energies
    offsets, weights = window_weights(window)
    energy = {}
    for key, plane in q.items():
        taps_in_window = [plane.shifted(int(offset)) for offset in offsets]
        total = sum(int(weight) * tap.values for weight, tap in zip(weights, taps_in_window))
        energy[key] = combine(total, *taps_in_window)
        check_width(f"E {ORIENTATIONS[key[1]]}{key[0]}", energy[key], 25, False)

    # Score each orientation in the log domain
    log = {key: Plane(log_energy(plane.values), plane.valid) for key, plane in energy.items()}
    score_valid = np.logical_and.reduce([plane.valid for plane in energy.values()])
    scale_terms, orient_terms, scores, rest_logs = {}, {}, {}, {}
    for o in range(3):
        others = [energy[1, k].values for k in range(3) if k != o]
        rest = others[0] + others[1]
        rest_logs[o] = Plane(log_energy(rest), score_valid)
        check_width(f"L {ORIENTATIONS[o]} rest", rest_logs[o], 8, False)
        scale = log[1, o].values - log[2, o].values - SCALE_OFFSET
        orient = rest_logs[o].values - log[1, o].values - ORIENT_OFFSET
        score = np.clip((scale << SCORE_SHIFT) - (np.maximum(orient, 0) << SCORE_SHIFT), 0, 255)
        scale_terms[o] = Plane(np.where(score_valid, scale, 0), score_valid)
        orient_terms[o] = Plane(np.where(score_valid, orient, 0), score_valid)
        scores[o] = Plane(np.where(score_valid, score, 0), score_valid)
    for key, plane in log.items():
        check_width(f"L {ORIENTATIONS[key[1]]}{key[0]}", plane, 8, False)

    # Shrink every detail by its threshold times the score of its orientation
    shrunk = {}
    for (level, o), plane in details.items():
        threshold = thresholds[3 * (level - 1) + o]
        if fault == "shrink":
            amount = np.full_like(scores[o].values, threshold)
        else:
            amount = (threshold * scores[o].values) >> 8
        if level == 2:
            amount = 16 * amount
        magnitude = np.maximum(np.abs(plane.values) - amount, 0)
        shrunk[level, o] = combine(np.sign(plane.values) * magnitude, plane, scores[o])

    # Sum, round and clamp
    level2_sum = out["LL2"].values + sum(shrunk[2, o].values for o in range(3))
    level1_sum = sum(shrunk[1, o].values for o in range(3))
    total = combine(level2_sum + 16 * level1_sum, out["LL2"], *shrunk.values())
    check_width("S", total, 22, True)
    filtered = np.clip((total.values + 128) >> 8, 0, SAMPLE_MAX)

    # Crop to columns 32 .. 991
    if not total.valid[FIRST_OUT_COLUMN:LAST_OUT_COLUMN + 1].all():
        raise AssertionError("an output column needs a window that leaves columns 0 to 1023")
    if bypass:
        result = frame[:, FIRST_OUT_COLUMN:LAST_OUT_COLUMN + 1].copy()
    else:
        result = filtered[:, FIRST_OUT_COLUMN:LAST_OUT_COLUMN + 1]
    if not signals:
        return result

    out["q"] = q
    out["E"] = energy
    out["L"] = log
    out["L_rest"] = rest_logs
    out["A"] = scale_terms
    out["B"] = orient_terms
    out["score"] = scores
    out["shrunk"] = shrunk
    out["S"] = total
    out["y"] = Plane(filtered, total.valid)
    return result, out


def moire_samples(signals):
    """Mark the output samples (rows 0 .. H - 1, columns 32 .. 991) whose largest orientation score is at least 128."""
    largest = np.maximum.reduce([signals["score"][o].values for o in range(3)])
    counted = np.zeros(largest.shape, dtype=bool)
    columns = slice(FIRST_OUT_COLUMN, LAST_OUT_COLUMN + 1)
    counted[:, columns] = largest[:, columns] >= MOIRE_SCORE
    return counted


def moire_count(frame, thresholds=(0,) * 6, bypass=False, window=8, signals=None):
    """Return MOIRE_COUNT after the frame's vout_eof pair, modulo 2^22; a bypass frame counts 0.

    The scores do not depend on the thresholds. Give signals from run_frame(..., signals=True) to
    count without filtering the frame again.
    """
    if bypass:
        return 0
    if signals is None:
        _, signals = run_frame(frame, thresholds, window=window, signals=True)
    return int(moire_samples(signals).sum()) % (1 << MOIRE_COUNT_BITS)


def mirrored_reference(frame):
    """Compute every subband directly on the vertically mirrored image, as a cross-check."""
    frame = np.asarray(frame, dtype=np.int64)
    padded = np.pad(frame, ((3, 3), (0, 0)), mode="reflect")
    low = np.array([1, 2, 1])
    high = np.array([-1, 2, -1])
    low2 = np.array([1, 0, 2, 0, 1])
    high2 = np.array([-1, 0, 2, 0, -1])

    # Correlate rows then columns, keeping the same rows and 1,024 columns
    def filter2(image, vertical, horizontal):
        reach_v, reach_h = len(vertical) // 2, len(horizontal) // 2
        rows = image.shape[0] - 2 * reach_v
        column_pass = sum(int(k) * image[i:i + rows] for i, k in enumerate(vertical))
        result = np.zeros_like(column_pass)
        for i, k in enumerate(horizontal):
            lo, hi = max(0, reach_h - i), min(COLUMNS, COLUMNS + reach_h - i)
            result[:, lo:hi] += int(k) * column_pass[:, lo + i - reach_h:hi + i - reach_h]
        valid = np.zeros(COLUMNS, dtype=bool)
        valid[reach_h:COLUMNS - reach_h] = True
        return result, valid

    ll1, ll1_valid = filter2(padded, low, low)
    subbands = {"LL1": (ll1[2:-2], ll1_valid)}
    for name, vertical, horizontal in (("LH1", low, high), ("HL1", high, low), ("HH1", high, high)):
        values, valid = filter2(padded[2:-2], vertical, horizontal)
        subbands[name] = (values, valid)
    for name, vertical, horizontal in (("LL2", low2, low2), ("LH2", low2, high2),
                                       ("HL2", high2, low2), ("HH2", high2, high2)):
        values, valid = filter2(ll1, vertical, horizontal)
        subbands[name] = (values, valid & np.roll(ll1_valid, 2) & np.roll(ll1_valid, -2))
    return subbands


def read_hex(path, pairs_per_line):
    """Read a pair file (one 20-bit pair a line, '//' comments) into rows of columns."""
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("//")[0].strip()
            if not text:
                continue
            try:
                word = int(text, 16)
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex pair: {text!r}") from None
            if word >> 20:
                raise ValueError(f"{path}:{number}: pair wider than 20 bits")
            words.append(word)
    if not words or len(words) % pairs_per_line:
        raise ValueError(f"{path}: {len(words)} pairs is not a whole number of {pairs_per_line}-pair lines")
    words = np.array(words, dtype=np.int64).reshape(-1, pairs_per_line)
    samples = np.empty((words.shape[0], 2 * pairs_per_line), dtype=np.int64)
    samples[:, 0::2] = words & 0x3FF
    samples[:, 1::2] = words >> 10
    return samples


def write_hex(path, samples, header):
    """Write rows of columns as one 20-bit pair a line, lane 0 in bits 9:0."""
    samples = np.asarray(samples, dtype=np.int64)
    words = (samples[:, 1::2] << 10) | samples[:, 0::2]
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for word in words.reshape(-1):
            handle.write(f"{word:05x}\n")


def main(arguments):
    import argparse
    import os

    # Hand --check to the checks
    if arguments and arguments[0] == "--check":
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from check_model import main as check_main
        return check_main(arguments[1:])

    parser = argparse.ArgumentParser(description="Filter a frame file with the reference model."
                                     " Use --check to run the model checks.")
    parser.add_argument("--input", required=True, help="input frame, 512 pairs a line")
    parser.add_argument("--output", required=True, help="output frame, 480 pairs a row")
    parser.add_argument("--thresholds", type=int, nargs=6, default=[0] * 6, metavar="T",
                        help="T_LH1 T_HL1 T_HH1 T_LH2 T_HL2 T_HH2")
    parser.add_argument("--window", type=int, default=8, help="CLS_WINDOW")
    parser.add_argument("--bypass", action="store_true")
    options = parser.parse_args(arguments)

    frame = read_hex(options.input, PAIRS)
    result, signals = run_frame(frame, options.thresholds, options.bypass, options.window, signals=True)
    settings = ", ".join(f"{name} {value}" for name, value in zip(THRESHOLD_NAMES, options.thresholds))
    write_hex(options.output, result, [f"Generated by model/dmr_model.py from {os.path.basename(options.input)}.",
                                       f"Thresholds {settings}, CLS_WINDOW {options.window},"
                                       f" BYPASS {int(options.bypass)}."])
    print(f"wrote {options.output}: {result.shape[0]} rows")
    count = moire_count(frame, options.thresholds, options.bypass, options.window, signals)
    print(f"MOIRE_COUNT {count} of {result.size} output samples")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
