.. ===========================================================================
.. ring_reset_layout.rst : run record of the control port reset repair
.. ===========================================================================

==============================================
Control port reset repair, layout and sign-off
==============================================

1 Cause and fix
===============

A ring write to FLAGS, OP_COUNT or ELEMENT_COUNT is passed to the ``clk``
domain by the ring station's request, which waits until the shadow refresh
in flight has returned to idle. The station set ``write_pending`` at the
write's last word and raised the request up to about six ring cycles later,
and nothing dropped a pending write when the station saw the core in reset.
The ``clk`` side applies a write in the cycle in which the request arrives
and drops it only while ``rst_n`` is low. A reset of the minimum 32 cycles
(40 ns) that started just after the write's last word could therefore be
over before the request arrived, and the register read back the written
value after the reset, against the interface datasheet, section 2.1.

The new bench run ``test=ring_core_reset`` writes each of the three
registers, holds ``rst_n`` low for exactly 32 cycles from each ``clk``
cycle 0 to 75 after the write's last word, with the write started in each
of the six ring cycles of the refresh period, and reads the register
afterwards (456 cases). On the RTL before the fix::

    ring core reset: refresh period 6 ring cycles, write pending 5 to 10 ring cycles
    BENCH FAIL OP_COUNT read status 0 data 5a5a0302, expected 00000000, after its write of 5a5a0302 and rst_n from clk cycle 1 after the last word, refresh phase 3 (test ring_core_reset, cycle 11596)
    ring core reset: 456 cases checked, misses FLAGS 20, OP_COUNT 30, ELEMENT_COUNT 32

Every miss had the reset starting at most 33 ``clk`` cycles after the last
word and the write waiting one to five ring cycles for the refresh.

Fix (``rtl/top/vpu_ring_station.sv``, commit bc24937): the station drops a
pending write whose request is not yet up once it sees the core in reset,
raises no write request while it sees the reset, and takes no new write
whose last word arrives then. The latest write request is raised at the
last ring edge before the synchronizer shows the reset, at most 30 ns after
the reset starts, and lands within four ``clk`` cycles, so 35 ns at most,
inside the 40 ns reset (design specification, section 5). After the fix
the run reports ``456 cases checked, misses FLAGS 0, OP_COUNT 0,
ELEMENT_COUNT 0``, and the ``rst_n`` sweep of ``test=ring``, which had
accepted the written value after a core reset, now asks for 0 and passes.
``signoff run signoff/agogo_vpu.toml --only design,bench,coverage``:
design 14 of 14, bench 16 of 16, coverage 3 of 3; ``--only mutants``:
86.7% and 100%, the same four survivors as before (top 0, 2, 17, 29).

Sign-off allows twelve bench runs, so ``test=beats+illegal`` now runs the
two vector files one after the other, each from its own power-on reset.

2 Flow changes in the same layout
=================================

- Hold margins. The post-route ECO stage makes no change unless
  ``ECO_ROUTE`` is 1, so nothing repairs hold on the routed database. The
  margins were raised to cover the 99.9th-percentile hold drop from the
  tree to routed: 10 ps in the lane (8 before) and 18 ps in the top (11
  before). The top's tree stage then stopped::

      [INFO RSZ-0046] Found 3298 endpoints with hold violations.
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      [INFO RSZ-0032] Inserted 3588 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

  3,588 BUFx2 cells are about 10.3% of the top's cell area, over the
  limit of 10%, and endpoints were still 23.4 ps short of the margin. The
  top's margin was set to 14 ps, the 99.9th-percentile drop of the make
  signoff of 4f0d3bf (13.6 ps) rounded up, and the top was built again from
  synthesis (commit c14130c).
- Lane minimum delays: store -26 to -33 ps and scoreboard -40 to -58 ps,
  below the budgets of the earlier layouts (budgets, section 1.6).
- Top slew margin 30% to 42%: routed slew had come out up to 1.49 times the
  slew that repair met at global route, and the timer read up to 1.14 times
  repair's figure at global route, so the target must be at most 320 ps /
  (1.49 x 1.14) = 188 ps.

