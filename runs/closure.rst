.. ===========================================================================
.. closure.rst : runs toward sign-off of both levels
.. ===========================================================================

=====================================================
Run record: closure of the top's IR, clock and slew
=====================================================

This record holds every run made to close the three classes that the
uninterrupted ``make signoff`` of commit 6cb2a27 left open at the top
(run record "one uninterrupted make signoff"): static IR drop, clock-pin
slew at the typical corner and slew at the slow corner, with the post-route
ECO stage and the closure ``make signoff`` from a clean checkout. Failed
runs are listed with the others. Each run was made on this machine (15
cores), with the thread count given.

1 Classes before and after
==========================

The table compares the top's sign-off figures of the make signoff of
6cb2a27 with those of the closure make signoff of 8df34be (section 6), read
by ``signoff run signoff/agogo_vpu.toml --only
grid,power,ir,parasitics,slack,clocks,electrical -j 4`` on its databases.

=============================== ================================== ======================================
Class                           Before (6cb2a27)                   After (8df34be)
=============================== ================================== ======================================
Top IR drop, VDD                2.75% at u_lane1 (limit 2.0%)      1.347% (9.43 mV) at u_lane2, pass
Top IR drop, VSS                2.71% at u_lane5                   1.071% (7.50 mV) at u_lane4, pass
Clock-pin slew at TT            99.9 ps on 30 pins (limit 60 ps)   24.2 ps worst, 0 of 3,479 pins over
Slew at SS                      0.3265 ns on 1 pin (limit 0.32 ns) 0.2966 ns worst (wire3466/A), 0 over
Setup, func SS                  +40.5 ps                           +35.0 ps
Hold, FF                        +2.5 ps                            +3.5 ps
Clock skew at port registers    --                                 13.6 ps at SS (limit 62.5 ps)
=============================== ================================== ======================================

2 Static IR drop at the top
===========================

2.1 Cause
---------

The drop analysis of ``signoff`` is OpenROAD's ``analyze_power_grid``
with each lane's power (56.69 mW, from the lane's own sign-off run) set on
the lane instance and the feed points of ``signoff/agogo_vpu.bumps.toml``.
The analysis was run the same way on the top's floorplan database (the grid
alone, every cell but the lanes removed, 4 threads), and the network that it
solves was written with ``write_pg_spice`` (``flow/common/pg_spice.tcl``).
The tool's lines for the grid of commit 6cb2a27::

    Net              : VDD
    Worstcase IR drop: 1.91e-02 V
    Percentage drop  : 2.72 %
    Net              : VSS
    Worstcase IR drop: 1.96e-02 V
    Percentage drop  : 2.80 %

These reproduce the sign-off figures (2.75% and 2.71%) within 0.1 point.
Per lane, at the lane's terminal node (mV):

======== ===== ===== ===== ===== ===== =====
Rail     lane0 lane1 lane2 lane3 lane4 lane5
======== ===== ===== ===== ===== ===== =====
VDD      9.9   19.1  18.2  9.1   18.2  17.3
VSS      4.6   16.2  18.4  5.4   17.4  19.6
======== ===== ===== ===== ===== ===== =====

The network shows how a lane's current enters: one terminal node per lane
(``ITermNode_M1_57240_207177`` for ``u_lane0``) joins, through 1 mOhm
each, a node on every one of the lane's 19 M6 supply pins of the rail at
the lane's centre x. From there the current runs along each M6 pin (0.288
um wide, 1.32 ohm per um) to the nearest M6-M7 vias, which stand only
under the top's M7 straps. With M7 every 10.8 um and the lane origins every
115.56 um, which 10.8 does not divide, each lane column meets the straps at
another offset:

========== ============ ================================== =====================================
Column     Centre x     Nearest M7 strap of the rail        M6 resistance, each pin, both sides
========== ============ ================================== =====================================
0 (0, 3)   57.24        VDD 0.64 um, VSS 0.16 um            VDD 0.84 ohm east, 13.4 ohm west
1 (1, 4)   172.82       VDD 3.86 um east, 6.94 um west      VDD 5.08 and 9.15 ohm
2 (2, 5)   288.36       about 5 um on either side           similar to column 1
========== ============ ================================== =====================================

