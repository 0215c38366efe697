.. ===========================================================================
.. interface.rst : ports, operations and registers of Agogo-VPU
.. ===========================================================================

=============================
Agogo-VPU interface datasheet
=============================

1 Overview
==========

Agogo-VPU (top level ``agogo_vpu``) is a cluster of ``LANES`` FP32 vector
lanes (6 to 8, built with 6). It accepts decoded vector operations from the
vector sequencer, load beats from the load/store unit (LSU), returns store
beats to the LSU and one completion per operation to the sequencer. A control
ring on its own clock reads the cluster's status and counters.

Element ``i`` of a vector lives in lane ``i mod LANES`` at lane element index
``e = i / LANES``. A vector holds up to ``32 x LANES`` elements (192 with six
lanes). Each lane holds 32 vector registers ``v0`` to ``v31`` of 32 elements
of 32 bits and eight mask registers ``m0`` to ``m7`` of 32 bits. Bit ``e`` of
a lane's mask register belongs to lane element ``e``. Seen from outside, mask
register ``m`` therefore holds one bit for each element ``i``.

Every behaviour in this document is the behaviour of the reference model
(``model/``). Results equal those of processing every element of every
operation in the order in which the operations were accepted.

2 Clocks and resets
===================

The clocks and resets are listed below.

========== ========= ============================================================
Port       Dir       Description
========== ========= ============================================================
clk        in        Core clock, 1.25 ns (functional) or 10 ns (scan shift)
rst_n      in        Core reset, active low, synchronous to ``clk``
ring_clk   in        Ring clock, 10 ns, asynchronous to ``clk``
ring_rst_n in        Ring reset, active low, synchronous to ``ring_clk``
========== ========= ============================================================

2.1 Core reset
--------------

``rst_n`` must stay low for at least 32 ``clk`` cycles (40 ns). This covers
the two-flop synchronizer through which the ring side sees it (three ring
periods, 30 ns) and a ring write passed to the ``clk`` domain just before
the ring side sees it, which lands within four ``clk`` cycles (5 ns).

The reset has the following effects.

- Every operation in flight is discarded. No completion is sent for it, and
  store beats that have not been transferred are discarded.
- The load buffers are emptied. Load beats transferred before the reset are
  lost.
- ``seq_op_ready``, ``lsu_ld_ready``, ``lsu_st_valid`` and ``seq_cmp_valid``
  are low from the second cycle of the reset until the reset ends.
- The completion flags register, the operation counter and the element
  counter are cleared.
- Vector and mask registers are not reset. A register that an operation in
  flight was writing holds, for each element, either its old or its new
  value. Every other register keeps its contents. After power-up their
  contents are undefined.
- A ring access to a ``clk`` register during the reset ends with status 1.
  A ring write that reaches the ``clk`` domain while ``rst_n`` is low is
  dropped. A write that the ring station has not yet passed to the ``clk``
  domain when it sees the reset is dropped too, and STATUS bit 1 then reads
  0. A write therefore lands before the reset ends, and is cleared by it,
  or is dropped. It never lands after the reset.

The sequencer and the LSU are in the core reset domain. ``seq_op_ready`` and
``lsu_ld_ready`` are registered outputs, so they can still be high in the
first cycle in which ``rst_n`` is low. A transfer in that cycle is void on
both sides, and neither side counts it.

After the reset, ``seq_op_ready`` and ``lsu_ld_ready`` are sampled high at
the latest at the fourth rising edge of ``clk`` after the first one that
samples ``rst_n`` high. No port accepts a transfer before then. The sequencer may
hold ``seq_op_valid`` high from the first cycle after the reset.

2.2 Ring reset
--------------

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles. It clears the
ring station's packet state, the scratch register and the shadow copies of
the ``clk`` registers, and abandons a write that has not yet reached the
``clk`` domain (that write may or may not take effect). From the second
``ring_clk`` cycle of the reset, ``ring_out_valid`` is low, and words on
``ring_in`` are dropped while ``ring_rst_n`` is low. The first word after
the reset ends is handled normally. Until the first refresh of the shadow
copies, at most 5 ring cycles after the reset ends, a read of FLAGS,
OP_COUNT or ELEMENT_COUNT returns zero with status 0. The ring reset has no
effect on the ``clk`` domain or on operations.

