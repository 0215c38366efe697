.. ===========================================================================
.. budgets.rst : timing budgets between the lanes and the spine
.. ===========================================================================

========================
Agogo-VPU timing budgets
========================

1 Partition boundary
====================

Every data path between a lane (``vpu_lane``) and the spine of
``agogo_vpu`` runs from a flop on one side to a flop on the other. The scan
ports are the exception (section 1.5). The lane's constraints
(``constraints/vpu_lane.sdc``) give the spine's share of each path as the
port delay, counted from the mean clock arrival at the lane's registers, and
the lane keeps the rest of the period. The period is 1,250 ps in func mode
and 10,000 ps in shift mode. Setup uncertainty (40 ps) and the capturing
flop's setup fall on the capturing side, and clock to output on the
launching side. The shares are derived in the design specification,
section 7.3.

The column "Measured worst slack" is filled by ``make own-budgets``
(``scripts/budget_slack.py``) from the sign-off folders of both levels. Each
cell gives the worst setup slack at SS and the worst hold slack at SS and at
FF over the row's ports, in ps, the lane side first and the spine side
second. The lane side is the lane alone with its extracted parasitics,
against the port delays below. The spine side is the top with its extracted
parasitics and the lane's Liberty views, as the top's sign-off times it. It
therefore includes the lane's own delay behind each pin, and it is the worst
over the six lanes. Until a sign-off run is measured, the cells read "not
yet measured".

The figures below come from the closure make signoff of commit 8df34be (run
record "closure of the top's IR, clock and slew", runs/closure.rst),
measured by the own scripts of commit ff5dfb8, read from the sign-off
folders of both levels.

The lane's own sign-off checks only the lane's share, against the port
delays below. The top's sign-off times the spine's share against the lane's
Liberty view, an abstract, so its slack on these paths is an estimate. Only
the flat timing measures a whole boundary path.

1.1 Issue
---------

The issue word and the core reset reach the lane from the spine's issue and
reset registers. Their budgets are listed below.

====== ==== =================== ========= ========= ========= ==================
Mode   Dir  Ports               Lane      Spine     Hold      Measured worst
                                                    (min)     slack
====== ==== =================== ========= ========= ========= ==================
func   in   ``iss_*``,          650 ps    600 ps    -50 ps    setup 22.5, 342.0
            ``rst_n``                                         hold SS 63.9, 204.4
                                                              hold FF 6.2, 89.9
shift  in   ``iss_*``,          5,000 ps  5,000 ps  -50 ps    setup 4372.5, 9092.0
            ``rst_n``                                         hold SS 63.9, 204.4
                                                              hold FF 6.2, 89.9
====== ==== =================== ========= ========= ========= ==================

1.2 Load
--------

Load beats reach the lane from the distribution register of its lane group,
and the lane returns one credit for each load buffer entry that it frees.
The budgets are listed below.

====== ==== =================== ========= ========= ========= ==================
Mode   Dir  Ports               Lane      Spine     Hold      Measured worst
                                                    (min)     slack
====== ==== =================== ========= ========= ========= ==================
func   in   ``ld_valid``,       650 ps    600 ps    -50 ps    setup 288.6, 503.3
            ``ld_data``,                                      hold SS 113.2, 226.0
            ``ld_present``                                    hold FF 17.8, 95.8
shift  in   ``ld_valid``,       5,000 ps  5,000 ps  -50 ps    setup 4638.6, 9253.3
            ``ld_data``,                                      hold SS 113.2, 226.0
            ``ld_present``                                    hold FF 17.8, 95.8
func   out  ``ld_credit``       500 ps    750 ps    -50 ps    setup 289.3, 770.1
                                                              hold SS 86.0, 134.6
                                                              hold FF 15.1, 59.7
shift  out  ``ld_credit``       5,000 ps  5,000 ps  -50 ps    setup 4789.3, 9520.1
                                                              hold SS 86.0, 134.6
                                                              hold FF 15.1, 59.7
====== ==== =================== ========= ========= ========= ==================

1.3 Store
---------

