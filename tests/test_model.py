# ============================================================================
# test_model.py : tests of the bit-exact reference model
# ============================================================================

import dataclasses
import math
import random

import pytest

from model import (
    BEAMLETS, DEFL_RASTER, DEFL_REPLAY, DEFL_REVISIT, KIND_MERGED, KIND_NEW,
    KIND_REPLAY, LG_TABLE, QUEUE_DEPTH, ScanSettings, compare_output,
    interpolated, is_short, is_short_exact, lg, position_word, record_for,
    run_scan, snr_level, words_from_beats,
)

LG_BOUND = 0.031                    # per lg, in log2 units
DECISION_BOUND = 7 * LG_BOUND       # factor 2^0.217, about 1.16
SAMPLE_MAX = 4095
DARK_THRESHOLD = 16 * 200           # SNR 200: dark beamlets are short, bright ones are not

# ----------------------------------------------------------------------------
# Logarithm
# ----------------------------------------------------------------------------


def worst_lg_error(values, lg_of=lg):
    return max(abs(lg_of(value) / 64 - math.log2(value)) for value in values)


def test_lg_table():
    expected = [math.floor(64 * math.log2(1 + m / 64) + 0.5) for m in range(64)]
    assert list(LG_TABLE) == expected
    assert LG_TABLE[0] == 0 and LG_TABLE[63] == 63


def test_lg_error_every_value_to_2_20():
    assert worst_lg_error(range(1, (1 << 20) + 1)) <= LG_BOUND


def test_lg_error_random_to_2_38():
    rng = random.Random(38)
    values = [rng.randrange(1 << 20, 1 << 38) for _ in range(20000)]
    values += [(1 << e) + d for e in range(20, 38) for d in (-1, 0, 1)]
    assert worst_lg_error(values) <= LG_BOUND


def test_lg_check_detects_a_truncating_table():
    def lg_truncated(value):
        exponent = value.bit_length() - 1
        mantissa = ((value << 6) >> exponent) - 64
        return 64 * exponent + math.floor(64 * math.log2(1 + mantissa / 64))

    assert worst_lg_error(range(1, 1 << 12), lg_truncated) > LG_BOUND


def test_lg_exact_on_powers_of_two():
    assert [lg(1 << e) for e in range(40)] == [64 * e for e in range(40)]


# ----------------------------------------------------------------------------
# SNR decision bound
# ----------------------------------------------------------------------------


def variance_max(count):
    return count * count * SAMPLE_MAX * SAMPLE_MAX // 4


def log_distance(merged_sum, merged_count, count, variance, threshold):
    """|log2(exact SNR) - log2(Tcode/16)|; infinite for the special cases."""
    if threshold == 0 or variance == 0 or merged_sum == 0:
        return math.inf
    snr_scaled = 16 * merged_sum ** 2 * count ** 2
    return abs(math.log2(snr_scaled) - math.log2(threshold * merged_count * variance))


def decision_misses(short_of, cases, margin):
    """Cases decided against the exact test although farther than margin."""
    misses = []
    for case in cases:
        if short_of(*case) != is_short_exact(*case) and log_distance(*case) > margin:
            misses.append(case)
    return misses


def random_cases(seed, total):
    rng = random.Random(seed)
    cases = []
    while len(cases) < total:
        count = rng.randint(4, 64)
        prior_count = rng.choice((0, 0, count, rng.randint(4, 64)))
        merged_count = count + prior_count
        sample_sum = rng.randint(0, SAMPLE_MAX * count)
        merged_sum = sample_sum + rng.randint(0, SAMPLE_MAX * prior_count)
        variance = int(2 ** rng.uniform(0, math.log2(variance_max(count))))
        if rng.random() < 0.5:
            threshold = int(2 ** rng.uniform(0, 12)) % 4096
        else:
            # near the threshold, within a few times the bound
            snr = merged_sum ** 2 * count ** 2 / (merged_count * max(variance, 1))
            threshold = round(16 * snr * 2 ** rng.uniform(-0.5, 0.5))
            if not 1 <= threshold <= 4095:
                continue
        cases.append((merged_sum, merged_count, count, variance, threshold))
    return cases