With 19 pins in parallel, column 0 puts about 0.04 ohm between the
terminal and the M7 straps, the other columns about 0.17 ohm: at 81 mA that
is 3.6 mV against 14 mV, the difference between the west lanes and the
others. The rest (5 to 6 mV) is the path through M7, M8 and M9 to the feed
points, about the same for every lane. The drop is therefore set by where
the analysis feeds a lane's whole current in (one point, at its centre)
and by how far that point lies from the top's M7 straps. The bump positions
are not the cause: the nearest VDD bump of every lane lies 10.5 to 11.3 um
east-west and 9.2 um north-south of its centre.

Spread over the lane's M6 pin nodes instead, as the lane's own grid feeds
them, the same network drops 0.71% (VDD) and 0.95% (VSS)
(``scripts/ir_map.py``, model "spread").

2.2 Grids tried
---------------

Each grid was built on the same floorplan database with pdngen and analysed
as above (``analyze_power_grid``, 4 threads, about a minute each). The M7
share is the part of M7 that the straps cover.

======================================== ======== ======= ======= ====================
Grid                                     M7 share VDD     VSS     Lanes (VDD, mV)
======================================== ======== ======= ======= ====================
M7 10.8 um (commit 6cb2a27)              10%      2.72%   2.80%   9.1 to 19.1
M7 6.4 um, under the M9 straps           17%      1.88%   1.65%   11.2 to 13.2
M7 3.2 um, everywhere                    34%      1.08%   1.22%   4.9 to 7.6
M7 10.8 um and 3.2 um over the lanes     --       1.37%   0.71%   8.4 to 9.6
  (lane grid; the core straps partly
  overlap the lane straps)
M7 6.42 um (115.56 / 18)                 17%      1.46%   1.29%   8.9 to 10.2
M7 4.28 um (115.56 / 27), chosen         25%      1.33%   1.18%   8.2 to 9.3
M7 3.21 um (115.56 / 36)                 34%      1.25%   1.10%   7.4 to 8.8
======================================== ======== ======= ======= ====================

A pitch that divides the lane pitch gives every lane the same straps over
its own pins, and the offset puts a VSS strap 0.8 um west and a VDD strap
0.8 um east of each lane's centre. Below 4.28 um the gain is small, and the
lane grid (third and fourth rows) left the core grid's straps partly over
the lane straps, which the design rules would have had to pass. The grid
of commit e794cb4 uses 4.28 um. The own solver (``scripts/ir_map.py``) on
the same networks gives, with the point model, 2.73% / 2.80% before and
1.33% / 1.18% after, equal to the analysis', and with the spread model 0.71%
/ 0.95% before and 0.55% / 0.59% after.

Drop maps (point model, M6 and M7 nodes; generator ``make top-ir-maps`` with
``TOP_IR_PDN`` set to the grid script of each commit):
``doc/images/ir_top_before_vdd.png``, ``ir_top_before_vss.png``,
``ir_top_after_vdd.png`` and ``ir_top_after_vss.png``.

3 Clock-pin slew behind the scoreboard gates
============================================

The failing pins of the run of 6cb2a27 were the registers behind the
``u_scoreboard`` slot clock gates, whose registers span about 113 um of the
spine: one gate drove a tree whose leaves spread over that length. The
tree step now gives a gate whose registers span more than 30 um one copy of
itself for each 30 um square that holds its registers (commit 9618e20), on
the same clock, enable and test-enable nets, before the tree is built; each
copy gets its own tree from the column tap's gate root.

- First attempt, failed: the copies were made after the list of gates had
  been taken, so they stayed on the clock pin's net, before the trunk, and
  got no tree (``FLW-0974 ... 44 clock gates``, ``FLW-0975 ... tree builder
  on 51 nets``). The run was stopped at the tree step.
