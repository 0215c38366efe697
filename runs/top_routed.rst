.. ===========================================================================
.. top_routed.rst : cluster top level routed to GDS
.. ===========================================================================

====================================
Run record: cluster top level routed
====================================

1 First routed run
==================

The top was taken from synthesis to GDS with ``make top-final`` at eight
threads, against the views of the routed lane (run record "lane routed and
signed off"), with the planned clock tree of commit 03f4912. The flow's
figures by stage are listed below (the flow's own slack at its slow corner,
with parasitics estimated up to the tree and from global routing after it).

=============== ============= ============ ============ ========= ==========
Stage           Setup WNS     Setup TNS    Overflow     DRC       Time
=============== ============= ============ ============ ========= ==========
Clock tree      0             0            --           --        2.4 min
Global route    -435.4 ps     -2,168 ps    0            --        10 min
Detailed route  --            --           --           0         59 min
Final report    -433.8 ps     -1,842 ps    --           0         5 min
=============== ============= ============ ============ ========= ==========

The clock tree met the plan at SS: register insertion 365 to 428 ps, a
spread of 63 ps, and lane pins balanced to the spine flops within 9 ps.
Timing broke at global routing. The worst paths read::

    seq_op_data[7] (in)
      hold4408/Y (BUFx2_ASAP7_75t_R)   84.88 fF  slew 683.57 ps
      hold3499/A                       wire 593.86 ps, slew 1785.59 ps

    clkbuf_4_3__f_ring_clk_regs/Y      70.32 fF
      u_ring_station.ring_out_data[2]$_SDFF_PP0_/CLK  wire 288.60 ps, slew 867.45 ps

``hold4408`` stood at (1.19, 162.81) um, in the strip one halo wide between
the core edge and lane 0, and its load ``hold3499`` in the spine at
(14.85, 144.45) um. The ring output flops stood in the strip above the north
lanes. Cells in these strips are reached only around a lane, and the router
took detours of several hundred um. 166 cells had been placed in them.

The fix blocks the strips for placement (``flow/agogo_vpu/macros.tcl``), so
that cells stand only in the spine and the channels, with a gap of 10 um at
the south centre for the clock trunk's first buffer. The ring and scan pins
then reach their flops in the spine on M7 over lane 0, as the plan has it.

A full ``signoff run`` was made on this first database to see every other
check before the second run (section 3).

2 Sign-off of the first database
================================

The full run took 73 minutes with six jobs, 62 of them in ``drc``, and
ended::

    SIGNOFF FAIL agogo_vpu (not signed off): 21 passed; failed: rtl,
    structure, crossings, ir, slack, clocks, electrical, levels, record

The failures, their figures and what followed are listed below.

=========== ============================================= =========================================
Check       Figure                                        Action
=========== ============================================= =========================================
slack       Setup -427 ps at SS, hold -128 ps at FF,      Strips beside the lanes cleared of rows
            six setup endpoints in all
electrical  Slew 1.786 ns at ``hold3499/A``               Same cause, same fix
clocks      Clock-pin slew 879 ps at TT on ring flops     Same cause, same fix
ir          6.70% (VDD), 13.68% (VSS), share 2.0%         M8 and M9 straps of 2 um every 6.4 um,
                                                          from 1.6 um every 21.6 um
rtl         100 ring station registers differ             One status-done flop replaces the six-bit
                                                          status (commit e0c2ac4)
structure   69 constant outputs, 66 unread inputs         Listed under ``[[allow]]``: link bits that
                                                          six lanes leave unused, flag bits
crossings   353 crossings unlisted                        Four ``[[crossing]]`` entries for the
                                                          control port handshake
levels      The lane's run predates the RTL change        The lane is run again
record      No row in ``runs/signoff.csv``                A recorded run is due
=========== ============================================= =========================================

The structure and crossing entries were checked on this database with
``--only structure`` and ``--only crossings`` (both PASS). Every other
check passed, DRC and LVS among them. The figures that passed are listed
below.

==================================== ==================
Figure                               Value
==================================== ==================
Power at TT, workload                343.2 mW (lanes 339.7 mW)
Cells in the top, placed             15,445
Cells at both levels                 175,343
Top cell area                        2,401 um2
Utilization of the top's core        78.4% (lanes as macros)
Mutants, all and control             86.7%, 95.0%
Coverage, lines and branches         99.9%, 99.8%
Router and DRC markers               0, 0
==================================== ==================

The own checks on this database read 7.64% of the top's cell area in hold
buffers (2,518 of ``BUFx2``), an SLVT share of 4.03% at the top and 8.37% in
the lane, lane utilization 61.1% and channels of 5.38 to 5.42 um
(``make own-cells own-floorplan``).

The flat timing of both levels (``make own-flat-timing own-clock-report``,
the top's netlist and SPEF of this run with the lane's of its signed-off
run, every lane linked from its netlist) read the same misses, since they
lie in the top::

    Mode   Corner  Setup WNS   Setup TNS  Failing   Hold WNS    Hold TNS  Failing
    func   SS        -434.25    -1861.68        7     -42.15     -107.54        3
    func   FF        -108.45     -175.33        3    -127.69     -497.91       16
    shift  SS         742.39        0.00        0     -39.23     -104.61        3
    shift  FF         957.99        0.00        0    -118.76     -467.53       15

The clock report of the same sessions passed. At SS in func, every flop and
SRAM clock pin lies between 371.2 and 435.4 ps (limit 600 ps), a skew of
64.2 ps (limit 100 ps), with each lane's SRAMs 27.3 ps ahead of its flops::

    Group     Clock pin  Flops     Min    Mean     Max SRAM pins     Min    Mean     Max SRAM lead
    u_lane0       227.7   3508   406.3   422.5   435.4        16   389.0   395.2   403.2      27.3
    u_lane5       214.1   3508   392.8   409.0   421.8        16   375.4   381.7   389.7      27.3
    spine            --   3247   371.2   408.0   424.9         0      --      --      --        --
    cluster              24295   371.2   414.5   435.4        96   375.4   388.2   403.2

The scan shift simulation (``make scan-shift``) shifted all 29 chains of
this database, with the routed lane's netlist in every lane, and each came
out at its netlist length and polarity (lanes 877 flops a chain, spine 811
to 812, ring 232). The four-state simulation (``make four-state``) found no
unknown control output after reset in the RTL or in these gate netlists.
Both ran in Icarus, in 188 s and 90 s.

3 Second routed run
===================

The second run started from synthesis of the RTL of commit e0c2ac4, with
the strip rows removed, the wider mesh and the long legalising reach in the
global route step (commits e0c2ac4 to fba53e3). Two attempts stopped on the
way and were mended before it: 6 um mesh straps exceed M8's maximum width
of 2 um (PDN-0107), and taps left in blocked strips failed the legaliser's
row check (DPL-0033), which led to removing the rows instead of blocking
them. The flow's figures by stage are listed below.

=============== ============= ============ ============ ========= ==========
Stage           Setup WNS     Setup TNS    Overflow     DRC       Time
=============== ============= ============ ============ ========= ==========
Clock tree      0             0            --           --        3.3 min
Global route    0             0            0            --        12 min
Detailed route  --            --           --           0         69 min
Final report    +28.6 ps      0            --           0         4.6 min
=============== ============= ============ ============ ========= ==========

The clock tree placed 1,543 hold buffers, and repair after global routing
175 more, against 873 in the first run. Detailed routing went from 5,573
markers after its first pass to 0 after its fifth.

The flat timing of both levels on this database, with the top's and the
lane's extracted parasitics from their sign-off runs, passed in every mode
and corner (``make own-flat-timing``)::

    Mode   Corner  Setup WNS   Setup TNS  Failing   Hold WNS    Hold TNS  Failing
    func   SS          14.35        0.00        0      14.27        0.00        0
    func   FF         174.50        0.00        0       5.68        0.00        0
    shift  SS         757.85        0.00        0      14.27        0.00        0
    shift  FF         972.72        0.00        0       5.68        0.00        0

Its clock report passed too. At SS in func every flop and SRAM clock pin
lies between 408.9 and 484.1 ps (limit 600 ps), a skew of 75.2 ps (limit
100 ps)::

    Group     Clock pin  Flops     Min    Mean     Max SRAM pins     Min    Mean     Max SRAM lead
    u_lane1       269.7   3508   448.3   464.5   477.4        16   431.0   437.2   445.3      27.3
    u_lane5       247.6   3508   426.3   442.5   455.3        16   408.9   415.2   423.2      27.3
    spine            --   3247   427.7   439.7   484.1         0      --      --      --        --
    cluster              24295   426.3   452.3   484.1        96   408.9   427.0   447.3

The scan shift simulation shifted all 29 chains of this database with the
routed lane in every lane, each at its netlist length and polarity (217 s),
and the four-state simulation found no unknown control output after reset
in the RTL or the gate netlists.

The own cell checks read 5.36% of the top's cell area in hold buffers
(1,719) and an SLVT share of 5.19% at the top (``make own-cells``).

4 Sign-off of the second database
=================================

The full run, with ``--record``, took 35 minutes with twelve jobs and
ended::

    SIGNOFF FAIL agogo_vpu (not signed off): 23 passed; failed: rtl, slack,
    levels, record; open: ir, clocks, electrical

``rtl``, ``slack``, ``levels`` and ``record`` failed only on their pending
rows of the first database, under which nothing failed any more. The
run reads the pending list at its start, and the rows had been removed
during it. The real figures of this run are listed below.

==================================== ================================ ==========================
Figure                               Value                            Limit
==================================== ================================ ==========================
Setup slack, func, SS, TT, FF        +26.4, +129.8, +185.4 ps         0
Hold slack, func, SS, TT, FF         +14.3, +10.9, +4.7 ps            0
Clock latency (mean), skew at SS     439.7 ps, 61.5 ps                --
Port skew                            16.6 ps                          30 ps
Static IR drop, VDD and VSS          3.32%, 3.29% (at lane pins)      2.0% (top share)
Clock-pin slew at TT                 169.9 ps on 13 pins              60 ps
Slew at SS                           0.477 ns on 27 pins              0.32 ns
Power at TT, workload                343.3 mW                         --
Cells at both levels                 175,246                          --
Router and DRC markers               0, 0                             0
Mutants, all and control             86.7%, 95.0%                     85%, 70%
Coverage, lines and branches         99.9%, 99.8%                     90%
==================================== ================================ ==========================

Every check but ``ir``, ``clocks`` and ``electrical`` passed, DRC (with
167,552 markers in rules that stock blocks break too, which the tool does
not judge), LVS, equivalence with the synthesized netlist, rtl, crossings,
structure and levels among them. The three open checks and their causes
are listed below. They stand in ``signoff/pending``.

- ``ir``. Spine cells see 7.6 to 8.8 mV (1.1 to 1.3%), but the lanes' supply
  pins see up to 23.2 mV. The two lanes of the west column read 9 to 13 mV
  and the other four 20 to 23 mV, with the same bumps above each column, so
  the path from the mesh into the lanes' M6 pins, not the mesh itself, is
  the first suspect. The next pass looks at the M6 to M7 vias over each
  lane column, where the M7 straps (10.8 um pitch) and the lane columns
  (115.56 um pitch) fall differently.
- ``clocks``. 13 flops behind the clock gate of scoreboard slot 0 see
  169.9 ps of clock slew at TT. The tool's tree below that gate was built
  without a slew bound.
- ``electrical``. 27 pins at SS, 3 at TT and FF, exceed 0.32 ns of slew,
  the worst a scan input in the store window (0.477 ns).

A second full run on the same database, with the pending list corrected,
took 31 minutes with fourteen jobs and ended::

    SIGNOFF OPEN agogo_vpu (not signed off): 27 passed; open: ir, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults

Its record check found the figures within the recorded ones.
