.. ===========================================================================
.. first_synthesis.rst : first synthesis of both levels and the lane count
.. ===========================================================================

=====================================
Run record: first synthesis and LANES
=====================================

1 Runs
======

Both levels were synthesized with the project's flow settings
(``flow/vpu_lane/config.mk`` and ``flow/agogo_vpu/config.mk``: Yosys with
``read_slang``, ``-noabc``, an empty adder map, LVT, RVT and SLVT cells, the
SS corner). The lane was synthesized once from the RTL of commit 66d849c. The
top was synthesized three times from the same RTL with ``LANES`` set to 6, 7
and 8 through ``VERILOG_TOP_PARAMS``, with the lane as a black box. The top's
RTL held uncommitted timing edits of the spine's port registers at the time.

The cell counts read from each run's ``synth_stat.txt`` are listed below.

============================= ========= ===========================================
Level                         Cells     Notes
============================= ========= ===========================================
vpu_lane                      30,520    3,491 flops, 22 clock gates, 8 SRAM macros
agogo_vpu, LANES = 6          11,169    3,504 flops; the 6 lane instances included
agogo_vpu, LANES = 7          12,203    3,907 flops
agogo_vpu, LANES = 8          13,163    4,256 flops
============================= ========= ===========================================

2 Choice of LANES
=================

The totals for each lane count follow from the table.

======= ============= =================== ====================
LANES   Cells in all  Against 206,000     Against 206,000 (%)
======= ============= =================== ====================
6       194,289       -11,711             -5.7
7       225,843       +19,843             +9.6
8       257,323       +51,323             +24.9
======= ============= =================== ====================

``LANES`` is set to 6, which comes nearest to 206,000 cells. The lane is
27% above its estimate of 24,000 cells, and the spine at 8 lanes is 6% below
its estimate of 14,000. The corrected estimate for the cluster is therefore
about 194,000 synthesized cells with six lanes and 48 SRAM macros. No
function was added or removed to move the count.

The larger lane comes mostly from control: three skip and fetch pipelines
with their operation tables, eight bank arbiters, six read buffers and the
store queue, while the FMA came out below its estimate (5,939 cells in a
separate synthesis of the unit).

3 Consequences
==============

The cluster keeps its two rows, now of three lanes each, so the floorplan's
width shrinks by one lane column. The element interleave, the beat layout
and the maximum vector length (192) follow ``LANES`` as the interface
specification states. Vectors of the testbench are generated for six lanes.
