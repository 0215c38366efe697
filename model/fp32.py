# ============================================================================
# fp32.py : bit-exact IEEE 754 binary32 arithmetic
# ============================================================================
"""Bit-exact binary32 fused multiply-add and compares.

Values are passed as 32-bit integers holding the encoding. Every result is
computed from the exact operand values with integer arithmetic and rounded
once, to nearest with ties to even. Subnormals are kept, and every NaN result
is CANONICAL_NAN. Functions return ``(result, flags)`` where flags uses the
FLAG_* bits.
"""

import struct
from fractions import Fraction

# ============================================================================
# Constants
# ============================================================================

FLAG_NX = 0x01
FLAG_UF = 0x02
FLAG_OF = 0x04
FLAG_DZ = 0x08
FLAG_NV = 0x10

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE           = 0x3F800000
POSITIVE_INF  = 0x7F800000
NEGATIVE_INF  = 0xFF800000
MAX_NORMAL    = 0x7F7FFFFF
MIN_NORMAL    = 0x00800000
MIN_SUBNORMAL = 0x00000001

SIGN_BIT      = 0x80000000
EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF
QUIET_BIT     = 0x00400000

PRECISION     = 24
MIN_EXPONENT  = -126
LSB_EXPONENT  = -149
MAX_LSB       = 104

# ============================================================================
# Classification
# ============================================================================


def check_bits(bits):
    """Return bits unchanged, or raise ValueError if not a 32-bit pattern."""
    if not isinstance(bits, int) or bits < 0 or bits > 0xFFFFFFFF:
        raise ValueError("not a 32-bit pattern: %r" % (bits,))
    return bits


def sign_of(bits):
    return (bits >> 31) & 1


def is_nan(bits):
    return (bits & EXPONENT_MASK) == EXPONENT_MASK and (bits & FRACTION_MASK) != 0


def is_signaling_nan(bits):
    return is_nan(bits) and (bits & QUIET_BIT) == 0


def is_quiet_nan(bits):
    return is_nan(bits) and (bits & QUIET_BIT) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INF


def is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def is_subnormal(bits):
    return (bits & EXPONENT_MASK) == 0 and (bits & FRACTION_MASK) != 0


def decompose(bits):
    """Split a finite encoding into (sign, significand, exponent).

    The value is (-1)**sign * significand * 2**exponent.
    """
    exponent_field = (bits >> 23) & 0xFF
    fraction = bits & FRACTION_MASK
    if exponent_field == 0:
        return sign_of(bits), fraction, LSB_EXPONENT
    return sign_of(bits), fraction | (1 << 23), exponent_field - 150


# ============================================================================
# Conversions
# ============================================================================


def to_fraction(bits):
    """Exact value of a finite encoding as a Fraction."""
    check_bits(bits)
    if is_nan(bits) or is_inf(bits):
        raise ValueError("no finite value: 0x%08X" % bits)
    sign, significand, exponent = decompose(bits)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


def to_float(bits):
    """Python float (binary64) holding the same value; exact for every encoding."""
    return struct.unpack("<f", struct.pack("<I", check_bits(bits)))[0]


def round_pack(sign, magnitude, exponent):
    """Round (-1)**sign * magnitude * 2**exponent to binary32.

    magnitude is a positive integer. Returns (bits, flags) with NX, UF
    (tininess before rounding) and OF.
    """
    lead = exponent + magnitude.bit_length() - 1
    lsb = max(lead - (PRECISION - 1), LSB_EXPONENT)
    shift = lsb - exponent
    inexact = False

    if shift <= 0:
        mantissa = magnitude << -shift
    else:
        mantissa = magnitude >> shift
        remainder = magnitude - (mantissa << shift)
        half = 1 << (shift - 1)
        inexact = remainder != 0
        if remainder > half or (remainder == half and (mantissa & 1)):
            mantissa += 1

    if mantissa == 1 << PRECISION:
        mantissa >>= 1
        lsb += 1

    flags = 0
    if inexact:
        flags |= FLAG_NX
        if lead < MIN_EXPONENT:
            flags |= FLAG_UF

    if lsb > MAX_LSB:
        return (sign << 31) | POSITIVE_INF, FLAG_OF | FLAG_NX

    if mantissa >= 1 << (PRECISION - 1):
        bits = ((lsb + 150) << 23) | (mantissa - (1 << (PRECISION - 1)))
    else:
        bits = mantissa
    return (sign << 31) | bits, flags


def from_fraction(value):
    """Round an exact rational value to binary32. Returns (bits, flags).

    Zero gives +0. Use from_float for a signed zero.
    """
    value = Fraction(value)
    if value == 0:
        return POSITIVE_ZERO, 0
    sign = 1 if value < 0 else 0
    value = abs(value)

    # scale to an integer with at least 2 extra bits of precision plus sticky
    numerator, denominator = value.numerator, value.denominator
    exponent = numerator.bit_length() - denominator.bit_length() - (PRECISION + 2)
    if exponent >= 0:
        quotient, remainder = divmod(numerator, denominator << exponent)
    else:
        quotient, remainder = divmod(numerator << -exponent, denominator)
    magnitude = (quotient << 1) | (1 if remainder else 0)
    return round_pack(sign, magnitude, exponent - 1)


