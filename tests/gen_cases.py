#!/usr/bin/env python3
"""Writes the smu_tb case files under tests/cases from the reference model."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import smu_model  # noqa: E402
from smu_model import SmuModel  # noqa: E402

CASES = ROOT / "tests" / "cases"

LANES = 2
ELEMENTS = 4
SLOT_BITS = 8 * ELEMENTS + 12
BLOCK = 32
WORDS = 1024
EMPTY, SOFTMAX, LAYERNORM, RMSNORM = range(4)
FIRST, LAST = 0x4, 0x8

REG_EPSILON = 0x0004
REG_SAT_BLOCKS = 0x000C
REG_GROUPS_DONE = 0x0010
EPSILON_RESET = 0x3727C5AC

HEADER = "// made by tests/gen_cases.py from model/smu_model.py, do not edit\n"


# Stream packing, written from the stream layout apart from the model

def pack_slot(codes, scale, tag):
    slot = 0
    for j, code in enumerate(codes):
        slot |= (code & 0xFF) << (8 * j)
    return slot | (scale & 0xFF) << (8 * ELEMENTS) | (tag & 0xF) << (8 * ELEMENTS + 8)


def pack_beat(slots):
    beat = 0
    for s, slot in enumerate(slots):
        beat |= slot << (SLOT_BITS * s)
    return beat


def group_beats(rows, junk=None):
    """Beats of one group. rows holds four (kind, codes, scales) or None for an empty slot."""
    length = {len(row[1]) for row in rows if row is not None}
    assert len(length) == 1
    n = length.pop()
    count = n // ELEMENTS
    beats = []
    for index in range(count):
        position = (FIRST if index == 0 else 0) | (LAST if index == count - 1 else 0)
        start = index * ELEMENTS
        slots = []
        for row in rows:
            if row is None:
                # empty slots carry junk in some cases, which the unit must not read
                codes = [junk.getrandbits(8) for _ in range(ELEMENTS)] if junk else [0] * ELEMENTS
                scale = junk.getrandbits(8) if junk else 0
                slots.append(pack_slot(codes, scale, EMPTY | position))
            else:
                kind, codes, scales = row
                slots.append(pack_slot(codes[start:start + ELEMENTS], scales[start // BLOCK], kind | position))
        beats.append(pack_beat(slots))
    return beats


def load_beat(word, columns, junk=None):
    """Load beat of four (gamma, beta) columns. With junk, the fields that the unit ignores are random."""
    bits = 0
    for j, (gamma, beta) in enumerate(columns):
        bits |= ((gamma & 0xFFFF) << 16 | (beta & 0xFFFF)) << (32 * j)
    slots = []
    for s in range(4):
        codes = [(bits >> (8 * (ELEMENTS * s + j))) & 0xFF for j in range(ELEMENTS)]
        if s == 0:
            scale = word & 0xFF
            tag = FIRST | LAST | (junk.getrandbits(2) if junk else 0)
        elif s == 1:
            scale = (word >> 8) & 0x3 | ((junk.getrandbits(6) << 2) if junk else 0)
            tag = junk.getrandbits(4) if junk else FIRST | LAST
        else:
            scale = junk.getrandbits(8) if junk else 0
            tag = junk.getrandbits(4) if junk else FIRST | LAST
        slots.append(pack_slot(codes, scale, tag))
    return pack_beat(slots)


def load_beats(gb, words, junk=None):
    return [load_beat(w, [gb(4 * w + j) for j in range(4)], junk) for w in words]


# Element and gamma/beta values

def bf16(sign, exponent, fraction):
    return (sign & 1) << 15 | (exponent & 0xFF) << 7 | (fraction & 0x7F)


def element(rng, low=3, high=11, zero=0.04):
    if rng.random() < zero:
        return rng.choice((0x00, 0x80))
    code = rng.getrandbits(1) << 7 | rng.randint(low, high) << 3 | rng.getrandbits(3)
    return code if code & 0x7F != 0x7F else code - 1


def plain_row(rng, kind, n, scale_low=122, scale_high=132, low=3, high=11):
    codes = [element(rng, low, high) for _ in range(n)]
    scales = [rng.randint(scale_low, scale_high) for _ in range(n // BLOCK)]
    return kind, codes, scales


def odd_row(rng, kind, n):
    """Row with the special cases of the mixed run: NaN, zero rows and extreme scales."""
    _, codes, scales = plain_row(rng, kind, n)
    pick = rng.random()
    if pick < 0.08:
        codes[rng.randrange(n)] = rng.choice((0x7F, 0xFF))
    elif pick < 0.13:
        scales[rng.randrange(len(scales))] = 0xFF
    elif pick < 0.19:
        codes = [rng.choice((0x00, 0x80)) for _ in range(n)]
    elif pick < 0.35:
        scales = [rng.choice((0, 1, 127, 254)) for _ in scales]
    elif pick < 0.45:
        codes = [element(rng, 0, 15, zero=0.3) for _ in range(n)]
    return kind, codes, scales


def plain_gb(rng):
    gamma = bf16(rng.random() < 0.2, rng.randint(124, 128), rng.getrandbits(7))
    beta = bf16(rng.getrandbits(1), rng.randint(120, 126), rng.getrandbits(7)) if rng.random() < 0.8 else 0
    return gamma, beta


def distinct_gb(column):
    """A gamma and beta pair of its own for each of the 4,096 columns. Gamma's mantissa gives the column modulo
    128 and beta's the rest, and both change from one column to the next, with beta dominant so that any column
    offset shows."""
    gamma = bf16(column >> 5 & 1, 124 - column % 3, (column * 53 + 17) % 128)
    beta = bf16(column >> 2 & 1, 125 + (column * 11) % 5, (column * 37 + 5 * (column >> 7)) % 128)
    return gamma, beta


def random_kinds(rng, empty=0.0):
    return [EMPTY if rng.random() < empty else rng.choice((SOFTMAX, LAYERNORM, RMSNORM)) for _ in range(4)]


def group(rng, kinds, n, make=plain_row, junk=None):
    rows = [None if kind == EMPTY else make(rng, kind, n) for kind in kinds]
    return group_beats(rows, junk)


# Case files

class Case:
    """Input beats, expected output beats and a phase table for one bench run."""

    def __init__(self, name):
        self.name = name
        self.model = SmuModel(lanes=LANES)
        self.inputs = []
        self.outputs = []
        self.phases = []

    def phase(self, beats, epsilon=None, args=(0, 0)):
        """Beats that the bench feeds in one go, after writing EPSILON if it differs from the unit's."""
        if epsilon is not None:
            self.model.reg_write(REG_EPSILON, epsilon)
        start_epsilon = self.model.epsilon
        self.inputs += beats
        self.outputs += self.model.run(beats)
        assert not self.model.group, "phase ends inside a group"
        m = self.model
        self.phases.append([len(self.inputs), len(self.outputs), m.status, m.sat_blocks, m.groups_done,
                            start_epsilon, *args])

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        width = (4 * SLOT_BITS + 3) // 4
        (folder / "in.hex").write_text(HEADER + "".join("%0*x\n" % (width, b) for b in self.inputs))
        (folder / "out.hex").write_text(HEADER + "".join("%0*x\n" % (width, b) for b in self.outputs))
        meta = [len(self.phases)] + [word & 0xFFFFFFFF for phase in self.phases for word in phase]
        (folder / "meta.hex").write_text(HEADER + "".join("%08x\n" % word for word in meta))
        print("%-11s %5d in %5d out %2d phases, sat %d, groups %d" % (
            self.name, len(self.inputs), len(self.outputs), len(self.phases), self.model.sat_blocks,
            self.model.groups_done))


