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


class FixedExponentLane(lane.Lane):
    def pack_covariance(self, products, exponent):
        target = lane.PRIOR_P_EXPONENT - lane.P_BIAS
        shift = target - exponent
        if shift >= 0:
            mantissas = [product >> shift for product in products]
        else:
            mantissas = [min(product << -shift, 0xFFFF) for product in products]
        return [min(value, 0xFFFF) for value in mantissas], target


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

        # Leave out fits that a line through the data cannot determine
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
    parser.add_argument("--fixed-p-exponent", action="store_true",
                        help="store P in plain fixed point, to show that the check fails")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    model = FixedExponentLane() if args.fixed_p_exponent else lane.Lane()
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

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
