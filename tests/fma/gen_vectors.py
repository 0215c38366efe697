#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : FP32 fused multiply-add test vectors from the model
# ============================================================================

import argparse
import importlib.util
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
INFINITY = 0x7F800000


def load_model(path):
    spec = importlib.util.spec_from_file_location("fp32", path)
    if spec is None or spec.loader is None:
        sys.exit(f"gen_vectors: cannot load model {path}")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# ============================================================================
# Operand makers
# ============================================================================

def rand_sign(rng):
    return rng.getrandbits(1)


def rand_fraction(rng):
    style = rng.randrange(6)
    if style == 0:
        return 0
    if style == 1:
        if rng.getrandbits(1):
            return rng.getrandbits(23) | 0x7FFFF0
        return rng.getrandbits(4)
    if style == 2:
        return (1 << 23) - 1 - rng.getrandbits(3)
    return rng.getrandbits(23)


def normal(rng, exponent=None):
    if exponent is None:
        exponent = rng.randint(1, 254)
    exponent = min(max(exponent, 1), 254)
    return pack(rand_sign(rng), exponent, rand_fraction(rng))


def subnormal(rng):
    style = rng.randrange(4)
    if style == 0:
        fraction = rng.randint(1, 15)
    elif style == 1:
        fraction = (1 << 23) - rng.randint(1, 15)
    else:
        fraction = rng.getrandbits(rng.randint(1, 23)) | 1
    return pack(rand_sign(rng), 0, fraction)


def nan(rng, signaling):
    payload = rng.getrandbits(22)
    if signaling:
        payload = payload or 1
        return pack(rand_sign(rng), 255, payload)
    return pack(rand_sign(rng), 255, (1 << 22) | payload)


def special(rng):
    choice = rng.randrange(9)
    if choice == 0:
        return POS_ZERO
    if choice == 1:
        return NEG_ZERO
    if choice == 2:
        return INFINITY | (rand_sign(rng) << 31)
    if choice == 3:
        return nan(rng, False)
    if choice == 4:
        return nan(rng, True)
    if choice == 5:
        return subnormal(rng)
    if choice == 6:
        return MAX_NORMAL | (rand_sign(rng) << 31)
    if choice == 7:
        return MIN_NORMAL | (rand_sign(rng) << 31)
    return normal(rng)


def exponent_of(bits):
    return (bits >> 23) & 0xFF


# ============================================================================
# Vector classes
# ============================================================================
# Each returns (a, b, c, neg_product, neg_addend).

def flags_random(rng):
    return rng.getrandbits(1), rng.getrandbits(1)


def case_random_bits(rng, model):
    return (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), *flags_random(rng))


def case_random_normal(rng, model):
    a = normal(rng, rng.randint(64, 190))
    b = normal(rng, rng.randint(64, 190))
    target = exponent_of(a) + exponent_of(b) - 127 + rng.randint(-30, 30)
    c = normal(rng, target)
    return (a, b, c, *flags_random(rng))


def case_alignment(rng, model):
    # ea + eb - ec - 100 sweeps the addend over every shift boundary
    shift = rng.randint(-30, 140)
    ea = rng.randint(1, 254)
    eb = rng.randint(1, 254)
    ec = ea + eb - 100 - shift
    if not 1 <= ec <= 254:
        ea = rng.randint(60, 190)
        eb = rng.randint(60, 190)
        ec = min(max(ea + eb - 100 - shift, 1), 254)
    a = normal(rng, ea)
    b = normal(rng, eb)
    c = normal(rng, ec) if rng.randrange(8) else subnormal(rng)
    return (a, b, c, *flags_random(rng))


def case_subnormal_inputs(rng, model):
    pick = rng.randrange(7) + 1
    a = subnormal(rng) if pick & 1 else normal(rng, rng.randint(100, 254))
    b = subnormal(rng) if pick & 2 else normal(rng, rng.randint(100, 254))
    if pick & 4:
        c = subnormal(rng)
    else:
        c = normal(rng, rng.randint(1, 60))
    return (a, b, c, *flags_random(rng))