def from_float(value):
    """Round a Python float to binary32. Returns (bits, flags).

    A NaN gives CANONICAL_NAN, infinities and signed zeros are kept.
    """
    if value != value:
        return CANONICAL_NAN, 0
    if value in (float("inf"), float("-inf")):
        return (POSITIVE_INF if value > 0 else NEGATIVE_INF), 0
    if value == 0:
        return (NEGATIVE_ZERO if struct.pack("<d", value)[7] & 0x80 else POSITIVE_ZERO), 0
    return from_fraction(Fraction(value))


def bits_of(value):
    """Encoding of a Python float rounded to binary32 (flags dropped)."""
    return from_float(value)[0]


# ============================================================================
# Fused multiply-add
# ============================================================================


def fma(a_bits, b_bits, c_bits, neg_product=0, neg_addend=0):
    """(-1)**neg_product * a * b + (-1)**neg_addend * c, rounded once.

    Returns (result_bits, flags). NV is raised for a signaling NaN operand,
    for inf x 0 whatever c is, and for the sum of opposite infinities. An
    exact zero sum is +0 unless both terms are -0.
    """
    for bits in (a_bits, b_bits, c_bits):
        check_bits(bits)

    product_sign = sign_of(a_bits) ^ sign_of(b_bits) ^ (1 if neg_product else 0)
    addend_sign = sign_of(c_bits) ^ (1 if neg_addend else 0)
    invalid_product = (is_inf(a_bits) and is_zero(b_bits)) or (is_zero(a_bits) and is_inf(b_bits))

    # NaN operands
    if is_nan(a_bits) or is_nan(b_bits) or is_nan(c_bits):
        signaling = any(is_signaling_nan(bits) for bits in (a_bits, b_bits, c_bits))
        return CANONICAL_NAN, FLAG_NV if (signaling or invalid_product) else 0

    # infinite operands
    if invalid_product:
        return CANONICAL_NAN, FLAG_NV
    if is_inf(a_bits) or is_inf(b_bits):
        if is_inf(c_bits) and addend_sign != product_sign:
            return CANONICAL_NAN, FLAG_NV
        return (product_sign << 31) | POSITIVE_INF, 0
    if is_inf(c_bits):
        return (addend_sign << 31) | POSITIVE_INF, 0

    # exact sum
    _, a_significand, a_exponent = decompose(a_bits)
    _, b_significand, b_exponent = decompose(b_bits)
    _, c_significand, c_exponent = decompose(c_bits)
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent

    if product == 0 and c_significand == 0:
        return (product_sign & addend_sign) << 31, 0

    exponent = min(product_exponent, c_exponent)
    product_term = product << (product_exponent - exponent)
    addend_term = c_significand << (c_exponent - exponent)
    total = (-product_term if product_sign else product_term) + (-addend_term if addend_sign else addend_term)

    if total == 0:
        return POSITIVE_ZERO, 0
    return round_pack(1 if total < 0 else 0, abs(total), exponent)


def add(a_bits, b_bits):
    """a + b as computed by the FMA (a x 1.0 + b)."""
    return fma(a_bits, ONE, b_bits)


def sub(a_bits, b_bits):
    """a - b as computed by the FMA (a x 1.0 - b)."""
    return fma(a_bits, ONE, b_bits, 0, 1)


def mul(a_bits, b_bits):
    """a x b as computed by the FMA (a x b + (-0))."""
    return fma(a_bits, b_bits, NEGATIVE_ZERO)


# ============================================================================
# Compares
# ============================================================================


def order_key(bits):
    """Integer that orders non-NaN encodings by value, with -0 equal to +0."""
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if sign_of(bits) else magnitude


def feq(a_bits, b_bits):
    """a == b. Returns (0 or 1, flags). NV only for a signaling NaN."""
    check_bits(a_bits)
    check_bits(b_bits)
    if is_nan(a_bits) or is_nan(b_bits):
        signaling = is_signaling_nan(a_bits) or is_signaling_nan(b_bits)
        return 0, FLAG_NV if signaling else 0
    return int(order_key(a_bits) == order_key(b_bits)), 0


def flt(a_bits, b_bits):
    """a < b. Returns (0 or 1, flags). NV for any NaN."""
    check_bits(a_bits)
    check_bits(b_bits)
    if is_nan(a_bits) or is_nan(b_bits):
        return 0, FLAG_NV
    return int(order_key(a_bits) < order_key(b_bits)), 0


def fle(a_bits, b_bits):
    """a <= b. Returns (0 or 1, flags). NV for any NaN."""
    check_bits(a_bits)
    check_bits(b_bits)
    if is_nan(a_bits) or is_nan(b_bits):
        return 0, FLAG_NV
    return int(order_key(a_bits) <= order_key(b_bits)), 0
