# ============================================================================
# snr.py : logarithmic SNR test of a beamlet record
# ============================================================================

# ----------------------------------------------------------------------------
# Logarithm table
# ----------------------------------------------------------------------------

LG_FRACTION_BITS = 6
LG_ONE = 1 << LG_FRACTION_BITS


def _table_entry(mantissa):
    # Round half up of 64*log2(1 + m/64) in integers: the entry t satisfies
    # 2^(2t-1) <= (1 + m/64)^128 < 2^(2t+1), so no float rounding can move it.
    power = (LG_ONE + mantissa) ** (2 * LG_ONE)
    log_floor = power.bit_length() - 1 - 2 * LG_ONE * LG_FRACTION_BITS
    return (log_floor + 1) // 2


LG_TABLE = tuple(_table_entry(m) for m in range(LG_ONE))


def lg(value):
    """Base-2 logarithm in units of 1/64, as computed by the SNR unit."""
    if value < 1:
        raise ValueError(f"lg needs a positive integer, got {value}")
    exponent = value.bit_length() - 1
    mantissa = ((value << LG_FRACTION_BITS) >> exponent) - LG_ONE
    return LG_ONE * exponent + LG_TABLE[mantissa]


# ----------------------------------------------------------------------------
# Short decision
# ----------------------------------------------------------------------------

THRESHOLD_BITS = 12
THRESHOLD_ONE = 16          # Tcode is 8.4 fixed point


def variance_term(count, square_sum, total):
    """V = n*Q - S^2, exact."""
    return count * square_sum - total * total


def snr_level(merged_sum, merged_count, count, variance):
    """L = 2 lg(S_m) + 2 lg(n_r) - lg(n_m) - lg(V_r)."""
    return (2 * lg(merged_sum) + 2 * lg(count)
            - lg(merged_count) - lg(variance))


def is_short(merged_sum, merged_count, count, variance, threshold):
    """Short bit of a record, bit-exact."""
    if threshold == 0 or variance == 0:
        return False
    if merged_sum == 0:
        return True
    level = snr_level(merged_sum, merged_count, count, variance)
    return level < lg(threshold) - 4 * LG_ONE


def is_short_exact(merged_sum, merged_count, count, variance, threshold):
    """Exact compare of n_m*(S_m/n_m)^2 / (V_r/n_r^2) with Tcode/16."""
    if threshold == 0 or variance == 0:
        return False
    left = THRESHOLD_ONE * merged_sum ** 2 * count ** 2
    return left < threshold * merged_count * variance