3 Runs
======

The lane's flow ran with ``make lane-final lane-views FLOW_CORES=10`` in a
clone of commit 2be7f98, from an empty build folder, on 2026-12-25 from
11:47 to 12:44 (3,411 s). Its detailed route ended with 0 violations, and
the ECO stage reported ``routed database: setup 35.9 ps, hold 7.3 ps, slew
0, capacitance 0 pins`` and changed nothing. The clone was then brought to
commit c14130c, whose lane inputs are the same, and ``make signoff
FLOW_CORES=10 CORES=5 SIGNOFF_ARGS=--record`` ran from 13:05 (the attempt at
the top's margin of 18 ps, 12:44 to 13:04, was stopped after the tree stage
failed, and its top results were deleted). Make took the lane's results as
they stood, wrote the lane's views again and built the top from
synthesis.

================================ ============ ============================================
Part                             Time         Result
================================ ============ ============================================
Lane views and ``signoff run``   13:05-13:22  SIGNOFF PASS vpu_lane, 28 passed
Top flow, RTL to GDS and views   13:14-13:55  detailed route 25.4 min, 0 violations; ECO
                                              stage: nothing to repair
Top ``signoff run``              13:55-14:42  SIGNOFF PASS agogo_vpu, 29 passed
Scan shift, four-state, own      14:42-14:58  all pass but the lane minimum-delay check
checks
================================ ============ ============================================

``make signoff: 6748 s, exit status 1``. The lane minimum-delay check
failed, and ``make own-hold-drift``, which make skipped after that failure,
ran alone afterwards (exit status 0), followed by ``make handoff-reports``.

The top's tree stage took 2,529 hold buffers at 14 ps (1,585 endpoints),
and global route 280 more. Its global route repair found 316 slew
violations and inserted 348 buffers in 287 nets, with no overflow. The
top's ECO stage read ``routed database: setup 30.0 ps, hold 3.3 ps, slew 0,
capacitance 0 pins``.

4 Results
=========

The lane's sign-off: setup +35.9 ps (func SS), hold +7.3 ps (FF), cell
area 4,068.5 um2, IR 0.499%, clock-pin slew 24.1 ps, power 56.69 mW,
mutants 96.7% and 100%, coverage 99.85% and 99.62%, DRC and LVS pass. The
top's: setup +29.2 ps (func SS, ``lsu_st_ready`` to the output FIFO's
clock gate), hold +4.4 ps (FF, ``ring_in_data[7]``), worst slew 0.262 ns
against 0.32 ns, IR 1.347% (VDD) and 1.071% (VSS), clock-pin slew 32.8 ps,
port skew 37.7 ps, power 344.47 mW, 11,124 cells after synthesis, cell
area 2,545.7 um2, bench 16 of 16, gate-level 24 of 24, mutants 86.7% and
100% (survivors 0, 2, 17 and 29, as before), coverage 99.90% and 99.76%,
DRC, LVS and routing pass.

The own checks, with the committed copies in ``doc/reports/`` (suffix
``_ring_reset_run``):

=================================== ===========================================
Check                               Result
=================================== ===========================================
Flat timing                         setup +30.91 ps (func SS), hold +4.35 ps
                                    (FF), shift +748.04 ps; PASS
Clock report, ``clk``               latest sink 459.3 ps, skew 77.8 ps (SS) and
                                    50.8 ps (FF); PASS
Clock report, ``ring_clk``          232 flops, 173.3 to 185.4 ps at SS, 99.0 to
                                    106.7 ps at FF, limit 600 ps; PASS
Cell mix                            hold buffers 0.95% (lane, 530) and 8.04%
                                    (top, 2,809); SLVT 8.44% and 4.25%; PASS
Partitions, IR split                spine 13.0%; VDD 1.846%, VSS 1.564%; PASS
Budget slack                        no negative figure; load wire 168.8 ps in
                                    the first cycle against 440 ps; PASS
Lane minimum delays                 load budget 5 ps against 6 ps, store -35
                                    ps against -33 ps; FAIL
