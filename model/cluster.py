# ============================================================================
# cluster.py : operation-level model of the Agogo-VPU cluster
# ============================================================================
"""Operation-level reference model of the lane cluster.

The model processes every element of every operation in acceptance order.
It has no timing: ``Cluster.execute`` takes one operation word, applies it to
the register state and returns its completion, with the store beats that the
operation sends. Load beats are queued with ``push_load_beat`` (or the
``load_beats`` argument of ``execute``) and taken by loads in order.

Element ``i`` of a vector sits in lane ``i % lanes`` at lane element index
``i // lanes``. Vector registers are lists of ``32 * lanes`` unsigned 32-bit
values. Mask registers are integers with bit ``i`` for element ``i``.

Typical use::

    from model import cluster, fp32
    c = cluster.Cluster(lanes=8)
    c.set_vreg(1, [fp32.bits_of(1.5)] * 256)
    word = cluster.encode_op(cluster.VFMUL_VF, vd=2, vs1=1, vl=256, scalar=fp32.ONE)
    completion = c.execute(word)
"""

from collections import deque, namedtuple

from . import fp32

# ============================================================================
# Sizes and flags
# ============================================================================

LANE_OPTIONS      = (6, 7, 8)
REGISTERS         = 32
MASK_REGISTERS    = 8
ELEMENTS_PER_LANE = 32
BEAT_POSITIONS    = 8

FLAG_NX      = fp32.FLAG_NX
FLAG_UF      = fp32.FLAG_UF
FLAG_OF      = fp32.FLAG_OF
FLAG_DZ      = fp32.FLAG_DZ
FLAG_NV      = fp32.FLAG_NV
FLAG_ILLEGAL = 0x20

WORD_MASK = 0xFFFFFFFF

# ============================================================================
# Opcodes
# ============================================================================

VFMADD_VV  = 0x10
VFMSUB_VV  = 0x11
VFNMADD_VV = 0x12
VFNMSUB_VV = 0x13
VFMADD_VF  = 0x14
VFMUL_VV   = 0x15
VFMUL_VF   = 0x16
VFADD_VV   = 0x17
VFSUB_VV   = 0x18
VFADD_VF   = 0x19

VADD_VV    = 0x20
VSUB_VV    = 0x21
VAND_VV    = 0x22
VOR_VV     = 0x23
VXOR_VV    = 0x24
VSLL_VV    = 0x25
VSRL_VV    = 0x26
VSRA_VV    = 0x27
VMIN_VV    = 0x28
VMAX_VV    = 0x29
VADD_VX    = 0x2A
VMV_VX     = 0x2B
VMV_VV     = 0x2C

VMSEQ_VV   = 0x30
VMSNE_VV   = 0x31
VMSLT_VV   = 0x32
VMSLTU_VV  = 0x33
VMFEQ_VV   = 0x34
VMFLT_VV   = 0x35
VMFLE_VV   = 0x36
VMFLT_VF   = 0x37

VMAND_MM   = 0x38
VMOR_MM    = 0x39
VMXOR_MM   = 0x3A
VMANDN_MM  = 0x3B
VMNOT_M    = 0x3C

VLE        = 0x40
VSE        = 0x48

UNIT_FMA   = 0
UNIT_ALU   = 1
UNIT_LOAD  = 2
UNIT_STORE = 3

# ----------------------------------------------------------------------------
# opcode table
# ----------------------------------------------------------------------------

OpcodeInfo = namedtuple("OpcodeInfo", "code name unit kind vector_reads mask_reads")
"""Static facts of an opcode.

kind is one of fma, integer, compare, mask, load, store. vector_reads and
mask_reads name the operation word fields that are read (mask_reads does
not include ``vm``, which a masked operation reads as well).
"""

OPCODES = {}


def define(code, name, unit, kind, vector_reads=(), mask_reads=()):
    OPCODES[code] = OpcodeInfo(code, name, unit, kind, tuple(vector_reads), tuple(mask_reads))