def case_subnormal_outputs(rng, model):
    # product exponent near the subnormal range, addend zero or tiny
    target = rng.randint(-155, -120)
    ea = rng.randint(1, 126)
    eb = target + 254 - ea
    if not 1 <= eb <= 254:
        eb = min(max(eb, 1), 254)
    a = normal(rng, ea)
    b = normal(rng, eb)
    choice = rng.randrange(4)
    if choice == 0:
        c = NEG_ZERO
    elif choice == 1:
        c = POS_ZERO
    elif choice == 2:
        c = subnormal(rng)
    else:
        c = normal(rng, rng.randint(1, 3))
    return (a, b, c, *flags_random(rng))


def case_cancellation(rng, model):
    a = normal(rng, rng.randint(2, 253))
    b = normal(rng, 127 + rng.randint(-40, 40))
    neg_product = rng.getrandbits(1)
    product, _ = model.fma(a, b, NEG_ZERO, 0, 0)
    if exponent_of(product) in (0, 255):
        product = a
    choice = rng.randrange(4)
    if choice == 0:
        c = product
    elif choice == 1:
        c = product ^ rng.randint(1, 15)
    elif choice == 2:
        c = (product + rng.randint(-3, 3)) & 0xFFFFFFFF
    else:
        c = product ^ (1 << rng.randrange(23))
    # effective subtraction
    neg_addend = neg_product ^ 1
    if rng.getrandbits(1):
        c ^= 1 << 31
        neg_addend ^= 1
    return (a, b, c, neg_product, neg_addend)


def case_ties(rng, model):
    choice = rng.randrange(4)
    if choice == 0:
        # 3 x odd mantissa of 24 bits has 25 significant bits: a tie
        fraction = rng.randrange(0x555556, 0xAAAAAA) | 1
        a = pack(rand_sign(rng), rng.randint(60, 190), fraction & 0x7FFFFF)
        b = pack(rand_sign(rng), 127, 0x400000)
        return (a, b, NEG_ZERO, 0, 0)
    if choice == 1:
        # a + half an ulp of a, and its neighbours
        a = normal(rng, rng.randint(30, 220))
        ea = exponent_of(a)
        c = pack(rand_sign(rng), ea - 24, rng.choice([0, 0, 1, 0x7FFFFF]))
        return (a, ONE, c, rng.getrandbits(1), rng.getrandbits(1))
    if choice == 2:
        # subnormal ties: odd multiple of 2^-150
        a = pack(rand_sign(rng), 0, rng.getrandbits(rng.randint(1, 23)) | 1)
        b = pack(rand_sign(rng), 126, 0)
        return (a, b, rng.choice([POS_ZERO, NEG_ZERO]), *flags_random(rng))
    a = normal(rng, rng.randint(30, 220))
    c = pack(rand_sign(rng), exponent_of(a) - 25 + rng.randint(-1, 1), rng.getrandbits(2))
    return (a, ONE, c, *flags_random(rng))


def case_overflow(rng, model):
    choice = rng.randrange(3)
    if choice == 0:
        a = normal(rng, rng.randint(190, 254))
        b = normal(rng, 254 + 127 - exponent_of(a) + rng.randint(-3, 2))
        c = rng.choice([POS_ZERO, normal(rng, rng.randint(200, 254))])
        return (a, b, c, *flags_random(rng))
    if choice == 1:
        a = (MAX_NORMAL - rng.randint(0, 3)) | (rand_sign(rng) << 31)
        c = pack(rand_sign(rng), 254 - 24 + rng.randint(-1, 1), rng.getrandbits(2))
        return (a, ONE, c, *flags_random(rng))
    a = (MAX_NORMAL - rng.randint(0, 3)) | (rand_sign(rng) << 31)
    b = pack(0, 127 + rng.randint(0, 1), rng.getrandbits(rng.randint(1, 5)))
    return (a, b, MAX_NORMAL | (rand_sign(rng) << 31), *flags_random(rng))


