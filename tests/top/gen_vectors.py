#!/usr/bin/env python3
"""Fit records and expected result records for the top unit test"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.classifier import DEFAULT_THRESHOLDS, classify, record  # noqa: E402

LANES = 4

# Thresholds programmed for the second phase (register values)
PROGRAMMED = {"slope_fast": 0x0010, "slope_slow": 0x0400, "amp_min": 0x8000, "min_count": 0x10}


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def near(rng, value):
    """Pick a 16-bit signed value at or next to a threshold, or anywhere."""
    choice = rng.randrange(6)
    if choice == 0:
        return rng.randrange(-32768, 32768)
    if choice == 1:
        return rng.choice((-32768, 32767, 0, -1))
    return max(-32768, min(32767, signed16(value & 0xFFFF) + rng.randrange(-2, 3)))


def make_fit(rng, thresholds):
    intercept = near(rng, thresholds["amp_min"]) if rng.randrange(2) else rng.randrange(0, 32768)
    slope = near(rng, rng.choice((thresholds["slope_fast"], thresholds["slope_slow"])))
    count = rng.choice((thresholds["min_count"] & 0x1F, (thresholds["min_count"] - 1) & 0x1F, 16, 16,
                        rng.randrange(32)))
    quality = rng.randrange(1 << 13)
    contact = rng.randrange(1 << 10)
    return ((quality << 47) | (count << 42) | ((slope & 0xFFFF) << 26) | ((intercept & 0xFFFF) << 10)
            | contact)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--fits", type=int, default=600, help="records per lane in each phase")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.directory, exist_ok=True)

    phases = (DEFAULT_THRESHOLDS, PROGRAMMED)
    for lane in range(LANES):
        fits = []
        records = []
        for thresholds in phases:
            for _ in range(args.fits):
                fit = make_fit(rng, thresholds)
                fits.append(fit)
                records.append(record(fit, lane, classify(fit, thresholds)))
        with open(os.path.join(args.directory, f"fits_lane{lane}.hex"), "w") as file:
            file.writelines(f"{fit:015x}\n" for fit in fits)
        with open(os.path.join(args.directory, f"expected_lane{lane}.hex"), "w") as file:
            file.writelines(f"{value:016x}\n" for value in records)

    with open(os.path.join(args.directory, "thresholds.hex"), "w") as file:
        for name in ("slope_fast", "slope_slow", "amp_min", "min_count"):
            file.write(f"{PROGRAMMED[name]:08x}\n")
    print(f"wrote {LANES} lanes of {2 * args.fits} fit records to {args.directory}")


if __name__ == "__main__":
    main()
