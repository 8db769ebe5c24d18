# Reference model tests

import itertools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import occlusion_filler_model as model  # noqa: E402
from occlusion_filler_model import Config, Entry, COLUMNS, COVERING, UNCOVERING  # noqa: E402


# Independent separable form, used only as a cross-check
def separable_pel(p00, p01, p10, p11, fx, fy):
    top = (4 - fx) * p00 + fx * p01
    bottom = (4 - fx) * p10 + fx * p11
    return ((4 - fy) * top + fy * bottom + 8) >> 4


def reference_sad(request, n):
    frame_a, frame_b = (n - 1, n - 2) if request.side == 0 else (n, n + 1)
    total = 0
    for i in range(8):
        for j in range(8):
            a = [model.pixel(frame_a, request.a_x + j + dx, request.a_y + i + dy) for dy in (0, 1) for dx in (0, 1)]
            b = [model.pixel(frame_b, request.b_x + j + dx, request.b_y + i + dy) for dy in (0, 1) for dx in (0, 1)]
            total += abs(separable_pel(*a, *request.fraction_a) - separable_pel(*b, *request.fraction_b))
    return total


# Interpolation

@pytest.mark.parametrize("pels, fraction, expected", [
    ((10, 20, 30, 40), (1, 2), 23),
    ((1, 2, 3, 4), (3, 1), 2),
    ((0, 1, 0, 1), (2, 0), 1),
    ((0, 0, 1, 1), (0, 2), 1),
    ((0, 0, 0, 1), (2, 2), 0),
    ((0, 0, 0, 1), (1, 1), 0),
    ((0, 8, 0, 8), (2, 0), 4),
    ((7, 9, 11, 13), (0, 0), 7),
    ((255, 255, 255, 255), (3, 3), 255),
])
def test_interpolation_hand_values(pels, fraction, expected):
    assert model.interpolate(*pels, *fraction) == expected


def test_interpolation_matches_separable_form():
    rng = random.Random(1)
    for _ in range(2000):
        pels = [rng.randint(0, 255) for _ in range(4)]
        for fx, fy in itertools.product(range(4), repeat=2):
            assert model.interpolate(*pels, fx, fy) == separable_pel(*pels, fx, fy)


def test_block_sad_hand_values():
    flat_a = [[100] * 9 for _ in range(9)]
    flat_b = [[90] * 9 for _ in range(9)]
    assert model.block_sad(flat_a, (1, 3), flat_b, (2, 0)) == 640

    # A ramp of 4 per pel moves by fx at fraction fx
    ramp = [[4 * j for j in range(9)] for _ in range(9)]
    assert model.block_sad(ramp, (2, 0), ramp, (0, 0)) == 2 * 64
    assert model.block_sad(ramp, (3, 1), ramp, (1, 3)) == 2 * 64


def test_pixel_formula():
    assert model.pixel(0, 0, 0) == 0
    assert model.pixel(1, 10, 20) == ((30 + 100 + 11) ^ (200 >> 5) ^ ((1 * 2 + 7) << 1)) & 255
    assert model.pixel(2, -5, 900) == model.pixel(2, 0, 767)
    assert model.pixel(0, 5000, 3) == model.pixel(0, 1365, 3)


def test_frame_store_is_replaceable():
    request = model.patch_request(20, 30, (8, 0), 0)
    assert model.request_sad(request, 5, lambda frame, x, y: 10 * frame) == 10 * 64


def test_request_sad_against_separable_reference():
    rng = random.Random(2)
    for _ in range(40):
        vector = (rng.randint(-1024, 1023), rng.randint(-1024, 1023))
        request = model.patch_request(rng.randint(0, 170), rng.randint(0, 95), vector, rng.randint(0, 1))
        n = rng.randint(2, 9)
        assert model.request_sad(request, n) == reference_sad(request, n)


# Direction

@pytest.mark.parametrize("vector, direction", [
    ((0, 0), (0, 0)), ((5, 0), (1, 0)), ((-5, 0), (-1, 0)), ((0, 5), (0, 1)), ((0, -5), (0, -1)),
    ((5, 5), (1, 1)), ((-5, 5), (-1, 1)), ((-5, -5), (-1, -1)), ((5, -5), (1, -1)),
    ((10, 20), (0, 1)), ((10, 19), (1, 1)), ((20, 10), (1, 0)), ((20, 11), (1, 1)),
    ((1, -2), (0, -1)), ((1, -1), (1, -1)), ((3, -1), (1, 0)), ((-1024, 1023), (-1, 1)),
])
def test_direction_quantization(vector, direction):
    assert model.step_direction(*vector) == direction


