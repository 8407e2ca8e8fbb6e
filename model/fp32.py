# ==== fp32.py: bit-exact FP32 arithmetic of the engine ======================

import struct

ONE = 0x3F800000
QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_ZERO = 0x80000000

_SIGNIFICAND_BITS = 24
_EXPONENT_BIAS = 127
_EXPONENT_MAX = 255


# ---- Fields ----------------------------------------------------------------

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == _EXPONENT_MAX and fraction_of(x) != 0


def is_infinite(x):
    return exponent_of(x) == _EXPONENT_MAX and fraction_of(x) == 0


def is_zero(x):
    return exponent_of(x) == 0


def ftz(x):
    x &= 0xFFFFFFFF
    if exponent_of(x) == 0:
        return x & NEGATIVE_ZERO
    return x


def _signed_zero(sign):
    return NEGATIVE_ZERO if sign else 0


def _signed_infinity(sign):
    return POSITIVE_INFINITY | (sign << 31)


# ---- Conversion ------------------------------------------------------------

def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]


# ---- Rounding --------------------------------------------------------------

# The value is (-1)^sign * magnitude * 2^scale with an integer magnitude.
# When inexact is set the true magnitude lies strictly between magnitude
# and magnitude + 1, which needs at least two bits below the rounding point.
def _round_and_pack(sign, magnitude, scale, inexact=False):
    if magnitude == 0 and not inexact:
        return _signed_zero(sign)
    if inexact:
        magnitude = (magnitude << 1) | 1
        scale -= 1
    width = magnitude.bit_length()
    if width < _SIGNIFICAND_BITS + 2 and inexact:
        raise ValueError("inexact value without guard bits")
    if width > _SIGNIFICAND_BITS:
        shift = width - _SIGNIFICAND_BITS
        kept = magnitude >> shift
        dropped = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if dropped > half or (dropped == half and kept & 1):
            kept += 1
        if kept >> _SIGNIFICAND_BITS:
            kept >>= 1
            shift += 1
        magnitude = kept
        scale += shift
    else:
        magnitude <<= _SIGNIFICAND_BITS - width
        scale -= _SIGNIFICAND_BITS - width

    biased = scale + _SIGNIFICAND_BITS - 1 + _EXPONENT_BIAS
    if biased >= _EXPONENT_MAX:
        return _signed_infinity(sign)
    if biased <= 0:
        return _signed_zero(sign)
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def significand_of(x):
    return fraction_of(x) | (1 << 23)


def _scale_of(x):
    return exponent_of(x) - _EXPONENT_BIAS - 23


# ---- Fused multiply-add ----------------------------------------------------

def fma(a, b, c, negate=False):
    a = ftz(a)
    b = ftz(b)
    c = ftz(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN

    product_sign = sign_of(a) ^ sign_of(b) ^ (1 if negate else 0)
    addend_sign = sign_of(c)

    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return QUIET_NAN
        if is_infinite(c) and addend_sign != product_sign:
            return QUIET_NAN
        return _signed_infinity(product_sign)
    if is_infinite(c):
        return c

    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c):
        return _signed_zero(product_sign & addend_sign)
    if product_zero:
        return c

    product = significand_of(a) * significand_of(b)
    product_scale = _scale_of(a) + _scale_of(b)
    if is_zero(c):
        return _round_and_pack(product_sign, product, product_scale)

    addend = significand_of(c)
    addend_scale = _scale_of(c)
    scale = min(product_scale, addend_scale)
    total = (-product if product_sign else product) << (product_scale - scale)
    total += (-addend if addend_sign else addend) << (addend_scale - scale)
    if total == 0:
        return 0
    return _round_and_pack(1 if total < 0 else 0, abs(total), scale)


def add(a, b):
    return fma(a, ONE, b)


# ---- Reciprocal ------------------------------------------------------------

def recip(d):
    d = ftz(d)
    sign = sign_of(d)
    if is_nan(d):
        return QUIET_NAN, True
    if is_infinite(d):
        return _signed_zero(sign), True
    if is_zero(d):
        return _signed_infinity(sign), True

    quotient_bits = 2 * _SIGNIFICAND_BITS + 4
    quotient, remainder = divmod(1 << quotient_bits, significand_of(d))
    result = _round_and_pack(sign, quotient, -quotient_bits - _scale_of(d), remainder != 0)
    return result, is_zero(result)
