.. ===========================================================================
.. boundary_hold.rst : runs toward boundary hold from the clock structure
.. ===========================================================================

=========================================================
Run record: boundary hold from the clock structure
=========================================================

Release 1.0 (run records "closure of the top's IR, clock and slew" and
"release 1.0") closed hold at the lane boundary and at the load/store pins
with hold cells that sit on the load/store interface's setup paths. This
record holds the runs that trace that to its causes and change the
structure: the load edge register's clock gate, the clock of the registers
that capture the load/store inputs, one reference for the cluster's ports,
the lanes' minimum port delays and the flow's hold margin. Every run was
made on this machine (15 cores) in a working build folder
(``/var/cache/agogo-r11``), with the thread count given. Failed and
superseded trials are listed with the others.

1 Causes and changes
====================

================================== ======================================= ==========================
Cause                              Change                                  Run that shows it
================================== ======================================= ==========================
The worst ``lsu_ld_*`` path ended  The beat registers' clock gate takes    Section 2, rows
at the load edge clock gate's      the ``lsu_ld_ready`` flop as its        "release 1.0" and
enable: the gate's clock arrives   enable (``vpu_load_path``); the beat    "ready enable"
ahead of its registers by its own  registers load in every ready cycle,
tree, and its hold cells sat on    and the valid flop records the
the shared ``lsu_ld_valid`` net    transfer
The top and flat timing counted    Flat timing takes the register nearest  Section 5
the cluster's ports from           the mean of the spine's registers, as
different registers (the lanes'    the top's flow and sign-off do
registers joined the flat mean)    (``scripts/flat_design.tcl``)
A port path gets no clock          The capture registers of ``lsu_ld_*``   Section 2, rows "lead"
reconvergence credit against the   and ``lsu_st_ready`` are balanced 40
reference register, so at FF the   ps before the others at SS
capture registers met a reference  (``flow/agogo_vpu/post_cts.tcl``)
about 29 ps earlier and needed
up to 170 ps of hold cells
The lane's -50 ps minimum delay    Minimum delays per port group from      Section 3
was made of clock terms only and   flat timing at FF less 10 ps
credited the spine with no clock   (``scripts/lane_min_budget.py``)
to output
HOLD_SLACK_MARGIN 8 ps was not     Measured drop from the tree to routed;  Section 4
measured                           8 ps (lane) and 11 ps (top)
================================== ======================================= ==========================

2 Trials of the top's tree stage
================================

Each trial ran the top's clock tree stage (``make top-cts``, 6 threads)
from the same placed database of the new RTL, with the release 1.0 lane
views, and was read by ``flow/common/lsu_report.tcl`` (``make
top-lsu-report``, 2 threads): the worst setup path at SS to each endpoint
from the ``lsu_ld_*`` inputs and from ``lsu_st_ready``, with placement
parasitics and the flow's port reference. The release 1.0 row is the same
report on the closure run's tree database. "Under 150" counts the paths
that pass hold cells and have less than 150 ps of setup slack. Figures are
placement estimates; section 5 gives routed ones.

Columns: the hold margin (ps); for the ``lsu_ld_*`` inputs, the paths
with hold cells, those of them under 150 ps, the worst setup slack and the
hold-cell delay on the worst path with cells (ps); the top's hold buffers
after the tree; the worst ``lsu_st_ready`` setup slack (ps).

======================= ====== ========= ===== ====== ============ ======= ===========
Trial                   Margin With hold Under Worst  Hold cells   Hold    lsu_st_ready
                                         150          on worst     buffers worst
======================= ====== ========= ===== ====== ============ ======= ===========
Release 1.0 (8df34be)   8      200 / 200 109   6.6    29.4 (gate   1,428   12.4 (1 path
                                                      enable)              with 75.5)
Ready enable, no lead   8      198 / 199 160   121.2  172.6        1,518   5.7 (1 path
                                                                           with 51.9)
Lead 35 ps              8      198 / 199 34    126.9  129.9        1,326   4.6
Lead 50 ps              8      198 / 199 39    129.8  100.8        1,277   7.1
Lead 45 ps              8      198 / 199 38    129.2  100.4        1,267   6.7
Lead 45 ps              14     198 / 199 53    129.2  120.0        2,580   6.7
Lead 40 ps, new lane    11     198 / 199 21    130.4  116.8        1,432   5.3
views (section 6)
======================= ====== ========= ===== ====== ============ ======= ===========

- The ready enable takes the gate enable off the port: the worst
  ``lsu_ld_*`` path moves from the gate (6.6 ps) to the beat registers
  (121.2 ps), but they then carry up to six hold cells (172.6 ps at SS).
