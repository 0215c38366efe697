# ============================================================================
# test_cluster.py : self-test of the cluster reference model
# ============================================================================
"""Runs with ``python3 -m pytest -q model``, ``python3 -m unittest discover
-s model -t .`` or ``python3 model/test_cluster.py`` from the repository root."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import cluster, fp32  # noqa: E402
from model.cluster import Cluster, encode_op  # noqa: E402

NV = fp32.FLAG_NV
ILLEGAL = cluster.FLAG_ILLEGAL
STORE_LENGTHS = (0, 1, 7, 8, 9, 13, 255, 256)


def f(value):
    return fp32.bits_of(value)


def u32(value):
    return value & 0xFFFFFFFF


def random_cluster(lanes, seed):
    """A cluster with random vector and mask registers."""
    rng = random.Random(seed)
    model = Cluster(lanes)
    for register in range(cluster.REGISTERS):
        model.set_vreg(register, [rng.getrandbits(32) for _ in range(model.length)])
    for register in range(cluster.MASK_REGISTERS):
        model.set_mreg(register, rng.getrandbits(model.length))
    return model


def snapshot(model):
    return ([model.get_vreg(r) for r in range(32)], [model.get_mreg(m) for m in range(8)])


def unmasked_store_beats(values, vl, lanes):
    """Expected beats of an unmasked store, built beat by beat."""
    beats = []
    start = 0
    while start < vl:
        count = min(lanes, vl - start)
        data = sum(values[start + j] << (32 * j) for j in range(count))
        beats.append((data, (1 << count) - 1, start // lanes, False))
        start += lanes
    if not beats:
        return [(0, 0, 0, True)]
    beats[-1] = beats[-1][:3] + (True,)
    return beats


# ============================================================================
# Operation word
# ============================================================================


class OperationWord(unittest.TestCase):

    def test_field_positions(self):
        self.assertEqual(encode_op(0xA5), 0xA5)
        self.assertEqual(encode_op(0, vd=31), 31 << 8)
        self.assertEqual(encode_op(0, vs1=31), 31 << 13)
        self.assertEqual(encode_op(0, vs2=31), 31 << 18)
        self.assertEqual(encode_op(0, vs3=31), 31 << 23)
        self.assertEqual(encode_op(0, vm=7), 7 << 28)
        self.assertEqual(encode_op(0, masked=1), 1 << 31)
        self.assertEqual(encode_op(0, vl=511), 511 << 32)
        self.assertEqual(encode_op(0, reserved=1), 1 << 41)
        self.assertEqual(encode_op(0, reserved=(1 << 23) - 1), ((1 << 23) - 1) << 41)
        self.assertEqual(encode_op(0, scalar=0xFFFFFFFF), 0xFFFFFFFF << 64)

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            word = rng.getrandbits(96)
            operation = cluster.decode_op(word)
            self.assertEqual(encode_op(*operation), word)

    def test_ranges(self):
        self.assertRaises(ValueError, encode_op, 256)
        self.assertRaises(ValueError, encode_op, 0, vd=32)
        self.assertRaises(ValueError, encode_op, 0, vm=8)
        self.assertRaises(ValueError, encode_op, 0, vl=512)
        self.assertRaises(ValueError, encode_op, 0, scalar=1 << 32)
        self.assertRaises(ValueError, cluster.decode_op, 1 << 96)

    def test_opcode_names(self):
        self.assertEqual(len(cluster.OPCODES), 38)
        self.assertEqual(cluster.OPCODE_BY_NAME["vfmadd.vv"], cluster.VFMADD_VV)
        self.assertEqual(cluster.OPCODE_BY_NAME["vse"], 0x48)
        self.assertEqual(cluster.OPCODES[cluster.VLE].unit, cluster.UNIT_LOAD)

    def test_sources_and_destination(self):
        operation = cluster.decode_op(encode_op(cluster.VFMADD_VF, vd=4, vs1=1, vs2=2, vs3=3, vm=5, masked=1))
        self.assertEqual(operation.vector_sources(), [1, 3])
        self.assertEqual(operation.mask_sources(), [5])
        self.assertEqual(operation.destination(), ("v", 4))
        operation = cluster.decode_op(encode_op(cluster.VMAND_MM, vd=4, vs1=1, vs2=2))
        self.assertEqual(operation.vector_sources(), [])
        self.assertEqual(operation.mask_sources(), [1, 2])
        self.assertEqual(operation.destination(), ("m", 4))
        operation = cluster.decode_op(encode_op(cluster.VSE, vs3=9))
        self.assertEqual(operation.vector_sources(), [9])
        self.assertEqual(operation.destination(), None)


# ============================================================================
# Operations
# ============================================================================


class Operations(unittest.TestCase):

    def setUp(self):
        self.model = Cluster(8)
        self.a = [(i % 17) - 8 + 0.5 for i in range(256)]
        self.b = [((i * 7) % 13) - 6 + 0.25 for i in range(256)]
        self.c = [((i * 5) % 11) - 5 + 0.125 for i in range(256)]
        self.model.set_vreg(1, [f(x) for x in self.a])
        self.model.set_vreg(2, [f(x) for x in self.b])
        self.model.set_vreg(3, [f(x) for x in self.c])

    def run_fma(self, opcode, expected, scalar=0):
        self.model.execute(encode_op(opcode, vd=10, vs1=1, vs2=2, vs3=3, vl=256, scalar=scalar))
        self.assertEqual(self.model.get_vreg(10), [f(x) for x in expected], cluster.OPCODES[opcode].name)

    def test_fma_opcodes(self):
        a, b, c, s = self.a, self.b, self.c, 4.0
        triples = list(zip(a, b, c))
        self.run_fma(cluster.VFMADD_VV, [x * y + z for x, y, z in triples])
        self.run_fma(cluster.VFMSUB_VV, [x * y - z for x, y, z in triples])
        self.run_fma(cluster.VFNMADD_VV, [-(x * y) - z for x, y, z in triples])
        self.run_fma(cluster.VFNMSUB_VV, [-(x * y) + z for x, y, z in triples])
        self.run_fma(cluster.VFMADD_VF, [x * s + z for x, y, z in triples], f(s))
        self.run_fma(cluster.VFMUL_VV, [x * y for x, y, z in triples])
        self.run_fma(cluster.VFMUL_VF, [x * s for x, y, z in triples], f(s))
        self.run_fma(cluster.VFADD_VV, [x + y for x, y, z in triples])
        self.run_fma(cluster.VFSUB_VV, [x - y for x, y, z in triples])
        self.run_fma(cluster.VFADD_VF, [x + s for x, y, z in triples], f(s))

    def test_fma_zero_signs_and_flags(self):
        model = self.model
        model.set_vreg(4, [f(0.0), f(-0.0), f(1.0), fp32.MAX_NORMAL] + [f(1.0)] * 252)
        model.set_vreg(5, [f(3.0), f(3.0), f(-1.0), f(2.0)] + [f(1.0)] * 252)
        completion = model.execute(encode_op(cluster.VFMUL_VV, vd=6, vs1=4, vs2=5, vl=4))
        self.assertEqual(model.get_vreg(6)[:4], [0x00000000, 0x80000000, f(-1.0), fp32.POSITIVE_INF])
        self.assertEqual(completion.flags, fp32.FLAG_OF | fp32.FLAG_NX)
        completion = model.execute(encode_op(cluster.VFSUB_VV, vd=6, vs1=4, vs2=4, vl=3))
        self.assertEqual(model.get_vreg(6)[:3], [0x00000000, 0x00000000, 0x00000000])
        self.assertEqual(completion.flags, 0)
        completion = model.execute(encode_op(cluster.VFNMADD_VV, vd=6, vs1=4, vs2=5, vs3=4, vl=1))
        self.assertEqual(model.get_vreg(6)[0], 0x80000000)
        model.set_vreg(7, [0x7F800001, fp32.POSITIVE_INF])
        model.set_vreg(8, [f(1.0), f(0.0)])
        completion = model.execute(encode_op(cluster.VFMADD_VV, vd=6, vs1=7, vs2=8, vs3=7, vl=2))
        self.assertEqual(model.get_vreg(6)[:2], [fp32.CANONICAL_NAN, fp32.CANONICAL_NAN])
        self.assertEqual(completion.flags, NV)

    def test_fma_flags_only_from_active_elements(self):
        model = self.model
        model.set_vreg(4, [fp32.MAX_NORMAL] * 256)
        model.set_mreg(1, 0)
        completion = model.execute(encode_op(cluster.VFMUL_VF, vd=6, vs1=4, vl=256, masked=1, vm=1, scalar=f(2.0)))
        self.assertEqual(completion.flags, 0)
        completion = model.execute(encode_op(cluster.VFMUL_VF, vd=6, vs1=4, vl=0, scalar=f(2.0)))
        self.assertEqual(completion.flags, 0)
        model.set_mreg(1, 1 << 200)
        completion = model.execute(encode_op(cluster.VFMUL_VF, vd=6, vs1=4, vl=256, masked=1, vm=1, scalar=f(2.0)))
        self.assertEqual(completion.flags, fp32.FLAG_OF | fp32.FLAG_NX)
        self.assertEqual(model.get_vreg(6)[200], fp32.POSITIVE_INF)
        self.assertEqual(model.get_vreg(6)[199], 0)

    def test_integer_opcodes(self):
        rng = random.Random(4)
        model = self.model
        a = [rng.getrandbits(32) for _ in range(256)]
        b = [rng.getrandbits(32) for _ in range(256)]
        a[:4] = [0x80000000, 0x7FFFFFFF, 0xFFFFFFFF, 0]
        b[:4] = [0xFFFFFFE1, 0x00000001, 0x0000003F, 0x80000000]
        x = 0xDEADBEEF
        model.set_vreg(1, a)
        model.set_vreg(2, b)

        def signed(value):
            return value - (1 << 32) if value >> 31 else value

        expectations = {
            cluster.VADD_VV: lambda p, q: u32(p + q),
            cluster.VSUB_VV: lambda p, q: u32(p - q),
            cluster.VAND_VV: lambda p, q: p & q,
            cluster.VOR_VV:  lambda p, q: p | q,
            cluster.VXOR_VV: lambda p, q: p ^ q,
            cluster.VSLL_VV: lambda p, q: u32(p * 2 ** (q % 32)),
            cluster.VSRL_VV: lambda p, q: p // 2 ** (q % 32),
            cluster.VSRA_VV: lambda p, q: u32(signed(p) // 2 ** (q % 32)),
            cluster.VMIN_VV: lambda p, q: u32(min(signed(p), signed(q))),
            cluster.VMAX_VV: lambda p, q: u32(max(signed(p), signed(q))),
            cluster.VADD_VX: lambda p, q: u32(p + x),
            cluster.VMV_VX:  lambda p, q: x,
            cluster.VMV_VV:  lambda p, q: p,
        }
        for opcode, expectation in expectations.items():
            completion = model.execute(encode_op(opcode, vd=12, vs1=1, vs2=2, vl=256, scalar=x))
            self.assertEqual(model.get_vreg(12), [expectation(p, q) for p, q in zip(a, b)], cluster.OPCODES[opcode].name)
            self.assertEqual(completion.flags, 0)
        self.assertEqual(expectations[cluster.VSRA_VV](0x80000000, 0xFFFFFFE1), 0xC0000000)

    def test_compare_opcodes(self):
        model = self.model
        a = [5, 0xFFFFFFFF, 3, f(1.0), f(-0.0), 0x7FC00000, f(2.0), f(-3.0)]
        b = [5, 1, 0xFFFFFFFE, f(2.0), f(0.0), f(1.0), f(2.0), f(-4.0)]
        model.set_vreg(1, a)
        model.set_vreg(2, b)
        cases = {
            cluster.VMSEQ_VV:  (0b01000001, 0),
            cluster.VMSNE_VV:  (0b10111110, 0),
            cluster.VMSLT_VV:  (0b10011010, 0),
            cluster.VMSLTU_VV: (0b10001100, 0),
            cluster.VMFEQ_VV:  (0b01010001, 0),
            cluster.VMFLT_VV:  (0b00001000, NV),
            cluster.VMFLE_VV:  (0b01011001, NV),
        }
        for opcode, (bits, flags) in cases.items():
            model.set_mreg(3, 0xFF00)
            completion = model.execute(encode_op(opcode, vd=3, vs1=1, vs2=2, vl=8))
            self.assertEqual(model.get_mreg(3), 0xFF00 | bits, cluster.OPCODES[opcode].name)
            self.assertEqual(completion.flags, flags, cluster.OPCODES[opcode].name)

        model.set_mreg(3, 0)
        completion = model.execute(encode_op(cluster.VMFLT_VF, vd=3, vs1=1, vl=8, scalar=f(2.0)))
        self.assertEqual(model.get_mreg(3), 0b10011101)
        self.assertEqual(completion.flags, NV)
        completion = model.execute(encode_op(cluster.VMFLT_VF, vd=3, vs1=1, vl=1, scalar=f(2.0)))
        self.assertEqual(completion.flags, 0)
        completion = model.execute(encode_op(cluster.VMFLT_VF, vd=3, vs1=1, vl=2, scalar=f(2.0)))
        self.assertEqual(completion.flags, NV)

        model.set_vreg(1, [0x7F800001])
        model.set_vreg(2, [0x7FC00000])
        completion = model.execute(encode_op(cluster.VMFEQ_VV, vd=3, vs1=2, vs2=2, vl=1))
        self.assertEqual(completion.flags, 0)
        completion = model.execute(encode_op(cluster.VMFEQ_VV, vd=3, vs1=1, vs2=2, vl=1))
        self.assertEqual(completion.flags, NV)
        completion = model.execute(encode_op(cluster.VMSEQ_VV, vd=3, vs1=1, vs2=1, vl=1))
        self.assertEqual((completion.flags, model.get_mreg(3) & 1), (0, 1))

    def test_mask_opcodes(self):
        model = self.model
        rng = random.Random(5)
        first, second, old = rng.getrandbits(256), rng.getrandbits(256), rng.getrandbits(256)
        model.set_mreg(1, first)
        model.set_mreg(2, second)
        full = (1 << 256) - 1
        cases = {
            cluster.VMAND_MM:  first & second,
            cluster.VMOR_MM:   first | second,
            cluster.VMXOR_MM:  first ^ second,
            cluster.VMANDN_MM: first & ~second & full,
            cluster.VMNOT_M:   ~first & full,
        }
        for opcode, expected in cases.items():
            model.set_mreg(5, old)
            completion = model.execute(encode_op(opcode, vd=5, vs1=1, vs2=2, vl=256))
            self.assertEqual(model.get_mreg(5), expected, cluster.OPCODES[opcode].name)
            self.assertEqual(completion.flags, 0)
            model.set_mreg(5, old)
            model.execute(encode_op(opcode, vd=5, vs1=1, vs2=2, vl=100))
            low = (1 << 100) - 1
            self.assertEqual(model.get_mreg(5), (expected & low) | (old & ~low & full))

    def test_masked_inactive_elements_keep_values(self):
        model = random_cluster(8, 6)
        old = model.get_vreg(9)
        mask = model.get_mreg(2)
        model.execute(encode_op(cluster.VADD_VX, vd=9, vs1=4, vl=200, masked=1, vm=2, scalar=1))
        source = model.get_vreg(4)
        for index, value in enumerate(model.get_vreg(9)):
            active = index < 200 and (mask >> index) & 1
            self.assertEqual(value, u32(source[index] + 1) if active else old[index], index)

    def test_same_register_source_and_destination(self):
        model = Cluster(8)
        model.set_vreg(3, list(range(256)))
        model.execute(encode_op(cluster.VADD_VV, vd=3, vs1=3, vs2=3, vl=256))
        self.assertEqual(model.get_vreg(3), [2 * i for i in range(256)])
        model.set_mreg(4, 0xF0F0)
        model.execute(encode_op(cluster.VMNOT_M, vd=4, vs1=4, vl=16, masked=1, vm=4))
        self.assertEqual(model.get_mreg(4), 0x0000)

    def test_mask_written_by_older_operation(self):
        model = Cluster(8)
        model.set_vreg(1, list(range(256)))
        model.set_vreg(2, [100] * 256)
        model.execute(encode_op(cluster.VMSLT_VV, vd=1, vs1=1, vs2=2, vl=256))
        model.execute(encode_op(cluster.VMV_VX, vd=5, vl=256, masked=1, vm=1, scalar=7))
        self.assertEqual(model.get_vreg(5), [7] * 100 + [0] * 156)


# ============================================================================
# Loads
# ============================================================================


class Loads(unittest.TestCase):

    def test_present_bits_and_mask(self):
        for lanes in cluster.LANE_OPTIONS:
            with self.subTest(lanes=lanes):
                rng = random.Random(lanes)
                model = random_cluster(lanes, 7)
                vl = 32 * lanes - 3
                mask = model.get_mreg(6)
                beats = [(rng.getrandbits(256), rng.getrandbits(8)) for _ in range(cluster.beat_count(vl, lanes))]
                old = model.get_vreg(20)
                completion = model.execute(encode_op(cluster.VLE, vd=20, vl=vl, masked=1, vm=6), beats)
                self.assertEqual(completion, cluster.Completion(0, [], len(beats)))
                self.assertEqual(model.queued_load_beats, 0)
                result = model.get_vreg(20)
                for index in range(model.length):
                    beat, position = divmod(index, lanes)
                    written = index < vl and (mask >> index) & 1 and beat < len(beats) and (beats[beat][1] >> position) & 1
                    expected = (beats[beat][0] >> (32 * position)) & 0xFFFFFFFF if written else old[index]
                    self.assertEqual(result[index], expected, index)

    def test_beat_positions_beyond_lanes_and_vl(self):
        for lanes in cluster.LANE_OPTIONS:
            with self.subTest(lanes=lanes):
                model = Cluster(lanes)
                data = sum((0x100 + j) << (32 * j) for j in range(8))
                model.execute(encode_op(cluster.VLE, vd=1, vl=lanes + 2), [(data, 0xFF), (data, 0xFF)])
                expected = [0x100 + j for j in range(lanes)] + [0x100, 0x101] + [0] * (model.length - lanes - 2)
                self.assertEqual(model.get_vreg(1), expected)

    def test_beat_counts_and_order(self):
        for lanes in cluster.LANE_OPTIONS:
            with self.subTest(lanes=lanes):
                model = Cluster(lanes)
                lengths = [1, 0, 13, 32 * lanes, lanes, lanes + 1]
                total = sum(cluster.beat_count(vl, lanes) for vl in lengths)
                for beat in range(total):
                    model.push_load_beat(sum((beat << 16 | j) << (32 * j) for j in range(8)), 0xFF)
                taken = 0
                for register, vl in enumerate(lengths):
                    completion = model.execute(encode_op(cluster.VLE, vd=register, vl=vl))
                    count = -(-vl // lanes)
                    self.assertEqual(completion.load_beats_taken, count)
                    values = model.get_vreg(register)[:vl]
                    self.assertEqual(values, [(taken + i // lanes) << 16 | (i % lanes) for i in range(vl)])
                    taken += count
                self.assertEqual(model.queued_load_beats, 0)

    def test_zero_mask_load_still_takes_beats(self):
        model = Cluster(8)
        model.set_mreg(0, 0)
        completion = model.execute(encode_op(cluster.VLE, vd=1, vl=20, masked=1, vm=0), [(1, 0xFF)] * 4)
        self.assertEqual(completion.load_beats_taken, 3)
        self.assertEqual(model.queued_load_beats, 1)
        self.assertEqual(model.get_vreg(1), [0] * 256)

    def test_rejected_load_takes_no_beats(self):
        model = Cluster(8)
        completion = model.execute(encode_op(cluster.VLE, vd=1, vl=257), [(5, 0xFF)])
        self.assertEqual(completion, cluster.Completion(ILLEGAL, [], 0))
        self.assertEqual(model.queued_load_beats, 1)
        model.execute(encode_op(cluster.VLE, vd=1, vl=1))
        self.assertEqual(model.get_vreg(1)[0], 5)

    def test_missing_beats(self):
        model = Cluster(8)
        self.assertRaises(cluster.LoadBeatsMissing, model.execute, encode_op(cluster.VLE, vd=1, vl=9), [(1, 0xFF)])
        self.assertEqual(model.queued_load_beats, 1)
        self.assertEqual(model.read_register(cluster.REGISTER_OP_COUNT), (0, 0))


# ============================================================================
# Stores
# ============================================================================


class Stores(unittest.TestCase):

    def test_unmasked_lengths(self):
        for lanes in cluster.LANE_OPTIONS:
            for vl in STORE_LENGTHS:
                with self.subTest(lanes=lanes, vl=vl):
                    model = random_cluster(lanes, vl)
                    completion = model.execute(encode_op(cluster.VSE, vs3=17, vl=vl))
                    if vl > 32 * lanes:
                        self.assertEqual(completion, cluster.Completion(ILLEGAL, [], 0))
                        continue
                    expected = unmasked_store_beats(model.get_vreg(17), vl, lanes)
                    self.assertEqual([tuple(beat) for beat in completion.store_beats], expected)
                    self.assertEqual(completion.flags, 0)

    def test_hand_beats(self):
        model = Cluster(8)
        model.set_vreg(2, list(range(1, 257)))
        beats = model.execute(encode_op(cluster.VSE, vs3=2, vl=13)).store_beats
        low = sum((i + 1) << (32 * i) for i in range(8))
        high = sum((i + 9) << (32 * i) for i in range(5))
        self.assertEqual(beats, [(low, 0xFF, 0, False), (high, 0x1F, 1, True)])

        model = Cluster(6)
        model.set_vreg(2, list(range(1, 193)))
        beats = model.execute(encode_op(cluster.VSE, vs3=2, vl=13)).store_beats
        self.assertEqual([(beat.mask, beat.index, beat.last) for beat in beats],
                         [(0x3F, 0, False), (0x3F, 1, False), (0x01, 2, True)])
        self.assertEqual(beats[2].data, 13)

    def test_zero_mask(self):
        for lanes in cluster.LANE_OPTIONS:
            with self.subTest(lanes=lanes):
                model = random_cluster(lanes, 8)
                model.set_mreg(3, 0)
                completion = model.execute(encode_op(cluster.VSE, vs3=1, vl=32 * lanes, masked=1, vm=3))
                self.assertEqual(completion.store_beats, [(0, 0, 0, True)])
                completion = model.execute(encode_op(cluster.VSE, vs3=1, vl=0, masked=1, vm=4))
                self.assertEqual(completion.store_beats, [(0, 0, 0, True)])

    def test_sparse_mask(self):
        for lanes in cluster.LANE_OPTIONS:
            with self.subTest(lanes=lanes):
                model = random_cluster(lanes, 9)
                last = 31 * lanes + lanes - 2
                model.set_mreg(2, 1 << 3 | 1 << (3 * lanes + 1) | 1 << (3 * lanes + 2) | 1 << last | 1 << (32 * lanes - 1))
                values = model.get_vreg(5)
                beats = model.execute(encode_op(cluster.VSE, vs3=5, vl=32 * lanes - 1, masked=1, vm=2)).store_beats
                expected = [
                    (values[3] << 96, 1 << 3, 0, False),
                    (values[3 * lanes + 1] << 32 | values[3 * lanes + 2] << 64, 0b110, 3, False),
                    (values[last] << (32 * (lanes - 2)), 1 << (lanes - 2), 31, True),
                ]
                self.assertEqual(beats, expected)

    def test_random_masks(self):
        for lanes in cluster.LANE_OPTIONS:
            rng = random.Random(10 + lanes)
            for trial in range(30):
                with self.subTest(lanes=lanes, trial=trial):
                    model = random_cluster(lanes, 100 * lanes + trial)
                    vl = rng.randint(0, 32 * lanes)
                    mask = rng.getrandbits(model.length) & rng.getrandbits(model.length) & rng.getrandbits(model.length)
                    model.set_mreg(1, mask)
                    values = model.get_vreg(8)
                    beats = model.execute(encode_op(cluster.VSE, vs3=8, vl=vl, masked=1, vm=1)).store_beats
                    active = [i for i in range(vl) if (mask >> i) & 1]
                    if not active:
                        self.assertEqual(beats, [(0, 0, 0, True)])
                        continue
                    indices = sorted({i // lanes for i in active})
                    self.assertEqual([beat.index for beat in beats], indices)
                    self.assertEqual([beat.last for beat in beats], [False] * (len(indices) - 1) + [True])
                    for beat in beats:
                        for position in range(8):
                            element = beat.index * lanes + position
                            expected_bit = position < lanes and element in active
                            self.assertEqual((beat.mask >> position) & 1, int(expected_bit))
                            if expected_bit:
                                self.assertEqual((beat.data >> (32 * position)) & 0xFFFFFFFF, values[element])

    def test_beat_comparison_ignores_clear_positions(self):
        self.assertTrue(cluster.store_beat_matches((0x5, 0x1, 0, True), (0xFFFF00000005, 0x1, 0, True)))
        self.assertFalse(cluster.store_beat_matches((0x5, 0x1, 0, True), (0x6, 0x1, 0, True)))
        self.assertFalse(cluster.store_beat_matches((0x5, 0x1, 0, True), (0x5, 0x1, 0, False)))


# ============================================================================
# Illegal operations
# ============================================================================


class IllegalOperations(unittest.TestCase):

    def expect_illegal(self, model, word):
        before = snapshot(model)
        count = model.read_register(cluster.REGISTER_ELEMENT_COUNT)
        completion = model.execute(word)
        self.assertEqual(completion, cluster.Completion(ILLEGAL, [], 0), hex(word))
        self.assertEqual(snapshot(model), before, hex(word))
        self.assertEqual(model.read_register(cluster.REGISTER_ELEMENT_COUNT), count)

    def test_vector_length(self):
        for lanes in cluster.LANE_OPTIONS:
            with self.subTest(lanes=lanes):
                model = random_cluster(lanes, 11)
                for vl in (32 * lanes + 1, 511):
                    self.expect_illegal(model, encode_op(cluster.VADD_VV, vd=1, vs1=2, vs2=3, vl=vl))
                    self.expect_illegal(model, encode_op(cluster.VSE, vs3=3, vl=vl))
                completion = model.execute(encode_op(cluster.VADD_VV, vd=1, vs1=2, vs2=3, vl=32 * lanes))
                self.assertEqual(completion.flags, 0)

    def test_reserved_opcodes(self):
        model = random_cluster(8, 12)
        reserved = [code for code in range(256) if code not in cluster.OPCODES]
        self.assertEqual(len(reserved), 256 - 38)
        for code in reserved:
            self.expect_illegal(model, encode_op(code, vd=1, vs1=2, vs2=3, vs3=4, vl=256))

    def test_reserved_bits(self):
        model = random_cluster(8, 13)
        for bit in range(23):
            self.expect_illegal(model, encode_op(cluster.VMV_VX, vd=1, vl=16, reserved=1 << bit))

    def test_mask_register_fields(self):
        model = random_cluster(8, 14)
        self.expect_illegal(model, encode_op(cluster.VMSEQ_VV, vd=8, vs1=1, vs2=2, vl=8))
        self.expect_illegal(model, encode_op(cluster.VMFLT_VF, vd=17, vs1=1, vl=8))
        self.expect_illegal(model, encode_op(cluster.VMAND_MM, vd=9, vs1=1, vs2=2, vl=8))
        self.expect_illegal(model, encode_op(cluster.VMAND_MM, vd=1, vs1=9, vs2=2, vl=8))
        self.expect_illegal(model, encode_op(cluster.VMOR_MM, vd=1, vs1=1, vs2=24, vl=8))
        self.expect_illegal(model, encode_op(cluster.VMNOT_M, vd=1, vs1=16, vl=8))

        legal = [
            encode_op(cluster.VMNOT_M, vd=1, vs1=2, vs2=31, vl=8),
            encode_op(cluster.VMSEQ_VV, vd=1, vs1=31, vs2=30, vl=8),
            encode_op(cluster.VADD_VV, vd=31, vs1=31, vs2=31, vl=8),
            encode_op(cluster.VMV_VX, vd=1, vs1=31, vs2=31, vs3=31, vl=8, scalar=0xFFFFFFFF),
        ]
        for word in legal:
            self.assertEqual(model.execute(word).flags, 0, hex(word))

    def test_illegal_between_dense_operations(self):
        model = Cluster(8)
        model.execute(encode_op(cluster.VMV_VX, vd=1, vl=256, scalar=1))
        model.execute(encode_op(0x41, vd=1, vl=256))
        model.execute(encode_op(cluster.VADD_VV, vd=2, vs1=1, vs2=1, vl=256))
        self.assertEqual(model.get_vreg(2), [2] * 256)


# ============================================================================
# Counters and ring registers
# ============================================================================


class Registers(unittest.TestCase):

    def test_counters(self):
        model = Cluster(7)
        model.set_vreg(1, [fp32.MAX_NORMAL] * 224)
        model.execute(encode_op(cluster.VMV_VX, vd=2, vl=100, scalar=5))
        model.execute(encode_op(cluster.VFMUL_VF, vd=3, vs1=1, vl=3, scalar=f(2.0)))
        model.execute(encode_op(cluster.VMV_VX, vd=2, vl=225))
        model.execute(encode_op(cluster.VSE, vs3=2, vl=0))
        self.assertEqual(model.read_register(cluster.REGISTER_OP_COUNT), (0, 4))
        self.assertEqual(model.read_register(cluster.REGISTER_ELEMENT_COUNT), (0, 103))
        self.assertEqual(model.read_register(cluster.REGISTER_FLAGS), (0, ILLEGAL | fp32.FLAG_OF | fp32.FLAG_NX))

        self.assertEqual(model.write_register(cluster.REGISTER_FLAGS, ILLEGAL | 0xFFFFFF00), 0)
        self.assertEqual(model.read_register(cluster.REGISTER_FLAGS), (0, fp32.FLAG_OF | fp32.FLAG_NX))
        model.write_register(cluster.REGISTER_OP_COUNT, 0xFFFFFFFF)
        model.write_register(cluster.REGISTER_ELEMENT_COUNT, 0xFFFFFF80)
        model.execute(encode_op(cluster.VMV_VX, vd=2, vl=224))
        self.assertEqual(model.read_register(cluster.REGISTER_OP_COUNT), (0, 0))
        self.assertEqual(model.read_register(cluster.REGISTER_ELEMENT_COUNT), (0, 0x60))

    def test_other_registers(self):
        for lanes in cluster.LANE_OPTIONS:
            model = Cluster(lanes)
            self.assertEqual(model.read_register(cluster.REGISTER_ID), (0, 0x41560100 + lanes))
            self.assertEqual(model.write_register(cluster.REGISTER_ID, 0), 0)
            self.assertEqual(model.read_register(cluster.REGISTER_ID), (0, 0x41560100 + lanes))
        self.assertEqual(model.read_register(cluster.REGISTER_STATUS), (0, 0))
        self.assertEqual(model.write_register(cluster.REGISTER_SCRATCH, 0x12345678), 0)
        self.assertEqual(model.read_register(cluster.REGISTER_SCRATCH), (0, 0x12345678))
        self.assertEqual(model.read_register(0x06), (cluster.STATUS_NO_REGISTER, 0))
        self.assertEqual(model.write_register(0xFF, 1), cluster.STATUS_NO_REGISTER)
        model.reset()
        self.assertEqual(model.read_register(cluster.REGISTER_SCRATCH), (0, 0x12345678))
        model.ring_reset()
        self.assertEqual(model.read_register(cluster.REGISTER_SCRATCH), (0, 0))

    def test_reset(self):
        model = Cluster(8)
        model.execute(encode_op(cluster.VMV_VX, vd=4, vl=10, scalar=9), [(0, 0xFF)])
        model.execute(0xFF)
        model.reset()
        self.assertEqual(model.queued_load_beats, 0)
        for address in (cluster.REGISTER_FLAGS, cluster.REGISTER_OP_COUNT, cluster.REGISTER_ELEMENT_COUNT):
            self.assertEqual(model.read_register(address), (0, 0))
        self.assertEqual(model.get_vreg(4)[:10], [9] * 10)


# ============================================================================
# Lane views
# ============================================================================


class LaneViews(unittest.TestCase):

    def test_counts(self):
        for lanes in cluster.LANE_OPTIONS:
            for vl in range(32 * lanes + 1):
                counts = [cluster.lane_element_count(vl, lane, lanes) for lane in range(lanes)]
                self.assertEqual(sum(counts), vl)
                self.assertEqual(max(counts), cluster.beat_count(vl, lanes))
                self.assertLessEqual(max(counts), 32)
        self.assertEqual([cluster.lane_element_count(13, lane, 8) for lane in range(8)], [2] * 5 + [1] * 3)

    def test_slices(self):
        for lanes in cluster.LANE_OPTIONS:
            model = Cluster(lanes)
            model.set_vreg(7, list(range(model.length)))
            model.set_mreg(2, 1 << (5 * lanes + 1) | 1 << 1 | 1 << 0)
            self.assertEqual(model.get_lane_vreg(7, 1), [e * lanes + 1 for e in range(32)])
            self.assertEqual(model.get_lane_mreg(2, 1), 0b100001)
            self.assertEqual(model.get_lane_mreg(2, 0), 0b1)

    def test_lane_count_parameter(self):
        self.assertRaises(ValueError, Cluster, 5)
        self.assertRaises(ValueError, Cluster, 9)


if __name__ == "__main__":
    unittest.main()
