#!/usr/bin/env python3
"""Writes the testbench cases tests/cases/NAME.in.hex and NAME.exp.hex from the reference model."""

import argparse
import itertools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import delavan_model as model  # noqa: E402
from delavan_model import Channel, config_beat, bits_of  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
ROWS = model.FRAME_ROWS
COLUMNS = model.FRAME_COLUMNS
ALL_ROWS = (1 << ROWS) - 1


class CaseError(Exception):
    pass


# codewords used to build patterns

def row_codeword(rng, columns=range(model.INFO_COLUMNS)):
    columns = list(columns)
    allowed = set(columns)
    while True:
        chosen = 0
        for c in rng.sample(columns, 4):
            chosen |= 1 << c
        result = model.decode_word(chosen, [], model.ROW_CODE)
        if result.ok and len(result.errors) == 2 and not result.flips & chosen and set(result.errors) <= allowed:
            return chosen | result.flips


def column_codeword(rng, weight, rows=range(ROWS)):
    rows = list(rows)
    allowed = set(rows)
    code = model.COLUMN_CODE
    while True:
        if weight == 6:
            chosen = 0
            for r in rng.sample(rows, 4):
                chosen |= 1 << r
            result = model.decode_word(chosen, [], code)
            if result.ok and len(result.errors) == 2 and not result.flips & chosen and set(result.errors) <= allowed:
                return chosen | result.flips
        else:
            word = code.encode(rng.getrandbits(code.info_bits))
            if bin(word).count("1") == weight and set(bits_of(word)) <= allowed:
                return word


def mask_of(positions):
    mask = 0
    for p in positions:
        mask |= 1 << p
    return mask


def lose_rows(channel, rng, rows, garbage=True):
    for r in rows:
        beats = rng.choice((0xFF, 1 << rng.randrange(8), rng.randrange(1, 256)))
        channel.lose(r, beats, rng.getrandbits(COLUMNS) if garbage else None)


def two_errors_per_row(channel, rng, rows=range(ROWS), columns=range(COLUMNS)):
    for r in rows:
        for c in rng.sample(list(columns), 2):
            channel.flip(r, c)


# frame patterns

def workload_frame(rng, lost, failing):
    channel = Channel.random(rng)
    two_errors_per_row(channel, rng)
    rows = rng.sample(range(ROWS), lost + failing)
    for r in rows[lost:]:
        taken = set(c for r2, c in channel.errors() if r2 == r)
        channel.flip(r, rng.choice([c for c in range(COLUMNS) if c not in taken]))
    lose_rows(channel, rng, rows[:lost])
    return channel


def dr2_frame(rng, heavy, failed_column):
    """Every row fails on arrival, one column fails in sweep 1 and every row keeps two errors."""
    channel = Channel.random(rng)
    first = column_codeword(rng, 16)
    while True:
        second = column_codeword(rng, 16)
        if second not in (first, first ^ ALL_ROWS):
            break
    for column, pattern in zip(heavy, (first, first ^ ALL_ROWS, second, second ^ ALL_ROWS)):
        channel.add_column(column, pattern)
    rows = rng.sample(range(ROWS), 3)
    channel.add_column(failed_column, mask_of(rows))
    others = [r for r in range(ROWS) if r not in rows]
    free = [c for c in range(COLUMNS) if c not in heavy and c != failed_column]
    for r, c in zip(others, rng.sample(free, len(others))):
        channel.flip(r, c)
    return channel


def flagged_columns_frame(rng, columns):
    """Six rows fail on arrival and the given columns fail in sweep 1 with three errors each."""
    channel = Channel.random(rng)
    rows = rng.sample(range(ROWS), 6)
    degree = [0] * 6
    for i, c in enumerate(columns):
        for j in range(3):
            k = (3 * i + j) % 6
            channel.flip(rows[k], c)
            degree[k] += 1
    free = [c for c in range(COLUMNS) if c not in columns]
    singles = iter(rng.sample(free, 18))
    for k, r in enumerate(rows):
        for _ in range(3 - degree[k]):
            channel.flip(r, next(singles))
    return channel


def hidden_column_frame(rng, failing_columns, hidden_columns, singles_per_row):
    """Three rows fail on arrival with errors in failing_columns. Six lost rows carry a column
    codeword in each hidden column, so those columns pass sweep 1 unchanged."""
    channel = Channel.random(rng)
    rows = rng.sample(range(ROWS), 3)
    rest = [r for r in range(ROWS) if r not in rows]
    free = [c for c in range(COLUMNS) if c not in failing_columns and c not in hidden_columns]
    singles = iter(rng.sample(free, 3 * singles_per_row))
    for r in rows:
        for c in failing_columns:
            channel.flip(r, c)
        for _ in range(singles_per_row):
            channel.flip(r, next(singles))
    hidden = column_codeword(rng, 6, rest)
    for c in hidden_columns:
        channel.add_column(c, hidden)
    lose_rows(channel, rng, bits_of(hidden), garbage=False)
    return channel, hidden