def case_underflow_boundary(rng, model):
    choice = rng.randrange(3)
    if choice == 0:
        # addend at 2^-126, product of opposite sign a few ulps or less
        a = normal(rng, rng.randint(1, 126))
        target = rng.randint(-175, -148)
        b = normal(rng, target + 254 - exponent_of(a))
        c = (MIN_NORMAL + rng.randint(-2, 2)) | (rand_sign(rng) << 31)
        return (a, b, c, *flags_random(rng))
    if choice == 1:
        # products straddling 2^-126 and 2^-149
        edge = rng.choice([-126, -127, -149, -150, -151])
        ea = rng.randint(1, 200)
        eb = edge + 254 - ea + rng.randint(-1, 0)
        if not 1 <= eb <= 254:
            ea = 100
            eb = edge + 154 + rng.randint(-1, 0)
        fraction = rng.choice([0x7FFFFF, 0x7FFFFE, 0, 1, rng.getrandbits(23)])
        a = pack(rand_sign(rng), ea, fraction)
        b = pack(rand_sign(rng), eb, rng.choice([0x7FFFFF, 0, 1, rng.getrandbits(23)]))
        return (a, b, rng.choice([POS_ZERO, NEG_ZERO]), *flags_random(rng))
    a = (MIN_NORMAL + rng.randint(-3, 3)) | (rand_sign(rng) << 31)
    return (a, ONE, subnormal(rng), *flags_random(rng))


def case_zeros(rng, model):
    pool = [POS_ZERO, NEG_ZERO, POS_ZERO, NEG_ZERO, normal(rng), subnormal(rng)]
    return (rng.choice(pool), rng.choice(pool), rng.choice(pool), *flags_random(rng))


def case_specials(rng, model):
    return (special(rng), special(rng), special(rng), *flags_random(rng))


def case_inf_times_zero(rng, model):
    inf = INFINITY | (rand_sign(rng) << 31)
    zero = rng.choice([POS_ZERO, NEG_ZERO])
    a, b = (inf, zero) if rng.getrandbits(1) else (zero, inf)
    c = rng.choice([nan(rng, False), nan(rng, True), special(rng)])
    return (a, b, c, *flags_random(rng))


def case_lane_ops(rng, model):
    # vfmul as a x b + (-0), vfadd and vfsub as a x 1.0 +- b
    x = rng.choice([normal(rng), special(rng), rng.getrandbits(32)])
    y = rng.choice([normal(rng, exponent_of(x) + rng.randint(-26, 26)), special(rng), rng.getrandbits(32)])
    if rng.getrandbits(1):
        return (x, y, NEG_ZERO, 0, 0)
    return (x, ONE, y, 0, rng.getrandbits(1))


CASES = [
    (case_random_bits, 12),
    (case_random_normal, 14),
    (case_alignment, 14),
    (case_subnormal_inputs, 8),
    (case_subnormal_outputs, 8),
    (case_cancellation, 10),
    (case_ties, 8),
    (case_overflow, 5),
    (case_underflow_boundary, 8),
    (case_zeros, 3),
    (case_specials, 4),
    (case_inf_times_zero, 2),
    (case_lane_ops, 4),
]


def main():
    parser = argparse.ArgumentParser(description="Write FMA test vectors with results from the model.")
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", default=str(ROOT / "model" / "fp32.py"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    model = load_model(args.model)
    rng = random.Random(args.seed)
    makers = [maker for maker, _ in CASES]
    weights = [weight for _, weight in CASES]

    with open(args.out, "w") as out:
        out.write(f"// gen_vectors.py --count {args.count} --seed {args.seed}\n")
        out.write("// a b c result control(neg_product, neg_addend) flags(NV DZ OF UF NX)\n")
        for _ in range(args.count):
            maker = rng.choices(makers, weights)[0]
            a, b, c, neg_product, neg_addend = maker(rng, model)
            a &= 0xFFFFFFFF
            b &= 0xFFFFFFFF
            c &= 0xFFFFFFFF
            result, flags = model.fma(a, b, c, neg_product, neg_addend)
            control = (neg_product << 1) | neg_addend
            out.write(f"{a:08x}{b:08x}{c:08x}{result:08x}{control:02x}{flags:02x}\n")


if __name__ == "__main__":
    main()
