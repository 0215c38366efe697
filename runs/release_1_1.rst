.. ===========================================================================
.. release_1_1.rst : run record of release 1.1
.. ===========================================================================

======================
Release 1.1 run record
======================

1 What was built
================

Release 1.1 is built by one ``make signoff FLOW_CORES=10 CORES=5
SIGNOFF_ARGS=--record`` in a fresh clone of commit 4f0d3bf, placed beside
the working checkout so that ``signoff``'s lock check reads the locked
limits, from an empty build folder. The commit holds the changes of the run
record "boundary hold from the clock structure" (load edge gate, capture
lead, one port reference, lane minimum delays, hold margins), the finish
times of the interface datasheet's section 3.6 with their bench checks (run
record "tests for the surviving mutants of release 1.0") and report paths
relative to the repository and the build folder. A trial of the same
command on commit e102d57 was stopped in the lane's detailed route when
those bench changes were ready, so that the release run would hold them.

The run started on 2026-12-24 at 21:24. The machine also ran the CI trial
(``.ci/run`` on a fresh clone of 4f0d3bf with an empty HOME: ``make test:
every step passed``, 1,748 s) during the lane's flow.

2 Lane
======

================================ ============ ============================================
Part                             Time         Result
================================ ============ ============================================
Lane flow, RTL to GDS and views  21:24-22:54  detailed route 52.6 min; ECO stage: nothing
                                              to repair