def row_word_frame(rng, lost, carriers):
    """Lost rows with garbage, and rows that carry one row codeword and so pass arrival."""
    channel = Channel.random(rng)
    rows = rng.sample(range(ROWS), lost + carriers)
    word = row_codeword(rng)
    for r in rows[lost:]:
        channel.add_row(r, word)
    lose_rows(channel, rng, rows[:lost])
    return channel, word


def column_miscorrection_frame(rng):
    """Six rows fail on arrival and one column holds four errors inside a weight-6 codeword."""
    channel = Channel.random(rng)
    word = column_codeword(rng, 6)
    positions = bits_of(word)
    rng.shuffle(positions)
    errors = positions[:4]
    column = rng.randrange(model.INFO_COLUMNS)
    others = rng.sample([r for r in range(ROWS) if not word >> r & 1], 2)
    free = [c for c in range(COLUMNS) if c != column]
    singles = iter(rng.sample(free, 14))
    for r in errors:
        channel.flip(r, column)
        channel.flip(r, next(singles))
        channel.flip(r, next(singles))
    for r in others:
        for _ in range(3):
            channel.flip(r, next(singles))
    return channel, column


def row_miscorrection_frame(rng):
    channel = Channel.random(rng)
    word = row_codeword(rng)
    row = rng.randrange(ROWS)
    positions = bits_of(word)
    rng.shuffle(positions)
    for c in positions[:4]:
        channel.flip(row, c)
    return channel, row


def product_frame(rng):
    channel = Channel.random(rng)
    row_word = row_codeword(rng)
    for r in bits_of(column_codeword(rng, 6, range(model.INFO_ROWS))):
        channel.add_row(r, row_word)
    return channel


def sparse_lost_frame(rng, lost, errors_per_row):
    """Lost rows hold the sent data with a few errors, never more than two in a column."""
    channel = Channel.random(rng)
    count = [0] * COLUMNS
    for r in rng.sample(range(ROWS), lost):
        columns = rng.sample([c for c in range(COLUMNS) if count[c] < 2], errors_per_row)
        for c in columns:
            channel.flip(r, c)
            count[c] += 1
        channel.lose(r, rng.randrange(1, 256))
    return channel


def stopping_frame(rng):
    """Six rows and six columns with three errors on every one of them."""
    channel = Channel.random(rng)
    rows = rng.sample(range(ROWS), 6)
    columns = rng.sample(range(COLUMNS), 6)
    for i, r in enumerate(rows):
        for j in range(3):
            channel.flip(r, columns[(i + j) % 6])
    return channel


def random_error_frame(rng, probability):
    channel = Channel.random(rng)
    for r in range(ROWS):
        for c in range(COLUMNS):
            if rng.random() < probability:
                channel.flip(r, c)
    return channel


def three_errors_frame(rng, row_count=6, rest_two=False):
    channel = Channel.random(rng)
    rows = rng.sample(range(ROWS), row_count)
    columns = iter(rng.sample(range(COLUMNS), 3 * row_count))
    for r in rows:
        for _ in range(3):
            channel.flip(r, next(columns))
    if rest_two:
        two_errors_per_row(channel, rng, [r for r in range(ROWS) if r not in rows])
    return channel, rows


def failing_column(rng, rows, weight):
    """A column pattern that the column decoder rejects without erasures."""
    rows = list(rows)
    while True:
        word = mask_of(rng.sample(rows, weight))
        if not model.decode_word(word, [], model.COLUMN_CODE).ok:
            return word


def column_words_over(rows):
    """Every weight-8 column codeword that holds the five given rows."""
    base = mask_of(rows)
    others = [r for r in range(ROWS) if r not in rows]
    words = []
    for extra in itertools.combinations(others, 3):
        word = base | mask_of(extra)
        if model.COLUMN_CODE.is_codeword(word):
            words.append(word)
    return words


def lose_dirty_rows(channel, rng):
    for r in sorted(set(r for r, c in channel.errors())):
        channel.lose(r, rng.randrange(1, 256))