def corner_cases():
    cases = []
    for count in (4, 5, 63, 64):
        for prior_count in (0, 4, count, 64):
            merged_count = count + prior_count
            sums = (0, 1, 2, SAMPLE_MAX, SAMPLE_MAX * count,
                    SAMPLE_MAX * merged_count, (1 << 18) - 1)
            for merged_sum in sums:
                if merged_sum > SAMPLE_MAX * merged_count:
                    continue
                for variance in (0, 1, 2, 3, 1 << 20, variance_max(count)):
                    for threshold in (0, 1, 2, 15, 16, 17, 255, 256, 4094, 4095):
                        cases.append((merged_sum, merged_count, count, variance, threshold))
    return cases


def cases_from_samples(seed, total):
    rng = random.Random(seed)
    cases = []
    for _ in range(total):
        count = rng.choice((4, 8, 16, 32, 64, rng.randint(4, 64)))
        centre = rng.randint(0, SAMPLE_MAX)
        spread = rng.choice((0, 1, 4, 64, 1024, 4096))
        samples = [min(SAMPLE_MAX, max(0, centre + rng.randint(-spread, spread)))
                   for _ in range(count)]
        record = record_for(samples, 0, 0, count, 0)
        prior = rng.choice((None, (rng.randint(0, SAMPLE_MAX * count), count)))
        merged_sum, merged_count = record.sample_sum, count
        if prior is not None:
            merged_sum += prior[0]
            merged_count += prior[1]
        threshold = rng.randint(0, 4095)
        cases.append((merged_sum, merged_count, count, record.variance, threshold))
    return cases


def lg_offset(value):
    return lg(value) / 64 - math.log2(value)


def table_offsets():
    """Range of lg(x)/64 - log2(x) over every x, from the table alone."""
    above = max(LG_TABLE[m] / 64 - math.log2(1 + m / 64) for m in range(64))
    below = min(LG_TABLE[m] / 64 - math.log2(1 + (m + 1) / 64) for m in range(64))
    return below, above


def offsets_over(values):
    offsets = [lg_offset(value) for value in values]
    return min(offsets), max(offsets)


def decision_bound(sum_range, count_range, merged_range, variance_range, threshold_range):
    # short when log2(SNR/threshold) < d_T - 2 d_S - 2 d_nr + d_nm + d_V
    high = (threshold_range[1] - 2 * sum_range[0] - 2 * count_range[0]
            + merged_range[1] + variance_range[1])
    low = (threshold_range[0] - 2 * sum_range[1] - 2 * count_range[1]
           + merged_range[0] + variance_range[0])
    return max(high, -low)


def table_bound():
    table = table_offsets()
    return decision_bound(table, table, table, table, table)


def range_bound():
    """Bound with n and Tcode held to their ranges, whose lg needs no truncation."""
    table = table_offsets()
    return decision_bound(table, offsets_over(range(4, 65)), offsets_over(range(4, 129)),
                          table, offsets_over(range(1, 4096)))


def adversarial_cases(seed, total):
    """Sums at the worst lg offsets, n and Tcode likewise, SNR next to the threshold."""
    rng = random.Random(seed)
    low_mantissa = min(range(64), key=lambda m: LG_TABLE[m] / 64 - math.log2(1 + (m + 1) / 64))
    high_mantissa = max(range(64), key=lambda m: LG_TABLE[m] / 64 - math.log2(1 + m / 64))
    low_sums = [((65 + low_mantissa) << (e - 6)) - 1 for e in range(7, 19)]
    high_sums = [(64 + high_mantissa) << (e - 6) for e in range(6, 19)]
    counts = sorted(range(4, 65), key=lg_offset)
    merged = sorted(range(4, 129), key=lg_offset)
    thresholds = sorted(range(1, 4096), key=lg_offset)
    cases = []
    while len(cases) < total:
        if rng.random() < 0.5:
            merged_sum = rng.choice(low_sums)
            count, merged_count = rng.choice(counts[:4]), rng.choice(merged[-4:])
            threshold = rng.choice(thresholds[-20:])
        else:
            merged_sum = rng.choice(high_sums)
            count, merged_count = rng.choice(counts[-4:]), rng.choice(merged[:4])
            threshold = rng.choice(thresholds[:20])
        variance = 16 * merged_sum ** 2 * count ** 2 // (threshold * merged_count)
        variance = int(variance * 2 ** rng.uniform(-0.12, 0.12))
        if merged_count >= count and 1 <= variance <= variance_max(count):
            cases.append((merged_sum, merged_count, count, variance, threshold))
    return cases


