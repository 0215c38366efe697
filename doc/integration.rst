.. ===========================================================================
.. integration.rst : chip integration notes for Agogo-VPU
.. ===========================================================================

===========================
Agogo-VPU integration notes
===========================

1 Views
=======

Agogo-VPU is delivered as the hardened top level ``agogo_vpu``, a die of
345.6 x 263.25 um, with six hardened lanes ``vpu_lane`` (``u_lane0`` to
``u_lane5``) inside it. ``make handoff`` builds the hand-off
views of both levels from the routed databases and places them under
``build/handoff/``. The views are listed below.

=========== ===================== ==============================================
View        Levels                Contents
=========== ===================== ==============================================
GDS         agogo_vpu, vpu_lane   Layout, with the lanes placed in the top
LEF         agogo_vpu, vpu_lane   Abstract with pins, obstructions and supply
                                  pins
Liberty     agogo_vpu, vpu_lane   Timing model of the boundary paths, one file
                                  per corner (SS, TT and
                                  FF)
Netlist     agogo_vpu, vpu_lane   Gate-level Verilog after routing, the top
                                  instantiating ``vpu_lane``
SPEF        agogo_vpu, vpu_lane   Extracted parasitics, one file per corner
SDC         agogo_vpu, vpu_lane   Constraints of the func and shift modes
=========== ===================== ==============================================

The top-level views are the ones a core uses. The lane views are needed for
flat timing across both levels, in which each lane's netlist and SPEF are
read under its instance.

2 Clocks and resets
===================

The clocks and resets to provide are listed below.

============ ================================ ===================================
Port         Requirement                      Edge
============ ================================ ===================================
clk          1.25 ns in func, 10 ns in shift  South edge, center, on M7
ring_clk     10 ns, asynchronous to ``clk``   North edge, over the channel
                                              between lanes 0 and 1
rst_n        Active low, synchronous to       West edge
             ``clk``, at least 32 cycles
ring_rst_n   Active low, synchronous to       North edge, over the channel
             ``ring_clk``, at least 8 cycles  between lanes 0 and 1
============ ================================ ===================================

``clk`` comes from the core's clock spine. Inside the cluster the insertion
delay from the ``clk`` pin to any flop or SRAM clock pin is budgeted at
500 ps at SS (estimate), against a limit of 600 ps, and the spread of all
sinks at 80 ps (estimate), against 100 ps. The core's tree must count this
internal insertion delay when it balances the cluster against its other
sinks. The project's clock report gives it at the lanes' clock pins
and at every SRAM clock pin.

``rst_n`` must come from the core reset domain that also resets the vector
sequencer and the load/store unit (LSU). The derivation of both minimum
lengths and the effect of each reset are given in the design specification,
section 5, and in the interface specification, section 2.

3 Port timing
=============

The port budgets count from the mean clock arrival at the cluster's
registers. Minimum delays are 0 ps. Every input is expected to be driven by
the equivalent of BUFx4_ASAP7_75t_R, and every output to see a load of about
5 fF. The budgets by interface are listed below.

=============== ========================================= ===== ========== =======
Interface       Ports                                     Dir   Func       Shift
=============== ========================================= ===== ========== =======
Operations      ``seq_op_valid``, ``seq_op_data``         in    500 ps     5 ns
Operations      ``seq_op_ready``                          out   560 ps     5 ns
Completions     ``seq_cmp_valid``, ``seq_cmp_flags``      out   560 ps     5 ns
Load data       ``lsu_ld_valid``, ``lsu_ld_data``,        in    810 ps     5 ns
                ``lsu_ld_mask``
Load data       ``lsu_ld_ready``                          out   810 ps     5 ns
Store data      ``lsu_st_valid``, ``lsu_st_data``,        out   810 ps     5 ns
                ``lsu_st_mask``, ``lsu_st_index``,
                ``lsu_st_last``
Store data      ``lsu_st_ready``                          in    810 ps     5 ns
Core reset      ``rst_n``                                 in    500 ps     5 ns
Control ring    ``ring_rst_n``, ``ring_in_valid``,        in    5 ns       5 ns
                ``ring_in_data``
Control ring    ``ring_out_valid``, ``ring_out_data``     out   5 ns       5 ns
Scan            ``scan_en``, ``scan_in``                  in    50%        5 ns
Scan            ``scan_out``                              out   50%        5 ns
=============== ========================================= ===== ========== =======

The ring budgets are 50% of the 10 ns ``ring_clk`` period. In func mode the
scan ports have 50% of the period of the chain's clock.

