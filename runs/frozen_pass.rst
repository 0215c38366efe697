.. ===========================================================================
.. frozen_pass.rst : both levels in the frozen outline, make signoff
.. ===========================================================================

===================================================
Run record: frozen outline and make signoff
===================================================

1 Runs
======

Both levels were rebuilt in the frozen outline (lane 110.16 x 104.49 um,
die 345.6 x 263.25 um) by ``make signoff FLOW_CORES=10 CORES=6`` in a clean
clone, outside the working folder, with an empty environment apart from
``PATH`` and ``FLOW_HOME``. The first invocation ran on commit 8be0009 and
the second on commit f8ab19a. The two invocations are listed below.

=========== ========= ========== ==========================================================
Invocation  Commit    Wall time  Result
=========== ========= ========== ==========================================================
1           8be0009   129 min    Lane to GDS in 94 min (detailed route 61 min), lane
                                 sign-off 15 min; the top stopped at global route
2           f8ab19a   93 min     Lane results reused, lane views and sign-off again with
                                 ``--record``; top from global placement to its final
                                 report, which stopped, so the top has no GDS
=========== ========= ========== ==========================================================

No single uninterrupted run of ``make signoff`` from a clean checkout was
recorded here; one is recorded since (run record "one uninterrupted make
signoff", 233.7 min). The sum of the two
invocations (222 min) overstates it, since the top's synthesis and
floorplan were not repeated while the lane's sign-off was.

2 Causes and fixes
==================

In the first invocation the top's repair step after global routing, with
its new 30% slew margin, buffered a north port pin's net over lane 0. Its
own legalisation reaches 27 um and could not place the buffer (DPL-0036).
The pin's nets now carry dont-touch (commit f8ab19a).

In the second invocation the top's final report stopped at its power grid
check::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Right_0/VDD at location (177.714um, 1.350um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The rows kept in the 10 um gap at the south centre, for the clock trunk's
first buffer, have rails that no strap reaches in the frozen outline (34
pins, edge cells and fill). The final stage therefore wrote no GDS. The
rows are gone since commit 9740a2c (run record "one uninterrupted make
signoff").

3 Lane
======

The lane's full ``signoff run`` in the frozen outline gave SIGNOFF PASS (26
checks pass, figures renewed in ``runs/signoff.csv``)::

    SIGNOFF PASS vpu_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

============================ ==============================
Figure                       Value
============================ ==============================
Setup slack, SS              +22.3 ps
Hold slack, FF               +6.2 ps
Static IR drop               0.50% (3.49 mV)
Clock-pin slew, TT           24.0 ps (limit 60 ps)
Power, workload at TT        56.69 mW
Utilization                  54.6%
============================ ==============================

4 Top
=====

The top's full ``signoff run`` on the database without GDS ended::

    SIGNOFF FAIL agogo_vpu (not signed off): 22 passed; failed: grid, ir, drc, lvs, clocks, electrical

Timing passes at every corner in both modes (setup +3.3 ps, hold +3.4 ps).
The failures are listed below, with the figures before the fixes of commit
8be0009 (second routed top, old outline).

=========== ============================================ ==========================================
Check       Frozen outline (f8ab19a)                     Second routed top (fba53e3)
=========== ============================================ ==========================================
drc, lvs    Not run: no GDS (section 2)                  Pass
grid        34 VDD pins cut off in the south clock gap   Pass
ir          VSS 2.71% at u_lane5 (share 2.0%); VDD not   3.32% (VDD), 3.29% (VSS) at the lanes
            judged, since the grid check failed
clocks      103.4 ps at TT on 63 pins, worst behind the  169.9 ps on 13 pins behind the same gate
            u_scoreboard slot 0 clock gate (limit 60)
electrical  40 pins over 0.32 ns at SS, worst 0.497 ns   27 pins, worst 0.477 ns
            at a scan input's first buffer
=========== ============================================ ==========================================

Global routing did not take the north port pins' nets straight down on M7
over lane 0, though M7 was 0.56% used. Seven of them went west along the
strip above the lane and down the west strip on M3 and M4 (guides of
``scan_in[13]``, ``scan_in[15]`` and ``scan_in[16]``), about 215 um, and
their first buffers see 0.43 to 0.50 ns. The cause of the router's choice
was not found. The clock slew is lower than before but the leaves behind
the scoreboard's clock gates still exceed 60 ps with clusters of 12 sinks
within 40 um.

5 Own checks
============

The own checks ran on the frozen-outline databases (``make -k scan-shift
four-state own-checks``).

================= ==========================================================
Check             Result
================= ==========================================================
Scan shift        29 chains shift their netlist length and inversion, pass
Four-state        No control output unknown after reset, RTL and gates, pass
Flat timing       FAIL: func SS setup -77.5 ps on 6 endpoints, hold +3.4 ps
Clock report      Pass, skew 59.9 ps at SS (limit 100 ps)
Cell mix          Hold buffers lane 1.79%, top 5.06%; SLVT lane 8.33%,
                  top 5.10%, pass
Partitions        Lane 54.6%, spine 12.0%, pass
IR split          FAIL: the top's report has no IR figure (grid failed)
================= ==========================================================

The flat setup miss was not examined before this record was written. The
top's own run, timed with the lane's views, meets setup by 3.3 ps.