3 Sequencer link
================

3.1 Ports
---------

The sequencer ports are listed below. Every input is registered at the west
edge, and every output is a flop.

=============== ==== ===== ==========================================================
Port            Dir  Width Description
=============== ==== ===== ==========================================================
seq_op_valid    in   1     An operation is offered
seq_op_data     in   96    Operation word (section 3.2)
seq_op_ready    out  1     The cluster accepts an operation this cycle
seq_cmp_valid   out  1     One operation has completed
seq_cmp_flags   out  8     Flags of that operation (section 3.5)
=============== ==== ===== ==========================================================

An operation is accepted at a rising edge of ``clk`` where ``seq_op_valid``
and ``seq_op_ready`` are both high. The sequencer may change
``seq_op_valid`` and ``seq_op_data`` in any cycle without a transfer.
Completions have no ready. The sequencer reserves room for the completion of
every operation that it sends.

3.2 Operation word
------------------

The fields of the 96-bit operation word are listed below.

========= ======= ===========================================================
Bits      Field   Description
========= ======= ===========================================================
7:0       opcode  Operation (section 3.3)
12:8      vd      Destination vector register, or mask register in 10:8
17:13     vs1     Source 1, or mask source in 15:13
22:18     vs2     Source 2, or mask source in 20:18
27:23     vs3     Source 3 (addend of FMA, data of a store)
30:28     vm      Mask register that selects active elements
31        masked  1: element ``i`` is active only where bit ``i`` of ``m[vm]``
                  is 1
40:32     vl      Vector length, 0 to 511
63:41     --      Reserved, must be zero
95:64     scalar  Scalar operand ``x`` (an FP32 value ``f`` for FMA operations)
========= ======= ===========================================================

Element ``i`` is active when ``i < vl`` and, for a masked operation, bit ``i``
of ``m[vm]`` is 1. An operation writes only active elements. Every other
element of the destination keeps its old value. The mask bit is read as it
stands after all older operations, so a mask written by an older operation
is seen.

3.3 Operations
--------------

The operations are listed below by unit. A field that an operation does not
use is ignored: it is not checked and creates no dependency. ``a``, ``b``
and ``c`` are elements of ``vs1``, ``vs2`` and ``vs3``.

FMA unit. All are IEEE 754 binary32 operations with a single rounding.

====== ============ =================================== ===============
Code   Name         Result                              Reads
====== ============ =================================== ===============
0x10   vfmadd.vv    ``a x b + c``                       vs1, vs2, vs3
0x11   vfmsub.vv    ``a x b - c``                       vs1, vs2, vs3
0x12   vfnmadd.vv   ``-(a x b) - c``                    vs1, vs2, vs3
0x13   vfnmsub.vv   ``-(a x b) + c``                    vs1, vs2, vs3
0x14   vfmadd.vf    ``a x f + c``                       vs1, vs3
0x15   vfmul.vv     ``a x b + (-0)``                    vs1, vs2
0x16   vfmul.vf     ``a x f + (-0)``                    vs1
0x17   vfadd.vv     ``a x 1.0 + b``                     vs1, vs2
0x18   vfsub.vv     ``a x 1.0 - b``                     vs1, vs2
0x19   vfadd.vf     ``a x 1.0 + f``                     vs1
====== ============ =================================== ===============

ALU, integer and logical. Values are 32-bit two's complement. Shifts use
bits 4:0 of ``b``. Results wrap.

