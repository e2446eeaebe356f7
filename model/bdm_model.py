# ============================================================================
# bdm_model.py : bit-exact reference model of the demultiplexer
# ============================================================================

from collections import Counter, deque
from dataclasses import dataclass, field
from typing import NamedTuple

from model.snr import is_short, variance_term

# ----------------------------------------------------------------------------
# Sizes and pipeline timing
# ----------------------------------------------------------------------------

BEAMLETS         = 64
FRAME_CYCLES     = 8        # slots per frame, no smp_valid gaps
TICK_DELAY       = 2        # port cycle of slot 0 to the frame tick
ISSUE_DELAY      = 3        # port cycle of slot 0 to defl_valid of a raster issue
READ_DELAY       = 4        # port cycle of a sample to its de-skew read
FLAG_DELAY       = 11       # last read R to flag_valid at the tile output (r)
HANDLE_DELAY     = FLAG_DELAY + 2   # abort, cancel and rewind, or queue push
RESCAN_LATENCY   = FLAG_DELAY + 3   # defl_valid of the revisit

SAMPLE_MAX       = (1 << 12) - 1
SUM_BITS         = 18
SQUARE_BITS      = 30
MERGED_BITS      = 19
COUNT_BITS       = 7
MEAN_BITS        = 16
COORD_BITS       = 15

DWELL_MIN        = 4
DWELL_MAX        = 64
SETTLE_MAX       = 63
QUEUE_DEPTH      = 256
DELAY_LINE_DEPTH = 16
DROPS_MAX        = (1 << 16) - 1

# Record kinds
KIND_NEW      = 0
KIND_MERGED   = 1
KIND_REPLAY   = 2
KIND_POSITION = 3

# Position register kinds
DEFL_RASTER  = 0
DEFL_REVISIT = 1
DEFL_REPLAY  = 2

RECORD_KIND = {DEFL_RASTER: KIND_NEW, DEFL_REVISIT: KIND_MERGED, DEFL_REPLAY: KIND_REPLAY}

# ----------------------------------------------------------------------------
# De-skew and interpolation
# ----------------------------------------------------------------------------


def sample_at(samples, frame):
    """x[f] of one beamlet; frames before the first written frame read 0."""
    if frame < 0:
        return 0
    if frame >= len(samples):
        raise IndexError(f"no sample for frame {frame}: extend the sample array")
    return samples[frame]


def interpolated(samples, offset, frame):
    """y[f] = x[f-k] + floor((fr*(x[f-k-1] - x[f-k]) + 4) / 8)."""
    delay = offset >> 3
    fraction = offset & 7
    newer = sample_at(samples, frame - delay)
    older = sample_at(samples, frame - delay - 1)
    return newer + (fraction * (older - newer) + 4) // 8


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Record:
    kind: int
    sample_sum: int         # S_r
    square_sum: int         # Q_r
    count: int              # n_r
    variance: int           # V_r = n_r*Q_r - S_r^2
    merged_sum: int         # S_m
    merged_count: int       # n_m
    short: bool
    mean: int               # floor(16*S_m/n_m), 12.4

    def window_word(self):
        return (self.merged_sum
                | (self.merged_count - 1) << 19
                | int(self.short) << 26
                | self.kind << 27)

    def tile_word(self, local_beamlet):
        return self._word(local_beamlet)

    def output_word(self, beamlet):
        return self._word(beamlet)

    def _word(self, beamlet):
        return (self.kind << 30
                | beamlet << 24
                | int(self.short) << 23
                | (self.merged_count - 1) << 16
                | self.mean)


def record_for(samples_of_beamlet, offset, f_first, D, threshold, prior=None,
               kind=None):
    """Record of one beamlet over frames f_first .. f_first+D-1.

    prior is the short pixel's stored record, or a (S_p, n_p) pair, for a
    revisit. kind defaults to merged with a prior and new without one.
    """
    if not DWELL_MIN <= D <= DWELL_MAX:
        raise ValueError(f"dwell {D} outside {DWELL_MIN}..{DWELL_MAX}")
    if kind is None:
        kind = KIND_NEW if prior is None else KIND_MERGED

    # accumulate
    sample_sum = 0
    square_sum = 0
    for frame in range(f_first, f_first + D):
        value = interpolated(samples_of_beamlet, offset, frame)
        assert 0 <= value <= SAMPLE_MAX, value
        sample_sum += value
        square_sum += value * value
    assert sample_sum < 1 << SUM_BITS and square_sum < 1 << SQUARE_BITS

    # merge
    if prior is None:
        merged_sum, merged_count = sample_sum, D
    else:
        if isinstance(prior, Record):
            prior = (prior.merged_sum, prior.merged_count)
        merged_sum = prior[0] + sample_sum
        merged_count = prior[1] + D
    assert merged_sum < 1 << MERGED_BITS and merged_count <= 1 << COUNT_BITS

    # test
    variance = variance_term(D, square_sum, sample_sum)
    short = is_short(merged_sum, merged_count, D, variance, threshold)
    mean = (16 * merged_sum) // merged_count
    assert mean < 1 << MEAN_BITS

    return Record(kind, sample_sum, square_sum, D, variance,
                  merged_sum, merged_count, short, mean)


