.. ===========================================================================
.. make_signoff.rst : one uninterrupted make signoff in the frozen outline
.. ===========================================================================

===================================================
Run record: one uninterrupted make signoff
===================================================

1 Run
=====

``make signoff FLOW_CORES=10 CORES=6 SIGNOFF_ARGS=--record`` ran once,
without a stop, in a fresh clone of commit 6cb2a27 outside the working
folder, from an empty ``build/``. It rebuilt both levels from their RTL to
GDS, ran ``signoff`` on the lane beside the top's flow and on the top after
it, and then the scan shift, four-state and own checks.

================================ ============ =============================================
Part                             Time         Result
================================ ============ =============================================
Whole ``make signoff``           14,020 s     233.7 min (3 h 54 min), exit status 1:
                                              the top's verdict and the IR split failed
Lane flow, RTL to GDS            4,488 s      detailed route 51 min
Top flow, RTL to GDS             5,137 s      detailed route 58 min
Lane ``signoff run``             beside the   SIGNOFF PASS
                                 top's flow
Top ``signoff run``              about 57 min SIGNOFF FAIL (section 5)
Scan shift, four-state, own      about 8 min  all pass but the IR split (section 6)
================================ ============ =============================================

The figures of both runs were written to ``runs/signoff.csv``
(``--record``). GNU time read 633% CPU over the run and a peak of 14.8 GB
(the top's detailed route).

The clone had no locked limits next to it, so ``signoff``'s lock check read
N/A in both runs; the lock is compared by ``make test`` in CI.

2 Changes since the first frozen-outline run
============================================

Each change comes from a report of that run (run record "frozen outline and
make signoff").

- The south strip under the lanes keeps no row (commit 9740a2c). The rows
  kept for the clock trunk's first buffer had VDD rails that no strap
  reached, and the final report stopped at PSM-0069. The trunk's first
  buffer now stands at the foot of the channel west of the middle south
  lane, which the routed trunk used anyway.
- Clock leaves whose loads span more than 30 um get copies of their buffer
  on the same input net (commit 9740a2c). In this run 23 leaves were split
  with 44 copies.
- The ring pins stand above the channel between lanes 0 and 1 and the scan
  pins above the channel between lanes 1 and 2, on M7, M5 and M3, each with
  its buffer in the channel's top rows (commit 91ccf70).

The cause of the routed detours was found with a global-route experiment on
the first frozen-outline tree database, routed with no rip-up iterations
and a congestion report: every vertical edge over lane 0 reported a
capacity of 0, with the layer adjustment of M7 at 0.25 or at 0, with the
grid's M7 straps removed and with the lane abstract's implant obstructions
removed. The router thus gives the vertical layers over a hardened lane no
capacity in this flow, and no net or trunk can cross a lane at global
route. Pins over the channels avoid the crossing. With them, the longest
ring or scan pin guide was 12 um (``ring_clk`` aside, 117 um to its first
tree buffer), against 254 um before.

3 Flow
======

The stage times and results of the top, from its ORFS logs:

=================== ============ ============================================
Stage               Time         Result
=================== ============ ============================================
Global placement    269 s
Clock tree          244 s        23 wide leaves split, balance within 8.6 ps
Global route        433 s        no overflow; M7 0.07% used
Detailed route      3,484 s      0 violations after the last iteration
Final report        242 s        VDD and VSS each in one piece; setup WNS 0
=================== ============ ============================================

The lane's flow took 4,488 s in all and the top's 5,137 s.

4 Lane
======

The lane's result equals that of the first frozen-outline run, figure for
figure (its flow did not change)::

    SIGNOFF PASS vpu_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +22.3 ps at SS, hold +6.2 ps at FF, static IR 0.50%, clock-pin slew
24 ps at TT, 56.69 mW, 54.6% utilization.

5 Top
=====

The top reached GDS in the frozen outline for the first time::

    SIGNOFF FAIL agogo_vpu (not signed off): 22 passed; failed: grid, drc, lvs; open: ir, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Grid, drc and lvs failed only on their pending rows, written for the first
frozen-outline run, under which nothing failed now ("nothing fails under
the pending row ...: remove the row"); the rows are gone from
``signoff/pending`` since. Their own items passed: both supplies in one
piece, 0 DRC violations on the deck's 189 sampled windows (179,437 markers
in the 18 rules that stock blocks break too, not judged), and the GDS's
metal traced to every pin.

=========== ============================================= ==========================================
Check       This run (6cb2a27)                            First frozen-outline run (f8ab19a)
=========== ============================================= ==========================================
timing      pass: setup +40.5 ps (func SS), hold +2.5 ps  pass: setup +3.3 ps, hold +3.4 ps
            (func FF)
grid        pass                                          34 VDD pins cut off in the south gap
drc, lvs    pass                                          not run, no GDS
ir          open: VDD 2.75% at u_lane1, VSS 2.71% at      VSS 2.71% at u_lane5, VDD not judged
            u_lane5 (limit 2.0%)
clocks      open: 99.9 ps at TT on 30 pins (limit 60 ps)  103.4 ps on 63 pins
electrical  open: one pin, place2514/Y, 0.3265 ns at SS   40 pins, worst 0.497 ns
            (limit 0.32 ns)
power       343.66 mW, of which the lanes' 340.15 mW      343.3 mW
=========== ============================================= ==========================================

The 30 clock pins over the limit all hang on one scoreboard gate's leaf.
Its loads span 113 um (x = 122 to 235 um), and it also fed one of the tree
builder's dummy loads (``clkload97``), which kept it from being split. The
The pending list was then rewritten to this run's failures. A run of
``signoff run --only grid,lvs,ir,clocks,electrical`` on this run's
databases with the new list (commit 3d593e2) gave::

    SIGNOFF PARTIAL agogo_vpu (not signed off): 2 passed; open: ir, clocks, electrical; ...

so that every remaining failure stands under a row, and no row is left
without one. Drc was left out of that run for its length; it had
no violation here.

The IR drop is read at each lane's current point; the west lanes read 3.8 and
4.7 mV and the others 16.7 to 19.3 mV.

6 Own checks
============

``make -k scan-shift four-state own-checks`` on this run's databases:

================= ==========================================================
Check             Result
================= ==========================================================
Scan shift        29 chains shift their netlist length and inversion, pass
Four-state        No control output unknown after reset, RTL and gates, pass
Flat timing       Pass: func SS setup +17.8 ps, func FF hold +2.5 ps; shift
                  SS setup +836.4 ps
Clock report      Pass: skew 64.9 ps at SS (limit 100 ps), latest sink
                  532.5 ps (limit 600 ps), SRAM pins 24.1 ps ahead of flops
Cell mix          Hold buffers lane 1.79%, top 6.16%; SLVT lane 8.33%,
                  top 4.97%, pass
Partitions        Lane 54.6%, spine 12.3%, channels 5.38 to 5.42 um, pass
IR split          FAIL: top 2.75% (VDD) and 2.71% (VSS) against its 2.0%
                  share; lane and top 3.25% and 3.20% against 3.0%
================= ==========================================================

The flat setup miss of the first frozen-outline run (-77.5 ps) sat on
scan inputs to the lanes' scan-in pins in func mode, whose wires ran around
lane 0 (about 200 ps of wire on ``scan_in[10]``). With the pins over the
channels it is gone.

7 Trial runs
============

Two top runs with the lane of the first frozen-outline run, in folders of
their own, led to this one:

- Commit 9740a2c to global route (10 threads): no overflow, setup met,
  40 wide leaves split with 67 copies, 78 north port buffers in the spine.
- Commit 91ccf70 to GDS (5 threads), then ``signoff run``: SIGNOFF FAIL on
  the stale pending rows of grid, drc and lvs, which passed, and on the
  record of figures, with ir, clocks (99.9 ps on 30 pins) and electrical
  (one pin at 0.3265 ns) open; setup +40.5 ps, hold +2.5 ps. Its detailed
  route converged from 4,929 violations to 0, as in this run.

A third trial, from the clock tree with dummy loads counted among a leaf's
loads (post_cts.tcl, after commit 6cb2a27), split 26 leaves with 50 copies
on the placed database of this run and routed to GDS (8 threads, detailed
route from 4,920 violations to 0). ``signoff run --only
clocks,electrical`` on it, with the pending list of commit 6cb2a27, read
clock-pin slew 89.9 ps at TT on 26 pins (worst behind the scoreboard's slot
1 gate now) and no electrical miss, so its electrical row failed as stale.
Its other checks were not run. The clock slew stays open.
