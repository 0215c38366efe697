#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench vector files from the model
# ============================================================================
"""Writes tests/cases/<test>.hex for the top-level testbench.

Each line of a vector file is one record for $readmemh: bits 7:0 hold the
record kind and the bits above it the payload. Operation words and load beats
are stimulus; completion flags and store beats are the expected responses,
which come from the reference model and do not depend on timing.
"""

import itertools
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import cluster, fp32  # noqa: E402

# ============================================================================
# Record kinds
# ============================================================================

KIND_OP      = 0x01
KIND_LOAD    = 0x02
KIND_CMP     = 0x03
KIND_STORE   = 0x04
KIND_IDLE    = 0x05
KIND_RESET   = 0x06
KIND_RELEASE = 0x07
KIND_BOUND   = 0x08
KIND_STALL   = 0x09
KIND_MEASURE = 0x0A
KIND_DELAY   = 0x0B
KIND_CHAINED = 0x0C
KIND_END     = 0xFF

TRIGGER_NONE       = 0
TRIGGER_OP         = 1
TRIGGER_LOAD       = 2
TRIGGER_STORE      = 3
TRIGGER_COMPLETION = 4

STORE_READY_HIGH      = 0
STORE_READY_RANDOM    = 1
STORE_READY_TOGGLE    = 2
STORE_READY_TWO_CYCLE = 3
STORE_READY_SPARSE    = 4

LANES          = 6
VLMAX          = 32 * LANES
PARTIAL_LENGTH = VLMAX * 25 // 32
SHORT_LENGTHS  = sorted({1, LANES - 1, LANES, LANES + 1, 7, 8, 9, 13})
FINISH_SLACK   = 24
PAIR_SLACK     = 20
CASES_DIR    = os.path.join(ROOT, "tests", "cases")

FMA_OPCODES     = list(range(0x10, 0x1A))
INTEGER_OPCODES = list(range(0x20, 0x2D))
COMPARE_OPCODES = list(range(0x30, 0x38))
MASK_OPCODES    = list(range(0x38, 0x3D))
LEGAL_OPCODES   = FMA_OPCODES + INTEGER_OPCODES + COMPARE_OPCODES + MASK_OPCODES + [cluster.VLE, cluster.VSE]

# ============================================================================
# Operand values
# ============================================================================

FP_SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC12345, 0x7F800001, 0xFFA00000,
    0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
    0x3F800001, 0x33800000, 0x33000000, 0x1F800001,
    0x5F800000, 0x00400000, 0x40400000, 0xC0000000,
]

INT_SPECIALS = [
    0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF,
    0x80000000, 0x80000001, 0x0000001F, 0x00000020,
    0x00000021, 0xFFFFFFE0, 0x55555555, 0xAAAAAAAA,
    0x0000FFFF, 0xFFFF0000, 0x12345678, 0xFEDCBA98,
]


def random_float(rng):
    """A binary32 pattern, mostly of moderate magnitude, some with short mantissas."""
    choice = rng.random()
    if choice < 0.55:
        sign = rng.getrandbits(1) << 31
        exponent = rng.randint(110, 144) << 23
        return sign | exponent | rng.getrandbits(23)
    if choice < 0.75:
        # twelve-bit mantissas give exact products and rounding ties
        sign = rng.getrandbits(1) << 31
        exponent = rng.randint(118, 136) << 23
        return sign | exponent | (rng.getrandbits(12) << 11)
    if choice < 0.85:
        return rng.choice(FP_SPECIALS)
    return rng.getrandbits(32)


def random_word(rng):
    if rng.random() < 0.2:
        return rng.choice(INT_SPECIALS)
    return rng.getrandbits(32)


def random_value(rng):
    return random_float(rng) if rng.random() < 0.6 else random_word(rng)


def pack_float(sign, exponent, mantissa):
    return sign << 31 | exponent << 23 | (mantissa & 0x7FFFFF)


