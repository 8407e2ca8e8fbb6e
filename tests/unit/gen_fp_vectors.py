#!/usr/bin/env python3
# ==== gen_fp_vectors.py: FP32 unit test vectors from the reference ==========

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp32  # noqa: E402

FMA_RANDOM = 200000
RECIP_RANDOM = 150000
FADD_RANDOM = 100000

SMALLEST_NORMAL = 0x00800000
LARGEST_NORMAL = 0x7F7FFFFF
SIGNALLING_NAN = 0x7F800001


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# ---- Operand sources -------------------------------------------------------

def interesting_fraction(rng):
    choice = rng.randrange(8)
    if choice == 0:
        return 0
    if choice == 1:
        return 0x7FFFFF
    if choice == 2:
        return 1 << rng.randrange(23)
    if choice == 3:
        return 0x7FFFFF ^ (1 << rng.randrange(23))
    if choice == 4:
        return rng.getrandbits(rng.randrange(1, 24))
    return rng.getrandbits(23)


def interesting_exponent(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return rng.choice([0, 1, 2, 3, 253, 254, 255])
    if choice == 1:
        return 127 + rng.randrange(-3, 4)
    return rng.randrange(1, 255)


def interesting(rng):
    return pack(rng.getrandbits(1), interesting_exponent(rng), interesting_fraction(rng))


def normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randrange(low, high + 1), rng.getrandbits(23))


def clamp_exponent(value):
    return max(0, min(255, value))


def special(rng):
    choice = rng.randrange(7)
    sign = rng.getrandbits(1)
    if choice == 0:
        return pack(sign, 0, 0)
    if choice == 1:
        return pack(sign, 0, rng.getrandbits(23) | 1)
    if choice == 2:
        return pack(sign, 255, 0)
    if choice == 3:
        return pack(sign, 255, rng.getrandbits(23) | 1)
    if choice == 4:
        return pack(sign, 255, 0x400000 | rng.getrandbits(22))
    if choice == 5:
        return pack(sign, 127, 0)
    return normal(rng)


# ---- Fused multiply-add cases ----------------------------------------------

def cancelling_addend(rng, a, b, negate):
    product = fp32.fma(a, b, fp32.NEGATIVE_ZERO, negate)
    if fp32.is_nan(product) or fp32.is_infinite(product) or fp32.is_zero(product):
        return interesting(rng)
    addend = product ^ 0x80000000
    choice = rng.randrange(3)
    if choice == 0:
        return addend
    if choice == 1:
        return (addend + rng.randrange(-4, 5)) & 0xFFFFFFFF
    return addend ^ rng.getrandbits(rng.randrange(1, 24))


def tie_addend(rng, a, b, negate):
    # Addend that puts the exact sum on a midpoint of the product's binade
    a_exponent = fp32.exponent_of(a)
    b_exponent = fp32.exponent_of(b)
    product = fp32.significand_of(a) * fp32.significand_of(b)
    kept = 24 if product >> 47 else 23
    low = product & ((1 << kept) - 1)
    offset = (1 << (kept - 1)) - low
    if offset == 0:
        return None
    product_sign = fp32.sign_of(a) ^ fp32.sign_of(b) ^ negate
    sign = product_sign if offset > 0 else product_sign ^ 1
    magnitude = abs(offset)
    width = magnitude.bit_length()
    exponent = a_exponent + b_exponent - 300 + width - 1 + 127
    if exponent < 1 or exponent > 254:
        return None
    fraction = (magnitude << (24 - width)) & 0x7FFFFF
    return pack(sign, exponent, fraction)