define(VFMADD_VV,  "vfmadd.vv",  UNIT_FMA,   "fma",     ("vs1", "vs2", "vs3"))
define(VFMSUB_VV,  "vfmsub.vv",  UNIT_FMA,   "fma",     ("vs1", "vs2", "vs3"))
define(VFNMADD_VV, "vfnmadd.vv", UNIT_FMA,   "fma",     ("vs1", "vs2", "vs3"))
define(VFNMSUB_VV, "vfnmsub.vv", UNIT_FMA,   "fma",     ("vs1", "vs2", "vs3"))
define(VFMADD_VF,  "vfmadd.vf",  UNIT_FMA,   "fma",     ("vs1", "vs3"))
define(VFMUL_VV,   "vfmul.vv",   UNIT_FMA,   "fma",     ("vs1", "vs2"))
define(VFMUL_VF,   "vfmul.vf",   UNIT_FMA,   "fma",     ("vs1",))
define(VFADD_VV,   "vfadd.vv",   UNIT_FMA,   "fma",     ("vs1", "vs2"))
define(VFSUB_VV,   "vfsub.vv",   UNIT_FMA,   "fma",     ("vs1", "vs2"))
define(VFADD_VF,   "vfadd.vf",   UNIT_FMA,   "fma",     ("vs1",))

define(VADD_VV,    "vadd.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VSUB_VV,    "vsub.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VAND_VV,    "vand.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VOR_VV,     "vor.vv",     UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VXOR_VV,    "vxor.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VSLL_VV,    "vsll.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VSRL_VV,    "vsrl.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VSRA_VV,    "vsra.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VMIN_VV,    "vmin.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VMAX_VV,    "vmax.vv",    UNIT_ALU,   "integer", ("vs1", "vs2"))
define(VADD_VX,    "vadd.vx",    UNIT_ALU,   "integer", ("vs1",))
define(VMV_VX,     "vmv.vx",     UNIT_ALU,   "integer", ())
define(VMV_VV,     "vmv.vv",     UNIT_ALU,   "integer", ("vs1",))

define(VMSEQ_VV,   "vmseq.vv",   UNIT_ALU,   "compare", ("vs1", "vs2"))
define(VMSNE_VV,   "vmsne.vv",   UNIT_ALU,   "compare", ("vs1", "vs2"))
define(VMSLT_VV,   "vmslt.vv",   UNIT_ALU,   "compare", ("vs1", "vs2"))
define(VMSLTU_VV,  "vmsltu.vv",  UNIT_ALU,   "compare", ("vs1", "vs2"))
define(VMFEQ_VV,   "vmfeq.vv",   UNIT_ALU,   "compare", ("vs1", "vs2"))
define(VMFLT_VV,   "vmflt.vv",   UNIT_ALU,   "compare", ("vs1", "vs2"))
define(VMFLE_VV,   "vmfle.vv",   UNIT_ALU,   "compare", ("vs1", "vs2"))
define(VMFLT_VF,   "vmflt.vf",   UNIT_ALU,   "compare", ("vs1",))

define(VMAND_MM,   "vmand.mm",   UNIT_ALU,   "mask",    (), ("vs1", "vs2"))
define(VMOR_MM,    "vmor.mm",    UNIT_ALU,   "mask",    (), ("vs1", "vs2"))
define(VMXOR_MM,   "vmxor.mm",   UNIT_ALU,   "mask",    (), ("vs1", "vs2"))
define(VMANDN_MM,  "vmandn.mm",  UNIT_ALU,   "mask",    (), ("vs1", "vs2"))
define(VMNOT_M,    "vmnot.m",    UNIT_ALU,   "mask",    (), ("vs1",))

define(VLE,        "vle",        UNIT_LOAD,  "load",    ())
define(VSE,        "vse",        UNIT_STORE, "store",   ("vs3",))

OPCODE_BY_NAME = {info.name: code for code, info in OPCODES.items()}

# ============================================================================
# Operation word
# ============================================================================

FIELDS = (
    ("opcode",   0,  8),
    ("vd",       8,  5),
    ("vs1",      13, 5),
    ("vs2",      18, 5),
    ("vs3",      23, 5),
    ("vm",       28, 3),
    ("masked",   31, 1),
    ("vl",       32, 9),
    ("reserved", 41, 23),
    ("scalar",   64, 32),
)


