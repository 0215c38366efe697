.. ===========================================================================
.. release.rst : run record of release 1.0
.. ===========================================================================

======================
Release 1.0 run record
======================

1 What was released
===================

Release 1.0 is the pair of routed databases, with their views, that the
closure ``make signoff`` built from a clean clone of commit 8df34be (run
record "closure of the top's IR, clock and slew", section 6): ``vpu_lane``
and ``agogo_vpu`` at ``6_final``, each with SIGNOFF PASS and the lock
compared. Between 8df34be and the commit of this record, no file under
``rtl/``, ``flow/``, ``constraints/``, ``signoff/``, ``tb/`` or
``design.json`` changed; later commits changed documents, run records, the
hand-off packaging in the Makefile and the own scripts that measure the
databases.

2 Release runs
==============

Each release run read the closure run's databases in the clone of 8df34be,
whose ``runs/signoff.csv`` held the figures that the closure run had
recorded (``--record``). A release run compares its figures with that
record and cannot write it.

================================= ============= ===========================================================
Command                           Time          Verdict
================================= ============= ===========================================================
signoff run signoff/vpu_lane.toml 2026-12-24    "SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen,
--release -j 3                    04:33-05:16   antenna, rebuilt, levels, faults"; record: 16 of 16 items
                                                passed
signoff run                       2026-12-24    "SIGNOFF PASS agogo_vpu: 30 passed; not applicable:
signoff/agogo_vpu.toml --release  06:27-07:29   frozen, antenna, rebuilt, faults"; record: 17 of 17 items
-j 6                                            passed
================================= ============= ===========================================================

A first attempt at the top's release run, before the closure run had
written the top's figures into the record, stopped with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``; it judged nothing.

The top's release run, check by check, in seconds from its start:

============ ================ ===== ============ ================ =====
Check        Items            s     Check        Items            s
============ ================ ===== ============ ================ =====
lock         2 of 2           0     clocks       16 of 16         526
placement    4 of 4           27    sdc          21 of 21         531
size         2 of 2           41    bench        16 of 16         631
structure    7 of 7           48    routing      6 of 6           640
design       14 of 14         54    coverage     3 of 3           651
equiv        6 of 6           68    ir           2 of 2           728
grid         7 of 7           131   lvs          7 of 7           769
crossings    6 of 6           312   gatesim      24 of 24         902
parasitics   3 of 3           314   rtl          7 of 7           970
macros       7 of 7           372   mutants      2 of 2           2604
electrical   13 of 13         372   drc          3 of 3           3675
slack        30 of 30         374   levels       1 of 1           0
corners      11 of 11         376   goals        2 of 2           0
power        4 of 4           438   record       17 of 17         0
exceptions   3 of 3           526
constrained  19 of 19         526
============ ================ ===== ============ ================ =====

Its figures: setup slack +35.0 ps, hold slack +3.5 ps, 343.74 mW, 11,197
cells after synthesis, cell area 2,412.1 um2, die 90,979 um2, 16,210 timed
endpoints, 5 exceptions covering 572 endpoints, bench 4,192 cycles and 2
dense elements per lane and cycle; the same as the closure run's.

Notes that the top's release run printed, as it printed them:

- drc: "the deck ran on 189 of the die's 945 windows; --seed draws
  others", and "344614 markers lie in 17 rules that stock blocks break too,
  and are not judged". The lane's runs read "36 of the die's 132 windows".
- equiv: "compared only with scan_en = 0"; "not a full proof: 1 of 11586
  compare points rest on 20000 random cycles
  (u_control_regs.snap_flags[3])".
- mutants: five survivors (0, 2, 17 and 29 of the general draw, 100 of the
  control draw); 86.7% and 95.0% caught against bars of 85% and 70%.
  Section 5 examines them.

3 Hand-off package
==================

