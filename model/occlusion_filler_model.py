# Occlusion filler reference model

from dataclasses import dataclass, field, replace
from functools import lru_cache

import numpy

COLUMNS = 171
FRAME_ROWS = 96
PICTURE_WIDTH = 1366
PICTURE_HEIGHT = 768
ROWS_ABOVE = 5
ROWS_BELOW = 3
MAX_CANDIDATES = 8
BUDGET_LIMIT = 1100

COVERING = 1
UNCOVERING = 2

SOURCE_VERIFIED = 1
SOURCE_FALLBACK = 2
SOURCE_KEPT = 3

ENABLE = 0
THRESHOLD = 1
DISTANCE = 2
STEPS = 3
FRAME_GAP = 4
BUDGET = 5
STATUS_ROW = 8
STATUS_RUN = 9
STATUS_TIME = 10


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value & ((1 << bits) - 1)


# Vector entries

@dataclass(frozen=True)
class Entry:
    vx: int = 0
    vy: int = 0
    label: int = 0
    error_class: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(to_signed(word >> 21, 11), to_signed(word >> 10, 11), (word >> 6) & 15, word & 63)

    @property
    def word(self):
        return (to_unsigned(self.vx, 11) << 21) | (to_unsigned(self.vy, 11) << 10) \
            | ((self.label & 15) << 6) | (self.error_class & 63)

    @property
    def vector(self):
        return (self.vx, self.vy)

    @property
    def labelled(self):
        return self.label in (COVERING, UNCOVERING)


def vector_distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Frame store

def pixel(frame, x, y):
    x = numpy.clip(x, 0, PICTURE_WIDTH - 1)
    y = numpy.clip(y, 0, PICTURE_HEIGHT - 1)
    return ((3 * x + 5 * y + 11 * frame) ^ ((x * y) >> 5) ^ ((((x >> 3) * (y >> 3)) + 7 * frame) << 1)) & 255


# Interpolation and match error

def interpolate(p00, p01, p10, p11, fx, fy):
    w00 = (4 - fx) * (4 - fy)
    w01 = fx * (4 - fy)
    w10 = (4 - fx) * fy
    w11 = fx * fy
    return (w00 * p00 + w01 * p01 + w10 * p10 + w11 * p11 + 8) >> 4


def interpolated_patch(pels, fx, fy):
    pels = numpy.asarray(pels, dtype=numpy.int64)
    return interpolate(pels[:-1, :-1], pels[:-1, 1:], pels[1:, :-1], pels[1:, 1:], fx, fy)


def block_sad(pels_a, fraction_a, pels_b, fraction_b):
    qa = interpolated_patch(pels_a, *fraction_a)
    qb = interpolated_patch(pels_b, *fraction_b)
    return int(numpy.abs(qa - qb).sum())


# Search direction

def sign(value):
    return (value > 0) - (value < 0)


def step_direction(vx, vy):
    dx = sign(vx) if 2 * abs(vx) > abs(vy) else 0
    dy = sign(vy) if 2 * abs(vy) > abs(vx) else 0
    return dx, dy


# Patch requests

def half_up(quarters):
    return (quarters + 1) >> 1


@dataclass(frozen=True)
class PatchRequest:
    side: int
    a_x: int
    a_y: int
    b_x: int
    b_y: int
    fraction_a: tuple
    fraction_b: tuple

    @property
    def word(self):
        return (self.side << 47) | (to_unsigned(self.b_y, 12) << 35) | (to_unsigned(self.b_x, 12) << 23) \
            | (to_unsigned(self.a_y, 11) << 12) | to_unsigned(self.a_x, 12)

    @classmethod
    def from_word(cls, word):
        return cls((word >> 47) & 1, to_signed(word, 12), to_signed(word >> 12, 11),
                   to_signed(word >> 23, 12), to_signed(word >> 35, 12), None, None)

    def frames(self, n):
        return (n - 1, n - 2) if self.side == 0 else (n, n + 1)


def patch_request(column, row, vector, side):
    direction = -1 if side == 0 else 1
    offset_a = [half_up(direction * component) for component in vector]
    offset_b = [half_up(3 * direction * component) for component in vector]
    return PatchRequest(
        side,
        8 * column + (offset_a[0] >> 2), 8 * row + (offset_a[1] >> 2),
        8 * column + (offset_b[0] >> 2), 8 * row + (offset_b[1] >> 2),
        (offset_a[0] & 3, offset_a[1] & 3), (offset_b[0] & 3, offset_b[1] & 3))