ALL_CASES = (random_cases(7, 40000) + corner_cases() + cases_from_samples(11, 3000)
             + adversarial_cases(5, 20000))


def test_decision_bound_of_the_specification():
    assert decision_misses(is_short, ALL_CASES, DECISION_BOUND) == []


def test_decision_bound_from_the_table():
    bound = table_bound()
    assert bound < DECISION_BOUND
    assert decision_misses(is_short, ALL_CASES, bound) == []


def test_decision_bound_over_the_input_ranges():
    bound = range_bound()
    assert bound < table_bound()
    assert decision_misses(is_short, ALL_CASES, bound) == []


def test_decision_cases_reach_the_bound():
    # the case set must hold disagreements near the bound, or the tests prove nothing
    near = [case for case in ALL_CASES if is_short(*case) != is_short_exact(*case)]
    assert len(near) > 100
    assert max(log_distance(*case) for case in near) > 0.85 * range_bound()


def test_lg_values():
    assert lg(1) == 0 and lg(2) == 64 and lg(3) == 64 + 37
    assert lg(1025) == 640 and lg(1040) == 641
    assert lg(4095) == 11 * 64 + 63


def test_decision_at_equal_levels_is_not_short():
    # L = 2*256 + 2*128 - 128 - lg(V) against lg(16) - 256 = 0
    assert snr_level(16, 4, 4, 1024) == 0 and not is_short(16, 4, 4, 1024, 16)
    assert snr_level(16, 4, 4, 1025) == 0 and not is_short(16, 4, 4, 1025, 16)
    assert snr_level(16, 4, 4, 1040) == -1 and is_short(16, 4, 4, 1040, 16)


def test_decision_special_cases():
    assert not is_short(100, 8, 8, 5, 0)
    assert not is_short(100, 8, 8, 0, 4095)
    assert is_short(0, 8, 8, 5, 1)
    assert not is_short(0, 8, 8, 0, 1)


def test_bound_check_detects_a_biased_unit():
    def biased(merged_sum, merged_count, count, variance, threshold):
        if threshold == 0 or variance == 0:
            return False
        if merged_sum == 0:
            return True
        level = snr_level(merged_sum, merged_count, count, variance)
        return level < lg(threshold) - 256 + 20

    assert decision_misses(biased, ALL_CASES, DECISION_BOUND) != []


# ----------------------------------------------------------------------------
# Interpolation and records
# ----------------------------------------------------------------------------


def offset_code(delay, eighths):
    return delay << 3 | eighths


def test_interpolation_fraction_zero():
    samples = [0, 4095, 17, 4095, 0]
    for frame in range(5):
        assert interpolated(samples, offset_code(0, 0), frame) == samples[frame]
    assert interpolated(samples, offset_code(2, 0), 4) == 17


def test_interpolation_fraction_seven_full_scale():
    rising = [4095, 0]      # x[f-k-1] = 4095, x[f-k] = 0
    falling = [0, 4095]
    assert interpolated(rising, offset_code(0, 7), 1) == 3583      # 3583.125
    assert interpolated(falling, offset_code(0, 7), 1) == 512      # 511.875


def test_interpolation_half_rounds_up():
    assert interpolated([11, 10], offset_code(0, 4), 1) == 11      # 10.5
    assert interpolated([10, 11], offset_code(0, 4), 1) == 11      # 10.5
    assert interpolated([0, 0, 4095], offset_code(0, 4), 2) == 2048    # 2047.5
    assert interpolated([4095, 4095, 0], offset_code(0, 4), 2) == 2048


def test_interpolation_ramps_at_seven_eighths():
    rising = list(range(100))
    falling = [4095 - f for f in range(100)]
    for frame in range(40, 100):
        assert interpolated(rising, offset_code(31, 7), frame) == frame - 32
        assert interpolated(falling, offset_code(31, 7), frame) == 4095 - frame + 32


def test_interpolation_stays_in_range():
    rng = random.Random(3)
    samples = [rng.choice((0, 4095, rng.randint(0, 4095))) for _ in range(400)]
    for offset in range(256):
        for frame in range(32, 400, 7):
            assert 0 <= interpolated(samples, offset, frame) <= 4095


