# ============================================================================
# macros.tcl : register file banks in a row along the outer edge
# ============================================================================

# The eight banks sit along the top edge, away from the spine, in four
# pairs. Each pair faces its pins (on the left edge in R0) into a channel
# of 9.72 um: the left bank is mirrored (MY), the right one is not (R0).
# Pairs repeat every quarter of the core, and the row's top meets the last
# full placement row.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set left   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
    utl::error FLW 931 "expected 8 register file banks, found [llength $banks]"
}

set master     [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_high  [expr {[$master getHeight] / double($dbu)}]
set channel    9.72
set pair_pitch [expr {([$core xMax] - [$core xMin]) / double($dbu) / 4.0}]
set pair_gap   [expr {$pair_pitch - 2 * $bank_width - $channel}]
set row_height 0.27
set bank_y [expr {$bottom + floor(($top - $bottom - $bank_high) / $row_height) * $row_height}]

set ::lane_pin_channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$left + $pair * $pair_pitch + $pair_gap / 2.0}]
    set mirrored [lindex $banks [expr {2 * $pair}] 0]
    set upright  [lindex $banks [expr {2 * $pair + 1}] 0]
    place_macro -macro_name $mirrored -location [list $x $bank_y] -orientation MY
    place_macro -macro_name $upright \
        -location [list [expr {$x + $bank_width + $channel}] $bank_y] -orientation R0
    lappend ::lane_pin_channels [list [expr {$x + $bank_width}] $bank_y \
        [expr {$x + $bank_width + $channel}] [expr {$bank_y + $bank_high}]]
}

# Global placement leaves the pin channels empty for the pin escapes, and
# legalisation may still put repair buffers there (soft blockages).
foreach channel_box $::lane_pin_channels {
    create_blockage -region $channel_box -soft
}
