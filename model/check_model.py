#!/usr/bin/env python3
# Reference model checks

import argparse
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, HERE)
sys.path.insert(0, CASES)

import dmr_model as model  # noqa: E402
import gen_images as images  # noqa: E402

# Classifier acceptance bounds, as stated in the specification
BEAT_SCORE_MIN = 192
OTHER_SCORE_P95_MAX = 48

# Shrinkage bounds with threshold set t1
BEAT_CHANGE_MIN = 32
BEAT_RESIDUAL_MAX = 0.25
OTHER_ERROR_MEAN_MAX = 4
OTHER_ERROR_MAX = {4: 64, 8: 32, 12: 32, 16: 32}

CHECK_SET = "t1"

# Shares of a region's samples that MOIRE_COUNT takes in, implied by the score bounds above
# A beat's mean of at least 192 with no score above 255 puts at least (192 - 127) / 128 of its samples
# at 128 or more; a 95th percentile of at most 48 in each of three orientations leaves at most 15%.
BEAT_COUNTED_MIN = (BEAT_SCORE_MIN - 127) / 128
OTHER_COUNTED_MAX = 3 * 0.05

# A frame of this many lines at the highest score wraps the 22-bit count
WRAP_LINES = 4370


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


def crop(frame):
    return frame[:, model.FIRST_OUT_COLUMN:model.LAST_OUT_COLUMN + 1]


def region_view(plane_values, region):
    return plane_values[region.rows, region.columns]


def output_view(output, region):
    first = model.FIRST_OUT_COLUMN
    return output[region.rows, region.columns.start - first:region.columns.stop - first]


def random_frames():
    rng = np.random.default_rng(7)
    for lines in (8, 9, 13, 16):
        yield f"random {lines} lines", rng.integers(0, model.SAMPLE_MAX + 1, (lines, model.COLUMNS))
    yield "random full scale", rng.choice([0, model.SAMPLE_MAX], (10, model.COLUMNS))


def all_frames(cases):
    yield from random_frames()
    for name, frame, _ in cases:
        yield name, frame


def check_transparency(cases, fault):
    """Zero thresholds and bypass give input columns 32 .. 991 exactly."""
    count = 0
    for name, frame in all_frames(cases):
        for window in model.WINDOWS:
            result = model.run_frame(frame, (0,) * 6, window=window, fault=fault)
            wrong = np.argwhere(result != crop(frame))
            require(wrong.size == 0, f"{name}, CLS_WINDOW {window}: {len(wrong)} samples differ,"
                    f" first at row {wrong[0][0] if wrong.size else 0} column"
                    f" {wrong[0][1] + model.FIRST_OUT_COLUMN if wrong.size else 0}")
            bypassed = model.run_frame(frame, images.THRESHOLD_SETS["t2"], bypass=True, window=window, fault=fault)
            require((bypassed == crop(frame)).all(), f"{name}, CLS_WINDOW {window}: bypass output differs")
            count += 1
        print(f"  {name}: output equals input at every CLS_WINDOW, and in bypass")
    return f"{count} frames and windows transparent"


