.. ===========================================================================
.. mutants_r11.rst : tests for the surviving mutants of release 1.0
.. ===========================================================================

==========================================================
Run record: tests for the surviving mutants of release 1.0
==========================================================

The mutant check of the release 1.0 sign-off left seven survivors (top 0, 2,
17, 29 and control mutant 100, lane 1 and 29), which the release run record
examines in its section 5. Two of them change only when an operation
finishes, and the interface datasheet gave no figure that they broke. The
datasheet now states the finish times exactly (section 3.6), the testbench
checks them, and both mutants are caught. The other five cannot change a
cluster output, for the reasons in section 4. No file under ``rtl/``
changed. Every run below was made on this machine in a working build folder
(``/var/cache/h1``) with at most three threads.

1 Finish times on the clean RTL
===============================

The finish times were measured on the RTL of commit e102d57 with a scratch
copy of the bench that prints the cycles of each timed operation. The
scratch vector file timed 434 operations accepted alone: nine operation
kinds and five bank-conflict shapes, each unmasked at ``vl`` 0, 1, 4, 5, 6,
7, 13, 100 and 192, and masked at ``vl`` 192 and 100 under eleven masks
(all zero, lane 4 empty with the other lanes full or holding one element,
one element in lane 4 or lane 0 only, random, every other element). Every
operation with distinct source banks took exactly the figure below.

======================== ======= =========================== ==================
Operation                vl = 0  vl > 0, no active element   A > 0
======================== ======= =========================== ==================
FMA                      7       9                           A + 16
ALU, integer and logical 7       9                           A + 12
ALU, compare and mask    7       9                           A + 13
Load, beats offered      7       B + 8                       B + 8
Store                    14      14                          max(A, B) + 13
======================== ======= =========================== ==================

A lane with no active element never set the time when another lane had
one. Operations with two or three sources in one bank took between the
figure above and ``k x A + 24``, and 9 cycles with no active element.

For an ALU and an FMA operation accepted in consecutive cycles with ``n``
sources in bank 0, a second scratch file started each pair from each of
the six turns of bank 0, in both orders, at ``A = 32`` and with the ALU
operation at ``vl`` 12. With ``A = 32`` in both, the second completion came
``ceil(n x A / 2) + 17`` cycles after the first acceptance, and one cycle
later from some turns. With the shorter ALU operation it came earlier.

==================================== === ============ ===========
Pair (bank 0 sources)                n   Second, max  Bound
==================================== === ============ ===========
vadd.vx v8, vfmul.vf v0              2   49           52
vadd.vv v8 v17, vfmul.vv v24 v0      3   66           68
vadd.vv v8 v16, vfmul.vv v24 v0      4   82           84
vadd.vv v8 v16, vfmadd.vv v24 v0 v16 5   98           100
==================================== === ============ ===========

2 Changes
=========

The interface datasheet (section 3.6) gives the table of section 1 as exact
finish times, the read order of a bank, the range for bank conflicts and
the bound ``ceil(n x A / 2) + 20`` for an FMA and an ALU operation that
share a bank. It no longer gives ``A + 24``.

The bench's finish-time record now carries a lower limit and an ordinal,
so it can time the second of two operations from the first's acceptance.
``test=masked`` holds every timed operation with distinct source banks to
its exact figure (lower and upper limit equal) and every bank-conflict
operation to its range, adds a compare and a mask operation to the unmasked
series and times 108 pairs: three ALU and three FMA shapes with 2 to 5
sources in bank 0, from each turn of bank 0 and in both orders. The vector
files come from the case generator, and only ``masked`` changed.

The clean bench (``signoff run signoff/agogo_vpu.toml --only design,bench``,
folder ``top_bench``) passes 16 of 16 items. ``test=masked`` checked 310
finish times (least margin 0, since most are exact) and took 25,260 cycles
against 15,005. All twelve runs took 25.8 s of simulation against the
40 s allowed. The lane's bench (``signoff run signoff/vpu_lane.toml --only
design,bench``, folder ``lane_bench``) passes 15 of 15 items.

3 Mutants
=========

The checks were first seen to fail with the mutant applied to a scratch
build of the new bench, from the tool's own mutated netlist and its
``+signoff_mutant`` argument:

- top 100: ``BENCH FAIL operation 00000000000000c090148b20 completed 13
  cycles after acceptance, bound 9 (test masked, cycle 1191)``. This is a
  masked ``vadd.vv`` with an all-zero mask. Compares and mask operations
  took 14.
- lane 1: ``BENCH FAIL operation 00000000000000c000030615 completed 85
  cycles after acceptance, bound 84 (test masked, cycle 13860)``. This is
  the ``vadd.vv v8 v16`` and ``vfmul.vv v24 v0`` pair with the ALU
  operation first. The mutant moves the FMA operation's reads ahead of the
  ALU operation's and makes the pair 4 cycles slower.
