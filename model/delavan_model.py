"""Reference model of the Delavan-PCD product-code decoder, exact at the ports.

Use decode_word(bits, erasures, code) -> Decoding, with code ROW_CODE or COLUMN_CODE,
bits an int holding position p in bit p, and erasures a list of positions.
"""

FRAME_ROWS = 32
FRAME_COLUMNS = 256
INFO_ROWS = 21
INFO_COLUMNS = 239
BEATS_PER_ROW = 8
DATA_BEATS = FRAME_ROWS * BEATS_PER_ROW
OUTPUT_BEATS = INFO_ROWS * BEATS_PER_ROW + 1
TAG_FRAME = 0xA5
TAG_CONFIG = 0xC3
DEFAULT_ITERATIONS = 2
MAX_ERASURES = 5
BYPASS_STATUS = 0x80000000


# field arithmetic

class GaloisField:
    def __init__(self, degree, polynomial):
        self.degree = degree
        self.polynomial = polynomial
        self.size = 1 << degree
        self.order = self.size - 1
        self.exp = [0] * (2 * self.order)
        self.log = [0] * self.size
        value = 1
        for i in range(self.order):
            if value == 1 and i > 0:
                raise ValueError("polynomial is not primitive")
            self.exp[i] = value
            self.log[value] = i
            value <<= 1
            if value & self.size:
                value ^= polynomial
        for i in range(self.order, 2 * self.order):
            self.exp[i] = self.exp[i - self.order]

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def power(self, a, n):
        if n == 0:
            return 1
        if a == 0:
            return 0
        return self.exp[(self.log[a] * n) % self.order]

    def inverse(self, a):
        if a == 0:
            raise ZeroDivisionError("inverse of zero")
        return self.exp[(self.order - self.log[a]) % self.order]

    def locator(self, position):
        if position == self.size - 1:
            return 0
        return self.exp[self.size - 2 - position]

    def position(self, locator):
        if locator == 0:
            return self.size - 1
        return self.size - 2 - self.log[locator]

    def evaluate(self, coefficients, x):
        # coefficients highest power first
        result = 0
        for coefficient in coefficients:
            result = self.mul(result, x) ^ coefficient
        return result

    def poly_mul(self, a, b):
        result = [0] * (len(a) + len(b) - 1)
        for i, x in enumerate(a):
            if x:
                for j, y in enumerate(b):
                    result[i + j] ^= self.mul(x, y)
        return result

    def minimal_polynomial(self, exponent):
        conjugates = []
        e = exponent % self.order
        while e not in conjugates:
            conjugates.append(e)
            e = (2 * e) % self.order
        poly = [1]
        for e in conjugates:
            poly = self.poly_mul(poly, [1, self.exp[e]])
        bits = 0
        for coefficient in poly:
            if coefficient not in (0, 1):
                raise ValueError("minimal polynomial not binary")
            bits = (bits << 1) | coefficient
        return bits


def gf2_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def gf2_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def byte_tables(contributions):
    tables = []
    for start in range(0, len(contributions), 8):
        group = contributions[start:start + 8]
        group += [0] * (8 - len(group))
        table = [0] * 256
        for value in range(1, 256):
            low = value & -value
            table[value] = table[value ^ low] ^ group[low.bit_length() - 1]
        tables.append(table)
    return tables


def table_sum(tables, bits):
    result = 0
    for table in tables:
        result ^= table[bits & 0xFF]
        bits >>= 8
    return result


# extended BCH codes of designed distance 5

class BchCode:
    def __init__(self, name, field):
        self.name = name
        self.field = field
        self.length = field.size
        self.generator = gf2_mul(field.minimal_polynomial(1), field.minimal_polynomial(3))
        self.parity_bits = self.generator.bit_length() - 1
        self.info_bits = field.order - self.parity_bits
        self.mask = (1 << self.length) - 1
        self.info_mask = (1 << self.info_bits) - 1
        m = field.degree

        # packed syndrome s0 | s1 << 1 | s3 << (1 + m) of every position
        self.position_syndromes = []
        for p in range(self.length):
            x = field.locator(p)
            self.position_syndromes.append(1 | x << 1 | field.power(x, 3) << (1 + m))
        self.syndrome_tables = byte_tables(self.position_syndromes)

        # codeword of every information position
        self.info_codewords = []
        for p in range(self.info_bits):
            remainder = gf2_mod(1 << (field.order - 1 - p), self.generator)
            word = 1 << p
            for i in range(self.parity_bits):
                if remainder >> i & 1:
                    word |= 1 << (field.order - 1 - i)
            if bin(word).count("1") & 1:
                word |= 1 << (self.length - 1)
            self.info_codewords.append(word)
        self.encode_tables = byte_tables(self.info_codewords)

    def encode(self, info):
        return table_sum(self.encode_tables, info & self.info_mask)

    def is_codeword(self, bits):
        return self.encode(bits & self.info_mask) == bits

    def packed_syndromes(self, bits):
        return table_sum(self.syndrome_tables, bits)

    def unpack(self, packed):
        m = self.field.degree
        field_mask = self.field.order
        return (packed & 1, packed >> 1 & field_mask, packed >> (1 + m) & field_mask)

    def syndromes(self, bits):
        return self.unpack(table_sum(self.syndrome_tables, bits))


