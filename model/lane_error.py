#!/usr/bin/env python3
"""Fit lane error bound"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lane  # noqa: E402

INTERCEPT_BOUND = 2
SLOPE_BOUND = 1.5
QUALITY_BOUND = 1 / 128

CURRENT = 512
AMPLITUDES = (("dim", 4), ("bright", 65000))
RATES = (0.0, 0.0625, 0.25, 1.0, 2.0)
FITS_PER_CASE = 200


class ShortSumsLane(lane.Lane):
    @staticmethod
    def update(state, d, y, var):
        # Keep the top 8 bits of the S and h mantissas
        state = lane.Lane.update(state, d, y, var)
        h_negative, (h_mantissa, h_exponent) = state["h"]
        state["s"] = (state["s"][0] & 0xFF00, state["s"][1])
        state["h"] = (h_negative, (h_mantissa & 0xFF00, h_exponent))
        return state


def encode_variance(variance):
    exponent = min(31, max(0, 1 - math.floor(math.log2(variance))))
    mantissa = math.floor((variance / 2.0 ** (1 - exponent) - 1) * 256)
    return exponent << 8 | min(255, max(0, mantissa))


def decode_variance(var):
    return (1 + (var & 255) / 256) * 2.0 ** (1 - (var >> 8))


def signed16(value):
    return value - (1 << 16) if value >> 15 else value


def slot_fields(index, d, counts):
    if counts <= 0:
        return index, d, round(math.log2(1 / CURRENT) * 1024), 0x0FF, 1
    logval = round(math.log2(counts / CURRENT) * 1024)
    var = encode_variance((1 / math.log(2)) ** 2 / counts)
    return index, d, logval, var, 0


def make_fit(rng, amplitude, rate):
    raster = int(rng.integers(0, 256))
    samples = []
    for index in range(16):
        d = index * 256 + raster
        t = d / 256
        counts = int(rng.poisson(amplitude * 2.0 ** (-rate * t)))
        samples.append(slot_fields(index, d, counts))
    return samples


def make_repeated_fit(rng, amplitude, rate):
    # Clamp index 0 and send the first weighted sample's time 2 to 8 times, the copies equal or drawn anew
    samples = make_fit(rng, amplitude, rate)
    samples[0] = slot_fields(0, samples[0][1], 0)
    copies = int(rng.integers(2, 9))
    equal = rng.random() < 0.5
    for position, (index, d, _, _, noweight) in enumerate(samples):
        if not noweight:
            expected = amplitude * 2.0 ** (-rate * d / 256)
            extra = [samples[position] if equal else slot_fields(index, d, int(rng.poisson(expected)))
                     for _ in range(copies - 1)]
            samples[position + 1:position + 1] = extra
            break
    return samples


def make_shuffled_fit(rng, amplitude, rate):
    # Clamp index 0 and send indices 1 to 14 in random order
    samples = make_fit(rng, amplitude, rate)
    middle = [samples[index] for index in rng.permutation(np.arange(1, 15))]
    return [slot_fields(0, samples[0][1], 0)] + middle + [samples[15]]


def weighted_counts(rng, amplitude, rate, d):
    # Draw at least one count, so that the sample is weighted
    return max(1, int(rng.poisson(amplitude * 2.0 ** (-rate * d / 256))))


def make_close_fit(rng, amplitude, rate, weighted_start, shuffled):
    # Place the first two weighted samples 1 to 16 raster steps apart: a weighted index 0 late in frame 0 and
    # index 1 early in frame 1, or a pair at the first weighted index to arrive after a clamped index 0
    samples = make_fit(rng, amplitude, rate)
    gap = int(rng.integers(1, 17))
    middle = samples[1:15]
    if shuffled:
        middle = [middle[position] for position in rng.permutation(len(middle))]

    if weighted_start:
        late = int(rng.integers(1, gap + 1))
        samples[0] = slot_fields(0, 256 - late, weighted_counts(rng, amplitude, rate, 256 - late))
        partner = slot_fields(1, 256 + gap - late, weighted_counts(rng, amplitude, rate, 256 + gap - late))

        # A second index 0 would restart the fit, so index 1 is the partner and follows index 0
        middle = [sample for sample in middle if sample[0] != 1]
        return [samples[0], partner] + middle + [samples[15]]

    position = next((number for number, sample in enumerate(middle) if not sample[4]), 0)
    index, d, _, _, _ = middle[position]
    other = d + gap if (d & 255) + gap < 256 else d - gap
    pair = [slot_fields(index, d, weighted_counts(rng, amplitude, rate, d)),
            slot_fields(index, other, weighted_counts(rng, amplitude, rate, other))]
    if shuffled and rng.random() < 0.5 or not shuffled and other < d:
        pair.reverse()
    middle[position:position + 1] = pair
    return [slot_fields(0, samples[0][1], 0)] + middle + [samples[15]]


def reference(samples):
    rows = [(d / 256, logval / 1024, 1 / decode_variance(var))
            for _, d, logval, var, noweight in samples if not noweight]
    t = np.array([row[0] for row in rows])
    y = np.array([row[1] for row in rows])
    w = np.array([row[2] for row in rows])
    x = np.stack([np.ones_like(t), t], axis=1)
    information = x.T @ (w[:, None] * x)
    coefficients = np.linalg.solve(information, x.T @ (w * y))
    covariance = np.linalg.inv(information)
    return coefficients[0], coefficients[1], covariance[1, 1], len(rows)


def run_fit(model, samples):
    record = None
    for index, d, logval, var, noweight in samples:
        record = model.step(7, index, d, logval & 0xFFFF, var, noweight)
    intercept = signed16((record >> 10) & 0xFFFF) / 1024
    slope = signed16((record >> 26) & 0xFFFF) / 2048
    quality = decode_variance((record >> 47) & 0x1FFF)
    count = (record >> 42) & 31
    return intercept, slope, quality, count


def measure(model, rng, make, amplitude, rate):
    errors = [0.0, 0.0, 0.0]
    fits = 0
    skipped = 0
    failed = False
    for _ in range(FITS_PER_CASE):
        samples = make(rng, amplitude, rate)
        intercept, slope, quality, count = run_fit(model, samples)
        weighted = sum(1 for sample in samples if not sample[4])
        if count != weighted:
            print(f"count {count} for {weighted} weighted samples")
            failed = True

        # Leave out fits on fewer than three weighted times. With two, the slope variance can pass the top of the
        # quality format, and two times a few raster steps apart can give a slope beyond the record's range.
        times = len({sample[1] for sample in samples if not sample[4]})
        if times < 3:
            skipped += 1
            continue
        ref_intercept, ref_slope, ref_quality, _ = reference(samples)
        errors[0] = max(errors[0], abs(intercept - ref_intercept) * 1024)
        errors[1] = max(errors[1], abs(slope - ref_slope) * 2048)
        errors[2] = max(errors[2], abs(quality / ref_quality - 1))
        fits += 1
    return errors, fits, skipped, failed


def verdict(worst, title):
    print(f"{title}: worst intercept error {worst[0]:.3f} LSB (bound {INTERCEPT_BOUND})")
    print(f"{title}: worst slope error {worst[1]:.3f} LSB (bound {SLOPE_BOUND})")
    print(f"{title}: worst quality error {worst[2]:.5f} relative (bound {QUALITY_BOUND:.5f})")
    return worst[0] > INTERCEPT_BOUND or worst[1] > SLOPE_BOUND or worst[2] > QUALITY_BOUND


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--short-sums", action="store_true",
                        help="keep 8 mantissa bits of S and h, to show that the check fails")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    model = ShortSumsLane() if args.short_sums else lane.Lane()
    failed = False

    # Fits one a frame in time order
    rng = np.random.default_rng(args.seed)
    worst = [0.0, 0.0, 0.0]
    print("signal  counts  rate   fits  skipped  intercept  slope  quality")
    for name, amplitude in AMPLITUDES:
        for rate in RATES:
            errors, fits, skipped, count_failed = measure(model, rng, make_fit, amplitude, rate)
            failed |= count_failed
            print(f"{name:7s} {amplitude:6d}  {rate:6.4f} {fits:4d}  {skipped:7d}"
                  f"  {errors[0]:9.3f}  {errors[1]:5.3f}  {errors[2]:7.5f}")
            worst = [max(w, e) for w, e in zip(worst, errors)]
    failed |= verdict(worst, "time order")

    # Clamped index 0, then a repeated first weighted time or a shuffled order, from a generator of their own
    rng = np.random.default_rng(args.seed + 1000)
    worst = [0.0, 0.0, 0.0]
    print()
    print("arrival   signal  counts  rate   fits  skipped  intercept  slope  quality")
    for arrival, make in (("repeated", make_repeated_fit), ("shuffled", make_shuffled_fit)):
        for name, amplitude in AMPLITUDES:
            for rate in RATES:
                errors, fits, skipped, count_failed = measure(model, rng, make, amplitude, rate)
                failed |= count_failed
                print(f"{arrival:9s} {name:7s} {amplitude:6d}  {rate:6.4f} {fits:4d}  {skipped:7d}"
                      f"  {errors[0]:9.3f}  {errors[1]:5.3f}  {errors[2]:7.5f}")
                worst = [max(w, e) for w, e in zip(worst, errors)]
    failed |= verdict(worst, "repeated and shuffled")

    # First two weighted samples 1 to 16 raster steps apart, from a generator of their own
    rng = np.random.default_rng(args.seed + 2000)
    worst = [0.0, 0.0, 0.0]
    print()
    print("start     arrival   signal  counts  rate   fits  skipped  intercept  slope  quality")
    for start, weighted_start in (("clamped", False), ("weighted", True)):
        for arrival, shuffled in (("time", False), ("shuffled", True)):
            def make(rng, amplitude, rate):
                return make_close_fit(rng, amplitude, rate, weighted_start, shuffled)

            for name, amplitude in AMPLITUDES:
                for rate in RATES:
                    errors, fits, skipped, count_failed = measure(model, rng, make, amplitude, rate)
                    failed |= count_failed
                    print(f"{start:9s} {arrival:9s} {name:7s} {amplitude:6d}  {rate:6.4f} {fits:4d}  {skipped:7d}"
                          f"  {errors[0]:9.3f}  {errors[1]:5.3f}  {errors[2]:7.5f}")
                    worst = [max(w, e) for w, e in zip(worst, errors)]
    failed |= verdict(worst, "close first samples")

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