def test_stale_samples_read_zero():
    samples = [1000, 2000, 3000]
    assert interpolated(samples, offset_code(5, 3), 3) == 0
    # x[f-k] = x[0] is written, x[f-k-1] = x[-1] is stale
    assert interpolated(samples, offset_code(5, 3), 5) == 1000 + (3 * -1000 + 4) // 8
    assert interpolated(samples, offset_code(5, 3), 6) == 2000 + (3 * -1000 + 4) // 8


def test_record_fields():
    samples = [10, 12, 14, 16, 4095, 0]
    record = record_for(samples, 0, 0, 4, 16 * 3)
    assert (record.sample_sum, record.square_sum, record.count) == (52, 696, 4)
    assert record.variance == 4 * 696 - 52 * 52 == 80
    assert (record.merged_sum, record.merged_count) == (52, 4)
    assert record.mean == 16 * 13
    # SNR = 52^2 * 16 / (4 * 80) = 135.2, above a threshold of 3
    assert not record.short and record.kind == KIND_NEW
    assert record.window_word() == 52 | 3 << 19
    assert record.tile_word(9) == 9 << 24 | 3 << 16 | 208
    assert record.output_word(41) == 41 << 24 | 3 << 16 | 208


def test_mean_rounds_down():
    record = record_for([1, 2, 2, 2, 2], 0, 0, 5, 0)
    assert record.mean == 16 * 9 // 5 == 28           # 28.8
    merged = record_for([0, 0, 0, 0, 1], 0, 0, 5, 0, prior=(30, 64))
    assert merged.mean == 16 * 31 // 69 == 7           # 7.19


def test_record_short_and_merged():
    dark = [0, 3] * 64
    record = record_for(dark, 0, 0, 64, DARK_THRESHOLD)
    assert record.short and record.sample_sum == 96 and record.variance == 64 * 288 - 96 ** 2
    merged = record_for(dark, 0, 64, 64, DARK_THRESHOLD, prior=record)
    assert merged.kind == KIND_MERGED
    assert (merged.merged_sum, merged.merged_count, merged.count) == (192, 128, 64)
    assert merged.mean == 16 * 192 // 128 == 24
    assert merged.short
    assert merged.output_word(63) == 1 << 30 | 63 << 24 | 1 << 23 | 127 << 16 | 24
    assert merged.window_word() == 192 | 127 << 19 | 1 << 26 | 1 << 27
    replay = record_for(dark, 0, 0, 64, DARK_THRESHOLD, kind=KIND_REPLAY)
    assert replay.output_word(0) >> 30 == KIND_REPLAY


def test_record_widths_at_full_scale():
    full = [4095] * 64
    record = record_for(full, 0, 0, 64, 4095)
    assert record.sample_sum == 4095 * 64 < 1 << 18
    assert record.square_sum == 4095 ** 2 * 64 < 1 << 30
    assert not record.short                 # V = 0
    merged = record_for(full, 0, 0, 64, 4095, prior=record)
    assert merged.merged_sum < 1 << 19 and merged.mean == 4095 * 16


def test_position_word():
    assert position_word(0x1234, 0x5678) == 0b11 << 30 | 0x5678 << 15 | 0x1234
    assert position_word(32767, 32767) == 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Scan generator
# ----------------------------------------------------------------------------


def bright(frames):
    return [2000 + frame % 3 for frame in range(frames)]


def dark(frames):
    return [3 * (frame % 2) for frame in range(frames)]


def scene(frames, dark_beamlets=(), dark_frames=None):
    """Bright beamlets, some of them dark in the given frames (or always)."""
    samples = [bright(frames) for _ in range(BEAMLETS)]
    for g in dark_beamlets:
        if dark_frames is None:
            samples[g] = dark(frames)
        else:
            for frame in dark_frames:
                samples[g][frame] = 3 * (frame % 2)
    return samples


def frame_of_issue(cycle):
    return (cycle - 3) // 8


def last_read(first_frame, dwell):
    """Read cycle of the last beamlet of a pixel: slot 7 of its last frame, plus 4."""
    return 8 * (first_frame + dwell - 1) + 7 + 4


