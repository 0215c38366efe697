# ============================================================================
# vpu_lane.sdc : lane partition constraints, func and shift modes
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
    error "vpu_lane.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_period [dict get {func 1250 shift 10000} $mode]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has only a typical view, so its delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
# A lane port is a flop on both sides. In func the spine takes 600 ps ahead
# of a lane input and 750 ps behind a lane output; in shift each side has
# half the period.
#
# The minimum delays come from flat timing of both levels (budgets, section
# 1.6): an input's is the earliest data arrival at the port from the spine
# (launching register's clock, clock to output and path to the pin) and an
# output's is the hold uncertainty less the earliest arrival that the
# spine's hold checks allow, each worst over every port of the group and
# all lanes at FF, where hold binds, less a margin of 10 ps, in ps against
# the lane's reference register. Each value is at or below the lowest
# budget of the measured layouts (budgets, section 1.6). The load inputs
# and the store outputs, whose budgets moved by up to 11 and 12 ps from one
# layout to the next, sit that far below their lowest budget, and the
# scoreboard outputs 10 ps below theirs (their budget moved by up to 13 ps).
# The lane repairs hold against these; the spine's share is checked at the
# top against the lane's timing views.
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

set half_period [expr {$clock_period / 2.0}]
set input_max   [dict get [list func 600 shift $half_period] $mode]
set output_max  [dict get [list func 750 shift $half_period] $mode]
set min_delay   [dict create issue 10 load -6 st_credit 17 ld_credit -18 store -47 scoreboard -58]

# issue
set issue_inputs [get_ports {iss_* rst_n}]
set_input_delay {*}$lane_clock -max $input_max $issue_inputs
set_input_delay {*}$lane_clock -min [dict get $min_delay issue] $issue_inputs

# load
set load_inputs [get_ports {ld_valid ld_data* ld_present}]
set_input_delay  {*}$lane_clock -max $input_max  $load_inputs
set_input_delay  {*}$lane_clock -min [dict get $min_delay load] $load_inputs
set_output_delay {*}$lane_clock -max $output_max [get_ports ld_credit]
set_output_delay {*}$lane_clock -min [dict get $min_delay ld_credit] [get_ports ld_credit]

# store
set store_outputs [get_ports {st_valid st_data* st_beat* st_active st_last}]
set_output_delay {*}$lane_clock -max $output_max $store_outputs
set_output_delay {*}$lane_clock -min [dict get $min_delay store] $store_outputs
set_input_delay  {*}$lane_clock -max $input_max  [get_ports st_credit]
set_input_delay  {*}$lane_clock -min [dict get $min_delay st_credit] [get_ports st_credit]

# scoreboard
set scoreboard_outputs [get_ports {sb_done* sb_phase* sb_flags*}]
set_output_delay {*}$lane_clock -max $output_max $scoreboard_outputs
set_output_delay {*}$lane_clock -min [dict get $min_delay scoreboard] $scoreboard_outputs

# scan
set_input_delay  {*}$lane_clock -max $half_period [get_ports {scan_en scan_in*}]
set_input_delay  {*}$lane_clock -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$lane_clock -max $half_period [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0            [get_ports scan_out*]