def flush_boundary_case(rng):
    # Exact results within a few places of 2^-126, on either side
    sign = rng.getrandbits(1)
    if rng.getrandbits(1):
        a = normal(rng, 40, 88)
        b = pack(rng.getrandbits(1), 128 + rng.randrange(3) - fp32.exponent_of(a), rng.getrandbits(23))
        c = fp32.fma(a, b, SMALLEST_NORMAL | (sign << 31))
        return a, b, c, 1
    b = normal(rng, 100, 154)
    quotient, _ = fp32.recip(b)
    a = fp32.fma(quotient, SMALLEST_NORMAL, 0)
    a = (a + rng.randrange(-2, 3)) & 0x7FFFFFFF
    return a | (sign << 31), b, fp32.NEGATIVE_ZERO, rng.getrandbits(1)


def fma_case(rng):
    kind = rng.randrange(100)
    negate = rng.getrandbits(1)
    if kind < 10:
        return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), negate
    if kind < 30:
        return interesting(rng), interesting(rng), interesting(rng), negate
    if kind < 50:
        a = normal(rng, 40, 214)
        b = normal(rng, 40, 214)
        return a, b, cancelling_addend(rng, a, b, negate), negate
    if kind < 65:
        a = normal(rng)
        b = normal(rng)
        exponent = clamp_exponent(fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + rng.randrange(-60, 61))
        return a, b, pack(rng.getrandbits(1), exponent, interesting_fraction(rng)), negate
    if kind < 73:
        a_exponent = rng.randrange(127, 255)
        b_exponent = clamp_exponent(254 + 127 - a_exponent + rng.randrange(-2, 2))
        a = pack(rng.getrandbits(1), a_exponent, interesting_fraction(rng))
        b = pack(rng.getrandbits(1), b_exponent, interesting_fraction(rng))
        c = pack(rng.getrandbits(1), rng.choice([254, 253, rng.randrange(1, 255)]), interesting_fraction(rng))
        return a, b, c, negate
    if kind < 83:
        a_exponent = rng.randrange(1, 128)
        b_exponent = clamp_exponent(1 + 127 - a_exponent + rng.randrange(-2, 3))
        a = pack(rng.getrandbits(1), a_exponent, interesting_fraction(rng))
        b = pack(rng.getrandbits(1), b_exponent, interesting_fraction(rng))
        c = pack(rng.getrandbits(1), rng.choice([0, 1, 2, 3, rng.randrange(1, 30)]), interesting_fraction(rng))
        if rng.getrandbits(1):
            c = cancelling_addend(rng, a, b, negate)
        return a, b, c, negate
    if kind < 86:
        return flush_boundary_case(rng)
    if kind < 90:
        a = normal(rng, 60, 194)
        b = normal(rng, 60, 194)
        c = tie_addend(rng, a, b, negate)
        if c is None:
            c = interesting(rng)
        return a, b, c, negate
    if kind < 95:
        operands = [interesting(rng), interesting(rng), interesting(rng)]
        operands[rng.randrange(3)] = pack(rng.getrandbits(1), 0, rng.getrandbits(23))
        return operands[0], operands[1], operands[2], negate
    return special(rng), special(rng), special(rng), negate


