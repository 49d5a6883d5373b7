import random
import struct
import unittest
from fractions import Fraction

import numpy

import spmv_model as model
from spmv_model import add32, fma32, float_to_bits, make_slot, empty_row_slot, run_job, record_roles

NAN = 0x7FC00000
ONE = 0x3F800000
BIG = 2.0 ** 24
SMALLEST_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW_LIMIT = Fraction(2 ** 128 - 2 ** 103)


def add(a, b):
    return float(numpy.float32(a) + numpy.float32(b))


def bits(value):
    return float_to_bits(value)


# independent rounding for the cross-check

def operand_fraction(encoding):
    if (encoding >> 23) & 0xFF == 0:
        return Fraction(0), encoding >> 31
    return Fraction(struct.unpack("<f", struct.pack("<I", encoding))[0]), encoding >> 31


def reference_round(exact, zero_sign):
    if exact == 0:
        return 0x80000000 if zero_sign else 0
    negative = exact < 0
    magnitude = abs(exact)
    if magnitude < SMALLEST_NORMAL:
        return 0x80000000 if negative else 0
    if magnitude >= OVERFLOW_LIMIT:
        return 0xFF800000 if negative else 0x7F800000
    guess = numpy.float32(float(magnitude))
    if numpy.isinf(guess):
        guess = numpy.float32(numpy.finfo(numpy.float32).max)
    candidates = [guess,
                  numpy.nextafter(guess, numpy.float32(numpy.inf)),
                  numpy.nextafter(guess, numpy.float32(0))]
    candidates = [candidate for candidate in candidates if numpy.isfinite(candidate)]
    best = None
    for candidate in candidates:
        encoding = int(candidate.view(numpy.uint32))
        distance = abs(Fraction(float(candidate)) - magnitude)
        key = (distance, encoding & 1)
        if best is None or key < best[0]:
            best = (key, encoding)
    return best[1] | (0x80000000 if negative else 0)


def reference_fma(a, b, c):
    value_a, sign_a = operand_fraction(a)
    value_b, sign_b = operand_fraction(b)
    value_c, sign_c = operand_fraction(c)
    product = value_a * value_b
    zero_sign = 0
    if product == 0 and value_c == 0:
        zero_sign = 1 if (sign_a ^ sign_b) == 1 and sign_c == 1 else 0
    return reference_round(product + value_c, zero_sign)


def reference_add(a, b):
    value_a, sign_a = operand_fraction(a)
    value_b, sign_b = operand_fraction(b)
    zero_sign = 1 if value_a == 0 and value_b == 0 and sign_a == 1 and sign_b == 1 else 0
    return reference_round(value_a + value_b, zero_sign)