The views are those of the closure run's ``make handoff`` (its MANIFEST
names commit 8df34be). That run built the hand-off before its own checks,
so its MANIFEST listed the reports as not handed over. The reports of the
same databases were then made by the own scripts of commit ff5dfb8
(budget slack, cell mix, partitions, IR split) and of commit f27d1ef (flat
timing with path classes, port groups and hold without hold cells, clock
report, path excerpts), and ``make handoff-reports`` of commit f8680e0
copied them, with the budgets, into a copy of that
hand-off folder. Its MANIFEST names the views' commit (8df34be) and the
commit that copied the reports, and lists every one of the nine reports.
Copies of the reports are in ``doc/reports/``.

The MANIFEST of that package, as ``make handoff-reports`` of commit f8680e0
wrote it:

::

    Agogo-VPU hand-off views, commit 8df34be728127eab13b83fff40e47425dd354cfa
    Budgets and reports copied by the checkout at commit f8680e0b6a30993d2e6d65e68928802d44a11aa0
    
    File                                        Bytes  SHA-256
    agogo_vpu/agogo_vpu.gds                  77262898  0fad9490ee00e186b9bbd6fd3d5e4a37975ec16d2eb6baae6197f6182df7c218
    agogo_vpu/agogo_vpu.lef                    118843  59d597f56ab1ec957da0bac28d41d588c1949c76f9b54eb4a07f1b13fa4480ed
    agogo_vpu/agogo_vpu.v                     2050721  b942d39a5ab06ef0b2d8d997d085a59b3e3249762b808a70c2acc60515d2971b
    agogo_vpu/agogo_vpu_fast.lib               482354  8faee0d52bf541ddcfdd4a1ec84cbad84585d69609a9e57bf87e09f46161038b
    agogo_vpu/agogo_vpu_fast.spef            25366413  1fa7fbf08b470b0b6567009653d5aa21b5b61c5bc0b3bf1825982fd5de90ce4b
    agogo_vpu/agogo_vpu_func.sdc                 6462  e1dc9b61d7dcfd487afc7ec4a444095b0a8c719c4c8aaf59edf73b1f7dda7e7c
    agogo_vpu/agogo_vpu_shift.sdc                6465  5d143ddbbb823437fb3f7286d00e6188ec7b3c8dedf6a8295fad36e87a960937
    agogo_vpu/agogo_vpu_slow.lib               483404  6c0e178c89a3d8ea3737d673e9d87a7c56e16c51dd7dbbe4d05a01d91d23aeb0
    agogo_vpu/agogo_vpu_slow.spef            25366413  b1729204597eba2a72db4559b90f08814fe69996ea2dce2f3f4da9286a740a10
    agogo_vpu/agogo_vpu_typical.lib            482665  55c41936ebadac8f9c2568f3ed58a1b69a723d752a2eef0581bc65290d59d5d9
    agogo_vpu/agogo_vpu_typical.spef         25366413  ed486807c1905472aa1c1c24a3811bc6b84ecd23725f6aa88e761fc0252404fd
    budgets.rst                                 24158  161602a701489caeec8901948b3226a169172e03674478841a18d2ff52d19eef
    reports/agogo_vpu_signoff.json              58577  cf7b8fa0dd90711df85e783571b573f96d1944d3594d1a42d66b05694820c20b
    reports/budget_slack.rpt                    14601  e3624a8444949a4277cd2c6fd01307064d0686b072c5ec4b132cc1989b534a82
    reports/cells.rpt                             837  315d2141897f72fc4d576822289e620ada5c06a6218722c226e7059a8aaa576d
    reports/clock_report.rpt                    28582  fc2a6dcd103895d3b0a0cf6fa48662d534f6dfe9287b59423ae2b51b5cbf9efa
    reports/flat_timing.rpt                       915  2d7185077022d030f780f170b3be20d6bc1520116ad5d575e8c11870662c3b40
    reports/ir_split.rpt                          424  73e7eb3662a7a4fd7587ef6d94f90e3b68d7c3c41b366e709e80af9e0cbded9b
    reports/partitions.rpt                        923  1228a3b04d90477c21df10e3ff0ed7f622b976e008e48fda92e71b31feb95eea
    reports/path_excerpts.rpt                   25948  677d62ae804108737dd5b9bfe54473e734ae9aeecfaa5a1d820bc76f73dc14df
    reports/vpu_lane_signoff.json               54134  79febda0e6f19a6ac7b2f3084ed0febe56b19474f4767e726a96eb410665e918
    vpu_lane/vpu_lane.gds                    46984432  3292b8754173ba60cf04851c1cfef17cf9e687f37c9431bf1c1abe677b91baee
    vpu_lane/vpu_lane.lef                       35911  178a2201061d0e15fd66453078e76a1e0dac6c12cf986a6f3ce74c104776c564
    vpu_lane/vpu_lane.v                       3803329  ca3d166093effbb483c15399691dc2e57bf3c79f53fe5df54b03c77c6c79fdab
    vpu_lane/vpu_lane_fast.lib                 178515  021e362fce3f5d9d3661804b7977565c4aec3dc66375c1beb138251724e236fa
    vpu_lane/vpu_lane_fast.spef              57379094  3fdb1b8a1a354bc30c12dbc85da24b7526a537df42da795d128dfdf39619b7e6
    vpu_lane/vpu_lane_func.sdc                   4245  cc6de0df781a5651701119225b229543f69287ebd9b2e80e5e67a75142d7a4cf
    vpu_lane/vpu_lane_shift.sdc                  4248  b3f7d6c7d3c758ca9920e4ea803cd31606c09db63fa659a34a88c6ee20be95c7
    vpu_lane/vpu_lane_slow.lib                 179113  feba4b55ad5b0ed76c7d703408a7043d16dabf7082c3003df8f97bf8e8e4208b
    vpu_lane/vpu_lane_slow.spef              57379094  dfff2d15f11eede73286d836927e66195417e7fb5c9b23dd21727c7b58c71d3a
    vpu_lane/vpu_lane_typical.lib              178725  aa297e87c5f7b656f1db6ce0285c2be2e0378b584c3457a48925c197c87fdf7e
    vpu_lane/vpu_lane_typical.spef           57379094  a61393ca1f6897bda831441f50f378238c8d5962acd235128b637d3f280e8604