def anchor_frame(rng, flagged, hidden, columns, stale=(), whole=True):
    """Every row with an error is lost, so sweep 1 runs without erasures. The flagged columns fail
    there, and the other errors lie in column codewords that sweep 1 leaves alone, placed first in
    the stale columns. Five anchor rows fail the row solve, so sweep 2 decodes every column with
    five erasures and any wrong row correction or extra row flag makes a column fail. With up to
    two flagged columns the first anchor has errors in exactly the flagged and stale columns."""
    limit = (5 - flagged) // 2 if flagged <= 5 else 2
    while True:
        anchors = rng.sample(range(ROWS), 5)
        words = column_words_over(anchors) if flagged <= 5 else []
        if flagged > 5 or len(words) >= 3:
            break
    whole_row = anchors[0] if whole and flagged <= 2 and len(stale) == 5 - flagged and hidden >= len(stale) - 3 else None
    others = [r for r in range(ROWS) if r not in anchors]
    order = list(stale) + [c for c in rng.sample(range(COLUMNS), COLUMNS) if c not in stale and c not in columns]
    patterns = {}
    load = [0] * ROWS
    hidden_words = rng.sample(words, 3) if flagged <= 5 else []
    for word in hidden_words:
        for r in bits_of(word):
            load[r] += 1
    for index in range(hidden):
        for _ in range(2000):
            word = column_codeword(rng, 6)
            if whole_row is not None and (word >> whole_row & 1) != (len(hidden_words) < len(stale)):
                continue
            if all(r == whole_row if r in anchors else load[r] < limit for r in bits_of(word)):
                hidden_words.append(word)
                for r in bits_of(word):
                    load[r] += 1
                break
    for c, word in zip(order, hidden_words):
        patterns[c] = word
    for c in columns:
        if flagged <= 5:
            while True:
                word = failing_column(rng, range(ROWS), rng.randint(3, 14))
                if whole_row is None or word >> whole_row & 1:
                    break
        else:
            while True:
                extra = [r for r in rng.sample(others, rng.randint(0, 4)) if load[r] < 2]
                word = mask_of(anchors) | mask_of(extra)
                if not model.decode_word(word, [], model.COLUMN_CODE).ok:
                    break
            for r in extra:
                load[r] += 1
        patterns[c] = word
    channel = Channel.random(rng)
    for c, word in patterns.items():
        channel.add_column(c, word)
    lose_dirty_rows(channel, rng)
    return channel, sorted(columns), mask_of(anchors)


def covering_columns(rng, count, covered, avoid=()):
    """Flagged columns, in erasure order, that add the most unseen bit values of each erasure
    position and nibble values of each locator unit (positions 0, 2 and 4 share one, 1 and 3 the other)."""
    best = None
    for trial in range(300):
        if count <= 16 and trial % 2:
            band = rng.randrange(16)
            pool = [c for c in range(16 * band, 16 * band + 16) if c not in avoid]
        else:
            pool = [c for c in range(COLUMNS) if c not in avoid]
        if len(pool) < count:
            continue
        columns = sorted(rng.sample(pool, count))
        items = set()
        for position, c in enumerate(columns[:5]):
            unit = position % 2
            items |= {("low", unit, c & 15), ("high", unit, c >> 4), ("edge", unit, c == 255)}
            items |= {("bit", position, b, c >> b & 1) for b in range(8)}
        gain = len(items - covered)
        if best is None or gain > best[0]:
            best = (gain, columns, items)
    return best[1], best[2]


def wide_frame(rng, columns):
    """Six rows of one column codeword fail the row solve, and every flagged column holds exactly two
    of their bits, so sweep 2 runs without erasures with every flagged column at two errors."""
    channel = Channel.random(rng)
    word = column_codeword(rng, 6)
    rows = bits_of(word)
    others = [r for r in range(ROWS) if r not in rows]
    hidden = rng.choice([c for c in range(COLUMNS) if c not in columns])
    channel.add_column(hidden, word)
    for c in columns:
        while True:
            pattern = mask_of(rng.sample(rows, 2) + rng.sample(others, rng.randint(1, 12)))
            if not model.decode_word(pattern, [], model.COLUMN_CODE).ok:
                break
        channel.add_column(c, pattern)
    lose_dirty_rows(channel, rng)
    return channel, sorted(columns), word


def erased_frame(rng, lost, carriers=0):
    """Lost rows with random data, one or two arrival errors in every other row, and carrier rows whose
    row codewords pass arrival and leave one error in a column, or two where the carriers overlap.
    Returns the channel and the columns that carry errors outside the lost rows."""
    channel = Channel.random(rng)
    rest = [r for r in range(ROWS) if r not in lost]
    first = row_codeword(rng)
    carried = 0
    for index, r in enumerate(rng.sample(rest, carriers)):
        word = first
        while index > 0 and (word == first or bin(word & first).count("1") < 2):
            word = row_codeword(rng)
        channel.add_row(r, word)
        carried |= word
    for r in rest:
        for c in rng.sample(range(COLUMNS), rng.choice((1, 2))):
            channel.flip(r, c)
    for r in lost:
        channel.lose(r, rng.choice((0xFF, 1 << rng.randrange(8))), rng.getrandbits(COLUMNS))
    return channel, bits_of(carried)


