# ============================================================================
# report.tcl : slack, area and threshold voltage summary of a database
# ============================================================================

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)

set stage [file rootname [file tail $::env(REPORT_ODB)]]
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# slack
foreach corner $::env(CORNERS) {
    puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -format full_clock_expanded

# area and cells
set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set counts {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    set kind [expr {[string match TAPCELL* $name] ? "tap" : [regexp -inline {_(SL|L|R)$} $name]}]
    dict incr counts [lindex $kind end]
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu2}]
set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "cells: %d (LVT %d, RVT %d, SLVT %d = %.1f%%), taps %d" $logic [dict get $counts L] \
    [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $logic}] \
    [dict get $counts tap]]
puts [format "area: cells %.1f um2, macros %.1f um2, core %.1f um2, utilisation %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# clock arrivals
if {[string index $stage 0] >= 4} {
    source [file join [file dirname [info script]] clock.tcl]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        lassign [::clock_arrival::measure $name] name pins means
        dict for {corner mean} $means {
            puts [format "clock %s %s: mean register arrival %.1f ps over %d registers" \
                $name $corner [expr {$mean * 1e12}] [dict size $pins]]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
                continue
            }
            set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                dict for {corner time} $corners {
                    puts [format "  %-36s %-8s %-5s arrival %.1f ps" [get_full_name $pin] $clock $corner \
                        [expr {$time * 1e12}]]
                }
            }
        }
    }
}
