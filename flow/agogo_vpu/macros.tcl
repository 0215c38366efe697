# ============================================================================
# macros.tcl : lanes in two rows around the spine
# ============================================================================

source [file join [file dirname [info script]] .. common pins.tcl]

# The lower half of the lane numbers, rounded up, forms the north row (R0)
# and the rest the south row, mirrored about x (MX) so that every lane's pins
# face the spine. Lane L stands in column L mod the column count, so with six
# lanes 0 to 2 are north, 3 to 5 south, and lanes L and L + 3 share a column.
# A lane's number is read from its scan wiring: lane L takes scan_in[4L].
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

# ----------------------------------------------------------------------------
# Edge strips
# ----------------------------------------------------------------------------
# Between the core edge and the lanes lie strips one lane-halo wide. A cell
# placed there is reached only around a lane, and the first routed run showed
# detours of several hundred um on port hold buffers and ring flops. The rows
# in the strips are removed, so that only the spine and the channels hold
# cells. The south strip keeps no row at all: the frozen outline's strip is
# four rows tall and lies under the south lanes' halo, so that the M5 straps
# there never reach M7 and a row kept there had its VDD rail cut off from
# the grid (PSM-0069 in the final report of the first frozen-outline run).
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set width  [[[ord::get_db] findMaster vpu_lane] getWidth]
set height [expr {round([lane_height] * $dbu)}]
set west   [expr {round($::env(TOP_LANE_X0) * $dbu)}]
set east   [expr {$west + round(($columns - 1) * $::env(TOP_LANE_PITCH) * $dbu) + $width}]
set south  [expr {round($south_y * $dbu)}]
set north  [expr {round($north_y * $dbu)}]

set removed 0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set y    [$box yMin]
    set site [$row getSite]
    set step [$site getWidth]
    set keep {}
    if {$y < $south} {
    } elseif {$y >= $north + $height} {
    } elseif {$y < $south + $height || $y >= $north} {
        lappend keep [list $west $east]
    } else {
        continue
    }
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    incr removed
    foreach span $keep {
        lassign $span x1 x2
        set x1 [expr {max($x1, [$box xMin])}]
        set x1 [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step}]
        set sites [expr {(min($x2, [$box xMax]) - $x1) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $x1 $y $orient HORIZONTAL $sites $step
        }
    }
}
utl::info FLW 962 "$removed rows cut back to the spine and the channels"
