# ============================================================================
# __init__.py : reference model package
# ============================================================================

from model.snr import LG_TABLE, is_short, is_short_exact, lg, snr_level
from model.bdm_model import (
    BEAMLETS, DEFL_RASTER, DEFL_REPLAY, DEFL_REVISIT, KIND_MERGED, KIND_NEW,
    KIND_POSITION, KIND_REPLAY, QUEUE_DEPTH, RESCAN_LATENCY, Group, Issue,
    Record, ScanResult, ScanSettings, compare_output, describe_word,
    interpolated, issue_cycle, last_read_cycle, position_word, record_for,
    run_scan, sample_at, words_from_beats,
)