def failed_within(columns):
    def check(result, channel):
        found = result.sweeps[0].failed_columns
        if not found or not set(found) <= set(columns):
            return "sweep 1 failed columns %s, not among %s" % (found, columns)
        return None
    return check


def four_sweep_pattern(seed):
    """Error pattern of lost rows that needs four sweeps, so that every limit from 1 to 4 gives another result."""
    rng = random.Random(seed)
    while True:
        channel = Channel([0] * model.INFO_ROWS)
        rows = rng.sample(range(ROWS), rng.randint(6, 10))
        for c in rng.sample(range(model.INFO_COLUMNS), rng.randint(6, 14)):
            for r in rng.sample(rows, rng.choice((2, 3, 3, 3))):
                channel.flip(r, c)
        lost = mask_of(rows)
        results = [model.decode_frame(channel.received, lost, limit) for limit in (1, 2, 3, 4)]
        outcomes = set((result.status, tuple(result.rows[:model.INFO_ROWS])) for result in results)
        if len(outcomes) == 4 and results[3].rows == channel.sent:
            return channel.errors(), rows


def four_sweep_frame(rng, pattern):
    errors, rows = pattern
    channel = Channel.random(rng)
    for r, c in errors:
        channel.flip(r, c)
    lose_rows(channel, rng, rows, garbage=False)
    return channel


# case assembly

class Case:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.beats = []
        self.frames = []

    def frame(self, channel, note, check=None, header_lost=False):
        self.beats += channel.beats(self.rng.getrandbits(24), header_lost)
        self.frames.append((channel, note, check))

    def config(self, iterations, bypass=False):
        self.beats.append(config_beat(iterations, bypass, self.rng.getrandbits(24)))

    def discard(self, data, first):
        self.beats.append((first, bool(self.rng.getrandbits(1)), data & 0xFFFFFFFF, False))

    def build(self):
        stream = model.StreamModel()
        out = stream.run([beat[:3] for beat in self.beats])
        if len(stream.frames) != len(self.frames):
            raise CaseError("%s: %d frames parsed, %d built" % (self.name, len(stream.frames), len(self.frames)))
        for index, (record, (channel, note, check)) in enumerate(zip(stream.frames, self.frames)):
            if record.rows != channel.received or record.lost_rows != channel.lost_rows:
                raise CaseError("%s frame %d: stream does not carry the frame" % (self.name, index))
            if check is not None:
                problem = check(record.result, channel)
                if problem:
                    raise CaseError("%s frame %d (%s): %s" % (self.name, index, note, problem))
        self.records = stream.frames
        self.out = out
        return self

    def write(self, directory):
        head = ["// generated by model/make_cases.py, do not edit", "// " + self.description]
        lines = list(head)
        for first, lost, data, header in self.beats:
            lines.append("%09x" % (header << 34 | lost << 33 | first << 32 | data))
        lines.append("%09x" % (1 << 35))
        (directory / (self.name + ".in.hex")).write_text("\n".join(lines) + "\n")
        lines = list(head)
        for first, last, data in self.out:
            lines.append("%09x" % (last << 33 | first << 32 | data))
        lines.append("%09x" % (1 << 35))
        (directory / (self.name + ".exp.hex")).write_text("\n".join(lines) + "\n")

    def summary(self):
        lines = ["%s: %s" % (self.name, self.description)]
        for index, (record, (channel, note, check)) in enumerate(zip(self.records, self.frames)):
            result = record.result
            clean = result.rows[:model.INFO_ROWS] == channel.sent[:model.INFO_ROWS]
            lines.append("  frame %2d  limit %d%s  status %08x  %s  %s" % (
                index, record.iterations, " bypass" if record.bypass else "", result.status,
                "exact" if clean else "differs", note))
        return "\n".join(lines)


# checks on frame results

def exact(result, channel):
    if result.rows != channel.sent:
        return "not decoded to the sent frame"
    if result.status >> 16:
        return "status reports failures"
    return None


def all_of(*checks):
    def combined(result, channel):
        for check in checks:
            problem = check(result, channel)
            if problem:
                return problem
        return None
    return combined


def sweep_failed(sweep, columns):
    def check(result, channel):
        found = result.sweeps[sweep - 1].failed_columns
        if found != sorted(columns):
            return "sweep %d failed columns %s, not %s" % (sweep, found, sorted(columns))
        return None
    return check


def no_erasures(sweep):
    def check(result, channel):
        if result.sweeps[sweep - 1].erasure_rows:
            return "sweep %d decoded with erasures" % sweep
        return None
    return check