- Second attempt, working build, 6 threads: ``FLW-0976 19 clock gates with
  loads over more than 30 um copied 47 times``, ``FLW-0974 clock clk: 6 lane
  pins, 91 clock gates, 720 registers``, ``FLW-0975 3 taps from clk; tree
  builder on 99 nets``. The balance padded 100 groups to 472.1 ps with 180
  delay buffers. Clock-pin slew at TT with placement parasitics, over all
  3,577 register and gate clock pins: worst 37.0 ps, none over 60 ps.
  Setup 0 ps worst negative, hold +7.93 ps after the tree's repair.

4 Post-route ECO stage
======================

``flow/common/eco.tcl`` runs between routing and the final stage of each
level (``make lane-eco``, ``make top-eco``; ``make lane-final`` and
``top-final`` run it). Its report is ``5_4_eco.rpt`` and its cell list
``5_4_eco_cells.rpt`` in the level's reports folder.

- The timer's fanout count (``sta::max_fanout_violation_count``) crashed
  the first run of the stage on the routed lane (signal 11 in
  ``sta::CheckFanouts::check``). The stage counts slew and capacitance only;
  sign-off's electrical check judges fanout.
- Routed lane, 4 threads, nothing forced::

      [INFO FLW-0960] routed database: setup 26.7 ps, hold 3.3 ps, slew 0, capacitance 0 pins
      [INFO FLW-0960] nothing to repair: 0 cells added, 0 resized; the routed database is kept

- Stage test with a hold margin of 15 ps forced, 4 threads, with the wires
  of the touched nets removed and global and detailed route run
  incrementally: repair added 1,488 hold buffers and 1 slew buffer
  (``RSZ-0032``, ``RSZ-0038``), and the detailed route diverged (459,213
  markers at 40% of its first pass). The run was stopped. The stage now
  repairs hold to 0 ps and refuses a change of more than 100 cells.
- Stage test with a hold margin of 5 ps forced, 4 threads, same method: 2
  cells added (1 hold buffer, 1 slew buffer), wires of 4 nets removed. The
  detailed route again diverged (471,097 markers at 40% of its first pass;
  the flow's own first pass on the lane ends at 8,904). The router had taken
  every net's stored guides and routed them over their own wires. The run
  was stopped. A change is now routed again as a whole: every signal wire
  is removed, and pin access, global route and detailed route run as in the
  flow (commit 8df34be).
- Stage test with a hold margin of 5 ps forced, 4 threads, routed again as
  a whole (commit 8df34be). The stage's report::

      routed database: setup 26.7 ps, hold 3.3 ps, slew 0, capacitance 0 pins
      stage test: hold margin 5 ps forced
      2 cells added, 0 resized, 0 moved, 0 removed; 4 nets touched, wires of all 31205 routed nets removed
      after the change: setup 21.8 ps, hold 6.1 ps, slew 0, capacitance 0 pins
      router markers 0, every net routed: yes
      change kept

  The cells were ``hold4758`` (HB4xp67_ASAP7_75t_R) and ``wire4757``
  (BUFx16f_ASAP7_75t_R). The detailed route went from 12,526 markers after
  its first pass to 0 in 7 passes and took 1 h 56 min at 4 threads, as long
  as a route of the whole lane; the whole stage took 2 h 10 min. So a
  change costs one more route of its level. The stage was not timed on the
  top.

5 Other runs
============

- Top placement against lane views from the lane's floorplan (IR study
  folder, 4 threads) stopped in global placement with ``[CRITICAL
  RSZ-2008] buffering pin input286/Y: wire step options empty``. The same
  scripts placed the top against the routed lane's views without it. The
  IR study used only the floorplan.
- Ring reset: a bench part written from the interface datasheet found that
  a ``clk`` register access in the first ring cycle after a ring reset alone
  ended with status 1. The ring station's copy of the core reset now runs
  through a ring reset (commit 83e3d49); the top's bench passes 16 of 16
  items, the lane's bench passes, and the top's mutants (86.7% of 30, 95.0%
  of 20 control) and coverage pass (``signoff run ... --only
  design,bench``, ``--only mutants,coverage``, 4 threads).