ROW_FIELD = GaloisField(8, 0x11D)
COLUMN_FIELD = GaloisField(5, 0x25)
ROW_CODE = BchCode("row", ROW_FIELD)
COLUMN_CODE = BchCode("column", COLUMN_FIELD)


def row_syndromes(bits):
    """(s0, s1, s3) of a 256-bit row, bit c = column c."""
    return ROW_CODE.syndromes(bits)


def column_syndromes(bits):
    """(s0, s1, s3) of a 32-bit column, bit r = row r."""
    return COLUMN_CODE.syndromes(bits)


def encode_row(info):
    return ROW_CODE.encode(info)


def encode_column(info):
    return COLUMN_CODE.encode(info)


# errors-and-erasures decoder

class Decoding:
    __slots__ = ("ok", "errors", "erasures", "erasure_values", "flips")

    def __init__(self, ok, errors, erasures, erasure_values, flips):
        self.ok = ok
        self.errors = errors
        self.erasures = erasures
        self.erasure_values = erasure_values
        self.flips = flips

    def __repr__(self):
        return "Decoding(ok=%s, errors=%s, erasures=%s, values=%s)" % (
            self.ok, self.errors, self.erasures, self.erasure_values)


def _failure(erasures):
    return Decoding(False, [], erasures, [0] * len(erasures), 0)


def decode_syndromes(syndromes, erasures, code, shortcut=True):
    """Peterson errors-and-erasures decoding of (s0, s1, s3) with erased positions."""
    field = code.field
    mul = field.mul
    s0, s1, s3 = syndromes
    erasures = list(erasures)
    if len(erasures) > MAX_ERASURES:
        erasures = []
    rho = len(erasures)

    # zero syndromes always succeed with nothing to invert
    if shortcut and not (s0 or s1 or s3):
        return Decoding(True, [], erasures, [0] * rho, 0)

    s2 = mul(s1, s1)
    s = [s0, s1, s2, s3, mul(s2, s2)]

    # erasure locator
    locators = [field.locator(p) for p in erasures]
    gamma = [1]
    for y in locators:
        gamma = field.poly_mul(gamma, [1, y])

    # modified syndromes
    count = MAX_ERASURES - rho
    t = []
    for j in range(count):
        value = 0
        for m in range(rho + 1):
            value ^= mul(gamma[m], s[j + rho - m])
        t.append(value)

    # error locator
    if not any(t):
        error_locator = [1]
    else:
        d = mul(t[1], t[1]) ^ mul(t[0], t[2]) if count >= 4 else 0
        if d:
            linear = mul(t[1], t[2]) ^ mul(t[0], t[3])
            constant = mul(t[1], t[3]) ^ mul(t[2], t[2])
            if count == 5 and mul(d, t[4]) ^ mul(linear, t[3]) ^ mul(constant, t[2]):
                return _failure(erasures)
            error_locator = [d, linear, constant]
        elif count >= 2 and t[0]:
            for j in range(1, count - 1):
                if mul(t[0], t[j + 1]) != mul(t[1], t[j]):
                    return _failure(erasures)
            error_locator = [t[0], t[1]]
        else:
            return _failure(erasures)

    # roots
    sigma = field.poly_mul(gamma, error_locator)
    degree = len(sigma) - 1
    roots = [x for x in range(field.size) if field.evaluate(sigma, x) == 0]
    if len(roots) != degree:
        return _failure(erasures)

    # values
    omega = []
    for m in range(degree):
        value = 0
        for l in range(m + 1):
            value ^= mul(sigma[l], s[m - l])
        omega.append(value)
    derivative = [sigma[l] if (degree - l) & 1 else 0 for l in range(degree)]
    values = {}
    for x in roots:
        numerator = field.evaluate(omega, x)
        denominator = field.evaluate(derivative, x)
        if numerator == 0:
            values[x] = 0
        elif numerator == denominator:
            values[x] = 1
        else:
            return _failure(erasures)
    errors = []
    for x in roots:
        if x not in locators:
            if values[x] != 1:
                return _failure(erasures)
            errors.append(field.position(x))
    errors.sort()
    erasure_values = [values[y] for y in locators]
    flips = 0
    for p in errors:
        flips |= 1 << p
    for p, v in zip(erasures, erasure_values):
        if v:
            flips |= 1 << p
    return Decoding(True, errors, erasures, erasure_values, flips)