Store messages go from the lane's output flops to the reorder window at the
west end of the spine, and the window returns store credits. These are
full-cycle paths with no added register (design specification, section
7.4). The budgets are listed below.

====== ==== =================== ========= ========= ========= ==================
Mode   Dir  Ports               Lane      Spine     Hold      Measured worst
                                                    (min)     slack
====== ==== =================== ========= ========= ========= ==================
func   out  ``st_valid``,       500 ps    750 ps    -50 ps    setup 252.3, 636.6
            ``st_data``,                                      hold SS 65.8, 103.8
            ``st_beat``,                                      hold FF 6.6, 49.1
            ``st_active``,
            ``st_last``
shift  out  ``st_valid``,       5,000 ps  5,000 ps  -50 ps    setup 4752.3, 9386.6
            ``st_data``,                                      hold SS 65.8, 103.8
            ``st_beat``,                                      hold FF 6.6, 49.1
            ``st_active``,
            ``st_last``
func   in   ``st_credit``       650 ps    600 ps    -50 ps    setup 337.8, 727.6
                                                              hold SS 99.0, 250.0
                                                              hold FF 9.3, 103.6
shift  in   ``st_credit``       5,000 ps  5,000 ps  -50 ps    setup 4687.8, 9477.6
                                                              hold SS 99.0, 250.0
                                                              hold FF 9.3, 103.6
====== ==== =================== ========= ========= ========= ==================

1.4 Scoreboard
--------------

Each lane sends the done count, phase and flags of every slot to the
scoreboard's count registers beside the issue stage in every cycle. The
budgets are listed below.

====== ==== =================== ========= ========= ========= ==================
Mode   Dir  Ports               Lane      Spine     Hold      Measured worst
                                                    (min)     slack
====== ==== =================== ========= ========= ========= ==================
func   out  ``sb_done``,        500 ps    750 ps    -50 ps    setup 282.3, 859.8
            ``sb_phase``,                                     hold SS 68.1, 66.3
            ``sb_flags``                                      hold FF 7.4, 26.6
shift  out  ``sb_done``,        5,000 ps  5,000 ps  -50 ps    setup 4782.3, 9609.8
            ``sb_phase``,                                     hold SS 68.1, 66.3
            ``sb_flags``                                      hold FF 7.4, 26.6
====== ==== =================== ========= ========= ========= ==================

1.5 Scan
--------

The lane's four chains run to the cluster's scan pins with no spine flop
between, and ``scan_en`` comes from the cluster's port. For these ports the column "Spine" therefore holds the time
outside the cluster as well as the wire to the pin. In both modes each side
gets half the period, and the minimum delay is 0 ps. The budgets are listed
below.

====== ==== =================== ========= ========= ========= ==================
Mode   Dir  Ports               Lane      Spine     Hold      Measured worst
                                                    (min)     slack
====== ==== =================== ========= ========= ========= ==================
func   in   ``scan_en``,        625 ps    625 ps    0 ps      setup 418.2, 145.2
            ``scan_in``                                       hold SS 38.2, 74.3
                                                              hold FF 10.9, 25.9
shift  in   ``scan_en``,        5,000 ps  5,000 ps  0 ps      setup 4793.2, 4520.1
            ``scan_in``                                       hold SS 38.2, 74.3
                                                              hold FF 10.9, 25.9
func   out  ``scan_out``        625 ps    625 ps    0 ps      setup 408.1, 73.5
                                                              hold SS 86.8, 176.2
                                                              hold FF 36.6, 90.8
shift  out  ``scan_out``        5,000 ps  5,000 ps  0 ps      setup 4783.1, 4448.5
                                                              hold SS 86.8, 176.2
                                                              hold FF 36.6, 90.8
====== ==== =================== ========= ========= ========= ==================

1.6 Hold
--------

Each port group's minimum delay (the column "Hold (min)" above is that of
release 1.0, -50 ps on every group) comes from flat timing of both levels:
``make own-lane-min-budget`` (``scripts/lane_min_budget.py``) times the flat
cluster of a sign-off run in func mode, one session a corner, and gives for
every lane port, in ps against the early clock arrival at that lane's
reference register (the register that the lane's own constraints count
from):