def fma_directed():
    cases = [
        (0x20001001, 0x1FFFE002, 0x01000000, 1),
        (0x3F800000, 0x3F800000, 0xBF800000, 0),
        (0x3F800000, 0x3F800000, 0x3F800000, 1),
        (0x40490FDB, 0x3F800000, fp32.NEGATIVE_ZERO, 0),
        (0x00400000, 0x3F800000, fp32.NEGATIVE_ZERO, 0),
        (0x80400000, 0x3F800000, fp32.NEGATIVE_ZERO, 0),
        (0x3F800001, 0x3F7FFFFF, 0xBF800000, 0),
        (LARGEST_NORMAL, LARGEST_NORMAL, 0, 0),
        (LARGEST_NORMAL, 0x3F800000, 0x73800000, 0),
        (LARGEST_NORMAL, 0x3F800000, 0x73000000, 0),
        (SMALLEST_NORMAL, 0x3F000000, 0, 0),
        (SMALLEST_NORMAL, 0x3F7FFFFF, 0, 0),
        (SMALLEST_NORMAL, 0x3F7FFFFF, 0x00000001, 0),
        (0x00FFFFFF, 0x3F000000, 0, 0),
        (0x3F800000, 0x3F800000, 0x33800000, 0),
        (0x3F800001, 0x3F800000, 0x33800000, 0),
        (0x7F800000, 0, 0, 0),
        (0, 0xFF800000, 0x3F800000, 0),
        (0x7F800000, 0x3F800000, 0xFF800000, 0),
        (0x7F800000, 0x3F800000, 0xFF800000, 1),
        (0x7F800000, 0x3F800000, 0x7F800000, 0),
        (0x3F800000, 0x3F800000, 0xFF800000, 0),
        (SIGNALLING_NAN, 0x3F800000, 0, 0),
        (0x3F800000, 0xFFC00001, 0, 0),
        (0x3F800000, 0x3F800000, 0x7FC00000, 0),
    ]
    for product_sign_a in (0, 1):
        for product_sign_b in (0, 1):
            for addend_sign in (0, 1):
                for negate in (0, 1):
                    cases.append((product_sign_a << 31, product_sign_b << 31, addend_sign << 31, negate))
                    cases.append(((product_sign_a << 31) | 0x3F800000, product_sign_b << 31, addend_sign << 31, negate))
                    cases.append(((product_sign_a << 31) | 0x00000123, (product_sign_b << 31) | 0x40000000, addend_sign << 31, negate))
    return cases


# ---- Reciprocal cases ------------------------------------------------------

def near_midpoint_divisor(rng):
    # Quotients whose bits after the guard place are all zeros or all ones
    while True:
        significand = (1 << 23) | rng.getrandbits(23)
        quotient = (1 << 55) // significand
        tail = quotient & 0x3F
        if tail in (0, 0x3F, 0x1F, 0x20):
            return significand & 0x7FFFFF


def recip_case(rng):
    kind = rng.randrange(100)
    sign = rng.getrandbits(1)
    if kind < 35:
        return normal(rng)
    if kind < 45:
        return rng.getrandbits(32)
    if kind < 60:
        return pack(sign, rng.choice([1, 2, 3, 125, 126, 127, 128, 251, 252, 253, 254]), rng.getrandbits(23))
    if kind < 72:
        return pack(sign, rng.randrange(1, 255), interesting_fraction(rng))
    if kind < 87:
        return pack(sign, rng.randrange(1, 255), near_midpoint_divisor(rng))
    if kind < 95:
        return pack(sign, rng.choice([252, 253, 254]), rng.choice([0, 1, 2, 0x7FFFFF, rng.getrandbits(23)]))
    return special(rng)


def recip_directed():
    cases = [0, fp32.NEGATIVE_ZERO, 0x00000001, 0x80400000, 0x7F800000, 0xFF800000, SIGNALLING_NAN,
             0x7FC00000, 0xFFFFFFFF, 0x3F800000, 0xBF800000, 0x40000000, 0x40400000, 0x3F7FFFFF,
             0x3FFFFFFF, SMALLEST_NORMAL, 0x80800000, LARGEST_NORMAL, 0xFF7FFFFF]
    for exponent in (251, 252, 253, 254):
        for fraction in (0, 1, 0x400000, 0x7FFFFF):
            cases.append(pack(0, exponent, fraction))
            cases.append(pack(1, exponent, fraction))
    return cases


# ---- Adder cases -----------------------------------------------------------