def solve(sweep, flags=0, writes=None):
    def check(result, channel):
        trace = result.sweeps[sweep - 1]
        if trace.solve_flags != flags:
            return "row solve %d flags %08x, not %08x" % (sweep, trace.solve_flags, flags)
        if writes is not None and trace.solve_writes != writes:
            return "row solve %d made %d writes, not %d" % (sweep, trace.solve_writes, writes)
        return None
    return check


def arrival(flags):
    def check(result, channel):
        if result.arrival_flags != flags:
            return "arrival flags %08x, not %08x" % (result.arrival_flags, flags)
        return None
    return check


def failing(result, channel):
    if not (result.failed_rows and result.failed_columns):
        return "frame does not report failed rows and columns"
    return None


def status_is(value):
    def check(result, channel):
        if result.status != value:
            return "status %08x, not %08x" % (result.status, value)
        return None
    return check


def differs(result, channel):
    if result.rows[:model.INFO_ROWS] == channel.sent[:model.INFO_ROWS]:
        return "information rows came out right"
    return None


# cases

def workload_case(name, description, seed, count):
    case = Case(name, description, seed)
    rng = case.rng
    for index in range(count):
        lost = (0, 1, 0, 2)[index % 4]
        failing_rows = (0, 0, 2, 1, 3, 0, 1, 0)[index % 8]
        note = "two errors in every row, %d lost rows, %d rows with a third error" % (lost, failing_rows)
        case.frame(workload_frame(rng, lost, failing_rows), note, exact)
    return case


def limits_case():
    case = Case("limits", "patterns at, just beyond and well past the limits of both codes", 101)
    rng = case.rng

    channel = Channel.random(rng)
    lose_rows(channel, rng, (0, 7, 15, 23, 31))
    case.frame(channel, "five lost rows including rows 0 and 31", all_of(exact, arrival(mask_of((0, 7, 15, 23, 31)))))

    channel = Channel.random(rng)
    lost = rng.sample(range(ROWS), 5)
    two_errors_per_row(channel, rng, [r for r in range(ROWS) if r not in lost])
    lose_rows(channel, rng, lost)
    case.frame(channel, "five lost rows and two errors in every other row", exact)

    channel, word = row_word_frame(rng, 1, 2)
    case.frame(channel, "one lost row and two errors in six columns", all_of(exact, sweep_failed(1, [])))

    channel, word = row_word_frame(rng, 3, 1)
    case.frame(channel, "three lost rows and one error in six columns", all_of(exact, sweep_failed(1, [])))

    channel = Channel.random(rng)
    for r in range(ROWS):
        channel.flip(r, 255)
        channel.flip(r, rng.randrange(255))
    case.frame(channel, "two errors in every row, one of them in column 255", all_of(exact, arrival(0)))

    channel = Channel.random(rng)
    two_errors_per_row(channel, rng, range(24, 32), range(200, 256))
    two_errors_per_row(channel, rng, range(24))
    case.frame(channel, "two errors in every row, clustered in rows 24 to 31", exact)

    columns = sorted(rng.sample(range(COLUMNS), 5))
    case.frame(flagged_columns_frame(rng, columns), "row solve with five flagged columns",
               all_of(exact, no_erasures(1), sweep_failed(1, columns), solve(1)))

    columns = [0, 1, 128, 254, 255]
    case.frame(flagged_columns_frame(rng, columns), "row solve with flagged columns 0, 1, 128, 254 and 255",
               all_of(exact, no_erasures(1), sweep_failed(1, columns), solve(1)))

    columns = sorted(rng.sample(range(COLUMNS), 3))
    channel, hidden = hidden_column_frame(rng, columns, [rng.choice([c for c in range(COLUMNS) if c not in columns])], 0)
    case.frame(channel, "row solve with three flagged columns and one error in six rows",
               all_of(exact, sweep_failed(1, columns), solve(1)))

    channel, word = row_word_frame(rng, 4, 1)
    case.frame(channel, "four lost rows and one error in six columns (2nu+rho = 6)",
               sweep_failed(1, bits_of(word)))

    columns = sorted(rng.sample(range(COLUMNS), 2))
    free = [c for c in range(COLUMNS) if c not in columns]
    channel, hidden = hidden_column_frame(rng, columns, rng.sample(free, 2), 1)
    case.frame(channel, "row solve with two flagged columns and two errors in six rows (2nu+rho = 6)",
               all_of(sweep_failed(1, columns), solve(1, hidden), status_is(9 | 6 << 25)))

    channel, word = row_word_frame(rng, 5, 1)
    case.frame(channel, "five lost rows and one error in six columns (2nu+rho = 7)")

    channel, word = row_word_frame(rng, 3, 2)
    case.frame(channel, "three lost rows and two errors in six columns (2nu+rho = 7)")

    case.frame(sparse_lost_frame(rng, 6, 24), "six lost rows, decoded without erasures",
               all_of(exact, no_erasures(1)))

    channel = Channel.random(rng)
    for r in (0, 30, 31):
        channel.flip(r, 255)
        for c in rng.sample(range(255), 2):
            channel.flip(r, c)
    lose_rows(channel, rng, [5])
    case.frame(channel, "rows 0, 30 and 31 with three errors each, one in column 255", exact)

    channel, _ = column_miscorrection_frame(rng)
    case.frame(channel, "four errors in one column that the column decoder miscorrects",
               all_of(exact, no_erasures(1), sweep_failed(1, []), solve(1)))

    channel, _ = row_miscorrection_frame(rng)
    case.frame(channel, "four errors in one row that the arrival decoder miscorrects", all_of(exact, arrival(0)))

    case.frame(product_frame(rng), "product of two weight-6 codewords, not detected",
               all_of(status_is(0), differs))
    return case


