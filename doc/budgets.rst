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
func   in   ``iss_*``,          650 ps    600 ps    -50 ps    not yet measured
            ``rst_n``
shift  in   ``iss_*``,          5,000 ps  5,000 ps  -50 ps    not yet measured
            ``rst_n``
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
func   in   ``ld_valid``,       650 ps    600 ps    -50 ps    not yet measured
            ``ld_data``,
            ``ld_present``
shift  in   ``ld_valid``,       5,000 ps  5,000 ps  -50 ps    not yet measured
            ``ld_data``,
            ``ld_present``
func   out  ``ld_credit``       500 ps    750 ps    -50 ps    not yet measured
shift  out  ``ld_credit``       5,000 ps  5,000 ps  -50 ps    not yet measured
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
func   out  ``st_valid``,       500 ps    750 ps    -50 ps    not yet measured
            ``st_data``,
            ``st_beat``,
            ``st_active``,
            ``st_last``
shift  out  ``st_valid``,       5,000 ps  5,000 ps  -50 ps    not yet measured
            ``st_data``,
            ``st_beat``,
            ``st_active``,
            ``st_last``
func   in   ``st_credit``       650 ps    600 ps    -50 ps    not yet measured
shift  in   ``st_credit``       5,000 ps  5,000 ps  -50 ps    not yet measured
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
func   out  ``sb_done``,        500 ps    750 ps    -50 ps    not yet measured
            ``sb_phase``,
            ``sb_flags``
shift  out  ``sb_done``,        5,000 ps  5,000 ps  -50 ps    not yet measured
            ``sb_phase``,
            ``sb_flags``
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
func   in   ``scan_en``,        625 ps    625 ps    0 ps      not yet measured
            ``scan_in``
shift  in   ``scan_en``,        5,000 ps  5,000 ps  0 ps      not yet measured
            ``scan_in``
func   out  ``scan_out``        625 ps    625 ps    0 ps      not yet measured
shift  out  ``scan_out``        5,000 ps  5,000 ps  0 ps      not yet measured
====== ==== =================== ========= ========= ========= ==================

1.6 Hold
--------

The minimum delay of -50 ps on every lane data port covers a spine register
clocked ahead of a lane register, or a lane register clocked ahead of a
spine register, by up to 50 ps. Hold is fixed on the data paths inside each
partition, at SS and FF, and never by skewing a port register. The budget
is made up as listed below.

=========================================== ========= ==================
Item                                        Value     Basis
=========================================== ========= ==================
Port register from its level's mean arrival 30 ps     sign-off limit
Spine's mean arrival from the lanes' mean   20 ps     estimate
Hold budget at a lane data port             -50 ps    sum of the above
Hold uncertainty, beyond the budget         10 ps     specification
=========================================== ========= ==================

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

====== ========================== ======================= ================ ============ ============
Step   Segment                    Length                  Budget           Measured     Measured
                                                                           wire delay   buffer delay
====== ========================== ======================= ================ ============ ============
1      ``lsu_ld_*`` pins to the   Within 40 um of the     440 ps, of which not yet      not yet
       west load registers        core's west edge        about 350 ps for measured     measured
                                                          buffer and wire
                                                          (estimate)
2      West load register to the  Set by placement        1,250 ps cycle   not yet      not yet
       distribution register                                               measured     measured
3      Distribution register to   Ends at x = 327 to      600 ps, the      not yet      not yet
       the load inputs of lanes   340 um                  spine's share    measured     measured
       2 and 5
1 to 3 West pins to the farthest  About 390 um, 340 um    Three cycles     not yet      not yet
       lane, in all               along the spine and                      measured     measured
                                  49.45 um across
4      Store outputs of lanes 2   From x = 286.36 um, up  750 ps, the      not yet      not yet
       and 5 to the reorder       to 285 um along the     spine's share    measured     measured
       window                     spine and 49.95 um
                                  across
5      Output FIFO register to    Within 40 um of the     440 ps, clock to not yet      not yet
       the ``lsu_st_*`` pins      core's west edge        pin              measured     measured
6      ``lsu_st_ready`` pin to    Within 40 um of the     440 ps           not yet      not yet
       the store output clock     core's west edge                         measured     measured
       gates
====== ========================== ======================= ================ ============ ============

The clock gates of the store output register get their clock ahead of the
flops that they gate, so the ``lsu_st_ready`` path has less than its 440 ps
in practice.

3 Reports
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
========================== ============================= ===================================