def position_word(x, y):
    return KIND_POSITION << 30 | y << COORD_BITS | x


def describe_word(word):
    kind = word >> 30
    if kind == KIND_POSITION:
        return (f"position x={word & 0x7FFF} y={(word >> COORD_BITS) & 0x7FFF}"
                f" ({word:#010x})")
    return (f"kind={kind} beamlet={(word >> 24) & 0x3F}"
            f" short={(word >> 23) & 1} count={((word >> 16) & 0x7F) + 1}"
            f" mean={word & 0xFFFF} ({word:#010x})")


# ----------------------------------------------------------------------------
# Scan settings and results
# ----------------------------------------------------------------------------


@dataclass
class ScanSettings:
    dwell: int = 4
    settle: int = 0
    x0: int = 0
    y0: int = 0
    width: int = 1
    height: int = 1
    threshold: int = 0
    revisit_enable: bool = False
    revisit_budget: int = 0
    offsets: tuple = (0,) * BEAMLETS

    def check(self):
        if not DWELL_MIN <= self.dwell <= DWELL_MAX:
            raise ValueError(f"dwell {self.dwell} outside {DWELL_MIN}..{DWELL_MAX}")
        if not 0 <= self.settle <= SETTLE_MAX:
            raise ValueError(f"settle {self.settle} outside 0..{SETTLE_MAX}")
        if not 0 <= self.threshold < 1 << 12:
            raise ValueError(f"threshold {self.threshold} is not a 12-bit code")
        if not 0 <= self.revisit_budget <= 255:
            raise ValueError(f"revisit budget {self.revisit_budget} outside 0..255")
        if len(self.offsets) != BEAMLETS or not all(0 <= o < 256 for o in self.offsets):
            raise ValueError("offsets must be 64 codes of 8 bits")
        for origin, size in ((self.x0, self.width), (self.y0, self.height)):
            if size < 1 or origin < 0 or origin + size > 1 << COORD_BITS:
                raise ValueError(f"raster {origin}+{size} outside 15-bit positions")


class Issue(NamedTuple):
    cycle: int      # port cycle in which defl_valid is high
    kind: int       # DEFL_RASTER, DEFL_REVISIT or DEFL_REPLAY
    x: int
    y: int


@dataclass
class Group:
    kind: int           # record kind of the group
    x: int
    y: int
    first_frame: int    # first accumulated frame
    words: tuple        # position word first for a replay, then by beamlet


@dataclass
class ScanResult:
    issues: list
    groups: list
    queue_drops: int
    queue_level: int    # requests left in the queue at the end
    last_frame: int     # last frame tick the scan generator used

    def words(self):
        return [word for group in self.groups for word in group.words]


# ----------------------------------------------------------------------------
# Frame times
# ----------------------------------------------------------------------------


def tick_cycle(frame):
    return FRAME_CYCLES * frame + TICK_DELAY


def issue_cycle(frame):
    return FRAME_CYCLES * frame + ISSUE_DELAY


def last_read_cycle(frame):
    """Read cycle R of the last beamlet (slot S-1) of a frame."""
    return FRAME_CYCLES * frame + FRAME_CYCLES - 1 + READ_DELAY