====== ============ =================================== ===============
Code   Name         Result                              Reads
====== ============ =================================== ===============
0x20   vadd.vv      ``a + b``                           vs1, vs2
0x21   vsub.vv      ``a - b``                           vs1, vs2
0x22   vand.vv      ``a & b``                           vs1, vs2
0x23   vor.vv       ``a | b``                           vs1, vs2
0x24   vxor.vv      ``a ^ b``                           vs1, vs2
0x25   vsll.vv      ``a << b[4:0]``                     vs1, vs2
0x26   vsrl.vv      ``a >> b[4:0]``, logical            vs1, vs2
0x27   vsra.vv      ``a >> b[4:0]``, arithmetic         vs1, vs2
0x28   vmin.vv      signed minimum                      vs1, vs2
0x29   vmax.vv      signed maximum                      vs1, vs2
0x2A   vadd.vx      ``a + x``                           vs1
0x2B   vmv.vx       ``x``                               --
0x2C   vmv.vv       ``a``                               vs1
====== ============ =================================== ===============

ALU, compares. Each writes bit ``i`` of mask register ``md = vd[2:0]`` for
every active element ``i``: 1 when the relation holds. ``vd[4:3]`` must be
zero. FP compares treat ``-0`` equal to ``+0``.

====== ============ ===================================== ===============
Code   Name         Relation                              Reads
====== ============ ===================================== ===============
0x30   vmseq.vv     ``a == b``                            vs1, vs2
0x31   vmsne.vv     ``a != b``                            vs1, vs2
0x32   vmslt.vv     ``a < b``, signed                     vs1, vs2
0x33   vmsltu.vv    ``a < b``, unsigned                   vs1, vs2
0x34   vmfeq.vv     ``a == b``, FP; NV on a signaling NaN vs1, vs2
0x35   vmflt.vv     ``a < b``, FP; NV on any NaN          vs1, vs2
0x36   vmfle.vv     ``a <= b``, FP; NV on any NaN         vs1, vs2
0x37   vmflt.vf     ``a < f``, FP; NV on any NaN          vs1
====== ============ ===================================== ===============

An FP compare with a NaN operand gives 0. Integer compares compare the bit
patterns, whatever they would mean as FP values.

ALU, mask operations. Each writes bit ``i`` of ``md = vd[2:0]`` for every
active element from bits of ``m1 = m[vs1[2:0]]`` and ``m2 = m[vs2[2:0]]``.
``vd[4:3]``, and ``vs1[4:3]`` and ``vs2[4:3]`` where read, must be zero.

====== ============ =================================== ===============
Code   Name         Result bit                          Reads
====== ============ =================================== ===============
0x38   vmand.mm     ``m1 & m2``                         m1, m2
0x39   vmor.mm      ``m1 | m2``                         m1, m2
0x3A   vmxor.mm     ``m1 ^ m2``                         m1, m2
0x3B   vmandn.mm    ``m1 & ~m2``                        m1, m2
0x3C   vmnot.m      ``~m1``                             m1
====== ============ =================================== ===============

Load and store units.

====== ============ ====================================================== ======
Code   Name         Effect                                                 Reads
====== ============ ====================================================== ======
0x40   vle          ``vd`` elements from load beats (section 4)            --
0x48   vse          ``vs3`` elements to store beats (section 5)            vs3
====== ============ ====================================================== ======

Every source above, and ``m[vm]`` of a masked operation, is read. An
unmasked operation ignores ``vm``. ``vd`` (or
``md``) is written. An operation may name the same register as source and
destination. Each element then reads the old value of its own element.

3.4 Illegal operations
----------------------

An operation is rejected as illegal when any of the following holds:

- ``vl`` is greater than ``32 x LANES``;
- the opcode is not in section 3.3;
- a reserved bit (63:41) is not zero;
- a compare or mask operation has a nonzero ``vd[4:3]``, or a mask operation
  has a nonzero ``vs1[4:3]`` or, for a two-source one, ``vs2[4:3]``.

A rejected operation changes no register, moves no load or store beat, and
completes in order with flag bit 5 set and no other flag. The sequencer
applies the same rules and does not start the LSU for a rejected load or
store. Beats that the LSU sends in error are taken as beats of the next
load.

3.5 Completions
---------------