- A lead of 35 ps left four cells on the worst paths, 45 and 50 ps three.
  The earliest register of the 50 ps trial lay 61.7 ps before the mean at
  SS, against sign-off's 62.5 ps limit for port registers. With 45 ps
  and the margin of 11 ps, the tree stage of the evidence run (section 6,
  with the new lane's views) put its earliest register 61.9 ps before the
  mean (425.0 against 486.9 ps), so that run was stopped in global route
  and the lead set to 40 ps. The gate of 82 beat registers reaches no more than about 33 ps of
  lead: it is fed from the column tap with no delay buffer, and its own
  tree sets its arrival.
- Two trials were superseded. The first lead trial let the capture
  registers set the balance target and moved every other register 17 ps
  later; a lead group no longer sets the target. The first reports of
  these trials read the constraints before estimating parasitics, so that
  they took another reference register than the flow; the table above is
  from the corrected script.
- One run of the top's tree stage (``make top-cts``) started a build of the
  lane in the same folder as the lane's own run, because the lane's views
  had been removed for that run; the two tree stages of the lane wrote the
  same database (294 hold buffers each), the top's attempt stopped, and
  the top's trials then named the release 1.0 views explicitly.

3 Lane minimum delays
=====================

``scripts/lane_min_budget.py`` on the closure run's sign-off folders (func
mode, one sta session a corner, 2 threads, about 335 s each) gave the
figures and budgets of the budgets document, section 1.6
(``doc/reports/lane_min_budget_release_1_0.rpt``). The constraints of the
lane take them; ``signoff run signoff/vpu_lane.toml --early`` on the lane's
global placement passed ``sdc``, ``constrained`` and ``exceptions`` with
them (20, 19 and 3 items).

The lane's tree stage with the new minimum delays (``make lane-final
lane-views``, 8 threads, from the closure run's placed lane) inserted 294
hold buffers, against 977 in the closure run, and global route 30 against
32.

The script fails on constraints without the groups' minimum delays and on
a sign-off folder without parasitics (seen).

4 Hold margin of the flow
=========================

``make own-hold-drift`` (``scripts/hold_drift.py``, 4 threads, 7 min 54 s)
on the closure run's databases, with the constraints that built them,
gave the figures of the budgets document, section 1.7
(``doc/reports/hold_drift_release_1_0.rpt``). It fails on a missing or
estimated SPEF, a SPEF with a line cut in half and an unparsed table line
(seen). The margin of each level is the 99th-percentile drop from the tree
to routed at FF, rounded up, not below a margin whose routed database had
no miss: 8 ps for the lane (4.1 ps measured) and 11 ps for the top (10.3
ps). The lane's run of section 5 was already in its tree stage with 8 ps.

5 One reference for the cluster's ports
=======================================

The top's flow and sign-off count the cluster's port budgets from the
register nearest the mean arrival of the spine's registers, since the
lanes are timing views there. Flat timing counted from the register
nearest the mean of every register, the lanes' included, about 19 ps later
at SS. Flat timing now finds the spine's register before it reads the
constraints (``scripts/flat_design.tcl``). ``make own-flat-timing
own-path-excerpts own-clock-report`` (4 jobs) on the closure run's sign-off
folders, with the release 1.0 databases unchanged, gave:

=================================== ================= ================= =================
Figure (func)                       Flat, lane        Flat, spine       Top's sign-off
                                    reference         reference         (release 1.0)
                                    (release 1.0)     (this record)
=================================== ================= ================= =================
Setup, SS, worst                    17.83 ps          35.00 ps          35.0 ps
``lsu_ld_*`` inputs, setup SS       21.54 ps          38.72 ps          40.5 ps
``lsu_st_ready``, setup SS          17.83 ps          35.00 ps          36.8 ps
Load/store port hold, FF            22.64 ps          9.91 ps           --
Hold, FF, worst                     3.49 ps           3.49 ps           3.5 ps
=================================== ================= ================= =================

The register taken at SS is the one that the top's sign-off took
(``u_load_path.g_pair[0].g_lane[0].data[31]``); at FF the flat session took
``u_scoreboard.g_slot[0].counts[34]`` and the sign-off
``u_op_port.g_entry[0].entry_word[35]``, both nearest the same mean. The
two timings of the same paths now differ by 1.8 ps or less. The port hold
at FF falls by 12.7 ps, since the data are now seen as early as the top's
repair saw them.

6 Run of both levels
====================

Both levels were run through the flow in the working build, each from its
placed database: the lane from the closure run's placed lane (the lane's
RTL and placement inputs are unchanged), the top from a placement of the
new RTL. The flow inputs of both are those of commit efe0f19. This
is not a ``make signoff`` from a fresh clone.