def fetch_patch(frame, x0, y0, source=pixel):
    columns = numpy.arange(x0, x0 + 9)
    rows = numpy.arange(y0, y0 + 9)[:, None]
    return numpy.broadcast_to(source(frame, columns, rows), (9, 9))


@lru_cache(maxsize=None)
def request_sad(request, n, source=pixel):
    frame_a, frame_b = request.frames(n)
    pels_a = fetch_patch(frame_a, request.a_x, request.a_y, source)
    pels_b = fetch_patch(frame_b, request.b_x, request.b_y, source)
    return block_sad(pels_a, request.fraction_a, pels_b, request.fraction_b)


# Configuration registers

@dataclass(frozen=True)
class Config:
    enable: int = 1
    threshold: int = 1024
    distance: int = 8
    steps: int = 8
    frame_gap: int = 20000
    budget: int = 1100

    def written(self, index, value):
        if index == ENABLE:
            return replace(self, enable=value & 1)
        if index == THRESHOLD:
            return replace(self, threshold=value & 0xFFFF)
        if index == DISTANCE:
            return replace(self, distance=value & 0xFFF)
        if index == STEPS:
            return replace(self, steps=min(max(value & 15, 1), 8))
        if index == FRAME_GAP:
            return replace(self, frame_gap=value & 0xFFFFF)
        if index == BUDGET:
            return replace(self, budget=min(value & 0x7FF, BUDGET_LIMIT))
        return self

    def register(self, index):
        return {ENABLE: self.enable, THRESHOLD: self.threshold, DISTANCE: self.distance,
                STEPS: self.steps, FRAME_GAP: self.frame_gap, BUDGET: self.budget}.get(index, 0)


def status_row_word(candidates, fallbacks, overruns):
    return (candidates & 0x7FF) | ((fallbacks & 0xFF) << 16) | ((overruns & 0xFF) << 24)


def status_run_word(short_rows, long_rows):
    return min(short_rows, 65535) | (min(long_rows, 65535) << 16)


# Row processing results

@dataclass
class CandidateResult:
    column: int
    row: int
    vector: tuple
    request: PatchRequest = None
    sad: int = None
    passed: bool = None


