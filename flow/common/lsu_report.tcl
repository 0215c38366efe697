# ============================================================================
# lsu_report.tcl : setup paths of the load/store ports and their hold cells
# ============================================================================
# Reads a database of the top with the flow's corners, estimates placement
# parasitics and reads the constraints after them, as the flow does after
# the clock tree, so that the port reference is the flow's. For each part
# (lsu_ld_* inputs, lsu_st_ready, lsu_st_* outputs) it takes the worst setup
# path at the slow corner to each endpoint, up to 400, and prints the worst
# slack, the paths that pass a hold cell (hold<N>), and those of them with
# less than 150 ps of setup slack, with their hold-cell delay. Figures are
# placement estimates, for comparing trials of the tree stage; sign-off and
# flat timing give the figures that count.

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

set ::HOLD_BUFFER {^hold[0-9]+$}
set ::HOLD_SETUP_LIMIT 150.0
source [file join [file dirname [info script]] .. .. scripts path_classes.tcl]

set slow [lindex $::env(CORNERS) 0]
foreach {part selection} [list \
    lsu_ld_in    [list -from [get_ports {lsu_ld_valid lsu_ld_data* lsu_ld_mask*}]] \
    lsu_st_ready [list -from [get_ports lsu_st_ready]] \
    lsu_st_out   [list -to [get_ports {lsu_st_valid lsu_st_data* lsu_st_mask* lsu_st_index* lsu_st_last}]]] {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                   -sort_by_slack -scenes $slow]
    if {![llength $paths]} {
        error "no setup path of $part"
    }
    set with_hold 0
    set below 0
    set worst inf
    set most 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        lassign [hold_buffer_delay $path] delay count
        if {$count > 0} {
            incr with_hold
            set most [expr {max($most, $delay)}]
            if {$slack < $::HOLD_SETUP_LIMIT} {
                incr below
                if {$below <= 5} {
                    puts [format "  %s: slack %.1f ps, %d hold cells %.1f ps, %s" $part $slack $count $delay \
                        [get_full_name [get_property $path endpoint]]]
                }
            }
        }
    }
    puts [format "lsu report %-12s paths %3d, with hold cells %3d, of them under 150 ps %3d; worst %.1f ps, most hold %.1f ps" \
        $part [llength $paths] $with_hold $below $worst $most]
}
