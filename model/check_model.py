#!/usr/bin/env python3
"""Self-test of the reference model, exiting non-zero when any check fails."""

import argparse
import itertools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import delavan_model as model  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)
    return condition


def direct_syndromes(bits, code):
    field = code.field
    result = []
    for j in range(5):
        value = 0
        for p in model.bits_of(bits):
            value ^= field.power(field.locator(p), j)
        result.append(value)
    return result


def check_codes(rng):
    for code, degree in ((model.ROW_CODE, 16), (model.COLUMN_CODE, 10)):
        field = code.field
        check(code.parity_bits == degree, "%s generator degree %d" % (code.name, code.parity_bits))
        check(model.gf2_mod((1 << field.order) | 1, code.generator) == 0,
              "%s generator divides x^n - 1" % code.name)
        for exponent in (1, 2, 3, 4):
            value = field.evaluate([code.generator >> i & 1 for i in range(code.parity_bits, -1, -1)],
                                   field.exp[exponent])
            check(value == 0, "%s generator has root of exponent %d" % (code.name, exponent))
        for _ in range(200):
            word = code.encode(rng.getrandbits(code.info_bits))
            polynomial = 0
            for p in range(field.order):
                if word >> p & 1:
                    polynomial |= 1 << (field.order - 1 - p)
            check(model.gf2_mod(polynomial, code.generator) == 0, "%s codeword divisible by g" % code.name)
            check(bin(word).count("1") % 2 == 0, "%s codeword has even weight" % code.name)
            check(code.syndromes(word) == (0, 0, 0), "%s encoder gives zero syndromes" % code.name)
            noise = word ^ rng.getrandbits(code.length)
            s = direct_syndromes(noise, code)
            check(code.syndromes(noise) == (s[0], s[1], s[3]), "%s table syndromes" % code.name)
            check(s[2] == field.mul(s[1], s[1]) and s[4] == field.mul(s[2], s[2]),
                  "%s binary syndrome identities" % code.name)
    for _ in range(5):
        channel = model.Channel.random(rng)
        check(all(model.row_syndromes(row) == (0, 0, 0) for row in channel.sent), "frame rows are codewords")
        check(all(model.column_syndromes(column) == (0, 0, 0) for column in model.rows_to_columns(channel.sent)),
              "frame columns are codewords")
        check(all(channel.sent[r] & ((1 << model.INFO_COLUMNS) - 1) == channel.info_rows[r]
                  for r in range(model.INFO_ROWS)), "frame is systematic")