Each accepted operation produces exactly one completion, in the order of
acceptance. A completion is a cycle with ``seq_cmp_valid`` high. Its flags
are listed below. Bits 4:0 are the OR over all active elements of all lanes.

===== ========= ============================================================
Bit   Flag      Meaning
===== ========= ============================================================
0     NX        Inexact
1     UF        Underflow: the exact result is nonzero, below 2^-126 in
                magnitude and inexact (tininess is detected before rounding)
2     OF        Overflow
3     DZ        Divide by zero (never set, since no operation divides)
4     NV        Invalid operation
5     ILLEGAL   The operation was rejected (section 3.4)
7:6   --        Zero
===== ========= ============================================================

FMA results follow IEEE 754 binary32 with round to nearest, ties to even.
Subnormal inputs and outputs are kept (no flush to zero). Every NaN result is
the canonical NaN ``0x7FC00000``. NV is raised when an operand is a
signaling NaN, when the product is ``inf x 0`` (whatever the addend), and
when infinities of opposite sign are added. An overflow gives an infinity
with OF and NX. Integer, logical and mask operations, loads and stores raise
no flag.

A load completes only after every lane has taken all of its beats. A store
completes only after its final beat (``lsu_st_last``) has been transferred.

3.6 Order, hazards and throughput
---------------------------------

Results equal in-order processing. Operations that write a register read
by an older operation, or write the same register as an older one, wait at
issue for that older operation. Operations that read a register written by
an older one start before it ends and read each element once it is written
(chaining). This holds for vector and mask registers alike.

The cluster has four operation slots and at most two operations in flight
in each unit (FMA, ALU, load, store). At most one operation is
accepted per cycle. ``seq_op_ready`` stays high while a three-entry queue
ahead of the issue stage has room, so up to seven operations can be
accepted and not completed. They wait there for a slot and for their
hazards.

Dense operations without bank conflicts run at one element per lane per
cycle. Operations use distinct banks when their registers differ modulo 8.
An FMA or ALU operation with ``vl = 32 x LANES`` issued back to back with
another of the same unit leaves no idle cycle between the two in any lane.

The finish times of an operation accepted while no other operation is in
flight are listed below, in cycles from the ``clk`` edge that accepts it to
the edge at which ``seq_cmp_valid`` is sampled high for it.
``A`` is the largest number of active elements in one lane, and ``B`` is the
number of beats that the operation moves (a store with no active element
moves one). The figures are exact for FMA and ALU operations whose sources
lie in distinct banks, for a load whose beats are offered back to back from
no later than the cycle in which it is accepted (``B + 9`` when the beats
start the cycle after), and for a store while ``lsu_st_ready`` stays high.

======================== ======= =========================== ==================
Operation                vl = 0  vl > 0, no active element   A > 0
======================== ======= =========================== ==================
FMA                      7       9                           A + 16
ALU, integer and logical 7       9                           A + 12
ALU, compare and mask    7       9                           A + 13
Load                     7       B + 8                       B + 8
Store                    14      14                          max(A, B) + 13
======================== ======= =========================== ==================

A lane with no active element finishes ahead of the busiest lane, so it
adds no time. A masked operation therefore takes time for its active
elements only, not for ``vl``.

Each bank has one read port. The sources that wait for it take turns in the
order FMA ``vs1``, ``vs2``, ``vs3``, ALU ``vs1``, ``vs2``, store ``vs3``, and
after each read the turn passes to the next source in that order. A source
that holds the turn while a write to its word blocks it keeps the turn. When
``k`` of an FMA or ALU operation's sources share one bank (``k`` is 2 or 3),
the operation completes no earlier than the figure above and at most
``k x A + 24`` cycles after it was accepted. With no active element it still
completes in 9 cycles. A ``vadd.vv`` of two sources in one bank with
``A = 32`` takes 60 cycles.

An FMA and an ALU operation accepted in consecutive cycles, while no other
operation is in flight, share a bank when both read a source in it. The
second of the two then completes at most ``n x W + 20`` cycles after the
first was accepted, where ``n`` (2 to 5) counts the sources of both
operations in that bank, and ``W`` is the largest number of register words
in one lane that hold an active element of either operation. A word holds
elements ``2j`` and ``2j + 1``, so ``W = ceil(A / 2)`` for dense operations.
Which of the two is accepted first, and where the bank's turn stands, do
not change this bound.