- input: the earliest data arrival at the spine's cell that drives the
  port, which is the extreme of the launching registers: the earliest clock
  arrival of any of them, its clock to output and its path to the pin;
- output: the earliest arrival at the lane's driver that the spine's hold
  checks allow, with their 10 ps of hold uncertainty inside.

The budget of a group is its worst port over all lanes at FF, where hold
binds, less a margin of 10 ps; for an output, the 10 ps of uncertainty that
the lane's own check adds again is taken off too. The check fails when a
constraint lies above its group's budget. The budgets of four full runs
and the constraints are listed below, in ps: release 1.0
(``doc/reports/lane_min_budget_release_1_0.rpt``), the make signoff of
commit 4f0d3bf (``doc/reports/lane_min_budget_release_1_1_run.rpt``), that
of commit c14130c (``doc/reports/lane_min_budget_ring_reset_run.rpt``) and
that of commit a187118 (``doc/reports/lane_min_budget_eco_route_run.rpt``),
whose lane was built with the constraints of the last column.

=========== ====== ====================== ======= ======= ======= ======= ==========
Group       Dir    Ports                  Release 4f0d3bf c14130c a187118 Constraint
                                          1.0
=========== ====== ====================== ======= ======= ======= ======= ==========
issue       in     ``iss_*``, ``rst_n``   10      14      12      20      10
load        in     ``ld_valid``,          6       16      5       6       -6
                   ``ld_data``,
                   ``ld_present``
st_credit   in     ``st_credit``          17      24      21      27      17
credit      out    ``ld_credit``          -18     -7      -8      -16     -18
store       out    ``st_*`` but           -26     -23     -35     -28     -47
                   ``st_credit``
scoreboard  out    ``sb_*``               -40     -48     -35     -47     -58
=========== ====== ====================== ======= ======= ======= ======= ==========

A group's budget moved by up to 11 ps (load), 12 ps (store) and 13 ps
(scoreboard) from one run to the next. In the layout of commit c14130c the
load budget fell 1 ps and the store budget 2 ps below the constraints of
then (6 and -33 ps). The load and store constraints were then set 11 and 12
ps below their lowest budget, the scoreboard's stays 10 ps below its
lowest, and the others sit at or below their lowest budget; the layout of
commit a187118, built with them, passes the check with each constraint
between 2 ps (credit) and 19 ps (store) below its budget. A new lane
constraint needs a new layout of both levels, since the top is timed
against the lane's views.

The same delays bind in shift mode, whose clock tree is the same. The SS
figures are larger for the inputs, so the FF ones bind there too. For the
outputs the SS figure of the scoreboard group (60.45 ps) lies above its FF
one: at SS the lane's own check then asks for less than the spine needs.
The lane's clock to output at SS (about twice its 31 ps at FF) is meant to
cover the difference; the flat timing at SS and the top's own timing at SS,
which reads the lane's slow view, check it (section 3.3).

Which level repairs which share: the lane repairs hold inside itself
against these minimum delays. The spine's share is the minimum path from a
launching register to the lane pin (inputs) or from the pin to a capturing
register (outputs); the top's timing checks it against the hold arcs of
the lane's timing views, which carry the lane's own repair, and the top
repairs any shortfall on the spine side. Flat timing of both netlists
checks the whole path. The margin of 10 ps covers the change of the
arrivals from one layout to the next; where a new layout moves a spine
launch earlier than that, the top's repair takes the difference.

1.7 Hold margin of the flow
---------------------------

