# ============================================================================
# macros.tcl : lanes in two rows around the spine
# ============================================================================

source [file join [file dirname [info script]] .. common pins.tcl]

# Lanes 0 to 3 form the north row (R0) and lanes 4 to 7 the south row,
# mirrored about x (MX) so that every lane's pins face the spine. A lane's
# number is read from its scan wiring: lane L takes scan_in[4L].
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpu_lane"} {
        continue
    }
    set port [lindex [[[$inst findITerm "scan_in\[0\]"] getNet] getBTerms] 0]
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> bit]} {
        utl::error FLW 961 "[$inst getName] has no scan input port"
    }
    lappend lanes [list [expr {$bit / 4}] [$inst getName]]
}
set lanes   [lsort -integer -index 0 $lanes]
set columns [expr {([llength $lanes] + 1) / 2}]

set south_y $::env(TOP_SOUTH_ROW_Y)
set north_y [expr {$south_y + [lane_height] + $::env(TOP_SPINE_HEIGHT)}]

foreach item $lanes {
    lassign $item number lane
    set column [expr {$number % $columns}]
    set x [expr {$::env(TOP_LANE_X0) + $column * $::env(TOP_LANE_PITCH)}]
    if {$number < $columns} {
        place_macro -macro_name $lane -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name $lane -location [list $x $south_y] -orientation MX
    }
}