4 Load link
===========

4.1 Ports
---------

The load ports are listed below.

=============== ==== ===== ==========================================================
Port            Dir  Width Description
=============== ==== ===== ==========================================================
lsu_ld_valid    in   1     A load beat is offered
lsu_ld_data     in   256   Element ``j`` of the beat in bits ``32j+31:32j``
lsu_ld_mask     in   8     Bit ``j`` set: element ``j`` is present
lsu_ld_ready    out  1     The cluster accepts a beat this cycle
=============== ==== ===== ==========================================================

4.2 Beats
---------

A beat is transferred at a rising edge where ``lsu_ld_valid`` and
``lsu_ld_ready`` are both high. Every legal load with vector length ``vl``
moves exactly ``ceil(vl / LANES)`` beats, whatever its mask, because the LSU
does not see the mask. A load with ``vl = 0`` moves none. Beats are assigned
to loads in the order of the loads' acceptance, without gaps: the first
``ceil(vl / LANES)`` beats go to the oldest load that still expects beats.
Beat ``k`` of a load carries elements ``k x LANES + j`` in position ``j``
for ``j < LANES``. Positions ``LANES`` to 7 (6 and 7 with six lanes) are
ignored, and so are positions at or beyond ``vl`` in the last beat.

Element ``i`` of ``vd`` is written with the beat's data only if it is active
and its present bit is set. Otherwise it keeps its old value.

The LSU may send beats before their load is accepted. ``lsu_ld_ready`` is
high while every lane's load buffer (eight beats) has room. The LSU must not
make beats of a load wait for store beats of a later operation. Rejected
loads move no beats (section 3.4).

5 Store link
============

5.1 Ports
---------

The store ports are listed below.

=============== ==== ===== ==========================================================
Port            Dir  Width Description
=============== ==== ===== ==========================================================
lsu_st_valid    out  1     A store beat is offered
lsu_st_data     out  256   Element ``j`` of the beat in bits ``32j+31:32j``
lsu_st_mask     out  8     Bit ``j`` set: element ``j`` is stored
lsu_st_index    out  5     Beat index ``k``: the beat holds elements ``k x LANES + j``
lsu_st_last     out  1     Final beat of the store
lsu_st_ready    in   1     The LSU accepts the beat this cycle
=============== ==== ===== ==========================================================

5.2 Beats
---------

A beat is transferred at a rising edge where ``lsu_st_valid`` and
``lsu_st_ready`` are both high. Once ``lsu_st_valid`` is high it stays high,
and the other outputs stay unchanged, until the beat is transferred.
``lsu_st_ready`` may change in any cycle, and it is the one input that is
not registered: it acts in the cycle in which it arrives.

A store sends, in increasing order of ``k``, one beat for each beat index
``k`` that holds at least one active element, and only those. Mask bit
``j`` is set exactly for the active elements. Data bits of positions whose
mask bit is clear carry no meaning. Positions ``LANES`` to 7 (6 and 7 with
six lanes) always have a clear mask bit and zero data. The last beat has
``lsu_st_last`` set. A store with no active element (``vl = 0``, or an
all-zero mask) sends one beat with index 0, a zero mask and ``lsu_st_last``
set. Beats of two stores never interleave, and stores leave in the order of
acceptance. Rejected stores move no beats.

6 Control ring
==============

6.1 Ports
---------

The ring ports are listed below. All are on ``ring_clk``.

=============== ==== ===== ==========================================================
Port            Dir  Width Description
=============== ==== ===== ==========================================================
ring_in_valid   in   1     A ring word is present
ring_in_data    in   8     Ring word
ring_out_valid  out  1     A ring word is present
ring_out_data   out  8     Ring word (zero while ``ring_out_valid`` is low)
=============== ==== ===== ==========================================================

