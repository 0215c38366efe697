# ============================================================================
# test_fp32.py : self-test of the binary32 arithmetic model
# ============================================================================
"""Runs with ``python3 -m pytest -q model``, ``python3 -m unittest discover
-s model -t .`` or ``python3 model/test_fp32.py`` from the repository root."""

import math
import os
import random
import struct
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fp32  # noqa: E402

NX = fp32.FLAG_NX
UF = fp32.FLAG_UF
OF = fp32.FLAG_OF
NV = fp32.FLAG_NV

RANDOM_CASES = 20000

# ============================================================================
# Independent reference
# ============================================================================


def hardware_round(value):
    """Binary32 encoding of a Python float by the C cast in struct, or None on overflow."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return None


def ordered_neighbours(bits):
    magnitude = bits & 0x7FFFFFFF
    sign = bits & 0x80000000
    result = [bits]
    if magnitude < 0x7F7FFFFF:
        result.append(sign | (magnitude + 1))
    if magnitude > 0:
        result.append(sign | (magnitude - 1))
    return result


def reference_fma(a, b, c, neg_product, neg_addend):
    """Nearest-value search over candidate encodings, written apart from the model."""
    fa, fb, fc = fp32.to_float(a), fp32.to_float(b), fp32.to_float(c)
    any_nan = fa != fa or fb != fb or fc != fc
    any_inf = any(abs(x) == float("inf") for x in (fa, fb, fc))
    signaling = any(fp32.is_signaling_nan(x) for x in (a, b, c))
    zero_times_inf = (abs(fa) == float("inf") and fb == 0) or (fa == 0 and abs(fb) == float("inf"))

    if any_nan or any_inf:
        product = -(fa * fb) if neg_product else fa * fb
        total = product + (-fc if neg_addend else fc)
        if total != total:
            invalid = signaling or zero_times_inf or not any_nan
            return fp32.CANONICAL_NAN, NV if invalid else 0
        return (0xFF800000 if total < 0 else 0x7F800000), 0

    exact = fp32.to_fraction(a) * fp32.to_fraction(b)
    if neg_product:
        exact = -exact
    exact += -fp32.to_fraction(c) if neg_addend else fp32.to_fraction(c)

    if exact == 0:
        product_sign = math.copysign(1.0, fa) * math.copysign(1.0, fb) * (-1.0 if neg_product else 1.0)
        addend_sign = math.copysign(1.0, fc) * (-1.0 if neg_addend else 1.0)
        if fa * fb == 0 and fc == 0 and product_sign < 0 and addend_sign < 0:
            return 0x80000000, 0
        return 0x00000000, 0

    overflow_bound = Fraction(2) ** 128 - Fraction(2) ** 103
    if abs(exact) >= overflow_bound:
        return (0xFF800000 if exact < 0 else 0x7F800000), OF | NX

    guess = hardware_round(float(exact))
    if guess is None:
        guess = 0xFF7FFFFF if exact < 0 else 0x7F7FFFFF
    best = None
    for candidate in ordered_neighbours(guess):
        if (candidate & 0x7FFFFFFF) == 0:
            candidate = 0x80000000 if exact < 0 else 0
        distance = abs(fp32.to_fraction(candidate) - exact)
        key = (distance, candidate & 1)
        if best is None or key < best[0]:
            best = (key, candidate)
    result = best[1]

    flags = 0
    if fp32.to_fraction(result) != exact:
        flags |= NX
        if abs(exact) < Fraction(2) ** -126:
            flags |= UF
    return result, flags


# ============================================================================
# Operand generator
# ============================================================================


def random_operand(rng):
    kind = rng.random()
    sign = rng.getrandbits(1) << 31
    if kind < 0.55:
        return sign | (rng.randint(112, 142) << 23) | rng.getrandbits(23)
    if kind < 0.65:
        return sign | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
    if kind < 0.75:
        return sign | rng.getrandbits(23)
    if kind < 0.80:
        return sign | (rng.randint(1, 24) << 23) | rng.getrandbits(23)
    if kind < 0.85:
        return sign | (rng.randint(230, 254) << 23) | rng.getrandbits(23)
    if kind < 0.90:
        return sign | rng.getrandbits(rng.randint(1, 12))
    specials = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC12345,
                0x7F800001, 0xFFA00000, 0x3F800000, 0x7F7FFFFF, 0x00800000, 0x00000001]
    return rng.choice(specials)


def near_cancel_addend(rng, a, b):
    """An addend close to -a*b, so the sum cancels heavily."""
    product = fp32.to_float(a) * fp32.to_float(b)
    bits = hardware_round(-product)
    if bits is None or fp32.is_nan(bits):
        return random_operand(rng)
    magnitude = (bits & 0x7FFFFFFF) + rng.randint(-3, 3)
    magnitude = min(max(magnitude, 0), 0x7F7FFFFF)
    return (bits & 0x80000000) | magnitude


# ============================================================================
# Tests
# ============================================================================


def f(value):
    return fp32.bits_of(value)


class HandCases(unittest.TestCase):

    def check(self, operands, expected_bits, expected_flags):
        result = fp32.fma(*operands)
        self.assertEqual(result, (expected_bits, expected_flags),
                         "fma%s = (0x%08X, 0x%02X), expected (0x%08X, 0x%02X)"
                         % (tuple(hex(x) for x in operands), result[0], result[1], expected_bits, expected_flags))

    def test_exact(self):
        self.check((f(1.5), f(2.0), f(0.25), 0, 0), f(3.25), 0)
        self.check((f(1.5), f(2.0), f(0.25), 1, 0), f(-2.75), 0)
        self.check((f(1.5), f(2.0), f(0.25), 0, 1), f(2.75), 0)
        self.check((f(1.5), f(2.0), f(0.25), 1, 1), f(-3.25), 0)

    def test_ties_to_even(self):
        self.check((f(1.0), fp32.ONE, f(2.0 ** -24), 0, 0), 0x3F800000, NX)
        self.check((0x3F800001, fp32.ONE, f(2.0 ** -24), 0, 0), 0x3F800002, NX)
        self.check((f(1.0), fp32.ONE, f(3 * 2.0 ** -24), 0, 0), 0x3F800002, NX)
        self.check((f(1.0), fp32.ONE, f(2.0 ** -24), 0, 1), 0x3F7FFFFF, 0)
        self.check((f(1.0), fp32.ONE, f(2.0 ** -25), 0, 1), 0x3F800000, NX)
        self.check((f(1.0), fp32.ONE, f(3 * 2.0 ** -25), 0, 1), 0x3F7FFFFE, NX)

    def test_single_rounding(self):
        self.check((0x3F800800, 0x3F800800, f(-1.0), 0, 0), 0x3A000400, 0)
        self.check((0x3F800800, 0x3F800800, fp32.NEGATIVE_ZERO, 0, 0), 0x3F801000, NX)

    def test_overflow(self):
        self.check((fp32.MAX_NORMAL, f(2.0), 0, 0, 0), 0x7F800000, OF | NX)
        self.check((fp32.MAX_NORMAL, f(-2.0), 0, 0, 0), 0xFF800000, OF | NX)
        self.check((fp32.MAX_NORMAL, fp32.ONE, f(2.0 ** 103), 0, 0), 0x7F800000, OF | NX)
        self.check((fp32.MAX_NORMAL, fp32.ONE, f(2.0 ** 102), 0, 0), fp32.MAX_NORMAL, NX)
        self.check((fp32.MAX_NORMAL, f(2.0), fp32.MAX_NORMAL, 0, 1), fp32.MAX_NORMAL, 0)

    def test_underflow(self):
        self.check((fp32.MIN_SUBNORMAL, f(0.5), 0, 0, 0), 0x00000000, UF | NX)
        self.check((fp32.MIN_SUBNORMAL, f(-0.5), 0, 0, 0), 0x80000000, UF | NX)
        self.check((fp32.MIN_SUBNORMAL, f(0.75), 0, 0, 0), 0x00000001, UF | NX)
        self.check((fp32.MIN_SUBNORMAL, f(1.5), 0, 0, 0), 0x00000002, UF | NX)
        self.check((fp32.MIN_SUBNORMAL, f(2.5), 0, 0, 0), 0x00000002, UF | NX)
        self.check((fp32.MIN_NORMAL, f(0.5), 0, 0, 0), 0x00400000, 0)
        self.check((0x00000003, f(0.5), fp32.NEGATIVE_ZERO, 0, 0), 0x00000002, UF | NX)

    def test_tininess_before_rounding(self):
        self.check((fp32.MIN_NORMAL, 0x3F7FFFFF, fp32.NEGATIVE_ZERO, 0, 0), 0x00800000, UF | NX)
        self.check((0x00800001, 0x3F7FFFFE, fp32.NEGATIVE_ZERO, 0, 0), 0x00800000, UF | NX)
        self.check((0x00800001, 0x3F800000, fp32.NEGATIVE_ZERO, 0, 0), 0x00800001, 0)

    def test_subnormal_operands(self):
        self.check((0x00000001, f(2.0 ** 127), 0, 0, 0), 0x34800000, 0)
        self.check((0x007FFFFF, fp32.ONE, 0x00000001, 0, 0), 0x00800000, 0)
        self.check((0x00400000, 0x00400000, f(1.0), 0, 0), fp32.ONE, NX)
        self.check((0x00400000, 0x00400000, 0, 0, 0), 0, UF | NX)

    def test_zero_signs(self):
        self.check((f(1.0), f(1.0), f(-1.0), 0, 0), 0x00000000, 0)
        self.check((f(1.0), f(1.0), f(1.0), 1, 0), 0x00000000, 0)
        self.check((f(-0.0), f(1.0), f(-0.0), 0, 0), 0x80000000, 0)
        self.check((f(0.0), f(-1.0), fp32.NEGATIVE_ZERO, 0, 0), 0x80000000, 0)
        self.check((f(0.0), f(1.0), fp32.NEGATIVE_ZERO, 0, 0), 0x00000000, 0)
        self.check((f(0.0), f(1.0), f(0.0), 1, 1), 0x80000000, 0)
        self.check((f(0.0), f(1.0), f(0.0), 1, 0), 0x00000000, 0)
        self.check((f(-0.0), f(-0.0), f(0.0), 0, 1), 0x00000000, 0)
        self.check((f(0.0), f(5.0), f(-3.0), 0, 0), f(-3.0), 0)

    def test_nan_and_infinity(self):
        self.check((0x7FC00000, f(1.0), f(1.0), 0, 0), fp32.CANONICAL_NAN, 0)
        self.check((f(1.0), 0xFFC12345, f(1.0), 0, 0), fp32.CANONICAL_NAN, 0)
        self.check((f(1.0), f(1.0), 0x7F800001, 0, 0), fp32.CANONICAL_NAN, NV)
        self.check((0xFFA00000, 0x7FC00000, f(1.0), 0, 0), fp32.CANONICAL_NAN, NV)
        self.check((fp32.POSITIVE_INF, 0, f(1.0), 0, 0), fp32.CANONICAL_NAN, NV)
        self.check((0x80000000, fp32.NEGATIVE_INF, 0x7FC00000, 0, 0), fp32.CANONICAL_NAN, NV)
        self.check((fp32.POSITIVE_INF, f(2.0), fp32.NEGATIVE_INF, 0, 0), fp32.CANONICAL_NAN, NV)
        self.check((fp32.POSITIVE_INF, f(2.0), fp32.POSITIVE_INF, 0, 1), fp32.CANONICAL_NAN, NV)
        self.check((fp32.POSITIVE_INF, f(2.0), fp32.POSITIVE_INF, 1, 0), fp32.CANONICAL_NAN, NV)
        self.check((fp32.POSITIVE_INF, f(2.0), fp32.POSITIVE_INF, 0, 0), fp32.POSITIVE_INF, 0)
        self.check((fp32.POSITIVE_INF, f(-2.0), f(1.0), 0, 0), fp32.NEGATIVE_INF, 0)
        self.check((fp32.POSITIVE_INF, f(2.0), f(1.0), 1, 0), fp32.NEGATIVE_INF, 0)
        self.check((f(0.0), f(5.0), fp32.NEGATIVE_INF, 0, 0), fp32.NEGATIVE_INF, 0)
        self.check((f(3.0), f(5.0), fp32.NEGATIVE_INF, 0, 1), fp32.POSITIVE_INF, 0)
        self.check((fp32.MAX_NORMAL, fp32.MAX_NORMAL, fp32.NEGATIVE_INF, 0, 0), fp32.NEGATIVE_INF, 0)

    def test_wrappers(self):
        self.assertEqual(fp32.add(f(1.5), f(2.25)), (f(3.75), 0))
        self.assertEqual(fp32.sub(f(1.5), f(2.25)), (f(-0.75), 0))
        self.assertEqual(fp32.mul(f(1.5), f(-2.0)), (f(-3.0), 0))
        self.assertEqual(fp32.mul(f(0.0), f(1.0)), (0x00000000, 0))
        self.assertEqual(fp32.mul(f(-0.0), f(1.0)), (0x80000000, 0))
        self.assertEqual(fp32.sub(f(1.0), f(1.0)), (0x00000000, 0))

    def test_compares(self):
        cases = [
            (f(1.0), f(2.0), 0, 1, 1, 0),
            (f(2.0), f(1.0), 0, 0, 0, 0),
            (f(1.0), f(1.0), 1, 0, 1, 0),
            (f(0.0), f(-0.0), 1, 0, 1, 0),
            (f(-0.0), f(0.0), 1, 0, 1, 0),
            (f(-1.0), f(-2.0), 0, 0, 0, 0),
            (fp32.NEGATIVE_INF, fp32.MAX_NORMAL | 0x80000000, 0, 1, 1, 0),
            (0x00000001, 0x80000001, 0, 0, 0, 0),
            (fp32.POSITIVE_INF, fp32.POSITIVE_INF, 1, 0, 1, 0),
        ]
        for a, b, eq, lt, le, flags in cases:
            self.assertEqual(fp32.feq(a, b), (eq, flags), hex(a) + " == " + hex(b))
            self.assertEqual(fp32.flt(a, b), (lt, flags), hex(a) + " < " + hex(b))
            self.assertEqual(fp32.fle(a, b), (le, flags), hex(a) + " <= " + hex(b))
        for nan in (0x7FC00000, 0xFFC00001):
            self.assertEqual(fp32.feq(nan, f(1.0)), (0, 0))
            self.assertEqual(fp32.feq(nan, nan), (0, 0))
            self.assertEqual(fp32.flt(f(1.0), nan), (0, NV))
            self.assertEqual(fp32.fle(nan, f(1.0)), (0, NV))
        for nan in (0x7F800001, 0xFFBFFFFF):
            self.assertEqual(fp32.feq(f(1.0), nan), (0, NV))
            self.assertEqual(fp32.flt(nan, f(1.0)), (0, NV))
            self.assertEqual(fp32.fle(f(1.0), nan), (0, NV))

    def test_conversions(self):
        self.assertEqual(fp32.bits_of(1.0), 0x3F800000)
        self.assertEqual(fp32.bits_of(-0.0), 0x80000000)
        self.assertEqual(fp32.bits_of(1e39), 0x7F800000)
        self.assertEqual(fp32.from_float(1e39), (0x7F800000, OF | NX))
        self.assertEqual(fp32.from_float(1e-46), (0x00000000, UF | NX))
        self.assertEqual(fp32.from_fraction(Fraction(1, 3)), (0x3EAAAAAB, NX))
        self.assertEqual(fp32.to_fraction(0x00000001), Fraction(1, 2 ** 149))
        self.assertEqual(fp32.to_float(0xC0490FDB), struct.unpack("<f", struct.pack("<I", 0xC0490FDB))[0])
        self.assertRaises(ValueError, fp32.fma, 1 << 32, 0, 0)
        self.assertRaises(ValueError, fp32.fma, -1, 0, 0)


class AgainstHostFloat(unittest.TestCase):
    """Products and sums of two binary32 values are exact or correctly
    rounded in binary64, and binary64 has more than 2 x 24 + 2 bits, so
    rounding the binary64 result to binary32 is free of double rounding."""

    def test_mul_and_add(self):
        rng = random.Random(1)
        for _ in range(RANDOM_CASES):
            a, b = random_operand(rng), random_operand(rng)
            if fp32.is_nan(a) or fp32.is_nan(b):
                continue
            for operation, host in ((fp32.mul, lambda x, y: x * y), (fp32.add, lambda x, y: x + y)):
                value = host(fp32.to_float(a), fp32.to_float(b))
                if value != value:
                    continue
                expected = hardware_round(value)
                if expected is None:
                    expected = 0xFF800000 if value < 0 else 0x7F800000
                result, _ = operation(a, b)
                self.assertEqual(result, expected, "%s(0x%08X, 0x%08X)" % (operation.__name__, a, b))


class AgainstReference(unittest.TestCase):

    def test_random_fma(self):
        rng = random.Random(2)
        for _ in range(RANDOM_CASES):
            a, b = random_operand(rng), random_operand(rng)
            c = near_cancel_addend(rng, a, b) if rng.random() < 0.4 else random_operand(rng)
            signs = (rng.getrandbits(1), rng.getrandbits(1))
            expected = reference_fma(a, b, c, *signs)
            result = fp32.fma(a, b, c, *signs)
            self.assertEqual(result, expected,
                             "fma(0x%08X, 0x%08X, 0x%08X, %d, %d)" % ((a, b, c) + signs))


if __name__ == "__main__":
    unittest.main()