class Operation(namedtuple("Operation", [name for name, _, _ in FIELDS])):
    """Fields of a decoded 96-bit operation word (see decode_op)."""

    @property
    def info(self):
        """OpcodeInfo, or None for a reserved opcode."""
        return OPCODES.get(self.opcode)

    def vector_sources(self):
        """Vector registers read, in the order vs1, vs2, vs3."""
        info = self.info
        return [getattr(self, field) for field in info.vector_reads] if info else []

    def mask_sources(self):
        """Mask registers read, including m[vm] of a masked operation."""
        info = self.info
        if info is None:
            return []
        sources = [getattr(self, field) & 7 for field in info.mask_reads]
        if self.masked:
            sources.append(self.vm)
        return sources

    def destination(self):
        """('v', register), ('m', register) or None (store, reserved opcode)."""
        info = self.info
        if info is None or info.kind == "store":
            return None
        if info.kind in ("compare", "mask"):
            return ("m", self.vd & 7)
        return ("v", self.vd)


def encode_op(opcode, vd=0, vs1=0, vs2=0, vs3=0, vm=0, masked=0, vl=0, reserved=0, scalar=0):
    """Build a 96-bit operation word. A field value out of range raises ValueError."""
    values = dict(opcode=opcode, vd=vd, vs1=vs1, vs2=vs2, vs3=vs3, vm=vm,
                  masked=int(masked), vl=vl, reserved=reserved, scalar=scalar)
    word = 0
    for name, position, width in FIELDS:
        value = values[name]
        if not isinstance(value, int) or value < 0 or value >= 1 << width:
            raise ValueError("field %s out of range: %r" % (name, value))
        word |= value << position
    return word


def decode_op(word):
    """Split a 96-bit operation word into an Operation."""
    if not isinstance(word, int) or word < 0 or word >= 1 << 96:
        raise ValueError("not a 96-bit operation word: %r" % (word,))
    return Operation(*[(word >> position) & ((1 << width) - 1) for _, position, width in FIELDS])


def illegal_reason(operation, lanes):
    """Why the operation is rejected, or None when it is legal."""
    info = operation.info
    if operation.vl > ELEMENTS_PER_LANE * lanes:
        return "vl above 32 x LANES"
    if info is None:
        return "reserved opcode"
    if operation.reserved != 0:
        return "reserved bits set"
    if info.kind in ("compare", "mask") and operation.vd >> 3:
        return "mask destination above m7"
    if info.kind == "mask":
        for field in info.mask_reads:
            if getattr(operation, field) >> 3:
                return "mask source above m7"
    return None


# ============================================================================
# Beats and completions
# ============================================================================

LoadBeat = namedtuple("LoadBeat", "data mask")
"""A load beat: 256-bit data (element j in bits 32j+31:32j) and 8-bit present mask."""

StoreBeat = namedtuple("StoreBeat", "data mask index last")
"""A store beat: 256-bit data, 8-bit mask, 5-bit beat index, last flag.

Data positions whose mask bit is clear are zero in the model and carry no
meaning at the port (compare with store_beat_matches).
"""

Completion = namedtuple("Completion", "flags store_beats load_beats_taken")
"""Completion of one operation: flags (8 bits), the store beats it sent and
the number of load beats it took."""


class LoadBeatsMissing(RuntimeError):
    """A load needs more beats than are queued. The model state is unchanged."""


def beat_count(vl, lanes):
    """Beats that a load with vector length vl moves: ceil(vl / lanes)."""
    return (vl + lanes - 1) // lanes