Every word, valid or not, leaves the station exactly two ``ring_clk``
cycles after it arrived.

6.2 Packets
-----------

A packet is six valid words on consecutive cycles. The first valid word
after an invalid word, or after a complete packet, is a header. A packet
that is cut short by an invalid word is not executed: a write does not take
effect. The words before the cut leave as they would in a complete packet,
because each word leaves before the station can see the cut. If the
address word is cut, the response header carries any status. The words are
listed below.

===== ================================================================
Word  Contents
===== ================================================================
0     Header: bits 7:6 command, bits 5:0 hop count or status
1     Register address
2-5   Data, least significant byte first
===== ================================================================

The commands are 01 (read), 10 (write) and 11 (response). Command 00 is
reserved. The station handles a header as follows.

- A read or write with a nonzero hop count is forwarded with the hop count
  decreased by one.
- A read or write with hop count 0 is executed here. The header leaves as a
  response (command 11) with the status in bits 5:0. A read's data words
  leave with the register's value (zero when the status is not 0). A
  write's data words leave unchanged.
- A response, or a header with command 00, is forwarded unchanged.

The statuses are listed below.

====== =============================================================
Status Meaning
====== =============================================================
0      Done
1      The core is in reset. Used for registers 0x02 to 0x04
2      No register at this address
3      Busy: an earlier write has not reached the ``clk`` domain, and
       this write is dropped. Used for registers 0x02 to 0x04
====== =============================================================

Status 1 takes precedence over status 3.

6.3 Registers
-------------

The registers are listed below.

======= ================ ====== ========================================================
Address Name             Access Description
======= ================ ====== ========================================================
0x00    ID               R      ``0x41560100 + LANES`` (``0x41560106`` with six lanes)
0x01    STATUS           R      Bit 0: core in reset (as seen through the synchronizer).
                                Bit 1: a write is on its way to the ``clk`` domain.
                                Other bits read as zero
0x02    FLAGS            R/W1C  OR of bits 5:0 of every completion since the last clear.
                                Other bits read as zero
0x03    OP_COUNT         R/W    Completions sent, modulo 2^32
0x04    ELEMENT_COUNT    R/W    Sum of ``vl`` of completed legal operations, modulo 2^32
0x05    SCRATCH          R/W    Ring-domain register, cleared by ``ring_rst_n`` only
======= ================ ====== ========================================================

FLAGS, OP_COUNT and ELEMENT_COUNT are in the ``clk`` domain and are cleared
by ``rst_n``. The station keeps a shadow copy of all three, refreshed
continuously through a four-phase request and acknowledge handshake with
two-flop synchronizers on both sides. A read returns the shadow, which is at
most 16 ring cycles old when the read's header arrives while ``rst_n`` is
high (after a ring reset, see section 2.2). A write to one of them is
accepted (status 0) when no earlier write is pending, and takes effect in
the ``clk`` domain within 16 ring cycles of its last word unless a core
reset drops it (section 2.1). A later write to these registers is answered
with status 3, and STATUS bit 1 reads 1, for at most 16 ring cycles after
the earlier write's last word. Writes to ID and STATUS are ignored with
status 0.

Where a write meets a completion in one ``clk`` cycle, the outcome is fixed
as follows. A written count replaces the count, and that cycle's completion
is not counted. A FLAGS clear clears the written bits, and the completion's
flags are set after the clear, so they stay set.

7 Scan
======

The scan ports are listed below.

=============== ==== =============== =============================================
Port            Dir  Width           Description
=============== ==== =============== =============================================
scan_en         in   1               1: every scan chain shifts
scan_in         in   4 x LANES + 5   Chain inputs
scan_out        out  4 x LANES + 5   Chain outputs
=============== ==== =============== =============================================

In functional mode ``scan_en`` is 0. With six lanes there are 29 chains.
Chains ``4L`` to ``4L+3`` pass through lane ``L``. The last five chains hold
the spine's flops, chain ``4 x LANES + 4`` those on ``ring_clk``. The scan flops invert, so a chain's
output is its input delayed by its length and inverted once for each flop.

