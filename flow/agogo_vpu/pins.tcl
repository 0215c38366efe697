# ============================================================================
# pins.tcl : cluster ports on the west, north and south edges
# ============================================================================

source [file join [file dirname [info script]] .. common pins.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_x1 [expr {[$die xMax] / double($dbu)}]

set spine_bottom [expr {$::env(TOP_SOUTH_ROW_Y) + [lane_height]}]
set spine_top    [expr {$spine_bottom + $::env(TOP_SPINE_HEIGHT)}]

# clock
# The clock enters at the centre of the south edge on M7.
place_port_row clk M7 bottom [expr {$centre - 0.2}] [expr {$centre + 0.2}] {} 1.0

# west edge
# The sequencer and load/store ports take the spine's 50 um on M4 and M6
# together, alternating, in the order of their interfaces from the top.
set west [port_names {seq_op_valid seq_op_data* seq_op_ready seq_cmp_valid seq_cmp_flags* \
    lsu_ld_valid lsu_ld_data* lsu_ld_mask* lsu_ld_ready lsu_st_valid lsu_st_data* lsu_st_mask* \
    lsu_st_index* lsu_st_last lsu_st_ready rst_n}]
set west [lreverse $west]
set on_m4 {}
set on_m6 {}
foreach port $west {
    if {[llength $on_m4] <= [llength $on_m6]} {
        lappend on_m4 $port
    } else {
        lappend on_m6 $port
    }
}
place_port_row $on_m4 M4 left [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]
place_port_row $on_m6 M6 left [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]

# north edge
# The ring ports stand above the channel between lanes 0 and 1, and the scan
# ports above the channel between lanes 1 and 2, on M7, M5 and M3 in turn.
# Global routing gives the vertical layers over a lane no capacity, so the
# pins that stood above lane 0 were routed around it on M3 and M4, up to
# 240 um, and their ports' drivers missed the slew limit (0.497 ns at SS
# against 0.32 ns in the first frozen-outline run). Over a channel a pin's
# wire runs straight down to its buffer at the channel's top (place.tcl).
# No pin stands in line with an M5 or M7 strap of the grid (pdn.tcl).
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
        incr lanes
    }
}
set columns [expr {($lanes + 1) / 2}]
proc north_channel {index} {
    set right [expr {$::env(TOP_LANE_X0) + $index * $::env(TOP_LANE_PITCH)}]
    set left  [expr {$right - ($::env(TOP_LANE_PITCH) - [lane_width])}]
    return [list [expr {$left + 0.3}] [expr {$right - 0.3}]]
}
set ring_ports [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
set scan_ports [port_names {scan_en scan_in* scan_out*}]
set groups [list [list $ring_ports [north_channel 1]] \
                 [list $scan_ports [north_channel [expr {min(2, $columns - 1)}]]]]
set layers {M7 M5 M3}
set straps [dict create \
    M3 {} \
    M5 [concat [strap_keepouts 0.300 5.4 0.12 $core_x0 $die_x1] [strap_keepouts 0.492 5.4 0.12 $core_x0 $die_x1]] \
    M7 [concat [strap_keepouts [expr {4.0 - 0.272}] 4.28 0.544 $core_x0 $die_x1] \
               [strap_keepouts [expr {5.6 - 0.272}] 4.28 0.544 $core_x0 $die_x1]]]
foreach group $groups {
    lassign $group ports span
    set on_layer [dict create M7 {} M5 {} M3 {}]
    set index 0
    foreach port $ports {
        dict lappend on_layer [lindex $layers [expr {$index % 3}]] $port
        incr index
    }
    foreach layer $layers {
        place_port_row [dict get $on_layer $layer] $layer top {*}$span [dict get $straps $layer]
    }
}