def fadd_case(rng):
    kind = rng.randrange(100)
    if kind < 10:
        return rng.getrandbits(32), rng.getrandbits(32)
    if kind < 30:
        return interesting(rng), interesting(rng)
    if kind < 50:
        a = normal(rng)
        b = a ^ 0x80000000
        choice = rng.randrange(3)
        if choice == 1:
            b = (b + rng.randrange(-4, 5)) & 0xFFFFFFFF
        elif choice == 2:
            b = pack(fp32.sign_of(b), clamp_exponent(fp32.exponent_of(a) + rng.randrange(-2, 3)), rng.getrandbits(23))
        return a, b
    if kind < 65:
        a = normal(rng)
        exponent = clamp_exponent(fp32.exponent_of(a) + rng.randrange(-30, 31))
        return a, pack(rng.getrandbits(1), exponent, interesting_fraction(rng))
    if kind < 75:
        a = pack(rng.getrandbits(1), rng.choice([1, 2, 3]), rng.getrandbits(23))
        b = pack(rng.getrandbits(1), rng.choice([1, 2, 3]), rng.getrandbits(23))
        return a, b
    if kind < 83:
        a = pack(rng.getrandbits(1), rng.choice([253, 254]), rng.getrandbits(23))
        b = pack(fp32.sign_of(a), rng.choice([230, 250, 253, 254]), rng.getrandbits(23))
        return a, b
    if kind < 90:
        a = normal(rng, 30, 254)
        distance = rng.choice([24, 25, 26])
        b = pack(rng.getrandbits(1), fp32.exponent_of(a) - distance, rng.choice([0, 0x400000, rng.getrandbits(23)]))
        return a, b
    if kind < 95:
        return pack(rng.getrandbits(1), 0, rng.getrandbits(23)), interesting(rng)
    return special(rng), special(rng)


def fadd_directed():
    cases = [
        (0x3F800000, 0xBF800000),
        (0x3F800000, 0x33800000),
        (0x3F800001, 0x33800000),
        (0x3F800000, 0x33800001),
        (LARGEST_NORMAL, 0x73800000),
        (LARGEST_NORMAL, 0x73000000),
        (0x00800001, 0x80800000),
        (0x01000000, 0x80800001),
        (0x7F800000, 0xFF800000),
        (0x7F800000, 0x7F800000),
        (0xFF800000, 0x3F800000),
        (SIGNALLING_NAN, 0x3F800000),
        (0x00400000, 0x3F800000),
    ]
    for first_sign in (0, 1):
        for second_sign in (0, 1):
            cases.append((first_sign << 31, second_sign << 31))
            cases.append(((first_sign << 31) | 0x00000005, second_sign << 31))
            cases.append(((first_sign << 31) | 0x40000000, (second_sign << 31) | 0x40000000))
    return cases


# ---- Files -----------------------------------------------------------------

def write_fma(path, rng):
    with open(path, "w") as out:
        cases = fma_directed() + [fma_case(rng) for _ in range(FMA_RANDOM)]
        for a, b, c, negate in cases:
            out.write(f"{a:08x} {b:08x} {c:08x} {negate:x} {fp32.fma(a, b, c, bool(negate)):08x}\n")
        return len(cases)


def write_recip(path, rng):
    with open(path, "w") as out:
        cases = recip_directed() + [recip_case(rng) for _ in range(RECIP_RANDOM)]
        for divisor in cases:
            value, singular = fp32.recip(divisor)
            out.write(f"{divisor:08x} {value:08x} {int(singular):x}\n")
        return len(cases)


def write_fadd(path, rng):
    with open(path, "w") as out:
        cases = fadd_directed() + [fadd_case(rng) for _ in range(FADD_RANDOM)]
        for a, b in cases:
            out.write(f"{a:08x} {b:08x} {fp32.add(a, b):08x}\n")
        return len(cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    rng = random.Random(options.seed)
    counts = {
        "fma": write_fma(os.path.join(options.out, "fma.vec"), rng),
        "recip": write_recip(os.path.join(options.out, "recip.vec"), rng),
        "fadd": write_fadd(os.path.join(options.out, "fadd.vec"), rng),
    }
    for name, count in counts.items():
        print(f"{name}: {count} vectors")


if __name__ == "__main__":
    main()
