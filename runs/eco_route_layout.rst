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