def check_identities(cases, fault):
    """Scale identities on every sample, mirroring equal to the mirrored image, no garbage in rows 0 .. H-1."""
    samples = 0
    for name, frame in all_frames(cases):
        _, signals = model.run_frame(frame, window=8, signals=True, fault=fault)

        # Check the level-2 identity
        total = signals["LL2"].values + signals["LH2"].values + signals["HL2"].values + signals["HH2"].values
        valid = signals["LL2"].valid & signals["HH2"].valid & signals["LH2"].valid & signals["HL2"].valid
        wrong = (total != 16 * signals["LL1"].values)[:, valid]
        require(not wrong.any(), f"{name}: LL2 + LH2 + HL2 + HH2 differs from 16 LL1 on {wrong.sum()} samples")

        # Check the level-1 identity
        total = 16 * (signals["LL1"].values + signals["LH1"].values + signals["HL1"].values + signals["HH1"].values)
        valid = signals["LL1"].valid & signals["LH1"].valid
        wrong = (total != 256 * frame)[:, valid]
        require(not wrong.any(), f"{name}: 16 (LL1 + LH1 + HL1 + HH1) differs from 256 x on {wrong.sum()} samples")
        samples += int(valid.sum()) * frame.shape[0]

        # Compare the line-buffer taps with a direct filter of the mirrored image
        reference = model.mirrored_reference(frame)
        for subband, (values, reference_valid) in reference.items():
            plane = signals[subband]
            require((plane.valid == reference_valid).all(), f"{name}: {subband} defined on other columns")
            differ = np.argwhere(values[:, reference_valid] != plane.values[:, reference_valid])
            require(differ.size == 0, f"{name}: {subband} differs from the mirrored image on"
                    f" {len(differ)} samples, rows {sorted(set(differ[:, 0].tolist()))}")

        # Check that the lines before the frame do not reach rows 0 .. H-1
        _, other = model.run_frame(frame, window=8, signals=True, fault=fault, garbage_seed=99)
        for key in ("LL1", "V2L", "V2H", "S"):
            require((other[key].values == signals[key].values).all(), f"{name}: {key} depends on the taps before the frame")
        print(f"  {name}: identities hold, taps match the mirrored image, no garbage reaches the output")
    return f"identities hold on {samples} samples"


def score_statistics(signals, region):
    statistics = []
    for o in range(3):
        scores = region_view(signals["score"][o].values, region)
        statistics.append((scores.mean(), np.percentile(scores, 95), scores.max()))
    return statistics


def check_classifier(cases, fault):
    """Separate the beat from texture and edge, per orientation."""
    worst_beat, worst_other = 255, 0
    for window in model.WINDOWS:
        window_beat, window_other = 255, 0
        print(f"  CLS_WINDOW {window}: score mean / 95th percentile / maximum per orientation")
        for name, frame, regions in cases:
            if not regions:
                continue
            _, signals = model.run_frame(frame, window=window, signals=True, fault=fault)
            for region in regions:
                statistics = score_statistics(signals, region)
                text = "  ".join(f"{model.ORIENTATIONS[o]} {mean:5.1f} / {p95:3.0f} / {high:3d}"
                                 for o, (mean, p95, high) in enumerate(statistics))
                print(f"    {name:8s} {region.name:28s} {text}")
                if region.kind == "moire":
                    mean = statistics[region.orientation][0]
                    window_beat = min(window_beat, mean)
                    require(mean >= BEAT_SCORE_MIN, f"CLS_WINDOW {window}, {region.name}: mean"
                            f" {model.ORIENTATIONS[region.orientation]} score {mean:.1f} is below {BEAT_SCORE_MIN}")
                else:
                    p95 = max(p95 for _, p95, _ in statistics)
                    window_other = max(window_other, p95)
                    require(p95 <= OTHER_SCORE_P95_MAX, f"CLS_WINDOW {window}, {region.name}: 95th"
                            f" percentile score {p95:.0f} is above {OTHER_SCORE_P95_MAX}")
        print(f"  CLS_WINDOW {window}: lowest beat mean score {window_beat:.1f},"
              f" highest texture or edge 95th percentile {window_other:.0f}")
        worst_beat, worst_other = min(worst_beat, window_beat), max(worst_other, window_other)
    return (f"lowest beat mean score {worst_beat:.1f} (bound {BEAT_SCORE_MIN}), highest texture or edge"
            f" 95th percentile {worst_other:.0f} (bound {OTHER_SCORE_P95_MAX})")


