.. ===========================================================================
.. models.rst : Murphi models of the scoreboard and the top protocols
.. ===========================================================================

===========================
Agogo-VPU protocol models
===========================

1 Models
========

Two Murphi models check the protocols of Agogo-VPU before its RTL is
written. ``murphi/lane_scoreboard.m`` follows one lane's element scoreboard
cycle by cycle, with its tables, banks, read buffers and write port.
``murphi/top_issue.m`` follows the messages between the top and two lanes:
issue, slot phases, completion, load beats, store messages, the reorder
window and the credits. Both are checked by rumur with ``make model``, which
builds each verifier with ``cc -O2 -mcx16``, runs it with four threads and a
limit of 300 s, and fails on an error, a failed invariant, a deadlock or a
time-out. The logs are kept in ``build/murphi``.

Each model holds its rules under test as constants at its head. Setting one
of them to its other value gives the counterexample listed for it in
section 6.

2 Lane scoreboard model
=======================

2.1 Contents
------------

The lane model has four slots, each with a done count and an element count,
and one active and one queued operation for each unit (FMA, ALU, load,
store). A cycle moves every stage at once: the skip stage with its
scoreboard and mask checks, L2 with round-robin arbitration over six
requesters per bank, L3, L4 with one read buffer per source, the FMA
pipeline with its write reservation, A1, and the write stage. Registers v0
and v2 share bank 0 and v1 sits in bank 1, each register is one word of two
elements, and the mask register m1 is written by compares. The top is the
environment. It issues one of ten operations into a free slot in any cycle
in which the top would allow it. Their element counts are 1 or 2, with 2
for compares and the masked load, and 0 or 1 for a load with one beat more
than elements. The load/store unit adds a load buffer entry in any cycle in
which a load still needs one.

2.2 Checks
----------

The model checks the following in every state it reaches:

- a read of element ``e`` returns the producer's value when the producer
  writes ``e``, and the old value otherwise, including a half served from a
  read buffer;
- the skip stage uses only mask bits that equal the in-order mask;
- every write goes to an element that the operation writes, once and in
  element order, with at most one write per bank per cycle;
- no read addresses the word written in the same cycle;
- done counts never fall, and a slot that shows its target has nothing left
  but writes at the coming edge;
- a chained read captures its word in the read buffer at most 8 edges after
  the producer's write edge;
- a lane holding an operation makes progress in every cycle in which the
  top issues nothing and every load gets its beats.

The chaining bound is timed from the cycle in which the element's
scoreboard check passes after waiting on a producer, when its unit's L2 is
free. An element held behind its own unit's previous element is not timed,
because a bank read by six requesters gives each one a sixth of its reads
and no bound holds for a stream of them.

2.3 Sizes and what is left out
------------------------------

The model is cut down to finish in under five minutes. It leaves out FMA
stages E3 to E5 (an FMA element writes five edges after L2, not eight),
lane counts above 2, registers other than v0 to v2, mask registers other
than m1, mask operations, present bits, compares shorter than the lane
count, store credits and load beats sent before a load needs them. The top
names a producer only while it is unfinished. One run with all five FMA
stages was made outside ``make model`` (section 4).

3 Top model
===========

3.1 Contents
------------

The top model has the issue stage with its slot phases, in-order
retirement and WAR and WAW checks on the lanes' counts, two lanes with their
operation queues, load buffers and store credits, the reorder window with
its end marks, the two-entry output FIFO and a load/store unit that stalls
either link at will. The sequencer offers a load ahead of its issue, so the
load/store unit may send its beats early. Each step of a lane moves one
element, takes one load entry or sends one store message, and a consumer
waits on its producer's count in its own lane. After a capture the top sees
the lane's old count and phase until the lane's next report.

3.2 Checks
----------

A message that its receiver does not expect is an error. The model checks
that a slot is captured only after every lane has finished its old
operation, that a lane's operation queue and load buffer never overflow,
that a hazard is cleared and a slot retired only when every lane has
finished the older operation, that every load entry belongs to the load
that takes it, that every store beat belongs to the oldest store, leaves in
order with the mask of its active elements and the last mark on its final
beat, and that window entries and credits stay within their counts. Rumur
reports a deadlock when no step can change the state.

3.3 Sizes and what is left out
------------------------------

The top model has three slots instead of four, two lanes, two window
entries and two store credits per lane instead of four, and two load buffer
entries per lane instead of eight. With four slots the run passed 30 million
states without finishing in 400 s. The operations are one compute, three
loads (vl 1, vl 3 and vl 3 with an all-zero mask) and three stores (vl 0,
vl 4 with elements 1 and 2, and vl 3 with elements 0 and 2). Credits return
in the step that frees their entry, and a retired slot's count is set to one
value, which only a top without the phase check would read. Element
chaining, the pipelines and the bank port belong to the lane model.