- Lane: ``make lane-final lane-views FLOW_CORES=8``, 15:21 to 16:54, of
  which detailed route about 70 min (12,427 router markers after the first pass,
  0 after the fifth). Its tree stage's files were also written once by a
  second start (section 2), after which ORFS took the tree database as new
  and ran global route again; that second global route was stopped, the
  stage files' dates were set in their order, and the final stage ran from
  the routed database. The ECO stage found nothing to repair: setup 45.8 ps,
  hold 6.2 ps, no slew or capacitance miss.
- Lane sign-off: ``signoff run signoff/vpu_lane.toml -j 4`` on these
  databases: ``SIGNOFF PASS vpu_lane: 29 passed`` (lock compared, DRC and
  LVS included), setup +45.8 ps (func SS), hold +5.0 ps (FF), IR 0.499%,
  clock-pin slew 24.4 ps, power 56.68 mW, cell area 4,053.5 um2, 28 min.
- Top: ``make top-final top-views FLOW_CORES=8`` from the placed top, with
  the new lane's views, from 17:02 (an earlier start with a 45 ps lead
  was stopped in global route, section 2). The tree stage inserted 1,432
  hold buffers, global route 65; detailed route took about 68 min (5,539
  markers after the first pass, 0 after the fifth). The ECO stage read
  setup 43.1 ps, hold 1.5 ps and two slew pins, added one buffer and
  resized two cells, and began to route the whole top again. That route
  was stopped for time after 8 min; the stage's output was set to the
  routed database without the change and the final stage ran on it
  (18:43). The two slew pins therefore stay in this run.
- Top sign-off, partial: ``signoff run signoff/agogo_vpu.toml --only
  lock,placement,grid,size,structure,design,equiv,macros,crossings,lvs,``
  ``parasitics,electrical,slack,corners,routing,power,exceptions,``
  ``constrained,clocks,sdc,ir,levels,goals -j 6`` (10 min): 20 passed;
  ``electrical`` failed on the two slew pins (place2483/Y 0.3496 ns and
  place2487/Y 0.3368 ns against 0.32 ns at SS); ``macros`` failed on 12
  differences between the lane LEF that the top was placed with (release
  1.0) and the new one (the implant layers' obstructions among them);
  ``goals`` had no bench figure, since the bench was not in the run.
  Setup +47.1 ps (func SS), hold +1.46 ps (FF) and +14.1 ps (SS), clock
  slew 29.5 ps, port-register skew 48.9 ps, IR 1.347%, power 344.19 mW,
  cell area 2,373.9 um2. DRC, the bench, coverage, mutants, the gate-level
  runs and the RTL check were not run at the top; the top's bench,
  coverage and mutants passed on the new RTL by themselves (``--only
  design,bench,coverage`` and ``--only mutants``, the same five surviving
  mutants as release 1.0), and the CI trial of commit 8a51f68 passed
  (``.ci/run`` in a fresh clone with an empty HOME, 2,053 s).
- Own checks on both levels (``make own-checks`` with 4 jobs, then
  ``own-lane-min-budget``, ``own-hold-drift`` and ``own-budgets``; copies
  in ``doc/reports/*_boundary_run.rpt``): flat timing PASS (setup +43.85
  ps at SS, hold +1.46 ps at FF, no failing endpoint), clock report PASS
  (latest sink 472.1 ps, skew 83.2 ps at SS and 53.7 ps at FF), cell mix
  PASS (hold buffers lane 0.58%, top 4.60%; SLVT lane 8.50%, top 7.01%),
  partitions and IR split PASS, budget slack with no negative figure. The
  hold drift of this run confirms the margins (suggested 8 and 11 ps; no
  routed endpoint below 0 at either level). The figures by part are in the
  budgets document, section 3.3.
- Not run here: scan shift and four-state simulation, the top's views,
  the hand-off package, and the release runs.

7 Open
======

- One ``make signoff`` from a fresh clone of the release 1.1 commit,
  placed beside the lock, from an empty build folder, and ``signoff run
  --release`` at both levels. In that run the top's ECO stage routes its
  change, and the top is placed against the new lane's views, which
  addresses the ``electrical`` and ``macros`` failures above.
- 20 ``lsu_ld_*`` setup paths keep hold cells under 150 ps of setup slack
  (budgets, section 3.3), after three trials of the capture lead and the
  measured margin; the limit is the missing clock reconvergence credit on
  port paths against sign-off's 62.5 ps limit for port registers.
- The load distribution and the issue paths keep hold cells that flat
  timing estimates they do not need (by 4.99 and 30.40 ps at FF).