def check_shrinkage(cases, fault):
    """Threshold set t1 removes most of the beat and keeps texture and edge."""
    thresholds = images.THRESHOLD_SETS[CHECK_SET]
    background = crop(np.rint(images.moire_background()).astype(np.int64))
    lowest_change, worst_error = 1e9, {}
    for window in model.WINDOWS:
        window_change, window_residual, window_mean_error = 1e9, 0.0, 0.0
        print(f"  CLS_WINDOW {window}, thresholds {CHECK_SET}: mean and maximum change per region, in codes")
        for name, frame, regions in cases:
            if not regions:
                continue
            result = model.run_frame(frame, thresholds, window=window, fault=fault)
            change = np.abs(result - crop(frame))
            for region in regions:
                region_change = output_view(change, region)
                text = f"mean {region_change.mean():6.1f}  max {region_change.max():4d}"
                if region.kind == "moire":
                    beat_in = np.abs(output_view(crop(frame) - background, region)).mean()
                    beat_out = np.abs(output_view(result - background, region)).mean()
                    residual = beat_out / beat_in
                    print(f"    {name:8s} {region.name:28s} {text}  beat {beat_in:5.1f} -> {beat_out:5.1f}")
                    window_change = min(window_change, region_change.mean())
                    window_residual = max(window_residual, residual)
                    require(region_change.mean() >= BEAT_CHANGE_MIN, f"CLS_WINDOW {window}, {region.name}:"
                            f" mean change {region_change.mean():.1f} is below {BEAT_CHANGE_MIN}")
                    require(residual <= BEAT_RESIDUAL_MAX, f"CLS_WINDOW {window}, {region.name}:"
                            f" residual beat {residual:.2f} of the input is above {BEAT_RESIDUAL_MAX}")
                else:
                    print(f"    {name:8s} {region.name:28s} {text}")
                    worst_error[window] = max(worst_error.get(window, 0), int(region_change.max()))
                    window_mean_error = max(window_mean_error, region_change.mean())
                    require(region_change.mean() <= OTHER_ERROR_MEAN_MAX, f"CLS_WINDOW {window}, {region.name}:"
                            f" mean error {region_change.mean():.1f} is above {OTHER_ERROR_MEAN_MAX}")
                    require(region_change.max() <= OTHER_ERROR_MAX[window], f"CLS_WINDOW {window},"
                            f" {region.name}: error {region_change.max()} is above {OTHER_ERROR_MAX[window]}")
        print(f"  CLS_WINDOW {window}: lowest beat change {window_change:.1f}, largest residual beat"
              f" {window_residual:.2f}, texture and edge mean error at most {window_mean_error:.1f},"
              f" largest error {worst_error[window]}")
        lowest_change = min(lowest_change, window_change)
    errors = ", ".join(f"{worst_error[w]} at CLS_WINDOW {w}" for w in model.WINDOWS)
    return f"lowest beat change {lowest_change:.1f} codes, largest texture or edge error {errors}"


