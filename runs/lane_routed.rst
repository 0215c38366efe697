.. ===========================================================================
.. lane_routed.rst : lane routed to GDS and full sign-off run
.. ===========================================================================

======================================
Run record: lane routed and signed off
======================================

1 Run
=====

The lane was taken from its clock tree database (RTL of commit cefcd7a,
flow of commit baa7fb0 with the route and finish targets of dfe9bdd) through
global routing, detailed routing, fill and the final report with
``make lane-grt lane-route lane-final`` at eight threads. The views of the
top (abstract LEF, one Liberty view per corner, each written in a session
with that corner alone, GDS and SPEF) were then written with
``make lane-views``. A full ``signoff run signoff/vpu_lane.toml`` followed
on that database.

The flow's figures by stage are listed below. Slack is the flow's own, at
its slow corner.

=============== ============= ============ ============ ========= ==========
Stage           Setup WNS     Setup TNS    Overflow     DRC       Time
=============== ============= ============ ============ ========= ==========
Global route    +13.1 ps      0            0            --        6 min
Detailed route  --            --           --           0         68 min
Final report    +19.8 ps      0            --           0         3 min
=============== ============= ============ ============ ========= ==========

Detailed routing started from 12,694 markers after its first pass, most of
them end-of-line keep-out and shorts on M2, and reached 0 after five passes.
Global routing used half of M2 and 44% of M3, with no overflow on any layer.
Repair after global routing resized three cells and added 22 hold buffers.

2 Sign-off
==========

The first full run took 20 minutes with six jobs and ended SIGNOFF FAIL on
two checks. ``structure`` listed four constant outputs, ``sb_flags`` bits 3,
8, 13 and 18. They are the divide-by-zero flag of each slot, which no lane
operation raises, and the interface keeps the IEEE flag order at the lane
boundary, so they were listed under ``[[allow]]`` with that reason.
``record`` failed because ``runs/signoff.csv`` had no row yet. The second
run, with ``--record``, is in section 3.

The main figures of the first run are listed below.

==================================== ================= =======================
Figure                               Value             Limit or goal
==================================== ================= =======================
Setup slack, func, SS                +24.5 ps          0
Setup slack, func, TT and FF, ps     +208.5, +298.8    0
Hold slack, func, FF, TT, SS, ps     +3.5, 11.8, 23.4  0
Clock latency at SS (mean)           218 ps            --
Clock skew                           29 ps             --
Clock-pin slew                       24.5 ps           60 ps at TT
Port skew                            15.2 ps           30 ps
Static IR drop                       0.50% (3.5 mV)    1.0% (lane share)
Power, workload at TT                56.6 mW           --
Utilization (cells, taps, macros)    61.1%             --
Router markers, DRC                  0, 0              0
Cells placed                         30,807            --
Coverage, lines / branches           99.8% / 99.6%     90%
Mutants, all / control               93.3% / 100%      85% / 70%
==================================== ================= =======================

Every other check passed: lock, design, bench, gatesim, coverage, mutants,
size, equiv, rtl, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained
and exceptions. ``antenna`` does not apply on ASAP7. The LVS note says that
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins and no device was extracted. The SRAMs are black boxes taken as their
LEF pins, and their figures rest on the kit's typical-only model, so the
SRAM timing and power figures are estimates.

3 Recorded run
==============

The second run, with ``--record``, read the same database and configuration
with the ``[[allow]]`` entry. It took 22 minutes with five jobs and ended::

    SIGNOFF PASS vpu_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its figures equal those of section 2 and stand in ``runs/signoff.csv``.

The worst setup path at SS in func runs from the ``iss_unit`` port, with its
600 ps budget counted from the mean arrival, through the issue select into an
operation table entry (excerpt of ``timing/func/SS/setup.rpt``)::

    Startpoint: iss_unit[1] (input port clocked by clk)
    Endpoint: g_table[0].u_table.scalar[24]$_DFFE_PP_
      0.6000    0.8350 v input external delay
      0.0353    0.8740 v hold3901/Y (BUFx2_ASAP7_75t_R)
      0.0350    0.9089 v hold3885/Y (BUFx2_ASAP7_75t_R)
      0.0971    1.1851 ^ _36996_/Y (AND2x6_ASAP7_75t_R)
      0.0735    1.2586 ^ place2968/Y (BUFx5_ASAP7_75t_L)
                1.3592   data arrival time
                1.3837   data required time
                0.0245   slack (MET)

Two hold buffers sit on this input. They fix the port's minimum delay of
-50 ps against the register tree at FF and cost 70 ps of the setup margin at
SS.

4 Open
======

- The lane outline (110.16 x 93.42 um) is the one set before the freeze. At
  61% utilization it is fuller than the 54% that the freeze derives its
  outline from.
- Hold at FF is met by 3.5 ps. Flat timing inside the cluster is a few ps
  worse than a lane alone, so the margin is thin.