Hold drift                          99.9th-percentile drop 7.6 ps (lane), 17.3
                                    ps (top); no routed endpoint below 0 ps
Scan shift, four-state              29 chains; no control output unknown; PASS
=================================== ===========================================

The lane minimum-delay report of this layout::

    load        input  ld_valid, ld_data, ld_present     43.18    15.97  u_lane0/ld_data[21]    5       6
    store       output st_valid, st_data, st_beat, ...   61.17    34.11  u_lane0/st_data[4]   -35     -33
    FAIL: load minimum delay 6 ps is above its budget of 5 ps
    FAIL: store minimum delay -33 ps is above its budget of -35 ps

The store budget moved by 12 ps from the make signoff of 4f0d3bf, more
than the 7 ps set aside. Flat timing meets hold at FF on both groups
(+28.39 and +30.31 ps at the lane boundary), so the shortfall lies in the
budget's 10 ps margin. Both are listed in ``signoff/pending``; renewing the
constraints needs a new layout of both levels, which did not fit this
session.

5 Checks of the project's own scripts
=====================================

- ``make checks-fail`` (in ``make test``) feeds ``lane_min_budget.py`` a
  port table whose scoreboard figure gives a budget of -78 ps against the
  constraint of -58 ps; the script fails with ``FAIL: scoreboard minimum
  delay -58 ps is above its budget of -78 ps``. With the figures of the
  make signoff of 4f0d3bf and the former constraint of -40 ps it failed as
  well (-48 ps budget).
- ``make own-checks-fail`` on this run's tree-stage databases (2 threads,
  own build folder) delays one ``ring_clk`` flop of the damaged flat
  session by 700 ps; the clock report fails with ``FAIL: func_SS: ring_clk
  insertion 909.8 ps at u_ring_station.write_pending$_SDFFE_PN0P_/CLK, 1
  flops over 600 ps``. Every other damaged input was caught as before.
- CI: ``.ci/run`` with an empty HOME on fresh clones of c14130c (``make
  test: every step passed``, 1,297 s, while the top's sign-off ran) and of
  a5b2641 (the same, 1,661 s, beside the trial of section 6).

6 Trial of the post-route ECO stage's route
===========================================

The top's margin cannot cover the hold drop (section 2), so a post-route
repair whose route keeps the deck's rules would close the gap. The stage's
own route broke the rules in the make signoff of 4f0d3bf. One difference
from the flow's route is that the stage never reads the platform's global
route settings (``FASTROUTE_TCL``: layer adjustment 0.25 and the signal
and clock layer ranges). A trial on a copy of this run's routed top, with
``source $::env(FASTROUTE_TCL)`` added before the stage's global route (not
committed), ``ECO_FORCE_HOLD_MARGIN=6`` so that the stage has work, and 6
threads::

    routed database: setup 30.0 ps, hold 3.3 ps, slew 0, capacitance 0 pins
    5 cells added, 3 resized, 0 moved, 0 removed; 16 nets touched, wires of all 17053 routed nets removed
    after the change: setup 24.2 ps, hold 8.1 ps, slew 0, capacitance 0 pins
    router markers 0, every net routed: yes

The detailed route took 49.0 min. After the finish stage and a new GDS,
``signoff run --only routing,lvs,electrical,slack,drc`` gave electrical and
slack PASS, and failed routing and LVS with the same kind of markers as
before: minimum area 13,348 (M2), 967 (M3), 676 (M4), 273 (M5) and 9 (M6),
corner spacing 84 (M2), 982 (M3), 240 (M4), 25 (M5) and 1 (M6), four end
of line markers on one M4 net, and two M2 wires of the database missing
from the GDS. The DRC check was stopped once these were known. The
platform's route settings are therefore not the cause; the router reports
none of these markers, and sign-off's routing check finds them on the
stage's result only. The cause is still not traced, and the stage keeps
making no change unless ``ECO_ROUTE`` is 1.

Not run: ``signoff run --release`` of either level, a second DRC draw, the
lane-level bench of release 1.0's open list.