# Patch origins and fractions

def test_patch_origin_covering():
    request = model.patch_request(10, 4, (3, -3), 0)
    assert (request.a_x, request.a_y, request.fraction_a) == (79, 32, (3, 2))
    assert (request.b_x, request.b_y, request.fraction_b) == (79, 33, (0, 1))


def test_patch_origin_uncovering_extremes():
    request = model.patch_request(0, 0, (-1024, 1023), 1)
    assert (request.a_x, request.a_y, request.fraction_a) == (-128, 128, (0, 0))
    assert (request.b_x, request.b_y, request.fraction_b) == (-384, 383, (0, 3))


def test_patch_origin_rounds_half_up():
    request = model.patch_request(0, 0, (1, 1), 0)
    assert (request.a_x, request.fraction_a) == (0, (0, 0))
    assert (request.b_x, request.fraction_b) == (-1, (3, 3))
    request = model.patch_request(0, 0, (2, 0), 1)
    assert request.fraction_a == (1, 0) and request.fraction_b == (3, 0)


def test_request_word():
    request = model.PatchRequest(1, -1, 0, 0, -1, (0, 0), (0, 0))
    assert request.word == (1 << 47) | (0xFFF << 35) | 0xFFF
    request = model.patch_request(170, 95, (1023, -1024), 0)
    decoded = model.PatchRequest.from_word(request.word)
    assert (decoded.side, decoded.a_x, decoded.a_y, decoded.b_x, decoded.b_y) == \
        (request.side, request.a_x, request.a_y, request.b_x, request.b_y)


# Search

def row_window(entries, row=10):
    def window(column, number):
        if not 0 <= column < len(entries) or number != row:
            return None
        return entries[column]
    return window


def test_search_skips_duplicates_labelled_and_near():
    entries = [Entry() for _ in range(20)]
    entries[5] = Entry(100, 0, COVERING)
    entries[6] = Entry(-300, 40)
    entries[7] = Entry(-300, 40, 4)
    entries[8] = Entry(50, 50, UNCOVERING)
    entries[9] = Entry(104, 3)
    entries[10] = Entry(200, 0)
    found = model.search(entries[5], 5, 10, row_window(entries), Config())
    assert [candidate.vector for candidate in found] == [(-300, 40), (200, 0), (0, 0)]
    assert [candidate.column for candidate in found] == [6, 10, 11]
    found = model.search(entries[5], 5, 10, row_window(entries), Config(steps=3))
    assert [candidate.column for candidate in found] == [6]


def test_search_stops_at_edge_and_zero_vector():
    entries = [Entry(7 * column, 3) for column in range(COLUMNS)]
    entries[168] = Entry(300, 0, COVERING)
    found = model.search(entries[168], 168, 10, row_window(entries), Config())
    assert [candidate.column for candidate in found] == [169, 170]
    entries[2] = Entry(300, 0, UNCOVERING)
    found = model.search(entries[2], 2, 10, row_window(entries), Config())
    assert [candidate.column for candidate in found] == [1, 0]
    assert model.search(Entry(0, 0, COVERING), 50, 10, row_window(entries), Config()) == []


# Fallback

def test_fallback_nearest_left_first():
    entries = [Entry(0, 0, COVERING) for _ in range(COLUMNS)]
    entries[1] = Entry(500, 0)
    entries[5] = Entry(600, 0)
    entries[6] = Entry(2, 2)
    assert model.fallback_column(entries, 3, (0, 0), 8) == 1
    assert model.fallback_column(entries, 4, (0, 0), 8) == 5
    assert model.fallback_column(entries, 7, (0, 0), 8) == 5
    assert model.fallback_column(entries, 7, (0, 0), 4) == 6
    entries[1] = Entry(3, 0)
    assert model.fallback_column(entries, 3, (0, 0), 8) == 5
    assert model.fallback_column([Entry(0, 0, COVERING)] * COLUMNS, 3, (0, 0), 0) is None


# Budget and decisions