- The lower limit: with the FMA latency raised by one in a scratch copy
  of the generator, ``BENCH FAIL operation 00000000000000c091882a10
  completed 17 cycles after acceptance, earlier than 18``.

The mutant check with the new bench (``signoff run CONFIG --only
mutants,coverage -j 3``, folders ``top_mut`` and ``lane_mut``) gave the
results below. The draw is the release's, since no RTL changed.

========= ======================================= ============== ======================
Mutant    Change                                  Release 1.0    New bench
========= ======================================= ============== ======================
top 100   Lane 4 ALU skip stage: ``sent`` set at  survived       caught, ``test=masked``
          an operation switch
lane 1    Bank 0 arbiter: pointer bit 2 left out  survived       caught, ``test=masked``
          of the turn search
top 0     Lane 2 scoreboard: element 14 written   survived       survived (section 4)
          from a done value of 13
top 2     Lane 1, bank 1 arbiter: request 4 set   survived       survived (section 4)
          in the wrap-around search
top 17    Lane 1 read buffer 2: capture not       survived       survived (section 4)
          cleared by reset
top 29    Load path: bit 4 of the in-flight sum   survived       survived (section 4)
          stuck at 0
lane 29   Store queue entry 2: done count one     survived       survived (section 4)
          lower for odd, non-final elements
========= ======================================= ============== ======================

The tool's summary lines are listed below, with the release's beside them.

========================== ============================ ============================
Item                       Release 1.0                  New bench
========================== ============================ ============================
top, all mutants           26 of 30 (1 equivalent)      26 of 30 (1 equivalent)
top, control mutants       19 of 20 (2 equivalent)      20 of 20 (2 equivalent)
top, lines and branches    99.902 %, 99.76 %            99.902 %, 99.76 %
lane, all mutants          28 of 30 (2 equivalent)      29 of 30 (2 equivalent)
lane, control mutants      20 of 20                     20 of 20
lane, lines and branches   99.85 %, 99.615 %            99.85 %, 99.615 %
========================== ============================ ============================

From the top's mutant log::

    PASS  mutants      2 of 2 items passed, 790 s
    100,control,caught,test=masked,"rtl/lane/vpu_lane_skip.sv:199: ..."

and the lane's::

    PASS  mutants      2 of 2 items passed, 284 s
    1,all,caught,test=masked,"rtl/lane/vpu_lane_arbiter.sv:37: ..."

4 Survivors that no output shows
================================

Top 0 (lane 2 scoreboard, element 14 counted as written from a done value
of 13). In the mutated netlist the changed compare reads the port that
reports an operation without an active element in the lane. That port
always carries the slot's own element count, so the slot is marked
complete and every element as written, whatever the compare gives. The
done count itself does not pass through the compare.

Top 2 (lane 1, bank 1 arbiter, request 4 taken as set in the wrap-around
search for the turn). The pointer stays one-hot, so requester 5 is always
in the first search. The wrap-around search is reached only when no
requester at or after the pointer requests. Any request below 4 is found
before 4, and a lone request at 5 is found in the first search. The changed
result therefore appears only while nothing requests, and the pointer does
not move then.

Top 17 (lane 1, read buffer 2, capture not cleared by reset). Capture then
follows the grant through reset, which can load the buffer once more in
the first reset cycle. Every read that an element uses is granted again
after the reset and loads the buffer before the element reads it, so the
extra load is never read. A reset in mid-operation followed by new
operations, which ``test=reset`` runs nine times, cannot tell it apart
for the same reason. No case was added.

Top 29 (load path, bit 4 of the in-flight sum stuck at 0). The sum is the
beats in flight to a lane plus the beat sent this cycle less the entry
freed. Ready is high only while the sum leaves room for two more beats in
the eight-entry buffer, so the sum is at most 9. A lane frees only an entry
that the spine has counted, and a reset clears the spine's counts and the
lanes' buffers together, so the sum is never below 0 and bit 4 is never
set. A reset-then-run case cannot change that.

Lane 29 (store queue entry 2, done count one lower for odd, non-final
elements). A store writes no register, so the issue stage never names a
store's slot as the producer of a source, and no operation chains on a
store's done count. The spine reads the count only to compare it with the
lane's element count for completion. The final message sets the full
count in the same cycle as in the clean design, and a non-final count is
below the element count with or without the mutant. No cluster output can
change, and the lane's bench sees only the cluster's ports.

5 Not run
=========

Gate-level runs with the new bench were not made. Coverage and the mutant
check were run at both levels (section 3). The pair bound was checked only
at ``A = 32``.
