# Unit tests of the reference model

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import smu_model as smu
from smu_model import (KIND_EMPTY, KIND_LAYERNORM, KIND_RMSNORM, KIND_SOFTMAX, TAG_FIRST, TAG_LAST, SmuModel,
                       bf16_bits, bf16_value, e4m3_nearest, e4m3_value, make_beat, make_group, make_load_beat,
                       make_slot, split_beat, value_float)

ONE_BF16 = 0x3F80
FP32_1E5 = 0x3727C5AC
CODE_0125 = 0x20
CODE_448 = 0x7E
CODE_MIN = 0x01


def load_all(model, gamma=ONE_BF16, beta=0):
    beats = [make_load_beat(word, [(gamma, beta)] * 4) for word in range(1024)]
    model.run(beats)


def load_columns(model, columns):
    beats = []
    for word in range(len(columns) // 4):
        beats.append(make_load_beat(word, columns[4 * word:4 * word + 4]))
    model.run(beats)


def decoded_row(row):
    values = []
    for index, code in enumerate(row["codes"]):
        values.append(e4m3_value(code, row["scales"][index // 32]))
    return values


def quantization_errors(row, expected):
    # half a step of E4M3 or of its subnormals, and 1/8 where a block saturates to 448
    errors = []
    for index, (got, want) in enumerate(zip(decoded_row(row), expected)):
        block = index // 32
        relative = 0.135 if row["saturated"][block] else 0.07
        step = 2.0 ** (row["scales"][block] - 127 - 9)
        errors.append(abs(got - want) / max(relative * abs(want), step))
    return errors


def random_row(rng, n, low, high):
    codes = [e4m3_nearest(rng.uniform(low, high)) for _ in range(n)]
    return codes


class SeedTables(unittest.TestCase):

    def test_formulas(self):
        recip_seed, rsqrt_seed = smu.seed_tables()
        self.assertEqual(len(recip_seed), 128)
        self.assertEqual([len(table) for table in rsqrt_seed], [64, 64])
        self.assertEqual(recip_seed[0], 131072 // 257)
        self.assertEqual(recip_seed[127], 131072 // 511)
        self.assertEqual(rsqrt_seed[0][0], math.isqrt(2 ** 25 // 129))
        self.assertEqual(rsqrt_seed[1][63], math.isqrt(2 ** 25 // (255 << 1)))
        self.assertTrue(all(256 <= seed <= 512 for seed in recip_seed))
        self.assertTrue(all(256 <= seed <= 512 for table in rsqrt_seed for seed in table))


class SharedUnitArithmetic(unittest.TestCase):

    def test_renorm(self):
        self.assertEqual(smu.renorm(1, 0), (1 << 23, -23))
        self.assertEqual(smu.renorm(1 << 23, 4), (1 << 23, 4))
        self.assertEqual(smu.renorm((1 << 25) - 1, 0), ((1 << 24) - 1, 1))
        self.assertEqual(smu.renorm(0, 5), (0, 0))

    def check_accuracy(self, function, reference):
        rng = random.Random(1)
        worst = 0.0
        mantissas = [rng.randrange(1 << 23, 1 << 24) for _ in range(6000)]
        mantissas += [1 << 23, (1 << 24) - 1, (1 << 23) + (1 << 16), 3 << 22]
        for mant in mantissas:
            for e in (-300, -41, -1, 0, 1, 2, 23, 270):
                result_mant, result_exp = function(mant, e)
                self.assertTrue(1 << 23 <= result_mant < 1 << 24)
                got = math.log2(result_mant) + result_exp - 23
                want = reference(math.log2(mant) + e - 23)
                worst = max(worst, abs(2 ** (got - want) - 1))
        self.assertLess(worst, 2 ** -20)

    def test_recip_against_math(self):
        self.check_accuracy(smu.recip, lambda log_value: -log_value)

    def test_rsqrt_against_math(self):
        self.check_accuracy(smu.rsqrt, lambda log_value: -log_value / 2)

    def test_zero_input(self):
        self.assertEqual(smu.recip(0, 0), ((1 << 24) - 1, 255))
        self.assertEqual(smu.rsqrt(0, 7), ((1 << 24) - 1, 255))

    def test_float_add_truncates(self):
        self.assertEqual(smu.float_add((1 << 23, 0), (1 << 23, 0)), (1 << 23, 1))
        self.assertEqual(smu.float_add((1 << 23, 0), (3 << 22, -1)), ((1 << 23) + (3 << 21), 0))
        self.assertEqual(smu.float_add((1 << 23, 0), ((1 << 24) - 1, -32)), (1 << 23, 0))
        self.assertEqual(smu.float_add((0, 0), (5 << 21, 3)), (5 << 21, 3))

    def test_epsilon_prime(self):
        self.assertEqual(smu.epsilon_prime(FP32_1E5, 0), (0xA7C5AC, 0x6E - 127))
        self.assertEqual(smu.epsilon_prime(FP32_1E5 | 0x80000000, 3), (0xA7C5AC, 0x6E - 127 - 6))
        self.assertEqual(smu.epsilon_prime(0x007FFFFF, 0), (0, 0))
        self.assertEqual(smu.epsilon_prime(0x7F800000, 0), (0, 0))

    def test_nan_and_empty_give_zero(self):
        self.assertEqual(smu.shared_unit(KIND_SOFTMAX, True, 1 << 20, 0, 0, 1, FP32_1E5), (0, 0, 0))
        self.assertEqual(smu.shared_unit(KIND_EMPTY, False, 1 << 20, 1 << 20, 0, 1, FP32_1E5), (0, 0, 0))

    def test_variance_clamps_at_zero(self):
        mant, exp, mean = smu.shared_unit(KIND_LAYERNORM, False, 32 * 1024, 32 * 3, 0, 1, 0)
        self.assertEqual(mean, 1024)
        self.assertEqual((mant, exp), ((1 << 24) - 1, 255))
        mant, exp, mean = smu.shared_unit(KIND_LAYERNORM, False, 32 * 1024, 32 * 3, 2, 1, FP32_1E5)
        self.assertEqual((mant, exp), smu.rsqrt(*smu.epsilon_prime(FP32_1E5, 2)))


class ExponentialUnit(unittest.TestCase):

    def test_term_at_reference(self):
        self.assertEqual(smu.exp_unit(5 << 16, 5), (0, 0, 4096, 1 << 19))

    def test_fraction_curve(self):
        worst = 0.0
        for F in range(1024):
            t = -(1 << 16) + (F << 6)
            i, F_out, E12, term = smu.exp_unit(t, 0)
            self.assertEqual((i, F_out), (-1, F))
            worst = max(worst, abs(E12 / 4096 / 2 ** (F / 1024) - 1))
            self.assertEqual(term, (E12 << 7) >> 1)
        self.assertLess(worst, 0.005)

    def test_far_terms_vanish(self):
        self.assertEqual(smu.exp_unit(-(31 << 16), 0)[3], (4096 << 7) >> 31)
        self.assertEqual(smu.exp_unit(-(32 << 16), 0)[3], 0)


class Pass1Accumulators(unittest.TestCase):

    R3_SCALE = 127

    def r3_row(self):
        codes = [0] * 64
        codes[0:4] = [CODE_MIN, CODE_MIN | 0x80, CODE_448, CODE_448 | 0x80]
        codes[32] = CODE_448
        return codes, [self.R3_SCALE, self.R3_SCALE + 1]

    def test_r3_signed_sum_exact(self):
        codes, scales = self.r3_row()
        stats = smu.pass1(codes, scales, KIND_LAYERNORM)
        self.assertEqual(stats["Q"], 9)
        # 896 / 2^9 = 1.75 with 18 fraction bits, the first beat cancels exactly
        self.assertEqual(stats["S"], 458752)
        self.assertEqual(stats["SUM"], 458752)
        self.assertFalse(stats["nan"])

    def test_r3_naive_carry_save_corrupts(self):
        codes, scales = self.r3_row()
        beat = [smu.element_fields(code, scales[0]) for code in codes[0:4]]
        terms = [smu.norm_terms(fields, 8)[0] for fields in beat]
        self.assertEqual(terms, [2, -2, 458752, -458752])

        # signed sum kept as a carry-save pair, one element per compression
        A = B = 0
        for xa in terms:
            A, B = smu.carry_save(A, B, xa & smu.MASK32, 0)
        self.assertEqual((A + B) & smu.MASK32, 0)
        A, B = smu.carry_save(A, B, 458752, 1)
        naive = smu.to_signed32(A + B)
        self.assertEqual(naive, 458752 - (1 << 31))

        # a pair that wrapped while its sum is zero, realigned by arithmetic shifts
        pair = [smu.to_signed32(0x80000000)] * 2
        self.assertEqual(smu.to_signed32(pair[0] + pair[1]), 0)
        self.assertEqual(smu.to_signed32((pair[0] >> 1) + (pair[1] >> 1)), -(1 << 31))

    def test_exponential_sum_loses_at_most_one_per_realignment(self):
        rng = random.Random(2)
        codes = random_row(rng, 512, -20.0, 20.0)
        codes.sort(key=e4m3_value)
        scales = [127] * 16
        stats = smu.pass1(codes, scales, KIND_SOFTMAX)

        # carry-propagate reference of the same rule
        total = 0
        R = 0
        u_max = None
        realignments = 0
        for start in range(0, 512, smu.LANES):
            us = [smu.softmax_u(smu.element_fields(code, 127)) for code in codes[start:start + smu.LANES]]
            u_max = max(us + ([u_max] if u_max is not None else []))
            R_beat = smu.reference(u_max)
            d = R_beat - R if start else 0
            realignments += d > 0
            total = (total >> d) + sum(smu.exp_unit(U, R_beat)[3] for U in us)
            R = R_beat
        self.assertGreater(realignments, 3)
        self.assertEqual(stats["R"], R)
        self.assertTrue(0 <= total - stats["S"] <= realignments)

    def test_nan_counts_as_zero(self):
        codes = [CODE_0125] * 32
        clean = smu.pass1(codes, [127], KIND_LAYERNORM)
        codes[5] = 0x7F
        with_nan = smu.pass1(codes, [127], KIND_LAYERNORM)
        self.assertTrue(with_nan["nan"])
        self.assertEqual(with_nan["SUM"], clean["SUM"] - (1 << 18))
        nan_scale = smu.pass1([CODE_0125] * 32, [0xFF], KIND_RMSNORM)
        self.assertTrue(nan_scale["nan"])
        self.assertEqual((nan_scale["SUMSQ"], nan_scale["Q"]), (0, -137))

    def test_beats_of_two_elements(self):
        self.assertEqual(smu.LANES, 2)
        rng = random.Random(7)
        differs = 0
        for _ in range(40):
            n = 32 * rng.randint(1, 4)
            codes = [rng.getrandbits(8) for _ in range(n)]
            codes = [code - 1 if code & 0x7F == 0x7F else code for code in codes]
            scales = [rng.randint(110, 140) for _ in range(n // 32)]

            # carry-propagate sums in beats of two, checked against the carry-save model below
            Q = smu.Q_START
            SUM = 0
            u_max = None
            for start in range(0, n, 2):
                beat = [smu.element_fields(code, scales[start // 32]) for code in codes[start:start + 2]]
                us = [smu.softmax_u(fields) for fields in beat]
                u_max = max(us + ([u_max] if u_max is not None else []))
                Q_beat = max([Q] + [fields["mexp"] for fields in beat if fields["mexp"] is not None])
                SUM = smu.to_signed32(smu.signed_realign(SUM, Q_beat - Q)
                                      + sum(smu.norm_terms(fields, Q_beat)[0] for fields in beat))
                Q = Q_beat

            two = smu.pass1(codes, scales, KIND_LAYERNORM)
            self.assertEqual(two, smu.pass1(codes, scales, KIND_LAYERNORM, 2))
            self.assertEqual((two["SUM"], two["Q"], two["R"]), (SUM, Q, smu.reference(u_max)))
            four = smu.pass1(codes, scales, KIND_LAYERNORM, 4)
            differs += (two["SUM"], two["SUMSQ"], two["EXPSUM"]) != (four["SUM"], four["SUMSQ"], four["EXPSUM"])
        # the grouping shows in the truncations of some rows
        self.assertGreater(differs, 0)

    def test_model_groups_beats_by_lanes(self):
        rng = random.Random(8)
        rows = [(kind, [rng.getrandbits(7) % 0x7F for _ in range(256)], [rng.randint(115, 135) for _ in range(8)])
                for kind in (KIND_SOFTMAX, KIND_LAYERNORM, KIND_RMSNORM, KIND_LAYERNORM)]
        group = make_group(rows)
        model = SmuModel()
        load_all(model)
        model.run(group)
        for row, (kind, codes, scales) in zip(model.rows, rows):
            self.assertEqual(row["stats"], smu.pass1(codes, scales, kind, 2))

    def test_stat_selection(self):
        codes = [0xB8] * 32
        self.assertEqual(smu.pass1(codes, [127], KIND_LAYERNORM)["S"], -32 << 18)
        self.assertEqual(smu.pass1(codes, [127], KIND_RMSNORM)["S"], 0)
        # R = ceil(-log2(e)) = -1, so every term is 2^(1 - log2(e))
        term = smu.exp_unit(smu.softmax_u(smu.element_fields(0xB8, 127)), -1)[3]
        self.assertEqual(smu.pass1(codes, [127], KIND_SOFTMAX)["S"], 32 * term)


class Requantizer(unittest.TestCase):

    def test_ties_to_even(self):
        # se = 0, r = 0, q = m >> 12
        self.assertEqual(smu.e4m3(0, 0, 0x8800, 0), 0x38)
        self.assertEqual(smu.e4m3(0, 0, 0x8801, 0), 0x39)
        self.assertEqual(smu.e4m3(0, 0, 0x9800, 0), 0x3A)
        self.assertEqual(smu.e4m3(1, 0, 0x97FF, 0), 0xB9)
        self.assertEqual(smu.e4m3(0, 0, 0xF800, 0), 0x40)
        # subnormal ties at r = -7 (sh = 13) and r = -9
        self.assertEqual(smu.e4m3(0, -7, 0x9000, 0), 0x04)
        self.assertEqual(smu.e4m3(0, -7, 0xB000, 0), 0x06)
        self.assertEqual(smu.e4m3(0, -7, 0xB001, 0), 0x06)
        self.assertEqual(smu.e4m3(0, -7, 0xA800, 0), 0x05)
        self.assertEqual(smu.e4m3(0, -7, 0xF000, 0), 0x08)
        self.assertEqual(smu.e4m3(0, -10, 0x8000, 0), 0x00)
        self.assertEqual(smu.e4m3(1, -10, 0x8001, 0), 0x81)
        self.assertEqual(smu.e4m3(1, -40, 0xFFFF, 0), 0x00)

    def test_saturation(self):
        self.assertEqual(smu.e4m3(0, 8, 0xE000, 0), 0x7E)
        self.assertEqual(smu.e4m3(0, 8, 0xE800, 0), 0x7E)
        self.assertEqual(smu.e4m3(0, 8, 0xE801, 0), 0x7E)
        self.assertEqual(smu.e4m3(1, 8, 0xF000, 0), 0xFE)
        self.assertEqual(smu.e4m3(0, 7, 0xF800, 0), 0x78)
        self.assertEqual(smu.e4m3(0, 12, 0x8000, 0), 0x7E)

    def block(self, m_max, e_max=3):
        values = [(False, 0, e_max, m_max)] + [(False, 1, e_max - 2, 0xC000)] * 30 + [smu.ZERO]
        return smu.requantize_block(values, False)

    def test_block_scale_and_overflow_bit(self):
        scale, codes, saturated = self.block(0xE800)
        self.assertEqual(scale, 3 - 8 + 127)
        self.assertEqual(codes[0], 0x7E)
        self.assertEqual(codes[1], 0xEC)
        self.assertEqual(codes[31], 0)
        self.assertFalse(saturated)
        for m_max in (0xE801, 0xF000, 0xFFFF):
            scale, codes, saturated = self.block(m_max)
            self.assertTrue(saturated)
            self.assertEqual(codes[0], 0x7E)

    def test_scale_clamps(self):
        scale, codes, saturated = self.block(0x8000, e_max=200)
        self.assertEqual(scale, 254)
        self.assertTrue(saturated)
        self.assertEqual(codes[0], 0x7E)
        scale, codes, saturated = self.block(0x8000, e_max=-150)
        self.assertEqual(scale, 0)
        self.assertFalse(saturated)
        self.assertEqual(codes[0], 0)

    def test_zero_and_nan_blocks(self):
        self.assertEqual(smu.requantize_block([smu.ZERO] * 32, False), (0, [0] * 32, False))
        self.assertEqual(smu.requantize_block([(False, 0, 0, 0xFFFF)] * 32, True), (0xFF, [0x7F] * 32, False))
        values = [(False, 0, 0, 0x8000, False)] * 31 + [(True, 0, 0, 0, True)]
        self.assertEqual(smu.requantize_block(values, False), (0xFF, [0x7F] * 32, False))


class Beats(unittest.TestCase):

    def test_slot_layout(self):
        slot = make_slot([0x01, 0x02, 0x03, 0x04], 0x85, TAG_FIRST | KIND_RMSNORM)
        self.assertEqual(slot, 0x7_85_04030201)
        beat = make_beat([0, slot, 0, 0])
        self.assertEqual(beat >> 44, slot)
        self.assertEqual(split_beat(beat)[1], ([1, 2, 3, 4], 0x85, 0x7))
        self.assertLess(beat, 1 << 176)

    def test_slot_does_not_follow_lanes(self):
        self.assertEqual(smu.LANES, 2)
        self.assertEqual((smu.SLOT_ELEMENTS, smu.SLOT_BITS, smu.BEAT_BITS), (4, 44, 176))
        with self.assertRaises(ValueError):
            make_slot([0x01, 0x02], 0x85, TAG_FIRST | KIND_SOFTMAX)
        slot = make_slot([0x11, 0x22, 0x33, 0x44], 0x7F, TAG_LAST | KIND_LAYERNORM)
        self.assertEqual(slot >> 40, 0xA)
        self.assertEqual((slot >> 32) & 0xFF, 0x7F)

        # a 4,096-element row is 1,024 stream beats, 2,048 engine beats
        beats = make_group([(KIND_SOFTMAX, [0x38] * 4096, [127] * 128), None, None, None])
        self.assertEqual(len(beats), 1024)
        self.assertTrue(all(beat < 1 << 176 for beat in beats))
        self.assertEqual(sum(len(smu.engine_beats(*split_beat(beat)[0])) for beat in beats), 2048)

        # the last load word reaches columns 4,092 to 4,095
        model = SmuModel()
        model.run([make_load_beat(1023, [(0x3F80 + j, 0x1000 + j) for j in range(4)])])
        self.assertEqual(model.gb[4092:4096], [(0x3F80 + j, 0x1000 + j) for j in range(4)])
        self.assertIsNone(model.gb[2046])

    def test_split_slot_marks(self):
        first, second = smu.engine_beats([1, 2, 3, 4], 0x85, TAG_FIRST | KIND_SOFTMAX)
        self.assertEqual(first, ([1, 2], 0x85, TAG_FIRST | KIND_SOFTMAX))
        self.assertEqual(second, ([3, 4], 0x85, KIND_SOFTMAX))
        first, second = smu.engine_beats([1, 2, 3, 4], 0x85, TAG_LAST | KIND_RMSNORM)
        self.assertEqual(first, ([1, 2], 0x85, KIND_RMSNORM))
        self.assertEqual(second, ([3, 4], 0x85, TAG_LAST | KIND_RMSNORM))
        self.assertEqual(len(smu.engine_beats([1, 2, 3, 4], 0, TAG_FIRST, 4)), 1)

        # every row of a group, one block and longer, starts once and ends once
        for n in (32, 64, 4096):
            rows = [(KIND_SOFTMAX, [0x38] * n, [127] * (n // 32)), None,
                    (KIND_LAYERNORM, [0x40] * n, [127] * (n // 32)), None]
            halves = [[] for _ in range(4)]
            for beat in make_group(rows):
                for s, slot in enumerate(split_beat(beat)):
                    halves[s] += smu.engine_beats(*slot)
            for s in range(4):
                tags = [tag for elements, scale, tag in halves[s]]
                self.assertEqual(len(tags), n // 2)
                self.assertEqual([index for index, tag in enumerate(tags) if tag & TAG_FIRST], [0])
                self.assertEqual([index for index, tag in enumerate(tags) if tag & TAG_LAST], [n // 2 - 1])
                self.assertEqual({tag & 0x3 for tag in tags}, {rows[s][0] if rows[s] else KIND_EMPTY})

    def test_load_beat_layout(self):
        beat = make_load_beat(0x2A5, [(0x1111, 0x2222), (0x3333, 0x4444), (0x5555, 0x6666), (0x7777, 0x8888)])
        slots = split_beat(beat)
        self.assertEqual(slots[0][2] & 0xC, 0xC)
        self.assertEqual(slots[0][1], 0xA5)
        self.assertEqual(slots[1][1] & 0x3, 0x2)
        self.assertEqual(slots[0][0], [0x22, 0x22, 0x11, 0x11])
        self.assertEqual(slots[3][0], [0x88, 0x88, 0x77, 0x77])

    def test_group_tags(self):
        beats = make_group([(KIND_SOFTMAX, [0] * 64, [127, 127]), None, None, (KIND_RMSNORM, [0] * 64, [1, 2])])
        self.assertEqual(len(beats), 16)
        first = split_beat(beats[0])
        last = split_beat(beats[15])
        self.assertEqual([slot[2] for slot in first], [0x5, 0x4, 0x4, 0x7])
        self.assertEqual([slot[2] for slot in last], [0x9, 0x8, 0x8, 0xB])
        self.assertEqual(split_beat(beats[8])[3][1], 2)

    def test_decoders(self):
        self.assertEqual(e4m3_value(CODE_448), 448.0)
        self.assertEqual(e4m3_value(0xFE), -448.0)
        self.assertEqual(e4m3_value(CODE_MIN), 2.0 ** -9)
        self.assertEqual(e4m3_value(CODE_0125, 130), 1.0)
        self.assertTrue(math.isnan(e4m3_value(0x7F)))
        self.assertTrue(math.isnan(e4m3_value(0x00, 0xFF)))
        self.assertEqual(bf16_value(ONE_BF16), 1.0)
        self.assertEqual(bf16_value(0xC040), -3.0)
        self.assertEqual(bf16_bits(-3.0), 0xC040)


class Rows(unittest.TestCase):

    def setUp(self):
        self.model = SmuModel()

    def test_rmsnorm_of_constant_row(self):
        load_all(self.model)
        out = self.model.run(make_group([(KIND_RMSNORM, [CODE_0125] * 4096, [127] * 128), None, None, None]))
        self.assertEqual(len(out), 1024)
        row = self.model.rows[0]
        self.assertEqual(row["stats"]["Q"], -3)
        for value in row["values"]:
            self.assertAlmostEqual(value_float(value), 1.0, delta=1e-3)
        # 0.9997 lies above 448 * 2^-9 under the MX scale 2^-9, so every block saturates to 0.875
        self.assertEqual(set(row["scales"]), {118})
        self.assertEqual(set(row["codes"]), {CODE_448})
        self.assertEqual(self.model.sat_blocks, 128)

    def test_softmax_against_math(self):
        rng = random.Random(3)
        codes = random_row(rng, 256, -6.0, 6.0)
        scales = [127, 126, 128, 127, 125, 127, 127, 129]
        self.model.run(make_group([(KIND_SOFTMAX, codes, scales), None, None, None]))
        row = self.model.rows[0]

        x = [e4m3_value(code, scales[index // 32]) for index, code in enumerate(codes)]
        top = max(x)
        weights = [math.exp(value - top) for value in x]
        total = sum(weights)
        expected = [weight / total for weight in weights]

        for value, want in zip(row["values"], expected):
            if value[0]:
                self.assertLess(want, 2.0 ** -60)
            else:
                self.assertAlmostEqual(value_float(value) / want, 1.0, delta=0.01)
        self.assertLessEqual(max(quantization_errors(row, expected)), 1.0)
        self.assertAlmostEqual(sum(decoded_row(row)), 1.0, delta=0.05)

    def test_softmax_row_led_by_448(self):
        # elements 0 and 1 share the first engine beat, so a restart at the second half would lose both
        codes = [CODE_448] + [0x38] * 31
        self.model.run(make_group([(KIND_SOFTMAX, codes, [127]), None, None, None]))
        row = self.model.rows[0]
        self.assertEqual(row["stats"]["R"], 647)
        self.assertAlmostEqual(value_float(row["values"][0]), 1.0, delta=0.01)
        self.assertTrue(all(value[0] for value in row["values"][1:]))
        # just below 1.0, so the block saturates to 448 * 2^-9 in this revision
        self.assertEqual(decoded_row(row), [0.875] + [0.0] * 31)

    def test_layernorm_against_float_math(self):
        rng = random.Random(4)
        n = 512
        codes = random_row(rng, n, -3.0, 5.0)
        scales = [rng.randrange(120, 135) for _ in range(n // 32)]
        columns = [(bf16_bits(rng.uniform(0.5, 2.0)), bf16_bits(rng.uniform(-1.0, 1.0))) for _ in range(n)]
        load_columns(self.model, columns)
        self.model.run(make_group([None, (KIND_LAYERNORM, codes, scales), None, None]))
        row = self.model.rows[1]

        x = [e4m3_value(code, scales[index // 32]) for index, code in enumerate(codes)]
        mean = sum(x) / n
        var = sum((value - mean) ** 2 for value in x) / n
        inverse = 1.0 / math.sqrt(var + 1e-5)
        expected = []
        for value, (gamma, beta) in zip(x, columns):
            expected.append((value - mean) * inverse * bf16_value(gamma) + bf16_value(beta))

        for value, want in zip(row["values"], expected):
            self.assertAlmostEqual(value_float(value), want, delta=2e-3 * (1 + abs(want)))
        # beta cancels some products, so the rounding is checked against the unrounded values
        unrounded = [value_float(value) for value in row["values"]]
        self.assertLessEqual(max(quantization_errors(row, unrounded)), 1.0)

    def test_nan_rows(self):
        load_all(self.model)
        codes = [CODE_0125] * 64
        nan_element = list(codes)
        nan_element[40] = 0xFF
        rows = [(KIND_SOFTMAX, nan_element, [127, 127]), (KIND_LAYERNORM, codes, [127, 0xFF]),
                (KIND_RMSNORM, nan_element, [127, 127]), (KIND_RMSNORM, codes, [127, 127])]
        out = self.model.run(make_group(rows))
        for s in range(3):
            self.assertTrue(self.model.rows[s]["stats"]["nan"])
            self.assertEqual(self.model.rows[s]["scales"], [0xFF, 0xFF])
            self.assertEqual(set(self.model.rows[s]["codes"]), {0x7F})
            self.assertEqual(split_beat(out[0])[s][1], 0xFF)
        self.assertNotEqual(self.model.rows[3]["scales"], [0xFF, 0xFF])
        self.assertEqual(self.model.sat_blocks, 2)

    def test_zero_rows(self):
        load_all(self.model, gamma=ONE_BF16, beta=bf16_bits(0.5))
        rows = [(KIND_SOFTMAX, [0] * 128, [127] * 4), (KIND_LAYERNORM, [0x80] * 128, [127] * 4),
                (KIND_RMSNORM, [0] * 128, [127] * 4), None]
        self.model.run(make_group(rows))
        softmax, layernorm, rmsnorm, empty = self.model.rows
        # 1/128 truncates just below 2^-7, which saturates to 448 under the scale 2^-16
        self.assertEqual(set(decoded_row(softmax)), {0.875 / 128})
        self.assertEqual(softmax["saturated"], [True] * 4)
        self.assertEqual(layernorm["stats"]["Q"], -137)
        self.assertEqual(set(decoded_row(layernorm)), {0.5})
        self.assertEqual(rmsnorm["scales"], [0] * 4)
        self.assertEqual(set(rmsnorm["codes"]), {0})
        self.assertEqual(set(empty["codes"]), {0})

    def test_extreme_scales(self):
        load_all(self.model)
        self.model.reg_write(smu.REG_EPSILON, 0)
        for scale in (0, 1, 254):
            codes = [CODE_448, 0xFE, CODE_MIN, 0x38] * 8
            rows = [(KIND_SOFTMAX, codes, [scale]), (KIND_LAYERNORM, codes, [scale]), (KIND_RMSNORM, codes, [scale]),
                    None]
            self.model.run(make_group(rows))
            softmax, layernorm, rmsnorm, empty = self.model.rows
            self.assertFalse(any(row["stats"]["nan"] for row in self.model.rows))
            softmax_out = decoded_row(softmax)
            if scale == 254:
                # the eight elements of 448 * 2^127 share the sum, and every smaller one is far below them
                self.assertAlmostEqual(softmax_out[0] * 8, 1.0, delta=0.13)
                self.assertEqual(softmax_out[1:4], [0.0, 0.0, 0.0])
            else:
                # every element is near zero, so the row is uniform and saturates
                self.assertEqual(set(softmax_out), {0.875 / 32})
            rms = decoded_row(rmsnorm)
            # mean square of 448, 448, 2^-9 and 1 is 448^2 / 2
            self.assertAlmostEqual(rms[0], 448 / math.sqrt(448 * 448 / 2), delta=0.1)
            self.assertAlmostEqual(rms[1], -rms[0])
            ln = decoded_row(layernorm)
            self.assertAlmostEqual(ln[0], rms[0], delta=0.1)

        # epsilon outweighs a row at scale 0
        self.model.reg_write(smu.REG_EPSILON, FP32_1E5)
        codes = [CODE_448] * 32
        self.model.run(make_group([None, None, (KIND_RMSNORM, codes, [0]), None]))
        got = decoded_row(self.model.rows[2])[0]
        want = 448 * 2.0 ** -127 / math.sqrt(1e-5)
        self.assertAlmostEqual(got / want, 1.0, delta=0.07)


class Stream(unittest.TestCase):

    def setUp(self):
        self.model = SmuModel()

    def test_load_inside_group(self):
        load_all(self.model, gamma=bf16_bits(2.0))
        group = make_group([(KIND_RMSNORM, [CODE_0125] * 64, [127, 127]), None, None, None])
        reference = SmuModel()
        load_all(reference, gamma=bf16_bits(2.0))
        expected = reference.run(group)

        stray = make_load_beat(0, [(bf16_bits(-1.0), 0)] * 4)
        out = self.model.run(group[:5] + [stray] + group[5:])
        self.assertEqual(out, expected)
        self.assertEqual(self.model.status, smu.STATUS_LOAD_IN_GROUP)
        self.assertEqual(self.model.gb[0], (bf16_bits(2.0), 0))
        self.assertEqual(self.model.groups_done, 1)

        self.model.reg_write(smu.REG_STATUS, 0)
        self.assertEqual(self.model.reg_read(smu.REG_STATUS), 1)
        self.model.reg_write(smu.REG_STATUS, 1)
        self.assertEqual(self.model.reg_read(smu.REG_STATUS), 0)

    def test_load_between_groups(self):
        load_all(self.model)
        group = make_group([(KIND_RMSNORM, [CODE_0125] * 64, [127, 127]), None, None, None])
        before = self.model.run(group)
        self.model.run([make_load_beat(0x101, [(bf16_bits(0.5), 0)] * 4)])
        self.assertEqual(self.model.gb[4 * 0x101 + 3], (bf16_bits(0.5), 0))
        after = self.model.run(group)
        self.assertEqual(after, before)
        self.model.run([make_load_beat(3, [(ONE_BF16, 0)] * 3 + [(bf16_bits(0.5), 0)])])
        after = self.model.run(group)
        self.assertNotEqual(after, before)
        self.assertEqual(split_beat(after[3])[0][0], [CODE_448, CODE_448, CODE_448, 0x78])

    def test_unloaded_column(self):
        group = make_group([(KIND_LAYERNORM, [CODE_0125] * 32, [127]), None, None, None])
        with self.assertRaises(smu.UnloadedColumnError):
            self.model.run(group)
        group = make_group([(KIND_SOFTMAX, [CODE_0125] * 32, [127]), None, None, None])
        self.assertEqual(len(self.model.run(group)), 8)

    def test_empty_slots_and_tags(self):
        garbage = (KIND_EMPTY, [0x55] * 32, [0x99])
        out = self.model.run(make_group([(KIND_SOFTMAX, [0] * 32, [127]), garbage, None, None]))
        self.assertEqual(len(out), 8)
        for index, beat in enumerate(out):
            slots = split_beat(beat)
            position = (TAG_FIRST if index == 0 else 0) | (TAG_LAST if index == 7 else 0)
            self.assertEqual([slot[2] for slot in slots], [KIND_SOFTMAX | position] + [position] * 3)
            self.assertEqual(slots[0][1], 127 - 6 - 8)
            for slot in slots[1:]:
                self.assertEqual(slot[:2], ([0] * 4, 0))

    def test_gamma_beta_nan_block(self):
        columns = [(ONE_BF16, 0)] * 64
        columns[40] = (ONE_BF16, 0x7FC0)
        load_columns(self.model, columns)
        codes = [0x38, 0xB8] * 32
        rows = [(KIND_LAYERNORM, codes, [127, 127]), (KIND_RMSNORM, codes, [127, 127]),
                (KIND_SOFTMAX, codes, [127, 127]), None]
        self.model.run(make_group(rows))
        layernorm, rmsnorm, softmax, empty = self.model.rows
        self.assertEqual(layernorm["scales"][1], 0xFF)
        self.assertEqual(set(layernorm["codes"][32:]), {0x7F})
        self.assertEqual(layernorm["codes"][0:2], [CODE_448, CODE_448 | 0x80])
        self.assertNotEqual(rmsnorm["scales"][1], 0xFF)
        self.assertNotEqual(softmax["scales"][1], 0xFF)

        columns[3] = (0xFF80, 0)
        load_columns(self.model, columns)
        self.model.run(make_group(rows))
        self.assertEqual(self.model.rows[1]["scales"][0], 0xFF)
        self.assertNotEqual(self.model.rows[1]["scales"][1], 0xFF)

    def test_partial_group_and_reset(self):
        load_all(self.model)
        self.model.reg_write(smu.REG_EPSILON, 0x3F800000)
        group = make_group([(KIND_RMSNORM, [CODE_448] * 64, [127, 127]), None, None, None])
        self.assertEqual(self.model.run(group[:7]), [])
        out = self.model.run(group[7:])
        self.assertEqual(len(out), 16)
        self.assertEqual((self.model.groups_done, self.model.sat_blocks), (1, 2))

        self.model.run(group[:3])
        self.model.reset_core()
        self.assertEqual((self.model.groups_done, self.model.sat_blocks, self.model.status), (0, 0, 0))
        self.assertEqual(self.model.epsilon, FP32_1E5)
        self.assertEqual(self.model.gb[5], (ONE_BF16, 0))
        with self.assertRaises(ValueError):
            self.model.run(group[3:])
        self.model.reset_core()
        self.assertEqual(len(self.model.run(group)), 16)

    def test_registers(self):
        self.assertEqual(self.model.reg_read(smu.REG_ID), 0x534D0102)
        self.assertEqual(self.model.reg_read(smu.REG_EPSILON), FP32_1E5)
        self.model.reg_write(smu.REG_ID, 0)
        self.assertEqual(self.model.reg_read(smu.REG_ID), 0x534D0102)
        self.model.sat_blocks = 7
        self.model.reg_write(smu.REG_SAT_BLOCKS, 0x1234)
        self.assertEqual(self.model.reg_read(smu.REG_SAT_BLOCKS), 0)
        self.assertEqual(self.model.reg_read(0x0100), 0)


if __name__ == "__main__":
    unittest.main()