def vertical_window(record_entries, row):
    # Five distinct unlabelled vectors above every column
    def window(column, number):
        if not 0 <= column < COLUMNS or not row - 5 <= number <= row + 3 or number < 0:
            return None
        if number == row:
            return record_entries[column]
        return Entry(37 * number - 500, 11 * column - 900)
    return window


def budget_row(config, columns):
    entries = [Entry(300 + column, -200) for column in range(COLUMNS)]
    for column, vector in columns.items():
        entries[column] = Entry(*vector, COVERING)
    record = model.RowRecord(0, 0, entries, 1, 20, False, COLUMNS)
    return model.process_row(record, vertical_window(entries, 20), config, 4)


def test_budget_runs_out():
    processed = budget_row(Config(budget=12, threshold=0xFFFF),
                           {10: (0, -100), 20: (0, -100), 25: (0, 0), 30: (0, -100), 40: (0, -100)})
    verified = {block.column: block.verified for block in processed.blocks}
    sources = {block.column: block.source for block in processed.blocks}
    assert verified == {10: True, 20: True, 25: False, 30: False, 40: False}
    assert sources[25] == sources[30] == sources[40] == model.SOURCE_FALLBACK
    assert processed.candidates_verified == 10
    assert len(processed.requests) == 10


def test_budget_exact_fit_and_later_blocks():
    processed = budget_row(Config(budget=10, threshold=0xFFFF),
                           {10: (0, -100), 20: (0, -100), 30: (0, 100), 40: (0, -100)})
    verified = {block.column: block.verified for block in processed.blocks}
    assert verified == {10: True, 20: True, 30: False, 40: False}
    assert processed.status_row == model.status_row_word(10, 2, 0)


def test_dropped_block_requests_fit_budget_left():
    processed = budget_row(Config(budget=12, threshold=0xFFFF),
                           {10: (0, -100), 20: (0, -100), 25: (0, 0), 30: (0, -100), 40: (0, -100)})
    requestable = {block.column: block.requestable for block in processed.blocks}
    assert requestable == {10: 0, 20: 0, 25: 0, 30: 2, 40: 0}
    dropped = processed.blocks[3]
    stream = processed.request_stream
    assert [optional for _, optional in stream] == [False] * 10 + [True] * 2
    assert [request for request, _ in stream[10:]] == [candidate.request for candidate in dropped.candidates[:2]]
    assert [candidate.request for candidate in dropped.candidates[2:]] == [None] * 3
    assert all(candidate.sad is None for candidate in dropped.candidates)
    assert processed.status_row == model.status_row_word(10, 3, 0)


def test_no_requests_past_an_empty_budget():
    processed = budget_row(Config(budget=10, threshold=0xFFFF),
                           {10: (0, -100), 20: (0, -100), 30: (0, 100), 40: (0, -100)})
    assert [block.requestable for block in processed.blocks] == [0] * 4
    assert not any(optional for _, optional in processed.request_stream)
    processed = budget_row(Config(budget=0, threshold=0xFFFF), {10: (0, -100), 20: (0, -100)})
    assert processed.request_stream == [] and processed.status_row == model.status_row_word(0, 2, 0)


def test_dropped_block_requests_at_most_seven():
    # A covering block stepping right over eight distinct vectors
    entries = [Entry(-300 - 8 * column, 10 * column) for column in range(COLUMNS)]
    entries[40] = Entry(100, 2, COVERING)
    entries[60] = Entry(100, 2, COVERING)
    record = model.RowRecord(0, 0, entries, 1, 10, False, COLUMNS)
    for budget, requestable in ((7, 7), (3, 3), (8, 0)):
        processed = model.process_row(record, row_window(entries), Config(budget=budget, distance=1), 4)
        first = processed.blocks[0]
        assert len(first.candidates) == 8
        assert first.verified == (budget == 8) and first.requestable == requestable
        optional = [request for request, flag in processed.request_stream if flag]
        assert optional == [candidate.request for candidate in first.candidates[:requestable]]
        assert processed.blocks[1].requestable == 0