def dr2_case():
    case = Case("dr2", "every row solved with two errors and one erased column, and corrections at the edges", 202)
    rng = case.rng
    layouts = [
        (rng.sample(range(COLUMNS), 5), "random columns"),
        ([0, 254, 1, 255, 128], "row corrections in columns 0, 1, 254 and 255"),
        ([100, 101, 102, 103, 255], "row corrections in columns 100 to 103, column 255 flagged"),
        ([1, 253, 2, 254, 0], "row corrections in columns 1, 2, 253 and 254, column 0 flagged"),
        ([10, 11, 12, 13, 14], "row corrections in columns 10 to 13, column 14 flagged"),
    ]
    for columns, note in layouts:
        heavy, failed = columns[:4], columns[4]
        case.frame(dr2_frame(rng, heavy, failed), "one failed column and two errors left in every row, " + note,
                   all_of(exact, arrival(ALL_ROWS), no_erasures(1), sweep_failed(1, [failed]), solve(1, 0, 65)))

    channel = Channel.random(rng)
    for r in range(ROWS):
        for c in rng.choice(((0, 1), (254, 255), (0, 255), (1, 254), (0, 254), (1, 255))):
            channel.flip(r, c)
    case.frame(channel, "arrival corrections in columns 0, 1, 254 and 255", all_of(exact, arrival(0)))

    channel = Channel.random(rng)
    for r in range(ROWS):
        c = rng.randrange(COLUMNS - 1)
        channel.flip(r, c)
        channel.flip(r, c + 1)
    case.frame(channel, "arrival corrections in adjacent columns", all_of(exact, arrival(0)))
    return case


def config_case():
    case = Case("config", "configuration packets between frames, invalid limits, bypass and discarded beats", 303)
    rng = case.rng
    patterns = [four_sweep_pattern(3031), four_sweep_pattern(3032)]

    def deep(limit, index):
        channel = four_sweep_frame(rng, patterns[index % 2])
        check = exact if limit == 4 else differs
        case.frame(channel, "needs four sweeps, limit %d" % limit, check)

    case.frame(workload_frame(rng, 1, 1), "default configuration", exact)
    case.config(1)
    deep(1, 0)
    case.discard(0x5A000000 | rng.getrandbits(24), True)
    case.discard(0xA5000000 | rng.getrandbits(24), False)
    case.discard(rng.getrandbits(32), False)
    case.config(3)
    deep(3, 1)
    case.discard(0xC2000003, True)
    case.discard(0xA4000000 | rng.getrandbits(24), True)
    case.config(4)
    deep(4, 0)
    case.config(0)
    deep(4, 1)
    case.config(5)
    case.discard(0x00000000, True)
    case.config(6)
    deep(4, 0)
    case.config(7)
    deep(4, 1)
    case.config(2)
    deep(2, 0)
    case.config(3, bypass=True)
    case.frame(workload_frame(rng, 1, 1), "bypass", status_is(model.BYPASS_STATUS))
    case.frame(four_sweep_frame(rng, patterns[1]), "bypass, header with in_lost high",
               status_is(model.BYPASS_STATUS), header_lost=True)
    case.discard(0xFFFFFFFF, True)
    case.config(7, bypass=False)
    deep(3, 1)
    channel = workload_frame(rng, 0, 2)
    for index in rng.sample(range(model.DATA_BEATS), 6) + [0, model.DATA_BEATS - 1]:
        channel.inside_first[index] = True
    channel.received[0] = channel.received[0] & ~0xFF000000 | 0xA5000000
    case.frame(channel, "limit 3, in_first high on data beats", exact)
    case.config(2)
    case.frame(workload_frame(rng, 2, 1), "back to limit 2", exact)
    deep(2, 1)
    return case