def workload():
    rng = random.Random(101)
    case = Case("workload")
    gb = [plain_gb(rng) for _ in range(4 * WORDS)]
    case.phase(load_beats(lambda c: gb[c], range(WORDS)))
    kinds = [(1, 2, 3, 2), (2, 1, 1, 3), (3, 3, 2, 1), (2, 2, 1, 1), (1, 3, 2, 3)]
    case.phase([b for k in kinds for b in group(rng, k, 4096)])
    return case


def mixed():
    rng = random.Random(202)
    junk = random.Random(203)
    case = Case("mixed")
    gb = [plain_gb(rng) for _ in range(2048)]
    # a few columns with a zero, flushed or NaN gamma or beta
    for column in rng.sample(range(2048), 24):
        gamma, beta = gb[column]
        pick = rng.randrange(4)
        if pick == 0:
            gamma = bf16(rng.getrandbits(1), 0, rng.getrandbits(7))
        elif pick == 1:
            beta = bf16(rng.getrandbits(1), 0, rng.getrandbits(7))
        elif pick == 2:
            gamma = bf16(0, 255, rng.choice((0, 0x40)))
        else:
            beta = bf16(1, 255, 0)
        gb[column] = (gamma, beta)
    case.phase(load_beats(lambda c: gb[c], range(512), junk))

    beats = []
    for _ in range(32):
        if rng.random() < 0.2:
            words = rng.sample(range(512), rng.randint(1, 4))
            for w in words:
                for j in range(4):
                    gb[4 * w + j] = plain_gb(rng)
            beats += load_beats(lambda c: gb[c], words, junk)
        blocks = rng.randint(1, 16) if rng.random() < 0.9 else rng.choice((32, 64))
        beats += group(rng, random_kinds(rng, empty=0.12), 32 * blocks, odd_row, junk)
    case.phase(beats)

    # Every row length from 17 to 64 blocks, for the 1/B table. The softmax rows hold c zeros among
    # elements of -448, so their sum of exponentials is exactly c * 2^19 and c = 128 to 255 reaches
    # every entry of the reciprocal seed table.
    counts = list(range(128, 256))
    rng.shuffle(counts)
    lengths = list(range(17, 65))
    rng.shuffle(lengths)
    beats = []
    for index, blocks in enumerate(lengths):
        n = 32 * blocks
        rows = [one_hot_row(rng, n, counts.pop()), one_hot_row(rng, n, counts.pop()), plain_row(rng, LAYERNORM, n)]
        rows.append(one_hot_row(rng, n, counts.pop()) if index < 32 else plain_row(rng, RMSNORM, n))
        beats += group_beats(rows)
    case.phase(beats)

    case.phase(near_nan_groups(rng) + code_walk_groups(rng) + nan_lane_groups(rng))
    return case


NEAR_NAN_SCALES = [0xFE, 0xFD, 0xFB, 0xF7, 0xEF, 0xDF, 0xBF, 0x7F]