def decode_word(bits, erasures, code, shortcut=True):
    """Decode one received word. When result.ok the corrected word is bits ^ result.flips."""
    return decode_syndromes(code.syndromes(bits), erasures, code, shortcut)


# frame layout

def rows_to_columns(rows):
    columns = [0] * FRAME_COLUMNS
    for r, row in enumerate(rows):
        bit = 1 << r
        while row:
            low = row & -row
            columns[low.bit_length() - 1] |= bit
            row ^= low
    return columns


def columns_to_rows(columns):
    rows = [0] * FRAME_ROWS
    for c, column in enumerate(columns):
        bit = 1 << c
        while column:
            low = column & -column
            rows[low.bit_length() - 1] |= bit
            column ^= low
    return rows


def encode_frame(info_rows):
    rows = [encode_row(info) for info in info_rows[:INFO_ROWS]]
    rows += [0] * (FRAME_ROWS - INFO_ROWS)
    columns = [encode_column(column) for column in rows_to_columns(rows)]
    return columns_to_rows(columns)


def bits_of(mask):
    result = []
    while mask:
        low = mask & -mask
        result.append(low.bit_length() - 1)
        mask ^= low
    return result


# frame decoding

class SweepTrace:
    def __init__(self, row_flags):
        self.row_flags = row_flags
        self.erasure_rows = []
        self.failed_columns = []
        self.corrected = 0
        self.rows_nonzero = 0
        self.solve_flags = None
        self.solve_writes = 0


class FrameResult:
    def __init__(self, rows, corrected, failed_columns, failed_rows, bypass, arrival_flags, sweeps):
        self.rows = rows
        self.corrected = corrected
        self.failed_columns = failed_columns
        self.failed_rows = failed_rows
        self.bypass = bypass
        self.arrival_flags = arrival_flags
        self.sweeps = sweeps

    @property
    def status(self):
        if self.bypass:
            return BYPASS_STATUS
        return (self.corrected & 0xFFFF) | self.failed_columns << 16 | self.failed_rows << 25


def decode_frame(rows, lost_rows=0, iterations=DEFAULT_ITERATIONS, bypass=False):
    """Decode one stored frame from its rows as received (bit c = column c) and its lost-row mask."""
    rows = list(rows)
    if bypass:
        return FrameResult(rows, 0, 0, 0, True, 0, [])
    if not 1 <= iterations <= 4:
        raise ValueError("iteration limit out of range")

    # arrival
    pending = [0] * FRAME_COLUMNS
    flags = 0
    for r, row in enumerate(rows):
        if lost_rows >> r & 1:
            flags |= 1 << r
            continue
        result = decode_syndromes(ROW_CODE.syndromes(row), [], ROW_CODE)
        if not result.ok:
            flags |= 1 << r
            continue
        for c in bits_of(result.flips):
            pending[c] |= 1 << r
    arrival_flags = flags

    columns = rows_to_columns(rows)
    column_syndromes_of = COLUMN_CODE.packed_syndromes
    unpack = COLUMN_CODE.unpack
    corrected = 0
    sweeps = []
    for sweep in range(1, iterations + 1):
        trace = SweepTrace(flags)
        erasure_rows = bits_of(flags)
        if len(erasure_rows) > MAX_ERASURES:
            erasure_rows = []
        trace.erasure_rows = erasure_rows

        # column sweep
        for c in range(FRAME_COLUMNS):
            raw = columns[c]
            column = raw ^ pending[c]
            pending[c] = 0
            packed = column_syndromes_of(column)
            if packed:
                result = decode_syndromes(unpack(packed), erasure_rows, COLUMN_CODE)
                if result.ok:
                    column ^= result.flips
                else:
                    trace.failed_columns.append(c)
            changed = bin(column ^ raw).count("1")
            trace.corrected += changed
            columns[c] = column
        corrected += trace.corrected

        # row syndromes of the columns as written back
        current = columns_to_rows(columns)
        syndromes = [ROW_CODE.packed_syndromes(row) for row in current]
        for r, packed in enumerate(syndromes):
            if packed:
                trace.rows_nonzero |= 1 << r
        sweeps.append(trace)
        if sweep == iterations:
            break

        # row solve
        erasure_columns = trace.failed_columns
        if len(erasure_columns) > MAX_ERASURES:
            erasure_columns = []
        flags = 0
        for r, packed in enumerate(syndromes):
            result = decode_syndromes(ROW_CODE.unpack(packed), erasure_columns, ROW_CODE)
            if not result.ok:
                flags |= 1 << r
                continue
            for c in bits_of(result.flips):
                pending[c] |= 1 << r
            trace.solve_writes += len(result.errors)
        trace.solve_writes += len(erasure_columns)
        trace.solve_flags = flags

    last = sweeps[-1]
    return FrameResult(current, corrected, len(last.failed_columns),
                       bin(last.rows_nonzero).count("1"), False, arrival_flags, sweeps)