Before the reports of ff5dfb8 were made, ``make own-checks-fail`` was run again with
the new flat timing script (path classes and port groups added) on the
closure databases' estimates: "own-checks-fail: every damaged input was
caught" (2026-12-24, 07:18 to 07:25). An earlier attempt had failed in its
flat session, with ``invalid command name "Error:"`` in the session log,
while the path class script was being edited; the repeat of that session
alone, and then the whole target, passed.

4 Not done for the release
==========================

- The DRC deck ran on the windows that the tool drew (189 of the top's 945,
  36 of the lane's 132). Another draw of both levels was started after the
  release (section 6).

- The views were not rebuilt from the commit of this record; they are the
  closure run's.
- No ``make signoff`` ran from the commit of this record. The flow inputs
  are unchanged since 8df34be (section 1), so it would rebuild the same
  databases only if the tools and thread counts are the same.

5 Surviving mutants, examined
=============================

The survivors of the sign-off runs of 8df34be (top 0, 2, 17, 29, control
100; lane 1, 29) were each built from the tool's own command for that
mutant and run with every bench run. Every run passed with each mutant, and
for top 0, 2, 17, 29 and lane 29 every run also took exactly as many cycles
as without it. The clean bench passed at both levels in the same session
(``signoff run --only design,bench,coverage``: 12 of 12 runs, 16.2 s in all
at the top and 16.0 s in the lane; coverage 99.90% and 99.76% at the top,
99.85% and 99.62% in the lane). No bench part was added for them.

===== ================================= ===========================================
Mut.  Change                            Finding
===== ================================= ===========================================
top   Lane 2 scoreboard: element 14     No output changes. That port's value is
0     counts as written at a done value always the slot's own element count, so
      of 13 or 14                       every element is marked written anyway
top   Lane 1, bank 1 arbiter: request 4 No output changes after reset. The
2     taken as set in the wrap-around   pointer stays one-hot, and the changed
      search                            search result appears only while nothing
                                        requests; it never reaches the grant
top   Lane 1 read buffer 2: capture not At most one extra buffer load in the first
17    cleared by reset                  reset cycle, whose data no read uses
top   Load path room check: bit 4 of    The sum lies between 0 and 8 (eight
29    the in-flight sum stuck at 0      buffer entries, one credit each), so bit
                                        4 is never set
top   Lane 4 ALU skip stage: ``sent``   Timing only. An ALU operation with no
100   set at an operation switch        active element in lane 4 finishes 4 cycles
                                        later, within the datasheet's bound
lane  Bank 0 arbiter: the ALU's first   Timing only. The order of bank 0 reads
1     source drops out of one search    changes when ALU and FMA share bank 0,
                                        where the datasheet gives no bound
lane  Store queue entry 2: done count   Changes only the lane's ``sb_done`` port,
29    one lower for odd, non-final      below the target, and the final message
      elements                          sets the full count. The lane's bench
                                        sees only the cluster's ports
===== ================================= ===========================================

While examining lane 1, a vadd.vv with both sources in bank 0 and vl = 192
(``A = 32``) took 60 cycles from acceptance to completion, against the
``A + 24 = 56`` that the interface datasheet then stated for every FMA and
ALU operation accepted alone. The bench had tested the bound only for
sources in distinct banks. The datasheet now states the bound for bank
conflicts separately (section 3.6): ``k x A + 24`` where ``k`` sources
share a bank.

The bench part ``test=masked`` now times 72 more operations accepted alone:
six shapes with two or three sources in one bank (vadd.vv, vmslt.vv,
vfmul.vv, two vfmadd.vv, vfnmsub.vv), unmasked at vl 1, 13, 100 and 192 and
masked at vl 192 and 150 under four masks, each result stored after it so
that the reference model checks it. Measured against ``k x A + 24``:

================================ ===== =================== =============
Case                             A     Cycles (ALU add,    Bound k = 2 /
                                       compare, FMA k = 2, k = 3
                                       FMA k = 3)
================================ ===== =================== =============
unmasked, vl 1                   1     14, 15, 18, 19      26 / 27
unmasked, vl 100                 17    38, 39, 42, 51      58 / 75
unmasked, vl 192                 32    60, 61, 64, 80      88 / 120
every other element, vl 192      16    44, 45, 48, 64      56 / 72
one full lane, vl 150            25    50, 51, 54, 67      74 / 99
================================ ===== =================== =============

The least margin over all 72 is 8 cycles (FMA, one active element per
word). With the 72 limits lowered by 20 and by 9 cycles in a scratch copy of
the vectors, the bench failed ("completed 14 cycles after acceptance, bound
6"; "completed 18 cycles after acceptance, bound 17"); lowered by 8 it
passed with a margin of 0. ``signoff run --only design,bench,coverage``
passes at both levels with the new part (bench 16 of 16 items; coverage
99.90% and 99.76% at the top, unchanged), and ``make vectors-check``
passes. Gate-level runs and the mutant check with the new part are in
section 6.

6 Runs after the release
========================

With the bench of commit 3968173 (section 5), on the closure databases:

- ``signoff run signoff/vpu_lane.toml --only gatesim -j 3``: gatesim, 24 of
  24 items passed (424 s).
- ``signoff run signoff/agogo_vpu.toml --only gatesim -j 3``: gatesim, 24
  of 24 items passed (261 s).
- CI trial, ``.ci/run`` with an empty HOME on a clean clone of 3968173 with
  the locked limits beside it: "make test: every step passed", 1,885 s.
  Its mutant checks gave the same figures and survivors as the sign-off
  runs (top 86.7% and 95.0%, lane 93.3% and 100%).
- Another DRC draw of the lane, ``signoff run signoff/vpu_lane.toml --only
  drc --seed 2 -j 3``: drc, 3 of 3 items passed (849 s), "the deck ran on
  36 of the die's 132 windows".
- Another DRC draw of the top, ``signoff run signoff/agogo_vpu.toml --only
  drc --seed 2 -j 6``: drc, 3 of 3 items passed (2,928 s), "the deck ran on
  189 of the die's 945 windows". Whether the two draws overlap was not
  read, so together they cover at most 378 of the 945 windows.