def check_correction(rng):
    for code in (model.COLUMN_CODE, model.ROW_CODE):
        for trial in range(3000):
            word = code.encode(rng.getrandbits(code.info_bits))
            rho = trial % 6
            nu = rng.randint(0, (5 - rho) // 2)
            positions = rng.sample(range(code.length), rho + nu)
            erasures, errors = positions[:rho], positions[rho:]
            received = word
            for p in errors:
                received ^= 1 << p
            for p in erasures:
                if rng.getrandbits(1):
                    received ^= 1 << p
            result = model.decode_word(received, erasures, code)
            check(result.ok and received ^ result.flips == word,
                  "%s corrects nu=%d rho=%d" % (code.name, nu, rho))
        for trial in range(500):
            word = code.encode(rng.getrandbits(code.info_bits))
            erasures = rng.sample(range(code.length), rng.randint(6, 12))
            received = word
            for p in rng.sample(range(code.length), rng.randint(0, 2)):
                received ^= 1 << p
            result = model.decode_word(received, erasures, code)
            check(result.ok and received ^ result.flips == word and result.erasures == [],
                  "%s ignores more than five erasures" % code.name)
        for trial in range(300):
            erasures = rng.sample(range(code.length), rng.randint(0, 5))
            full = model.decode_syndromes((0, 0, 0), erasures, code, shortcut=False)
            check(full.ok and full.flips == 0, "%s zero syndromes succeed on the full path" % code.name)


def mask_of(positions):
    mask = 0
    for p in positions:
        mask |= 1 << p
    return mask


def brute_force(received, erasures, code):
    erasures = list(erasures)
    if len(erasures) > model.MAX_ERASURES:
        erasures = []
    rho = len(erasures)
    limit = (5 - rho) // 2
    others = [p for p in range(code.length) if p not in erasures]
    found = []
    for nu in range(limit + 1):
        for chosen in itertools.combinations(others, nu):
            base = 0
            for p in chosen:
                base |= 1 << p
            for assignment in range(1 << rho):
                pattern = base
                for i, p in enumerate(erasures):
                    if assignment >> i & 1:
                        pattern |= 1 << p
                if code.is_codeword(received ^ pattern):
                    found.append(pattern)
    return found


def check_brute_force_column(rng, count):
    code = model.COLUMN_CODE
    outcomes = {}
    for trial in range(count):
        erasures = rng.sample(range(code.length), rng.choice((0, 1, 2, 3, 4, 5, 5, 6, 7)))
        if trial % 3 == 0:
            received = rng.getrandbits(code.length)
        elif trial % 3 == 1:
            received = code.encode(rng.getrandbits(code.info_bits))
            for p in rng.sample(range(code.length), rng.randint(1, 7)):
                received ^= 1 << p
        else:
            received = code.encode(rng.getrandbits(code.info_bits)) ^ rng.getrandbits(code.length) & mask_of(erasures)
            outside = [p for p in range(code.length) if p not in erasures]
            for p in rng.sample(outside, rng.randint(0, 3)):
                received ^= 1 << p
        found = brute_force(received, erasures, code)
        result = model.decode_word(received, erasures, code)
        check(len(found) <= 1, "bounded-distance answer is unique")
        if found:
            check(result.ok and result.flips == found[0], "Peterson finds the pattern %x %s" % (received, erasures))
        else:
            check(not result.ok, "Peterson fails where no pattern exists %x %s" % (received, erasures))
        key = (min(len(erasures), 6), bool(found))
        outcomes[key] = outcomes.get(key, 0) + 1
    return outcomes


class RowSearch:
    """Exhaustive bounded-distance search on the row code through a table of all patterns of weight 2 or less."""

    def __init__(self):
        code = model.ROW_CODE
        self.table = {0: 0}
        for p in range(code.length):
            self.table[code.position_syndromes[p]] = 1 << p
        for p, q in itertools.combinations(range(code.length), 2):
            self.table[code.position_syndromes[p] ^ code.position_syndromes[q]] = 1 << p | 1 << q

    def __call__(self, received, erasures):
        code = model.ROW_CODE
        used = list(erasures) if len(erasures) <= model.MAX_ERASURES else []
        limit = (5 - len(used)) // 2
        found = []
        for assignment in range(1 << len(used)):
            word = received
            for i, p in enumerate(used):
                if assignment >> i & 1:
                    word ^= 1 << p
            pattern = self.table.get(code.packed_syndromes(word))
            if pattern is None or bin(pattern).count("1") > limit or any(pattern >> p & 1 for p in used):
                continue
            if code.is_codeword(word ^ pattern):
                found.append(received ^ word ^ pattern)
        return found


def check_brute_force_row(rng, count, search):
    code = model.ROW_CODE
    outcomes = {True: 0, False: 0}
    for trial in range(count):
        received = code.encode(rng.getrandbits(code.info_bits))
        for p in rng.sample(range(code.length), rng.randint(0, 6)):
            received ^= 1 << p
        erasures = rng.sample(range(code.length), rng.choice((0, 1, 2, 3, 4, 5, 6)))
        found = search(received, erasures)
        result = model.decode_word(received, erasures, code)
        check(len(found) <= 1, "row answer is unique")
        if found:
            check(result.ok and result.flips == found[0], "row Peterson finds the pattern")
        else:
            check(not result.ok, "row Peterson fails where no pattern exists")
        outcomes[bool(found)] += 1
    return outcomes


def independent_frame(rows, lost_rows, iterations, search):
    """The frame decoding steps written out on a bit matrix, with exhaustive searches for the decoders."""
    bit = [[rows[r] >> c & 1 for c in range(model.FRAME_COLUMNS)] for r in range(model.FRAME_ROWS)]
    pending = [[0] * model.FRAME_COLUMNS for _ in range(model.FRAME_ROWS)]

    def row_word(r):
        return sum(bit[r][c] << c for c in range(model.FRAME_COLUMNS))

    def row_decode(word, erasures):
        if model.ROW_CODE.is_codeword(word):
            return [0]
        return search(word, erasures)

    flags = []
    for r in range(model.FRAME_ROWS):
        found = [] if lost_rows >> r & 1 else row_decode(row_word(r), [])
        if not found:
            flags.append(r)
            continue
        for c in model.bits_of(found[0]):
            pending[r][c] = 1

    corrected = 0
    for sweep in range(1, iterations + 1):
        erasure_rows = flags if len(flags) <= model.MAX_ERASURES else []
        failed = []
        for c in range(model.FRAME_COLUMNS):
            read = sum(bit[r][c] << r for r in range(model.FRAME_ROWS))
            column = read ^ sum(pending[r][c] << r for r in range(model.FRAME_ROWS))
            for r in range(model.FRAME_ROWS):
                pending[r][c] = 0
            found = [0] if model.COLUMN_CODE.is_codeword(column) else brute_force(column, erasure_rows,
                                                                                    model.COLUMN_CODE)
            if found:
                column ^= found[0]
            else:
                failed.append(c)
            corrected += bin(column ^ read).count("1")
            for r in range(model.FRAME_ROWS):
                bit[r][c] = column >> r & 1
        nonzero = [r for r in range(model.FRAME_ROWS) if not model.ROW_CODE.is_codeword(row_word(r))]
        if sweep == iterations:
            break
        erasure_columns = failed if len(failed) <= model.MAX_ERASURES else []
        flags = []
        for r in range(model.FRAME_ROWS):
            found = row_decode(row_word(r), erasure_columns)
            if not found:
                flags.append(r)
                continue
            for c in model.bits_of(found[0]):
                pending[r][c] = 1
    status = corrected | len(failed) << 16 | len(nonzero) << 25
    return [row_word(r) for r in range(model.FRAME_ROWS)], status


def check_independent(records, search):
    for record in records:
        if record.bypass:
            continue
        rows, status = independent_frame(record.rows, record.lost_rows, record.iterations, search)
        check(rows == record.result.rows and status == record.result.status,
              "frame %d decodes as the written-out steps (status %08x against %08x)" % (
                  record.index, record.result.status, status))


def check_frames(rng):
    for trial in range(6):
        channel = model.Channel.random(rng)
        for r in rng.sample(range(model.FRAME_ROWS), rng.randint(0, 5)):
            channel.lose(r, 1 << rng.randrange(8), rng.getrandbits(256))
        for r in range(model.FRAME_ROWS):
            for c in rng.sample(range(model.FRAME_COLUMNS), rng.randint(0, 2)):
                channel.flip(r, c)
        for iterations in (1, 2, 4):
            result = model.decode_frame(channel.received, channel.lost_rows, iterations)
            check(result.rows == channel.sent and result.status >> 16 == 0,
                  "frame with correctable rows and lost rows decodes")
    channel = model.Channel.random(rng)
    for r in range(model.FRAME_ROWS):
        channel.flip(r, rng.randrange(256))
    stream = model.StreamModel()
    out = stream.run([beat[:3] for beat in [model.config_beat(2, True)] + channel.beats()])
    beats = [beat[2] for beat in channel.beats()[1:]]
    expected = []
    for r in range(model.INFO_ROWS):
        expected += beats[8 * r:8 * r + 7] + [beats[8 * r + 7] & 0x7FFF]
    check([beat[2] for beat in out[:-1]] == expected and out[-1] == (False, True, model.BYPASS_STATUS),
          "bypass frame leaves as it arrived")
    check(out[0][0] and not any(beat[0] for beat in out[1:]) and out[-1][1]
          and not any(beat[1] for beat in out[:-1]), "first and last markers")


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        values.append(int(line, 16))
    return values


def compare_case(in_values, exp_values, records=None):
    """Mismatch messages of one case against the model."""
    problems = []
    if not in_values or in_values[-1] != 1 << 35 or not exp_values or exp_values[-1] != 1 << 35:
        return ["end marker missing"]
    stream = model.StreamModel()
    out = []
    for value in in_values[:-1]:
        if value >> 35:
            problems.append("end marker before the end")
        first, lost, data = bool(value >> 32 & 1), bool(value >> 33 & 1), value & 0xFFFFFFFF
        header = not stream.receiving and first and data >> 24 == model.TAG_FRAME
        if header != bool(value >> 34 & 1):
            problems.append("header marker differs from the parse")
        out += stream.feed(first, lost, data)
    if stream.receiving:
        problems.append("last frame incomplete")
    if records is not None:
        records += stream.frames
    expected = [((v >> 32 & 1) == 1, (v >> 33 & 1) == 1, v & 0xFFFFFFFF) for v in exp_values[:-1]]
    if any(v >> 34 for v in exp_values[:-1]):
        problems.append("reserved bits set in expected beats")
    if len(out) != len(expected):
        problems.append("expected %d beats, model gives %d" % (len(expected), len(out)))
    for i, (a, b) in enumerate(zip(out, expected)):
        if a != b:
            problems.append("beat %d (frame %d) model %s file %s" % (i, i // model.OUTPUT_BEATS, a, b))
            break
    return problems


def check_cases(directory, search, independent):
    inputs = sorted(directory.glob("*.in.hex"))
    if not check(inputs, "case files present in %s" % directory):
        return None
    for path in inputs:
        expected = path.with_name(path.name.replace(".in.hex", ".exp.hex"))
        if not check(expected.exists(), "%s present" % expected.name):
            continue
        records = []
        problems = compare_case(read_hex(path), read_hex(expected), records)
        check(not problems, "%s: %s" % (path.name, "; ".join(problems[:3])))
        if independent:
            count = len(failures)
            check_independent(records, search)
            check(len(failures) == count, "%s decodes as the written-out steps" % path.name)
    return len(inputs)


def check_wrong_input(rng):
    channel = model.Channel.random(rng)
    channel.flip(0, 5)
    in_values = [int(f) << 32 | h << 34 | l << 33 | d for f, l, d, h in channel.beats()] + [1 << 35]
    result = model.decode_frame(channel.received, channel.lost_rows)
    exp_values = [int(l) << 33 | int(f) << 32 | d for f, l, d in model.output_beats(result)] + [1 << 35]
    check(not compare_case(in_values, exp_values), "consistent case passes")
    exp_values[17] ^= 1 << 9
    problems = compare_case(in_values, exp_values)
    if check(problems, "flipped expected value is seen"):
        print("deliberate mismatch reported: %s" % problems[0])
    word = model.ROW_CODE.encode(rng.getrandbits(239)) ^ 1 << 100
    check(not model.ROW_CODE.is_codeword(word) and model.row_syndromes(word) != (0, 0, 0),
          "flipped codeword is seen")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(REPOSITORY / "tests" / "cases"))
    parser.add_argument("--brute", type=int, default=12000)
    parser.add_argument("--quick", action="store_true", help="skip the written-out frame decoding of the cases")
    args = parser.parse_args()
    rng = random.Random(20240611)

    check_codes(rng)
    print("codes and encoders checked")
    check_correction(rng)
    print("correction within the limit checked")
    column = check_brute_force_column(rng, args.brute)
    print("column decoder against exhaustive search (decodable, not decodable):")
    for rho in range(7):
        label = "rho > 5" if rho == 6 else "rho = %d" % rho
        print("  %-8s %5d %5d" % (label, column.get((rho, True), 0), column.get((rho, False), 0)))
    search = RowSearch()
    row = check_brute_force_row(rng, args.brute // 10, search)
    print("row decoder against exhaustive search: %d decodable, %d not" % (row[True], row[False]))
    check_frames(rng)
    print("frame decoding and output packing checked")
    check_wrong_input(rng)
    print("deliberate wrong input checked")
    count = check_cases(pathlib.Path(args.cases), search, not args.quick)
    if count:
        print("%d cases checked against the model%s" % (
            count, "" if args.quick else " and against the written-out frame steps"))

    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
