"""Bit-exact reference model of the Crux-EBC code-block coder, in the serial pass order of ISO/IEC 15444-1."""

SIZE = 32
STRIPES = SIZE // 4
PLANES = 15

SPP = 0
MRP = 1
CUP = 2
EMPTY = 3

LL = 0
HL = 1
LH = 2
HH = 3

RUN_LENGTH = 17
UNIFORM = 18

# ISO/IEC 15444-1, Table C.2: Qe, NMPS, NLPS, SWITCH
QE_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)

CONTEXTS = 19
INITIAL_STATES = (4,) + (0,) * 16 + (3, 46)


# MQ encoder

class MqEncoder:
    def __init__(self):
        self.index = list(INITIAL_STATES)
        self.mps = [0] * CONTEXTS
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.data = bytearray()
        # The byte before the segment is 0 and is never sent.
        self.b = 0
        self.byte_outs = 0
        self.stuffed = 0

    def _emit(self, value):
        self.data.append(value)
        self.b = value

    def _byte_out(self):
        self.byte_outs += 1
        if self.b == 0xFF:
            self.stuffed += 1
            self._emit(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            self._emit(self.c >> 19)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            # Carry into the last byte. It never reaches the byte before
            # the segment, because C + A stays below 0x8000 << 12 there.
            self.b += 1
            self.data[-1] = self.b
            if self.b == 0xFF:
                self.stuffed += 1
                self.c &= 0x7FFFFFF
                self._emit(self.c >> 20)
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                # Bit 27 has gone into the carry and is dropped from the new byte.
                self._emit((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def _renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def encode(self, context, decision):
        index = self.index[context]
        qe, next_mps, next_lps, switch = QE_TABLE[index]
        self.a -= qe
        if decision == self.mps[context]:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            self.index[context] = next_mps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                self.mps[context] ^= 1
            self.index[context] = next_lps
        self._renormalize()

    def flush(self):
        # SETBITS, two byte-outs, then a final 0xFF is dropped
        limit = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= limit:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()
        if self.data and self.data[-1] == 0xFF:
            self.data.pop()
        return bytes(self.data)


def mq_encode(decisions):
    """Code (context, bit) pairs as one terminated segment from the initial states."""
    encoder = MqEncoder()
    for context, bit in decisions:
        encoder.encode(context, bit)
    return encoder.flush()


def raw_encode(bits):
    """Pack bypass bits MSB first, seven bits after 0xFF, zero padded, final 0xFF dropped."""
    data = bytearray()
    value = 0
    count = 0
    width = 8
    for bit in bits:
        value = (value << 1) | (bit & 1)
        count += 1
        if count == width:
            data.append(value)
            width = 7 if value == 0xFF else 8
            value = 0
            count = 0
    if count:
        data.append(value << (width - count))
    if data and data[-1] == 0xFF:
        data.pop()
    return bytes(data)


# MQ and raw decoders, used by the self-check

class MqDecoder:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.index = list(INITIAL_STATES)
        self.mps = [0] * CONTEXTS
        self.c = self._byte(0) << 16
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, position):
        # Bytes past the end read as 0xFF, which also restores a dropped final 0xFF.
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    def _byte_in(self):
        if self._byte(self.position) == 0xFF:
            if self._byte(self.position + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += self._byte(self.position) << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self._byte(self.position) << 8
            self.ct = 8

    def _renormalize(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, context):
        index = self.index[context]
        qe, next_mps, next_lps, switch = QE_TABLE[index]
        mps = self.mps[context]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                decision = mps
                self.index[context] = next_mps
            else:
                decision = mps ^ 1
                if switch:
                    self.mps[context] ^= 1
                self.index[context] = next_lps
            self.a = qe
            self._renormalize()
            return decision
        self.c -= qe << 16
        if self.a & 0x8000:
            return mps
        if self.a < qe:
            decision = mps ^ 1
            if switch:
                self.mps[context] ^= 1
            self.index[context] = next_lps
        else:
            decision = mps
            self.index[context] = next_mps
        self._renormalize()
        return decision


class RawDecoder:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.value = 0
        self.count = 0
        self.previous = 0

    def decode(self, context=None):
        if self.count == 0:
            byte = self.data[self.position] if self.position < len(self.data) else 0xFF
            self.position += 1
            self.count = 7 if self.previous == 0xFF else 8
            self.previous = byte
            self.value = byte
        self.count -= 1
        return (self.value >> self.count) & 1


# Context tables (Tables D.1, D.3, D.4)

def zero_context(horizontal, vertical, diagonal, band):
    if band == HL:
        horizontal, vertical = vertical, horizontal
    if band != HH:
        if horizontal == 2:
            return 8
        if horizontal == 1:
            if vertical:
                return 7
            return 6 if diagonal else 5
        if vertical == 2:
            return 4
        if vertical == 1:
            return 3
        if diagonal >= 2:
            return 2
        return diagonal
    cross = horizontal + vertical
    if diagonal >= 3:
        return 8
    if diagonal == 2:
        return 7 if cross else 6
    if diagonal == 1:
        return 5 if cross >= 2 else 4 if cross else 3
    return 2 if cross >= 2 else cross


# (horizontal, vertical) contribution -> (label, XOR bit)
SIGN_TABLE = {
    (1, 1): (13, 0),
    (1, 0): (12, 0),
    (1, -1): (11, 0),
    (0, 1): (10, 0),
    (0, 0): (9, 0),
    (0, -1): (10, 1),
    (-1, 1): (11, 1),
    (-1, 0): (12, 1),
    (-1, -1): (13, 1),
}


# Bit-plane modelling

WIDTH = SIZE + 2


def _at(row, column):
    return (row + 1) * WIDTH + column + 1


class BlockModel:
    """Significance state and the three passes, shared by the coder and the self-check decoder.

    With truth given (magnitudes and signs) the passes code it. Without truth,
    the decide callback supplies every decision and the magnitudes are rebuilt.
    """

    def __init__(self, band, magnitudes=None, negatives=None):
        cells = WIDTH * WIDTH
        self.band = band
        self.truth = magnitudes is not None
        self.magnitude = [0] * cells
        self.negative = [0] * cells
        if self.truth:
            for row in range(SIZE):
                for column in range(SIZE):
                    self.magnitude[_at(row, column)] = magnitudes[row * SIZE + column]
                    self.negative[_at(row, column)] = negatives[row * SIZE + column]
        self.significant = [0] * cells
        self.visited = [0] * cells
        self.refined = [0] * cells

    def _sums(self, row, column):
        significant = self.significant
        k = _at(row, column)
        up = k - WIDTH
        horizontal = significant[k - 1] + significant[k + 1]
        vertical = significant[up]
        diagonal = significant[up - 1] + significant[up + 1]
        # Vertically causal: the next stripe counts as insignificant.
        if row % 4 != 3:
            down = k + WIDTH
            vertical += significant[down]
            diagonal += significant[down - 1] + significant[down + 1]
        return horizontal, vertical, diagonal

    def _zero_label(self, row, column):
        return zero_context(*self._sums(row, column), self.band)

    def _contribution(self, k):
        if not self.significant[k]:
            return 0
        return -1 if self.negative[k] else 1

    def _sign_label(self, row, column):
        k = _at(row, column)
        horizontal = self._contribution(k - 1) + self._contribution(k + 1)
        vertical = self._contribution(k - WIDTH)
        if row % 4 != 3:
            vertical += self._contribution(k + WIDTH)
        horizontal = max(-1, min(1, horizontal))
        vertical = max(-1, min(1, vertical))
        return SIGN_TABLE[(horizontal, vertical)]

    def _bit(self, k, plane):
        if not self.truth:
            return None
        return (self.magnitude[k] >> plane) & 1

    def _code_sign(self, row, column, raw, decide, record):
        k = _at(row, column)
        label, xor = self._sign_label(row, column)
        if raw:
            value = self.negative[k] if self.truth else None
            negative = decide(label, value)
            record.append((0, negative))
        else:
            value = self.negative[k] ^ xor if self.truth else None
            decision = decide(label, value)
            record.append((label, decision))
            negative = decision ^ xor
        if not self.truth:
            self.negative[k] = negative
        self.significant[k] = 1

    def _code_significance(self, row, column, plane, label, raw, decide, record):
        k = _at(row, column)
        bit = decide(label, self._bit(k, plane))
        record.append((0 if raw else label, bit))
        if bit:
            if not self.truth:
                self.magnitude[k] |= 1 << plane
            self._code_sign(row, column, raw, decide, record)
        return bit

    def significance_pass(self, plane, raw, decide):
        records = []
        for stripe in range(STRIPES):
            for column in range(SIZE):
                record = []
                for row in range(4 * stripe, 4 * stripe + 4):
                    k = _at(row, column)
                    if self.significant[k]:
                        continue
                    label = self._zero_label(row, column)
                    if label == 0:
                        continue
                    self.visited[k] = 1
                    self._code_significance(row, column, plane, label, raw, decide, record)
                records.append(record)
        return records

    def refinement_pass(self, plane, raw, decide):
        records = []
        for stripe in range(STRIPES):
            for column in range(SIZE):
                record = []
                for row in range(4 * stripe, 4 * stripe + 4):
                    k = _at(row, column)
                    if not self.significant[k] or self.visited[k]:
                        continue
                    if self.refined[k]:
                        label = 16
                    else:
                        label = 15 if sum(self._sums(row, column)) else 14
                    bit = decide(label, self._bit(k, plane))
                    record.append((0 if raw else label, bit))
                    if not self.truth:
                        self.magnitude[k] |= bit << plane
                    self.refined[k] = 1
                records.append(record)
        return records

    def cleanup_pass(self, plane, decide):
        records = []
        for stripe in range(STRIPES):
            top = 4 * stripe
            for column in range(SIZE):
                record = []
                rows = range(top, top + 4)
                first = top
                if all(not self.significant[_at(row, column)]
                       and not self.visited[_at(row, column)]
                       and self._zero_label(row, column) == 0 for row in rows):
                    bits = [self._bit(_at(row, column), plane) for row in rows]
                    hit = decide(RUN_LENGTH, int(any(bits)) if self.truth else None)
                    record.append((RUN_LENGTH, hit))
                    if not hit:
                        records.append(record)
                        continue
                    offset = bits.index(1) if self.truth else None
                    high = decide(UNIFORM, offset >> 1 if self.truth else None)
                    low = decide(UNIFORM, offset & 1 if self.truth else None)
                    record.append((UNIFORM, high))
                    record.append((UNIFORM, low))
                    first = top + 2 * high + low
                    if not self.truth:
                        self.magnitude[_at(first, column)] |= 1 << plane
                    self._code_sign(first, column, False, decide, record)
                    first += 1
                for row in range(first, top + 4):
                    k = _at(row, column)
                    if self.significant[k] or self.visited[k]:
                        continue
                    label = self._zero_label(row, column)
                    self._code_significance(row, column, plane, label, False, decide, record)
                records.append(record)
        self.visited = [0] * len(self.visited)
        return records

    def coefficients(self):
        values = []
        for row in range(SIZE):
            for column in range(SIZE):
                k = _at(row, column)
                value = self.magnitude[k]
                values.append(-value if self.negative[k] else value)
        return values


# Block coding

def top_plane(coeffs):
    """Highest plane with a 1 in any magnitude, or -1 for an all-zero block."""
    combined = 0
    for value in coeffs:
        combined |= abs(value)
    return combined.bit_length() - 1


def is_raw(plane, pass_type, top):
    return pass_type != CUP and plane <= top - 4


def pass_order(top):
    """(plane, pass) in coding order for a block whose top plane is top."""
    order = []
    if top >= 0:
        order.append((top, CUP))
    for plane in range(top - 1, -1, -1):
        order += [(plane, SPP), (plane, MRP), (plane, CUP)]
    return order


def _check_block(coeffs, band):
    if len(coeffs) != SIZE * SIZE:
        raise ValueError("a code-block has 1024 coefficients")
    if band not in (LL, HL, LH, HH):
        raise ValueError("band must be 0 to 3")
    for value in coeffs:
        if abs(value) >= 1 << PLANES:
            raise ValueError("magnitude does not fit in 15 bits")


def coding_passes(coeffs, band):
    """Every pass of the block in coding order as (plane, pass, raw, column decision lists)."""
    _check_block(coeffs, band)
    top = top_plane(coeffs)
    model = BlockModel(band, [abs(v) for v in coeffs], [int(v < 0) for v in coeffs])

    def decide(context, value):
        return value

    passes = []
    for plane, pass_type in pass_order(top):
        raw = is_raw(plane, pass_type, top)
        if pass_type == SPP:
            columns = model.significance_pass(plane, raw, decide)
        elif pass_type == MRP:
            columns = model.refinement_pass(plane, raw, decide)
        else:
            columns = model.cleanup_pass(plane, decide)
        passes.append((plane, pass_type, raw, columns))
    return passes


def encode_pass(raw, columns):
    decisions = [decision for column in columns for decision in column]
    if raw:
        return raw_encode([bit for _, bit in decisions])
    return mq_encode(decisions)


def code_block(coeffs, band):
    """Segments (plane, pass, bytes) of one 32x32 block in coding order."""
    passes = coding_passes(coeffs, band)
    if not passes:
        return [(0, EMPTY, b"")]
    return [(plane, pass_type, encode_pass(raw, columns))
            for plane, pass_type, raw, columns in passes]


def column_records(coeffs, band):
    """Records (plane, pass, raw, count, [(context, decision)]) in coding order.

    Each pass gives 256 records, stripe-major and column-minor, empty ones
    included. The context of a raw record is 0 and carries no meaning. An
    all-zero block gives no record.
    """
    records = []
    for plane, pass_type, raw, columns in coding_passes(coeffs, band):
        for column in columns:
            records.append((plane, pass_type, raw, len(column), list(column)))
    return records


def block_words(coeffs):
    """The 256 intake beats of a block, sign-magnitude, row 4s in bits 15:0."""
    words = []
    for stripe in range(STRIPES):
        for column in range(SIZE):
            word = 0
            for offset in range(4):
                value = coeffs[(4 * stripe + offset) * SIZE + column]
                sample = abs(value) | (0x8000 if value < 0 else 0)
                word |= sample << (16 * offset)
            words.append(word)
    return words


def decode_block(segments, band):
    """Rebuild the coefficients from the segments of code_block."""
    if segments == [(0, EMPTY, b"")]:
        return [0] * (SIZE * SIZE)
    top = segments[0][0]
    order = pass_order(top)
    if [(plane, pass_type) for plane, pass_type, _ in segments] != order:
        raise ValueError("segments are not in coding order")
    model = BlockModel(band)
    for plane, pass_type, data in segments:
        raw = is_raw(plane, pass_type, top)
        decoder = RawDecoder(data) if raw else MqDecoder(data)

        def decide(context, value, decoder=decoder):
            return decoder.decode(context)

        if pass_type == SPP:
            model.significance_pass(plane, raw, decide)
        elif pass_type == MRP:
            model.refinement_pass(plane, raw, decide)
        else:
            model.cleanup_pass(plane, decide)
    return model.coefficients()