6 Closure make signoff
======================

``make signoff FLOW_CORES=10 CORES=5 SIGNOFF_ARGS=--record`` ran in a
fresh clone of commit 8df34be placed beside the working checkout, so that
``signoff``'s lock check read the locked limits, from an empty build folder.
Two earlier starts, of commits 3966a2f and b8800d3, were stopped in the
lane's placement and global route when the ECO stage was found to route a
change wrongly (section 4); neither reached an ECO.

================================ ============ ============================================
Part                             Time         Result
================================ ============ ============================================
Lane flow, RTL to GDS and views  01:04-02:46  detailed route 59.7 min; ECO stage: nothing
                                              to repair (setup +26.7 ps, hold +3.3 ps)
Lane ``signoff run``             beside the   SIGNOFF PASS, 28 passed, lock compared
                                 top's flow
Top flow, RTL to GDS and views   02:46-04:23  detailed route 67.7 min; ECO stage: nothing
                                              to repair (setup +43.5 ps, hold +2.0 ps, no
                                              slew or capacitance miss)
Hand-off views                   04:23        every view of both levels (MANIFEST)
Top ``signoff run``              04:23-05:42  SIGNOFF PASS, 29 passed, lock compared
================================ ============ ============================================

The machine also ran the CI trial and the ECO stage's forced test on the
lane during the lane's flow, so the lane's times are longer than in the run
of 6cb2a27; the thread count of the run was fixed at 10 (flow) and 5
(sign-off).

Lane sign-off: setup +22.3 ps (func SS), hold +6.2 ps (FF), IR 0.50%
(3.49 mV), clock slew 24.0 ps, skew 30.8 ps, power 56.69 mW, utilisation
54.6%, 30,162 cells after synthesis, mutants 93.3% and 100%, coverage
99.8% lines and 99.6% branches, DRC 0, LVS pass.

Lane release run, ``signoff run signoff/vpu_lane.toml --release -j 3`` on
the same databases after the lane's sign-off had written its figures:
``SIGNOFF PASS vpu_lane: 29 passed``, the record compared.

Top sign-off: ``SIGNOFF PASS agogo_vpu: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record`` (lock compared, levels and goals pass),
from 04:23 to 05:42 (DRC 77 min). Setup +35.0 ps (func SS), hold +3.5 ps
(FF), IR 1.347% (VDD) and 1.071% (VSS), clock-pin slew 24.2 ps at TT,
power 343.74 mW, 11,197 cells after synthesis, cell area 2,412.1 um2, DRC 0,
mutants 86.7% and 95.0%, coverage 99.9% lines and 99.8% branches. A
partial run made beside it on the same databases (section 1) read the same
grid, power, ir, parasitics, slack, clocks and electrical figures.

Own checks on the closure databases, run from the clone with their own
output folder while the run's own steps waited for the top's DRC (``make
own-flat-timing own-clock-report own-cells own-floorplan``, 4 jobs, and
``scripts/ir_split.py``):

===================== ======= ==================================================
Check                 Result  Figures
===================== ======= ==================================================
Flat timing           PASS    func SS setup +17.83 ps, FF hold +3.49 ps; shift
                              SS +760.29 ps; no failing endpoint
Clock report          PASS    latest sink 470.1 ps at SS, skew 62.8 ps (limits
                              600 and 100 ps)
Cell mix              PASS    hold buffers lane 1.79%, top 4.64% of cell area;
                              SLVT lane 8.33%, top 4.78% of cells
Partitions            PASS    lane 54.6%, spine 12.4%, channels 5.38 to 5.42 um
IR split              PASS    VDD 0.499 + 1.347 = 1.846%, VSS 0.494 + 1.071 =
                              1.564% (limit 3.0%)
===================== ======= ==================================================

The run's own steps then passed the scan shift ("29 chains shift their
netlist length and inversion"), the four-state simulation ("no control
output unknown after reset (RTL and gates)") and its own checks ("own-checks:
every check passed", the same figures as above). The run ended with
``make signoff: 17295 s, exit status 0`` (288.3 min).