def test_decision_lowest_sad_and_error_class():
    processed = budget_row(Config(threshold=0xFFFF), {50: (0, -100)})
    block = processed.blocks[0]
    sads = [candidate.sad for candidate in block.candidates]
    best = sads.index(min(sads))
    assert block.source == model.SOURCE_VERIFIED and block.vector == block.candidates[best].vector
    assert block.output.error_class == 0x10 | min(15, min(sads) // 64)
    assert block.output.label == COVERING

    processed = budget_row(Config(threshold=0), {50: (0, -100)})
    block = processed.blocks[0]
    assert block.source == model.SOURCE_FALLBACK and block.fallback_column == 49
    assert block.output == Entry(349, -200, COVERING, 0x20)


def test_tie_goes_to_earlier_candidate(monkeypatch):
    monkeypatch.setattr(model, "request_sad", lambda request, n, source: 100)
    block = budget_row(Config(threshold=101), {50: (0, -100)}).blocks[0]
    assert len(block.candidates) == 5
    assert block.source == model.SOURCE_VERIFIED and block.vector == block.candidates[0].vector
    block = budget_row(Config(threshold=100), {50: (0, -100)}).blocks[0]
    assert block.source == model.SOURCE_FALLBACK


def test_no_fallback_keeps_vector():
    entries = [Entry(5, 5, UNCOVERING)] * COLUMNS
    record = model.RowRecord(0, 0, entries, 1, 0, False, COLUMNS)
    processed = model.process_row(record, vertical_window(entries, 0), Config(), 4)
    assert all(block.source == model.SOURCE_KEPT for block in processed.blocks)
    assert processed.output[7] == Entry(5, 5, UNCOVERING, 0x30).word


# Frames, rows and the stream

def stream(filler, cycles, rows=None, config=Config(frame_gap=1000)):
    results = []
    for number, cycle in enumerate(cycles):
        words = rows[number] if rows else [Entry(3 * column, 1).word for column in range(COLUMNS)]
        results.append(filler.row_start(cycle, words, config))
    return results


def test_frame_detection_and_numbering():
    filler = model.OcclusionFiller()
    results = stream(filler, [500, 700, 1700, 1900, 2899, 3899, 4099])
    assert [result.record.number for result in results] == [None, None, 0, 1, 2, 0, 1]
    assert [result.record.frame_start for result in results] == [False, False, True, False, False, True, False]


def test_frame_gap_counts_from_core_reset():
    filler = model.OcclusionFiller()
    stream(filler, [2000, 2200, 2400])
    filler.core_reset(5000)
    results = stream(filler, [5999, 6200, 7200])
    assert [result.record.number for result in results] == [None, None, 0]
    filler.core_reset(9000)
    assert stream(filler, [10000])[0].record.frame_start


def test_output_five_row_starts_later_and_after_reset():
    filler = model.OcclusionFiller()
    results = stream(filler, [2000 + 200 * index for index in range(8)])
    assert [result.output_row for result in results] == [None] * 5 + [0, 1, 2]
    filler.core_reset(4000)
    results = stream(filler, [5000 + 200 * index for index in range(7)])
    assert [result.output_row for result in results] == [None] * 5 + [0, 1]


def test_rows_pass_through_before_frame_above_95_and_disabled():
    labelled_row = [Entry(40, 0, COVERING).word] + [Entry(900 - column, 7).word for column in range(1, COLUMNS)]
    filler = model.OcclusionFiller()
    config = Config(frame_gap=1000)
    results = [filler.row_start(500, labelled_row, config)]
    for index in range(101):
        results.append(filler.row_start(2000 + 200 * index, labelled_row, config))
    assert results[4].processed.passed_through
    assert not results[5].processed.passed_through
    assert results[100].processed.number == 95 and not results[100].processed.passed_through
    assert results[101].processed.number == 96 and results[101].processed.passed_through

    filler = model.OcclusionFiller()
    for index in range(6):
        result = filler.row_start(2000 + 200 * index, labelled_row, Config(frame_gap=1000, enable=int(index != 4)))
        if index == 4:
            assert result.processed.number == 0 and result.processed.passed_through
    assert result.output == labelled_row


def test_field_counter_and_frame_pairs():
    filler = model.OcclusionFiller()
    results = stream(filler, [2000 + 200 * index for index in range(6)])
    assert [result.processed.n for result in results[4:]] == [3, 3]
    results = stream(filler, [5000 + 200 * index for index in range(6)])
    assert [result.processed.n for result in results] == [3, 3, 3, 3, 4, 4]
    assert model.PatchRequest(0, 0, 0, 0, 0, (0, 0), (0, 0)).frames(5) == (4, 3)
    assert model.PatchRequest(1, 0, 0, 0, 0, (0, 0), (0, 0)).frames(5) == (5, 6)


def test_window_stays_in_frame():
    # The upward search of row 1 of a frame must not read the frame before
    rows = []
    for index in range(11):
        row = [Entry(column - 85 + 3 * index, -7 * index).word for column in range(COLUMNS)]
        if index == 6:
            row[40] = Entry(0, -300, COVERING).word
        rows.append(row)
    filler = model.OcclusionFiller()
    cycles = [2000, 2200, 2400, 2600, 2800, 4000, 4200, 4400, 4600, 4800, 5000]
    results = stream(filler, cycles, rows)
    processed = results[-1].processed
    assert processed.number == 1
    assert [candidate.row for candidate in processed.blocks[0].candidates] == [0]


def test_short_and_long_rows():
    filler = model.OcclusionFiller()
    config = Config(frame_gap=1000)
    long_row = [Entry(1, 1).word] * 173
    filler.row_start(2000, [Entry(1, 1).word] * 170, config)
    filler.row_start(2200, long_row, config)
    filler.row_start(2400, [], config)
    record = filler.rows[0]
    assert record.entries[170] == Entry() and len(filler.rows[1].entries) == COLUMNS
    filler.row_start(2600, long_row[:171], config)
    assert (filler.short_rows, filler.long_rows) == (2, 1)
    assert model.status_run_word(filler.short_rows, filler.long_rows) == 0x0001_0002


def test_entry_word_round_trip():
    entry = Entry(-1024, 1023, 2, 63)
    assert entry.word == (0x400 << 21) | (0x3FF << 10) | (2 << 6) | 63
    assert Entry.from_word(entry.word) == entry


def test_register_writes():
    config = Config()
    assert config.written(model.STEPS, 0).steps == 1
    assert config.written(model.STEPS, 12).steps == 8
    assert config.written(model.BUDGET, 2000).budget == 1100
    assert config.written(model.THRESHOLD, 0x12345).threshold == 0x2345
    assert config.written(model.ENABLE, 2).enable == 0
    assert config.written(6, 5) == config and config.register(6) == 0


# Worst-case row time

def brute_force_worst(timing, steps, columns, off_row):
    reach = min(steps, 8)
    best = None
    for mask in range(1 << columns):
        labelled_columns = [column for column in range(columns) if mask >> column & 1]
        counts = []
        for column in labelled_columns:
            left = sum(1 for other in range(max(0, column - reach), column) if not mask >> other & 1)
            right = sum(1 for other in range(column + 1, min(columns, column + reach + 1)) if not mask >> other & 1)
            counts.append(max(min(steps, off_row), min(reach, left), min(reach, right)))
        cycles = model.row_cycles(counts, timing, columns)
        best = cycles if best is None else max(best, cycles)
    return best


def test_worst_case_provisional_figure():
    worst = model.worst_case_row()
    assert worst.exact
    assert [count for _, count in worst.layout] == [5] * COLUMNS
    assert worst.cycles == 40 + 8 + 171 + 171 * (60 + 1)


@pytest.mark.parametrize("timing, steps, off_row", [
    (model.RowTiming(), 8, 5),
    (model.RowTiming(search_block_cycles=0), 8, 0),
    (model.RowTiming(search_block_cycles=20, scan_cycles_per_column=0), 8, 2),
    (model.RowTiming(search_block_cycles=30, verify_cycles_per_candidate=12), 3, 0),
])
def test_worst_case_search_matches_brute_force(timing, steps, off_row):
    columns = 13
    worst = model.worst_case_row(timing, steps, columns=columns, off_row_candidates=off_row)
    assert worst.cycles == brute_force_worst(timing, steps, columns, off_row)


# Case generator rules

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402


def quiet_row():
    return [Entry(5 * column - 400, 3).word for column in range(COLUMNS)]


def test_generator_rejects_write_before_row_start():
    case = gen_cases.Case("bad", 1)
    case.at(700)
    case.row(quiet_row())
    case.events.append((case.periods[-1].start - 100, gen_cases.RING_WRITE, model.THRESHOLD, 5))
    with pytest.raises(gen_cases.CaseError, match="after the write"):
        case.finish()


def test_generator_rejects_reset_near_row_start():
    case = gen_cases.Case("bad", 1)
    case.at(700)
    case.row(quiet_row())
    with pytest.raises(gen_cases.CaseError, match="too close to row start"):
        case.core_reset(20, at=case.periods[-1].start + 10)


def test_generator_rejects_status_read_near_row_start():
    case = gen_cases.Case("bad", 1)
    gen_cases.start_frame(case, case.rng)
    for _ in range(4):
        case.row(quiet_row())
    case.read_status(model.STATUS_ROW)
    case.events.append((case.periods[-1].start + 100, gen_cases.RING_READ, model.STATUS_ROW, 0))
    with pytest.raises(gen_cases.CaseError, match="status read"):
        case.finish()


def test_generator_rejects_hidden_frame_start():
    case = gen_cases.Case("bad", 1, frame_gap=3000)
    case.at(700)
    case.row(quiet_row())
    case.at(4000)
    with pytest.raises(gen_cases.CaseError, match="would start a frame"):
        case.row(quiet_row(), frame_start=False)


def test_nearest_on_left_layout():
    rng = random.Random(3)
    blocks = [(19, 11), (45, 12), (71, 10), (97, 13), (123, 11), (149, 9)]
    row = gen_cases.nearest_on_left(rng, gen_cases.background(rng), blocks)
    for column, distance in blocks:
        assert row[column].labelled and row[column].vector == (0, 0)
        assert model.fallback_column(row, column, (0, 0), 8) == column - distance


def test_repeated_groups_layout():
    row = gen_cases.repeated_groups(random.Random(30), gen_cases.background(random.Random(4)), 20, 6)
    window = row_window(row)

    # Both searches of the first group collect B second, with bit 2 of vy set
    forward = [candidate.vector for candidate in model.search(row[20], 20, 10, window, Config())]
    backward = [candidate.vector for candidate in model.search(row[29], 29, 10, window, Config())]
    first, repeated, cleared, third, last = (row[column].vector for column in (21, 22, 25, 26, 28))
    assert repeated[1] & 4 and cleared == (repeated[0], repeated[1] & ~4)
    assert forward == [first, repeated, cleared, third, last]
    assert backward == [last, repeated, third, cleared, first]

    # Every group meets a vector that it has already collected
    for base in range(20, 80, 10):
        for column in (base, base + 9):
            visited = [row[other].vector for other in range(base + 1, base + 9)]
            found = model.search(row[column], column, 10, window, Config())
            assert len(found) == len(set(visited)) < len(visited)


def test_overrun_case_layout():
    case = gen_cases.overrun()
    reads = [(kind, value) for _, kind, index, value in case.events if index == model.STATUS_TIME]
    assert (gen_cases.RING_READ, 700) in reads

    # Equal rows under the two burst cuts
    cuts = [period for period in case.periods if period.cut_length in (539, 566)]
    assert len(cuts) == 2
    assert cuts[0].processed.entries == cuts[1].processed.entries

    # Two-candidate blocks that all pass under the fetch stalls
    stalled = [period.processed for period in case.periods
               if period.processed is not None and not period.processed.passed_through
               and period.processed.config.steps == 2 and period.processed.labelled]
    assert len(stalled) == 2
    for processed in stalled:
        assert all(len(block.candidates) == 2 and all(candidate.passed for candidate in block.candidates)
                   for block in processed.blocks)


def test_workload_case_layout():
    case = gen_cases.workload()
    latencies = [(cycle, value) for cycle, kind, value, _ in case.events if kind == gen_cases.FETCH_LATENCY]
    first_row = min(cycle for cycle, kind, _, _ in case.events if kind == gen_cases.ROW)
    assert len(latencies) == 1 and latencies[0][0] < first_row and latencies[0][1] == 100

    # Grouped rows, then rightward rows whose candidates all pass
    busy = [period.processed for period in case.periods
            if period.processed is not None and not period.processed.passed_through and period.processed.labelled]
    assert [processed.candidates_verified for processed in busy] == [272] * 12 + [152] * 6 + [100, 96]
    for processed in busy[12:18]:
        assert processed.config.distance == 1 and processed.config.threshold == 0xFFFF
        assert [block.column for block in processed.blocks] == list(range(0, COLUMNS, 9))
        assert all(block.entry.label == COVERING and len(block.candidates) == 8 for block in processed.blocks)
        assert all(candidate.passed for block in processed.blocks for candidate in block.candidates)

    # STATUS_TIME bounds at the fetch latency in force
    bounds = [value for _, kind, index, value in case.events
              if kind == gen_cases.RING_READ_MAX and index == model.STATUS_TIME]
    timing = model.RowTiming(fetch_latency=100)
    assert bounds == [model.row_cycles([8] * 34, timing)] * 2

    # Budget rows: the block at column 60 takes the last four, or is dropped with four left
    for processed, fits in zip(busy[18:], (True, False)):
        assert processed.config.budget == 100
        blocks = {block.column: block for block in processed.blocks}
        early = [10 * group + offset for group in range(6) for offset in (0, 9)]
        assert all(len(blocks[column].candidates) == 8 and blocks[column].verified for column in early)
        assert len([block for block in processed.blocks if block.verified]) == 12 + fits
        assert len(blocks[60].candidates) == (4 if fits else 8) and blocks[60].verified == fits
        assert blocks[60].requestable == (0 if fits else 4)
        assert not any(block.requestable for block in processed.blocks if block.column != 60)
        assert sum(optional for _, optional in processed.request_stream) == (0 if fits else 4)
    reads = [value for _, kind, index, value in case.events if kind == gen_cases.RING_READ and index == model.STATUS_ROW]
    assert [processed.status_row & 0x7FF for processed in busy[18:]] == [100, 96]
    assert all(processed.status_row in reads for processed in busy[18:])


def test_budget_case_layout():
    case = gen_cases.budget()
    words = case.requests()

    # Optional runs end their rows
    for word, following in zip(words, words[1:] + [0]):
        if word >> 50 & 1:
            assert word >> 48 & 1 or following >> 50 & 1
    assert sum(word >> 50 & 1 for word in words) == 6

    # Blocks at column 165 that start with three left
    rows = {period.processed.number: period.processed for period in case.periods
            if period.processed is not None and not period.processed.passed_through}
    for number, fits, count in ((23, True, 3), (29, False, 5)):
        processed = rows[number]
        assert processed.config.budget == 8
        first, last = processed.blocks
        assert (first.column, len(first.candidates), first.verified) == (120, 5, True)
        assert (last.column, len(last.candidates), last.verified) == (165, count, fits)
        assert last.requestable == (0 if fits else 3)
        assert last.fallback_column == 0
        assert processed.status_row & 0x7FF == (8 if fits else 5)
    reads = [value for _, kind, index, value in case.events if kind == gen_cases.RING_READ and index == model.STATUS_ROW]
    assert rows[23].status_row in reads and rows[29].status_row in reads


def test_core_reset_case_layout():
    case = gen_cases.core_reset()

    # Rows before the first frame start after power-on and after each core reset
    unframed = [period.processed for period in case.periods
                if period.processed is not None and period.processed.number is None]
    assert len(unframed) == 5
    for processed in unframed:
        assert processed.passed_through and processed.status_row == 0

        # Processed as row 0 of a frame, every labelled block would request a
        # candidate at every step and leave changed
        record = model.RowRecord(processed.index, 0, processed.entries, 1, 0, True, COLUMNS)
        framed = model.process_row(record, row_window(processed.entries, 0), processed.config, processed.n)
        assert [block.column for block in framed.blocks] == [60, 69, 70, 79]
        assert all(len(block.candidates) == processed.config.steps and block.verified for block in framed.blocks)
        changed = [column for column, (old, new) in enumerate(zip(processed.output, framed.output)) if old != new]
        assert changed == [60, 69, 70, 79]

    # Zero status read after each of them
    zero_reads = [cycle for cycle, kind, index, value in case.events
                  if kind == gen_cases.RING_READ and index == model.STATUS_ROW and value == 0]
    assert len(zero_reads) == 3


def test_committed_cases_match_the_model(tmp_path):
    committed = Path(__file__).resolve().parent / "cases"
    for name, build in gen_cases.CASES.items():
        print(f"regenerating {name}", flush=True)
        build().write_files(tmp_path / name)
        for generated in sorted((tmp_path / name).iterdir()):
            stored = committed / name / generated.name
            assert stored.exists(), f"{stored} is missing; run tests/gen_cases.py"
            assert stored.read_text() == generated.read_text(), f"{stored} is stale; run tests/gen_cases.py"
