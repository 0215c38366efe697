.. ===========================================================================
.. design_review.rst : design review findings and their coverage
.. ===========================================================================

=======================
Agogo-VPU design review
=======================

1 Findings
==========

Rows DR-1 to DR-13 come from a review of the design specification against
the requirements, in which concrete cases were worked by reading. No flow or
simulation was run for it. Rows R2-1 to R2-6 are further cases found later by
reading the specification. Rows R5-1 to R5-6 come from the run records and
reports of release 1.0, and rows R6-1 to R6-4 from the bench, the flow and
the own checks after them. This document records the findings and what covers each, and it
describes no review meeting. Every fix below is part of the design
specification or the interface specification.

The coverage names testbench runs by their plusarg (``test=NAME``), the two
Murphi models (``murphi/lane_scoreboard.m`` for the lane, ``murphi/top_issue.m``
for the top), the RTL assertion on the chaining bound, and placed timing
runs. A row names what covers the case, not a result.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A slot is reused while the top still holds its old counts of 32. A
       ``vadd v9`` passes its WAW check against the new ``vfma v9`` in that
       slot, writes first and is overwritten. The old flags retire with the
       new operation.
     - serious
     - Slot phase bit, toggled at issue and returned by the lanes. Counts
       and flags count only while the phase matches.
     - ``test=chain`` (four ``vl = 8`` operations, then ``vfma v9`` and
       ``vadd v9``). Phase property of the top model.
   * - DR-2
     - With ``vl`` not a multiple of 8, a store waits forever for lanes that
       have no element in its last beat, and early beats of a short load
       shift every later load.
     - serious
     - The issue word carries the beat count. Each load takes exactly that
       many entries. Stores send indexed messages with an end mark.
     - ``test=beats`` (``vl`` 1, 7, 8, 9, 13, 191, 192, all-zero mask, early
       LSU beats; 191 and 192 are ``32 x LANES - 1`` and ``32 x LANES`` with
       six lanes).
   * - DR-3
     - A consumer longer than its producer waits in a lane for a count that
       never passes the producer's element count, and the cluster hangs.
     - serious
     - A read of element ``e`` waits only while the producer's count is at
       most ``e`` and below its element count.
     - ``test=chain`` (producer ``vl`` 0, 1, 8, 13, 191 against a consumer
       of 192). Deadlock property of the lane model with unequal counts.
   * - DR-4
     - A queued consumer keeps a producer tag for a slot that is reused by
       a store chained on that consumer, so each waits for the other.
     - serious
     - A lane clears every tag naming slot ``s`` when it captures an
       operation into ``s``.
     - ``test=review`` (the sequence). Lane model with four slots and a
       slot reused while a consumer waits.
   * - DR-5
     - ``vl`` above ``32 x LANES`` puts a 33rd element in a lane, which lands
       in the next register.
     - serious
     - Such operations, reserved opcodes and nonzero reserved bits are
       rejected and complete in order with the illegal flag.
     - ``test=illegal`` (``vl = 32 x LANES``, ``32 x LANES + 1``, 511, each
       reserved opcode). Reference model at ``LANES`` 6, 7 and 8.
   * - DR-6
     - A registered ``lsu_st_ready`` sends a beat twice when ready rises and
       drops one when it falls.
     - serious
     - ``lsu_st_ready`` drives the clock-gate enables of the store output
       register and skid entry through one buffer.
     - ``test=stall`` (random and alternating ready during 32-beat stores).
       Setup slack of the ``lsu_st_ready`` path at SS.
   * - DR-7
     - A five-cycle store credit loop with four credits gives 0.8 beats per
       cycle.
     - serious
     - The send decision adds the incoming credit flop, so the loop is four
       cycles. No register may be added on those wires.
     - ``test=workload`` (stores at one beat per cycle). Placed timing of the
       window and credit paths at SS.
   * - DR-8
     - A masked FMA after a compare waited for the whole compare, so a mask
       bit was read 36 cycles after its write.
     - serious
     - Mask RAW is chained. The skip stage uses mask bits below the mask
       producer's done count.
     - ``test=chain`` (compare then masked FMA at ``vl = 256``). Chaining
       bound assertion. ``test=random`` (seeds 1 and 2) with random masks.
       The case is written for ``vl = 256``; with six lanes it runs at 192.
   * - DR-9
     - A sparse masked store moved 32 beats, 31 of them empty, so it took far
       longer than its active elements.
     - serious
     - Stores carry ``lsu_st_index`` and ``lsu_st_last`` and drop empty beats
       except a final one. Loads still move all their beats.
     - ``test=masked`` (1, 4 and 32 active elements in the busiest lane,
       finish time and beats).
   * - DR-10
     - Older operations held a bank's read port for 32 cycles, so a chained
       read came 27 cycles after its producer's write.
     - serious
     - Round robin over at most six requesters per bank, giving the 8-cycle
       bound.
     - ``test=review`` (the sequence). Chaining bound assertion. Bound
       property of the lane model.
   * - DR-11
     - The ready outputs stay high in the first cycle of ``rst_n``, so a
       transfer in that cycle is ambiguous.
     - minor
     - The sequencer and the LSU are in the core reset domain, and that
       transfer is void on both sides.
     - ``test=reset`` (``rst_n`` in mid-traffic with ready high).
   * - DR-12
     - A ``rst_n`` pulse shorter than a ring period is missed by the ring
       side, so an access during it gets no error.
     - minor
     - ``rst_n`` lasts at least 32 ``clk`` cycles and ``ring_rst_n`` at least
       8 ring cycles.
     - ``test=reset`` and ``test=ring`` (each reset alone and both, at the
       minimum length, in each cycle of a transfer, access right after).
   * - DR-13
     - A lane with no active element had no rule to finish its done count.
     - minor
     - The skip stage moves the count to the element count once older
       elements are written.
     - ``test=masked`` (all-zero mask on each unit).
   * - R2-1
     - A masked load with every element inactive finishes in each lane before
       its beats arrive and retires. A later load is issued and overruns the
       lane's queue of two loads, which still holds the old one.
     - serious
     - A lane holds a load's done count below its element count until it has
       taken the full beat count.
     - ``test=review`` (loads A, B and C at full length, A under an all-zero
       mask). ``test=masked``. The spine also counts each lane's load credits
       before a load counts as complete.
   * - R2-2
     - A lane that has sent its end mark sends the first message of the next
       store, and the window mixes it into a beat of the current store. An
       end-mark-only entry at beat 0 also pulls the beat index down.
     - serious
     - A lane's entries after its end mark are ignored until the store's
       last beat has left. End-mark-only entries take no part in choosing
       the beat index.
     - ``test=review`` (store S1 with one element in lane 0 and six in lane
       1, then a dense store S2). ``test=random`` (seeds 1 and 2). Window
       property of the top model.
   * - R2-3
     - Under a mask still being produced, a lane sends an element's message
       before it knows whether a later element is active, so the end mark
       cannot be placed.
     - serious
     - Each message is held until the next active element is found or the
       remaining mask bits are known zero.
     - ``test=review`` (compare writing ``m1`` chained into a store under
       ``m1`` with one active element in lane 0). ``test=masked``.
   * - R2-4
     - Beats sent for a rejected load are taken by the next load, which
       loads wrong data.
     - minor
     - The interface specification states that a rejected load or store
       moves no beats, and the sequencer applies the same legality rules.
     - ``test=review`` (a rejected load followed by a legal load).
       ``test=illegal`` (rejected loads and stores between dense loads).
   * - R2-5
     - The top's IR check had no power figure for the lanes, so it would
       pass on a mesh that carries no lane current.
     - serious
     - The top's power check draws each lane's signed-off power, with its
       12 mW of SRAM, at the lane's M6 supply pins. The top's locked limits
       have no such entry. The sign-off tool takes a hardened block's power
       from that block's own run unless the configuration names a figure, so
       the lane's run, whose limits give 1.5 mW per SRAM, supplies it.
     - The top's power and IR check in its sign-off run. The first routed
       top was run (run record "cluster top level routed"). Its check drew
       the lanes' current from the lane's own run and failed at 6.7% (VDD)
       and 13.7% (VSS), which led to the wider mesh.
   * - R2-6
     - The 8-cycle bound ignored the read collision rule. A chained read that
       meets the write of its word's other half after five lost rounds comes
       at ``W + 9``, or later if it loses its turn.
     - serious
     - The done count is raised when the write is fixed, one cycle before
       the write. A read blocked by a collision keeps its turn. The worst
       case is ``W + 8``.
     - Chaining bound assertion, which fails when a waiting read is not
       granted by its seventh cycle in L2. ``test=review`` (load into ``v0``,
       chained store, FMA and ALU contending for bank 0, and parts 7 to 9).
       Bound property of the lane model.
   * - R5-1
     - Seven mutants survived the bench of release 1.0. Top 100 (an ALU
       operation with no active element in a lane) and lane 1 (the read order
       in a shared bank) delayed completion within every bound that the
       interface datasheet then stated. Lane 29 changes only the lane's
       ``sb_done`` port, which the lane's bench does not see.
     - moderate
     - The interface datasheet states an exact finish time for each operation
       class, with and without active elements, and a bound for an FMA and an
       ALU operation that share a bank. The bench holds every timed operation
       to them. The arguments for top 0, 2, 17 and 29 and lane 29 are written
       in the run record of the surviving mutants. The lane's bench still
       compares only the cluster's ports, since it is the cluster bench with
       the lane inside, and no lane-level bench or model exists. Lane 29
       stays a listed survivor.
     - ``test=masked`` (310 timed finishes, 108 of them shared-bank pairs),
       which catches top 100 and lane 1. The mutant check of both levels in
       the release 1.1 ``make signoff``.
   * - R5-2
     - Committed reports and the hand-off copies named the build machine's
       folders by absolute path, so a report read differently from another
       checkout.
     - minor
     - The hand-off copies and the committed copies write every path relative
       to the repository or to the build folder (``build/``).
     - The hand-off reports and MANIFEST of the release 1.1 ``make signoff``.
       The committed reports were rewritten by the same script.
   * - R5-3
     - The worst ``lsu_ld_*`` and ``lsu_st_ready`` paths of release 1.0 ended
       at clock-gate enables. The load edge gate's clock came about 125 ps
       before its registers, and its hold cells sat on the shared
       ``lsu_ld_valid`` net.
     - serious
     - The load edge gate is enabled by the ``lsu_ld_ready`` flop, so no input
       port reaches a gate enable on the load side. The store output gate
       keeps ``lsu_st_ready`` as enable. Its paths carry no hold cell once
       the capture registers are clocked 40 ps early.
     - Path excerpts of flat timing in the release 1.1 ``make signoff``. The
       bench, coverage and mutants of both levels on the changed RTL.
   * - R5-4
     - The top's own timing and flat timing counted the cluster's ports from
       different registers. Flat, the mean of the level's registers included
       the lanes', so the same ``lsu_*`` paths moved by about 19 ps.
     - serious
     - Flat timing takes the spine register nearest the mean of the spine's
       registers, as the top's flow and sign-off do.
     - Flat timing and the top's sign-off of release 1.0, read again with the
       one reference (setup 35.00 ps flat against 35.0 ps at the top), and
       the release 1.1 ``make signoff``.
   * - R5-5
     - The lane's hold budget of -50 ps was made of clock terms only. It gave
       the spine's launch no clock-to-output, so the lane carried hold cells
       that flat timing does not need.
     - moderate
     - Each lane port group's minimum delay comes from flat timing at FF
       (the extremes of the launching registers' arrivals, their minimum
       clock-to-output and wire) less 10 ps. The top checks the spine's share
       through the lane views' hold arcs.
     - ``make own-lane-min-budget`` in ``make signoff``, which fails when
       the lane's constraints lack a group's minimum delay or give one above
       its budget (``make checks-fail`` feeds it such a table), and the
       issue-cone count of hold cells in the run record of boundary hold.
   * - R5-6
     - The lanes' timing views give their input pins no slew limit, and the
       top set none on the design, so the top drove lane inputs with edges
       far over the kit's 320 ps (release 1.0: 204 pins, worst 782.6 ps at
       SS) and no check at either level saw it.
     - serious
     - Open. A limit of 320 ps on the whole design repaired the nets in a
       trial to global route but took 1,785 hold buffers there, so it was
       not kept.
     - Run record "release 1.1", section 4 (the probe at SS and the trial).
       No check covers it yet.
   * - R6-1
     - A ring write accepted just before a core reset waited for the refresh
       handshake in flight and could reach the ``clk`` registers up to about
       77 ns after its last word, after a reset of the minimum 40 ns that
       started after the word, so the register read back the written value
       after the reset. The derivation of the minimum length counted the
       synchronizer only.
     - serious
     - The ring station drops a pending write whose request is not yet up
       when it sees the core in reset, and raises no write while it sees the
       reset. The derivation counts the write's last request (design
       specification, section 5).
     - ``test=ring_core_reset`` (456 cases, 82 failed before the change) and
       the ``rst_n`` sweep of ``test=ring``, which now asks for 0.
   * - R6-2
     - The flow's hold margins were set to cover only the 99th-percentile hold
       drop from the tree to the routed database, on the ground that the
       post-route ECO stage repairs the rest, but that stage makes no change
       unless ``ECO_ROUTE`` is 1.
     - moderate
     - Margins of 10 ps (lane) and 14 ps (top); the top's falls short of the
       99.9th-percentile drops of release 1.0 (17.8 ps) and of c14130c (17.3
       ps) because 18 ps exceeds the hold-buffer limit (budgets, section
       1.7). The ECO stage's route had broken the deck's rules because the
       stage wrote its database after OpenRCX's extraction, which drops the
       router's minimum-area patches; it now writes the database first and
       repairs a routed miss by default.
     - Sign-off's hold check at FF of both levels, ``make own-hold-drift``
       in ``make signoff``, and a forced stage test on the routed top with
       sign-off of its result (run record "post-route ECO route and lane
       minimum delays, layout and sign-off", section 2).
   * - R6-3
     - The lane's minimum-delay check printed PASS whatever the constraints
       held, and the ``sb_*`` outputs had -40 ps against a budget of -48 ps.
     - moderate
     - The check fails on a constraint above its budget. The layout of
       commit c14130c gave budgets 1 ps (load) and 2 ps (store) below the
       constraints, so the load inputs, store outputs and scoreboard outputs
       now take -6, -47 and -58 ps, each at least as far below its lowest
       measured budget as that budget has moved between layouts (budgets,
       section 1.6).
     - ``make own-lane-min-budget`` in ``make signoff``; ``make
       checks-fail``.
   * - R6-4
     - No check measured the insertion delay of the ``ring_clk`` flops.
     - minor
     - The clock report times every ``ring_clk`` flop in the flat sessions
       and holds it to 600 ps at SS.
     - ``make own-clock-report`` in ``make signoff``; ``make
       own-checks-fail`` delays one ring flop by 700 ps.

2 Margins
=========

The budgets close, some narrowly. The narrow ones are listed below, with the
run that measures each.

=============================================== =================================
Margin                                          Measured by
=============================================== =================================
Store credit loop of exactly four cycles        ``test=workload``, placed timing
West pins on M4 and M6 at two-track spacing     Pin placement of the top
Lane utilization near 60% after repair          Placement of the lane
SRAM clock lead of 12 to 18 ps at FF            Clock report and hold buffers
Top's 2.0% IR share with the bump model         The top's IR check
=============================================== =================================