def test_raster_without_short_pixels():
    settings = ScanSettings(dwell=5, settle=9, x0=3, y0=20, width=4, height=2,
                            threshold=DARK_THRESHOLD)
    result = run_scan(scene(200), settings, start_frame=6)

    frames = [6, 11, 16, 21]
    # next line after the last pixel's flag: its last frame + 3
    next_line = 21 + 9 + 5 - 1 + 3
    frames += [next_line + 5 * j for j in range(4)]
    assert [issue.cycle for issue in result.issues] == [8 * f + 3 for f in frames]
    assert [(i.kind, i.x, i.y) for i in result.issues] == (
        [(DEFL_RASTER, x, 20) for x in range(3, 7)]
        + [(DEFL_RASTER, x, 21) for x in range(3, 7)])

    assert [(g.kind, g.x, g.y, g.first_frame) for g in result.groups] == [
        (KIND_NEW, i.x, i.y, frame_of_issue(i.cycle) + 9) for i in result.issues]
    for group in result.groups:
        assert [word >> 24 & 0x3F for word in group.words] == list(range(BEAMLETS))
        assert not any(word >> 23 & 1 for word in group.words)
    assert result.queue_drops == 0


def test_settle_zero_delivers_at_the_issue_tick():
    settings = ScanSettings(dwell=4, width=3)
    result = run_scan(scene(40), settings, start_frame=2)
    assert [g.first_frame for g in result.groups] == [2, 6, 10]