def check_case_files(cases, fault):
    """The committed hex files match the generator and the model."""
    count = 0
    for name, frame, _ in cases:
        path = os.path.join(CASES, f"{name}_in.hex")
        require(os.path.exists(path), f"{path} is missing; run make model-cases")
        stored = model.read_hex(path, model.PAIRS)
        require(stored.shape == frame.shape and (stored == frame).all(), f"{path} differs from the generator")
        for file_name, set_name, window in images.output_files(name):
            path = os.path.join(CASES, file_name)
            require(os.path.exists(path), f"{path} is missing; run make model-cases")
            expected = model.read_hex(path, model.OUT_COLUMNS // 2)
            result = model.run_frame(frame, images.THRESHOLD_SETS[set_name], window=window or 8, fault=fault)
            require(expected.shape == result.shape, f"{path} has {expected.shape[0]} rows, expected {result.shape[0]}")
            wrong = np.argwhere(expected != result)
            require(wrong.size == 0, f"{path}: {len(wrong)} samples differ from the model")
            count += 1
        print(f"  {name}: input and {len(images.output_files(name))} expected outputs match")
    return f"{count} expected output files match"


def check_moire_count(cases, fault):
    """MOIRE_COUNT agrees with the score bounds, counts 0 in bypass and wraps at 2^22."""
    lowest_beat, highest_other = 1.0, 0.0
    for window in model.WINDOWS:
        counts = []
        for name, frame, regions in [(name, frame, []) for name, frame in random_frames()] + list(cases):
            _, signals = model.run_frame(frame, window=window, signals=True, fault=fault)
            counted = model.moire_samples(signals)
            count = model.moire_count(frame, window=window, signals=signals)
            samples = frame.shape[0] * model.OUT_COLUMNS
            require(0 <= count <= samples, f"{name}, CLS_WINDOW {window}: count {count} outside 0 to {samples}")
            require(model.moire_count(frame, bypass=True, window=window) == 0,
                    f"{name}, CLS_WINDOW {window}: bypass counts moire samples")
            counts.append(f"{name} {count}")
            for region in regions:
                share = region_view(counted, region).mean()
                if region.kind == "moire":
                    lowest_beat = min(lowest_beat, share)
                    require(share >= BEAT_COUNTED_MIN, f"CLS_WINDOW {window}, {region.name}: {share:.2f} of the"
                            f" samples counted, below {BEAT_COUNTED_MIN:.2f}")
                else:
                    highest_other = max(highest_other, share)
                    require(share <= OTHER_COUNTED_MAX, f"CLS_WINDOW {window}, {region.name}: {share:.2f} of the"
                            f" samples counted, above {OTHER_COUNTED_MAX:.2f}")
        print(f"  CLS_WINDOW {window}: " + ", ".join(counts))

    # Wrap the count with a frame of scores at 255
    score = np.full((WRAP_LINES, model.COLUMNS), 255, dtype=np.int16)
    signals = {"score": [model.Plane(score, np.ones(model.COLUMNS, dtype=bool))] * 3}
    wrapped = model.moire_count(None, signals=signals)
    expected = WRAP_LINES * model.OUT_COLUMNS - (1 << model.MOIRE_COUNT_BITS)
    require(wrapped == expected, f"{WRAP_LINES} lines at score 255 count {wrapped}, expected {expected}")
    print(f"  {WRAP_LINES} lines at score 255: count {wrapped} after the wrap at 2^{model.MOIRE_COUNT_BITS}")
    return (f"lowest beat share counted {lowest_beat:.2f} (bound {BEAT_COUNTED_MIN:.2f}), highest texture or edge"
            f" share {highest_other:.2f} (bound {OTHER_COUNTED_MAX:.2f})")


CHECKS = (
    ("transparency", check_transparency),
    ("identities and mirroring", check_identities),
    ("classifier separation", check_classifier),
    ("shrinkage", check_shrinkage),
    ("test case files", check_case_files),
    ("moire count", check_moire_count),
)


def corrupt_texture(cases):
    """Add a small Nyquist pattern to the texture image, which a correct classifier must flag."""
    corrupted = []
    for name, frame, regions in cases:
        if name == "texture":
            frame = np.clip(frame + 24 * (-1) ** np.arange(model.COLUMNS), 0, model.SAMPLE_MAX)
        corrupted.append((name, frame, regions))
    return corrupted


def main(arguments):
    parser = argparse.ArgumentParser(description="Run the reference model checks.")
    parser.add_argument("--check", action="store_true", help="accepted for python3 model/dmr_model.py --check")
    parser.add_argument("--fault", choices=model.FAULTS, help="run the checks on a deliberately wrong model: "
                        + "; ".join(f"{name}, {text}" for name, text in model.FAULTS.items()))
    parser.add_argument("--corrupt", action="store_true", help="run the checks on a corrupted texture image")
    parser.add_argument("--only", help="run only the checks whose names contain this word")
    options = parser.parse_args(arguments)

    cases = images.cases()
    if options.corrupt:
        print("Corrupted input: texture image with a Nyquist pattern of 24 codes added")
        cases = corrupt_texture(cases)
    if options.fault:
        print(f"Injected fault: {options.fault} ({model.FAULTS[options.fault]})")
    passed, failed = 0, 0
    for number, (title, check) in enumerate(CHECKS, 1):
        if options.only and options.only not in title:
            continue
        print(f"Check {number}: {title}")
        start = time.time()
        try:
            summary = check(cases, options.fault)
        except (Failure, AssertionError, ValueError) as error:
            print(f"FAIL check {number} ({title}): {error}")
            failed += 1
            continue
        print(f"PASS check {number} ({title}): {summary} [{time.time() - start:.1f} s]")
        passed += 1
    if passed + failed == 0:
        print("no check selected")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
