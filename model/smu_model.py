# Bit-exact reference model of the Quelea-SMU softmax and normalization unit

import math
import struct

LANES = 2
L = 94548

KIND_EMPTY = 0
KIND_SOFTMAX = 1
KIND_LAYERNORM = 2
KIND_RMSNORM = 3

TAG_FIRST = 0x4
TAG_LAST = 0x8

BLOCK = 32
MAX_ROW = 4096
COLUMNS = 4096
SLOTS = 4
SLOT_ELEMENTS = 4
SLOT_BITS = 8 * SLOT_ELEMENTS + 12
BEAT_BITS = SLOTS * SLOT_BITS
STORE_COLUMNS = 4
MASK32 = (1 << 32) - 1
Q_START = -137
ZERO_RESULT = ((1 << 24) - 1, 255)

EPSILON_RESET = 0x3727C5AC
UNIT_CODE = 0x534D
REVISION = 0x01
STATUS_LOAD_IN_GROUP = 0x1

REG_ID = 0x0000
REG_EPSILON = 0x0004
REG_STATUS = 0x0008
REG_SAT_BLOCKS = 0x000C
REG_GROUPS_DONE = 0x0010


class UnloadedColumnError(LookupError):
    pass


def msb(value):
    return value.bit_length() - 1


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


# Formats

def element_fields(code, scale):
    sign = (code >> 7) & 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    is_nan = (code & 0x7F) == 0x7F or scale == 0xFF
    if exponent >= 1:
        M = 8 + mantissa
        E = exponent
    else:
        M = mantissa
        E = 1
    # NaN elements and elements of NaN blocks count as zero
    if is_nan:
        M = 0
    k = E + scale - 137
    mexp = k + msb(M) if M else None
    return {"sign": sign, "M": M, "E": E, "k": k, "mexp": mexp, "is_nan": is_nan}