@pytest.mark.parametrize("dwell", [4, 64])
@pytest.mark.parametrize("settle", [0, 31, 63])
def test_preemption_order_and_rescan_latency(dwell, settle):
    short_pixel = 2
    width = short_pixel + 3 + (settle + dwell + 3) // dwell
    start = 1
    short_first = start + short_pixel * dwell + settle
    samples = scene(start + (2 * width + 4) * dwell + settle + 16, dark_beamlets=[45],
                    dark_frames=range(short_first, short_first + dwell))
    settings = ScanSettings(dwell=dwell, settle=settle, x0=10, y0=4, width=width,
                            threshold=DARK_THRESHOLD, revisit_enable=True,
                            revisit_budget=8)
    result = run_scan(samples, settings, start_frame=start)

    # expected issues from the pipeline timing
    read = last_read(short_first, dwell)
    revisit_cycle = read + 14
    revisit_frame = -(-(revisit_cycle - 2) // 8)
    expected = []
    column = 0
    while 8 * (start + column * dwell) + 2 < revisit_cycle:
        expected.append((8 * (start + column * dwell) + 3, DEFL_RASTER, 10 + column))
        column += 1
    expected.append((revisit_cycle, DEFL_REVISIT, 10 + short_pixel))
    for column in range(short_pixel + 1, width):
        frame = revisit_frame + (column - short_pixel) * dwell
        expected.append((8 * frame + 3, DEFL_RASTER, 10 + column))
    assert [(i.cycle, i.kind, i.x) for i in result.issues] == expected
    assert column_issued_before(result, short_pixel + 1, revisit_cycle)

    latency = [i.cycle - read for i in result.issues if i.kind == DEFL_REVISIT]
    assert latency == [14]

    # groups: the aborted pixel leaves nothing, the revisit follows the short pixel
    kinds = [(g.kind, g.x) for g in result.groups]
    assert kinds == ([(KIND_NEW, 10 + c) for c in range(short_pixel + 1)]
                     + [(KIND_MERGED, 10 + short_pixel)]
                     + [(KIND_NEW, 10 + c) for c in range(short_pixel + 1, width)])
    short_group = result.groups[short_pixel]
    assert [w >> 24 & 0x3F for w in short_group.words if w >> 23 & 1] == [45]
    merged = result.groups[short_pixel + 1]
    assert merged.first_frame == revisit_frame + settle
    assert [w >> 24 & 0x3F for w in merged.words] == [45]
    assert (merged.words[0] >> 16 & 0x7F) + 1 == 2 * dwell


def column_issued_before(result, column, cycle):
    return any(i.kind == DEFL_RASTER and i.x == 10 + column and i.cycle < cycle
               for i in result.issues)


@pytest.mark.parametrize("settle", [0, 63])
def test_dark_beamlet_at_dwell_64(settle):
    width, height = 4, 2
    settings = ScanSettings(dwell=64, settle=settle, width=width, height=height,
                            threshold=DARK_THRESHOLD, revisit_enable=True,
                            revisit_budget=255)
    result = run_scan(scene(2400, dark_beamlets=[9]), settings)

    # one rescan of every position, revisit or replay
    rescans = {}
    for issue in result.issues:
        if issue.kind != DEFL_RASTER:
            rescans[(issue.x, issue.y)] = rescans.get((issue.x, issue.y), 0) + 1
    assert rescans == {(x, y): 1 for x in range(width) for y in range(height)}
    assert any(i.kind == DEFL_REVISIT for i in result.issues)
    assert any(i.kind == DEFL_REPLAY for i in result.issues)

    # counts of 128 at most, merged records stay short without a further rescan
    words = [w for g in result.groups for w in g.words if w >> 30 != 3]
    assert max((w >> 16 & 0x7F) + 1 for w in words) == 128
    merged = [w for g in result.groups if g.kind == KIND_MERGED for w in g.words]
    assert merged and all(w >> 23 & 1 for w in merged)

    # the queue drains before the next line starts
    first_of_line = min(i.cycle for i in result.issues if i.y == 1)
    assert all(i.cycle < first_of_line for i in result.issues
               if i.kind == DEFL_REPLAY and i.y == 0)
    assert result.queue_drops == 0 and result.queue_level == 0


def test_offset_31_7_8_with_settle_63():
    frames = 200
    samples = scene(frames)
    samples[17] = [frame % 4096 for frame in range(frames)]
    samples[50] = [4095 - frame for frame in range(frames)]
    offsets = [0] * BEAMLETS
    offsets[17] = offsets[50] = offset_code(31, 7)
    settings = ScanSettings(dwell=4, settle=63, width=5, offsets=tuple(offsets))
    result = run_scan(samples, settings)

    for pixel, group in enumerate(result.groups):
        first = 4 * pixel + 63
        assert group.first_frame == first
        rising = sum(frame - 32 for frame in range(first, first + 4))
        falling = sum(4095 - frame + 32 for frame in range(first, first + 4))
        by_beamlet = {w >> 24 & 0x3F: w for w in group.words}
        assert by_beamlet[17] & 0xFFFF == 16 * rising // 4
        assert by_beamlet[50] & 0xFFFF == 16 * falling // 4


def test_stale_reads_before_the_first_frame():
    samples = scene(60)
    offsets = [0] * BEAMLETS
    offsets[17] = offset_code(31, 7)
    settings = ScanSettings(dwell=4, settle=0, width=2, offsets=tuple(offsets),
                            threshold=DARK_THRESHOLD)
    result = run_scan(samples, settings)
    first = {w >> 24 & 0x3F: w for w in result.groups[0].words}
    assert first[17] == 0 << 30 | 17 << 24 | 3 << 16 | 0       # S = 0, V = 0: not short


def test_replay_with_a_full_queue():
    width = 264
    settings = ScanSettings(dwell=4, settle=0, x0=100, y0=7000, width=width,
                            threshold=DARK_THRESHOLD)
    result = run_scan(scene(2300, dark_beamlets=[40]), settings)

    # pixel i is issued at frame 4i, its flag is decided before frame 4i+6; the
    # first replay is issued and delivered at frame 4*264, so pixels 256..262
    # find the queue full and pixel 263 finds one entry free
    assert result.queue_drops == 7
    replayed = list(range(QUEUE_DEPTH)) + [263]
    replays = [i for i in result.issues if i.kind == DEFL_REPLAY]
    assert [i.x - 100 for i in replays] == replayed
    assert [i.cycle for i in replays] == [8 * (4 * (width + j)) + 3
                                          for j in range(len(replayed))]

    groups = [g for g in result.groups if g.kind == KIND_REPLAY]
    assert len(groups) == len(replayed)
    for column, group in zip(replayed, groups):
        assert group.words[0] == position_word(100 + column, 7000)
        assert group.words[0] >> 30 == 3
        assert len(group.words) == 2 and group.words[1] >> 24 & 0x3F == 40
        assert group.words[1] >> 30 == KIND_REPLAY and group.words[1] >> 23 & 1
    assert len(result.groups) == width + len(replayed)
    assert result.queue_level == 0


def test_revisit_budget_per_line():
    settings = ScanSettings(dwell=4, settle=0, width=8, height=2,
                            threshold=DARK_THRESHOLD, revisit_enable=True,
                            revisit_budget=1)
    result = run_scan(scene(400, dark_beamlets=[0]), settings)
    for line in range(2):
        kinds = [(i.kind, i.x) for i in result.issues
                 if i.y == line and i.kind != DEFL_RASTER]
        assert kinds == [(DEFL_REVISIT, 0)] + [(DEFL_REPLAY, x) for x in range(1, 8)]


def test_stop_drops_requests_and_empties_the_queue():
    settings = ScanSettings(dwell=4, settle=31, width=20,
                            threshold=DARK_THRESHOLD, revisit_enable=False)
    result = run_scan(scene(200, dark_beamlets=[5]), settings, stop_cycle=8 * 40)
    assert [frame_of_issue(i.cycle) for i in result.issues] == list(range(0, 40, 4))
    assert [g.kind for g in result.groups] == [KIND_NEW] * 10
    assert result.queue_drops == 0 and result.queue_level == 0


@pytest.mark.parametrize("stop_offset", [13, 14])
def test_stop_around_a_granted_revisit(stop_offset):
    settings = ScanSettings(dwell=4, settle=0, width=8, threshold=DARK_THRESHOLD,
                            revisit_enable=True, revisit_budget=4)
    samples = scene(100, dark_beamlets=[30], dark_frames=range(8, 12))
    read = last_read(8, 4)
    result = run_scan(samples, settings, stop_cycle=read + stop_offset)

    raster = [(8 * f + 3, DEFL_RASTER, x) for x, f in enumerate((0, 4, 8, 12))]
    issues = [(i.cycle, i.kind, i.x) for i in result.issues]
    groups = [(g.kind, g.x) for g in result.groups]
    if stop_offset == 13:
        # handled in the STOP cycle: dropped, so pixel 3 is not aborted
        assert issues == raster
        assert groups == [(KIND_NEW, x) for x in range(4)]
    else:
        # strobe made before STOP: the revisit is pushed and pixel 3 aborted
        assert issues == raster + [(read + 14, DEFL_REVISIT, 2)]
        assert groups == [(KIND_NEW, x) for x in range(3)] + [(KIND_MERGED, 2)]
    assert result.queue_level == 0


# ----------------------------------------------------------------------------
# Output comparison
# ----------------------------------------------------------------------------


def small_scan():
    settings = ScanSettings(dwell=4, settle=0, width=3, threshold=DARK_THRESHOLD,
                            revisit_enable=False)
    return run_scan(scene(100, dark_beamlets=[7, 60]), settings)


def test_compare_accepts_any_order_within_a_group():
    result = small_scan()
    words = []
    for group in result.groups:
        lead = list(group.words[:1]) if group.kind == KIND_REPLAY else []
        rest = list(group.words[len(lead):])
        words += lead + rest[::-1]
    assert compare_output(result.groups, words) == []


def test_compare_reports_a_wrong_expected_value():
    result = small_scan()
    words = result.words()
    wrong = list(result.groups)
    bad_words = list(wrong[1].words)
    bad_words[5] ^= 1                       # mean off by one
    wrong[1] = dataclasses.replace(wrong[1], words=tuple(bad_words))
    problems = compare_output(wrong, words)
    assert len(problems) == 2
    assert "group 1" in problems[0] and "missing" in problems[0]


def test_compare_reports_order_and_position_faults():
    result = small_scan()
    words = result.words()
    replay = next(i for i, g in enumerate(result.groups) if g.kind == KIND_REPLAY)
    start = sum(len(g.words) for g in result.groups[:replay])

    moved = list(words)
    moved[start], moved[start + 1] = moved[start + 1], moved[start]
    assert any("position" in p for p in compare_output(result.groups, moved))

    swapped = words[64:128] + words[:64] + words[128:]
    assert compare_output(result.groups, swapped) != []
    assert compare_output(result.groups, words[:-1]) != []
    assert compare_output(result.groups, words + [0]) != []


def test_words_from_beats():
    assert words_from_beats([(0x22222222_11111111, 0b11), (0x33333333, 0b01)]) == [
        0x11111111, 0x22222222, 0x33333333]
    with pytest.raises(ValueError):
        words_from_beats([(0, 0b10)])