def near_nan_groups(rng):
    """Block scales one bit away from NaN in every slot and kind, then NaN scales at every block position."""
    beats = []
    for kind in (SOFTMAX, LAYERNORM, RMSNORM):
        rows = []
        for s in range(4):
            scales = NEAR_NAN_SCALES[2 * s:] + NEAR_NAN_SCALES[:2 * s]
            rows.append((kind, [element(rng) for _ in range(32 * len(scales))], scales))
        beats += group_beats(rows)
        for position in range(2):
            rows = []
            for s in range(4):
                scales = [rng.choice(NEAR_NAN_SCALES)] * 2
                scales[(position + s) % 2] = 0xFF
                rows.append((kind, [element(rng) for _ in range(64)], scales))
            beats += group_beats(rows)
    return beats


def walk_codes(pair):
    """The 32 codes of exponents 2 * pair and 2 * pair + 1, with the two NaN codes taken as +-448."""
    codes = [sign << 7 | e << 3 | m for sign in (0, 1) for e in (2 * pair, 2 * pair + 1) for m in range(8)]
    return [code - 1 if code & 0x7F == 0x7F else code for code in codes]


def walk_row(rng, kind, offset):
    """Every code in every lane. A block holds the codes of two exponents, turned by one lane per block, and
    its scale brings its largest value near 4, so that small codes count in softmax as well."""
    blocks = [(pair, turn) for pair in range(8) for turn in range(4)]
    rng.shuffle(blocks)
    codes = []
    scales = []
    for pair, turn in blocks:
        walk = walk_codes(pair)
        for beat in range(8):
            codes += [walk[4 * beat + (lane + turn) % 4] for lane in range(4)]
        scales.append(127 + 7 - 2 * pair + offset)
    return kind, codes, scales


def code_walk_groups(rng):
    beats = []
    for kind, offsets in ((SOFTMAX, (0, 3, -3)), (LAYERNORM, (0, -30, 60)), (RMSNORM, (0, -30, 60))):
        for offset in offsets:
            beats += group_beats([walk_row(rng, kind, offset) for _ in range(4)])
    return beats


def nan_lane_groups(rng):
    """One NaN code per row, in every lane of every slot."""
    beats = []
    for kind in (SOFTMAX, LAYERNORM, RMSNORM):
        for code in (0x7F, 0xFF):
            for lane in range(4):
                rows = []
                for s in range(4):
                    codes = [element(rng) for _ in range(32)]
                    codes[4 * rng.randrange(8) + lane] = code
                    rows.append((kind, codes, [rng.randint(120, 134)]))
                beats += group_beats(rows)
    return beats