Every input except ``lsu_st_ready`` is registered at the edge where it
enters, and every output is driven by a flop. ``lsu_st_ready`` acts in the
cycle in which it arrives, through one buffer to the clock gates of the
store output register. No combinational path runs from an input to an
output.

4 Obligations of the sequencer and the LSU
==========================================

The cluster relies on the rules below. The transfers themselves are defined
in the interface specification, sections 3 to 5.

- The sequencer and the LSU are in the core reset domain of ``rst_n``. A
  transfer in the first cycle in which ``rst_n`` is low is void on both
  sides, and neither side counts it, because the ready outputs are flops
  that can still be high in that cycle.
- The sequencer reserves room for the completion of every operation that it
  sends, since the completion stream has no ready.
- The sequencer applies the legality rules of the interface specification,
  section 3.4, and does not start the LSU for a rejected load or store. The
  LSU sends no beats for a rejected operation. Beats sent in error are taken
  as beats of the next load.
- The LSU sends exactly ``ceil(vl / LANES)`` beats for every legal load, in
  the order of the loads, whatever the mask.
- The LSU delivers load beats without waiting for store beats of later
  operations. A store under a mask that is still being produced can wait for
  a load, so holding load beats behind it can stop the cluster.
- The LSU may hold ``lsu_st_ready`` low for any number of cycles. Store beats
  then wait in the cluster, and the store keeps its slot until its final
  beat is transferred.

5 Control ring
==============

The ring ports connect the cluster into the core's daisy-chained register
ring. ``ring_in_valid`` and ``ring_in_data`` come from the previous station's
outputs, and ``ring_out_valid`` and ``ring_out_data`` go to the next
station's inputs. The station forwards every word after exactly two
``ring_clk`` cycles, so each cluster adds two cycles to the ring's length.
A station is addressed by the hop count in the packet header. The ID
register (address 0x00) reads ``0x41560100 + LANES``.

The ring runs on ``ring_clk`` in both modes. ``ring_rst_n`` resets the
station alone. The packet format and
the registers are given in the interface specification, section 6.

6 Scan
======

The scan ports sit on the north edge above the channel between lanes 1 and 2. The chains of the six-lane
cluster are listed below, with the lengths that the scan shift simulation
read on the first routed databases (``make scan-shift``).

=============== ============== ========== ===================================
Chains          Clock          Flops      Contents
=============== ============== ========== ===================================
0 to 23         ``clk``        877 each   Lane ``L`` holds chains ``4L`` to
                                          ``4L + 3``
24 to 27        ``clk``        811 to 812 Spine
28              ``ring_clk``   232        Ring station
=============== ============== ========== ===================================

``scan_en`` is 0 in func mode and 1 throughout shift. In shift mode both
clocks run at 100 MHz. No chain mixes the two clocks, so the tester may drive
them from separate sources. The scan flops have only an inverting output, so
a chain's output is its input delayed by the chain's length and inverted
once for each flop and inverter on it. The scan shift simulation gives each
chain's polarity; on the first routed databases the lane chains and chain 24
invert, and chains 25 to 28 do not. Each chain holds at most about 1,000 flops. The clock gates are
enabled while ``scan_en`` is 1.

7 Power
=======

The cluster has one supply, VDD, with ground VSS. The top carries its mesh on
M8 and M9, and the core's grid connects to the cluster's supply pins on M9,
as shown in the LEF view. The lanes' supply pins are on M6 and are reached
through the top's mesh.

The static IR drop limit of 3% per rail is split as 1.0% inside a lane and
2.0% in the top, since the two drops add. The top's drop is computed from
feed points that model the bumps, at the power of the testbench's workload
run, with each lane drawing the power of its own signed-off run at its M6
supply pins. The SRAMs are counted at 1.5 mW each, 12 mW per lane and
72 mW for the cluster's 48. The whole 3% is thus used between the feed
points and the cells. A chip grid that adds
a drop above those points must take it from the same 3%, or supply the
feed points directly.

8 Known limits of the views
===========================

The views have the limits listed below.

- The SRAM macro ``fakeregfile_64x64`` has a timing view at the typical
  corner only. It is timed at SS and FF with a 10% derate, so every timing
  figure that rests on an SRAM path (the lane's read path L3, the address and
  write data paths into the SRAMs, and the SRAM hold at FF) is an estimate.
- The kit provides no layout of the SRAM macro, so the GDS views contain no
  SRAM layout, and the macro's interior lies outside the block's DRC and
  LVS.
- The SRAM power of 1.5 mW per macro is the specification's figure, not a
  figure from the macro's own view.
- The Liberty views model only the boundary paths, one corner per file.
  Paths inside the cluster are judged by flat timing of both levels'
  netlists with their SPEF, not by these models.
