.. ===========================================================================
.. eco_route_layout.rst : run record of the post-route ECO route repair
.. ===========================================================================

=========================================================================
Post-route ECO route and lane minimum delays, layout and sign-off
=========================================================================

1 Cause of the ECO stage's broken route
=======================================

The post-route ECO stage (``flow/common/eco.tcl``) routed a change with 0
router markers, but sign-off's routing check found about 13,000 markers on
its result (release 1.1's top; the trial of the run record "control port
reset repair, layout and sign-off", section 6: 13,348 M2 minimum-area
markers and 1,332 corner-spacing markers). The DEF of that trial's result
holds no minimum-area patch on any wire, where the flow's own route of the
same level holds 24,614 (17,301 on M2), and a net such as ``_00000_`` ends
in a bare ``VIA23 VIA12`` stack. The stage wrote its database after the
extraction that measures its result.

On the platform's small example block (its own configuration, 4 threads),
the same steps were repeated one at a time and the patches counted in a
DEF written after each:

=============================================================== =========
Steps after reading the routed block                            Patches
=============================================================== =========
none (the flow's route)                                         498
remove fillers, destroy wires, pin access, global and detailed  501
route, in one session
the same, detailed route in a second session                    501
extraction first, then the same                                 501
extraction, repair, placement, route (the stage's order)        512
the same, then fillers and global_connect                       512
the same, then ``extract_parasitics``                           0
=============================================================== =========

A database written after ``extract_parasitics`` and read in a new session
gave 1,374 minimum-area, 955 short, 2,648 rect-only and 307 spacing markers
in ``drt::check_drc``, against none of those kinds before. OpenRCX rewrites
the wires that it reads. The stage now writes the routed database before
it extracts, keeps that file when it accepts the change, reads the
platform's global route settings (``FASTROUTE_TCL``) before its global
route, and routes a change unless ``ECO_ROUTE`` is 0 (commit 930eba2).
The flow writes no other database after an extraction.

2 Stage test on the routed top of c14130c
=========================================

On a copy of the routed top of the make signoff of c14130c (run record
"control port reset repair, layout and sign-off"), the stage ran with
``ECO_FORCE_HOLD_MARGIN=6``, so that it has work, and 10 threads::

    routed database: setup 30.0 ps, hold 3.3 ps, slew 0, capacitance 0 pins
    stage test: hold margin 6 ps forced
    5 cells added, 3 resized, 0 moved, 0 removed; 16 nets touched, wires of all 17053 routed nets removed
    after the change: setup 24.2 ps, hold 8.1 ps, slew 0, capacitance 0 pins
    router markers 0, every net routed: yes
    change kept

The stage took 2,133 s (detailed route about 30 min). The final DEF holds
24,453 patches (17,221 on M2). After the finish stage and the GDS, two
sign-off runs of the top read that database:

- ``signoff run signoff/agogo_vpu.toml -j 10`` into its own folder: routing
  6 of 6, LVS 7 of 7, DRC 3 of 3 (189 of 945 windows), electrical 13 of
  13, slack 30 of 30; the verdict failed on ``levels`` (no lane sign-off
  run under that build) and on ``record`` (without the lane's run its power
  was 4.31 mW against the recorded 344.47 mW), 28 passed, 1,393 s.
- The lane's sign-off run of the make signoff of c14130c (the same lane
  GDS, compared byte for byte) was copied under the trial's
  ``build/signoff`` and the top run again, ``-j 6``, 2,169 s:
  ``SIGNOFF PASS agogo_vpu: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``; routing 6 of 6, LVS 7 of 7, DRC 3 of 3, record 17 of
  17. Figures: setup slack +23.7 ps, hold slack +8.1 ps, power 344.47 mW,
  cell area 2,546.1 um2, wire length 234,630 um.

The stage's route therefore keeps the deck's rules as far as sign-off
judges them (DRC on its sampled windows). The trial's files are not in the
repository; its changes to the stage are those of commit 930eba2.

3 Layout of commit a187118
==========================

Commit a187118 holds the stage's mend (930eba2) and new lane minimum delays:
the layout of c14130c had derived budgets of 5 ps (load) and -35 ps
(store), below the constraints of 6 and -33 ps, and those budgets had moved
by up to 11 and 12 ps between layouts, so the load inputs take -6 ps and
the store outputs -47 ps (budgets, section 1.6). One ``make signoff
FLOW_CORES=8 CORES=5 SIGNOFF_ARGS=--record`` ran in a fresh clone of
a187118 beside the locked limits, from an empty build folder, on
2026-12-25 from 18:25. The stage test of section 2 and its sign-off runs
shared the machine with it until about 19:20.

=========================== ============ =================================================
Part                        Time         Result
=========================== ============ =================================================
Lane flow, RTL to GDS and   18:25-19:25  hold repair 527 buffers after the tree (489 in
views                                    c14130c), 41 at global route; detailed route
                                         33.3 min; ECO stage: setup 30.4 ps, hold 6.8
                                         ps, nothing to repair
Lane ``signoff run``        beside the   SIGNOFF PASS vpu_lane, 28 passed (DRC 710 s,
                            top's flow   mutants 796 s)
Top flow, RTL to GDS and    19:27-20:10  hold repair 2,494 buffers after the tree (2,529
views                                    in c14130c), 137 at global route (280);
                                         detailed route 25.9 min; ECO stage: setup 35.4
                                         ps, hold 6.4 ps, nothing to repair
Top ``signoff run``         to 20:51     SIGNOFF PASS agogo_vpu, 29 passed (mutants
                                         1,981 s, DRC 2,419 s)
Own checks, hand-off        to 21:07     all passed
=========================== ============ =================================================

``make signoff: 9719 s, exit status 0``. Sign-off figures (``runs/signoff.csv``
holds them): lane setup +30.4 ps, hold +6.4 ps (FF), cell area 4,071.3
um2, 56.69 mW; top setup +39.4 ps, hold +7.3 ps (FF), worst slew 0.273 ns
at SS (0 pins over), cell area 2,531.1 um2, 344.50 mW, IR drop VDD 1.35%
and VSS 1.07%. The project's checks (report copies with the suffix
``_eco_route_run`` in ``doc/reports/``):

- flat timing: func SS setup +30.36 ps, func FF hold +6.78 ps, shift SS
  setup +654.15 ps, no failing endpoint;
- clock report: latest sink 460.3 ps (SS), skew 82.1 ps (SS) and 58.6 ps
  (FF); 232 ``ring_clk`` flops at 172.5 to 182.5 ps (SS);
- cells: hold buffers 1.02% (lane) and 7.58% (top) of cell area, SLVT
  8.43% and 4.38% of cells;
- lane minimum delays: every group within its budget (load budget 6 ps
  against -6; store -28 against -47; scoreboard -47 against -58; credit
  -16 against -18, the closest);
- hold drift: 99.9th-percentile drop from the tree to routed at FF 7.5 ps
  (lane) and 14.3 ps (top); five top endpoints dropped more than the top's
  14 ps margin, none missed hold;
- path excerpts: 41 ``lsu_ld_*`` setup paths with hold cells under 150 ps
  (worst 132.00 ps with 128.77 ps of cells), listed in ``signoff/pending``.

Mutants: lane 96.7% (control 100%), top 86.7% (control 100%), the same
survivors as before (lane 29; top 0, 2, 17, 29).

4 Release runs
==============

Each release run read the databases of the make signoff of section 3 in
the same clone, whose ``runs/signoff.csv`` held the figures that that run
had recorded, each into a folder of its own (``--out``):

================================= ============= ===========================================================
Command                           Time          Verdict
================================= ============= ===========================================================
signoff run signoff/vpu_lane.toml 2026-12-25    "SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen,
--release -j 4                    20:08-20:24   antenna, rebuilt, levels, faults"; record: 16 of 16 items
                                                passed
signoff run                       2026-12-25    "SIGNOFF PASS agogo_vpu: 30 passed; not applicable:
signoff/agogo_vpu.toml --release  20:52-21:17   frozen, antenna, rebuilt, faults"; record: 17 of 17 items
-j 8                                            passed; DRC 1,504 s, mutants 1,208 s
================================= ============= ===========================================================

The lane's release run overlapped the top's flow and sign-off, the top's
the project's own checks. The make signoff built the hand-off package
(``make handoff``); it is not committed. Their figures equal those of the make signoff.
Commit a187118 is release 1.2. The build for release 1.1 (commit 4f0d3bf)
had failed the top's sign-off and no release 1.1 was declared.

5 Not run
=========

- A second DRC draw (``--seed``) of this layout.
- A probe of the slews at the lanes' input pins of this layout.
- A stage test of the ECO stage on the routed lane; its route was judged
  on the top only.