# output beats

def row_beats(row):
    beats = [row >> (32 * k) & 0xFFFFFFFF for k in range(BEATS_PER_ROW - 1)]
    beats.append(row >> (32 * (BEATS_PER_ROW - 1)) & ((1 << (INFO_COLUMNS - 32 * (BEATS_PER_ROW - 1))) - 1))
    return beats


def output_beats(result):
    """The 169 beats of a frame as (first, last, data)."""
    data = []
    for r in range(INFO_ROWS):
        data += row_beats(result.rows[r])
    beats = [(i == 0, False, value) for i, value in enumerate(data)]
    beats.append((False, True, result.status))
    return beats


# packet stream

class FrameRecord:
    def __init__(self, index, rows, lost_rows, iterations, bypass, result):
        self.index = index
        self.rows = rows
        self.lost_rows = lost_rows
        self.iterations = iterations
        self.bypass = bypass
        self.result = result


class StreamModel:
    """Input beats in, output beats out, as seen at the ports of the block."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.iterations = DEFAULT_ITERATIONS
        self.bypass = False
        self.receiving = False
        self.beat = 0
        self.frames = []
        self.accepted = 0

    def feed(self, first, lost, data):
        """Take one transferred beat and return the output beats of the frame it completes, if any."""
        if not self.receiving:
            if not first:
                return []
            tag = data >> 24 & 0xFF
            if tag == TAG_FRAME:
                self.receiving = True
                self.beat = 0
                self.rows = [0] * FRAME_ROWS
                self.lost_rows = 0
                self.frame_iterations = self.iterations
                self.frame_bypass = self.bypass
            elif tag == TAG_CONFIG:
                iterations = data & 0x7
                if 1 <= iterations <= 4:
                    self.iterations = iterations
                self.bypass = bool(data >> 8 & 1)
            return []

        r, k = divmod(self.beat, BEATS_PER_ROW)
        self.rows[r] |= (data & 0xFFFFFFFF) << (32 * k)
        if lost:
            self.lost_rows |= 1 << r
        self.beat += 1
        if self.beat < DATA_BEATS:
            return []

        self.receiving = False
        result = decode_frame(self.rows, self.lost_rows, self.frame_iterations, self.frame_bypass)
        self.frames.append(FrameRecord(self.accepted, self.rows, self.lost_rows,
                                       self.frame_iterations, self.frame_bypass, result))
        self.accepted += 1
        return output_beats(result)

    def run(self, beats):
        out = []
        for first, lost, data in beats:
            out += self.feed(first, lost, data)
        return out


# channel

class Channel:
    """One frame from the encoder to the input port: errors, lost rows and the beats."""

    def __init__(self, info_rows):
        self.info_rows = list(info_rows)
        self.sent = encode_frame(self.info_rows)
        self.received = list(self.sent)
        self.lost_beats = [0] * FRAME_ROWS
        self.inside_first = {}

    @classmethod
    def random(cls, rng):
        return cls([rng.getrandbits(ROW_CODE.info_bits) for _ in range(INFO_ROWS)])

    def flip(self, row, column):
        self.received[row] ^= 1 << column

    def add_row(self, row, bits):
        self.received[row] ^= bits

    def add_column(self, column, bits):
        for r in bits_of(bits):
            self.received[r] ^= 1 << column

    def lose(self, row, beats=0xFF, data=None):
        self.lost_beats[row] |= beats
        if data is not None:
            self.received[row] = data

    @property
    def lost_rows(self):
        mask = 0
        for r, beats in enumerate(self.lost_beats):
            if beats:
                mask |= 1 << r
        return mask

    def errors(self):
        return [(r, c) for r in range(FRAME_ROWS) for c in bits_of(self.sent[r] ^ self.received[r])]

    def beats(self, header_low=0, header_lost=False):
        """Header and data beats as (first, lost, data, header)."""
        beats = [(True, header_lost, TAG_FRAME << 24 | header_low & 0xFFFFFF, True)]
        for r in range(FRAME_ROWS):
            for k in range(BEATS_PER_ROW):
                index = r * BEATS_PER_ROW + k
                first = self.inside_first.get(index, False)
                beats.append((first, bool(self.lost_beats[r] >> k & 1),
                              self.received[r] >> (32 * k) & 0xFFFFFFFF, False))
        return beats


def config_beat(iterations, bypass=False, other=0):
    return (True, False, TAG_CONFIG << 24 | (other & 0xFFFEF8) | (bypass << 8) | (iterations & 7), False)