Lane ``signoff run``             22:55-23:06  SIGNOFF PASS, 28 passed, lock compared
(beside the top's flow)
Lane release run, ``--release``  23:11-23:40  SIGNOFF PASS, 29 passed; record: 16 of 16
``-j 4``, own ``--out``                       items passed
================================ ============ ============================================

The lane's sign-off figures equal those of the working run of commit
efe0f19 (run record "boundary hold from the clock structure", section 6):
setup +45.8 ps (func SS), hold +5.0 ps (FF), cell area 4,053.5 um2, IR
0.50% (3.49 mV), clock-pin slew 24.4 ps, skew 31.8 ps, port skew 15.6 ps,
power 56.68 mW, utilisation 54.1%, mutants 96.7% (29 of 30) and 100% of
control, coverage 99.85% of lines and 99.62% of branches, DRC 0 and LVS
pass. Mutant 1 of release 1.0 is now caught; mutant 29 survives (run record
"tests for the surviving mutants of release 1.0", section 4).

Hold cells in the input cone of each lane port group on the final database
(``make lane-cone-report LANE_STAGE=6_final``, 2 threads, after the lane's
sign-off): issue 6 of 1,750 cone cells, load 100 of 135, st_credit 0 of 2,
the same as the working run.

3 Top
=====

================================ ============ ============================================
Part                             Time         Result
================================ ============ ============================================
Top flow, RTL to GDS and views   22:55-01:04  detailed route 55.1 min; ECO stage changed
                                              four cells and routed the level again (57
                                              min)
Hand-off views                   01:04        every view of both levels (MANIFEST)
Top ``signoff run``              01:05-02:25  SIGNOFF FAIL, 25 passed; failed:
                                              routing, drc, lvs, electrical
================================ ============ ============================================

The top's flow placed the spine against the lane's new views from its
start. Its post-route ECO stage found two slew pins on the routed database,
changed the netlist and routed the level again. The stage's report::

    routed database: setup 42.4 ps, hold 2.3 ps, slew 2, capacitance 0 pins
    2 cells added, 2 resized, 0 moved, 0 removed; 8 nets touched, wires of all 15576 routed nets removed
    after the change: setup 48.7 ps, hold 0.8 ps, slew 9, capacitance 0 pins
    router markers 0, every net routed: yes
    change kept

The change made slew worse, and the stage kept it because it judged only
the router's markers. The top's sign-off (``SIGNOFF FAIL agogo_vpu (not
signed off): 25 passed; failed: routing, drc, lvs, electrical``) read the
same nine pins, and rule markers that the router had not reported::

    FAIL  electrical   11 of 13 items passed, 336 s
            fail slew/func/SS: 9 pins over; worst u_scoreboard.done_flags[45]$_DFF_P_/D 0.423 ns (at most 0.32), wire5258/Y 0.4128 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed, 694 s
            fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 108.423 um
    FAIL  routing      5 of 17 items passed, 993 s
            fail rules/Corner_Spacing/M3: 876 in .../routing/violations.txt
            fail rules/Min_Area/M2: 12251 in .../routing/violations.txt
    FAIL  drc          2 of 7 items passed, 4486 s
            fail rule/M3.S.6: 769 of 'Min. corner-to-corner spacing between two M3 : 20nm' ... stock blocks have none
            fail rule/V1.M2.EN.2: 11793 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none

The routing check's markers by rule: corner spacing 81 (M2), 876 (M3), 243
(M4) and 20 (M5); minimum area 12,251 (M2), 950 (M3), 647 (M4), 273 (M5)
and 3 (M6); five more on one net. The flow's own route of the same level
had none in the closure run (release 1.0), so these come from the stage's
own route. Its pin access, global and detailed route lack the platform's
``FASTROUTE_TCL`` (routing layers and layer adjustments) and the hooks of
the flow's route stages; which difference leaves the markers was not
traced. The stage now makes no change unless ``ECO_ROUTE`` is 1, so a
``make signoff`` keeps the routed database with its own misses.

The other figures of the top's sign-off: setup +43.9 ps (func SS), hold
+0.8 ps (FF), IR 1.347%, clock-pin slew 34.2 ps, port skew 51.9 ps, power
344.31 mW, 11,040 cells after synthesis, cell area 2,400.1 um2, bench 16 of
16, gate-level 24 of 24, mutants 86.7% and 100% (control mutant 100 now
caught), coverage 99.90% and 99.76%.

The nine pins, from the final report of the level (``6_finish.rpt``):

=================================== ======= ======= =====================================
Pin                                 Slew    Limit   Net
=================================== ======= ======= =====================================
``u_scoreboard.done_flags[45]/D``   423.02  320     driven by ``wire5258`` (HB1xp67)
``wire5258/Y``                      412.81  320     added by the ECO stage
``_13285_/Y``                       354.97  320     ``iss_count[30]`` to lane 5
``_10533_/Y``                       354.80  320     ``ld_data[176]`` to lane 5
``_10528_/Y``                       353.24  320     ``ld_data[181]`` to lane 5
``_10580_/Y``                       337.38  320     ``ld_data[64]`` to lane 2
``place2528/Y``                     333.63  320     ``ld_present`` of lane 2
``_10570_/Y``                       326.54  320     ``ld_data[74]`` to lane 2
``_10557_/Y``                       320.48  320     ``ld_data[87]`` to lane 2
=================================== ======= ======= =====================================

Cause, read from the logs and the databases:

- The stage loads the design with ORFS's ``load_design``, which applies no
  ``DONT_USE_CELLS``, so ``repair_design`` buffered a 109 um net with
  HB1xp67, a delay cell that the flow never uses as a buffer. That cell
  drives the worst pin.
- The other pins are the load distribution's long nets to the two east
  lanes (one inverter at x = 9 to 32 um driving about 310 um of wire) and
  one issue net. A probe of the same pins (``get_property slew_max``, SS)
  read 203 to 256 ps at global route, 182 to 334 ps on the routed database
  and 320 to 355 ps after the ECO stage's new route. The flow's global
  route repair (``SLEW_MARGIN`` 30) targets 224 ps and left five of them
  above that. A new route of the level moves these slews by up to about
  60 ps, so a repair with the ECO stage's margin of 10% fixed two pins and
  the new route put seven others over.
- The same ``repair_design -slew_margin 30 -cap_margin 20`` run again on
  the global route database, after ``estimate_parasitics
  -global_routing``, reports ``Found 86 slew violations``, ``Inserted 2
  buffers in 86 nets`` and 0 remaining, yet the timer then reads the same
  203 to 256 ps on these pins. Why the repair counts them as met was not
  traced.
- The missing GDS wire belongs to ``net4201``, from the hold cell
  ``hold4202`` to the scan input of a store window flop. The route of the
  ECO stage ends it with an M2 segment 3 nm long and with no extension
  (``VIA23 ( 46740 * ) ( 46737 * 0 )`` in the sign-off's DEF), which the
  GDS does not hold. How the stream drops it was not traced.

Fix in the flow (``flow/common/eco.tcl``): the stage applies the flow's
``DONT_USE_CELLS``, repairs slew with the 30% margin of the global route
stage, and refuses a change after which slew, capacitance, setup or hold
is worse than on the routed database. The stage with these changes ran once
on a copy of this run's routed top (8 threads, ``ECO_ROUTE`` not yet
gated)::

    routed database: setup 42.4 ps, hold 2.3 ps, slew 2, capacitance 0 pins
    33 cells added, 38 resized, 0 moved, 0 removed; 135 nets touched, wires of all 15576 routed nets removed
    after the change: setup 54.6 ps, hold 1.5 ps, slew 1, capacitance 0 pins
    router markers 0, every net routed: yes
    change kept

One slew pin was left, and the database went through no sign-off, so its
routing rules are unknown.

4 Slew at the lane pins
=======================

The slew probe above read 532 ps at ``u_lane5/ld_data[26]``, the far end of
the net whose driver read 256 ps. The lanes' timing views give their input
pins no slew limit, and the top's constraints set none on the design, so
neither the flow's repair nor the top's sign-off judged those pins. On the
global route database of this run (``estimate_parasitics
-global_routing``, SS), 299 lane input pins read over 320 ps, 68 of them
``ld_*`` pins, and the worst 1,074.6 ps. With ``set_max_transition 320
[current_design]`` read after the constraints, ``repair_design
-slew_margin 30 -cap_margin 20`` on the same database found 189 slew
violations, inserted 457 buffers in 189 nets, and left no pin over 320 ps.

Read the same way on the routed databases with sign-off's extracted SPEF
at SS, release 1.0's top (the closure run of 8df34be) drives 204 lane input
pins over 320 ps, 47 of them ``ld_*``, worst 782.6 ps at
``u_lane2/ld_data[5]``; the top of this run drives 265, 70 of them
``ld_*``, worst 1,203.0 ps at ``u_lane5/ld_data[30]``.

A trial of the top's flow from synthesis to global route, with
``set_max_transition 320 [current_design]`` in the top's constraints (commit
7b6b3db), this run's lane views and 3 threads, gave these repair figures
against the run's own:

========================================== ================ ================
Step                                       This run         With the limit
========================================== ================ ================
Placement repair: slew violations,         198, 187 in 93   88, 198 in 88
buffers in nets
Global route repair: slew violations,      159, 97 in 136   37, 57 in 37
buffers in nets
Global route hold repair: endpoints        64               798
Global route hold buffers                  65               1,785
Global route setup, worst after repair     0.678 ps         29.745 ps
========================================== ================ ================

The limit repaired the nets, but the hold repair after it took 1,785
buffers, mostly on scan inputs of the store FIFO's output registers, which
sit behind a clock gate. A design limit also binds the clock nets, and a
repair of the gated clock nets would explain later capture clocks there,
but this was not traced. With the hold-buffer limit of 10% at stake, the
limit was taken out of the constraints again (the revert of 7b6b3db), and
the item stays open: a limit that binds only data pins, or the lanes'
views with an input slew limit, is the next trial.

5 Own checks of the run
=======================

The run's own checks read the databases above, the top's as the ECO stage
left it. Flat timing of both netlists with sign-off's extracted parasitics
(``make own-flat-timing``, 4 jobs), worst slack in ps:

====== ====== =========== =========== ========== ==========
Mode   Corner Setup WNS   Setup TNS   Hold WNS   Hold TNS
====== ====== =========== =========== ========== ==========
func   SS     29.48       0.00        15.51      0.00
func   FF     191.87      0.00        0.80       0.00
shift  SS     799.71      0.00        15.51      0.00
shift  FF     998.36      0.00        0.80       0.00
====== ====== =========== =========== ========== ==========

The load/store interface by part in the same run (path excerpts, func mode
at SS; "below 150" counts the paths with hold cells and less than 150 ps of
setup slack):

======================== ====== ========== ======== ============ ==========
Part                     Paths  With hold  Worst    Hold cells   Below 150
                                                    on the worst
======================== ====== ========== ======== ============ ==========
``lsu_ld_*`` pins        200    198        128.92   104.19       138
``lsu_st_*`` pins        211    0          43.82    --           0
======================== ====== ========== ======== ============ ==========

Both parts meet the release 1.0 figure plus the hold-cell delay that it
carried (49.7 and 17.83 ps), and the store side carries no hold cell. The
load side keeps 138 paths with hold cells under 150 ps, against 20 in the
working run of efe0f19, so the aim stays missed. The clock report gives a
latest sink of 492.3 ps at SS and a skew of 95.9 ps (limits 600 and 100
ps; 472.1 and 83.2 ps in the working run). The cell mix gives hold buffers
of 0.58% (lane, 324) and 5.42% (top, 1,783) of cell area, and SLVT shares
of 8.50% and 6.84% of cells. The lane minimum budget passes (the
constraints' delays lie inside the budgets that this run's flat timing
gives for every group), and the scan shift, four-state, partition and IR
split checks pass.

These figures rest on a top that failed its sign-off. They are not release
figures, and the budgets document keeps the working run's figures for
section 3.3.

Copies of the run's flat timing, path excerpts, clock report, cell mix,
lane minimum budget and hold drift reports are in ``doc/reports/`` with the
suffix ``_release_1_1_run``. The run's own reports named its checkout's
folder in their "Run" line; the copies name the commit only, as the own
checks now do. The run took ``make signoff: 19275 s, exit status 1``
(321 min), with the top's ECO route (57 min) and DRC (75 min) in it.
