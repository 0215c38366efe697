.. ===========================================================================
.. top_routed.rst : cluster top level routed to GDS
.. ===========================================================================

==================================
Run record: cluster top level routed
==================================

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

2 Second routed run
===================

Pending at the time of writing.

3 Sign-off of the first database
================================

Pending at the time of writing.