def mixed_case(name, description, seed, count):
    case = Case(name, description, seed)
    rng = case.rng
    pattern = four_sweep_pattern(seed)
    for index in range(count):
        kind = index % 6
        if kind == 0:
            case.frame(workload_frame(rng, 1, 1), "two errors in every row, one lost row", exact)
        elif kind == 1:
            heavy = rng.sample(range(COLUMNS), 5)
            case.frame(dr2_frame(rng, heavy[:4], heavy[4]), "row solve with 65 writes", exact)
        elif kind == 2:
            channel = Channel.random(rng)
            lose_rows(channel, rng, rng.sample(range(ROWS), 5))
            case.frame(channel, "five lost rows", exact)
        elif kind == 3:
            case.frame(four_sweep_frame(rng, pattern), "needs four sweeps, limit 2", differs)
        elif kind == 4:
            case.frame(random_error_frame(rng, 0.03), "random errors, fails", failing)
        else:
            case.frame(Channel.random(rng), "no errors", exact)
    return case


def bist_case():
    case = mixed_case("bist", "8 frames of mixed patterns around memory test access, then 7 single-sweep frames "
                      "that arrive as test access is requested", 808, 8)
    case.config(1)
    for _ in range(7):
        lost = case.rng.sample(range(ROWS), 5)
        channel, _ = erased_frame(case.rng, lost)
        case.frame(channel, "five lost rows, arrival errors in every other row, header offered as bist_en rises",
                   all_of(exact, arrival(mask_of(lost))))
    return case


def heavy_case():
    case = Case("heavy", "frames beyond the limit: many lost rows, many errors, frames that fail", 909)
    rng = case.rng

    channel, rows = three_errors_frame(rng)
    case.frame(channel, "six rows with three errors in 18 columns",
               all_of(exact, arrival(mask_of(rows)), no_erasures(1)))
    channel, rows = three_errors_frame(rng, 6, True)
    case.frame(channel, "six rows with three errors in 18 columns, two errors in every other row",
               all_of(exact, no_erasures(1)))
    channel, rows = three_errors_frame(rng, 10)
    case.frame(channel, "ten rows with three errors in 30 columns", all_of(exact, no_erasures(1)))

    for lost in (6, 7, 8):
        channel = Channel.random(rng)
        lose_rows(channel, rng, rng.sample(range(ROWS), lost))
        case.frame(channel, "%d lost rows with random data" % lost, failing)

    case.frame(sparse_lost_frame(rng, 7, 30), "seven lost rows with sparse errors", exact)
    case.frame(sparse_lost_frame(rng, 8, 40), "eight lost rows with sparse errors", exact)

    channel = Channel.random(rng)
    lost = rng.sample(range(ROWS), 6)
    two_errors_per_row(channel, rng, [r for r in range(ROWS) if r not in lost])
    lose_rows(channel, rng, lost)
    case.frame(channel, "six lost rows with random data, two errors in every other row", failing)

    case.frame(stopping_frame(rng), "six rows and six columns with three errors each",
               all_of(failing, status_is(6 << 16 | 6 << 25)))

    channel = Channel.random(rng)
    top, left = rng.randrange(ROWS - 8), rng.randrange(COLUMNS - 8)
    for r in range(top, top + 8):
        for c in range(left, left + 8):
            channel.flip(r, c)
    case.frame(channel, "burst of 8 by 8 errors")

    for probability in (0.004, 0.01, 0.02):
        case.frame(random_error_frame(rng, probability), "random errors, probability %g" % probability)
    for probability in (0.03, 0.05, 0.2):
        case.frame(random_error_frame(rng, probability), "random errors, probability %g, fails" % probability,
                   failing)

    channel = Channel.random(rng)
    lose_rows(channel, rng, rng.sample(range(ROWS), 5))
    rows = [r for r in range(ROWS) if not channel.lost_rows >> r & 1]
    for r in rng.sample(rows, 3):
        for c in rng.sample(range(COLUMNS), 3):
            channel.flip(r, c)
    case.frame(channel, "five lost rows and three rows with three errors")

    case.frame(four_sweep_frame(rng, four_sweep_pattern(9091)), "needs four sweeps, limit 2", differs)
    return case


def erasures_case():
    case = Case("erasures", "single sweeps with every row as each of up to five erasures", 1010)
    rng = case.rng
    case.config(1)
    for first in range(ROWS - 4):
        lost = list(range(first, first + 5))
        channel, carried = erased_frame(rng, lost, 1)
        case.frame(channel, "lost rows %d to %d, one carrier row beyond the column code" % (first, first + 4),
                   all_of(arrival(mask_of(lost)), failed_within(carried)))
    for lost in ([30, 31], [31], [0, 1], [0, 1, 2], rng.sample(range(ROWS), 3), rng.sample(range(ROWS), 1), []):
        carriers = 2 if len(lost) <= 1 else 1
        channel, _ = erased_frame(rng, lost, carriers)
        rows = ", ".join(str(r) for r in lost) if lost else "none"
        case.frame(channel, "lost rows %s, %d carrier rows" % (rows, carriers),
                   all_of(exact, arrival(mask_of(lost)), sweep_failed(1, [])))
    for lost, carriers in ((rng.sample(range(ROWS), 2), 2), (rng.sample(range(ROWS), 4), 1)):
        channel, carried = erased_frame(rng, lost, carriers)
        case.frame(channel, "%d lost rows, %d carrier rows, beyond the column code" % (len(lost), carriers),
                   failed_within(carried))
    return case