def random_operand(rng, exponent=None):
    if exponent is None:
        exponent = rng.randint(1, 254)
    exponent = min(max(exponent, 0), 254)
    if exponent == 0:
        return (rng.getrandbits(1) << 31) | rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_triple(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return random_operand(rng), random_operand(rng), random_operand(rng)
    exponent_a = rng.randint(60, 190)
    exponent_b = rng.randint(60, 190)
    a = random_operand(rng, exponent_a)
    b = random_operand(rng, exponent_b)
    product_exponent = exponent_a + exponent_b - 127
    if kind == 1:
        c = random_operand(rng, product_exponent + rng.randint(-30, 30))
    elif kind == 2:
        rounded = fma32(a, b, 0)
        c = (rounded ^ 0x80000000) ^ rng.choice([0, 1, 2, 3])
    elif kind == 3:
        a = random_operand(rng, rng.randint(1, 20))
        b = random_operand(rng, rng.randint(100, 127))
        c = random_operand(rng, rng.choice([0, 1, 2, rng.randint(1, 10)]))
    elif kind == 4:
        a = random_operand(rng, rng.randint(230, 254))
        b = random_operand(rng, rng.randint(120, 140))
        c = random_operand(rng, rng.randint(240, 254))
    else:
        a = rng.choice([a, 0, 0x80000000, random_operand(rng, 0)])
        c = rng.choice([0, 0x80000000, random_operand(rng, 0), random_operand(rng, product_exponent)])
    return a, b, c


class DirectedArithmetic(unittest.TestCase):
    def test_product_below_limit_flushes(self):
        self.assertEqual(fma32(0x3F7FFFFF, 0x00800000, 0x80000000), 0x00000000)

    def test_limit_both_sides(self):
        self.assertEqual(fma32(0x3F800000, 0x00800000, 0x80000000), 0x00800000)
        self.assertEqual(fma32(0xBF7FFFFF, 0x00800000, 0x80000000), 0x80000000)
        self.assertEqual(add32(0x01000000, 0x80800000), 0x00800000)
        self.assertEqual(add32(0x01000000, 0x80800001), 0x00000000)
        self.assertEqual(fma32(0x3F800001, 0x00800000, 0x80000000), 0x00800001)
        self.assertEqual(fma32(0x3F000000, 0x01000000, 0x00000000), 0x00800000)

    def test_flush_decided_before_rounding(self):
        # 2^-126 - 2^-150 would round to 2^-126
        self.assertEqual(fma32(0x3F7FFFFF, 0x00800000, 0x00000000), 0x00000000)
        # 2^-126 - 2^-172 rounds to 2^-126 at 24 bits but is flushed
        self.assertEqual(fma32(0x3F7FFFFE, 0x00800001, 0x80000000), 0x00000000)
        self.assertEqual(fma32(0xBF7FFFFE, 0x00800001, 0x00000000), 0x80000000)
        self.assertEqual(fma32(0x3F7FFFFF, 0x00800001, 0x80000000), 0x00800000)
        # the flush applies to the exact sum, not to the product
        self.assertEqual(fma32(0x3F7FFFFF, 0x00800000, 0x00800000), 0x01000000)
        self.assertEqual(fma32(0x3F7FFFFF, 0x00800000, 0x80800000), 0x80000000)

    def test_ties_to_even(self):
        self.assertEqual(add32(0x4B800000, ONE), 0x4B800000)
        self.assertEqual(add32(0x4B800001, ONE), 0x4B800002)
        self.assertEqual(add32(ONE, 0x33800000), ONE)
        self.assertEqual(add32(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(add32(ONE, 0x33800001), 0x3F800001)
        self.assertEqual(fma32(0x3F800001, 0x3F800001, 0x80000000), 0x3F800002)
        self.assertEqual(fma32(0x45800001, 0x45800001, 0x80000000), 0x4B800002)

    def test_overflow(self):
        self.assertEqual(fma32(0x7F7FFFFF, 0x40000000, 0), 0x7F800000)
        self.assertEqual(fma32(0xFF7FFFFF, 0x40000000, 0), 0xFF800000)
        self.assertEqual(add32(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
        self.assertEqual(add32(0x7F7FFFFF, 0x73000000), 0x7F800000)
        self.assertEqual(add32(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
        self.assertEqual(fma32(0x7F7FFFFF, 0x40000000, 0xFF7FFFFF), 0x7F7FFFFF)

    def test_infinity_times_zero(self):
        self.assertEqual(fma32(0x7F800000, 0x00000000, ONE), NAN)
        self.assertEqual(fma32(0x80000000, 0xFF800000, ONE), NAN)
        self.assertEqual(fma32(0x7F800000, 0x00000001, ONE), NAN)

    def test_infinity_minus_infinity(self):
        self.assertEqual(add32(0x7F800000, 0xFF800000), NAN)
        self.assertEqual(fma32(0x7F800000, ONE, 0xFF800000), NAN)
        self.assertEqual(fma32(0x7F800000, 0xBF800000, 0xFF800000), 0xFF800000)
        self.assertEqual(add32(0x7F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(fma32(ONE, ONE, 0xFF800000), 0xFF800000)

    def test_nan_inputs(self):
        for nan in (0x7FC00000, 0x7F800001, 0xFFC00000, 0xFFFFFFFF, 0x7FC00001):
            self.assertEqual(fma32(nan, ONE, ONE), NAN)
            self.assertEqual(fma32(ONE, nan, ONE), NAN)
            self.assertEqual(fma32(ONE, ONE, nan), NAN)
            self.assertEqual(fma32(nan, 0, 0x7F800000), NAN)
            self.assertEqual(add32(nan, ONE), NAN)
            self.assertEqual(add32(0x7F800000, nan), NAN)

    def test_subnormal_inputs(self):
        self.assertEqual(fma32(0x00000001, ONE, 0x80000000), 0x00000000)
        self.assertEqual(fma32(0x807FFFFF, ONE, 0x80000000), 0x80000000)
        self.assertEqual(fma32(ONE, 0x807FFFFF, 0x80000000), 0x80000000)
        self.assertEqual(fma32(ONE, ONE, 0x007FFFFF), ONE)
        self.assertEqual(fma32(0x00000001, ONE, 0x807FFFFF), 0x00000000)
        self.assertEqual(fma32(0x80000001, ONE, 0x807FFFFF), 0x80000000)
        self.assertEqual(add32(0x00400000, 0x00400000), 0x00000000)
        self.assertEqual(add32(0x00800000, 0x007FFFFF), 0x00800000)

    def test_signed_zero(self):
        self.assertEqual(add32(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(add32(0x80000000, 0x00000000), 0x00000000)
        self.assertEqual(add32(0x00000000, 0x00000000), 0x00000000)
        self.assertEqual(add32(0x3FC00000, 0xBFC00000), 0x00000000)
        self.assertEqual(add32(0xBFC00000, 0x3FC00000), 0x00000000)
        self.assertEqual(fma32(0x80000000, ONE, 0x80000000), 0x80000000)
        self.assertEqual(fma32(0x80000000, 0x80000000, 0x80000000), 0x00000000)
        self.assertEqual(fma32(0x00000000, 0xBF800000, 0x80000000), 0x80000000)
        self.assertEqual(fma32(ONE, 0xBF800000, ONE), 0x00000000)
        self.assertEqual(fma32(0x80000000, ONE, 0xBF800000), 0xBF800000)

    def test_minus_zero_is_identity(self):
        for value in (ONE, 0x80000000, 0x00000000, 0x7F800000, 0xFF800000, 0x00800000, 0x7F7FFFFF):
            self.assertEqual(add32(value, 0x80000000), value)
            self.assertEqual(add32(0x80000000, value), value)


class CrossCheckArithmetic(unittest.TestCase):
    def test_fma_against_fractions(self):
        rng = random.Random(17)
        for _ in range(20000):
            a, b, c = random_triple(rng)
            with self.subTest(a=hex(a), b=hex(b), c=hex(c)):
                self.assertEqual(fma32(a, b, c), reference_fma(a, b, c))

    def test_add_against_fractions(self):
        rng = random.Random(18)
        for _ in range(10000):
            a = random_operand(rng)
            exponent = (a >> 23) & 0xFF
            b = random_operand(rng, exponent + rng.randint(-26, 26)) ^ rng.choice([0, 0x80000000])
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(add32(a, b), reference_add(a, b))

    def test_fma_against_float64(self):
        rng = random.Random(19)
        compared = 0
        for _ in range(20000):
            a = random_operand(rng, rng.randint(100, 150))
            b = random_operand(rng, rng.randint(100, 150))
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-4, 4)
            c = random_operand(rng, exponent)
            product = numpy.float64(model.bits_to_float(a)) * numpy.float64(model.bits_to_float(b))
            total = product + numpy.float64(model.bits_to_float(c))
            exact = (Fraction(model.bits_to_float(a)) * Fraction(model.bits_to_float(b))
                     + Fraction(model.bits_to_float(c)))
            if Fraction(float(total)) != exact or total == 0 or abs(exact) < SMALLEST_NORMAL:
                continue
            compared += 1
            expected = int(numpy.float32(total).view(numpy.uint32))
            self.assertEqual(fma32(a, b, c), expected, (hex(a), hex(b), hex(c)))
        self.assertGreater(compared, 5000)


# reduction order

def ones():
    return [ONE] * model.X_ENTRIES


def stream(rows):
    # rows: list of value lists (floats), None for an empty-row record; x is 1.0 everywhere
    slots = []
    for row in rows:
        if row is None:
            slots.append(empty_row_slot())
            continue
        for k, value in enumerate(row):
            slots.append(make_slot(bits(value), len(slots) % model.X_ENTRIES, k == len(row) - 1))
    return slots


def run(rows, tile_count):
    slots = stream(rows)
    job = {"record_count": len(slots), "row_count": len(rows), "x_load_beats": 256,
           "tile_count": tile_count}
    return run_job(job, slots, ones())["y"], record_roles(slots, tile_count)


def naive(values):
    total = -0.0
    for value in values:
        total = add(total, value)
    return bits(total)


class ReductionOrder(unittest.TestCase):
    def test_rows_of_four_at_slots_zero_and_four(self):
        y, roles = run([[1.0, BIG, 1.0, 1.0], [1.0, 1.0, BIG, 1.0]], 8)
        self.assertEqual(y[0], bits(add(add(add(1.0, BIG), 1.0), 1.0)))
        self.assertEqual(y[0], 0x4B800000)
        self.assertEqual(y[1], bits(add(add(add(1.0, 1.0), BIG), 1.0)))
        self.assertEqual(y[1], 0x4B800002)
        self.assertEqual([(r["carry_in"], r["dest"], r["part_end"]) for r in roles],
                         [(0, 0, 1), (1, 0, 1), (1, 0, 1), (1, 1, 1)] * 2)

    def test_misaligned_row_of_four_with_two_lanes_each_side(self):
        # slots 6..9: head lanes 6 and 7, tail lanes 0 and 1
        y, roles = run([[0.0] * 6, [1.0, BIG, 1.0, 1.0]], 8)
        head = add(1.0, BIG)
        tail = add(1.0, 1.0)
        self.assertEqual(y[1], bits(add(head, tail)))
        self.assertEqual(y[1], 0x4B800001)
        self.assertNotEqual(y[1], naive([1.0, BIG, 1.0, 1.0]))
        self.assertEqual([(r["lane"], r["carry_in"], r["dest"]) for r in roles[6:]],
                         [(6, 0, model.LINK), (7, 1, model.HEAD), (0, 0, model.LINK), (1, 1, model.TAIL)])

    def test_row_of_four_start_above_end_plus_one(self):
        # slots 5..8: s = 5 > e + 1 = 1, head lanes 5 to 7, tail lane 0 alone
        y, roles = run([[0.0] * 5, [1.0, 1.0, BIG, 1.0]], 8)
        self.assertEqual(y[1], bits(add(add(add(1.0, 1.0), BIG), 1.0)))
        self.assertEqual(y[1], 0x4B800002)
        self.assertEqual([(r["lane"], r["carry_in"], r["dest"]) for r in roles[5:]],
                         [(5, 0, model.LINK), (6, 1, model.LINK), (7, 1, model.HEAD), (0, 0, model.TAIL)])

    def test_rows_of_five(self):
        y, _ = run([[1.0, BIG, 1.0, 1.0, 1.0], [1.0, BIG, 1.0, 1.0, 1.0]], 8)
        self.assertEqual(y[0], 0x4B800000)
        head = add(add(1.0, BIG), 1.0)
        tail = add(1.0, 1.0)
        self.assertEqual(y[1], bits(add(head, tail)))
        self.assertEqual(y[1], 0x4B800001)

    def test_rows_of_eight(self):
        values = [1.0, BIG, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0]
        y, roles = run([values, [0.0, 0.0, 0.0], values], 8)
        self.assertEqual(y[0], 0x4B800000)
        # slots 11..18: s = 3, e = 2, head lanes 3 to 7, tail lanes 0 to 2
        head = add(add(add(add(1.0, BIG), 1.0), 1.0), 1.0)
        tail = add(add(1.0, 1.0), 1.0)
        self.assertEqual(y[2], bits(add(head, tail)))
        self.assertEqual(y[2], 0x4B800002)
        self.assertEqual([r["dest"] for r in roles[11:19]], [0, 0, 0, 0, 3, 0, 0, 2])

    def test_two_waves_with_shared_lanes_in_tail(self):
        # slots 3..12: s = 3, e = 4, head lanes 5 to 7, tail lanes 0 to 4 with lanes 3 and 4 twice
        values = [BIG, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0]
        y, roles = run([[0.0] * 3, values], 8)
        lane3 = add(BIG, 1.0)
        lane4 = add(1.0, 1.0)
        head = add(add(1.0, 1.0), 1.0)
        tail = add(add(add(add(1.0, 1.0), 1.0), lane3), lane4)
        self.assertEqual(y[1], bits(add(head, tail)))
        self.assertEqual(y[1], 0x4B800004)
        self.assertNotEqual(y[1], naive(values))
        part_ends = {r["slot"]: r["part_end"] for r in roles}
        self.assertEqual(part_ends[3], 0)
        self.assertEqual(part_ends[11], 1)
        self.assertEqual(part_ends[5], 1)

    def test_three_waves_head_from_end_plus_one(self):
        # slots 7..18: wb - wa = 2, e = 2, head lanes 3 to 7, tail lanes 0 to 2
        values = [3.0, BIG, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0]
        y, roles = run([[0.0] * 7, values], 8)
        slot = {7 + k: value for k, value in enumerate(values)}
        lane = {j: [slot[n] for n in range(7, 19) if n % 8 == j] for j in range(8)}
        part = {j: lane[j][0] if len(lane[j]) == 1 else add(lane[j][0], lane[j][1]) for j in range(8)}
        head = add(add(add(add(part[3], part[4]), part[5]), part[6]), part[7])
        tail = add(add(part[0], part[1]), part[2])
        self.assertEqual(y[1], bits(add(head, tail)))
        # parts 7 = 4, 3 to 6 = 1, 0 = B + 1 -> B, 1 and 2 = 2, so head = 8, tail = B + 4
        self.assertEqual(y[1], 0x4B800006)
        self.assertEqual([r["lane"] for r in roles if r["dest"] == model.HEAD], [7, 7])
        self.assertEqual({r["lane"] for r in roles if r["dest"] == model.TAIL}, {2})

    def test_row_of_sixteen(self):
        values = [BIG] + [1.0] * 15
        y, roles = run([values], 8)
        self.assertEqual(y[0], bits(BIG + 14))
        self.assertEqual(y[0], 0x4B800007)
        self.assertNotEqual(y[0], naive(values))
        self.assertEqual([r["dest"] for r in roles], [0] * 7 + [1] + [0] * 7 + [1])
        self.assertEqual([r["part_end"] for r in roles], [0] * 8 + [1] * 8)

    def test_row_of_sixty(self):
        values = [0.0] * 60
        values[0] = BIG
        values[8] = 1.0
        values[48] = 1.0
        values[56] = 1.0
        values[4] = 3.0
        values[5] = 1.0
        values[6] = 1.0
        values[7] = 1.0
        y, roles = run([values], 8)
        # lane 0: phase 0 = fma(1, 1, B) = B, phase 1 = fma(1, 1, 1) = 2
        lane0 = add(add(add(add(add(BIG, 2.0), 0.0), 0.0), 0.0), 0.0)
        tail = add(add(add(lane0, 0.0), 0.0), 0.0)
        head = add(add(add(3.0, 1.0), 1.0), 1.0)
        self.assertEqual(y[0], bits(add(head, tail)))
        self.assertEqual(y[0], 0x4B800004)
        self.assertNotEqual(y[0], naive(values))
        self.assertEqual([r["dest"] for r in roles[52:60]], [0, 0, 0, 3, 0, 0, 0, 2])
        self.assertEqual([r["dest"] for r in roles[48:52]], [0, 0, 0, 2])
        self.assertEqual(roles[47]["dest"], model.HEAD)

    def test_one_tile(self):
        values = [BIG, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0]
        y, roles = run([values, [2.0], None, [1.0, 1.0]], 1)
        # phase 0 = B + 1 -> B, phase 1 = 2, phases 2 to 5 = 1
        self.assertEqual(y[0], bits(add(add(add(add(add(BIG, 2.0), 1.0), 1.0), 1.0), 1.0)))
        self.assertEqual(y[0], 0x4B800002)
        self.assertEqual(y[1:], [0x40000000, 0x00000000, 0x40000000])
        self.assertTrue(all(r["carry_in"] == 0 and r["dest"] == model.FINISHED for r in roles))
        self.assertEqual([r["part_end"] for r in roles[:8]], [0] * 7 + [1])

    def test_two_tiles(self):
        # row 0 slots 0..4: tail lane 0 (slots 0, 2, 4), head lane 1 (slots 1, 3)
        # row 1 slots 5..6: lanes 1 then 0, head 1.0 then tail
        # row 2 slots 7..9: lanes 1, 0, 1: one run 0..1 in the last wave
        y, roles = run([[BIG, 1.0, 1.0, 1.0, 1.0], [BIG, 1.0], [1.0, BIG, 1.0]], 2)
        tail = add(add(BIG, 1.0), 1.0)
        head = add(1.0, 1.0)
        self.assertEqual(y[0], bits(add(head, tail)))
        self.assertEqual(y[0], 0x4B800001)
        self.assertEqual(y[1], 0x4B800000)
        self.assertEqual(y[2], bits(add(add(1.0, 1.0), BIG)))
        self.assertEqual(y[2], 0x4B800001)
        self.assertEqual([(r["lane"], r["carry_in"], r["dest"]) for r in roles[:5]],
                         [(0, 0, model.TAIL), (1, 0, model.HEAD), (0, 0, model.TAIL),
                          (1, 0, model.HEAD), (0, 0, model.TAIL)])
        self.assertEqual([(r["lane"], r["dest"]) for r in roles[5:7]], [(1, model.HEAD), (0, model.TAIL)])
        self.assertEqual([(r["lane"], r["carry_in"], r["dest"]) for r in roles[7:]],
                         [(1, 1, model.FINISHED), (0, 0, model.LINK), (1, 1, model.FINISHED)])

    def test_empty_rows(self):
        y, roles = run([None, [1.0, 2.0, 3.0, 4.0], None, None, [-0.0], None], 8)
        self.assertEqual(y, [0x00000000, 0x41200000, 0x00000000, 0x00000000, 0x80000000, 0x00000000])
        empty = [r for r in roles if r["empty"]]
        self.assertEqual([r["lane"] for r in empty], [0, 5, 6, 0])
        self.assertTrue(all((r["carry_in"], r["dest"], r["part_end"]) == (0, model.FINISHED, 1) for r in empty))

    def test_tile_count_values(self):
        rows = [[1.0, BIG, 1.0, 1.0, 1.0]] * 3
        reference, _ = run(rows, 8)
        for tile_count in (0, 3, 4, 7, 15):
            self.assertEqual(run(rows, tile_count)[0], reference)
        self.assertNotEqual(run(rows, 2)[0], reference)

    def test_lane_rule_by_brute_force(self):
        # every record of a row takes exactly one run, and each run's lanes hold records
        for lanes in (1, 2, 8):
            for first in range(3 * lanes):
                for length in range(1, 4 * lanes + 2):
                    last = first + length - 1
                    runs = model.row_runs(first, last, lanes)
                    used = {n % lanes for n in range(first, last + 1)}
                    covered = [lane for run in runs for lane in run]
                    self.assertEqual(sorted(covered), sorted(used))
                    self.assertEqual(runs[-1][-1], last % lanes)
                    if len(runs) == 2:
                        self.assertEqual(runs[0][-1], lanes - 1)


class JobBehaviour(unittest.TestCase):
    def test_column_error(self):
        x = ones()
        slots = [make_slot(ONE, 5, 1), make_slot(ONE, 0x1000, 0), make_slot(ONE, 3, 1), make_slot(ONE, 7, 1)]
        job = {"record_count": 4, "row_count": 3, "x_load_beats": 256, "tile_count": 8}
        result = run_job(job, slots, x)
        self.assertEqual(result["y"], [ONE, NAN, ONE])
        self.assertEqual(result["status"], model.STATUS_DONE | model.STATUS_COLUMN_ERROR)
        self.assertEqual(record_roles(slots, 8)[1]["xnan"], 1)
        slots[1] = make_slot(ONE, 0xFFF, 0)
        self.assertEqual(run_job(job, slots, x)["status"], model.STATUS_DONE)

    def test_empty_job(self):
        result = run_job({"record_count": 0, "row_count": 0, "x_load_beats": 0, "tile_count": 8}, [], [])
        self.assertEqual((result["y"], result["status"]), ([], model.STATUS_DONE))

    def test_partial_x_load_keeps_older_entries(self):
        first = run_job({"record_count": 1, "row_count": 1, "x_load_beats": 256, "tile_count": 8},
                        [make_slot(ONE, 100, 1)], [0x40000000] * model.X_ENTRIES)
        slots = [make_slot(ONE, 100, 1), make_slot(ONE, 5, 1)]
        second = run_job({"record_count": 2, "row_count": 2, "x_load_beats": 1, "tile_count": 8},
                         slots, [0x40400000] * model.X_ENTRIES, first["x_block"])
        self.assertEqual(second["y"], [0x40000000, 0x40400000])
        with self.assertRaises(ValueError):
            run_job({"record_count": 1, "row_count": 1, "x_load_beats": 1, "tile_count": 8},
                    [make_slot(ONE, 100, 1)], [0] * 16)

    def test_malformed_streams_rejected(self):
        job = {"record_count": 2, "row_count": 1, "x_load_beats": 256, "tile_count": 8}
        with self.assertRaises(ValueError):
            run_job(job, [make_slot(ONE, 0, 0), make_slot(ONE, 0, 0)], ones())
        with self.assertRaises(ValueError):
            run_job(job, [make_slot(ONE, 0, 0), empty_row_slot()], ones())
        with self.assertRaises(ValueError):
            run_job(dict(job, row_count=2), [make_slot(ONE, 0, 1), make_slot(ONE, 0, 0)], ones())
        with self.assertRaises(ValueError):
            run_job(dict(job, record_count=3, row_count=2),
                    [make_slot(ONE, 0, 1), 0, make_slot(ONE, 0, 1)], ones())
        with self.assertRaises(ValueError):
            run_job(dict(job, row_count=1), [make_slot(ONE, 0, 1), make_slot(ONE, 0, 1)], ones())
        with self.assertRaises(ValueError):
            run_job(dict(job, row_count=1), [make_slot(ONE, 0, 1)], ones())
        with self.assertRaises(ValueError):
            run_job(dict(job, row_count=1), [make_slot(ONE, 0, 1), make_slot(ONE, 0, 0)], ones())


if __name__ == "__main__":
    unittest.main()