def cancelling_operands(rng, position, base=None):
    """a, b and c for a x b + c whose exact sum has its leading one at the given
    bit of the FMA's 77-bit sum, where the product's 48 bits sit in bits 50:3.
    base: biased exponent of bit 76, which moves the result into the subnormal
    range so that the exponent limit caps the normalizing shift."""
    if base is None:
        exponent_a = rng.randint(110, 140)
        exponent_b = rng.randint(110, 140)
    else:
        exponent_a = rng.randint(30, 70)
        exponent_b = base + 100 - exponent_a
    sign = rng.getrandbits(1)
    if position > 50:
        # the addend holds the leading one and a smaller product is subtracted
        mantissa_a = 1 << 23 | rng.getrandbits(20)
        mantissa_b = 1 << 23 | rng.getrandbits(20)
        a = pack_float(sign, exponent_a, mantissa_a)
        b = pack_float(rng.getrandbits(1), exponent_b, mantissa_b)
        exponent_c = position - 176 + exponent_a + exponent_b
        c = pack_float(sign ^ (b >> 31) ^ 1, exponent_c, 3 << 22 | rng.getrandbits(22))
        return a, b, c
    if position <= 25:
        # (1 + x)(1 + y) = 1 + x + y + xy, and c takes away all but xy
        while True:
            x = rng.getrandbits(position // 2 + 1) | 1
            y = rng.getrandbits(max(1, position - x.bit_length() + 2)) | 1
            if (x * y).bit_length() == position - 2 and x + y < 1 << 23:
                break
        mantissa_a = 1 << 23 | x
        mantissa_b = 1 << 23 | y
        kept = mantissa_a * mantissa_b - x * y
    else:
        # c takes away the product's bits above the position
        while True:
            mantissa_a = 1 << 23 | rng.getrandbits(23)
            mantissa_b = 1 << 23 | rng.getrandbits(23)
            product = mantissa_a * mantissa_b
            rest = product & ((1 << (position - 2)) - 1)
            if rest >> (position - 3) and product.bit_length() - (position - 2) <= 24:
                break
        kept = product - rest
    a = pack_float(sign, exponent_a, mantissa_a)
    b = pack_float(rng.getrandbits(1), exponent_b, mantissa_b)
    value = fp32.to_fraction(a) * fp32.to_fraction(b) * kept / (mantissa_a * mantissa_b)
    c = fp32.from_fraction(-value)
    return a, b, c[0] if isinstance(c, tuple) else c


# ============================================================================
# Finish times of an operation accepted alone
# ============================================================================

FINISH_EMPTY   = 7
FINISH_NONE    = 9
FINISH_LATENCY = {"fma": 16, "alu": 12, "compare": 13, "store": 13}
LOAD_LATENCY   = 8


def finish_time(unit, vl, active, beats):
    """Cycles from acceptance to completion with distinct source banks, and a
    load's beats all offered at once. A store sends at least one beat."""
    if unit == "load":
        return LOAD_LATENCY + beats if vl else FINISH_EMPTY
    if unit == "store":
        return FINISH_LATENCY["store"] + max(active, beats, 1)
    if vl == 0:
        return FINISH_EMPTY
    if active == 0:
        return FINISH_NONE
    return FINISH_LATENCY[unit] + active


# ============================================================================
# Vector file writer
# ============================================================================

class Case:
    """One vector file: records, a model that tracks the expected state, and helpers."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = cluster.Cluster(LANES)
        self.records = []
        self.touched_vectors = set()
        self.touched_masks = set()

    # ------------------------------------------------------------------------
    # raw records
    # ------------------------------------------------------------------------

    def emit(self, kind, payload=0):
        self.records.append("%x" % ((payload << 8) | kind))

    def idle(self):
        self.emit(KIND_IDLE)

    def delay(self, cycles):
        self.emit(KIND_DELAY, cycles)

    def stall(self, seq_idle=0, load_idle=0, store_low=0, store_mode=STORE_READY_HIGH):
        self.emit(KIND_STALL, seq_idle | load_idle << 8 | store_low << 16 | store_mode << 24)

    def measure(self, skip, window):
        self.emit(KIND_MEASURE, skip | window << 16)

    def reset(self, length=32, trigger=TRIGGER_NONE, required=False, delay=0, registers=None):
        """rst_n; registers: (vector, mask) contents that the reset leaves in place."""
        self.emit(KIND_RESET, length | trigger << 16 | int(required) << 24 | delay << 32)
        self.model = cluster.Cluster(LANES)
        if registers is not None:
            for register, values in enumerate(registers[0]):
                self.model.set_vreg(register, values)
            for register, bits in enumerate(registers[1]):
                self.model.set_mreg(register, bits)
        self.touched_vectors = set()
        self.touched_masks = set()

    def register_contents(self):
        return ([self.model.get_vreg(r) for r in range(32)], [self.model.get_mreg(m) for m in range(8)])

    def release(self):
        self.emit(KIND_RELEASE)

    def beat(self, data, mask):
        self.model.push_load_beat(data, mask)
        self.emit(KIND_LOAD, mask << 256 | data)

    def expect(self, completion):
        self.emit(KIND_CMP, completion.flags)
        for beat in completion.store_beats:
            self.emit(KIND_STORE, int(beat.last) << 269 | beat.index << 264 | beat.mask << 256 | beat.data)

    # ------------------------------------------------------------------------
    # operations
    # ------------------------------------------------------------------------

    def word(self, word):
        operation = cluster.decode_op(word)
        self.emit(KIND_OP, word)
        completion = self.model.execute(word)
        self.expect(completion)
        destination = operation.destination()
        if not completion.flags & cluster.FLAG_ILLEGAL and destination is not None:
            if destination[0] == "v":
                self.touched_vectors.add(destination[1])
            else:
                self.touched_masks.add(destination[1])
        return completion

    def op(self, opcode, vd=0, vs1=0, vs2=0, vs3=0, vm=0, masked=0, vl=VLMAX, scalar=0, reserved=0):
        return self.word(cluster.encode_op(opcode, vd=vd, vs1=vs1, vs2=vs2, vs3=vs3, vm=vm,
                                           masked=int(masked), vl=vl, scalar=scalar, reserved=reserved))

    def active_per_lane(self, vl, masked, vm):
        counts = [0] * LANES
        mask = self.model.get_mreg(vm)
        for index in range(vl):
            if not masked or (mask >> index) & 1:
                counts[index % LANES] += 1
        return counts

    def bound(self, vl, masked, vm, unit, shared=1):
        """Times the next operation against the finish times of the interface
        datasheet (section 3.6): exact where its sources lie in distinct banks,
        and between that and k x A + 24 where k (shared) of them lie in one bank."""
        active = max(self.active_per_lane(vl, masked, vm))
        beats = cluster.beat_count(vl, LANES)
        if unit == "store":
            mask = self.model.get_mreg(vm) if masked else (1 << VLMAX) - 1
            beats = len({index // LANES for index in range(vl) if (mask >> index) & 1})
        exact = finish_time(unit, vl, active, beats)
        upper = exact if shared == 1 or active == 0 else shared * active + FINISH_SLACK
        self.emit(KIND_BOUND, upper | exact << 16)

    def pair_bound(self, sources, active):
        """Times the second of the next two operations, an FMA and an ALU one
        that read the given number of sources in one bank, from the first's acceptance."""
        self.emit(KIND_BOUND, (sources * active + 1) // 2 + PAIR_SLACK | 1 << 32)

    # ------------------------------------------------------------------------
    # loads and stores
    # ------------------------------------------------------------------------

    def load_beats(self, values, vl, present=None):
        """Beats for a load of vl elements; positions at or beyond vl or LANES carry noise."""
        beats = []
        for k in range(cluster.beat_count(vl, LANES)):
            data = 0
            mask = 0
            for j in range(8):
                index = k * LANES + j
                if j < LANES and index < vl:
                    value = values[index]
                    bit = 1 if present is None else (present >> index) & 1
                else:
                    value = self.rng.getrandbits(32)
                    bit = self.rng.getrandbits(1)
                data |= value << (32 * j)
                mask |= bit << j
            beats.append((data, mask))
        return beats

    def load(self, vd, values, vl=VLMAX, masked=0, vm=0, present=None, early=0, late=0):
        """vle of the given values. early: beats go out that many cycles before the
        operation. late: the operation goes out that many cycles before its beats."""
        beats = self.load_beats(values, vl, present)
        word = cluster.encode_op(cluster.VLE, vd=vd, vm=vm, masked=int(masked), vl=vl)
        if late:
            for data, mask in beats:
                self.model.push_load_beat(data, mask)
            self.emit(KIND_OP, word)
            completion = self.model.execute(word)
            self.expect(completion)
            self.delay(late)
            for data, mask in beats:
                self.emit(KIND_LOAD, mask << 256 | data)
        else:
            for data, mask in beats:
                self.beat(data, mask)
            if early:
                self.delay(early)
            self.emit(KIND_OP, word)
            completion = self.model.execute(word)
            self.expect(completion)
        if not completion.flags & cluster.FLAG_ILLEGAL:
            self.touched_vectors.add(vd)
        return completion

    def load_holding_last(self, vd, values, vl=VLMAX):
        """vle whose final beat is held back; returns that beat for send_beat."""
        beats = self.load_beats(values, vl)
        for data, mask in beats:
            self.model.push_load_beat(data, mask)
        for data, mask in beats[:-1]:
            self.emit(KIND_LOAD, mask << 256 | data)
        word = cluster.encode_op(cluster.VLE, vd=vd, vl=vl)
        self.emit(KIND_OP, word)
        self.expect(self.model.execute(word))
        self.touched_vectors.add(vd)
        return beats[-1]

    def load_deferred(self, vd, values, vl=VLMAX, masked=0, vm=0):
        """vle whose beats are all held back; returns them for send_beat."""
        beats = self.load_beats(values, vl)
        for data, mask in beats:
            self.model.push_load_beat(data, mask)
        word = cluster.encode_op(cluster.VLE, vd=vd, vm=vm, masked=int(masked), vl=vl)
        self.emit(KIND_OP, word)
        self.expect(self.model.execute(word))
        self.touched_vectors.add(vd)
        return beats

    def queue_beats(self, values, vl=VLMAX):
        """Beats for the next load, sent as soon as the LSU can; load_op follows later."""
        for data, mask in self.load_beats(values, vl):
            self.beat(data, mask)

    def load_op(self, vd, vl=VLMAX, masked=0, vm=0):
        return self.op(cluster.VLE, vd=vd, vl=vl, masked=masked, vm=vm)

    def send_beat(self, beat, delay):
        self.delay(delay)
        data, mask = beat
        self.emit(KIND_LOAD, mask << 256 | data)

    def chained(self, ordinal):
        """Beat number ordinal of the next store must leave before the last operation completes."""
        self.emit(KIND_CHAINED, ordinal)

    def store(self, vs3, vl=VLMAX, masked=0, vm=0):
        return self.op(cluster.VSE, vs3=vs3, vl=vl, masked=masked, vm=vm)

    def random_vector(self, kind="mixed"):
        if kind == "float":
            return [random_float(self.rng) for _ in range(VLMAX)]
        if kind == "word":
            return [random_word(self.rng) for _ in range(VLMAX)]
        return [random_value(self.rng) for _ in range(VLMAX)]

    def set_mask(self, md, bits, scratch):
        """m[md] = bits, through a load of 0.0 and 2.0 and vmflt.vf against 1.0."""
        values = [0x00000000 if (bits >> i) & 1 else 0x40000000 for i in range(VLMAX)]
        self.load(scratch, values)
        self.op(cluster.VMFLT_VF, vd=md, vs1=scratch, scalar=fp32.ONE)

    def lane_mask(self, per_lane):
        """Mask with lane element indices per_lane[lane] (an iterable) active."""
        bits = 0
        for lane, elements in enumerate(per_lane):
            for element in elements:
                bits |= 1 << (element * LANES + lane)
        return bits

    # ------------------------------------------------------------------------
    # whole-register set-up and checks
    # ------------------------------------------------------------------------

    def init_registers(self, loaded=(0, 1, 2, 3, 4, 5, 6, 7)):
        """Defines every vector and mask register: loads, then ALU and FMA mixes, then compares."""
        kinds = ["float", "word", "mixed"]
        for register in loaded:
            self.load(register, self.random_vector(kinds[register % 3]))
        others = [r for r in range(32) if r not in loaded]
        for register in others:
            a, b, c = self.rng.sample(list(loaded), 3)
            choice = self.rng.randrange(5)
            if choice == 0:
                self.op(cluster.VXOR_VV, vd=register, vs1=a, vs2=b)
            elif choice == 1:
                self.op(cluster.VADD_VV, vd=register, vs1=a, vs2=b)
            elif choice == 2:
                self.op(cluster.VFMADD_VV, vd=register, vs1=a, vs2=b, vs3=c)
            elif choice == 3:
                self.op(cluster.VMV_VX, vd=register, scalar=random_value(self.rng))
            else:
                self.op(cluster.VFMUL_VV, vd=register, vs1=a, vs2=b)
        for mask in range(8):
            a, b = self.rng.sample(list(loaded), 2)
            self.op(cluster.VMSLT_VV, vd=mask, vs1=a, vs2=b)
        self.touched_vectors = set()
        self.touched_masks = set()

    def dump(self, vectors=None, masks=None):
        """Stores registers at full length; masks show up as the lane masks of masked stores."""
        vectors = sorted(self.touched_vectors) if vectors is None else vectors
        masks = sorted(self.touched_masks) if masks is None else masks
        for register in vectors:
            self.store(register)
        for mask in masks:
            self.store(self.rng.randrange(32), masked=1, vm=mask)

    def closing_check(self, vectors=None, masks=None, spare=31):
        """A last full load, then the dump: a load that took too few or too many beats shows."""
        self.load(spare, self.random_vector())
        self.dump(vectors, masks)

    def write(self):
        self.emit(KIND_END)
        path = os.path.join(CASES_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/gen_cases.py; do not edit\n")
            handle.write("\n".join(self.records))
            handle.write("\n")
        return path, len(self.records)


# ============================================================================
# Random operations
# ============================================================================

def random_vl(rng):
    choice = rng.random()
    if choice < 0.45:
        return VLMAX
    if choice < 0.55:
        return rng.choice(SHORT_LENGTHS + [0, VLMAX - 1])
    return rng.randint(1, VLMAX)


def random_operation(case, allow_illegal=True, memory=True, pool=None):
    """One random operation on registers from pool (default: all), applied to the case.
    A small pool makes most operations depend on recent ones."""
    rng = case.rng
    vl = random_vl(rng)
    masked = int(rng.random() < 0.3)
    pool = pool or list(range(32))
    vm = rng.choice(pool) & 7
    regs = [rng.choice(pool) for _ in range(4)]
    kind = rng.random()
    if allow_illegal and kind < 0.03:
        word = cluster.encode_op(rng.choice([0x00, 0x1A, 0x2D, 0x3F, 0x41, 0x49, 0xFF]),
                                 vd=regs[0], vs1=regs[1], vl=vl)
        if rng.random() < 0.5:
            word = cluster.encode_op(cluster.VADD_VV, vd=regs[0], vs1=regs[1], vs2=regs[2],
                                     vl=rng.randint(VLMAX + 1, 511))
        return case.word(word)
    if memory and kind < 0.18:
        return case.load(regs[0], case.random_vector(), vl=vl, masked=masked, vm=vm,
                         present=rng.getrandbits(VLMAX) if rng.random() < 0.2 else None)
    if memory and kind < 0.33:
        return case.store(regs[3], vl=vl, masked=masked, vm=vm)
    if kind < 0.6:
        opcode = rng.choice(FMA_OPCODES)
        return case.op(opcode, vd=regs[0], vs1=regs[1], vs2=regs[2], vs3=regs[3], vm=vm, masked=masked,
                       vl=vl, scalar=random_float(rng))
    if kind < 0.85:
        opcode = rng.choice(INTEGER_OPCODES)
        return case.op(opcode, vd=regs[0], vs1=regs[1], vs2=regs[2], vm=vm, masked=masked, vl=vl,
                       scalar=random_word(rng))
    if kind < 0.95:
        opcode = rng.choice(COMPARE_OPCODES)
        return case.op(opcode, vd=regs[0] & 7, vs1=regs[1], vs2=regs[2], vm=vm, masked=masked, vl=vl,
                       scalar=random_float(rng))
    opcode = rng.choice(MASK_OPCODES)
    return case.op(opcode, vd=regs[0] & 7, vs1=regs[1] & 7, vs2=regs[2] & 7, vm=vm, masked=masked, vl=vl)


def random_stalls(case):
    rng = case.rng
    case.stall(seq_idle=rng.choice([0, 0, 10, 40]), load_idle=rng.choice([0, 20, 50]),
               store_low=rng.choice([0, 30, 60]), store_mode=rng.choice([0, 1, 1, 2, 3, 4]))


# ============================================================================
# Tests
# ============================================================================

def test_workload():
    """Dense FMA and ALU chains, conflict-free, at full length with lsu_st_ready high."""
    case = Case("workload", 101)
    rng = case.rng
    case.stall()
    moderate = lambda: [rng.getrandbits(1) << 31 | rng.randint(125, 128) << 23 | rng.getrandbits(23)
                        for _ in range(VLMAX)]
    for register in (0, 1, 8, 9, 3):
        case.load(register, moderate())
    for register in (4, 12, 5):
        case.load(register, case.random_vector("word"))
    case.idle()

    # FMA accumulates between banks 3 and 7, ALU between banks 5 and 6; sources in banks 0, 1, 4
    fma_forms = [cluster.VFMADD_VV, cluster.VFMSUB_VV, cluster.VFNMADD_VV, cluster.VFNMSUB_VV,
                 cluster.VFMADD_VF]
    alu_forms = [cluster.VADD_VV, cluster.VXOR_VV, cluster.VSUB_VV, cluster.VOR_VV, cluster.VAND_VV,
                 cluster.VMAX_VV, cluster.VSLL_VV, cluster.VMIN_VV]
    fma_targets = [3, 7, 11, 15, 19, 23, 27, 31]
    alu_targets = [5, 6, 13, 14, 21, 22, 29, 30]
    pairs = 96
    case.measure(8, 2 * pairs - 16)
    for k in range(pairs):
        source = fma_targets[(k - 1) % 8] if k else 3
        case.op(fma_forms[k % len(fma_forms)], vd=fma_targets[k % 8], vs1=(0, 8)[k % 2],
                vs2=(1, 9)[k // 2 % 2], vs3=source, scalar=moderate()[0])
        source = alu_targets[(k - 1) % 8] if k else 5
        case.op(alu_forms[k % len(alu_forms)], vd=alu_targets[k % 8], vs1=source, vs2=(4, 12)[k % 2])
    case.idle()
    case.dump(vectors=fma_targets + alu_targets, masks=[])
    return case


def test_ops():
    """Every opcode, unmasked on special operands and masked on random ones."""
    case = Case("ops", 202)
    rng = case.rng
    case.stall(seq_idle=10, load_idle=10, store_low=20, store_mode=STORE_READY_RANDOM)
    case.init_registers()

    size = len(FP_SPECIALS)
    special_a = [FP_SPECIALS[i % size] for i in range(VLMAX)]
    special_b = [FP_SPECIALS[(i // size + i) % size] for i in range(VLMAX)]
    special_c = [FP_SPECIALS[(i * 7 + 3) % size] if i % 3 else random_float(rng) for i in range(VLMAX)]
    # rounding ties: 1 + 2^-24, (1 + 2^-23) + 2^-24, and products of twelve-bit mantissas
    for i in range(0, VLMAX, 16):
        special_a[i] = fp32.ONE
        special_b[i] = 0x33800000
        special_a[i + 1] = 0x3F800001
        special_b[i + 1] = 0x33800000
        special_a[i + 2] = 0x3F800800
        special_b[i + 2] = 0x3F800800
        special_a[i + 3] = 0x1F800001
        special_b[i + 3] = 0x1F800001
    int_a = [INT_SPECIALS[i % 16] for i in range(VLMAX)]
    int_b = [INT_SPECIALS[i // 16] for i in range(VLMAX)]
    case.load(1, special_a)
    case.load(2, special_b)
    case.load(3, special_c)
    case.load(4, int_a)
    case.load(5, int_b)
    case.load(6, case.random_vector("float"))
    case.load(7, case.random_vector("word"))
    case.load(9, [rng.choice(FP_SPECIALS) for _ in range(VLMAX)])

    scalars = [fp32.ONE, 0x7F800000, 0x7F800001, 0x00000001, 0x80000000, 0x3F800800, 0x7F7FFFFF]
    for opcode in FMA_OPCODES + INTEGER_OPCODES:
        is_fma = opcode in FMA_OPCODES
        a, b, c = (1, 2, 3) if is_fma else (4, 5, 3)
        for scalar in (scalars if is_fma else [0, 0xFFFFFFFF, 0x80000000]):
            case.op(opcode, vd=10, vs1=a, vs2=b, vs3=c, scalar=scalar)
            case.store(10)
            if opcode not in (cluster.VFMADD_VF, cluster.VFMUL_VF, cluster.VFADD_VF,
                              cluster.VADD_VX, cluster.VMV_VX):
                break
        vm = rng.randrange(8)
        vl = rng.randint(1, VLMAX)
        case.op(opcode, vd=11, vs1=(6 if is_fma else 7), vs2=(9 if is_fma else 4), vs3=3, vm=vm, masked=1,
                vl=vl, scalar=random_float(rng))
        case.store(11)
        # destination equal to a source: each element reads its own old value
        case.op(opcode, vd=12, vs1=12, vs2=12 if opcode % 2 else 6, vs3=12, vl=rng.randint(1, VLMAX),
                scalar=random_value(rng))
        case.store(12)

    for opcode in COMPARE_OPCODES:
        a, b = (1, 2) if opcode >= cluster.VMFEQ_VV else (4, 5)
        case.op(opcode, vd=2, vs1=a, vs2=b, scalar=rng.choice(scalars))
        case.store(13, masked=1, vm=2)
        case.op(opcode, vd=3, vs1=9 if opcode >= cluster.VMFEQ_VV else 7, vs2=1, vm=5, masked=1,
                vl=rng.randint(1, VLMAX), scalar=random_float(rng))
        case.store(14, masked=1, vm=3)
        case.op(opcode, vd=4, vs1=a, vs2=a, vl=rng.randint(1, VLMAX), scalar=rng.choice(FP_SPECIALS))
        case.store(15, masked=1, vm=4)

    for opcode in MASK_OPCODES:
        case.op(opcode, vd=6, vs1=0, vs2=1)
        case.store(16, masked=1, vm=6)
        case.op(opcode, vd=7, vs1=2, vs2=3, vm=4, masked=1, vl=rng.randint(1, VLMAX))
        case.store(17, masked=1, vm=7)
        case.op(opcode, vd=5, vs1=5, vs2=5, vl=rng.randint(1, VLMAX))
        case.store(18, masked=1, vm=5)

    # every normalizing shift and exponent limit in every lane, 96 cases per lane
    positions = list(range(3, 77))
    bases = [1 + k * 76 // 21 for k in range(22)]
    for round_, opcode in enumerate((cluster.VFMADD_VV, cluster.VFNMADD_VV, cluster.VFMSUB_VV)):
        operands = []
        for index in range(VLMAX):
            lane = index % LANES
            number = (round_ * 32 + index // LANES + 7 * lane) % 96
            if number < len(positions):
                a, b, c = cancelling_operands(rng, positions[number])
            else:
                a, b, c = cancelling_operands(rng, rng.randint(3, 50), bases[number - len(positions)])
            operands.append((a, b, c ^ (0x80000000 if opcode == cluster.VFMSUB_VV else 0)))
        for register, column in ((1, 0), (2, 1), (3, 2)):
            case.load(register, [operand[column] for operand in operands])
        case.op(opcode, vd=10, vs1=1, vs2=2, vs3=3)
        case.store(10)

    # loads and stores, masked and with partial present bits
    for vl in (VLMAX, 100, 1):
        case.load(20, case.random_vector(), vl=vl, present=rng.getrandbits(VLMAX))
        case.load(21, case.random_vector(), vl=vl, masked=1, vm=1)
        case.store(20, vl=vl)
        case.store(21, vl=vl, masked=1, vm=1)
    case.closing_check(vectors=list(range(32)), masks=list(range(8)))
    return case


def test_chain():
    """DR-1, DR-3, DR-4, DR-8 and DR-10 sequences and chained pairs."""
    case = Case("chain", 303)
    rng = case.rng
    case.stall()
    case.init_registers()
    case.load(20, [0x7F000000 | rng.getrandbits(16) for _ in range(VLMAX)])
    case.load(21, [0x00800000 | rng.getrandbits(20) for _ in range(VLMAX)])
    case.load(22, [fp32.bits_of(1.5)] * VLMAX)
    case.idle()

    # DR-1: four short operations fill the slots, one flagging in each position, then a WAW pair
    flagging = [
        (cluster.VFMUL_VV, 24, 20, 20, 0),            # OF NX
        (cluster.VFMUL_VV, 25, 21, 21, 0),            # UF NX
        (cluster.VFADD_VF, 26, 22, 0, 0x7F800001),    # NV
        (cluster.VADD_VV, 27, 4, 5, 0),
    ]
    for rotation in range(4):
        for vl in (8, 8, VLMAX):
            for position in range(4):
                opcode, vd, vs1, vs2, scalar = flagging[(position + rotation) % 4]
                case.op(opcode, vd=vd, vs1=vs1, vs2=vs2, vl=vl, scalar=scalar)
            case.op(cluster.VFMADD_VV, vd=9, vs1=22, vs2=22, vs3=22, vl=vl)
            case.op(cluster.VADD_VV, vd=9, vs1=1, vs2=2, vl=vl)
            case.store(9)
            case.idle()
    case.dump(vectors=[24, 25, 26, 27], masks=[])

    # DR-3: consumer longer than its producer
    for producer_vl in (0, 1, 8, 13, VLMAX - 1):
        case.op(cluster.VMV_VX, vd=1, vl=producer_vl, scalar=random_float(rng))
        case.op(cluster.VFMADD_VV, vd=2, vs1=1, vs2=3, vs3=4, vl=VLMAX)
        case.op(cluster.VADD_VV, vd=10, vs1=2, vs2=1, vl=VLMAX)
        case.store(10)
        case.load(1, case.random_vector(), vl=producer_vl)
        case.op(cluster.VXOR_VV, vd=11, vs1=1, vs2=5, vl=VLMAX)
        case.op(cluster.VMFLT_VV, vd=3, vs1=11, vs2=1, vl=producer_vl)
        case.op(cluster.VMV_VV, vd=12, vs1=2, vm=3, masked=1, vl=VLMAX)
        case.store(12)
    case.idle()

    # DR-4: producer tag of a reused slot
    for short_vl in (8, 1, 40):
        case.op(cluster.VADD_VV, vd=1, vs1=5, vs2=6, vl=short_vl)
        case.op(cluster.VFMADD_VV, vd=10, vs1=3, vs2=4, vs3=7, vl=VLMAX)
        case.op(cluster.VFMADD_VV, vd=2, vs1=1, vs2=3, vs3=4, vl=VLMAX)
        case.store(2)
        case.op(cluster.VADD_VV, vd=13, vs1=2, vs2=10)
        case.store(13)
        case.idle()

    # DR-8: compare then masked FMA under the fresh mask
    for round_ in range(3):
        case.load(14, case.random_vector("float"))
        case.op(cluster.VMFLT_VV, vd=1, vs1=14, vs2=6)
        case.op(cluster.VFMADD_VV, vd=15, vs1=14, vs2=6, vs3=15, vm=1, masked=1)
        case.store(15)
        case.op(cluster.VMSLT_VV, vd=2, vs1=14, vs2=7, vm=1, masked=round_ % 2)
        case.op(cluster.VMAND_MM, vd=3, vs1=1, vs2=2)
        case.op(cluster.VADD_VV, vd=16, vs1=14, vs2=7, vm=3, masked=1)
        case.store(16, masked=1, vm=3)
    case.idle()

    # DR-10: an older store and ALU hold bank 1, a younger FMA chains on the ALU result
    for round_ in range(3):
        case.store(1)
        case.op(cluster.VADD_VV, vd=2, vs1=9, vs2=17)
        case.op(cluster.VFMADD_VV, vd=4, vs1=2, vs2=25, vs3=5)
        case.store(4)
        case.idle()

    # A consumer reads each element once it is written, so a store that chains on
    # a load, directly or through an FMA or ALU operation, sends its beats up to the
    # lanes' second-last element before the load's final beat arrives.
    for vl in (VLMAX, VLMAX - 1, VLMAX - LANES + 1, 9 * LANES + 3):
        ordinal = vl // LANES - 2
        for path in range(3):
            final_beat = case.load_holding_last(20, case.random_vector("float"), vl=vl)
            case.chained(ordinal)
            if path == 0:
                case.store(20, vl=vl)
            elif path == 1:
                case.op(cluster.VFMUL_VV, vd=21, vs1=20, vs2=6, vl=vl)
                case.store(21, vl=vl)
            else:
                case.op(cluster.VXOR_VV, vd=21, vs1=7, vs2=20, vl=vl)
                case.store(21, vl=vl)
            case.send_beat(final_beat, 60)
            case.idle()

    # Masked operations right behind the compare that writes their mask. The old
    # mask is the complement of the new one, so a bit read early shows.
    case.load(23, case.random_vector("float"))
    case.load(24, case.random_vector("float"))
    case.idle()
    for consume in [
        lambda: case.op(cluster.VFMADD_VV, vd=25, vs1=3, vs2=4, vs3=5, vm=1, masked=1),
        lambda: case.store(6, masked=1, vm=1),
        lambda: case.load(26, case.random_vector(), masked=1, vm=1, early=30),
        lambda: case.op(cluster.VFMUL_VF, vd=27, vs1=6, vm=1, masked=1, scalar=fp32.ONE),
    ] * 2:
        fresh = [0x00000000 if rng.random() < 0.5 else 0x40000000 for _ in range(VLMAX)]
        new_bits = sum(1 << i for i, value in enumerate(fresh) if value == 0)
        case.set_mask(1, ~new_bits & ((1 << VLMAX) - 1), scratch=30)
        case.load(22, fresh)
        case.idle()
        case.op(cluster.VMFLT_VF, vd=1, vs1=22, scalar=fp32.ONE)
        consume()
        case.idle()
    case.dump(vectors=[25, 26, 27], masks=[])

    # Masked ALU and FMA operations whose last active element is followed by mask
    # bits still being written, so each ends on an end token; element 0 is often
    # inactive and the destination is also a source.
    for round_ in range(8):
        last = [rng.randint(8, 30) for _ in range(LANES)]
        pattern = [0x40000000] * VLMAX
        for index in range(VLMAX):
            lane, element = index % LANES, index // LANES
            if element <= last[lane] and (element == last[lane] or rng.random() < 0.5):
                pattern[index] = 0x00000000
            if element == 0 and (lane + round_) % 2:
                pattern[index] = 0x40000000
        case.load(22, pattern)
        case.idle()
        case.op(cluster.VMFLT_VF, vd=2, vs1=22, scalar=fp32.ONE)
        if round_ % 2:
            case.op(cluster.VADD_VV, vd=28, vs1=28, vs2=7, vm=2, masked=1)
        else:
            case.op(cluster.VFMADD_VV, vd=28, vs1=28, vs2=22, vs3=28, vm=2, masked=1)
        case.store(28)
        case.op(cluster.VMSLT_VV, vd=3, vs1=22, vs2=28, vm=2, masked=1)
        case.op(cluster.VMXOR_MM, vd=4, vs1=3, vs2=4, vm=2, masked=1)
        case.store(29, masked=1, vm=4)
        case.idle()

    # Up to six readers of one bank (FMA vs1 to vs3, ALU vs1 and vs2, store vs3)
    # while one of them chains on a slow load: its reads must still come within
    # the chaining bound. One of the two readers after it in the rotation may
    # use another bank.
    case.stall(load_idle=60)
    for bank in range(8):
        for chained, absent in itertools.product(range(6), (None, 1, 2)):
            r0, r1, r2, r3 = bank, bank + 8, bank + 16, bank + 24
            sources = [r0, r1, r2, r0, r1, r2]
            if absent:
                sources[(chained + absent) % 6] = (bank + 4) % 8 + 8 * rng.randrange(4)
            sources[chained] = r3
            target_fma = (bank + 1) % 8 + 8 * rng.randrange(4)
            target_alu = (bank + 2) % 8 + 8 * rng.randrange(4)
            case.load(r3, case.random_vector("float"))
            case.op(cluster.VFMADD_VV, vd=target_fma, vs1=sources[0], vs2=sources[1], vs3=sources[2])
            case.op(cluster.VADD_VV, vd=target_alu, vs1=sources[3], vs2=sources[4])
            case.store(sources[5])
            case.idle()
    case.stall()

    # chained pairs of every unit against every unit
    producers = [
        lambda d: case.op(cluster.VFMUL_VV, vd=d, vs1=3, vs2=4),
        lambda d: case.op(cluster.VSUB_VV, vd=d, vs1=5, vs2=6),
        lambda d: case.load(d, case.random_vector()),
    ]
    consumers = [
        lambda s: case.op(cluster.VFADD_VV, vd=19, vs1=s, vs2=7),
        lambda s: case.op(cluster.VXOR_VV, vd=19, vs1=s, vs2=8),
        lambda s: case.store(s),
        lambda s: case.op(cluster.VMFLE_VV, vd=4, vs1=s, vs2=7),
    ]
    # v11 shares a bank with the consumers' destination v19
    for produce in producers:
        for consume in consumers:
            for register in (11, rng.choice([10, 12, 28])):
                produce(register)
                consume(register)
                case.store(19)
    for _ in range(40):
        random_operation(case, allow_illegal=False)
    case.closing_check(vectors=list(range(32)), masks=list(range(8)))
    return case


def test_beats():
    """DR-2 and DR-9: beat counts for awkward lengths, early beats and sparse stores."""
    case = Case("beats", 404)
    rng = case.rng
    case.stall()
    case.init_registers()
    lengths = SHORT_LENGTHS + [VLMAX - 1, VLMAX, 0]

    for vl in lengths:
        case.load(10, case.random_vector(), vl=vl)
        case.store(10, vl=vl)
        case.load(11, case.random_vector(), vl=vl, early=40)
        case.store(11, vl=vl)
        case.load(12, case.random_vector(), vl=vl, late=30)
        case.store(12, vl=vl)
        case.store(12, vl=vl, masked=1, vm=rng.randrange(8))
    case.idle()

    # load vl 1 then a full load with every beat sent early, and runs of short loads
    case.load(13, case.random_vector(), vl=1, early=0)
    case.load(14, case.random_vector(), vl=VLMAX, early=60)
    for vl in (1, 9, 13, 7, VLMAX - 1, 8, 1, 1):
        case.load(15 + (vl % 3), case.random_vector(), vl=vl)
    case.idle()

    # all-zero masks
    case.set_mask(1, 0, scratch=30)
    for vl in lengths:
        case.load(18, case.random_vector(), vl=vl, masked=1, vm=1)
        case.store(18, vl=vl, masked=1, vm=1)
    case.load(19, case.random_vector(), vl=VLMAX, masked=1, vm=1, early=30)
    case.store(19)

    # masked stores with 1, 4 and 32 active elements in the busiest lane
    for busiest in (1, 4, 32):
        for pattern in range(3):
            per_lane = []
            for lane in range(LANES):
                count = busiest if lane == (pattern * 3) % LANES else rng.randint(0, busiest)
                if pattern == 2 and lane != (pattern * 3) % LANES:
                    count = 0
                per_lane.append(rng.sample(range(32), count))
            case.set_mask(2, case.lane_mask(per_lane), scratch=30)
            case.store(rng.randrange(20), masked=1, vm=2)
            case.store(rng.randrange(20), vl=rng.choice([13, PARTIAL_LENGTH, VLMAX - 1]), masked=1, vm=2)
            case.load(20, case.random_vector(), masked=1, vm=2)
            case.store(20)

    # present bits and noise beyond vl
    for vl in (9, 13, VLMAX - 1):
        case.load(21, case.random_vector(), vl=vl, present=rng.getrandbits(VLMAX))
        case.store(21)
    case.closing_check(vectors=list(range(32)), masks=[1, 2])
    return case


def test_illegal():
    """DR-5: rejected operations between dense ones change nothing and move no beats."""
    case = Case("illegal", 505)
    rng = case.rng
    case.stall(seq_idle=5)
    case.init_registers()

    def dense():
        choice = rng.randrange(3)
        if choice == 0:
            case.op(cluster.VFMADD_VV, vd=rng.randrange(24, 32), vs1=1, vs2=2, vs3=3)
        elif choice == 1:
            case.op(cluster.VADD_VV, vd=rng.randrange(24, 32), vs1=4, vs2=5)
        else:
            case.load(rng.randrange(24, 32), case.random_vector())

    def any_fields():
        return dict(vd=rng.randrange(32), vs1=rng.randrange(32), vs2=rng.randrange(32),
                    vs3=rng.randrange(32), vm=rng.randrange(8), masked=rng.getrandbits(1))

    # lengths at and beyond 32 x LANES on every unit
    for opcode in (cluster.VFMADD_VV, cluster.VADD_VV, cluster.VMSLT_VV, cluster.VMAND_MM,
                   cluster.VLE, cluster.VSE):
        for vl in (VLMAX, VLMAX + 1, 511, rng.randint(VLMAX + 2, 510)):
            fields = any_fields()
            if opcode in COMPARE_OPCODES + MASK_OPCODES:
                fields.update(vd=rng.randrange(8), vs1=rng.randrange(8), vs2=rng.randrange(8))
            if opcode == cluster.VLE and vl == VLMAX:
                case.load(fields["vd"], case.random_vector(), masked=fields["masked"], vm=fields["vm"])
            else:
                case.op(opcode, vl=vl, scalar=rng.getrandbits(32), **fields)
            dense()

    # every reserved opcode
    for opcode in range(256):
        if opcode in cluster.OPCODES:
            continue
        case.op(opcode, vl=rng.randint(0, VLMAX), scalar=rng.getrandbits(32), **any_fields())
        if opcode % 16 == 0:
            dense()

    # every reserved bit, on each unit
    for bit in range(23):
        opcode = LEGAL_OPCODES[bit * 5 % len(LEGAL_OPCODES)]
        fields = any_fields()
        fields.update(vd=rng.randrange(8), vs1=rng.randrange(8), vs2=rng.randrange(8))
        case.op(opcode, vl=rng.randint(1, VLMAX), reserved=1 << bit, scalar=rng.getrandbits(32), **fields)
        case.op(cluster.VLE if bit % 2 else cluster.VSE, vd=3, vs3=4, vl=VLMAX, reserved=1 << bit)
        dense()

    # mask-field rules
    for opcode in COMPARE_OPCODES:
        case.op(opcode, vd=8 * rng.randint(1, 3) + rng.randrange(8), vs1=1, vs2=2)
        case.op(opcode, vd=rng.randrange(8), vs1=rng.randrange(8, 32), vs2=rng.randrange(8, 32))
    for opcode in MASK_OPCODES:
        case.op(opcode, vd=8 * rng.randint(1, 3) + 1, vs1=2, vs2=3)
        case.op(opcode, vd=1, vs1=8 * rng.randint(1, 3) + 2, vs2=3)
        case.op(opcode, vd=2, vs1=4, vs2=8 * rng.randint(1, 3) + 3)
        dense()
    # fields an operation does not use are not checked
    case.op(cluster.VMV_VX, vd=20, vs1=31, vs2=30, vs3=29, vm=7, scalar=0x1234)
    case.op(cluster.VLE, vd=21, vs1=31, vs2=29, vs3=28, vl=0)
    case.load(22, case.random_vector())
    case.op(cluster.VSE, vd=31, vs1=30, vs2=29, vs3=22)
    case.closing_check(vectors=list(range(32)), masks=list(range(8)))
    return case


def test_stall():
    """DR-6 and DR-7: 32-beat stores under random and alternating lsu_st_ready."""
    case = Case("stall", 606)
    rng = case.rng
    case.stall()
    case.init_registers()
    modes = [
        (0, 0, 50, STORE_READY_RANDOM),
        (0, 0, 0, STORE_READY_TOGGLE),
        (0, 0, 0, STORE_READY_TWO_CYCLE),
        (20, 40, 80, STORE_READY_RANDOM),
        (0, 60, 30, STORE_READY_SPARSE),
        (30, 30, 10, STORE_READY_RANDOM),
    ]
    for seq_idle, load_idle, store_low, store_mode in modes:
        case.stall(seq_idle, load_idle, store_low, store_mode)
        for _ in range(3):
            case.store(rng.randrange(32))
        case.load(rng.randrange(32), case.random_vector())
        case.store(rng.randrange(32), masked=1, vm=rng.randrange(8))
        case.load(rng.randrange(32), case.random_vector())
        case.op(cluster.VFMUL_VV, vd=rng.randrange(32), vs1=rng.randrange(32), vs2=rng.randrange(32))
        case.store(rng.randrange(32))
        case.idle()
    # Stores chained on loads while an FMA reads the same bank and lsu_st_ready
    # is mostly low, so elements that waited for their load also wait for room
    # in the store queue.
    for load_idle in (40, 70):
        case.stall(0, load_idle, 90, STORE_READY_RANDOM)
        for register in (9, 18, 27):
            case.load(register, case.random_vector())
            case.op(cluster.VFMADD_VV, vd=register + 1, vs1=register - 8, vs2=register + 8 - 32 * (register > 23),
                    vs3=register - 8)
            case.store(register)
            case.idle()

    case.stall(10, 50, 50, STORE_READY_RANDOM)
    for _ in range(30):
        random_operation(case, allow_illegal=False)
    case.closing_check(vectors=list(range(32)), masks=list(range(8)))
    return case


def test_random(seed):
    """Random programs with changing stalls."""
    case = Case("random_%d" % seed, 7000 + seed)
    case.stall()
    case.init_registers()
    for block in range(6):
        random_stalls(case)
        pool = case.rng.sample(range(32), case.rng.choice([3, 5, 8, 32]))
        for _ in range(40):
            random_operation(case, pool=pool)
    case.closing_check(vectors=list(range(32)), masks=list(range(8)))
    return case


def test_masked():
    """DR-13 all-zero masks on every unit, the finish times of operations accepted alone,
    and the bound for an FMA and an ALU operation that share a bank."""
    case = Case("masked", 909)
    rng = case.rng
    case.stall()
    case.init_registers()

    def timed(build, vl, masked, vm, unit, shared=1):
        case.bound(vl, masked, vm, unit, shared)
        build()
        case.idle()

    patterns = [
        ("zero", lambda: 0),
        ("one", lambda: case.lane_mask([[rng.randrange(32)] if lane == 3 else [] for lane in range(LANES)])),
        ("element 0", lambda: 1),
        ("four", lambda: case.lane_mask([rng.sample(range(32), 4 if lane == 5 else rng.randint(0, 4))
                                         for lane in range(LANES)])),
        ("last", lambda: 1 << (VLMAX - 1)),
        ("one per lane, one index", lambda: case.lane_mask([[9] for lane in range(LANES)])),
        ("one per lane, spread", lambda: case.lane_mask([[lane * 4] for lane in range(LANES)])),
        ("four per lane, aligned", lambda: case.lane_mask([[2, 11, 12, 30] for lane in range(LANES)])),
        ("random", lambda: rng.getrandbits(VLMAX)),
        ("full lane", lambda: case.lane_mask([range(32) if lane == LANES - 1 else [] for lane in range(LANES)])),
    ]
    for name, pattern in patterns:
        case.set_mask(1, pattern(), scratch=30)
        for vl in (VLMAX, PARTIAL_LENGTH):
            timed(lambda: case.op(cluster.VFMADD_VV, vd=10, vs1=1, vs2=2, vs3=3, vm=1, masked=1, vl=vl), vl, 1, 1, "fma")
            timed(lambda: case.op(cluster.VADD_VV, vd=11, vs1=4, vs2=5, vm=1, masked=1, vl=vl), vl, 1, 1, "alu")
            timed(lambda: case.store(6, masked=1, vm=1, vl=vl), vl, 1, 1, "store")
            timed(lambda: case.op(cluster.VMFLT_VF, vd=2, vs1=7, vm=1, masked=1, vl=vl,
                                  scalar=fp32.ONE), vl, 1, 1, "compare")
            timed(lambda: case.op(cluster.VMXOR_MM, vd=3, vs1=1, vs2=4, vm=1, masked=1, vl=vl), vl, 1, 1, "compare")
            case.load(12, case.random_vector(), masked=1, vm=1, vl=vl)
            case.store(12)
            case.store(13, masked=1, vm=2)
            case.store(14, masked=1, vm=3)
        case.store(10)
        case.store(11)
        case.idle()

    # unmasked, from short to full length; a load with all its beats offered at once
    for vl in (0, 1, 9, 100, VLMAX):
        timed(lambda: case.op(cluster.VFMUL_VF, vd=15, vs1=1, vl=vl, scalar=fp32.ONE), vl, 0, 0, "fma")
        timed(lambda: case.op(cluster.VSRA_VV, vd=16, vs1=4, vs2=5, vl=vl), vl, 0, 0, "alu")
        timed(lambda: case.op(cluster.VMSEQ_VV, vd=5, vs1=4, vs2=5, vl=vl), vl, 0, 0, "compare")
        timed(lambda: case.op(cluster.VMNOT_M, vd=6, vs1=5, vl=vl), vl, 0, 0, "compare")
        timed(lambda: case.store(15, vl=vl), vl, 0, 0, "store")
        timed(lambda: case.load(17, case.random_vector(), vl=vl), vl, 0, 0, "load")

    # bank conflicts: k sources in one bank, each result stored after it
    conflicts = [
        (2, "alu", lambda vl, masked: case.op(cluster.VADD_VV, vd=18, vs1=8, vs2=16, vm=1, masked=masked, vl=vl),
         lambda: case.store(18)),
        (2, "compare", lambda vl, masked: case.op(cluster.VMSLT_VV, vd=4, vs1=9, vs2=17, vm=1, masked=masked, vl=vl),
         lambda: case.store(22, masked=1, vm=4)),
        (2, "fma", lambda vl, masked: case.op(cluster.VFMUL_VV, vd=19, vs1=10, vs2=26, vm=1, masked=masked, vl=vl),
         lambda: case.store(19)),
        (2, "fma", lambda vl, masked: case.op(cluster.VFMADD_VV, vd=20, vs1=11, vs2=12, vs3=27, vm=1, masked=masked,
                                              vl=vl),
         lambda: case.store(20)),
        (3, "fma", lambda vl, masked: case.op(cluster.VFMADD_VV, vd=24, vs1=8, vs2=16, vs3=24, vm=1, masked=masked,
                                              vl=vl),
         lambda: case.store(24)),
        (3, "fma", lambda vl, masked: case.op(cluster.VFNMSUB_VV, vd=21, vs1=13, vs2=29, vs3=5, vm=1, masked=masked,
                                              vl=vl),
         lambda: case.store(21)),
    ]
    for vl in (1, 13, 100, VLMAX):
        for shared, unit, build, check in conflicts:
            timed(lambda: build(vl, 0), vl, 0, 1, unit, shared=shared)
            check()

    # one active element, one per word (k reads for each), random, one full lane
    patterns = [
        lambda: case.lane_mask([[17] if lane == 3 else [] for lane in range(LANES)]),
        lambda: case.lane_mask([range(0, 32, 2) for lane in range(LANES)]),
        lambda: rng.getrandbits(VLMAX),
        lambda: case.lane_mask([range(32) if lane == LANES - 1 else [] for lane in range(LANES)]),
    ]
    for pattern in patterns:
        case.set_mask(1, pattern(), scratch=30)
        for vl in (VLMAX, PARTIAL_LENGTH):
            for shared, unit, build, check in conflicts:
                timed(lambda: build(vl, 1), vl, 1, 1, unit, shared=shared)
                check()

    # an ALU and an FMA operation in consecutive cycles, with two to five sources
    # in bank 0, from each turn of bank 0 and in both orders
    alus = [
        (2, lambda: case.op(cluster.VADD_VV, vd=5, vs1=8, vs2=16)),
        (1, lambda: case.op(cluster.VADD_VV, vd=5, vs1=8, vs2=17)),
        (1, lambda: case.op(cluster.VADD_VX, vd=5, vs1=8, scalar=3)),
    ]
    fmas = [
        (2, lambda: case.op(cluster.VFMUL_VV, vd=6, vs1=24, vs2=0)),
        (3, lambda: case.op(cluster.VFMADD_VV, vd=6, vs1=24, vs2=0, vs3=16)),
        (1, lambda: case.op(cluster.VFMUL_VF, vd=6, vs1=0, scalar=fp32.ONE)),
    ]
    for turn in range(6):
        for (alu_reads, alu), (fma_reads, fma) in itertools.product(alus, fmas):
            for alu_first in (True, False):
                bank_zero_turn(case, turn)
                case.pair_bound(alu_reads + fma_reads, 32)
                if alu_first:
                    alu()
                    fma()
                else:
                    fma()
                    alu()
                case.idle()
        case.store(5)
        case.store(6)
    case.closing_check(vectors=list(range(32)), masks=list(range(8)))
    return case


def test_reset():
    """rst_n in mid-traffic at its minimum length and longer, with each handshake in its first cycle,
    and the registers that it leaves in place."""
    case = Case("reset", 1010)
    rng = case.rng
    case.stall(10, 20, 30, STORE_READY_RANDOM)
    case.init_registers()
    for _ in range(20):
        random_operation(case, allow_illegal=False)
    case.idle()

    triggers = [TRIGGER_OP, TRIGGER_LOAD, TRIGGER_STORE, TRIGGER_COMPLETION, TRIGGER_OP, TRIGGER_NONE,
                TRIGGER_LOAD, TRIGGER_OP]
    lengths = [32, 32, 32, 32, 33, 40, 32, 100]
    for trigger, length in zip(triggers, lengths):
        # traffic that the reset cuts: completions and beats seen before it are checked in order
        random_stalls(case)
        for _ in range(40):
            random_operation(case, allow_illegal=False)
        case.reset(length=length, trigger=trigger, required=trigger != TRIGGER_NONE,
                   delay=rng.randint(20, 150))
        # the first operation and load beats wait at the ports when the reset ends
        case.stall()
        case.init_registers(loaded=(0, 1, 2))
        case.release()
        random_stalls(case)
        for _ in range(12):
            random_operation(case, allow_illegal=False)
        case.closing_check()
        case.idle()

    # rst_n with nothing in flight: every vector and mask register keeps its contents,
    # and the first store waits at the port when the reset ends
    case.idle()
    case.reset(length=32, delay=rng.randint(5, 40), registers=case.register_contents())
    case.dump(vectors=list(range(32)), masks=list(range(8)))
    case.release()
    case.idle()

    # rst_n in mid-traffic that writes only v24 to v31 and a few masks: the other
    # registers keep the contents they had before that traffic
    kept = case.register_contents()
    case.touched_vectors = set()
    case.touched_masks = set()
    random_stalls(case)
    for _ in range(40):
        random_operation(case, allow_illegal=False, pool=list(range(24, 32)))
    written_vectors = set(case.touched_vectors)
    written_masks = set(case.touched_masks)
    case.reset(length=32, trigger=TRIGGER_OP, required=True, delay=rng.randint(20, 100), registers=kept)
    case.stall()
    kept_vectors = [r for r in range(32) if r not in written_vectors]
    for register in kept_vectors:
        case.store(register)
    for mask in range(8):
        if mask not in written_masks:
            case.store(rng.choice(kept_vectors), masked=1, vm=mask)
    case.release()
    case.idle()
    case.init_registers(loaded=(0, 1, 2))

    case.closing_check(vectors=list(range(32)), masks=list(range(8)))
    return case


def test_review():
    """Cases from the second review of the plan and the protocol models."""
    case = Case("review", 1212)
    rng = case.rng
    case.stall()
    case.init_registers()

    # (1) loads A, B, C; A's mask is all zero, and C must not be lost
    case.set_mask(1, 0, scratch=30)
    for early in (0, 40):
        case.load(10, case.random_vector(), masked=1, vm=1, early=early)
        case.load(11, case.random_vector(), early=early)
        case.load(12, case.random_vector(), early=early)
        case.store(10)
        case.store(11)
        case.store(12)
        case.idle()

    # (2) S1 with element 0 in lane 0 and elements 0 to 5 in lane 1, then a dense S2
    sparse = case.lane_mask([[0], range(6)] + [[] for _ in range(LANES - 2)])
    case.set_mask(2, sparse, scratch=30)
    for _ in range(3):
        case.store(13, masked=1, vm=2)
        case.store(14)
        case.idle()
    case.stall(0, 0, 40, STORE_READY_RANDOM)
    case.store(13, masked=1, vm=2)
    case.store(14)
    case.idle()
    case.stall()

    # (3) a compare writes m3 and a store under m3 chains on it; lane 0 holds only element 0
    values = [0x40000000] * VLMAX
    for index in range(VLMAX):
        if index % LANES != 0 and rng.random() < 0.5:
            values[index] = 0x00000000
    values[0] = 0x00000000
    case.load(15, values)
    case.idle()
    case.op(cluster.VMFLT_VF, vd=3, vs1=15, scalar=fp32.ONE)
    case.store(16, masked=1, vm=3)
    case.op(cluster.VMFLT_VF, vd=4, vs1=15, scalar=fp32.ONE, vl=1)
    case.store(17, masked=1, vm=4)
    case.idle()

    # (4) a rejected load takes no beats, the next legal load takes its own
    for early in (0, 40):
        case.op(cluster.VLE, vd=18, vl=VLMAX + 1)
        case.load(18, case.random_vector(), early=early)
        case.op(cluster.VLE, vd=19, vl=VLMAX, reserved=1)
        case.load(19, case.random_vector(), vl=13)
        case.store(18)
        case.store(19)
        case.idle()

    # (6) a load writes v0 and a chained store reads it while FMA and ALU contend for bank 0
    for order in range(2):
        if order == 0:
            case.load(0, case.random_vector())
            case.store(0)
            case.op(cluster.VFMADD_VV, vd=1, vs1=8, vs2=16, vs3=24)
            case.op(cluster.VADD_VV, vd=2, vs1=8, vs2=16)
        else:
            case.op(cluster.VFMADD_VV, vd=1, vs1=8, vs2=16, vs3=24)
            case.op(cluster.VADD_VV, vd=2, vs1=8, vs2=16)
            case.load(0, case.random_vector(), early=20)
            case.store(0)
        case.store(1)
        case.store(2)
        case.idle()

    model_counterexamples(case)
    case.closing_check(vectors=list(range(32)), masks=list(range(8)))
    return case


# ============================================================================
# Counterexamples of the protocol models
# ============================================================================

TWO  = 0x40000000
HALF = 0x3F000000
PAIR = 2 * LANES


def bank_zero_turn(case, requester):
    """Leaves bank 0's turn at the given requester in every lane. The requesters
    in turn are FMA vs1 to vs3, ALU vs1 and vs2 and the store, and a lone read of
    v16 by the one before the given requester moves the turn past it."""
    previous = (requester - 1) % 6
    if previous == 0:
        case.op(cluster.VFMUL_VF, vd=9, vs1=16, vl=LANES, scalar=fp32.ONE)
    elif previous == 1:
        case.op(cluster.VFMUL_VV, vd=9, vs1=1, vs2=16, vl=LANES)
    elif previous == 2:
        case.op(cluster.VFMADD_VV, vd=9, vs1=1, vs2=2, vs3=16, vl=LANES)
    elif previous == 3:
        case.op(cluster.VADD_VX, vd=9, vs1=16, vl=LANES, scalar=1)
    elif previous == 4:
        case.op(cluster.VADD_VV, vd=9, vs1=1, vs2=16, vl=LANES)
    else:
        case.store(16, vl=LANES)
    case.idle()


def model_counterexamples(case):
    """Each counterexample of the lane and top models, with the models' v0 and v2
    mapped to v0 and v8 of bank 0. A model register of two elements is two lane
    elements, so vl is 2 x LANES where the model has two elements in a lane."""
    rng = case.rng
    old = [TWO] * VLMAX
    fresh = [HALF if i < PAIR else random_float(rng) for i in range(VLMAX)]
    case.load(1, [fp32.ONE] * VLMAX)
    case.load(8, [fp32.ONE] * VLMAX)
    case.idle()

    # (7) done count at the write: the store, three FMA sources and two compare
    # sources chain on the load's element 0, and the load's element 1 writes the
    # same word a given number of cycles later. A gap of 6 puts that write in the
    # store's turn, after the other five reads.
    for gap in range(10):
        case.load(0, old, vl=PAIR)
        bank_zero_turn(case, 0)
        beats = case.load_deferred(0, fresh, vl=PAIR)
        case.store(0, vl=LANES)
        case.op(cluster.VFMADD_VV, vd=1, vs1=0, vs2=0, vs3=8, vl=LANES)
        case.op(cluster.VMFLT_VV, vd=1, vs1=0, vs2=8, vl=PAIR)
        case.send_beat(beats[0], 16)
        case.send_beat(beats[1], gap)
        case.store(1, vl=LANES)
        case.store(17, vl=PAIR, masked=1, vm=1)
        case.idle()

    # (8) blocked read idles the port: bank 0's turn is at the compare's vs2 when
    # the first FMA writes v8 element 1 into the word that it reads, and the
    # store arrives a cycle later in each round. In the first series the second
    # FMA waits at issue for the first (WAR on v1) and for a free slot. In the
    # second the load has finished and the second FMA writes v17, so its three
    # sources wait in the same rotation.
    for wait in range(10, 14):
        case.load(1, [fp32.ONE] * VLMAX, vl=PAIR)
        case.load(0, old, vl=PAIR)
        bank_zero_turn(case, 4)
        case.op(cluster.VFMADD_VV, vd=8, vs1=1, vs2=1, vs3=1, vl=PAIR)
        case.load(0, fresh, vl=PAIR)
        case.op(cluster.VMFLT_VV, vd=1, vs1=0, vs2=8, vl=PAIR)
        case.delay(wait)
        case.store(0, vl=LANES)
        case.op(cluster.VFMADD_VV, vd=1, vs1=0, vs2=0, vs3=8, vl=LANES)
        case.store(17, vl=PAIR, masked=1, vm=1)
        case.store(1, vl=LANES)
        case.idle()
    for wait in range(9, 14):
        case.load(1, [fp32.ONE] * VLMAX, vl=PAIR)
        case.load(0, fresh, vl=PAIR)
        bank_zero_turn(case, 4)
        case.op(cluster.VFMADD_VV, vd=8, vs1=1, vs2=1, vs3=1, vl=PAIR)
        case.op(cluster.VMFLT_VV, vd=1, vs1=0, vs2=8, vl=PAIR)
        case.op(cluster.VFMADD_VV, vd=17, vs1=0, vs2=0, vs3=8, vl=LANES)
        case.delay(wait)
        case.store(0, vl=LANES)
        case.store(17, vl=LANES)
        case.idle()

    # (9) blocked read loses its turn: the turn is at the compare's vs1, and a
    # gap of 0 or 1 puts the load's element 1 write in that turn
    case.load(8, [fp32.ONE] * VLMAX, vl=PAIR)
    for gap in range(8):
        case.load(0, old, vl=PAIR)
        bank_zero_turn(case, 3)
        beats = case.load_deferred(0, fresh, vl=PAIR)
        case.op(cluster.VMFLT_VV, vd=1, vs1=0, vs2=8, vl=PAIR)
        case.op(cluster.VFMADD_VV, vd=1, vs1=0, vs2=0, vs3=8, vl=PAIR)
        case.store(0, vl=LANES)
        case.send_beat(beats[0], 16)
        case.send_beat(beats[1], gap)
        case.store(17, vl=PAIR, masked=1, vm=1)
        case.store(1, vl=PAIR)
        case.idle()

    # (10) no tag clearing in the lane: lanes 1 to 5 hold no element of the load
    # and take one beat. The first store, held by lsu_st_ready, still checks its
    # tag on the load's slot when the second store is captured into it.
    case.stall(store_low=100, store_mode=STORE_READY_RANDOM)
    case.load(0, case.random_vector(), vl=1)
    case.store(0)
    case.op(cluster.VXOR_VV, vd=26, vs1=4, vs2=5)
    case.op(cluster.VXOR_VV, vd=27, vs1=4, vs2=6)
    case.store(0, vl=LANES)
    case.delay(150)
    case.stall()
    case.idle()

    # (11) half used uncovered: the compare reads word 0 between the load's two
    # elements, and the old v0 gives the opposite result
    for gap in (2, 5, 9):
        case.load(0, old, vl=PAIR)
        case.idle()
        beats = case.load_deferred(0, fresh, vl=PAIR)
        case.op(cluster.VMFLT_VV, vd=1, vs1=0, vs2=8, vl=PAIR)
        case.send_beat(beats[0], 12)
        case.send_beat(beats[1], gap)
        case.store(17, vl=PAIR, masked=1, vm=1)
        case.idle()

    # (12) compare count early: a masked store right behind the compare that
    # writes its mask, whose old bits are the complement of the new ones
    for pattern in (0, (1 << PAIR) - 1, 0x555, 0xAAA):
        values = [HALF if (pattern >> i) & 1 else TWO for i in range(PAIR)]
        case.set_mask(1, ~pattern & ((1 << VLMAX) - 1), scratch=30)
        case.load(0, values, vl=PAIR)
        case.idle()
        case.op(cluster.VMFLT_VV, vd=1, vs1=0, vs2=8, vl=PAIR)
        case.store(0, vl=LANES, masked=1, vm=1)
        case.idle()

    # (13) load target: lanes 1 to 5 hold no element and take one late beat
    for late in (20, 40):
        beats = case.load_deferred(18, case.random_vector(), vl=1)
        case.store(18, vl=PAIR)
        case.send_beat(beats[0], late)
        case.load(19, case.random_vector(), vl=PAIR)
        case.store(19, vl=PAIR)
        case.idle()

    # (14) no phase check: the store reuses a slot whose old operation had the
    # same counts, and a load of its register follows at once
    for _ in range(2):
        case.store(3)
        case.store(4)
        case.op(cluster.VMV_VX, vd=9, scalar=rng.getrandbits(32))
        case.op(cluster.VMV_VX, vd=10, scalar=rng.getrandbits(32))
        case.idle()
        case.stall(store_low=100, store_mode=STORE_READY_RANDOM)
        case.queue_beats(case.random_vector())
        case.store(20)
        case.load_op(20)
        case.delay(120)
        case.stall()
        case.idle()

    # (15) load done early: every element masked off, each beat late. With vl 3
    # lanes 3 to 5 hold no element, and with vl 9 they hold fewer than the beats.
    case.set_mask(2, 0, scratch=30)
    case.idle()
    for vl, late in itertools.product((3, 9), (20, 40)):
        beats = case.load_deferred(21, case.random_vector(), vl=vl, masked=1, vm=2)
        case.store(21, vl=vl)
        for beat in beats:
            case.send_beat(beat, late)
        case.load(22, case.random_vector())
        case.store(22)
        case.idle()

    # (16) lane takes count beats: two loads of vl 1 and a third load, with
    # every beat sent before the first load
    for _ in range(2):
        case.queue_beats(case.random_vector(), vl=1)
        case.queue_beats(case.random_vector(), vl=1)
        case.queue_beats(case.random_vector(), vl=PAIR)
        case.delay(40)
        case.load_op(23, vl=1)
        case.load_op(24, vl=1)
        case.load_op(25, vl=PAIR)
        case.store(23, vl=LANES)
        case.store(24, vl=LANES)
        case.store(25, vl=PAIR)
        case.idle()

    # (17) no end-mark hold: lane 1 ends the first store at beat 0 and lane 0
    # at beat 1, and an empty store follows. Lane 0's element waits for a late
    # beat of the load that it chains on, so lane 1's end mark of the empty store
    # reaches the window before the first store's last beat leaves.
    case.set_mask(3, 1 << 1 | 1 << LANES, scratch=30)
    case.idle()
    for empty, late in itertools.product((0, 1), (20, 40)):
        beats = case.load_deferred(17, case.random_vector(), vl=PAIR)
        case.store(17, vl=PAIR, masked=1, vm=3)
        if empty:
            case.store(18, vl=PAIR, masked=1, vm=2)
        else:
            case.store(18, vl=0)
        case.send_beat(beats[0], 8)
        case.send_beat(beats[1], late)
        case.idle()

    # (18) no tag clearing at the top: a compute and a store chain on a load of
    # vl 1, and a store reuses the load's slot while the first store is held
    case.stall(store_low=100, store_mode=STORE_READY_RANDOM)
    case.load(0, case.random_vector(), vl=1)
    case.op(cluster.VADD_VV, vd=1, vs1=0, vs2=2)
    case.store(0)
    case.op(cluster.VXOR_VV, vd=26, vs1=4, vs2=5)
    case.store(0, vl=LANES)
    case.delay(150)
    case.stall()
    case.idle()


# ============================================================================
# Main
# ============================================================================

TESTS = [
    test_workload,
    test_ops,
    test_chain,
    test_beats,
    test_illegal,
    test_stall,
    lambda: test_random(1),
    lambda: test_random(2),
    test_masked,
    test_reset,
    test_review,
]


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    total = 0
    for build in TESTS:
        path, count = build().write()
        size = os.path.getsize(path)
        total += size
        print("%-40s %6d records %8d bytes" % (os.path.relpath(path, ROOT), count, size))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