The flow repairs hold with ``HOLD_SLACK_MARGIN`` after the clock tree and
again at global route. The post-route ECO stage (``flow/common/eco.tcl``)
then times the routed database with its extracted parasitics at both
corners and, where it finds a hold, setup, slew or capacitance miss,
repairs it (hold to 0 ps), routes the level again and keeps the result only
if the router leaves no violation, every net is routed and no figure is
worse; it refuses a change of more than 100 cells. The margin is set so
that this stage has little or nothing to do. ``make own-hold-drift``
(``scripts/hold_drift.py``) times the hold slack of every endpoint of a
level after the tree (placement parasitics), at global route and routed
(sign-off's extracted parasitics), and reports how much it drops. For the
endpoints within 30 ps of hold, at FF, in ps, the four full runs gave the
drops below (``doc/reports/hold_drift_release_1_0.rpt``,
``doc/reports/hold_drift_release_1_1_run.rpt`` for the make signoff of
commit 4f0d3bf, ``doc/reports/hold_drift_ring_reset_run.rpt`` for that of
c14130c and ``doc/reports/hold_drift_eco_route_run.rpt`` for that of
a187118).

=========== ============ ============ ============ ============ ========= ======
Level       Release 1.0, 4f0d3bf,     c14130c,     a187118,     Worst     Margin
            99% / 99.9%  99% / 99.9%  99% / 99.9%  99% / 99.9%  drop, any
                                                                run
=========== ============ ============ ============ ============ ========= ======
vpu_lane    4.1 / 9.5    3.2 / 10.0   3.1 / 7.6    3.1 / 7.5    13.3      10 ps
agogo_vpu   10.3 / 17.8  7.2 / 13.6   6.5 / 17.3   7.8 / 14.3   22.2      14 ps
=========== ============ ============ ============ ============ ========= ======

The lane's margin is the largest 99.9th-percentile drop, rounded up. The
top's covers the 99.9th percentile of the make signoff of 4f0d3bf only. At
18 ps the top's hold repair after the tree stopped at the resizer's buffer
limit (3,588 hold buffers, about 10.3% of the top's cell area against the
limit of 10%) with endpoints still 23.4 ps short of the margin, and the
flow ended there; at 14 ps the top took 8.04% in the make signoff of
c14130c. An endpoint whose drop exceeds its level's margin and that misses
hold on the routed database is left to the ECO stage. In the four runs
no endpoint missed hold at sign-off; in that of a187118, the first with the
stage's repair in place, routed hold at FF was +7.3 ps at the top and +6.4
ps in the lane, and the stage found nothing to repair at either level.
Sign-off's hold check at FF judges the result.

2 Load and store path to the farthest lane
==========================================

The load/store interface has input and output delays of 810 ps, so the
specification leaves about 440 ps of the 1,250 ps period for the wire to
the farthest lane. The cluster spends these 440 ps only between the west
pins and the link registers, which the place script holds within 40 um of
the core's west edge (x = 1.08 to 41.08 um). A load beat then reaches the
farthest lane in two more cycles, through a distribution register, and a
store message leaves the lane in a cycle of its own. The farthest lanes are
lanes 2 and 5 in column 2. The lengths are derived in the design
specification, sections 7.2 and 7.3.

The segments are listed below in the order in which data passes them. The
measured columns are filled by ``make own-budgets`` from the worst setup
path of each segment at SS in func mode, in the top's timing with the lane's
Liberty views. The wire delay is the sum of the net delays along that path
and the buffer delay the sum of its buffer and inverter delays. Row "1 to 3"
adds up the three load segments, whose worst paths need not carry the same
bit.

The figures below come from the closure make signoff of commit 8df34be (run
record "closure of the top's IR, clock and slew", runs/closure.rst),
measured by the own scripts of commit ff5dfb8, read from the sign-off
folders of both levels.

====== ========================== ======================= ================ ============ ============
Step   Segment                    Length                  Budget           Measured     Measured
                                                                           wire delay   buffer delay
====== ========================== ======================= ================ ============ ============
1      ``lsu_ld_*`` pins to the   Within 40 um of the     440 ps, of which 8.0 ps       68.5 ps
       west load registers        core's west edge        about 350 ps for
                                                          buffer and wire
                                                          (estimate)
2      West load register to the  Set by placement        1,250 ps cycle   30.7 ps      82.3 ps
       distribution register
3      Distribution register to   Ends at x = 327 to      600 ps, the      233.9 ps     117.4 ps
       the load inputs of lanes   340 um                  spine's share
       2 and 5
1 to 3 West pins to the farthest  About 390 um, 340 um    Three cycles     272.6 ps     268.2 ps
       lane, in all               along the spine and
                                  49.45 um across
4      Store outputs of lanes 2   From x = 286.36 um, up  750 ps, the      32.7 ps      77.7 ps
       and 5 to the reorder       to 285 um along the     spine's share
       window                     spine and 49.95 um
                                  across
5      Output FIFO register to    Within 40 um of the     440 ps, clock to 12.2 ps      133.8 ps
       the ``lsu_st_*`` pins      core's west edge        pin
6      ``lsu_st_ready`` pin to    Within 40 um of the     440 ps           14.1 ps      38.9 ps
       the store output clock     core's west edge
       gates
====== ========================== ======================= ================ ============ ============

The clock gates of the store output register get their clock ahead of the
flops that they gate, so the ``lsu_st_ready`` path has less than its 440 ps
in practice.

Measured on the closure run (``reports/budget_slack.rpt``), the first cycle
of a load spends 76.4 ps of wire and buffer delay (8.0 ps of wire) against
the 440 ps, and the three cycles of a load to lanes 2 and 5 spend 540.8 ps
in all, of which 272.6 ps is wire. The worst setup slack of each segment is
40.5, 941.0 and 503.3 ps for steps 1 to 3, and 636.6, 139.4 and 36.8 ps for
steps 4 to 6.

3 Clock insertion and path classes
==================================

The clock ``clk`` reaches three groups of clocked cells: the SRAMs' clock
pins, the lanes' flops and the spine's flops. Their arrivals come from the
flat clock report (``reports/clock_report.rpt``), with both levels' netlists
and extracted parasitics, in ps from the ``clk`` port, midway between the
early and late arrival. The figures are those of the closure ``make
signoff`` of commit 8df34be (run record "closure of the top's IR, clock and
slew"), read by the own scripts of commit f27d1ef. The SRAM clock pins'
arrivals rest on the SRAM's typical-only model, so they are estimates.

====================== =============== =============== ===============
Group                  SS min / mean / FF min / mean / Pins
                       max             max
====================== =============== =============== ===============
SRAM clock pins        409.0 / 423.0 / 250.9 / 263.5 / 96 (``rclk`` and
                       437.7           273.9           ``wclk`` of 48
                                                       SRAMs)
Lane flops             422.2 / 447.1 / 254.9 / 274.6 / 21,048
                       470.1           292.7
Spine flops            407.4 / 426.3 / 246.2 / 258.5 / 3,247
                       450.6           275.8
Lane clock pins        245.5 to 262.9  152.6 to 168.2  6
====================== =============== =============== ===============

The SRAMs get their clock 24.1 ps (SS) and 11.0 ps (FF) ahead of the mean
flop of their lane, and the spine flops' mean arrival is 20.8 ps (SS) and
16.1 ps (FF) ahead of the lane flops' mean. Skew over every flop and SRAM clock pin is
62.8 ps at SS and 46.5 ps at FF; the latest sink is 470.1 ps at SS.

Every path class between the three groups is listed below with its worst
slack in func mode, from the flat timing's path classes
(``reports/path_excerpts.rpt``). No path runs between the spine and an
SRAM: every SRAM pin is driven and read inside its lane.

=================== =================== ========= ========= =========
From                To                  Setup SS  Hold SS   Hold FF
=================== =================== ========= ========= =========
Spine flops         Lane flops          260.24    195.32    79.52
Lane flops          Spine flops         646.59    58.11     21.81
Lane flops          SRAMs               187.56    60.19     10.25
SRAMs               Lane flops          810.62    171.96    179.88
Spine flops         SRAMs               no path   no path   no path
SRAMs               Spine flops         no path   no path   no path
=================== =================== ========= ========= =========

The worst hold path of the whole cluster at FF (3.49 ps) runs between two
spine flops, and the worst setup path (17.83 ps at SS) from the
``lsu_st_ready`` pin to the store output clock gate, inside the spine. The cross-boundary classes keep at
least 10.25 ps of hold at FF, on a lane's SRAM write mask.

3.1 Hold repair on the load/store interface
-------------------------------------------

The flat timing also lists, for each part of the load/store interface, the
worst setup path to each endpoint through it (up to 400) and the delay of
the cells that hold repair inserted (``hold<N>``) on each. At SS in func
mode:

=================================== ====== ========= ========== ==============
Part                                Paths  With hold Worst      Hold cells on
                                           cells     setup      the worst path
=================================== ====== ========= ========== ==============
``lsu_ld_*`` pins                   201    200       21.54 ps   28.15 ps
Lanes' ``ld_*`` pins                210    210       388.63 ps  306.67 ps
Lanes' ``st_*`` pins                400    93        631.04 ps  61.47 ps
``lsu_st_*`` pins                   211    1         17.83 ps   none
=================================== ====== ========= ========== ==============

Hold repair did take setup margin on the load side. On the worst path from
the ``lsu_ld_*`` pins, 28.15 ps of hold cells leave 21.54 ps of slack, and
on the load distribution to the lanes up to 350.57 ps of hold cells sit on
a path, with 388.63 ps of slack left on the worst one. The spine's flops are
clocked about 20 ps before the lanes' on average, and each level repairs
hold against its own side of the -50 ps minimum delay at the lane's ports;
most of the cells are the lane's own. In the lane's sign-off timing at SS,
its ``ld_data[23]`` input passes eight hold buffers (about 190 ps) before
its register, whose clock arrives 32 ps after the reference register, to
meet the -50 ps minimum delay of section 1.6 with 10 ps of uncertainty at
FF. The flat timing at FF also gives each boundary path's hold slack less
the delay of its hold cells, an estimate of the slack without hold repair
(loads and wires unchanged). It is listed below.

=========== ====== ========== ========= ========== ============= =========
Lane pins   Paths  With cells Hold FF   Most cells Worst without Below 0
=========== ====== ========== ========= ========== ============= =========
``iss_*``   3,000  3,000      79.52     107.93     15.04         0
``ld_*``    210    210        54.24     135.60     -8.37         30
``st_*``    1,051  133        44.52     87.73      35.05         0
``sb_*``    264    264        21.81     26.04      3.37          0
=========== ====== ========== ========= ========== ============= =========

The issue group is cut at 3,000 paths. Without its cells, the load
distribution would miss hold at FF on 30 of its 210 endpoints (worst -8.37
ps), so cells are needed there, but the worst path keeps 54.24 ps of hold
slack with them, where flat timing needs none. The issue paths would meet
hold with none. The surplus comes from the -50 ps budget, which each
level meets alone. No setup path misses.
The store side carries few hold cells, and the worst store output path has
none.

3.2 Cluster ports
-----------------

The cluster's own port budgets (design specification, section 7.2) are timed
in the same flat sessions, with the sign-off constraints. The worst slack
of each group in func mode is listed below, in ps.

=================================== ================ ========= ========= =========
Ports                               Budget           Setup SS  Hold SS   Hold FF
=================================== ================ ========= ========= =========
``seq_op_*``, ``rst_n`` (in)        500 ps           224.79    57.28     21.40
``seq_op_ready``, ``seq_cmp_*``     560 ps           258.76    197.09    93.08
(out)
``lsu_ld_*`` (in), ``lsu_st_ready`` 810 ps           17.83     68.29     22.64
``lsu_ld_ready``, ``lsu_st_*``      810 ps           158.42    68.21     27.90
(out)
``ring_rst_n``, ``ring_in_*`` (in)  50% of the ring  4,602.40  13.17     5.15
                                    period
``ring_out_*`` (out)                50% of the ring  4,696.37  151.75    77.18
                                    period
=================================== ================ ========= ========= =========

3.3 Hold closure from the clock structure
-----------------------------------------

Release 1.0 closed hold at the lane boundary and at the load/store pins
with hold cells on the interface's setup paths (section 3.1). The changes
that close it from the structure are those of the run record "boundary
hold from the clock structure" (``runs/boundary_hold.rst``): the load edge
gate enabled by the ready flop, the capture registers of the load/store
inputs clocked 40 ps early at SS, one reference for the cluster's ports,
the lanes' minimum delays of section 1.6 and the hold margins of section
1.7. The figures after them come from the run of both levels in section 6
of that record (commit efe0f19, a working build, not a ``make
signoff`` from a fresh clone); those before, from the closure make signoff
of commit 8df34be, with flat timing from the spine's reference (run record
section 5). A hold measure is a hold cell on the path; the capture
registers' lead is one too, on every ``lsu_ld_*`` and ``lsu_st_ready``
register path.

Load/store interface by part, func mode at SS, flat timing (``make
own-path-excerpts``; the worst setup path to each endpoint through the
part, up to 400; the top's own timing is ``make own-budgets``, steps 1 and
6 of section 2, with the lane's timing views). "With hold" counts the paths that pass a hold cell,
"Under 150" those of them with less than 150 ps of setup slack:

====================== ============ ============ ================== ================== ============
Part                   With hold,   Under 150,   Worst with hold:   Worst setup, flat  Worst setup,
                       release 1.0  release 1.0  slack / its cells  (release 1.0,      top's own
                       / after      / after      before / after     spine reference /  timing
                                                                    after)             before / after
====================== ============ ============ ================== ================== ============
``lsu_ld_*`` pins      200 / 198    137 / 20     38.72 / 28.15,     38.72 / 119.12     40.5 / 142.7
                                                 141.91 / 116.29
Lanes' ``ld_*`` pins   210 / 204    0 / 0        388.63 / 306.67,   388.63 / 500.57    --
                                                 500.57 / 211.99
Lanes' ``st_*`` pins   93 / 0       0 / 0        631.04 / 61.47,    631.04 / 673.64    --
                                                 none
``lsu_st_*`` pins      1 / 0        1 / 0        142.47 / 70.56,    35.00 / 47.07      36.8 / 47.9
                                                 none
====================== ============ ============ ================== ================== ============

The ``lsu_ld_*`` part's worst path after the change is the ``lsu_ld_ready``
output (119.12 ps); its worst input path has 141.91 ps. Both meet the
release 1.0 figure plus the hold-cell delay that it carried (21.54 + 28.15
= 49.7 ps), and the ``lsu_st_*`` part its 17.83 ps (47.07 ps, the
``lsu_st_ready`` path to the store output clock gate, which carries no
hold cell). Hold measures remain on the load side: 198 of the 200
``lsu_ld_*`` paths pass two to four hold cells, and 20 of them keep less
than 150 ps of setup slack (worst 141.91 ps with 116.29 ps of cells), so
the aim that no hold measure sits on a path under 150 ps is **not met**
there. The capture registers' 40 ps lead is a hold measure too and sits on
every ``lsu_ld_*`` and ``lsu_st_ready`` register path; the setup slack of
the ``lsu_st_ready`` register paths was not listed separately. What limits
it: a port path gets no clock reconvergence credit against the reference
register, which costs about 29 ps at FF at the same mean arrival, and the
lead that would cover it (about 70 ps at SS) passes sign-off's 62.5 ps
limit for port registers against the mean. Three trials of the lead (35,
45 and 50 ps, run record section 2) and the margin from measurement left
two to four cells on these paths.

Hold cells in the whole input cone of each lane port group, walked from
the ports to the first flops (``make lane-cone-report``; the path reports
are cut at 3,000 paths and do not show them all):

=========== ====== ====== ============ ===========
Group       Ports  Flops  Release 1.0  After
=========== ====== ====== ============ ===========
issue       95     877    470          6
load        34     34     270          100
st_credit   1      1      4            0
=========== ====== ====== ============ ===========

The issue inputs meet hold at FF with the six cells that remain; the load
distribution keeps about three cells a flop where the release 1.0 lane had
eight, since 30 of its 210 paths miss hold at FF without any (section
3.1).

Hold-buffer and SLVT shares of each level (``make own-cells``, hold
buffers as a share of standard-cell area, SLVT as a share of cells; limits
10% and 25%):

=========== ======================= ======================= ==================
Level       Hold buffers, release   Hold buffers, after     SLVT, release 1.0
            1.0                                             / after
=========== ======================= ======================= ==================
vpu_lane    1,009, 1.79%            324, 0.58%              8.33% / 8.50%
agogo_vpu   1,534, 4.64%            1,497, 4.60%            4.78% / 7.01%
=========== ======================= ======================= ==================

The lane's hold buffers fall by two thirds with its minimum delays. The
top keeps about as many, with its margin raised from 8 to 11 ps (section
1.7). The top's SLVT share rose from 4.78% to 7.01%, inside the 25% limit;
the rise was not traced to its cause.

Every cross-boundary class after the change, flat timing, func mode, ps
(release 1.0 in brackets, section 3):

=================== =================== ================ ================ ================
From                To                  Setup SS         Hold SS          Hold FF
=================== =================== ================ ================ ================
Spine flops         Lane flops          308.46 (260.24)  117.65 (195.32)  40.75 (79.52)
Lane flops          Spine flops         673.64 (646.59)  42.79 (58.11)    13.41 (21.81)
Lane flops          SRAMs               178.70 (187.56)  58.71 (60.19)    9.08 (10.25)
SRAMs               Lane flops          810.86 (810.62)  172.90 (171.96)  181.91 (179.88)
=================== =================== ================ ================ ================

Hold is met at SS and FF on every class and in the flat timing as a whole
(worst 14.07 ps at SS and 1.46 ps at FF, setup 43.85 ps at SS). The
latest clock sink is 472.1 ps at SS (limit 600 ps) and the skew 83.2 ps at
SS and 53.7 ps at FF (limit 100 ps; 62.8 and 46.5 ps in release 1.0): the
capture registers' lead widens the spread of the spine's registers. Hold at
the lane boundary less its hold cells (section 3.1's estimate) stays above
0 on every group at FF: issue 30.40 ps (33 paths with cells), load 4.99 ps
(204), store 40.12 ps (none), scoreboard 0.82 ps (193). The issue paths
that still pass a cell (at most 35.68 ps at FF) and the load paths (at
most 81.32 ps at FF) carry more than flat timing needs, because each level
repairs against its own budget with the flow's margin, and on this layout
the spine's data reach the lane inputs later than the release 1.0 layout
from which the minimum delays were derived (section 1.6:
``doc/reports/lane_min_budget_boundary_run.rpt`` gives 31.72 ps for the issue
group and 30.39 ps for the load group at FF, against the constraints' 10
and 6 ps).

4 Reports
=========

``make handoff`` copies this document and the reports listed below into
``build/handoff/``. A report is copied only when it is newer than the final
database of every level that it reads, and the hand-off's ``MANIFEST`` names
every report that it left out.

========================== ============================= ===================================
File in ``reports/``       Made by                       Contents
========================== ============================= ===================================
``vpu_lane_signoff.json``  ``signoff run                 Verdict, figures and items of the
                           signoff/vpu_lane.toml``       lane's sign-off, port budgets
                                                         included
``agogo_vpu_signoff.json`` ``signoff run                 Verdict, figures and items of the
                           signoff/agogo_vpu.toml``      top's sign-off
``flat_timing.rpt``        ``make own-flat-timing``      Setup and hold of both levels
                                                         together, each mode at SS and FF
``clock_report.rpt``       ``make own-clock-report``     Insertion delay at each lane clock
                                                         pin and every SRAM clock pin, and
                                                         the skew across the cluster
``ir_split.rpt``           ``make own-ir``               Static IR drop of each level
                                                         against its share
``cells.rpt``              ``make own-cells``            Hold buffer area and SLVT share of
                                                         each level
``partitions.rpt``         ``make own-floorplan``        Utilization of each level and the
                                                         channels between the lanes
``path_excerpts.rpt``      ``make own-path-excerpts``    Worst setup path in func and shift
                                                         at SS, worst hold path at SS and
                                                         FF, path classes and hold cells on
                                                         the load/store interface
``budget_slack.rpt``       ``make own-budgets``          Port-group slack on both sides of
                                                         the boundary and the load/store
                                                         segments
========================== ============================= ===================================

``make signoff`` builds the views before the top's sign-off and refreshes
the reports with ``make handoff-reports`` once its own checks have run.
Copies of the own reports of the closure run, each under a header that
names its generator and the run, are committed in ``doc/reports/`` (made by
``make own-commit-reports``, ``scripts/commit_reports.py``).