def first_tick_at_or_after(cycle):
    return -(-(cycle - TICK_DELAY) // FRAME_CYCLES)


# ----------------------------------------------------------------------------
# Scan generator
# ----------------------------------------------------------------------------


@dataclass(eq=False)
class _Pixel:
    kind: int
    x: int
    y: int
    issue_frame: int
    first_frame: int
    last_frame: int
    column: int = -1
    mask: int = 0
    source: "_Pixel" = None
    records: dict = field(default_factory=dict)
    short_mask: int = 0
    group: Group = None


class _Scan:

    def __init__(self, samples, settings, stop_cycle):
        settings.check()
        if len(samples) != BEAMLETS:
            raise ValueError(f"need samples of {BEAMLETS} beamlets")
        self.samples = samples
        self.settings = settings
        self.stop_cycle = stop_cycle

        self.issues = []
        self.groups = []
        self.queue_drops = 0

        self.delay_line = deque()       # issued, not yet delivered
        self.accumulating = None        # last delivered pixel
        self.pending_flags = {}         # decision frame -> new pixel
        self.queue = deque()            # requests not yet replayed
        self.queue_level = 0            # requests until replay delivery

        self.line = 0
        self.column = 0
        self.line_done = False
        self.line_revisits = 0
        self.next_issue = None
        self.finished = False

    def stopped_by(self, cycle):
        return self.stop_cycle is not None and cycle >= self.stop_cycle

    def run(self, start_frame):
        frame = start_frame
        self.next_issue = start_frame
        while True:
            self.decide(frame)
            self.issue(frame)
            self.deliver(frame)
            if self.finished and not self.delay_line and not self.pending_flags:
                break
            frame += 1
        return ScanResult(self.issues, self.groups, self.queue_drops,
                          self.queue_level, frame)

    # reduction and pre-emption decision
    def decide(self, frame):
        # Without smp_valid gaps the decision (R+12) and its handling (R+13)
        # fall between the ticks of frames F+2 and F+3, so they see the state
        # after tick F+2 and act before tick F+3. A request handled in or after
        # the STOP cycle is dropped uncounted, with no abort.
        pixel = self.pending_flags.pop(frame, None)
        if pixel is None or pixel.short_mask == 0:
            return
        last_read = last_read_cycle(pixel.last_frame)
        if self.stopped_by(last_read + HANDLE_DELAY):
            return

        settings = self.settings
        if (settings.revisit_enable and not self.line_done
                and self.line_revisits < settings.revisit_budget):
            self.preempt(pixel, frame, last_read)
        elif self.queue_level < QUEUE_DEPTH:
            self.queue.append((pixel.x, pixel.y, pixel.short_mask))
            self.queue_level += 1
        else:
            self.queue_drops = min(self.queue_drops + 1, DROPS_MAX)

    def preempt(self, pixel, frame, last_read):
        # abort the pixel in progress
        victim = self.accumulating
        abort_cycle = last_read + HANDLE_DELAY
        if victim is not None and last_read_cycle(victim.last_frame) > abort_cycle:
            assert victim.kind == DEFL_RASTER and victim.column == pixel.column + 1
            self.groups.remove(victim.group)
            del self.pending_flags[self.decision_frame(victim)]
            self.accumulating = None

        # cancel the delay line and rewind
        assert all(waiting.kind == DEFL_RASTER for waiting in self.delay_line)
        self.delay_line.clear()
        self.column = pixel.column + 1
        self.line_revisits += 1

        # Revisit, strobed at R+14 and pushed at the next tick even when STOP
        # has come in between, since its strobe was made.
        revisit = self.new_pixel(DEFL_REVISIT, pixel.x, pixel.y, frame)
        revisit.mask = pixel.short_mask
        revisit.source = pixel
        self.issues.append(Issue(last_read + RESCAN_LATENCY, DEFL_REVISIT,
                                 pixel.x, pixel.y))
        self.delay_line.append(revisit)
        self.next_issue = frame + self.settings.dwell

    # frame tick: raster, replay or next line
    def issue(self, frame):
        if self.finished:
            return
        # Replays already issued keep their entries until delivery, because
        # the tiles take the mask from the queue then.
        if self.stopped_by(tick_cycle(frame)):
            self.finished = True
            self.queue_level -= len(self.queue)
            self.queue.clear()
            return
        if frame < self.next_issue:
            return

        if not self.line_done:
            self.issue_raster(frame)
        elif self.queue:
            x, y, mask = self.queue.popleft()
            replay = self.new_pixel(DEFL_REPLAY, x, y, frame)
            replay.mask = mask
            self.push(replay)
        # next line once every flag is handled and every replay delivered
        elif not self.delay_line and not self.pending_flags:
            if self.line + 1 < self.settings.height:
                self.line += 1
                self.column = 0
                self.line_done = False
                self.line_revisits = 0
                self.issue_raster(frame)
            else:
                self.finished = True

    def issue_raster(self, frame):
        settings = self.settings
        pixel = self.new_pixel(DEFL_RASTER, settings.x0 + self.column,
                               settings.y0 + self.line, frame)
        pixel.column = self.column
        self.push(pixel)
        self.column += 1
        self.line_done = self.column == settings.width

    def new_pixel(self, kind, x, y, frame):
        first = frame + self.settings.settle
        return _Pixel(kind, x, y, frame, first, first + self.settings.dwell - 1)

    def push(self, pixel):
        self.issues.append(Issue(issue_cycle(pixel.issue_frame), pixel.kind,
                                 pixel.x, pixel.y))
        self.delay_line.append(pixel)
        assert len(self.delay_line) <= DELAY_LINE_DEPTH
        self.next_issue = pixel.issue_frame + self.settings.dwell

    def decision_frame(self, pixel):
        cycle = last_read_cycle(pixel.last_frame) + RESCAN_LATENCY
        return first_tick_at_or_after(cycle)

    # delivery to the tiles and records
    def deliver(self, frame):
        if not self.delay_line or self.delay_line[0].first_frame != frame:
            return
        pixel = self.delay_line.popleft()
        assert self.accumulating is None or self.accumulating.last_frame < frame
        self.accumulating = pixel

        settings = self.settings
        kind = RECORD_KIND[pixel.kind]
        if pixel.kind == DEFL_RASTER:
            beamlets = range(BEAMLETS)
        else:
            beamlets = [g for g in range(BEAMLETS) if pixel.mask >> g & 1]

        words = []
        if pixel.kind == DEFL_REPLAY:
            words.append(position_word(pixel.x, pixel.y))
            self.queue_level -= 1
        for g in beamlets:
            prior = pixel.source.records[g] if pixel.kind == DEFL_REVISIT else None
            record = record_for(self.samples[g], settings.offsets[g], frame,
                                settings.dwell, settings.threshold, prior, kind)
            pixel.records[g] = record
            words.append(record.output_word(g))
            if pixel.kind == DEFL_RASTER and record.short:
                pixel.short_mask |= 1 << g

        pixel.group = Group(kind, pixel.x, pixel.y, frame, tuple(words))
        self.groups.append(pixel.group)
        if pixel.kind == DEFL_RASTER:
            key = self.decision_frame(pixel)
            assert key not in self.pending_flags
            self.pending_flags[key] = pixel


def run_scan(samples, settings, start_frame=0, stop_cycle=None):
    """Issues and output groups of one scan.

    samples[g][f] is the sample of beamlet g in frame f, frame f starting at
    port cycle 8f with no smp_valid gaps, frame 0 being the first frame the
    tiles write after reset. pix_ready is taken as always high, so no window
    slot is ever busy. stop_cycle is the core cycle in which STOP is performed.
    """
    return _Scan(samples, settings, stop_cycle).run(start_frame)


# ----------------------------------------------------------------------------
# Output checking
# ----------------------------------------------------------------------------


def words_from_beats(beats):
    """Output words in port order from (pix_data, pix_keep) beats."""
    words = []
    for data, keep in beats:
        if keep not in (0b01, 0b11):
            raise ValueError(f"pix_keep {keep:#04b} is not allowed")
        words.append(data & 0xFFFFFFFF)
        if keep == 0b11:
            words.append(data >> 32 & 0xFFFFFFFF)
    return words


def compare_output(groups, words):
    """Mismatches between the expected groups and the words seen at pix_data.

    Groups must leave in order; records of a group may leave in any order
    after the group's position word.
    """
    problems = []
    position = 0
    for index, group in enumerate(groups):
        label = f"group {index} at ({group.x},{group.y})"
        expected = list(group.words)
        seen = list(words[position:position + len(expected)])
        position += len(expected)
        if len(seen) < len(expected):
            problems.append(f"{label}: {len(seen)} of {len(expected)} words seen")
            break

        if group.kind == KIND_REPLAY:
            if seen[0] != expected[0]:
                problems.append(f"{label}: expected {describe_word(expected[0])},"
                                f" seen {describe_word(seen[0])}")
            seen, expected = seen[1:], expected[1:]

        missing = Counter(expected) - Counter(seen)
        extra = Counter(seen) - Counter(expected)
        for word in sorted(missing.elements()):
            problems.append(f"{label}: missing {describe_word(word)}")
        for word in sorted(extra.elements()):
            problems.append(f"{label}: unexpected {describe_word(word)}")

    if position < len(words):
        problems.append(f"{len(words) - position} words after the last group")
    return problems
