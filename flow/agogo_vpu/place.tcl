# ============================================================================
# place.tcl : spine port registers and scan chains after global placement
# ============================================================================

set common [file join [file dirname [info script]] .. common]
source [file join $common scan.tcl]
source [file join $common place.tcl]
source [file join $common pins.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spine_bottom [format %.2f [expr {$::env(TOP_SOUTH_ROW_Y) + [lane_height]}]]
set spine_top    [format %.2f [expr {$spine_bottom + $::env(TOP_SPINE_HEIGHT)}]]
set core_left    [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# west port registers
# The registers behind the west ports stay within 40 um of the west edge,
# inside the spine, so that the 440 ps left of the load budget covers the
# wire from the pin.
set west_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(seq_|lsu_|rst_n)} [$bterm getName]]} {
        lappend west_ports [$bterm getName]
    }
}
move_into_box west_ports [boundary_cells $west_ports] \
    [list $core_left $spine_bottom [expr {$core_left + 40.0}] $spine_top]

# scan chains
# The chains after the lanes' own (four a lane) hold the spine's flops: all
# but the last on clk, split by x, and the last on ring_clk. Each starts and
# ends at its pins on the north edge.
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
        incr lanes
    }
}
set chains      [llength [get_ports scan_in*]]
set ring_chain  [expr {$chains - 1}]
set first_chain [expr {4 * $lanes}]
set core_chains [expr {$ring_chain - $first_chain}]

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [scan_clock_root $inst] {
        clk      { lappend core_flops [list [lindex [$inst getLocation] 0] $inst] }
        ring_clk { lappend ring_flops $inst }
        default  { utl::error FLW 951 "[$inst getName] has no clock root among the clock ports" }
    }
}

set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
set band  [expr {round(2.7 * $dbu)}]
for {set part 0} {$part < $core_chains} {incr part} {
    set chain   [expr {$first_chain + $part}]
    set first   [expr {$part * $count / $core_chains}]
    set last    [expr {($part + 1) * $count / $core_chains - 1}]
    set members [lmap item [lrange $core_flops $first $last] {lindex $item 1}]
    scan_connect_chain [scan_serpentine $members $band] "scan_in\[$chain\]" "scan_out\[$chain\]" \
        BUFx2_ASAP7_75t_L
}
scan_connect_chain [scan_serpentine $ring_flops $band] "scan_in\[$ring_chain\]" \
    "scan_out\[$ring_chain\]" BUFx2_ASAP7_75t_L

# supplies of the buffers added since the grid
global_connect