def bf16_fields(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    return sign, exponent, fraction


# Softmax terms

def softmax_u(fields):
    P = fields["M"] * L
    k = fields["k"]
    mag = P << k if k >= 0 else P >> -k
    if mag > MASK32:
        # Beyond 2^32 - 1 the element's key takes over, 128 integer units a step, so that equal values
        # keep equal U and any other element lands more than 64 below the reference.
        M = fields["M"]
        key = (fields["mexp"] + 137) * 8 + ((M << (3 - msb(M))) & 7)
        mag = (1 << 32) + ((key - 1024) << 23)
    return -mag if fields["sign"] else mag


def reference(u_max):
    return (u_max + 0xFFFF) >> 16


def exp_unit(U, R):
    t = U - (R << 16)
    i = t >> 16
    F = (t & 0xFFFF) >> 6
    if F < 512:
        P12 = (14 * F * (F + 3376)) >> 14
    else:
        G = 1024 - F
        P12 = 4096 - ((28 * G * (F + 2224)) >> 14)
    E12 = 4096 + P12
    term = (E12 << 7) >> -i if -i <= 31 else 0
    return i, F, E12, term


# LayerNorm and RMSNorm terms

def norm_terms(fields, Q):
    M = fields["M"]
    j = fields["k"] - Q
    shift = j + 18
    magnitude = M << shift if shift >= 0 else M >> -shift
    xa = -magnitude if fields["sign"] else magnitude
    shift = 2 * j + 18
    sq = M * M << shift if shift >= 0 else (M * M) >> -shift
    return xa, sq


# Accumulators

def carry_save(A, B, T, d):
    a = A >> d if d < 32 else 0
    b = B >> d if d < 32 else 0
    sum_bits = a ^ b ^ T
    carry_bits = (((a & b) | (a & T) | (b & T)) << 1) & MASK32
    return sum_bits & MASK32, carry_bits


def signed_realign(SUM, d):
    if d < 32:
        return SUM >> d
    return -1 if SUM < 0 else 0


# Pass 1

def check_row(elements, scales):
    n = len(elements)
    if n % BLOCK or not BLOCK <= n <= MAX_ROW:
        raise ValueError("row length %d is not 1 to 128 whole blocks" % n)
    if len(scales) != n // BLOCK:
        raise ValueError("row of %d elements needs %d block scales" % (n, n // BLOCK))


def pass1(elements, scales, kind, lanes=LANES):
    check_row(elements, scales)
    if BLOCK % lanes:
        raise ValueError("an engine beat of %d elements would straddle a block" % lanes)
    nan = False
    u_max = None
    R = 0
    A = B = 0
    Q = Q_START
    SUM = 0
    SQA = SQB = 0

    for start in range(0, len(elements), lanes):
        scale = scales[start // BLOCK]
        beat = [element_fields(code, scale) for code in elements[start:start + lanes]]
        nan = nan or any(fields["is_nan"] for fields in beat)

        # running maximum and exponential sum
        # U never decreases with the element value, so the largest U is the U of the largest element.
        us = [softmax_u(fields) for fields in beat]
        beat_max = max(us)
        u_max = beat_max if u_max is None else max(u_max, beat_max)
        R_beat = reference(u_max)
        T = sum(exp_unit(U, R_beat)[3] for U in us)
        d = R_beat - R if start else 0
        A, B = carry_save(A, B, T, d)
        R = R_beat

        # largest magnitude, signed sum and sum of squares
        mexps = [fields["mexp"] for fields in beat if fields["mexp"] is not None]
        Q_beat = max([Q] + mexps)
        terms = [norm_terms(fields, Q_beat) for fields in beat]
        d = Q_beat - Q
        SUM = to_signed32(signed_realign(SUM, d) + sum(xa for xa, sq in terms))
        SQA, SQB = carry_save(SQA, SQB, sum(sq for xa, sq in terms), 2 * d)
        Q = Q_beat

    expsum = (A + B) & MASK32
    if kind == KIND_SOFTMAX:
        S = expsum
    elif kind == KIND_LAYERNORM:
        S = SUM
    else:
        S = 0
    return {
        "kind": kind,
        "nan": nan,
        "S": S,
        "EXPSUM": expsum,
        "SUM": SUM,
        "SUMSQ": (SQA + SQB) & MASK32,
        "Q": Q,
        "R": R,
        "B": len(elements) // BLOCK,
    }


# Shared reciprocal unit

def renorm(y, E):
    if y == 0:
        return 0, 0
    p = msb(y)
    mant = y << (23 - p) if p <= 23 else y >> (p - 23)
    return mant, E + p - 23


def seed_tables():
    recip_seed = [131072 // (257 + 2 * i) for i in range(128)]
    rsqrt_seed = [[math.isqrt(2 ** 25 // ((129 + 2 * i) << o)) for i in range(64)] for o in range(2)]
    return recip_seed, rsqrt_seed


RECIP_SEED, RSQRT_SEED = seed_tables()
INVB = [0] + [2 ** 30 // blocks for blocks in range(1, 129)]


def recip(mant, e):
    if mant == 0:
        return ZERO_RESULT
    y0 = RECIP_SEED[(mant >> 16) & 0x7F]
    t = (mant * y0) >> 9
    y1 = (y0 * ((1 << 24) - t)) >> 9
    t = (mant * y1) >> 23
    y2 = (y1 * ((1 << 24) - t)) >> 23
    return renorm(y2, -e)


def rsqrt(mant, e):
    if mant == 0:
        return ZERO_RESULT
    o = e & 1
    W = mant << o
    y = RSQRT_SEED[o][(mant >> 17) & 0x3F] << 14
    for _ in range(2):
        y2 = (y * y) >> 23
        h = (W * y2) >> 23
        y = (y * ((3 << 23) - h)) >> 24
    return renorm(y, -((e - o) >> 1))


def float_add(x, y):
    if x[0] == 0:
        return y
    if y[0] == 0:
        return x
    big, small = (x, y) if x[1] >= y[1] else (y, x)
    d = big[1] - small[1]
    aligned = small[0] >> d if d < 32 else 0
    total = big[0] + aligned
    exp = big[1]
    if total >> 24:
        total >>= 1
        exp += 1
    return total, exp


def epsilon_prime(epsilon_bits, Q):
    exponent = (epsilon_bits >> 23) & 0xFF
    if exponent in (0, 255):
        return 0, 0
    return (1 << 23) | (epsilon_bits & 0x7FFFFF), exponent - 127 - 2 * Q


def shared_unit(kind, nan, S, SUMSQ, Q, B, epsilon_bits):
    if nan or kind == KIND_EMPTY:
        return 0, 0, 0

    if kind == KIND_SOFTMAX:
        mant, exp = recip(*renorm(S, 4))
        return mant, exp, 0

    ms = (SUMSQ * INVB[B]) >> 35
    if kind == KIND_LAYERNORM:
        mean = (S * INVB[B]) >> 35
        var = max(ms - ((mean * mean) >> 18), 0)
    else:
        mean = 0
        var = ms
    mant, exp = rsqrt(*float_add(renorm(var, 5), epsilon_prime(epsilon_bits, Q)))
    return mant, exp, mean


def factor_port(mant, exp):
    return (exp & 0x3FF) << 24 | mant


# Pass 2

ZERO = (True, 0, 0, 0)


def mul(m1, e1, m2, e2, w2):
    q = m1 * m2
    top = 15 + w2
    if q >> top:
        return q >> (top - 15), e1 + e2 + 1
    return q >> (top - 16), e1 + e2


def normalize16(magnitude):
    p = msb(magnitude)
    m = magnitude << (15 - p) if p <= 15 else magnitude >> (p - 15)
    return m, p


def apply_factor(sign, m, e, factor):
    mant, exp = factor
    if mant == 0:
        return ZERO
    m, e = mul(m, e, mant, exp, 24)
    return False, sign, e, m


def apply_gamma(y, gamma_bits):
    zero, sign, e, m = y
    gamma_sign, exponent, fraction = bf16_fields(gamma_bits)
    if zero or exponent == 0:
        return ZERO
    m, e = mul(m, e, 128 + fraction, exponent - 127, 8)
    return False, sign ^ gamma_sign, e, m


def add_beta(y, beta_bits):
    beta_sign, exponent, fraction = bf16_fields(beta_bits)
    if exponent == 0:
        return y
    beta = (False, beta_sign, exponent - 127, (128 + fraction) << 8)
    if y[0]:
        return beta

    big, small = (y, beta) if (y[2], y[3]) >= (beta[2], beta[3]) else (beta, y)
    d = big[2] - small[2]
    A = big[3] << 3
    b = (small[3] << 3) >> d if d < 19 else 0
    s = A + b if big[1] == small[1] else A - b
    if s == 0:
        return ZERO
    m, p = normalize16(s)
    return False, big[1], big[2] + p - 18, m


def pass2_value(kind, code, scale, R, Q, factor, mean, gamma_bits, beta_bits):
    fields = element_fields(code, scale)
    nan = fields["is_nan"]

    if kind == KIND_SOFTMAX:
        i, F, E12, term = exp_unit(softmax_u(fields), R)
        y = ZERO if i < -64 else apply_factor(0, E12 << 3, i, factor)

    elif kind == KIND_RMSNORM:
        nan = nan or bf16_fields(gamma_bits)[1] == 255
        M = fields["M"]
        if M == 0:
            y = ZERO
        else:
            p = msb(M)
            y = apply_factor(fields["sign"], M << (15 - p), fields["k"] - Q + p, factor)
            y = apply_gamma(y, gamma_bits)

    elif kind == KIND_LAYERNORM:
        nan = nan or bf16_fields(gamma_bits)[1] == 255 or bf16_fields(beta_bits)[1] == 255
        xa, sq = norm_terms(fields, Q)
        c = xa - mean
        if c == 0:
            y = ZERO
        else:
            m, p = normalize16(abs(c))
            y = apply_factor(int(c < 0), m, p - 18, factor)
            y = apply_gamma(y, gamma_bits)
        y = add_beta(y, beta_bits)

    else:
        y = ZERO

    return y + (nan,)


# Requantizer

def e4m3(sign, e, m, se):
    r = e - se
    if r >= -6:
        q, g, st = m >> 12, (m >> 11) & 1, (m & 0x7FF) != 0
        q += g & (st | (q & 1))
        f = r + 7
        if q == 16:
            q, f = 8, f + 1
        if f > 15 or (f == 15 and q == 15):
            return sign << 7 | 0x7E
        return sign << 7 | f << 3 | (q & 7)
    sh = 6 - r
    q = m >> sh
    g = (m >> (sh - 1)) & 1
    st = (m & ((1 << (sh - 1)) - 1)) != 0
    q += g & (st | (q & 1))
    return (sign << 7 | q) if q else 0


def block_scale(e_max, m_max):
    X_out = min(max(e_max - 8 + 127, 0), 254)
    se = X_out - 127
    r_max = e_max - se
    ovf = (m_max >> 12 == 15) or (m_max >> 12 == 14 and (m_max >> 11) & 1 and (m_max & 0x7FF) != 0)
    saturated = r_max > 8 or (r_max == 8 and bool(ovf))
    return X_out, saturated


def requantize_block(values, nan):
    nan = nan or any(len(value) > 4 and value[4] for value in values)
    if nan:
        return 0xFF, [0x7F] * len(values), False

    nonzero = [(value[2], value[3]) for value in values if not value[0]]
    if not nonzero:
        return 0, [0] * len(values), False

    e_max, m_max = max(nonzero)
    X_out, saturated = block_scale(e_max, m_max)
    se = X_out - 127
    codes = [0 if value[0] else e4m3(value[1], value[2], value[3], se) for value in values]
    return X_out, codes, saturated


# Whole row

def normalize_row(kind, elements, scales, gb, epsilon_bits, lanes=LANES):
    stats = pass1(elements, scales, kind, lanes)
    if kind == KIND_EMPTY:
        return {
            "stats": stats,
            "factor": (0, 0),
            "mean": 0,
            "values": [ZERO + (False,)] * len(elements),
            "codes": [0] * len(elements),
            "scales": [0] * stats["B"],
            "saturated": [False] * stats["B"],
        }

    mant, exp, mean = shared_unit(kind, stats["nan"], stats["S"], stats["SUMSQ"], stats["Q"], stats["B"],
                                  epsilon_bits)
    factor = (mant, exp)

    values = []
    for column, code in enumerate(elements):
        gamma = beta = 0
        if kind in (KIND_LAYERNORM, KIND_RMSNORM):
            if gb[column] is None:
                raise UnloadedColumnError("gamma and beta of column %d were never loaded" % column)
            gamma, beta = gb[column]
        values.append(pass2_value(kind, code, scales[column // BLOCK], stats["R"], stats["Q"], factor, mean,
                                  gamma, beta))

    codes = []
    out_scales = []
    saturated = []
    for start in range(0, len(elements), BLOCK):
        scale, block_codes, block_saturated = requantize_block(values[start:start + BLOCK], stats["nan"])
        codes.extend(block_codes)
        out_scales.append(scale)
        saturated.append(block_saturated)

    return {
        "stats": stats,
        "factor": factor,
        "mean": mean,
        "values": values,
        "codes": codes,
        "scales": out_scales,
        "saturated": saturated,
    }


# Beats

# The stream slot always holds four elements. LANES only sets the engine beat.

def make_slot(elements, scale, tag):
    if len(elements) != SLOT_ELEMENTS:
        raise ValueError("a slot holds %d elements" % SLOT_ELEMENTS)
    slot = 0
    for j, code in enumerate(elements):
        slot |= (code & 0xFF) << (8 * j)
    slot |= (scale & 0xFF) << (8 * SLOT_ELEMENTS)
    slot |= (tag & 0xF) << (8 * SLOT_ELEMENTS + 8)
    return slot


def make_beat(slots):
    if len(slots) != SLOTS:
        raise ValueError("a beat holds %d slots" % SLOTS)
    beat = 0
    for s, slot in enumerate(slots):
        beat |= slot << (SLOT_BITS * s)
    return beat


def split_beat(beat):
    slots = []
    for s in range(SLOTS):
        slot = (beat >> (SLOT_BITS * s)) & ((1 << SLOT_BITS) - 1)
        elements = [(slot >> (8 * j)) & 0xFF for j in range(SLOT_ELEMENTS)]
        scale = (slot >> (8 * SLOT_ELEMENTS)) & 0xFF
        tag = (slot >> (8 * SLOT_ELEMENTS + 8)) & 0xF
        slots.append((elements, scale, tag))
    return slots


def engine_beats(elements, scale, tag, lanes=LANES):
    # Only the first part may carry first and only the last part last. A first on a later part would
    # restart the row, and a last on an earlier one would end it twice.
    if SLOT_ELEMENTS % lanes:
        raise ValueError("a slot of %d elements does not split into beats of %d" % (SLOT_ELEMENTS, lanes))
    parts = SLOT_ELEMENTS // lanes
    beats = []
    for part in range(parts):
        marks = tag & ((TAG_FIRST if part == 0 else 0) | (TAG_LAST if part == parts - 1 else 0))
        beats.append((elements[lanes * part:lanes * (part + 1)], scale, (tag & 0x3) | marks))
    return beats


def make_load_beat(word, columns):
    if len(columns) != STORE_COLUMNS:
        raise ValueError("a load word holds %d columns" % STORE_COLUMNS)
    bits = 0
    for j, (gamma, beta) in enumerate(columns):
        bits |= ((gamma & 0xFFFF) << 16 | (beta & 0xFFFF)) << (32 * j)
    slots = []
    for s in range(SLOTS):
        elements = [(bits >> (8 * (SLOT_ELEMENTS * s + j))) & 0xFF for j in range(SLOT_ELEMENTS)]
        scale = word & 0xFF if s == 0 else (word >> 8) & 0xFF if s == 1 else 0
        slots.append(make_slot(elements, scale, TAG_FIRST | TAG_LAST))
    return make_beat(slots)


def make_group(rows, length=None):
    if len(rows) != SLOTS:
        raise ValueError("a group holds %d rows" % SLOTS)
    lengths = {len(row[1]) for row in rows if row is not None}
    if length is not None:
        lengths.add(length)
    if len(lengths) != 1:
        raise ValueError("the rows of a group must have one length")
    n = lengths.pop()
    if n % BLOCK or not BLOCK <= n <= MAX_ROW:
        raise ValueError("row length %d is not 1 to 128 whole blocks" % n)

    count = n // SLOT_ELEMENTS
    beats = []
    for index in range(count):
        position = (TAG_FIRST if index == 0 else 0) | (TAG_LAST if index == count - 1 else 0)
        start = index * SLOT_ELEMENTS
        slots = []
        for row in rows:
            if row is None:
                slots.append(make_slot([0] * SLOT_ELEMENTS, 0, KIND_EMPTY | position))
                continue
            kind, codes, scales = row
            slots.append(make_slot(codes[start:start + SLOT_ELEMENTS], scales[start // BLOCK], kind | position))
        beats.append(make_beat(slots))
    return beats


# Unit

class SmuModel:

    def __init__(self, lanes=LANES):
        if not 2 <= lanes <= 8:
            raise ValueError("LANES must be 2 to 8")
        self.lanes = lanes
        self.gb = [None] * COLUMNS
        self.rows = []
        self.reset_core()

    def reset_core(self):
        self.epsilon = EPSILON_RESET
        self.status = 0
        self.sat_blocks = 0
        self.groups_done = 0
        self.group = []

    # register map
    def reg_read(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return UNIT_CODE << 16 | REVISION << 8 | self.lanes
        if address == REG_EPSILON:
            return self.epsilon
        if address == REG_STATUS:
            return self.status & STATUS_LOAD_IN_GROUP
        if address == REG_SAT_BLOCKS:
            return self.sat_blocks
        if address == REG_GROUPS_DONE:
            return self.groups_done
        return 0

    def reg_write(self, address, data):
        address &= 0xFFFC
        if address == REG_EPSILON:
            self.epsilon = data & MASK32
        elif address == REG_STATUS:
            self.status &= ~data & STATUS_LOAD_IN_GROUP
        elif address == REG_SAT_BLOCKS:
            self.sat_blocks = 0
        elif address == REG_GROUPS_DONE:
            self.groups_done = 0

    # drain stream
    def run(self, beats):
        output = []
        for beat in beats:
            output.extend(self.take_beat(beat))
        return output

    def take_beat(self, beat):
        slots = split_beat(beat)
        tag = slots[0][2]
        first = bool(tag & TAG_FIRST)
        last = bool(tag & TAG_LAST)

        if first and last:
            if self.group:
                self.status |= STATUS_LOAD_IN_GROUP
            else:
                self.load(slots)
            return []

        if first:
            if self.group:
                raise ValueError("first beat inside a group")
            self.group = [slots]
        elif self.group:
            self.group.append(slots)
        else:
            raise ValueError("row beat outside a group")

        if not last:
            return []
        group = self.group
        self.group = []
        return self.finish_group(group)

    def load(self, slots):
        bits = 0
        for s, (elements, scale, tag) in enumerate(slots):
            for j, code in enumerate(elements):
                bits |= code << (8 * (SLOT_ELEMENTS * s + j))
        word = ((slots[1][1] << 8) | slots[0][1]) & (COLUMNS // STORE_COLUMNS - 1)
        for j in range(STORE_COLUMNS):
            column_bits = (bits >> (32 * j)) & MASK32
            self.gb[STORE_COLUMNS * word + j] = (column_bits >> 16, column_bits & 0xFFFF)

    def finish_group(self, group):
        count = len(group)
        n = count * SLOT_ELEMENTS
        if n % BLOCK or n > MAX_ROW:
            raise ValueError("group of %d beats is not 1 to 128 whole blocks" % count)
        beats_per_block = BLOCK // SLOT_ELEMENTS

        self.rows = []
        for s in range(SLOTS):
            kind = group[0][s][2] & 0x3
            elements = [code for beat in group for code in beat[s][0]]
            scales = [group[index][s][1] for index in range(0, count, beats_per_block)]
            self.rows.append(normalize_row(kind, elements, scales, self.gb, self.epsilon, self.lanes))

        output = []
        for index in range(count):
            position = (TAG_FIRST if index == 0 else 0) | (TAG_LAST if index == count - 1 else 0)
            start = index * SLOT_ELEMENTS
            slots = []
            for s, row in enumerate(self.rows):
                kind = row["stats"]["kind"]
                slots.append(make_slot(row["codes"][start:start + SLOT_ELEMENTS], row["scales"][start // BLOCK],
                                       kind | position))
            output.append(make_beat(slots))

        saturated = sum(sum(row["saturated"]) for row in self.rows)
        self.sat_blocks = min(self.sat_blocks + saturated, MASK32)
        self.groups_done = (self.groups_done + 1) & MASK32
        return output


# Decoders

def e4m3_value(code, scale=127):
    if (code & 0x7F) == 0x7F or scale == 0xFF:
        return math.nan
    fields = element_fields(code, scale)
    magnitude = math.ldexp(fields["M"], fields["k"])
    return -magnitude if fields["sign"] else magnitude


def bf16_value(bits):
    return struct.unpack(">f", struct.pack(">I", (bits & 0xFFFF) << 16))[0]


def bf16_bits(value):
    bits = struct.unpack(">I", struct.pack(">f", value))[0]
    bits += 0x7FFF + ((bits >> 16) & 1)
    return (bits >> 16) & 0xFFFF


def e4m3_nearest(value):
    best = min(range(0x7F), key=lambda code: abs(e4m3_value(code) - abs(value)))
    return best | 0x80 if value < 0 and best else best


def value_float(value):
    zero, sign, e, m = value[:4]
    if zero:
        return 0.0
    magnitude = math.ldexp(m, e - 15)
    return -magnitude if sign else magnitude