def one_hot_row(rng, n, count):
    codes = [0x00] * count + [0xFE] * (n - count)
    rng.shuffle(codes)
    return SOFTMAX, codes, [127] * (n // BLOCK)


def stall():
    rng = random.Random(303)
    case = Case("stall")
    case.phase(load_beats(distinct_gb, range(WORDS)))
    beats = []
    for n in (1024, 256, 64, 32, 1024, 128, 64, 512, 32, 256, 1024, 96, 160):
        kinds = [LAYERNORM] * 4 if rng.random() < 0.6 else random_kinds(rng)
        beats += group(rng, kinds, n)
    case.phase(beats)
    # Full-length groups back to back while pass 2 is mostly frozen, so that pass 1 of each group trails pass 2
    # of the group two before it. The bench adds long stalls over the last writeback beats of every row.
    beats = []
    for kinds in ((2, 2, 3, 1), (2, 3, 2, 2), (3, 2, 1, 2), (1, 2, 2, 3), (2, 1, 3, 2)):
        beats += group(rng, kinds, 4096)
    case.phase(beats)

    # Long stalls in the middle of long rows. Every slot carries softmax and LayerNorm rows in turn, and the
    # elements are spread wide so that neighbouring beats in the pass-2 pipeline differ.
    turns = [SOFTMAX, LAYERNORM, SOFTMAX, LAYERNORM, RMSNORM]
    beats = []
    for index in range(6):
        kinds = [turns[(index + s) % len(turns)] for s in range(4)]
        beats += group(rng, kinds, 2048, wide_row)
    case.phase(beats)

    # short stalls at every phase while the next group trails pass 2 in the same buffer
    beats = []
    for index in range(6):
        kinds = [turns[(index + 2 * s) % len(turns)] for s in range(4)]
        beats += group(rng, kinds, 2048, wide_row)
    case.phase(beats)

    # one-block rows under stalls over their last beats
    beats = []
    for index in range(24):
        kinds = [turns[(index + s) % len(turns)] for s in range(4)]
        beats += group(rng, kinds, 32, wide_row)
    case.phase(beats)
    return case


def wide_row(rng, kind, n):
    return plain_row(rng, kind, n, 118, 136, 0, 15)


def r3_rows(rng, variant):
    """LayerNorm rows whose first beat is +2^-9, -2^-9, +448, -448 at one scale, then a block of higher scale."""
    first = [[0x01, 0x81, 0x7E, 0xFE], [0xFE, 0x7E, 0x81, 0x01], [0x7E, 0x01, 0xFE, 0x81], [0x81, 0xFE, 0x01, 0x7E]]
    rows = []
    for s in range(4):
        beat = first[(s + variant) % 4]
        rest = [0] * 28 if variant % 2 else [element(rng) for _ in range(28)]
        codes = beat + rest
        lift = (1, 9, 20, 40)[(s + variant) % 4]
        codes += [element(rng) for _ in range(32)]
        scales = [127, 127 + lift]
        if variant == 2:
            codes += [element(rng) for _ in range(32)]
            scales.append(127 + lift + 3)
        kind = RMSNORM if variant == 3 and s == 1 else LAYERNORM
        rows.append((kind, codes, scales))
    return rows


def r3_r10():
    rng = random.Random(404)
    case = Case("r3_r10")
    case.phase(load_beats(distinct_gb, range(WORDS)))
    case.phase([b for variant in range(4) for b in group_beats(r3_rows(rng, variant))])
    beats = group(rng, [LAYERNORM] * 4, 4096)
    beats += group(rng, [RMSNORM, LAYERNORM, RMSNORM, SOFTMAX], 4096)
    case.phase(beats)
    return case


def load():
    rng = random.Random(505)
    case = Case("load")
    words = range(64)
    sets = [[plain_gb(rng) for _ in range(256)] for _ in range(4)]

    def kinds():
        return [LAYERNORM, RMSNORM, LAYERNORM, rng.choice((LAYERNORM, RMSNORM, SOFTMAX))]

    # loads between groups, the second set right behind a group still in pass 2
    beats = load_beats(lambda c: sets[0][c], words)
    beats += group(rng, kinds(), 256)
    beats += load_beats(lambda c: sets[1][c], words)
    beats += group(rng, kinds(), 256)
    beats += group(rng, kinds(), 128)
    case.phase(beats)

    # load beats inside groups: dropped, the groups keep the second set
    beats = []
    for where in (1, 31, 63):
        g = group(rng, kinds(), 256)
        w = rng.randrange(64)
        g.insert(where, load_beat(w, [sets[2][4 * w + j] for j in range(4)]))
        beats += g
    beats += group(rng, kinds(), 256)
    case.phase(beats)
    assert case.model.status == 1
    # the bench clears STATUS.LOAD_IN_GROUP here
    case.model.status = 0

    # a load between two groups applies to the second only
    beats = group(rng, kinds(), 256)
    beats += load_beats(lambda c: sets[3][c], words)
    beats += group(rng, kinds(), 256)
    beats += load_beats(lambda c: sets[2][c], range(8))
    beats += group(rng, kinds(), 64)
    case.phase(beats)
    return case


def reset_core():
    rng = random.Random(606)
    case = Case("reset_core")
    case.phase(load_beats(lambda c: plain_gb(rng), range(128)) + group(rng, [LAYERNORM] * 4, 64))

    def traffic(count, low, high):
        beats = []
        for _ in range(count):
            beats += group(rng, random_kinds(rng, empty=0.1), 32 * rng.randint(low, high))
        return beats

    # A phases are cut by a core reset, B phases are offered in the first cycle after its release
    in_group = traffic(1, 8, 8)
    w = 5
    in_group.insert(3, load_beat(w, [plain_gb(rng) for _ in range(4)]))
    case.phase(in_group + traffic(3, 4, 12), epsilon=0x3F000000)
    case.model.reset_core()
    case.phase(traffic(3, 1, 6))
    case.phase(traffic(4, 6, 14), epsilon=0x3C23D70A)
    case.model.reset_core()
    case.phase(traffic(3, 1, 6))
    case.phase(traffic(4, 4, 12))
    case.model.reset_core()
    # a write of EPSILON that is open through the third reset takes effect after it
    case.model.reg_write(REG_EPSILON, 0x40400000)
    case.phase(traffic(3, 2, 8))
    # the fourth reset falls in the cycle after a writeback transfer
    case.phase(traffic(3, 4, 10))
    case.model.reset_core()
    case.phase(traffic(3, 1, 6))
    return case


V1_ROW = [0x7E] + [0x38] * 31       # 448, then 31 elements of 1.0


def v1_rows(rng):
    """The softmax row of 448 and 31 ones in each slot, alone and beside other rows, then rows whose one large
    element sits in every position of the first and the last beat."""
    groups = [[(SOFTMAX, list(V1_ROW), [127])] * 4]
    for slot in range(4):
        rows = [plain_row(rng, kind, 32) for kind in random_kinds(rng)]
        rows[slot] = (SOFTMAX, list(V1_ROW), [127])
        groups.append(rows)
    for positions in ((0, 1, 2, 3), (28, 29, 30, 31)):
        rows = []
        for slot, position in enumerate(positions):
            codes = [0x38] * 32
            codes[position] = 0x7E
            rows.append((SOFTMAX, codes, [127]))
        groups.append(rows)
    return groups


def wide_softmax_rows():
    """Softmax rows of values beyond 45,426 in magnitude, where x * log2(e) no longer fits 2^16. Only the
    elements equal to the row's maximum may read non-zero."""
    low = [0x67] * 32
    low[0] = 0x68
    rising = [0x60 + c // 2 for c in range(32)]
    boundary = [0x63] * 32
    boundary[17] = 0x64
    lone = [0xE4] * 32
    lone[9] = 0x63
    split = [0x67] * 32 + [0x03] * 32
    split[5] = 0x68
    split[40] = 0x04
    negative = [0xFD] * 32 + [0xE9] * 32
    negative[50] = 0xE8
    # The next value below a maximum of 65,536 and of -65,536 fills the second block alone, which must read zero.
    next_below = [0x68] + [0x67] * 63
    next_below_negative = [0xE8] + [0xE9] * 63
    return [
        [(SOFTMAX, low, [137]), None, None, None],
        [(SOFTMAX, [0xE8] + [0xE9] * 31, [137]), (SOFTMAX, [0x6A] + [0x69] * 31, [137]),
         (SOFTMAX, [0x7E] + [0x7D] * 31, [147]), (SOFTMAX, rising, [140])],
        [(SOFTMAX, boundary, [137]), (SOFTMAX, lone, [137]), (SOFTMAX, [0x7E] * 16 + [0x7D] * 16, [254]),
         (SOFTMAX, [0xB8] * 32, [254])],
        [(SOFTMAX, split, [137, 150]), (SOFTMAX, negative, [200, 137]), None, (SOFTMAX, split, [137, 150])],
        [(SOFTMAX, next_below, [137, 137]), None, None, None],
        [(SOFTMAX, next_below_negative, [137, 137]), None, None, None],
    ]


def block_walk(rng, junk):
    """Rows of 1 to 9, 15 to 17 and 31 to 33 blocks, so that rows end at every block of a register-file word, with
    a new scale in every block. A load beat right behind every third group rewrites gamma and beta of columns
    that the next group reads."""
    beats = []
    lengths = list(range(1, 10)) + [15, 16, 17, 31, 32, 33]
    for index, blocks in enumerate(lengths):
        kinds = [(SOFTMAX, LAYERNORM, RMSNORM, LAYERNORM)[(index + s) % 4] for s in range(4)]
        beats += group(rng, kinds, 32 * blocks, scaled_row, junk)
        if index % 3 == 1:
            words = rng.sample(range(8), 2)
            beats += load_beats(lambda c: distinct_gb((c + 1024 * (index // 3 + 1)) % 4096), words, junk)
    return beats


def v1_row():
    rng = random.Random(1212)
    junk = random.Random(1213)
    case = Case("v1_row")
    case.phase(load_beats(distinct_gb, range(WORDS)))

    start = len(case.outputs)
    groups = v1_rows(rng)
    wide = wide_softmax_rows()
    case.phase([b for rows in groups + wide for b in group_beats(rows)])

    # The column of 448 reads about 1.0 and every other column zero. Its value lies just below 1.0, so in this
    # revision the block saturates and it reads 0.875, as in rms_small.
    for index, rows in enumerate(groups):
        beats = case.outputs[start + 8 * index:start + 8 * index + 8]
        for slot, (kind, codes, _) in enumerate(rows):
            if sorted(codes) != sorted(V1_ROW):
                continue
            values = []
            for beat in beats:
                outputs, scale, _ = smu_model.split_beat(beat)[slot]
                values += [smu_model.e4m3_value(code, scale) for code in outputs]
            large = codes.index(0x7E)
            if abs(values[large] - 1.0) > 0.13 or any(values[c] != 0.0 for c in range(32) if c != large):
                sys.exit("v1_row: the model gives %r in slot %d of group %d" % (values[:4], slot, index))

    # In the wide rows every column that holds the row's maximum reads its share and every other column zero.
    position = start + 8 * len(groups)
    for index, rows in enumerate(wide):
        count = max(len(row[1]) for row in rows if row) // 4
        beats = case.outputs[position:position + count]
        position += count
        for slot, row in enumerate(rows):
            if row is None:
                continue
            codes, scales = row[1], row[2]
            values = []
            for beat in beats:
                outputs, scale, _ = smu_model.split_beat(beat)[slot]
                values += [smu_model.e4m3_value(code, scale) for code in outputs]
            inputs = [smu_model.e4m3_value(code, scales[c // BLOCK]) for c, code in enumerate(codes)]
            top = [c for c, value in enumerate(inputs) if value == max(inputs)]
            share = 1.0 / len(top)
            if any(abs(values[c] - share) > 0.13 * share for c in top) or any(
                    values[c] != 0.0 for c in range(len(codes)) if c not in top):
                sys.exit("v1_row: the model gives %r in wide row %d, slot %d" % (values, index, slot))

    # under wb_ready low one cycle in three, then for a sink that raises wb_ready only after it sees wb_valid
    case.phase(block_walk(rng, junk))
    case.phase(block_walk(rng, junk))
    # one-block rows back to back under low spells of two cycles in five, then three in seven
    beats = []
    for _ in range(16):
        beats += group(rng, random_kinds(rng, empty=0.1), 32, scaled_row, junk)
    case.phase(beats)
    case.phase(block_walk(rng, junk))
    return case


def reset_reg():
    rng = random.Random(707)
    case = Case("reset_reg")
    case.phase(load_beats(lambda c: plain_gb(rng), range(64)))
    # softmax rows only, since EPSILON changes under this traffic
    beats = []
    for _ in range(24):
        kinds = [EMPTY if rng.random() < 0.15 else SOFTMAX for _ in range(4)]
        beats += group(rng, kinds, 32 * rng.randint(2, 8))
    case.phase(beats)
    return case


def short():
    rng = random.Random(808)
    case = Case("short")
    case.phase(load_beats(lambda c: plain_gb(rng), range(64)))
    # the bench measures the period over the first six groups of 32 elements and the last six of 256
    lengths = [32] * 6 + [64] * 4 + [rng.choice((32, 64, 256)) for _ in range(8)] + [256] * 6
    beats = [b for n in lengths for b in group(rng, random_kinds(rng), n)]
    case.phase(beats, args=(len(lengths), 6))

    # Rows of one and two blocks back to back, with a new scale in every block of every slot, first under
    # random backpressure and then under short stalls at every phase.
    for count in (48, 40):
        beats = []
        for _ in range(count):
            beats += group(rng, random_kinds(rng), 32 * rng.choice((1, 2)), scaled_row)
        case.phase(beats)
    return case


def scaled_row(rng, kind, n):
    return plain_row(rng, kind, n, 100, 160)


def saturate():
    rng = random.Random(909)
    case = Case("saturate")

    def gb(column):
        band = column // 64
        if band == 0:
            return bf16(0, 119, rng.getrandbits(7)), 0x3FF8       # beta 1.9375 dominates
        if band == 1:
            return bf16(rng.getrandbits(1), 227, rng.getrandbits(7)), 0   # gamma near 2^100
        if band == 2:
            return bf16(0, 1, rng.getrandbits(7)), 0                 # gamma near 2^-126
        return bf16(0, 127, 0x70), bf16(1, 127, 0x78)               # 1.875 and -1.9375

    case.phase(load_beats(gb, range(64)))
    beats = []
    for n in (256, 256, 64, 128, 256):
        beats += group(rng, [LAYERNORM, RMSNORM, LAYERNORM, rng.choice((LAYERNORM, RMSNORM))], n)
    case.phase(beats)
    # the bench writes SAT_BLOCKS and GROUPS_DONE here
    case.model.reg_write(REG_SAT_BLOCKS, 0)
    case.model.reg_write(REG_GROUPS_DONE, 0)
    beats = []
    for n in (256, 128, 256):
        beats += group(rng, [LAYERNORM, LAYERNORM, RMSNORM, SOFTMAX], n)
    case.phase(beats)
    return case


def rms_small():
    rng = random.Random(1010)
    case = Case("rms_small")
    case.phase(load_beats(lambda c: (0x3F80, 0), range(WORDS)))
    rows = [
        (RMSNORM, [0x20] * 4096, [127] * 128),
        (LAYERNORM, [element(rng, 0, 6) for _ in range(4096)], [rng.randint(8, 12) for _ in range(128)]),
        (RMSNORM, [element(rng, 0, 15) for _ in range(4096)], [1] * 128),
        (LAYERNORM, [0x20] * 4096, [127] * 128),
    ]
    start = len(case.outputs)
    case.phase(group_beats(rows))

    # The RMSNorm row of 0.125 comes out within one output step of 1.0. With epsilon the value lies just
    # below 1.0, so each block takes scale 118 and its maximum saturates to 448 * 2^-9 = 0.875.
    for index, beat in enumerate(case.outputs[start:]):
        codes, scale, _ = smu_model.split_beat(beat)[0]
        for code in codes:
            value = smu_model.e4m3_value(code, scale)
            if abs(value - 1.0) > 0.125:
                sys.exit("rms_small: the model gives %r for beat %d of the 0.125 row" % (value, index))
    return case


def epsilon():
    rng = random.Random(1111)
    case = Case("epsilon")
    case.phase(load_beats(lambda c: plain_gb(rng), range(64)))
    values = (0x41800000, 0xC1800000, 0x00400000, 0x7F800000, 0x0D800000)
    for value in values:
        beats = []
        for n, low, high in ((256, 118, 122), (128, 126, 130), (64, 60, 64)):
            rows = [plain_row(rng, kind, n, low, high) for kind in (LAYERNORM, RMSNORM, LAYERNORM, RMSNORM)]
            beats += group_beats(rows)
        if value in (0x00400000, 0x7F800000):
            # with EPSILON read as zero, a constant row has a variance of zero and rsqrt(0)
            rows = [(LAYERNORM, [code] * 64, [127, 127]) for code in (0x38, 0x45, 0x03)]
            rows.append((RMSNORM, [0x00] * 64, [127, 127]))
            beats += group_beats(rows)
            # RMSNorm rows of count ones among zeros, so that the mean square is count / 128
            rows = []
            for count in (107, 64, 33, 127):
                codes = [0x38] * count + [0x00] * (128 - count)
                rng.shuffle(codes)
                rows.append((RMSNORM, codes, [127] * 4))
            beats += group_beats(rows)
        case.phase(beats, epsilon=value)

    gb = [seed_gb(column) for column in range(4 * WORDS)]
    beats = load_beats(lambda c: gb[c], range(WORDS))
    beats += [b for rows in seed_rows(rng, gb) for b in group_beats(rows)]
    case.phase(beats, epsilon=EPSILON_RESET)

    # each in all four slots, since the products are made in the engines
    case.phase([b for row in factor_rows(rng) for b in group_beats([row] * 4)])
    return case


def stuck_seed(bit, value):
    return [[seed | 1 << bit if value else seed & ~(1 << bit) for seed in table] for table in smu_model.RSQRT_SEED]


def seed_gb(column):
    """Gamma in [1, 2) with its mantissa taken from the column, and no beta."""
    return bf16(column >> 7 & 1, 127, column % 128), 0


def statistics_row(rng, kind):
    """Row of 4,096 elements at one scale, with its largest element in the first beat, so that any order of
    the other elements gives the same statistics."""
    n = 4096
    scale = rng.choice((rng.randint(96, 112), rng.randint(120, 134), rng.randint(60, 200)))
    if rng.random() < 0.5:
        codes = [element(rng, 0, 14) for _ in range(n)]
    else:
        # a common offset with a small spread
        e = rng.randint(4, 13)
        codes = [e << 3 | rng.getrandbits(3) for _ in range(n)]
        for index in rng.sample(range(n), rng.randint(0, 64)):
            codes[index] = element(rng, 0, e)
    top = max(range(n), key=lambda index: (codes[index] & 0x7F, -index))
    codes[0], codes[top] = codes[top], codes[0]
    return kind, codes, [scale] * (n // BLOCK)


def rounded(value, se):
    return None if value[0] else (value[1], smu_model.e4m3(value[1], value[2], value[3], se))


def seed_rows(rng, gb, limit=150):
    """LayerNorm and RMSNorm rows that show every bit of the inverse-square-root seed stuck at 0 or 1. Two
    Newton steps hide most seed errors, so we move elements to the columns whose gamma puts their value
    next to a rounding step under one factor and across it under the other."""
    faults = [(bit, value) for bit in (3, 2, 4, 5, 6, 7, 8) for value in (0, 1) if (bit, value) != (8, 1)]
    tables = {fault: stuck_seed(*fault) for fault in faults}
    good = smu_model.RSQRT_SEED
    seen = dict.fromkeys(faults, 0)
    kept = []
    try:
        for _ in range(limit):
            if len(kept) >= 8 or all(seen.values()):
                break
            kind, codes, scales = statistics_row(rng, rng.choice((LAYERNORM, RMSNORM)))
            stats = smu_model.pass1(codes, scales, kind)
            factors = {}
            for fault in faults:
                smu_model.RSQRT_SEED = tables[fault]
                factors[fault] = smu_model.shared_unit(kind, stats["nan"], stats["S"], stats["SUMSQ"], stats["Q"],
                                                       stats["B"], EPSILON_RESET)
            smu_model.RSQRT_SEED = good
            mant, exp, mean = smu_model.shared_unit(kind, stats["nan"], stats["S"], stats["SUMSQ"], stats["Q"],
                                                    stats["B"], EPSILON_RESET)
            target = next((fault for fault in faults if not seen[fault] and factors[fault][:2] != (mant, exp)),
                          None)
            if target is None:
                continue

            # pairs of code and gamma mantissa whose rounded value differs under the two factors
            where = {}
            for index in range(4, len(codes)):
                where.setdefault(codes[index], []).append(index)
            moves = []
            for code in where:
                for g in range(128):
                    args = (kind, code, scales[0], stats["R"], stats["Q"])
                    right = smu_model.pass2_value(*args, (mant, exp), mean, bf16(0, 127, g), 0)
                    wrong = smu_model.pass2_value(*args, factors[target][:2], factors[target][2], bf16(0, 127, g), 0)
                    if not right[0] and rounded(right, right[2] - 4) != rounded(wrong, right[2] - 4):
                        moves.append((code, g))
            rng.shuffle(moves)
            for code, g in moves[:64]:
                source = rng.choice(where[code])
                column = rng.randrange(1, len(codes) // 128) * 128 + g
                if column == source:
                    continue
                codes[source], codes[column] = codes[column], codes[source]

            row = smu_model.normalize_row(kind, codes, scales, gb, EPSILON_RESET)
            shows = []
            for fault in faults:
                smu_model.RSQRT_SEED = tables[fault]
                other = smu_model.normalize_row(kind, codes, scales, gb, EPSILON_RESET)
                smu_model.RSQRT_SEED = good
                if (other["codes"], other["scales"]) != (row["codes"], row["scales"]):
                    shows.append(fault)
            if any(not seen[fault] for fault in shows):
                for fault in shows:
                    seen[fault] += 1
                kept.append((kind, codes, scales))
    finally:
        smu_model.RSQRT_SEED = good
    missed = [fault for fault in faults if not seen[fault]]
    if missed:
        print("seed faults that no row shows: %s" % missed)
    while len(kept) % 4:
        kept.append(statistics_row(rng, RMSNORM))
    return [kept[index:index + 4] for index in range(0, len(kept), 4)]


def stuck_recip_seed(bit, value):
    return [seed | 1 << bit if value else seed & ~(1 << bit) for seed in smu_model.RECIP_SEED]


def softmax_factor(S, table):
    good = smu_model.RECIP_SEED
    smu_model.RECIP_SEED = table
    try:
        return smu_model.recip(*smu_model.renorm(S, 4))
    finally:
        smu_model.RECIP_SEED = good


def radix4_digit(mant, digit):
    """Digit of the factor mantissa in radix-4 signed-digit form, from -2 to 2."""
    window = (mant << 1) >> (2 * digit) & 7
    return (window >> 1 & 1) + (window & 1) - 2 * (window >> 2)


def product_error(mant, digit, size):
    """The factor that a product would see if it lost the factor's digit of magnitude size."""
    value = radix4_digit(mant, digit)
    return mant - value * 4 ** digit if abs(value) == size else mant


def exp_of(code, scale):
    """Integer part, 2^f and pass-1 term of an element's exponential, below a row maximum of zero."""
    i, _, E12, term = smu_model.exp_unit(smu_model.softmax_u(smu_model.element_fields(code, scale)), 0)
    return i, E12, term


def softmax_blocks(codes, scales, factors):
    """Output blocks of a softmax row whose even and odd columns take their own factor."""
    stats = smu_model.pass1(codes, scales, SOFTMAX)
    values = [smu_model.pass2_value(SOFTMAX, code, scales[column // BLOCK], stats["R"], stats["Q"],
                                    factors[column % 2], 0, 0, 0) for column, code in enumerate(codes)]
    return [smu_model.requantize_block(values[start:start + BLOCK], stats["nan"])[:2]
            for start in range(0, len(codes), BLOCK)]


def factor_rows(rng, n=256):
    """Softmax rows that show every bit of the reciprocal seed stuck at 0 or 1, and the loss of any of the
    low five radix-4 digits of the factor in the product of either lane. Both errors move an output by a
    few units of the factor's 24-bit mantissa, which changes its code only at a rounding step (two Newton
    steps leave a wrong seed's factor within two units of the right one). We build each row around one
    probe element in the first beat, beside a zero. R is then 0 from the first beat, nothing is realigned,
    and the sum of exponentials is exactly zeros * 2^19 plus the terms of the probe and of a few tuning
    elements, which we choose to put the sum where the right and the wrong factor round the probe
    differently."""
    good = smu_model.RECIP_SEED
    tables = {(bit, value): stuck_recip_seed(bit, value) for bit in range(9) for value in (0, 1)}
    seeds = [fault for fault in tables if tables[fault] != good]
    # A softmax factor is even, because 1 / S lies below 1 and renorm shifts it up, so digit 0 is never 1 or -1.
    products = [(lane, digit, size) for lane in (0, 1) for digit in range(5) for size in (1, 2)
                if digit or size == 2]

    def wrong(fault, S, factor):
        if fault in tables:
            return softmax_factor(S, tables[fault])
        return product_error(factor[0], *fault[1:]), factor[1]

    # probes lie 1 to 12 binades below the zeros of block 0
    probes = []
    for scale in range(118, 131):
        for code in range(0x88, 0xFF):
            i, E12, term = exp_of(code, scale)
            if -12 <= i <= -1:
                probes.append((code, scale, E12, term))

    # tuning elements at scale 127, largest term first
    tuning = sorted({(exp_of(code, 127)[2], code) for code in range(0x81, 0xFF)}, reverse=True)
    tuning = [(term, code) for term, code in tuning if term > 0]

    # factor mantissas that put the probe's 16-bit product next to a rounding step of E4M3
    targets = []
    for code, scale, E12, term in probes:
        for q in range(8, 16):
            step = q << 12 | 0x800 | (~q & 1)
            for shift in (23, 24):
                base = (step << shift) // (E12 << 3)
                targets += [(code, scale, term, mant, lane) for mant in range(base - 1, base + 3)
                            for lane in (0, 1)]
    rng.shuffle(targets)

    seen = dict.fromkeys(seeds + products, 0)
    kept = []
    for code, scale, term, mant, lane in targets:
        if all(seen.values()) or len(kept) >= 24:
            break
        # sums whose factor has this mantissa and a wrong one under some open fault of the probe's lane
        open_faults = [fault for fault in seen if not seen[fault] and (fault in tables or fault[0] == lane)]
        guess = (1 << 47) // mant
        sums = [s for s in range(guess - 3, guess + 4) if 1 << 23 <= s < 1 << 24]
        sums = [s for s in sums if softmax_factor(s, good)[0] == mant]
        sums = [s for s in sums if any(wrong(fault, s, (mant, 0))[0] != mant for fault in open_faults)]
        if not sums:
            continue

        # Zeros, then tuning elements down to a remainder that the sum's truncation drops. A sum of 2^25 or
        # more needs at least 63 zeros, so block 0 holds only zeros and the probe.
        shift = 2
        total = sums[0] << shift
        zeros = (total - term) // (1 << 19) - 1
        rest = total - term - (zeros << 19)
        tuners = []
        for value, tuner in tuning:
            while rest >= value:
                tuners.append(tuner)
                rest -= value
        if rest >> shift or zeros + 1 + len(tuners) > n:
            continue
        codes = ([code, 0x00] if lane == 0 else [0x00, code]) + [0x00] * (zeros - 1) + tuners
        codes += [0xFE] * (n - len(codes))
        scales = [scale] + [127] * (n // BLOCK - 1)

        stats = smu_model.pass1(codes, scales, SOFTMAX)
        assert stats["S"] >> shift == sums[0], "factor_rows: the row misses its sum"
        factor = softmax_factor(stats["S"], good)
        right = softmax_blocks(codes, scales, (factor, factor))
        row = smu_model.normalize_row(SOFTMAX, codes, scales, None, EPSILON_RESET)
        assert right == list(zip(row["scales"], [row["codes"][k:k + BLOCK] for k in range(0, n, BLOCK)]))
        shows = []
        for fault in seen:
            factors = [factor, factor]
            if fault in tables:
                factors = [wrong(fault, stats["S"], factor)] * 2
            else:
                factors[fault[0]] = wrong(fault, stats["S"], factor)
            if softmax_blocks(codes, scales, factors) != right:
                shows.append(fault)
        if any(not seen[fault] for fault in shows):
            for fault in shows:
                seen[fault] += 1
            kept.append((SOFTMAX, codes, scales))

    missed = [fault for fault in seen if not seen[fault]]
    if missed:
        sys.exit("factor_rows: no row shows the faults %s" % missed)
    return kept


def check_packing():
    """Our packing against the model's make_group and make_load_beat."""
    rng = random.Random(1)
    rows = [plain_row(rng, kind, 64) for kind in (SOFTMAX, LAYERNORM, RMSNORM)] + [None]
    assert group_beats(rows) == smu_model.make_group(rows), "group packing differs from the model's"
    columns = [plain_gb(rng) for _ in range(4)]
    ours = load_beat(0x2A5, columns)
    theirs = smu_model.make_load_beat(0x2A5, columns)
    assert ours == theirs, "load beat packing differs from the model's"


def main():
    check_packing()
    for make in (workload, mixed, stall, r3_r10, load, reset_core, reset_reg, short, saturate, rms_small, epsilon,
                 v1_row):
        make().write()


if __name__ == "__main__":
    main()