4 Results
=========

The table below lists the runs. The first two come from one ``make model``
run (rumur v2025.02.02, four verifier threads, shared build machine). The
third is the lane model with all five FMA stages and the same rules, run
once by hand and not part of ``make model``. No error was found in any of
them.

================= ======================== ============ ============== ======
Model             Size                     States       Rules fired    Time
================= ======================== ============ ============== ======
lane_scoreboard   4 slots, FMA to E2       1,781,769    7,452,218      143 s
top_issue         3 slots, 2 lanes         6,873,380    36,854,184     47 s
lane_scoreboard   4 slots, FMA to E5       2,207,851    9,107,200      178 s
================= ======================== ============ ============== ======

5 Decisions for the specification
=================================

The plan leaves the following open, and the models fix them as stated.
They hold in the runs of section 4 and fail as shown in section 6 when
changed.

- A bank write raises its done count when it is scheduled, one cycle before
  its write edge. A compare writes its mask bit at the end of A1 and raises
  its count at that edge, since the skip stage reads the mask flops
  directly.
- A read blocked by a write to its word in the same cycle keeps its turn,
  and the bank's read port goes to the next requester in turn for that
  cycle. With these two rules a chained read is captured by W+8.
- The skip stage checks one element per cycle against the producer's done
  count, and an element enters L2 only when L2 is empty or being left.
- An ALU element waits in L2 until its write cycle, four edges ahead, is
  free of FMA reservations. A load element enters its write stage only when
  neither the FMA nor the ALU writes its bank at the next edge.
- A read buffer half is recorded with its operation and serves only that
  operation's next element, only if covered when read. It is dropped when
  the operation leaves the lane.
- A load's done count counts buffer entries taken, and its target in every
  lane is the beat count, so a lane with fewer elements than beats stays
  incomplete until it has taken its last entry.
- A capture clears every producer tag that names the captured slot.
- The top clears a hazard and retires a slot only on counts whose phase
  matches the slot's phase, and a store retires only after its last beat is
  accepted.
- After a lane's end mark leaves the window, that lane's later entries wait
  until the store's last beat has left.

6 Counterexamples
=================

Each changed rule gives the failing sequence below, and each sequence is a
testbench case. Registers are as in the models, and a lane's elements are
numbered from 0.

======================= ============================================================ =============================
Rule changed            Failing sequence                                             Check that fails
======================= ============================================================ =============================
Done count at the write load v0 (2 elements), store v0 (1), FMA v1 = v0 x v0 + v2    Chained read by W+8
                        (1), compare m1 = v0 < v2 (2). The three FMA sources and the
                        two compare sources win bank 0 first. The load's second beat
                        comes late, so its second element writes the store's word in
                        the store's turn. The store's read lands at W+9.
Blocked read idles port FMA v2 = v1 x v1 + v1 (2), load v0 (2), compare m1 = v0 < v2 Chained read by W+8
                        (2), store v0 (1), FMA v1 = v0 x v0 + v2 (1), with bank 0's
                        turn at the compare's second source. The FMA writes v2
                        element 1 in that source's turn and the port stays idle. The
                        compare's v0 read then waits behind its other source, the
                        store and the three FMA sources, to W+9.
Blocked read loses turn load v0 (2), compare m1 = v0 < v2 (2), FMA v1 = v0 x v0 + v2 Chained read by W+8
                        (2), store v0 (1). The compare's v0 read collides with the
                        load's second element, loses its turn and waits a full
                        round.
No tag clearing         load v0 with no element and one beat, store v0 (2), store v0 Lane makes progress
                        (1) into the load's freed slot. The first store waits on the
                        second, which is queued behind it.
Half used uncovered     load v0 (2), compare m1 = v0 < v2 (2). The compare reads     Read returns the right value
                        word 0 before the load writes element 1, then serves element
                        1 from the stale half.
Compare count early     compare m1 = v0 < v2 (2), then a masked store v0 (1). The    Mask bit equals in-order mask
                        skip stage reads m1 bit 0 a cycle before it is written.
Load target = count     load v0 with no element and one beat in this lane. It shows  Target means finished
                        complete before it has taken its entry.
No phase check          Two empty stores retire, a vl 4 store takes a freed slot,    Hazard cleared when finished
                        and a load of the same register follows. Its WAR check
                        passes on the old operation's counts.
Load done early         load r0, vl 3, all-zero mask. It retires before any lane has Retired when finished
                        taken a beat.
Lane takes count beats  Two loads of vl 1, beats sent early. Lane 1 takes the first  Entry belongs to its load
                        load's beat as the second load's.
No end-mark hold        store vl 4 with elements 1 and 2, then an empty store. Lane  Beat belongs to oldest store
                        1's end mark of the second store leaves among the first
                        store's beats.
