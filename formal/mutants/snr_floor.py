#!/usr/bin/env python3
# =============================================================================
# snr_floor.py : lowest SNR level of any record
# =============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.snr import LG_TABLE, lg, snr_level  # noqa: E402

SAMPLE_MAX = 4095
DWELL_MIN = 4
DWELL_MAX = 64
LIMIT_OFFSET = 256


# -----------------------------------------------------------------------------
# Logarithm over arrays
# -----------------------------------------------------------------------------

def lg_array(values, table):
    """lg of positive integers below 2^52, as model.snr.lg computes it."""
    exponent = np.frexp(values.astype(np.float64))[1].astype(np.int64) - 1
    mantissa = ((values << 6) >> exponent) - 64
    return 64 * exponent + table[mantissa]


# -----------------------------------------------------------------------------
# Floor of L over all sample sequences
# -----------------------------------------------------------------------------

# For a fixed count n and sum S, L falls as V = n*Q - S^2 grows, because lg
# never decreases. Q is largest when as many samples as possible are full
# scale, one holds the remainder and the rest are 0, so that sequence gives
# the lowest L of every (n, S).
def level_floor(dwell, table):
    sums = np.arange(1, dwell * SAMPLE_MAX + 1, dtype=np.int64)
    full, rest = np.divmod(sums, SAMPLE_MAX)
    squares = full * SAMPLE_MAX * SAMPLE_MAX + rest * rest
    variance = dwell * squares - sums * sums
    usable = variance > 0
    sums, variance = sums[usable], variance[usable]
    level = 2 * lg_array(sums, table) + lg(dwell) - lg_array(variance, table)
    index = int(np.argmin(level))
    return int(level[index]), int(sums[index]), int(variance[index])


def lowest_short_code(level_min):
    """Smallest Tcode whose limit lg(Tcode) - 256 lies above level_min."""
    for code in range(1, 4096):
        if lg(code) - LIMIT_OFFSET > level_min:
            return code
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--codes", default="2-7",
                        help="Tcode range that the mutant changes (first-last)")
    args = parser.parse_args()
    first_code, last_code = (int(part) for part in args.codes.split("-"))

    table = np.array(LG_TABLE, dtype=np.int64)

    # lg over arrays against the model, every mantissa and octave
    probe = np.array([m << e for e in range(0, 30) for m in range(64, 128)]
                     + list(range(1, 5000)), dtype=np.int64)
    expected = np.array([lg(int(v)) for v in probe], dtype=np.int64)
    if not np.array_equal(lg_array(probe, table), expected):
        print("FAIL lg over arrays differs from model.snr.lg")
        return 1

    # single spike of every height, at every dwell, through the model itself
    for dwell in (DWELL_MIN, DWELL_MAX):
        for height in (1, 2, 3, 100, SAMPLE_MAX):
            level = snr_level(height, dwell, dwell, (dwell - 1) * height * height)
            floor = level_floor(dwell, table)[0]
            if level < floor:
                print(f"FAIL spike of {height} at D={dwell} gives L={level} below the floor {floor}")
                return 1

    level_min = None
    for dwell in range(DWELL_MIN, DWELL_MAX + 1):
        level, total, variance = level_floor(dwell, table)
        if level_min is None or level < level_min[0]:
            level_min = (level, dwell, total, variance)
    level, dwell, total, variance = level_min
    code = lowest_short_code(level)
    print(f"lowest L of any new or replay record: {level} (D={dwell}, S={total}, V={variance})")
    print(f"lowest Tcode that can mark such a record short: {code}")

    limits = {c: lg(c) - LIMIT_OFFSET for c in range(first_code, last_code + 1)}
    reached = [c for c, limit in limits.items() if limit > level]
    if reached:
        print(f"FAIL Tcode {reached} can mark a record short, the floor does not cover them")
        return 1
    print(f"PASS no record is short at Tcode {first_code} to {last_code}"
          f" (limits {min(limits.values())} to {max(limits.values())}, all at or below {level})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