def solve_case():
    case = Case("solve", "row solves in which every row answer is checked by sweep 2, against a slow output", 1111)
    rng = case.rng
    covered = set()
    # first five failed columns of the last sweep, which the next row solve holds beyond its erasures
    register = [0] * 5

    def add(channel, note, check):
        case.frame(channel, note, check)
        for sweep in model.decode_frame(channel.received, channel.lost_rows).sweeps:
            for index, c in enumerate(sweep.failed_columns[:5]):
                register[index] = c

    def anchored(flagged, hidden, columns=None):
        stale = register[flagged:] if flagged <= 5 else []
        for attempt in range(100):
            items = set()
            chosen = columns
            if chosen is None:
                chosen, items = covering_columns(rng, flagged, covered if flagged <= 5 else set(), stale)
            channel, flagged_columns, anchors = anchor_frame(rng, flagged, hidden, chosen, stale, attempt < 50)
            result = model.decode_frame(channel.received, channel.lost_rows)
            trace = result.sweeps[0]
            if trace.failed_columns == flagged_columns and trace.solve_flags == anchors and result.rows == channel.sent:
                break
        else:
            raise CaseError("solve: no anchor frame with %d flagged columns" % flagged)
        if flagged <= 5:
            covered.update(items)
        add(channel, "%d flagged columns, %d more hidden columns, five anchor rows" % (flagged, hidden),
            all_of(exact, sweep_failed(1, flagged_columns), solve(1, anchors)))

    def wide(flagged, columns=None):
        items = set()
        if columns is None:
            columns, items = covering_columns(rng, flagged, covered)
        covered.update(items)
        for _ in range(100):
            channel, flagged_columns, word = wide_frame(rng, columns)
            result = model.decode_frame(channel.received, channel.lost_rows)
            if result.sweeps[0].failed_columns == flagged_columns and result.sweeps[0].solve_flags == word:
                break
        else:
            raise CaseError("solve: no wide frame with %d flagged columns" % flagged)
        add(channel, "%d flagged columns, six rows of a column codeword fail the row solve" % flagged,
            all_of(sweep_failed(1, flagged_columns), solve(1, word), status_is(result.status), sweep_failed(2, [])))

    def noise():
        add(random_error_frame(rng, 0.05), "random errors, fails", failing)

    wide(5)
    anchored(0, 2)
    anchored(6, 0)
    anchored(1, 2)
    wide(4)
    anchored(2, 1)
    noise()
    wide(5)
    anchored(3, 1)
    wide(5)
    anchored(0, 4)
    noise()
    anchored(7, 0)
    wide(5, [0, 1, 2, 3, 4])
    anchored(1, 3)
    wide(4)
    anchored(3, 0, [0, 1, 2])
    noise()
    anchored(2, 2)
    wide(5)
    anchored(1, 1)
    anchored(6, 2)
    wide(4)
    anchored(0, 2)
    noise()
    wide(5)
    anchored(3, 2)
    anchored(2, 0)
    return case


def all_cases():
    return [
        workload_case("workload", "16 frames at full rate, two errors in every row, some lost and failing rows",
                      11, 16),
        workload_case("linerate", "12 frames like workload for the paced input", 12, 12),
        limits_case(),
        dr2_case(),
        config_case(),
        mixed_case("core_reset", "22 frames of mixed patterns for the core reset run and its placed link drops", 505, 22),
        mixed_case("out_reset", "52 frames of mixed patterns for the output reset run and its short reset pulses", 606, 52),
        mixed_case("backpressure", "22 frames of mixed patterns against output backpressure and with the last data beat late", 707, 22),
        bist_case(),
        heavy_case(),
        erasures_case(),
        solve_case(),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"))
    parser.add_argument("--summary", default=str(REPOSITORY / "build" / "model" / "cases.txt"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summaries = []
    for case in all_cases():
        case.build().write(out)
        summaries.append(case.summary())
        print("%-12s %3d frames, %5d input beats" % (case.name, len(case.frames), len(case.beats)))
    summary = pathlib.Path(args.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n\n".join(summaries) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CaseError as error:
        print("case error:", error)
        sys.exit(1)
