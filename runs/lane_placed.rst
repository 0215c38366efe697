.. ===========================================================================
.. lane_placed.rst : lane placed and clock tree run at full size
.. ===========================================================================

==============================
Run record: lane placed at SS
==============================

1 Run
=====

The lane was taken from RTL to clock tree synthesis with the project's flow
(``flow/vpu_lane``), from the RTL of commit cefcd7a and the flow scripts then
in the working tree (committed as baa7fb0). Scan flops were swapped in after
synthesis, the clock gates are in the RTL, and 5% derates and 40 ps of setup
uncertainty were in force from the first placed step. Clocks were ideal up
to placement and propagated after the tree. The figures below come from
``flow/common/report.tcl`` on each stage's database, with parasitics
estimated from placement.

The results by stage are listed below.

============== ============ ============ =========== ======== ============ =========
Stage          SS setup WNS SS setup TNS FF hold WNS Cells    SLVT share   Util.
============== ============ ============ =========== ======== ============ =========
Synthesis      --           --           --          30,170   --           --
Placed         +62.8 ps     0            -52.4 ps    29,041   8.7%         59.1%
Clock tree     +6.4 ps      0            +6.1 ps     31,336   8.2%         61.5%
============== ============ ============ =========== ======== ============ =========

The placed hold misses are expected before the tree: they were repaired
after it with 1,483 hold buffers (RSZ-0032) at a margin of 8 ps. The core is 108.0 x
91.3 um inside a die of 110.16 x 93.42 um. Cells cover 4,185 um2 and the
eight SRAMs 1,873 um2 after the tree.

2 Worst path
============

The worst setup path after the tree runs from the ``iss_valid`` port, with
its 600 ps input budget, into an operation table entry::

    Startpoint: iss_valid (input port clocked by clk)
    Endpoint: g_table[0].u_table.scalar[58]$_DFFE_PP_
     600.00  855.93 v input external delay
     126.32 1105.25 ^ _36818_/Y (OR3x1_ASAP7_75t_R)
      84.47 1303.43 v place2976/Y (BUFx6f_ASAP7_75t_L)
            1387.09   data arrival time
    slack (MET) 6.4 ps

The issue capture selects one of two table entries per unit from
``iss_valid`` and ``iss_unit``, so the port reaches 80 table flops through a
select and two buffers. The lane's own register-to-register paths have more
slack than this port path.

3 Open
======

- The insertion delay and the SRAM clock lead were not reported in this
  run. An earlier run of the same flow on older RTL read a mean insertion
  of 245 ps at SS and a bank lead of 20 to 30 ps against the 30 to 40 ps
  that the plan asks for.
- Routing was not run. Hold-buffer area against cell area was not measured.