def lane_element_count(vl, lane, lanes):
    """Number of elements below vl that sit in the given lane."""
    return max(0, (vl - lane + lanes - 1) // lanes)


def store_beat_matches(expected, observed):
    """Compare two store beats, ignoring data where the mask bit is clear."""
    expected = StoreBeat(*expected)
    observed = StoreBeat(*observed)
    if (expected.mask, expected.index, bool(expected.last)) != (observed.mask, observed.index, bool(observed.last)):
        return False
    for position in range(BEAT_POSITIONS):
        if expected.mask >> position & 1:
            shift = 32 * position
            if (expected.data >> shift) & WORD_MASK != (observed.data >> shift) & WORD_MASK:
                return False
    return True


# ============================================================================
# Element functions
# ============================================================================


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


FMA_FORMS = {
    # opcode: (b source, c source, negate product, negate addend)
    VFMADD_VV:  ("vs2",    "vs3",    0, 0),
    VFMSUB_VV:  ("vs2",    "vs3",    0, 1),
    VFNMADD_VV: ("vs2",    "vs3",    1, 1),
    VFNMSUB_VV: ("vs2",    "vs3",    1, 0),
    VFMADD_VF:  ("scalar", "vs3",    0, 0),
    VFMUL_VV:   ("vs2",    "-0",     0, 0),
    VFMUL_VF:   ("scalar", "-0",     0, 0),
    VFADD_VV:   ("1.0",    "vs2",    0, 0),
    VFSUB_VV:   ("1.0",    "vs2",    0, 1),
    VFADD_VF:   ("1.0",    "scalar", 0, 0),
}

INTEGER_FUNCTIONS = {
    VADD_VV: lambda a, b, x: (a + b) & WORD_MASK,
    VSUB_VV: lambda a, b, x: (a - b) & WORD_MASK,
    VAND_VV: lambda a, b, x: a & b,
    VOR_VV:  lambda a, b, x: a | b,
    VXOR_VV: lambda a, b, x: a ^ b,
    VSLL_VV: lambda a, b, x: (a << (b & 31)) & WORD_MASK,
    VSRL_VV: lambda a, b, x: a >> (b & 31),
    VSRA_VV: lambda a, b, x: (signed(a) >> (b & 31)) & WORD_MASK,
    VMIN_VV: lambda a, b, x: a if signed(a) <= signed(b) else b,
    VMAX_VV: lambda a, b, x: a if signed(a) >= signed(b) else b,
    VADD_VX: lambda a, b, x: (a + x) & WORD_MASK,
    VMV_VX:  lambda a, b, x: x,
    VMV_VV:  lambda a, b, x: a,
}

COMPARE_FUNCTIONS = {
    VMSEQ_VV:  lambda a, b: (int(a == b), 0),
    VMSNE_VV:  lambda a, b: (int(a != b), 0),
    VMSLT_VV:  lambda a, b: (int(signed(a) < signed(b)), 0),
    VMSLTU_VV: lambda a, b: (int(a < b), 0),
    VMFEQ_VV:  fp32.feq,
    VMFLT_VV:  fp32.flt,
    VMFLE_VV:  fp32.fle,
    VMFLT_VF:  fp32.flt,
}

MASK_FUNCTIONS = {
    VMAND_MM:  lambda m1, m2: m1 & m2,
    VMOR_MM:   lambda m1, m2: m1 | m2,
    VMXOR_MM:  lambda m1, m2: m1 ^ m2,
    VMANDN_MM: lambda m1, m2: m1 & (m2 ^ 1),
    VMNOT_M:   lambda m1, m2: m1 ^ 1,
}

# ============================================================================
# Ring registers
# ============================================================================

REGISTER_ID            = 0x00
REGISTER_STATUS        = 0x01
REGISTER_FLAGS         = 0x02
REGISTER_OP_COUNT      = 0x03
REGISTER_ELEMENT_COUNT = 0x04
REGISTER_SCRATCH       = 0x05

STATUS_DONE        = 0
STATUS_IN_RESET    = 1
STATUS_NO_REGISTER = 2
STATUS_BUSY        = 3

ID_BASE = 0x41560100

# ============================================================================
# Cluster
# ============================================================================


class Cluster:
    """Register state, load beat queue and counters of one cluster.

    Vector and mask registers start at zero, although the hardware leaves
    them undefined until written.
    """

    def __init__(self, lanes=8):
        if lanes not in LANE_OPTIONS:
            raise ValueError("LANES must be one of %s" % (LANE_OPTIONS,))
        self.lanes = lanes
        self.length = ELEMENTS_PER_LANE * lanes
        self.vregs = [[0] * self.length for _ in range(REGISTERS)]
        self.mregs = [0] * MASK_REGISTERS
        self.load_queue = deque()
        self.flags = 0
        self.op_count = 0
        self.element_count = 0
        self.scratch = 0

    # ------------------------------------------------------------------------
    # register access
    # ------------------------------------------------------------------------

    def set_vreg(self, register, values):
        """Write elements 0 to len(values)-1 of v[register]; the rest keep their values."""
        if len(values) > self.length:
            raise ValueError("more than %d elements" % self.length)
        for index, value in enumerate(values):
            self.vregs[register][index] = fp32.check_bits(value)

    def get_vreg(self, register):
        """Copy of v[register] as a list of 32 x LANES values."""
        return list(self.vregs[register])

    def set_mreg(self, register, value):
        """Write m[register] from an integer with bit i for element i."""
        if value < 0 or value >> self.length:
            raise ValueError("mask wider than %d bits" % self.length)
        self.mregs[register] = value

    def get_mreg(self, register):
        """m[register] as an integer with bit i for element i."""
        return self.mregs[register]

    def get_lane_vreg(self, register, lane):
        """The 32 elements of v[register] that sit in one lane, by lane element index."""
        return self.vregs[register][lane::self.lanes]

    def get_lane_mreg(self, register, lane):
        """The 32-bit mask slice of one lane: bit e for lane element e."""
        value = 0
        for index in range(ELEMENTS_PER_LANE):
            value |= ((self.mregs[register] >> (index * self.lanes + lane)) & 1) << index
        return value

    # ------------------------------------------------------------------------
    # load beats
    # ------------------------------------------------------------------------

    def push_load_beat(self, data, mask):
        """Queue one LSU load beat (256-bit data, 8-bit present mask)."""
        if data < 0 or data >> 256 or mask < 0 or mask >> 8:
            raise ValueError("load beat out of range")
        self.load_queue.append(LoadBeat(data, mask))

    @property
    def queued_load_beats(self):
        return len(self.load_queue)

    # ------------------------------------------------------------------------
    # operations
    # ------------------------------------------------------------------------

    def is_active(self, operation, index):
        if index >= operation.vl:
            return False
        return not operation.masked or bool((self.mregs[operation.vm] >> index) & 1)

    def execute(self, word, load_beats=None):
        """Accept one operation word and return its Completion.

        load_beats (an iterable of (data, mask) pairs) is queued first, for
        whichever load comes next. A load that finds too few beats raises
        LoadBeatsMissing, leaving registers, counters and the queue as they
        were after queueing. Counters and FLAGS advance with the completion.
        """
        for data, mask in load_beats or ():
            self.push_load_beat(data, mask)

        operation = decode_op(word)
        if illegal_reason(operation, self.lanes):
            return self.complete(Completion(FLAG_ILLEGAL, [], 0), 0)

        kind = operation.info.kind
        if kind == "fma":
            completion = self.execute_fma(operation)
        elif kind == "integer":
            completion = self.execute_integer(operation)
        elif kind == "compare":
            completion = self.execute_compare(operation)
        elif kind == "mask":
            completion = self.execute_mask(operation)
        elif kind == "load":
            completion = self.execute_load(operation)
        else:
            completion = self.execute_store(operation)
        return self.complete(completion, operation.vl)

    def complete(self, completion, vl):
        self.op_count = (self.op_count + 1) & WORD_MASK
        if not completion.flags & FLAG_ILLEGAL:
            self.element_count = (self.element_count + vl) & WORD_MASK
        self.flags |= completion.flags & 0x3F
        return completion

    def execute_fma(self, operation):
        b_source, c_source, negate_product, negate_addend = FMA_FORMS[operation.opcode]
        constants = {"scalar": operation.scalar, "1.0": fp32.ONE, "-0": fp32.NEGATIVE_ZERO}
        destination = self.vregs[operation.vd]
        flags = 0

        for index in range(operation.vl):
            if not self.is_active(operation, index):
                continue
            a = self.vregs[operation.vs1][index]
            b = constants[b_source] if b_source in constants else self.vregs[getattr(operation, b_source)][index]
            c = constants[c_source] if c_source in constants else self.vregs[getattr(operation, c_source)][index]
            destination[index], element_flags = fp32.fma(a, b, c, negate_product, negate_addend)
            flags |= element_flags
        return Completion(flags, [], 0)

    def execute_integer(self, operation):
        function = INTEGER_FUNCTIONS[operation.opcode]
        destination = self.vregs[operation.vd]

        for index in range(operation.vl):
            if not self.is_active(operation, index):
                continue
            a = self.vregs[operation.vs1][index]
            b = self.vregs[operation.vs2][index]
            destination[index] = function(a, b, operation.scalar)
        return Completion(0, [], 0)

    def execute_compare(self, operation):
        function = COMPARE_FUNCTIONS[operation.opcode]
        destination = operation.vd & 7
        flags = 0

        for index in range(operation.vl):
            if not self.is_active(operation, index):
                continue
            a = self.vregs[operation.vs1][index]
            b = operation.scalar if operation.opcode == VMFLT_VF else self.vregs[operation.vs2][index]
            result, element_flags = function(a, b)
            self.write_mask_bit(destination, index, result)
            flags |= element_flags
        return Completion(flags, [], 0)

    def execute_mask(self, operation):
        function = MASK_FUNCTIONS[operation.opcode]
        destination = operation.vd & 7

        for index in range(operation.vl):
            if not self.is_active(operation, index):
                continue
            first = (self.mregs[operation.vs1 & 7] >> index) & 1
            second = (self.mregs[operation.vs2 & 7] >> index) & 1
            self.write_mask_bit(destination, index, function(first, second))
        return Completion(0, [], 0)

    def write_mask_bit(self, register, index, value):
        if value:
            self.mregs[register] |= 1 << index
        else:
            self.mregs[register] &= ~(1 << index)

    def execute_load(self, operation):
        beats = beat_count(operation.vl, self.lanes)
        if len(self.load_queue) < beats:
            raise LoadBeatsMissing("load needs %d beats, %d queued" % (beats, len(self.load_queue)))
        destination = self.vregs[operation.vd]

        for beat in range(beats):
            data, present = self.load_queue.popleft()
            for position in range(self.lanes):
                index = beat * self.lanes + position
                if not (present >> position) & 1 or not self.is_active(operation, index):
                    continue
                destination[index] = (data >> (32 * position)) & WORD_MASK
        return Completion(0, [], beats)

    def execute_store(self, operation):
        source = self.vregs[operation.vs3]
        store_beats = []

        for beat in range(beat_count(operation.vl, self.lanes)):
            data = 0
            mask = 0
            for position in range(self.lanes):
                index = beat * self.lanes + position
                if self.is_active(operation, index):
                    data |= source[index] << (32 * position)
                    mask |= 1 << position
            if mask:
                store_beats.append(StoreBeat(data, mask, beat, False))

        if store_beats:
            store_beats[-1] = store_beats[-1]._replace(last=True)
        else:
            store_beats.append(StoreBeat(0, 0, 0, True))
        return Completion(0, store_beats, 0)

    # ------------------------------------------------------------------------
    # resets and ring registers
    # ------------------------------------------------------------------------

    def reset(self):
        """Core reset between operations: counters, FLAGS and the load queue clear."""
        self.flags = 0
        self.op_count = 0
        self.element_count = 0
        self.load_queue.clear()

    def ring_reset(self):
        """Ring reset: only SCRATCH clears."""
        self.scratch = 0

    def read_register(self, address):
        """Ring read. Returns (status, value)."""
        values = {
            REGISTER_ID:            ID_BASE + self.lanes,
            REGISTER_STATUS:        0,
            REGISTER_FLAGS:         self.flags,
            REGISTER_OP_COUNT:      self.op_count,
            REGISTER_ELEMENT_COUNT: self.element_count,
            REGISTER_SCRATCH:       self.scratch,
        }
        if address not in values:
            return STATUS_NO_REGISTER, 0
        return STATUS_DONE, values[address]

    def write_register(self, address, value):
        """Ring write. Returns the status.

        A write and a completion in one clk cycle are modelled by the call
        order: a count write comes after execute (the completion is not
        counted), a FLAGS clear comes before it (its flags stay set).
        """
        value &= WORD_MASK
        if address == REGISTER_FLAGS:
            self.flags &= ~value & 0x3F
        elif address == REGISTER_OP_COUNT:
            self.op_count = value
        elif address == REGISTER_ELEMENT_COUNT:
            self.element_count = value
        elif address == REGISTER_SCRATCH:
            self.scratch = value
        elif address not in (REGISTER_ID, REGISTER_STATUS):
            return STATUS_NO_REGISTER
        return STATUS_DONE
