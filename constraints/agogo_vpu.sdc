# ============================================================================
# agogo_vpu.sdc : cluster constraints, func and shift modes
# ============================================================================

# The mode comes from sign-off (SIGNOFF_MODE) or the flow (SDC_MODE).
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "agogo_vpu.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clock_period [dict get {func 1250 shift 10000} $mode]
set ring_period  10000

create_clock -name clk      -period $clock_period [get_ports clk]
create_clock -name ring_clk -period $ring_period  [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing ends at a two-flop
# synchroniser or at a word held steady by the four-phase handshake, so it
# is bounded by one clk period of wire and logic, the shorter period, and
# its hold check is void.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file inside the lanes has only a typical view, so its delays
# carry 10% wherever its Liberty is read (flat timing of both levels).
set typical_only [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is 0 in func and 1 in shift. The flow leaves it free so that the
# scan paths get hold repair, and then it bounds no functional path.
if {![info exists ::env(SDC_SCAN_EN_FREE)]} {
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]
# Timing views are written without a driver, which write_timing_model would
# otherwise add to every arc.
if {![info exists ::env(SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets against the mean register arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
# The reference is the register nearest the mean arrival of the spine's
# registers, as the top's flow and sign-off find it, where the lanes are
# timing views. Flat timing of both netlists finds the same register before
# it reads these constraints and names it in ::cluster_reference_pin, so
# that the lanes' registers do not move the reference there.
if {[info exists ::cluster_reference_pin]} {
    set core_clock [list -clock clk -reference_pin [get_pins $::cluster_reference_pin]]
} else {
    set core_clock [at_mean_arrival clk]
}
set ring_clock [at_mean_arrival ring_clk]

# In shift every port has half of its clock's period.
set half_period [expr {$clock_period / 2.0}]
set half_ring   [expr {$ring_period / 2.0}]
if {$mode eq "func"} {
    set sequencer_in  500
    set sequencer_out 560
    set load_store    810
} else {
    set sequencer_in  $half_period
    set sequencer_out $half_period
    set load_store    $half_period
}

# sequencer
set_input_delay  {*}$core_clock -max $sequencer_in  [get_ports {seq_op_valid seq_op_data* rst_n}]
set_input_delay  {*}$core_clock -min 0              [get_ports {seq_op_valid seq_op_data* rst_n}]
set_output_delay {*}$core_clock -max $sequencer_out [get_ports {seq_op_ready seq_cmp_*}]
set_output_delay {*}$core_clock -min 0              [get_ports {seq_op_ready seq_cmp_*}]

# load data
set_input_delay  {*}$core_clock -max $load_store    [get_ports {lsu_ld_valid lsu_ld_data* lsu_ld_mask*}]
set_input_delay  {*}$core_clock -min 0              [get_ports {lsu_ld_valid lsu_ld_data* lsu_ld_mask*}]
set_output_delay {*}$core_clock -max $load_store    [get_ports lsu_ld_ready]
set_output_delay {*}$core_clock -min 0              [get_ports lsu_ld_ready]

# store data
set store_outputs [get_ports {lsu_st_valid lsu_st_data* lsu_st_mask* lsu_st_index* lsu_st_last}]
set_output_delay {*}$core_clock -max $load_store    $store_outputs
set_output_delay {*}$core_clock -min 0              $store_outputs
set_input_delay  {*}$core_clock -max $load_store    [get_ports lsu_st_ready]
set_input_delay  {*}$core_clock -min 0              [get_ports lsu_st_ready]

# control ring
set_input_delay  {*}$ring_clock -max $half_ring     [get_ports {ring_rst_n ring_in_*}]
set_input_delay  {*}$ring_clock -min 0              [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}$ring_clock -max $half_ring     [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0              [get_ports ring_out_*]

# scan
# The last chain holds the ring_clk flops, every other chain clk flops.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max $half_period   [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0              [get_ports scan_en]
set_input_delay  {*}$core_clock -max $half_period   $core_scan_in
set_input_delay  {*}$core_clock -min 0              $core_scan_in
set_output_delay {*}$core_clock -max $half_period   $core_scan_out
set_output_delay {*}$core_clock -min 0              $core_scan_out
set_input_delay  {*}$ring_clock -max $half_ring     [get_ports "scan_in\[$ring_chain\]"]
set_input_delay  {*}$ring_clock -min 0              [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_clock -max $half_ring     [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_clock -min 0              [get_ports "scan_out\[$ring_chain\]"]