@dataclass
class BlockResult:
    column: int
    entry: Entry
    candidates: list
    verified: bool
    source: int
    vector: tuple
    sad: int = None
    fallback_column: int = None
    requestable: int = 0

    @property
    def output(self):
        error_class = self.source << 4
        if self.source == SOURCE_VERIFIED:
            error_class |= min(15, self.sad // 64)
        return Entry(self.vector[0], self.vector[1], self.entry.label, error_class)


@dataclass
class ProcessedRow:
    index: int
    number: int
    frame: int
    n: int
    config: Config
    entries: list
    blocks: list = field(default_factory=list)
    passed_through: bool = False

    @property
    def output(self):
        words = [entry.word for entry in self.entries]
        for block in self.blocks:
            words[block.column] = block.output.word
        return words

    @property
    def requests(self):
        return [candidate.request for block in self.blocks if block.verified for candidate in block.candidates]

    # Requests in port order, each with a flag for a dropped block's request,
    # of which any prefix may appear
    @property
    def request_stream(self):
        stream = []
        for block in self.blocks:
            if block.verified:
                stream.extend((candidate.request, False) for candidate in block.candidates)
            else:
                stream.extend((candidate.request, True) for candidate in block.candidates[:block.requestable])
        return stream

    @property
    def labelled(self):
        return len(self.blocks)

    @property
    def candidates_verified(self):
        return sum(len(block.candidates) for block in self.blocks if block.verified)

    @property
    def fallbacks(self):
        return sum(1 for block in self.blocks if block.source == SOURCE_FALLBACK)

    @property
    def status_row(self):
        if self.passed_through:
            return 0
        return status_row_word(self.candidates_verified, self.fallbacks, 0)


@dataclass
class RowRecord:
    index: int
    cycle: int
    entries: list
    frame: int
    number: int
    frame_start: bool
    received: int


def normalize_row(words):
    entries = [Entry.from_word(word) for word in words[:COLUMNS]]
    return entries + [Entry()] * (COLUMNS - len(entries))


def search(entry, column, number, window, config):
    if entry.vector == (0, 0):
        return []
    dx, dy = step_direction(*entry.vector)
    if entry.label == UNCOVERING:
        dx, dy = -dx, -dy
    found = []
    for step in range(1, config.steps + 1):
        position = (column + step * dx, number + step * dy)
        visited = window(*position)
        if visited is None:
            break
        if not visited.labelled and vector_distance(visited.vector, entry.vector) >= config.distance \
                and visited.vector not in [candidate.vector for candidate in found]:
            found.append(CandidateResult(position[0], position[1], visited.vector))
            if len(found) == MAX_CANDIDATES:
                break
    return found


def fallback_column(entries, column, vector, distance):
    for offset in range(1, COLUMNS):
        for other in (column - offset, column + offset):
            if 0 <= other < COLUMNS:
                neighbour = entries[other]
                if not neighbour.labelled and vector_distance(neighbour.vector, vector) >= distance:
                    return other
    return None


def process_row(record, window, config, n, source=pixel):
    processed = ProcessedRow(record.index, record.number, record.frame, n, config, record.entries)
    budget = config.budget
    exhausted = False
    for column, entry in enumerate(record.entries):
        if not entry.labelled:
            continue
        candidates = search(entry, column, record.number, window, config)
        verified = False
        requestable = 0
        if candidates and not exhausted:
            if len(candidates) <= budget:
                budget -= len(candidates)
                verified = True
            else:
                # The block that does not fit may have had its first candidates
                # requested while they fitted in the budget left, seven at most
                exhausted = True
                requestable = budget
        block = BlockResult(column, entry, candidates, verified, SOURCE_FALLBACK, entry.vector,
                            requestable=requestable)
        side = 0 if entry.label == COVERING else 1
        for candidate in candidates[:len(candidates) if verified else requestable]:
            candidate.request = patch_request(column, record.number, candidate.vector, side)
        if verified:
            for candidate in candidates:
                candidate.sad = request_sad(candidate.request, n, source)
                candidate.passed = candidate.sad < config.threshold
            passing = [candidate for candidate in candidates if candidate.passed]
            if passing:
                best = min(passing, key=lambda candidate: candidate.sad)
                block.source, block.vector, block.sad = SOURCE_VERIFIED, best.vector, best.sad
        if block.source == SOURCE_FALLBACK:
            block.fallback_column = fallback_column(record.entries, column, entry.vector, config.distance)
            if block.fallback_column is None:
                block.source = SOURCE_KEPT
            else:
                block.vector = record.entries[block.fallback_column].vector
        processed.blocks.append(block)
    return processed


@dataclass
class RowStartResult:
    record: RowRecord
    processed: ProcessedRow = None
    output_row: int = None
    output: list = None


class OcclusionFiller:
    def __init__(self, source=pixel):
        self.source = source
        self.row_starts = 0
        self.field = 0
        self.field_steps = []
        self.frames = 0
        self.core_reset(0)

    def core_reset(self, release_cycle):
        self.release_cycle = release_cycle
        self.rows = []
        self.processed = {}
        self.short_rows = 0
        self.long_rows = 0

    def frame_start(self, cycle, frame_gap):
        previous = self.rows[-1].cycle if self.rows else self.release_cycle
        return cycle - previous >= frame_gap

    def row_start(self, cycle, words, config):
        if self.rows:
            ended = self.rows[-1]
            self.short_rows += ended.received < COLUMNS
            self.long_rows += ended.received > COLUMNS

        starts_frame = self.frame_start(cycle, config.frame_gap)
        previous = self.rows[-1] if self.rows else None
        if starts_frame:
            self.frames += 1
            frame, number = self.frames, 0
        elif previous is not None and previous.number is not None:
            frame, number = previous.frame, previous.number + 1
        else:
            frame, number = None, None
        record = RowRecord(len(self.rows), cycle, normalize_row(words), frame, number, starts_frame, len(words))
        self.rows.append(record)

        # Advance the field counter at the fifth row start of a frame
        self.row_starts += 1
        if starts_frame:
            self.field_steps.append(self.row_starts + 4)
        self.field += self.field_steps.count(self.row_starts)

        result = RowStartResult(record)
        if record.index >= 4:
            result.processed = self.process(self.rows[record.index - 4], config)
            self.processed[record.index - 4] = result.processed
        if record.index >= 5:
            result.output_row = record.index - 5
            result.output = self.output_words(record.index - 5)
        return result

    def process(self, record, config):
        n = self.field + 2
        if record.number is None or record.number >= FRAME_ROWS or not config.enable:
            return ProcessedRow(record.index, record.number, record.frame, n, config, record.entries,
                                passed_through=True)

        def window(column, number):
            if not 0 <= column < COLUMNS or not 0 <= number < FRAME_ROWS:
                return None
            if not record.number - ROWS_ABOVE <= number <= record.number + ROWS_BELOW:
                return None
            other = self.rows[record.index + number - record.number]
            if other.frame != record.frame or other.number != number:
                return None
            return other.entries[column]

        return process_row(record, window, config, n, self.source)

    def output_words(self, index):
        processed = self.processed.get(index)
        if processed is None:
            return [entry.word for entry in self.rows[index].entries]
        return processed.output


# Worst-case processing time of a row

@dataclass(frozen=True)
class RowTiming:
    search_block_cycles: int = 60
    verify_cycles_per_candidate: int = 9
    fetch_latency: int = 40
    verify_latency: int = 8
    scan_cycles_per_column: int = 1
    output_read_cycles: int = COLUMNS
    write_back_cycles: int = 1


def block_cycles(candidates, timing):
    return max(timing.search_block_cycles, timing.verify_cycles_per_candidate * candidates) + timing.write_back_cycles


def row_cycles(candidate_counts, timing=RowTiming(), columns=COLUMNS):
    labelled = len(candidate_counts)
    return (timing.fetch_latency + timing.verify_latency + timing.output_read_cycles
            + sum(block_cycles(count, timing) for count in candidate_counts)
            + timing.scan_cycles_per_column * (columns - labelled))


# Kinds of column in the worst-case search: unlabelled, labelled searching
# up or to the left, labelled searching to the right (its count is settled
# once the columns to its right are known), and outside the row.
UNLABELLED, SETTLED, RIGHTWARD, OUTSIDE = 0, 1, 2, 3


@dataclass(frozen=True)
class WorstRow:
    cycles: int
    layout: tuple
    exact: bool


# The search assumes a row with five rows above it in its frame, so that a
# search off the row finds up to five candidates, and distinct vectors beyond
# DISTANCE wherever a search looks. A block costs the longer of its search
# (fallback walk included) and its verification, which is conservative while
# the queue lets the search run ahead. A block that misses the budget only
# walks, so the figure is exact when the worst layout fits the budget and an
# upper bound otherwise.
def worst_case_row(timing=RowTiming(), steps=8, budget=BUDGET_LIMIT, columns=COLUMNS, off_row_candidates=ROWS_ABOVE):
    reach = min(steps, MAX_CANDIDATES)
    off_row = min(steps, off_row_candidates)
    oldest = 4 ** (reach - 1)
    size = 4 ** reach
    unreachable = -(1 << 40)

    # Hold the last `reach` column kinds as base-4 digits, the newest lowest
    digits = (numpy.arange(size)[:, None] >> (2 * numpy.arange(reach))) & 3
    candidates = numpy.maximum(off_row, numpy.minimum(reach, (digits == UNLABELLED).sum(axis=1)))
    gain = numpy.maximum(timing.search_block_cycles, timing.verify_cycles_per_candidate * candidates) \
        + timing.write_back_cycles - timing.scan_cycles_per_column
    gain_by_leaving = gain.reshape(4, oldest)
    rightward = (numpy.arange(4) == RIGHTWARD)[:, None]

    # Walk the row and `reach` columns past its end, keeping the best total per state
    totals = numpy.full(size, unreachable, dtype=numpy.int64)
    totals[sum(OUTSIDE * 4 ** place for place in range(reach))] = 0
    history = []
    for column in range(columns + reach):
        kinds = (UNLABELLED, SETTLED, RIGHTWARD) if column < columns else (OUTSIDE,)
        by_leaving = totals.reshape(4, oldest)
        following = numpy.full(size, unreachable, dtype=numpy.int64)
        chosen = numpy.zeros(size, dtype=numpy.int8)
        for kind in kinds:
            windows = numpy.arange(oldest) * 4 + kind
            value = by_leaving + rightward * gain[windows][None, :]
            if kind == SETTLED:
                value = value + gain_by_leaving
            value = numpy.where(by_leaving > unreachable, value, unreachable)
            following[windows] = value.max(axis=0)
            chosen[windows] = value.argmax(axis=0)
        history.append(chosen)
        totals = following

    # Trace the best layout back
    state = int(totals.argmax())
    layout = []
    for column in range(columns + reach - 1, -1, -1):
        leaving = int(history[column][state])
        previous = leaving * oldest + state // 4
        if state % 4 == SETTLED:
            layout.append((column, int(candidates[previous])))
        if leaving == RIGHTWARD:
            layout.append((column - reach, int(candidates[state])))
        state = previous
    layout.sort()
    counts = [count for _, count in layout]
    return WorstRow(row_cycles(counts, timing, columns), tuple(layout), sum(counts) <= budget)