8 Partition boundary
====================

8.1 Ports of vpu_lane
---------------------

Each lane (``vpu_lane``) has the ports below. Every input is captured by a
flop inside the lane, and every output is driven by a flop. The lane has no
parameter and no lane number.

================ ==== ===== ==============================================================
Port             Dir  Width Description
================ ==== ===== ==============================================================
clk              in   1     Core clock
rst_n            in   1     Core reset from the spine's reset register
iss_valid        in   1     An operation is issued
iss_slot         in   2     Slot of the operation
iss_phase        in   1     Phase of the slot for this operation
iss_unit         in   2     0 FMA, 1 ALU, 2 load, 3 store
iss_op           in   8     Opcode
iss_vd           in   5     Destination register
iss_vs1          in   5     Source 1
iss_vs2          in   5     Source 2
iss_vs3          in   5     Source 3
iss_masked       in   1     Masked operation
iss_mask_sel     in   3     Mask register ``vm``
iss_count        in   6     This lane's element count, 0 to 32
iss_beats        in   6     The operation's beat count, 0 to 32
iss_scalar       in   32    Scalar operand
iss_dep_valid    in   4     Bit 0 vs1, 1 vs2, 2 vs3, 3 mask: the source has a producer in flight
iss_dep_slot     in   8     Producer slot, bits ``2n+1:2n`` for the source of bit ``n``
ld_valid         in   1     A load beat's element for this lane
ld_data          in   32    Element data
ld_present       in   1     Present bit of the element
ld_credit        out  1     One load buffer entry was freed
st_valid         out  1     A store message
st_data          out  32    Element data
st_beat          out  5     Beat index (the lane element index)
st_active        out  1     The message carries an active element
st_last          out  1     The lane's final message of the store
st_credit        in   1     One store credit is returned
sb_done          out  24    Done count of slot ``s`` in bits ``6s+5:6s``
sb_phase         out  4     Phase of the operation last captured in each slot
sb_flags         out  20    Flags NX, UF, OF, DZ, NV of slot ``s`` in bits ``5s+4:5s``
scan_en          in   1     Scan shift
scan_in          in   4     Chain inputs
scan_out         out  4     Chain outputs
================ ==== ===== ==============================================================

8.2 Rules at the boundary
-------------------------

The spine issues at most one operation per cycle, at most two per unit
in flight, and reissues a slot only after its operation has completed. An
operation counts as in flight until it retires, and operations retire in
issue order. The
lane therefore never refuses an issue. For mask operations the mask sources
are ``vs1[2:0]`` and ``vs2[2:0]``, and ``iss_dep_valid`` bits 0 and 1 name
their producers.

A slot's done count is the number of leading lane elements that are written
or skipped. It reaches the element count when the operation is finished in
this lane: for a load, also once all ``iss_beats`` entries have been taken
from the load buffer; for a store, once its final message has been sent.
``sb_flags`` is the OR of the flags of the slot's elements done so far, and
is cleared when a slot is captured. ``sb_phase`` shows the captured
operation's ``iss_phase`` from the same cycle in which ``sb_done`` first shows
that operation's count, so a count belongs to the operation whose phase is
shown beside it. A lane whose element count is 0 shows its load done at
once, so the spine also counts each lane's ``ld_credit`` pulses and treats a
load as complete only when every lane has taken all beats up to and
including that load's. After reset, counts, phases and flags are zero.

Each load beat gives every lane one ``ld_`` element, which enters the lane's
eight-entry load buffer. A load takes exactly ``iss_beats`` entries, whatever
its element count, and the lane pulses ``ld_credit`` once for each entry
taken.

A store sends one ``st_`` message for each active element, in element order,
with ``st_active`` set. The message of the last active element carries
``st_last``. A lane with no active element sends a single message with
``st_active`` clear, ``st_beat`` 0 and ``st_last`` set. Each lane starts
with four store credits, spends one per message, and gets one back with
each ``st_credit`` pulse.
