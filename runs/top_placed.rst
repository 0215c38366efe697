.. ===========================================================================
.. top_placed.rst : top level placed and clock tree run with six lanes
.. ===========================================================================

=================================
Run record: top placed at SS
=================================

1 Run
=====

The top level was taken from RTL to clock tree synthesis with the project's
flow (``flow/agogo_vpu``), from the RTL of commit cefcd7a with ``LANES`` = 6.
The six lanes are hardened macros, timed by views written from the lane's
clock-tree database one corner a session. Scan flops, clock gates, 5% derates
and the uncertainty were in force. The figures come from
``flow/common/report.tcl`` with parasitics estimated from placement.

The results by stage are listed below.

============== ============ ============ =========== ======== ============ ===================
Stage          SS setup WNS SS setup TNS FF hold WNS Cells    SLVT share   Outline
============== ============ ============ =========== ======== ============ ===================
Synthesis      --           --           --          11,170   --           --
Placed         +98.9 ps     0            -2.2 ps     12,093   4.8%         345.6 x 241.11 um
Clock tree     +12.6 ps     0            +5.3 ps     14,935   4.4%         345.6 x 241.11 um
============== ============ ============ =========== ======== ============ ===================

The outline holds three lane columns with 5.4 um channels and a spine of
49.95 um between the rows. The spine and channels are 12.7% filled by the
spine's cells. The spine's four ``clk`` chains hold 818 flops each and the
ring chain 232.

2 Worst placed path
===================

The worst setup path after placement is the one port that is not registered
first, ``lsu_st_ready``, into the store FIFO's control flops::

    Startpoint: lsu_st_ready (input port clocked by clk)
    Endpoint: u_store_fifo.last_count[1]$_SDFFE_PN0P_
     810.00  810.00 ^ input external delay
            1082.45   data arrival time
      98.89   slack (MET)

3 Open
======

- The clock tree is the flow's stock tree, not the planned trunk from the
  south-center pin with one tap per lane pair. It balanced the spine flops to
  the lanes' clock pins plus the lanes' own insertion, which put the spine's
  mean insertion at 539 ps against the 600 ps limit.
- The lane view comes from the lane's clock-tree database, not a routed one,
  so the lanes' latency in this run is an estimate.
- An early sign-off run of the top at this commit failed ``constrained`` on
  24 flops that captured the lanes' DZ flag bits, which have no timing arc in
  the lane's view because the lane drives them low. The spine no longer
  captures DZ (commit after cefcd7a).
- Routing, IR drop and flat timing were not run.