No tag clearing (top)   load r0 vl 1, compute r1 = f(r0) and store r0, both chained  Deadlock
                        on the load. The load retires and a store reuses its slot.
======================= ============================================================ =============================

The phase counterexample uses the retired slot's set count (section 3.3).
In the lane it corresponds to a slot whose old operation had the same lane
counts as the new one, which is the case to put in the testbench.

The table below names the testbench case that drives each sequence. All of
them are parts of the run ``test=review``, numbered as in its vector
generator, and run with six lanes. The models' ``v0``, ``v1`` and ``v2`` are
``v0``, ``v1`` and ``v8``, so ``v0`` and ``v8`` share bank 0. Two elements in
a lane are ``vl = 12`` and one element is ``vl = 6``. Where a write must
fall in one requester's turn, bank 0's turn is first set in every lane by a
lone read of ``v16``, and the part repeats the sequence with the late beat or
the store moved by one cycle each time, so that one repeat meets that turn.

.. list-table::
   :header-rows: 1
   :widths: 18 16 46 20

   * - Rule changed
     - Run and case
     - Sequence in the testbench
     - Check
   * - Done count at the write
     - ``test=review``, part 7
     - Turn at FMA ``vs1``. The second load beat follows the first by 0 to
       9 cycles, and one gap puts the load's element 1 in the store's turn
       after the other five reads.
     - Chaining assertion, data
   * - Blocked read idles port
     - ``test=review``, part 8
     - Turn at the compare's ``vs2`` when the first FMA writes ``v8``
       element 1. In the first series the second FMA waits at issue (WAR on
       ``v1``, and no free slot). In the second the load has finished and the
       second FMA writes ``v17``, so all six reads wait and the port passes
       to the store.
     - Chaining assertion, data
   * - Blocked read loses turn
     - ``test=review``, part 9
     - Turn at the compare's ``vs1``. With the beats back to back the
       load's element 1 meets that read in its turn.
     - Chaining assertion, data
   * - No tag clearing
     - ``test=review``, part 10
     - Load ``vl = 1``, so lanes 1 to 5 hold no element and take one beat.
       The first store has ``vl = 192`` and is held by ``lsu_st_ready`` low,
       two ALU operations take the other slots, and the second store takes
       the load's slot while the first still checks its tag.
     - Watchdog, data
   * - Half used uncovered
     - ``test=review``, part 11
     - The compare reads word 0 between the load's two beats. The old
       ``v0`` gives the opposite compare result.
     - Masked store data
   * - Compare count early
     - ``test=review``, part 12
     - Compare ``vl = 12``, then a masked store ``vl = 6`` under its mask,
       whose old bits are the complement of the new ones.
     - Store beat mask
   * - Load target = count
     - ``test=review``, part 13
     - Load ``vl = 1`` with its beat 20 or 40 cycles late, and a chained
       store.
     - Load completion, data
   * - No phase check
     - ``test=review``, part 14
     - Four operations of ``vl = 192`` retire. A store of ``v20`` takes a
       slot whose old counts equal its own, and a load of ``v20`` waits
       behind it with its beats sent, while ``lsu_st_ready`` is low.
     - Store data
   * - Load done early
     - ``test=review``, part 15
     - Loads ``vl = 3`` and ``vl = 9`` under an all-zero mask, each beat
       late.
     - Load completion, data
   * - Lane takes count beats
     - ``test=review``, part 16
     - Two loads ``vl = 1`` and one ``vl = 12``, with every beat sent before
       the first load.
     - Data of the third load
   * - No end-mark hold
     - ``test=review``, part 17
     - Store ``vl = 12`` with elements 1 and 6, so lane 1 ends at beat 0 and
       lane 0 at beat 1, then an empty store. Lane 0's element chains on a
       late load beat, so lane 1's end mark of the empty store waits in the
       window before the last beat.
     - Store beats, watchdog
   * - No tag clearing (top)
     - ``test=review``, part 18
     - Load ``vl = 1``, a chained ``vadd`` and a chained store of
       ``vl = 192`` held by ``lsu_st_ready``, an ALU operation in the fourth
       slot, and a store that takes the load's slot.
     - Watchdog, data

The load completion check fails when a load completes before the testbench
has transferred all of its beats. Lane 0 holds as many elements as a load has
beats, so its own count keeps every load incomplete until its last beat is
taken, and the check sees the two load rules only together with a fault in
lane 0. The chaining assertion counts from a read's first cycle in L2 and
fails when the read is still waiting in its seventh cycle there (design
specification, section 2.3). It catches the blocked read that loses its turn
(part 9). A count raised at the write moves the read's entry into L2 as well,
so the assertion cannot see it, and no part drove a read port left idle into
a late grant. These two rules rest on the lane model alone.
